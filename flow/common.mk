export PLATFORM = asap7
BUILD_DIR ?= build
export SLICE_VIEWS = $(BUILD_DIR)/rlog_slice/views

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)

# floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/supply_connect.tcl
export POST_RESIZE_TCL = flow/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/supply_connect.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2

# clock tree and repair, whose hook sources the constraints again once the tree is built
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
