# checks of every landing; the flow part is the ci rule in the Makefile
SIGNOFF_CORES ?= 6
CI_OUT = build/signoff/ci

.PHONY: ci-function ci-function-top ci-function-slice ci-early ci-four-state ci-reset-stretch ci-durable-reports

ci: ci-function ci-four-state ci-reset-stretch ci-durable-reports ci-early

ci-function: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/rlog_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/top

ci-function-slice:
	signoff run signoff/rlog_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice

ci-four-state:
	sh scripts/four_state_sim.sh

ci-reset-stretch:
	sh scripts/reset_stretch/run.sh rtl build/reset_stretch

# The slices' durable reports checked at their pins over the sign-off runs, then the planted fault that lifts the
# limit of eight records a report, which the workload must fail. The check stays out of the sign-off bench because
# it reaches inside the top.
DURABLE_OUT ?= $(BUILD_DIR)/durable_reports
DURABLE_RUNS = workload same_line,hint_retire,oldest_epochs,oldest_latest commit,protocol_errors \
  light_commit,reorder replay,record_start resets,core_reset_outputs,register_reset_outputs mode_change,replay_exit \
  rewrite_often,served_entries,hints rewrite_rate,log_full,rate_mixes registers,free_entries murphi \
  "power_up_reset +verilator+rand+reset+2 +verilator+seed+3"

ci-durable-reports:
	rm -rf $(DURABLE_OUT)
	mkdir -p $(DURABLE_OUT)/fault
	BENCH_EXTRA=tb/durable_report_check.sv sh scripts/bench_runs.sh --expect pass rtl . $(DURABLE_OUT)/rtl $(DURABLE_RUNS)
	cp -r rtl $(DURABLE_OUT)/fault/
	cd $(DURABLE_OUT)/fault && patch -p1 --forward --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/tests/cases/durable_report_faults/run_limit.patch
	BENCH_EXTRA=tb/durable_report_check.sv sh scripts/bench_runs.sh --expect fail $(DURABLE_OUT)/fault/rtl . \
	  $(DURABLE_OUT)/fault/bench workload

# constraints and taps on the placed slice, and on the top's synthesized netlist
ci-early: gp-slice synth-top
	signoff run signoff/rlog_slice.toml --early $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/base/3_3_place_gp.odb --out $(CI_OUT)/slice_early
	signoff run signoff/rlog_top.toml --early $(BUILD_DIR)/rlog_top/results/asap7/rlog_top/base/1_2_yosys.v --out $(CI_OUT)/top_early
