export DESIGN_NAME = mazaruni_rte
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow/mazaruni_rte

# sources as the design description lists them, with the quadrant a black
# box from its Liberty view
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/mazaruni_rte.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/mazaruni_rte.func.sdc
# the functional constraints, which the scripted ECO round reads
export FUNC_SDC = $(SDC_FILE)

# macros: the quadrant abstract, one Liberty view per corner, and the output
# FIFO SRAM
QUAD_WORK ?= $(PROJECT_DIR)/build/rte_quadrant
QUAD_VIEWS ?= $(QUAD_WORK)/views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(QUAD_VIEWS)/rte_quadrant.lef $(SRAM_VIEWS)/lef/$(FIFO_RAM).lef
export ADDITIONAL_SLOW_LIBS = $(QUAD_VIEWS)/rte_quadrant_slow.lib $(SRAM_VIEWS)/lib/$(FIFO_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(QUAD_VIEWS)/rte_quadrant_fast.lib $(SRAM_VIEWS)/lib/$(FIFO_RAM)_fast_1p32V_m55C.lib
# the partition's layout after its antenna round
QUAD_VARIANT ?= antenna
export ADDITIONAL_GDS = $(QUAD_WORK)/results/ihp-sg13g2/rte_quadrant/$(QUAD_VARIANT)/6_final.gds $(SRAM_VIEWS)/gds/$(FIFO_RAM).gds

export CORNERS = slow fast
# Wire RC at every stage: the platform's values, scaled to sign-off's
# maximum RC at the slow corner and its minimum at the fast one, as in the
# partition. Run 19 estimated the top at nominal RC and read -0.07 ns after
# repair at global route against -0.98 ns at sign-off.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Synthesis takes the quadrant as a black box from its RTL, whose local
# parameters Yosys would not find on the Liberty cell. The quadrant's files
# also need the track SRAM that they instantiate.
export SYNTH_BLACKBOXES = rte_quadrant
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(FIFO_RAM)_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
export ABC_AREA = 1
# ABC's buffers are placed blind; the lanes' bank queues gave 48,600 of them
# on 49,000 other cells, so the floorplan removes them all and repair after
# placement buffers by wire length instead
export REMOVE_ABC_BUFFERS = 1

# floorplan: outline and bands in microns, derived from the quadrant outline.
# Every signal between the north and south halves of the die passes through
# the spine, since the quadrants fill the die from edge to edge below the
# top's highest routing layer: 1,160 nets on the placed top, against the 320
# that the first plan counted. A 160 um spine overflowed global routing by
# 307,969 (run 10), and 440 um with feedthrough buffers in the spine
# brought it to 10,519 (see the back end run record). The FIFO gap below the
# spine is as wide as the stream logic's fence needs at half density, so
# that the feedthroughs reach the merge without passing under a macro. The
# lanes take 380 um each about the centre of the north edge, nearly its full
# width, because each lane FIFO holds 32 words in flops under its pins; at
# 250 um the lane fences took 520 um of the band's depth. The north band is
# 640 um deep; the lane select logic below the lane FIFOs holds the lanes'
# per-bank queues, whose allocation loop stays within one bank and so does
# not need the compact 1.1 mm span that the two-iteration allocator of the
# first release did. The south band holds the FIFO macros
# against the southern quadrants, the stream logic between them and repair
# buffers under them.
export NORTH_BAND = 640
export LANE_SPAN = 380
export SOUTH_BAND = 420
export SPINE_WIDTH = 440
export QUAD_CHANNEL = 30
export FIFO_GAP = 1000
export EDGE_MARGIN = 20
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.6
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 0
# the routability mode inflated the fenced groups by 90% and diverged
# (GPL-0307); congestion is judged at global route instead
export GPL_ROUTABILITY_DRIVEN = 0
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 800}
# Setup repair after placement and the tree works on the worst fifth of the
# failing endpoints. The remaining misses lie on a few RTL loops; repairing
# all of them took over half an hour at placement without changing the worst
# slack.
export TNS_END_PERCENT = 20
# scan: the clock of each of the top's chains, in chain order, which the
# stitching follows and both mode files time the scan ports against
export SCAN_CHAIN_CLOCKS = clk_cfg clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_out clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Buffers in the spine for every signal between the halves of the die
# (spine_feedthrough.tcl), so that no net of the top crosses a quadrant.
export SPINE_FEEDTHROUGH ?= 1
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# clock tree
# The clk_core trunk with its register taps and the clk_tdc H-tree are built
# by script, and the tree builder works only below their taps. CTS_ARGS
# repeats the cluster settings as flags, so that the Liberty fanout limit of
# 8 holds on clock nets too. The leaves are sg13g2_buf_8 without dummy loads,
# because the strip under the output FIFO and the channel have little room.
# Buffers stand at most 75 um apart along the tree's branches: at 300 um the
# branches under a tap were too short for any buffer, and each tap's first
# buffer drove 16 or 32 cluster buffers (13 taps of run 17, fanout limit 8).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150 -distance_between_buffers 75 -buf_list sg13g2_buf_8 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
# Repair margins as in the partition, with more on slew and capacitance:
# after detailed routing and its antenna diodes run 19 had 18 pins over the
# slew limit (up to 12% over) and 49 over the capacitance limit (up to 47%).
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Antenna repair after detailed routing: three rounds. In run 19 the fourth
# and fifth rounds each cost a detailed routing pass for one net that
# diodes could not mend; the ECO round has a round of its own.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
