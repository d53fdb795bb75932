NUM_CORES ?= 4
PYTHON ?= python3

QUAD_WORK = $(CURDIR)/build/rte_quadrant
TOP_WORK = $(CURDIR)/build/mazaruni_rte
QUAD_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/base
QUAD_ECO_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/eco
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/eco

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
QUAD_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rte_quadrant/config.mk WORK_HOME=$(QUAD_WORK)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mazaruni_rte/config.mk WORK_HOME=$(TOP_WORK) QUAD_WORK=$(QUAD_WORK)

.PHONY: all test ci cases model-test bench four-state latency early early-quad early-top \
	early-top-netlist check-floorplan check-top-floorplan top-clock-report \
	quad-synth quad-floorplan quad-gpl quad-place quad-cts quad-route quad-final quad-eco-spef quad-eco quad-views \
	quad-views-early top-netlist top-synth top-floorplan top-place top-cts top-route top-final \
	top-eco-spef top-eco1 top-eco1-spef top-eco2 top-eco2-spef top-eco3 top-eco3-spef top-eco top-views \
	signoff signoff-quad signoff-top scan-shift flat-timing clean

all: quad-place top-place

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# function: lock, design description, bench, coverage and mutants at both levels
bench:
	signoff run signoff/rte_quadrant.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-ci/rte_quadrant
	signoff run signoff/mazaruni_rte.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-ci/mazaruni_rte

# partition flow, one target per stage
quad-synth:
	$(QUAD_FLOW) synth

quad-floorplan: quad-synth
	$(QUAD_FLOW) floorplan

quad-gpl: quad-floorplan
	$(QUAD_FLOW) $(QUAD_RESULTS)/3_3_place_gp.odb

quad-place: quad-floorplan
	$(QUAD_FLOW) place

quad-cts: quad-place
	$(QUAD_FLOW) cts

quad-route: quad-cts
	$(QUAD_FLOW) route

quad-final: quad-route
	$(QUAD_FLOW) finish

# ECO round on the routed partition, repaired against sign-off's parasitics
# of the base database, which quad-eco-spef extracts into a folder of its own
# (a plain sign-off run extracts the eco variant into build/signoff)
QUAD_ECO_SPEF ?= $(CURDIR)/build/signoff/rte_quadrant.base/parasitics
QUAD_ECO_FLOW = $(QUAD_FLOW) FLOW_VARIANT=eco

quad-eco-spef: quad-final
	signoff run signoff/rte_quadrant.toml -D variant=base --only parasitics --out build/signoff/rte_quadrant.base

quad-eco: quad-eco-spef
	$(QUAD_ECO_FLOW) ECO_BASE=$(QUAD_RESULTS) ECO_SPEF=$(QUAD_ECO_SPEF) \
	  RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(QUAD_ECO_FLOW) do-6_report do-gds
	cp $(QUAD_ECO_RESULTS)/6_1_fill.sdc $(QUAD_ECO_RESULTS)/6_final.sdc

quad-views: quad-eco
	$(PYTHON) scripts/write_views.py --results $(QUAD_ECO_RESULTS) --out $(QUAD_WORK)/views

# early views of the placed quadrant (ideal clock), for the top's early run
quad-views-early: quad-place
	$(PYTHON) scripts/write_views.py --stage place --results $(QUAD_RESULTS) --out $(QUAD_WORK)/views-early

# the top's synthesized netlist alone, which needs no quadrant views
top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

# top flow on the partition's abstract
top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Four ECO rounds on the routed top, by the partition's ECO script, each
# against sign-off's parasitics of the database before it, since repair
# estimates the nets that it changes from placement. All time the slow
# corner alone and repair setup by upsizing and by a buffer after each
# one-size gate on a long wire of a failing path: over 100 um in the first
# round, over 60 um in the others. The second round gives the barrier's
# registers a later clock through two buffers, the third the crossbar's
# grant counts and ready flags and the allocator's pointers one buffer, the
# fourth bank 1's first two grant counts one buffer more; before its round,
# each group's launch paths had the slack and its hold at the fast corner
# 0.13 ns or more (runs/top_run21.rst). The fourth round's late clock changes
# the database before upsizing starts: a round of upsizing alone stopped
# with signal 11 at its first move.
TOP_ECO1_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/eco1
TOP_ECO2_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/eco2
TOP_ECO3_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mazaruni_rte/eco3
TOP_ECO_ARGS = ECO_FLOORPLAN_TCL=$(CURDIR)/flow/mazaruni_rte/eco_floorplan.tcl ECO_MAX_WIRE_LENGTH=0 \
  ECO_ANTENNA_ROUNDS=3 ECO_ANTENNA_LEFT=1 ECO_GRT=plain ECO_REPAIR=size ECO_CORNERS=slow \
  RUN_SCRIPT=$(CURDIR)/flow/rte_quadrant/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
BARRIER_REGISTERS = u_barrier.waiting* u_barrier.open_slot* u_barrier.open_pulse* u_barrier.started* u_barrier.next_started*
ALLOCATION_REGISTERS = u_crossbar.g_bank*granted* u_allocator.first_lane* u_crossbar.bank_ready*
BANK1_GRANT_REGISTERS = u_crossbar.g_bank?1?.granted?0?* u_crossbar.g_bank?1?.granted?1?*

top-eco-spef: top-final
	signoff run signoff/mazaruni_rte.toml -D variant=base --only parasitics --out build/signoff/mazaruni_rte.base

top-eco1: top-eco-spef
	$(TOP_FLOW) FLOW_VARIANT=eco1 ECO_BASE=$(TOP_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.base/parasitics \
	  $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=100 run
	$(TOP_FLOW) FLOW_VARIANT=eco1 do-6_report
	cp $(TOP_ECO1_RESULTS)/6_1_fill.sdc $(TOP_ECO1_RESULTS)/6_final.sdc

top-eco1-spef: top-eco1
	signoff run signoff/mazaruni_rte.toml -D variant=eco1 --only parasitics --out build/signoff/mazaruni_rte.eco1

top-eco2: top-eco1-spef
	$(TOP_FLOW) FLOW_VARIANT=eco2 ECO_BASE=$(TOP_ECO1_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.eco1/parasitics \
	  $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=60 \
	  ECO_LATE_CLOCK="$(BARRIER_REGISTERS)" ECO_LATE_CLOCK_CELLS="sg13g2_buf_2 sg13g2_buf_2" run
	$(TOP_FLOW) FLOW_VARIANT=eco2 do-6_report
	cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_final.sdc

top-eco2-spef: top-eco2
	signoff run signoff/mazaruni_rte.toml -D variant=eco2 --only parasitics --out build/signoff/mazaruni_rte.eco2

top-eco3: top-eco2-spef
	$(TOP_FLOW) FLOW_VARIANT=eco3 ECO_BASE=$(TOP_ECO2_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.eco2/parasitics \
	  $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=60 \
	  ECO_LATE_CLOCK="$(ALLOCATION_REGISTERS)" ECO_LATE_CLOCK_CELLS="sg13g2_buf_2" run
	$(TOP_FLOW) FLOW_VARIANT=eco3 do-6_report
	cp $(TOP_ECO3_RESULTS)/6_1_fill.sdc $(TOP_ECO3_RESULTS)/6_final.sdc

top-eco3-spef: top-eco3
	signoff run signoff/mazaruni_rte.toml -D variant=eco3 --only parasitics --out build/signoff/mazaruni_rte.eco3

top-eco: top-eco3-spef
	$(TOP_FLOW) FLOW_VARIANT=eco ECO_BASE=$(TOP_ECO3_RESULTS) ECO_SPEF=$(CURDIR)/build/signoff/mazaruni_rte.eco3/parasitics \
	  $(TOP_ECO_ARGS) ECO_DRIVER_BUFFER_LENGTH=60 \
	  ECO_LATE_CLOCK="$(BANK1_GRANT_REGISTERS)" ECO_LATE_CLOCK_CELLS="sg13g2_buf_2" run
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# the top's abstract and Liberty views per corner, from the last ECO round
top-views: top-eco
	$(PYTHON) scripts/write_views.py --design mazaruni_rte --results $(TOP_ECO_RESULTS) --out $(TOP_WORK)/views \
	  --quad-views $(QUAD_WORK)/views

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

check-floorplan:
	QUAD_DB=$(QUAD_RESULTS)/3_place.odb QUAD_CONFIG=flow/rte_quadrant/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# clock arrivals and skew of the top after its tree, slow corner with OCV
top-clock-report: TOP_CTS_DB ?= $(TOP_RESULTS)/4_cts.odb
top-clock-report:
	CLOCK_REPORT_ODB=$(TOP_CTS_DB) CLOCK_REPORT_VIEW=$(QUAD_WORK)/views/rte_quadrant_slow.lib \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/top_clock_report.tcl

check-top-floorplan: TOP_DB ?= $(TOP_RESULTS)/3_place.odb
check-top-floorplan:
	TOP_DB=$(TOP_DB) TOP_CONFIG=flow/mazaruni_rte/config.mk \
	  timeout 1200 openroad -exit -no_init -threads $(NUM_CORES) scripts/check_top_floorplan.tcl

# full sign-off of both levels, partition first
signoff-quad: quad-views
	signoff run signoff/rte_quadrant.toml

signoff-top: top-eco
	signoff run signoff/mazaruni_rte.toml

signoff: signoff-quad signoff-top
	$(PYTHON) scripts/write_views.py --design mazaruni_rte --results $(TOP_ECO_RESULTS) --out $(TOP_WORK)/views \
	  --quad-views $(QUAD_WORK)/views
	$(MAKE) scan-shift flat-timing

# scan shift through every chain of the final netlists, the partition alone
# and the top with the partition's netlist in each quadrant
scan-shift:
	$(PYTHON) scripts/scan_shift_check.py $(QUAD_ECO_RESULTS)/6_final.v --top rte_quadrant --chains 8 \
	  --chain-file $(QUAD_WORK)/reports/ihp-sg13g2/rte_quadrant/base/scan_chains.txt --work build/scan-shift/rte_quadrant
	$(PYTHON) scripts/scan_shift_check.py $(TOP_ECO_RESULTS)/6_final.v --top mazaruni_rte --chains 42 \
	  --block $(QUAD_ECO_RESULTS)/6_final.v --chain-file $(TOP_WORK)/reports/ihp-sg13g2/mazaruni_rte/base/scan_chains.txt \
	  --work build/scan-shift/mazaruni_rte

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
test ci: model-test bench four-state latency quad-place early check-floorplan

clean:
	rm -rf build/rte_quadrant build/mazaruni_rte build/signoff-ci
