PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tpp
export DESIGN_NICKNAME = tpp

# synthesis
FILTER_LANES ?= 2
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
endif
export SYNTH_HDL_FRONTEND = slang
export VERILOG_DEFINES = +define+TPP_FILTER_LANES=$(FILTER_LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export TPP_CONSTRAINTS = $(PROJECT_DIR)/constraints
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# memories
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast
# Wire estimates per corner, fitted to the sign-off extraction. The platform's values left long nets 38%
# light in capacitance at the slow corner, and the sign-off corner scales it by 1.12 (run 19).
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/core_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
# Leaf clusters of eight flops at most (the library's fan-out limit) and a buffer every 200 um on the trunk
# from the north-edge pin. At 100 um every trunk and H-tree segment took a buf_16 of about 0.12 ns for a wire
# that adds a few picoseconds; at 250 um the pclk root drove 16 cluster buffers. The leaf buffers are buf_4
# and the tree buffers buf_4 or buf_8, since with buf_16 in the list the builder took buf_16 for nearly every
# cell. Latency balancing and dummy loads are off: with 108 gates the balancer put 126 buf_16 delay buffers
# ahead of the gates, on the free-running part of the tree, and the dummy loads only add clock load. The
# gated branches then arrive a gate and a short branch later than the free registers, and the repair after
# the tree takes the hold paths into them.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export TPP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# Repair of slew and capacitance keeps 20% in hand for every stage's estimate: routed wires that detour
# around the SRAMs came out longer than global route's, and left 372 slew and 154 capacitance misses (run 11).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.02

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# detailed route and finish
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
