# the project's own checks of what signoff does not measure; SLICE_OUT and TOP_OUT are signoff run folders
SLICE_OUT ?= $(BUILD_DIR)/signoff/rlog_slice
TOP_OUT ?= $(BUILD_DIR)/signoff/rlog_top
SLICE_ODB ?= $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/eco/6_final.odb
TOP_ODB ?= $(BUILD_DIR)/rlog_top/results/asap7/rlog_top/eco/6_final.odb
OWN_CHECKS_DIR ?= $(BUILD_DIR)/own_checks
FLAT_TIMEOUT ?= 7200
OWN_TIMEOUT ?= 900

STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: own-checks own-flat-timing own-flat-excerpt own-utilization own-channels own-slvt-share own-ir-sum \
  own-checks-selftest

# every check runs, so that one failure does not hide the others
own-checks:
	@status=0; \
	for check in own-ir-sum own-slvt-share own-channels own-utilization own-flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# flat timing of both levels in each mode and corner, with insertion and skew in the func SS session
own-flat-timing:
	@mkdir -p $(OWN_CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    log=$(OWN_CHECKS_DIR)/flat_$${mode}_$$corner.log; \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner TOP_OUT=$(TOP_OUT) SLICE_OUT=$(SLICE_OUT) \
	      FLAT_REPORTS=$(OWN_CHECKS_DIR)/flat timeout $(FLAT_TIMEOUT) $(STA) scripts/flat_timing.tcl > $$log 2>&1 \
	      || echo "flat_timing $$mode $$corner: exit status $$?" >> $$log; \
	    grep -E '^(flat_timing .*(PASS|FAIL|exit status)|Error)' $$log || true; \
	    grep -q "^flat_timing $$mode $$corner: PASS" $$log || status=1; \
	  done; \
	done; \
	echo; \
	printf '%-6s %-6s %10s %12s %10s %12s %14s %-16s %14s %-16s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
	  "hold TNS" "crossing setup" "at" "crossing hold" "at"; \
	cat $(OWN_CHECKS_DIR)/flat_*.log | awk '/^flat_summary/ { \
	  printf "%-6s %-6s %10s %12s %10s %12s %14s %-16s %14s %-16s\n", \
	    $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11 }'; \
	exit $$status

# short excerpt of the last own-flat-timing run in OWN_CHECKS_DIR, for runs/; FLAT_RUNS names the runs timed
FLAT_EXCERPT ?= $(OWN_CHECKS_DIR)/flat_excerpt.txt

own-flat-excerpt:
	@[ -n "$(FLAT_RUNS)" ] || { echo "own-flat-excerpt: FLAT_RUNS must name the runs that were timed"; exit 1; }
	python3 scripts/flat_excerpt.py $(OWN_CHECKS_DIR) $(FLAT_EXCERPT) --runs "$(FLAT_RUNS)"

own-utilization:
	@mkdir -p $(OWN_CHECKS_DIR)
	@SLICE_ODB=$(SLICE_ODB) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/utilization.tcl 2>&1 \
	  | tee $(OWN_CHECKS_DIR)/utilization.log | grep -E '^(utilization|Error)'

own-channels:
	@mkdir -p $(OWN_CHECKS_DIR)
	@TOP_ODB=$(TOP_ODB) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/channels.tcl 2>&1 \
	  | tee $(OWN_CHECKS_DIR)/channels.log | grep -E '^(channels|Error)'

own-slvt-share:
	@mkdir -p $(OWN_CHECKS_DIR)
	@SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(OWN_CHECKS_DIR)/slvt_share.log | grep -E '^(slvt_share|Error)'

own-ir-sum:
	@timeout $(OWN_TIMEOUT) python3 scripts/ir_sum.py $(SLICE_OUT)/report.json $(TOP_OUT)/report.json

# every check on inputs of tests/cases and on databases made from them: the good ones pass, each bad one fails and
# its log shows why
SELFTEST_DIR = $(OWN_CHECKS_DIR)/selftest
SELFTEST_CASES = $(SELFTEST_DIR)/cases
SELFTEST_FLAT = SIGNOFF_MODE=func FLAT_CORNER=SS TOP_NETLIST=$(SELFTEST_CASES)/own_flat_top.v \
  SLICE_NETLIST=$(SELFTEST_CASES)/own_flat_slice.v TOP_SPEF=$(SELFTEST_CASES)/own_flat_top.spef FLAT_REPORTS=$(SELFTEST_DIR)/flat

own-checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	python3 tests/cases/own_cases.py $(SELFTEST_CASES)
	@failed=0; \
	expect() { \
	  name=$$1 want=$$2 reason=$$3; shift 3; \
	  log=$(SELFTEST_DIR)/$$name.log; \
	  if timeout $(OWN_TIMEOUT) env "$$@" > $$log 2>&1; then got=pass; \
	  else status=$$?; got=fail; echo "exit status $$status" >> $$log; fi; \
	  if [ $$got = $$want ] && { [ $$want = pass ] || grep -Eq "$$reason" $$log; }; then \
	    echo "selftest $$name: $$got as expected"; \
	  else \
	    echo "selftest $$name: $$got, expected $$want ($$reason), see $$log"; failed=1; \
	  fi; \
	}; \
	for case in slice_good slice_sparse slice_slvt top_good top_wide; do \
	  expect database_$$case pass "" DATABASE_CASE=$$case SELFTEST_DIR=$(SELFTEST_DIR) SELFTEST_CASES=$(SELFTEST_CASES) \
	    $(OPENROAD) tests/cases/own_make_database.tcl; \
	done; \
	expect flat_good pass "" $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice.spef $(STA) scripts/flat_timing.tcl; \
	expect flat_scan_to_data fail "scan input path ends at scan_flop/D, not at a scan input" \
	  $(SELFTEST_FLAT) TOP_NETLIST=$(SELFTEST_CASES)/own_flat_top_scan_d.v TOP_SPEF=$(SELFTEST_CASES)/own_flat_top_scan_d.spef \
	  SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice.spef $(STA) scripts/flat_timing.tcl; \
	expect flat_scan_enable fail "the scan enable of scan_flop/SI is not at 0" \
	  $(SELFTEST_FLAT) TOP_NETLIST=$(SELFTEST_CASES)/own_flat_top_scan_enable.v \
	  TOP_SPEF=$(SELFTEST_CASES)/own_flat_top_scan_enable.spef SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice.spef \
	  $(STA) scripts/flat_timing.tcl; \
	expect flat_long_wire fail "^flat_timing func SS slice0_into_setup .* FAIL" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice_long_wire.spef $(STA) scripts/flat_timing.tcl; \
	expect flat_renamed_net fail "loaded drivers have no parasitics" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice_renamed.spef $(STA) scripts/flat_timing.tcl; \
	expect flat_missing_spef fail "missing input $(SELFTEST_CASES)/own_flat_slice_absent.spef" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice_absent.spef $(STA) scripts/flat_timing.tcl; \
	expect flat_time_out fail "^exit status 124" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice.spef timeout 1 $(STA) scripts/flat_timing.tcl; \
	expect insertion_delay fail "^flat_timing func SS insertion_delay .* FAIL" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice_clock_wire.spef $(STA) scripts/flat_timing.tcl; \
	expect clock_skew fail "^flat_timing func SS clock_skew .* FAIL" \
	  $(SELFTEST_FLAT) SLICE_SPEF=$(SELFTEST_CASES)/own_flat_slice_clock_skew.spef $(STA) scripts/flat_timing.tcl; \
	expect utilization_good pass "" SLICE_ODB=$(SELFTEST_DIR)/slice_good.odb $(OPENROAD) scripts/utilization.tcl; \
	expect utilization_sparse fail "^utilization rlog_slice .* FAIL" \
	  SLICE_ODB=$(SELFTEST_DIR)/slice_sparse.odb $(OPENROAD) scripts/utilization.tcl; \
	expect utilization_missing fail "missing slice database" \
	  SLICE_ODB=$(SELFTEST_DIR)/absent.odb $(OPENROAD) scripts/utilization.tcl; \
	expect channels_good pass "" TOP_ODB=$(SELFTEST_DIR)/top_good.odb $(OPENROAD) scripts/channels.tcl; \
	expect channels_wide fail "^channels channel_left .* FAIL" \
	  TOP_ODB=$(SELFTEST_DIR)/top_wide.odb $(OPENROAD) scripts/channels.tcl; \
	expect channels_slice_database fail "holds rlog_slice, not rlog_top" \
	  TOP_ODB=$(SELFTEST_DIR)/slice_good.odb $(OPENROAD) scripts/channels.tcl; \
	expect slvt_good pass "" SLICE_ODB=$(SELFTEST_DIR)/slice_good.odb TOP_ODB=$(SELFTEST_DIR)/top_good.odb \
	  $(OPENROAD) scripts/slvt_share.tcl; \
	expect slvt_high fail "^slvt_share rlog_slice .* FAIL" \
	  SLICE_ODB=$(SELFTEST_DIR)/slice_slvt.odb TOP_ODB=$(SELFTEST_DIR)/top_good.odb $(OPENROAD) scripts/slvt_share.tcl; \
	expect ir_good pass "" python3 scripts/ir_sum.py tests/cases/own_ir_slice_report.json \
	  tests/cases/own_ir_top_report.json; \
	expect ir_high fail "^ir_sum sum +VDD .* FAIL" \
	  python3 scripts/ir_sum.py tests/cases/own_ir_slice_high.json tests/cases/own_ir_top_report.json; \
	expect ir_no_section fail "has no ir section" \
	  python3 scripts/ir_sum.py tests/cases/own_ir_slice_report.json tests/cases/own_ir_top_no_ir.json; \
	expect ir_unmeasured fail "unparsed line for drop/VDD" \
	  python3 scripts/ir_sum.py tests/cases/own_ir_slice_unmeasured.json tests/cases/own_ir_top_report.json; \
	[ $$failed = 0 ] && echo "own-checks-selftest: every check failed where it should" || \
	  { echo "own-checks-selftest: FAIL"; exit 1; }
