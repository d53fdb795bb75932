NUM_CORES ?= 4
PYTHON ?= python3

QUAD_WORK = $(CURDIR)/build/rte_quadrant
TOP_WORK = $(CURDIR)/build/mazaruni_rte
QUAD_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/base
QUAD_ECO_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/eco
QUAD_FINAL_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/antenna
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/skew

# Flow stages run at fixed thread counts, since the router's result depends
# on them. Each stage skips when the content of its inputs is unchanged
# (scripts/stage.py, stamps and times in build/stamps).
QUAD_THREADS = 8
QUAD_ANTENNA_THREADS = 4
# The top's detailed route of release 1.1 took about 15 minutes a pass at 8
# threads, and the top is the longest chain of the build, so it runs at 12.
TOP_THREADS = 12
STAGE_MODE ?= run
STAGE = $(PYTHON) scripts/stage.py $(STAGE_MODE) --stamps build/stamps --times build/stamps/times.csv

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
QUAD_FLOW = $(ORFS) NUM_CORES=$(QUAD_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/rte_quadrant/config.mk WORK_HOME=$(QUAD_WORK)
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/mazaruni_rte/config.mk WORK_HOME=$(TOP_WORK) QUAD_WORK=$(QUAD_WORK)

.PHONY: all test ci cases model-test bench four-state latency lane-rate early early-quad early-top \
	early-top-netlist check-floorplan check-top-floorplan top-clock-report clock-figures \
	quad-synth quad-floorplan quad-gpl quad-place quad-cts quad-route quad-final quad-eco-spef quad-eco \
	quad-antenna quad-views-flow quad-views-spef quad-views quad-views-early \
	top-netlist top-synth top-floorplan top-place top-cts top-route top-final \
	top-eco-spef top-eco1 top-eco1-spef top-eco2 top-eco2-spef top-eco3 top-eco3-spef top-eco4 \
	top-antenna top-antenna-spef top-skew top-eco top-views late-clock-select \
	signoff signoff-quad signoff-top scan-shift flat-timing reset-timing restart-netlist strict-antenna handoff-sdc handoff clean

all: quad-place top-place

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model tests/stage tests/late_clock tests/handoff_sdc

# function: lock, design description, bench, coverage and mutants at both levels
bench:
	signoff run signoff/rte_quadrant.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-ci/rte_quadrant
	signoff run signoff/mazaruni_rte.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-ci/mazaruni_rte

# stage inputs
# the flow's own scripts and platform, the SRAM views, each level's hooks
# and constraints; the ECO and view scripts count only for their own stages
PLATFORM_INPUTS = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QUAD_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
FIFO_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_INPUTS = $(foreach m,$(QUAD_SRAMS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/gds/$(m).gds $(wildcard $(SRAM_DIR)/lib/$(m)_*.lib))
ECO_SCRIPTS = flow/rte_quadrant/eco.tcl flow/rte_quadrant/eco_late_clock.tcl
QUAD_HOOKS = $(filter-out $(ECO_SCRIPTS) flow/rte_quadrant/eco_antenna.tcl flow/rte_quadrant/views.tcl \
  flow/rte_quadrant/views_flow.tcl,$(wildcard flow/rte_quadrant/*))
QUAD_INPUTS = $(QUAD_HOOKS) constraints/rte_quadrant.func.sdc constraints/rte_quadrant.shift.sdc \
  $(PLATFORM_INPUTS) $(SRAM_INPUTS)
RTL_INPUTS = rtl designs
# the partition reads only its own files, so a change to the top's RTL
# leaves its stages alone
QUAD_RTL_INPUTS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rte_quadrant.json"))["files"]))')
QUAD_SIGNOFF_CONFIG = signoff/rte_quadrant.toml signoff/rte_quadrant.limits.toml
TOP_SIGNOFF_CONFIG = signoff/mazaruni_rte.toml signoff/mazaruni_rte.limits.toml

# stage NAME, inputs, outputs, threads, then the command
stage = $(STAGE) $(1) --threads $(4) --input $(2) --output $(3) --

# partition flow, one target per stage
quad-synth:
	@$(call stage,quad-synth,$(QUAD_INPUTS) $(QUAD_RTL_INPUTS),$(QUAD_RESULTS)/1_synth.odb $(QUAD_RESULTS)/1_synth.sdc \
	  $(QUAD_RESULTS)/1_2_yosys.v,$(QUAD_THREADS)) $(QUAD_FLOW) do-yosys-canonicalize do-yosys do-1_synth

quad-floorplan: quad-synth
	@$(call stage,quad-floorplan,$(QUAD_INPUTS) $(QUAD_RESULTS)/1_synth.odb $(QUAD_RESULTS)/1_synth.sdc,\
	  $(QUAD_RESULTS)/2_floorplan.odb $(QUAD_RESULTS)/2_floorplan.sdc,$(QUAD_THREADS)) $(QUAD_FLOW) do-floorplan

quad-place: quad-floorplan
	@$(call stage,quad-place,$(QUAD_INPUTS) $(QUAD_RESULTS)/2_floorplan.odb $(QUAD_RESULTS)/2_floorplan.sdc,\
	  $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_place.sdc,$(QUAD_THREADS)) $(QUAD_FLOW) do-place

quad-cts: quad-place
	@$(call stage,quad-cts,$(QUAD_INPUTS) $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_place.sdc,\
	  $(QUAD_RESULTS)/4_cts.odb $(QUAD_RESULTS)/4_cts.sdc,$(QUAD_THREADS)) $(QUAD_FLOW) do-cts

quad-route: quad-cts
	@$(call stage,quad-route,$(QUAD_INPUTS) $(QUAD_RESULTS)/4_cts.odb $(QUAD_RESULTS)/4_cts.sdc,\
	  $(QUAD_RESULTS)/5_route.odb $(QUAD_RESULTS)/5_route.sdc,$(QUAD_THREADS)) $(QUAD_FLOW) do-route

quad-final: quad-route
	@$(call stage,quad-final,$(QUAD_INPUTS) $(QUAD_RESULTS)/5_route.odb $(QUAD_RESULTS)/5_route.sdc,\
	  $(QUAD_RESULTS)/6_final.odb $(QUAD_RESULTS)/6_final.gds $(QUAD_RESULTS)/6_1_fill.sdc,$(QUAD_THREADS)) \
	  $(QUAD_FLOW) do-finish do-gds

# ECO round on the routed partition, repaired against sign-off's parasitics
# of the base database
quad-eco-spef: quad-final
	@$(call stage,quad-eco-spef,$(QUAD_SIGNOFF_CONFIG) $(QUAD_RESULTS)/6_final.odb $(QUAD_RESULTS)/6_final.gds,\
	  build/signoff/rte_quadrant.base/parasitics,1) \
	  signoff run signoff/rte_quadrant.toml -D variant=base --only parasitics --out build/signoff/rte_quadrant.base

quad-eco: quad-eco-spef
	@$(call stage,quad-eco,$(QUAD_INPUTS) $(ECO_SCRIPTS) $(QUAD_RESULTS)/6_final.odb $(QUAD_RESULTS)/6_1_fill.sdc \
	  build/signoff/rte_quadrant.base/parasitics,$(QUAD_ECO_RESULTS)/6_final.odb $(QUAD_ECO_RESULTS)/6_final.gds \
	  $(QUAD_ECO_RESULTS)/6_final.sdc,$(QUAD_THREADS)) sh -ec '\
	  $(QUAD_FLOW) FLOW_VARIANT=eco ECO_BASE=$(QUAD_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/rte_quadrant.base/parasitics \
	    RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run; \
	  $(QUAD_FLOW) FLOW_VARIANT=eco do-6_report do-gds; \
	  cp $(QUAD_ECO_RESULTS)/6_1_fill.sdc $(QUAD_ECO_RESULTS)/6_final.sdc'

# Antenna round on the ECO database: a diode beside each SRAM input whose
# net holds more metal than 200 times the pin's gate area (the kit's SRAM
# LEFs give 0.20085 um2), since the router's check and the kit's deck count
# a driver that only a higher metal joins as protection. Input diodes that
# are not on their port's net are moved there.
quad-antenna: quad-eco
	@$(call stage,quad-antenna,$(QUAD_INPUTS) flow/rte_quadrant/eco_antenna.tcl $(QUAD_ECO_RESULTS)/6_final.odb \
	  $(QUAD_ECO_RESULTS)/6_1_fill.sdc,$(QUAD_FINAL_RESULTS)/6_final.odb $(QUAD_FINAL_RESULTS)/6_final.gds \
	  $(QUAD_FINAL_RESULTS)/6_final.v $(QUAD_FINAL_RESULTS)/6_final.sdc,$(QUAD_ANTENNA_THREADS)) sh -ec '\
	  $(ORFS) NUM_CORES=$(QUAD_ANTENNA_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/rte_quadrant/config.mk WORK_HOME=$(QUAD_WORK) \
	    FLOW_VARIANT=antenna ECO_BASE=$(QUAD_ECO_RESULTS) ECO_PORT_DIODES=1 ECO_ANTENNA_LIMIT=200 \
	    ECO_DIODE_MACROS="$(QUAD_SRAMS)" RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_antenna run; \
	  $(ORFS) NUM_CORES=$(QUAD_ANTENNA_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/rte_quadrant/config.mk WORK_HOME=$(QUAD_WORK) \
	    FLOW_VARIANT=antenna do-6_report do-gds; \
	  cp $(QUAD_FINAL_RESULTS)/6_1_fill.sdc $(QUAD_FINAL_RESULTS)/6_final.sdc'

# The views that the top's placement, routing and first ECO round read: the
# timing ECO database on the flow's SPEF. The later rounds and sign-off read
# the hand-off views of the final database, each corner timed on sign-off's
# extraction of that corner.
QUAD_FLOW_VIEWS = $(QUAD_WORK)/views-flow
QUAD_VIEWS = $(QUAD_WORK)/views
VIEW_INPUTS = scripts/write_views.py constraints/rte_quadrant.func.sdc constraints/rte_quadrant.shift.sdc

quad-views-flow: quad-eco
	@$(call stage,quad-views-flow,$(VIEW_INPUTS) flow/rte_quadrant/views_flow.tcl $(QUAD_ECO_RESULTS)/6_final.odb \
	  $(QUAD_ECO_RESULTS)/6_final.spef,$(QUAD_FLOW_VIEWS)/rte_quadrant.lef $(QUAD_FLOW_VIEWS)/rte_quadrant_slow.lib,4) \
	  $(PYTHON) scripts/write_views.py --flow --results $(QUAD_ECO_RESULTS) --out $(QUAD_FLOW_VIEWS)

quad-views-spef: quad-antenna
	@$(call stage,quad-views-spef,$(QUAD_SIGNOFF_CONFIG) $(QUAD_FINAL_RESULTS)/6_final.odb $(QUAD_FINAL_RESULTS)/6_final.gds,\
	  build/signoff/rte_quadrant.views/parasitics,1) \
	  signoff run signoff/rte_quadrant.toml -D variant=antenna --only parasitics --out build/signoff/rte_quadrant.views

quad-views: quad-views-spef
	@$(call stage,quad-views,$(VIEW_INPUTS) flow/rte_quadrant/views.tcl $(QUAD_FINAL_RESULTS)/6_final.odb \
	  build/signoff/rte_quadrant.views/parasitics,$(QUAD_VIEWS)/rte_quadrant.lef $(QUAD_VIEWS)/rte_quadrant_slow.lib \
	  $(QUAD_VIEWS)/rte_quadrant_typ.lib $(QUAD_VIEWS)/rte_quadrant_fast.lib,3) \
	  $(PYTHON) scripts/write_views.py --results $(QUAD_FINAL_RESULTS) --signoff build/signoff/rte_quadrant.views \
	    --out $(QUAD_VIEWS) --modes func shift --threads 3

# early views of the placed quadrant (ideal clock), for the top's early run
quad-views-early: quad-place
	$(PYTHON) scripts/write_views.py --stage place --results $(QUAD_RESULTS) --out $(QUAD_WORK)/views-early

# the top's synthesized netlist alone, which needs no quadrant views
top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

# top flow on the partition's flow views and its timing ECO layout
TOP_BASE_FLOW = $(TOP_FLOW) QUAD_VIEWS=$(QUAD_FLOW_VIEWS) QUAD_VARIANT=eco
TOP_HOOKS = $(filter-out flow/mazaruni_rte/views.tcl flow/mazaruni_rte/eco_floorplan.tcl flow/mazaruni_rte/eco_fastroute.tcl,\
  $(wildcard flow/mazaruni_rte/*))
TOP_INPUTS = $(TOP_HOOKS) flow/rte_quadrant/set_rc.tcl constraints/mazaruni_rte.func.sdc constraints/mazaruni_rte.shift.sdc \
  $(PLATFORM_INPUTS) $(SRAM_DIR)/lef/$(FIFO_SRAM).lef $(SRAM_DIR)/gds/$(FIFO_SRAM).gds $(wildcard $(SRAM_DIR)/lib/$(FIFO_SRAM)_*.lib)
TOP_BASE_INPUTS = $(TOP_INPUTS) $(QUAD_FLOW_VIEWS)/rte_quadrant.lef $(QUAD_FLOW_VIEWS)/rte_quadrant_slow.lib \
  $(QUAD_FLOW_VIEWS)/rte_quadrant_fast.lib

top-synth: quad-views-flow
	@$(call stage,top-synth,$(TOP_BASE_INPUTS) $(RTL_INPUTS),$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	  $(TOP_RESULTS)/1_2_yosys.v,$(TOP_THREADS)) $(TOP_BASE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	@$(call stage,top-floorplan,$(TOP_BASE_INPUTS) $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc,\
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc,$(TOP_THREADS)) $(TOP_BASE_FLOW) do-floorplan

top-place: top-floorplan
	@$(call stage,top-place,$(TOP_BASE_INPUTS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc,\
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc,$(TOP_THREADS)) $(TOP_BASE_FLOW) do-place

top-cts: top-place
	@$(call stage,top-cts,$(TOP_BASE_INPUTS) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc,\
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc,$(TOP_THREADS)) $(TOP_BASE_FLOW) do-cts

top-route: top-cts
	@$(call stage,top-route,$(TOP_BASE_INPUTS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc,\
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc,$(TOP_THREADS)) $(TOP_BASE_FLOW) do-route

top-final: top-route
	@$(call stage,top-final,$(TOP_BASE_INPUTS) $(QUAD_ECO_RESULTS)/6_final.gds $(TOP_RESULTS)/5_route.odb \
	  $(TOP_RESULTS)/5_route.sdc,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_fill.sdc,\
	  $(TOP_THREADS)) $(TOP_BASE_FLOW) do-finish do-gds

# ECO rounds on the routed top, each against sign-off's parasitics of the
# database before it, since repair estimates the nets that it changes from
# placement. All time the slow corner alone and repair setup by upsizing and
# by a buffer after each one-size gate on a long wire of a failing path:
# over 100 um in the first round, over 60 um in the others. A round of
# upsizing alone stopped with signal 11 at its first move, so each later
# round changes the database first, by its late clock.
TOP_ECO_ARGS = ECO_FLOORPLAN_TCL=$(CURDIR)/flow/mazaruni_rte/eco_floorplan.tcl ECO_MAX_WIRE_LENGTH=0 \
  FASTROUTE_TCL=$(CURDIR)/flow/mazaruni_rte/eco_fastroute.tcl \
  ECO_ANTENNA_ROUNDS=3 ECO_ANTENNA_LEFT=1 ECO_GRT=plain ECO_REPAIR=size ECO_CORNERS=slow \
  RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
TOP_ECO_INPUTS = $(TOP_INPUTS) $(ECO_SCRIPTS) flow/mazaruni_rte/eco_floorplan.tcl flow/mazaruni_rte/eco_fastroute.tcl
TOP_VARIANT = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte

# sign-off's extraction of a top variant, for the round after it
top_spef = $(call stage,top-$(1)-spef,$(TOP_SIGNOFF_CONFIG) $(TOP_VARIANT)/$(1)/6_final.odb,\
  build/signoff/mazaruni_rte.$(1)/parasitics build/signoff/mazaruni_rte.$(1)/layout/final.v,1) \
  signoff run signoff/mazaruni_rte.toml -D variant=$(1) --only parasitics --out build/signoff/mazaruni_rte.$(1)

top-eco-spef: top-final
	@$(call top_spef,base)

top-eco1: top-eco-spef
	@$(call stage,top-eco1,$(TOP_ECO_INPUTS) $(TOP_BASE_INPUTS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc \
	  build/signoff/mazaruni_rte.base/parasitics,$(TOP_VARIANT)/eco1/6_final.odb $(TOP_VARIANT)/eco1/6_final.sdc,\
	  $(TOP_THREADS)) sh -ec '\
	  $(TOP_BASE_FLOW) FLOW_VARIANT=eco1 ECO_BASE=$(TOP_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.base/parasitics \
	    $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=100 run; \
	  $(TOP_BASE_FLOW) FLOW_VARIANT=eco1 do-6_report; \
	  cp $(TOP_VARIANT)/eco1/6_1_fill.sdc $(TOP_VARIANT)/eco1/6_final.sdc'

top-eco1-spef: top-eco1
	@$(call top_spef,eco1)

# Rounds two to four give a later clock, one sg13g2_buf_2 in the leaf clock
# net, to the registers that scripts/late_clock_select.py chooses from the
# sign-off netlist and extraction of the round before, and then upsize. The
# rule (in the script's header): a register misses setup at the slow corner
# in either mode, keeps 0.10 ns of hold at both corners in both modes, and
# every path that it launches keeps 0.20 ns of setup or ends at a register
# that moves with it. The chosen list is kept in build/late-clock/ROUND. A
# round stops when registers miss setup and the rule can move none of them.
# With no register below 0 the round passes the database on unchanged,
# because upsizing alone on an unchanged database stops with signal 11 in
# the global router's callback at its first move.
LATE_SELECT_INPUTS = scripts/late_clock_select.py scripts/late_clock_figures.tcl $(QUAD_VIEWS)/rte_quadrant_slow.lib \
  $(QUAD_VIEWS)/rte_quadrant_fast.lib
late_clock_round = $(call stage,top-$(1),$(TOP_ECO_INPUTS) $(TOP_BASE_INPUTS) $(LATE_SELECT_INPUTS) \
  $(TOP_VARIANT)/$(2)/6_final.odb $(TOP_VARIANT)/$(2)/6_1_fill.sdc build/signoff/mazaruni_rte.$(2)/parasitics \
  build/signoff/mazaruni_rte.$(2)/layout/final.v,$(TOP_VARIANT)/$(3)/6_final.odb $(TOP_VARIANT)/$(3)/6_final.sdc \
  build/late-clock/$(1)/registers.txt,$(TOP_THREADS)) sh -ec '\
  $(PYTHON) scripts/late_clock_select.py --signoff build/signoff/mazaruni_rte.$(2) --quad-views $(QUAD_VIEWS) \
    --work build/late-clock/$(1) --out build/late-clock/$(1)/registers.txt --threads 2 --parallel 2; \
  if [ -s build/late-clock/$(1)/registers.txt ]; then \
    $(TOP_BASE_FLOW) FLOW_VARIANT=$(3) ECO_BASE=$(TOP_VARIANT)/$(2) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.$(2)/parasitics \
      $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=60 ECO_LATE_CLOCK_FILE=$(CURDIR)/build/late-clock/$(1)/registers.txt \
      ECO_LATE_CLOCK_CELLS=sg13g2_buf_2 run; \
    $(TOP_BASE_FLOW) FLOW_VARIANT=$(3) do-6_report; \
    cp $(TOP_VARIANT)/$(3)/6_1_fill.sdc $(TOP_VARIANT)/$(3)/6_final.sdc; \
  else \
    rm -rf $(TOP_VARIANT)/$(3); cp -r $(TOP_VARIANT)/$(2) $(TOP_VARIANT)/$(3); \
  fi'

top-eco2: top-eco1-spef quad-views
	@$(call late_clock_round,eco2,eco1,eco2)

top-eco2-spef: top-eco2
	@$(call top_spef,eco2)

top-eco3: top-eco2-spef quad-views
	@$(call late_clock_round,eco3,eco2,eco3)

top-eco3-spef: top-eco3
	@$(call top_spef,eco3)

top-eco4: top-eco3-spef quad-views
	@$(call late_clock_round,eco4,eco3,eco)

# Antenna round on the fourth timing round: the partition's antenna values
# from its hand-off abstract copied into the routed top, a diode beside each
# FIFO SRAM input over the metal bound and beside each gate that a quadrant
# drives, whose driver the top cannot see, and the partition's final layout
# in the GDS.
top-antenna: top-eco4 quad-views
	@$(call stage,top-antenna,$(TOP_INPUTS) flow/rte_quadrant/eco_antenna.tcl flow/mazaruni_rte/eco_fastroute.tcl \
	  $(QUAD_VIEWS)/rte_quadrant.lef \
	  $(QUAD_FINAL_RESULTS)/6_final.gds $(TOP_VARIANT)/eco/6_final.odb $(TOP_VARIANT)/eco/6_1_fill.sdc,\
	  $(TOP_VARIANT)/antenna/6_final.odb $(TOP_VARIANT)/antenna/6_final.gds $(TOP_VARIANT)/antenna/6_final.sdc,\
	  $(TOP_THREADS)) sh -ec '\
	  $(TOP_FLOW) FLOW_VARIANT=antenna ECO_BASE=$(TOP_VARIANT)/eco ECO_GRT=plain \
	    FASTROUTE_TCL=$(CURDIR)/flow/mazaruni_rte/eco_fastroute.tcl \
	    ECO_ABSTRACT_LEFS=$(QUAD_VIEWS)/rte_quadrant.lef ECO_ANTENNA_LIMIT=200 ECO_ANTENNA_LEFT=1 \
	    ECO_DIODE_MACROS=$(FIFO_SRAM) ECO_DRIVING_BLOCK=rte_quadrant \
	    RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_antenna run; \
	  $(TOP_FLOW) FLOW_VARIANT=antenna do-6_report do-gds; \
	  cp $(TOP_VARIANT)/antenna/6_1_fill.sdc $(TOP_VARIANT)/antenna/6_final.sdc'

top-antenna-spef: top-antenna
	@$(call top_spef,antenna)

# Last round, timed on the hand-off views. The clk_cfg tap was padded on
# placement parasitics, and routed it reached the divider's clock gate 0.78 ns
# earlier than at the tree, so the 100 clk_cfg registers arrived at 2.216 ns
# against 2.74 to 3.42 ns for clk_core's sinks. The gate's clock input gets
# two sg13g2_dlygate4sd1_1 and an sg13g2_buf_2, about 0.55 ns at the slow
# corner. Upsizing then repairs what the diodes of the antenna round cost
# (scan_out[18] from u_quad_ne read -0.036 ns).
top-skew: top-antenna-spef quad-views
	@$(call stage,top-skew,$(TOP_ECO_INPUTS) $(TOP_INPUTS) $(QUAD_VIEWS)/rte_quadrant_slow.lib \
	  $(QUAD_VIEWS)/rte_quadrant_fast.lib $(QUAD_VIEWS)/rte_quadrant.lef $(QUAD_FINAL_RESULTS)/6_final.gds \
	  $(TOP_VARIANT)/antenna/6_final.odb $(TOP_VARIANT)/antenna/6_1_fill.sdc build/signoff/mazaruni_rte.antenna/parasitics,\
	  $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v \
	  $(TOP_ECO_RESULTS)/6_final.sdc,$(TOP_THREADS)) sh -ec '\
	  $(TOP_FLOW) FLOW_VARIANT=skew ECO_BASE=$(TOP_VARIANT)/antenna ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.antenna/parasitics \
	    $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=60 ECO_LATE_CLOCK=u_clk_div.u_cfg_gate.u_cell \
	    ECO_LATE_CLOCK_CELLS="sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2" run; \
	  $(TOP_FLOW) FLOW_VARIANT=skew do-6_report do-gds; \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc'

top-eco: top-skew

# The late-clock rule on the final database's sign-off extraction: every top
# register that misses setup at the slow corner and keeps hold margin, moved
# alone or with the registers that its launched paths need (a report only)
late-clock-select: LATE_SIGNOFF ?= build/signoff/mazaruni_rte
late-clock-select:
	$(PYTHON) scripts/late_clock_select.py --signoff $(LATE_SIGNOFF) --quad-views $(QUAD_VIEWS) \
	  --work build/late-clock/select --out build/late-clock/select/registers.txt

# the top's abstract LEF and Liberty views per corner, from its sign-off run
top-views: signoff-top
	$(PYTHON) scripts/write_views.py --design mazaruni_rte --results $(TOP_ECO_RESULTS) --signoff build/signoff/mazaruni_rte \
	  --out $(TOP_WORK)/views --quad-views $(QUAD_VIEWS)

# constraints and taps on the placed partition and the synthesized top
early: early-quad early-top-netlist

early-quad:
	signoff run signoff/rte_quadrant.toml --early $(QUAD_RESULTS)/3_place.odb --out build/signoff-ci/rte_quadrant.early

early-top-netlist: quad-views-early top-netlist
	signoff run signoff/mazaruni_rte.toml --early $(TOP_RESULTS)/1_2_yosys.v -D quad_views=build/rte_quadrant/views-early --out build/signoff-ci/mazaruni_rte.early

early-top:
	signoff run signoff/mazaruni_rte.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff-ci/mazaruni_rte.early

four-state:
	scripts/four_state_reset.sh

latency:
	scripts/event_latency.sh

# lanes that never wait, 10^7 lane words a run on the RTL: 0.75 and 0.80 word
# per clk_tdc cycle at seed 1, and 0.75 with shot ends every 341 clk_tdc
# cycles at the three seeds that lost words with every lane granted in turn
lane-rate:
	scripts/lane_rate.sh 750 800 750:253:341 750:447:341 750:546:341

check-floorplan:
	QUAD_DB=$(QUAD_RESULTS)/3_place.odb QUAD_CONFIG=flow/rte_quadrant/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# clock arrivals and skew of the top after its tree, slow corner with OCV
top-clock-report: TOP_CTS_DB ?= $(TOP_RESULTS)/4_cts.odb
top-clock-report:
	CLOCK_REPORT_ODB=$(TOP_CTS_DB) CLOCK_REPORT_VIEW=$(QUAD_FLOW_VIEWS)/rte_quadrant_slow.lib \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/top_clock_report.tcl

check-top-floorplan: TOP_DB ?= $(TOP_RESULTS)/3_place.odb
check-top-floorplan:
	TOP_DB=$(TOP_DB) TOP_CONFIG=flow/mazaruni_rte/config.mk \
	  timeout 1200 openroad -exit -no_init -threads $(NUM_CORES) scripts/check_top_floorplan.tcl

# full sign-off of both levels, partition first
SIGNOFF_INPUTS = rtl designs tb tests/cases model constraints doc/spec.rst
signoff-quad: quad-views
	@$(call stage,signoff-quad,$(SIGNOFF_INPUTS) $(QUAD_SIGNOFF_CONFIG) $(QUAD_RESULTS)/1_2_yosys.v \
	  $(QUAD_FINAL_RESULTS)/6_final.odb $(QUAD_FINAL_RESULTS)/6_final.gds,build/signoff/rte_quadrant/report.json,\
	  $(NUM_CORES)) signoff run signoff/rte_quadrant.toml -j $(NUM_CORES)

signoff-top: top-eco signoff-quad
	@$(call stage,signoff-top,$(SIGNOFF_INPUTS) $(TOP_SIGNOFF_CONFIG) $(TOP_RESULTS)/1_2_yosys.v $(QUAD_VIEWS) \
	  build/signoff/rte_quadrant/report.json $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds,\
	  build/signoff/mazaruni_rte/report.json,$(NUM_CORES)) signoff run signoff/mazaruni_rte.toml -j $(NUM_CORES)

signoff: signoff-quad signoff-top
	$(MAKE) top-views scan-shift flat-timing clock-figures reset-timing restart-netlist

# scan shift through every chain of the final netlists, the partition alone
# and the top with the partition's netlist in each quadrant
scan-shift:
	$(PYTHON) scripts/scan_shift_check.py $(QUAD_FINAL_RESULTS)/6_final.v --top rte_quadrant --chains 8 \
	  --chain-file $(QUAD_WORK)/reports/ihp-sg13g2/rte_quadrant/base/scan_chains.txt --work build/scan-shift/rte_quadrant
	$(PYTHON) scripts/scan_shift_check.py $(TOP_ECO_RESULTS)/6_final.v --top mazaruni_rte --chains 49 \
	  --block $(QUAD_FINAL_RESULTS)/6_final.v --chain-file $(TOP_WORK)/reports/ihp-sg13g2/mazaruni_rte/base/scan_chains.txt \
	  --work build/scan-shift/mazaruni_rte

# clock insertion and skew at the slow corner on sign-off's extraction: the
# partition alone, the top with the partition's view, and flat
clock-figures: TOP_OUT ?= build/signoff/mazaruni_rte
clock-figures: QUAD_OUT ?= build/signoff/rte_quadrant
clock-figures: CLOCK_OUT ?= build/clock-figures
clock-figures:
	@mkdir -p $(CLOCK_OUT); failed=0; spef=parasitics/slow_1p08V_125C.spef; \
	CLOCK_REPORT_ODB=$(QUAD_FINAL_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(QUAD_OUT)/$$spef \
	  timeout 1800 openroad -exit -no_splash -threads $(NUM_CORES) scripts/clock_tree_report.tcl \
	  > $(CLOCK_OUT)/quadrant.log 2>&1 || failed=1; \
	CLOCK_REPORT_ODB=$(TOP_ECO_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(TOP_OUT)/$$spef \
	  CLOCK_REPORT_VIEW=$(QUAD_VIEWS)/rte_quadrant_slow.lib \
	  timeout 1800 openroad -exit -no_splash -threads $(NUM_CORES) scripts/top_clock_report.tcl \
	  > $(CLOCK_OUT)/top.log 2>&1 || failed=1; \
	CLOCK_TOP_NETLIST=$(TOP_OUT)/layout/final.v CLOCK_TOP_SPEF=$(TOP_OUT)/$$spef \
	  CLOCK_QUAD_NETLIST=$(QUAD_OUT)/layout/final.v CLOCK_QUAD_SPEF=$(QUAD_OUT)/$$spef \
	  timeout 3600 sta -no_splash -threads $(NUM_CORES) -exit scripts/clock_figures.tcl \
	  > $(CLOCK_OUT)/flat.log 2>&1 || failed=1; \
	grep -h '^CLOCK [A-Z]\|FAIL\|within the limits' $(CLOCK_OUT)/quadrant.log $(CLOCK_OUT)/top.log $(CLOCK_OUT)/flat.log; \
	if [ $$failed = 0 ]; then echo "CLOCK PASS"; else echo "CLOCK FAIL, see $(CLOCK_OUT)"; exit 1; fi

# recovery and removal per reset, at each level and flat
reset-timing:
	$(PYTHON) scripts/reset_timing.py --quad-out build/signoff/rte_quadrant --top-out build/signoff/mazaruni_rte \
	  --quad-views $(QUAD_VIEWS) --out build/reset-timing/reset_timing.rst

# the restart test on the top's final netlist with the partition's in every quadrant
restart-netlist:
	$(PYTHON) scripts/restart_netlist.py --top-netlist $(TOP_ECO_RESULTS)/6_final.v \
	  --quad-netlist $(QUAD_FINAL_RESULTS)/6_final.v --work build/restart-netlist --threads $(NUM_CORES)

# the kit's antenna deck with diodes as the only protection, on each level's
# final GDS (about 11 and 40 minutes)
strict-antenna:
	scripts/strict_antenna.sh $(QUAD_FINAL_RESULTS)/6_final.gds rte_quadrant build/strict-antenna/rte_quadrant
	scripts/strict_antenna.sh $(TOP_ECO_RESULTS)/6_final.gds mazaruni_rte build/strict-antenna/mazaruni_rte

# The hand-off SDC of each level and mode, with the helper's reference pins
# written out for every sign-off corner and timed against the block's own SDC
# on the final database at the slow and fast corners (about 7 minutes)
HANDOFF_SDC = build/handoff-sdc
HANDOFF_SDC_THREADS = 4
HANDOFF_SDC_LEVELS = --level rte_quadrant=$(QUAD_FINAL_RESULTS)/6_final.odb --level mazaruni_rte=$(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_SDC_INPUTS = scripts/handoff_sdc.py scripts/handoff_sdc.tcl constraints /opt/signoff/sdc.tcl \
  $(QUAD_FINAL_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb $(QUAD_VIEWS) \
  $(foreach design,rte_quadrant mazaruni_rte,build/signoff/$(design)/report.json build/signoff/$(design)/parasitics)

handoff-sdc:
	@$(call stage,handoff-sdc,$(HANDOFF_SDC_INPUTS),$(foreach design,rte_quadrant mazaruni_rte,\
	  $(HANDOFF_SDC)/$(design).func.sdc $(HANDOFF_SDC)/$(design).shift.sdc) $(HANDOFF_SDC)/check.json,\
	  $(HANDOFF_SDC_THREADS)) sh -ec '\
	  $(PYTHON) scripts/handoff_sdc.py write $(HANDOFF_SDC_LEVELS) --out $(HANDOFF_SDC) \
	    --work $(HANDOFF_SDC)/work --threads $(HANDOFF_SDC_THREADS); \
	  $(PYTHON) scripts/handoff_sdc.py check $(HANDOFF_SDC_LEVELS) --written $(HANDOFF_SDC) \
	    --work $(HANDOFF_SDC)/work --summary $(HANDOFF_SDC)/check.json --threads $(HANDOFF_SDC_THREADS)'

# hand-off folder with a manifest of sources, runs and commit
handoff: handoff-sdc
	$(PYTHON) scripts/handoff.py --out build/handoff --sdc $(HANDOFF_SDC)

# flat timing of the top with the quadrants read as netlists and SPEF from
# both levels' sign-off runs, one sta session for each mode and corner
flat-timing: TOP_OUT ?= build/signoff/mazaruni_rte
flat-timing: QUAD_OUT ?= build/signoff/rte_quadrant
flat-timing: FLAT_OUT ?= build/flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT); failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(FLAT_OUT)/$$mode.$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_OUT=$(TOP_OUT) QUAD_OUT=$(QUAD_OUT) FLAT_REPORTS=$(FLAT_OUT) \
	    timeout 3600 sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep '^FLAT' $$log; \
	  if [ $$status != 0 ] || ! grep -qx "FLAT $$mode $$corner PASS" $$log; then \
	    failed=1; echo "FLAT $$mode $$corner: exit status $$status, see $$log"; fi; \
	done; done; \
	if [ $$failed = 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; exit 1; fi

# continuous integration: what .ci/run calls
test ci: model-test bench four-state latency lane-rate quad-place early check-floorplan

clean:
	rm -rf build/rte_quadrant build/mazaruni_rte build/signoff-ci
