export DESIGN_NAME = rlog_slice
export DESIGN_NICKNAME = rlog_slice

include flow/rtl.mk
include flow/common.mk

export VERILOG_FILES = $(SLICE_RTL_FILES)
export SDC_FILE = constraints/rlog_slice.sdc

# old-line and staging SRAMs
SRAMS = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
MACRO_FAST_LIBS = $(ADDITIONAL_LIBS)
MACRO_TYPICAL_LIBS = $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/slice_outline.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/slice_macros.tcl
export IO_CONSTRAINTS = flow/scripts/slice_pins.tcl
export PDN_TCL = flow/scripts/slice_pdn.tcl
export SLICE_UTILIZATION = 0.54
export SLICE_ASPECT = 2.2
export SLICE_DIE_LIMIT = 37300

# pins and routing
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_PIN_EDGE = east

include flow/backend.mk
