export DESIGN_NAME = rlog_top
export DESIGN_NICKNAME = rlog_top

include flow/rtl.mk
include flow/common.mk

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/rlog_top.sdc
export SYNTH_BLACKBOXES = rlog_slice
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_blackbox.tcl

# the slice's SRAMs are only named in synthesis, where the slice is a black box
export ADDITIONAL_LIBS = $(foreach ram,fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# slice views, and the slice's layout for the GDS merge, from its ECO variant
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rlog_slice.lef
SLICE_GDS ?= $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
MACRO_SLOW_LIBS = $(SLICE_VIEWS)/rlog_slice_slow.lib
MACRO_FAST_LIBS = $(SLICE_VIEWS)/rlog_slice_fast.lib
MACRO_TYPICAL_LIBS = $(SLICE_VIEWS)/rlog_slice_typical.lib

# floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export IO_CONSTRAINTS = flow/scripts/top_pins.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl
export SPINE_WIDTH = 67.2
export SLICE_CHANNEL = 12
export BOTTOM_STRIP = 35.2
# clock trunk: buffer spacing in um and cell (doc/floorplan.rst, clock tree)
export TRUNK_STEP = 170
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export DIE_EDGE_GAP = 5
export MEDIA_GAP = 8

# registers held beside their loads in global placement, and the scan chains stitched after it
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_GLOBAL_PLACE_TCL = flow/scripts/top_anchors.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_global_place.tcl

# pins and routing
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MAX_ROUTING_LAYER = M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# scan
export SCAN_PIN_EDGE = south

# Setup is repaired to 30 ps inside the clock at every stage (the flow's repair_timing_helper): the routed,
# extracted top of run top-r3 read -39.6 ps at SS where its repair after global routing had left +0.1 ps.
export SETUP_SLACK_MARGIN = 30

# hold repair may take the kit's delay cells, which DONT_USE bars elsewhere (flow/scripts/top_hold_cells.tcl)
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/upper_layer_rc.tcl

include flow/backend.mk

# clock tree: the trunk and the register groups' roots by script, and a tree below each root; the groups are
# sparser than the whole, so their leaf clusters are smaller than the slice's to keep the leaf wires short
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 80 -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = flow/scripts/top_cts.tcl
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl

# global-route capacity of the top's own (grt_layers.tcl serves the slice), and the delay cells for hold repair there
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_grt.tcl
