# scan shift simulation through every chain of a stitched netlist
SCAN_BUILD_DIR ?= $(BUILD_DIR)/scan
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 1800
SLICE_RESULTS = $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/base
TOP_RESULTS = $(BUILD_DIR)/rlog_top/results/asap7/rlog_top/base
SLICE_ECO_RESULTS = $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/eco
scan_shift = THREADS=$(SCAN_THREADS) TIMEOUT=$(SCAN_TIMEOUT) FLOW_HOME=$(FLOW_HOME)

.PHONY: scan-shift-slice scan-shift-selftest scan-shift-top

scan-shift-slice: DB ?= $(SLICE_RESULTS)/3_place.odb
scan-shift-slice:
	$(scan_shift) scripts/scan_shift/run.sh rlog_slice $(DB) $(SCAN_BUILD_DIR)/rlog_slice

# a copy of the slice netlist with the faults of the case file must fail in the trace and in the simulation
scan-shift-selftest: DB ?= $(SLICE_RESULTS)/3_place.odb
scan-shift-selftest:
	$(scan_shift) FAULTS=tests/cases/scan_broken_chains.txt scripts/scan_shift/selftest.sh $(DB) $(SCAN_BUILD_DIR)/selftest

# the top simulates its four slices as the slice netlist, whose own chains are traced first
scan-shift-top: DB ?= $(TOP_RESULTS)/3_place.odb
scan-shift-top: SLICE_DB ?= $(SLICE_ECO_RESULTS)/6_final.odb
scan-shift-top:
	$(scan_shift) scripts/scan_shift/run.sh rlog_slice $(SLICE_DB) $(SCAN_BUILD_DIR)/top_slice
	$(scan_shift) BLOCK_CHAINS=rlog_slice=$(SCAN_BUILD_DIR)/top_slice/chains.tsv \
	  BLOCK_NETLIST=$(SCAN_BUILD_DIR)/top_slice/netlist.v \
	  scripts/scan_shift/run.sh rlog_top $(DB) $(SCAN_BUILD_DIR)/rlog_top
