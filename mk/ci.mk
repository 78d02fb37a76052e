# checks of every landing; the flow part is the ci rule in the Makefile
SIGNOFF_CORES ?= 6
CI_OUT = build/signoff/ci

.PHONY: ci-function ci-function-top ci-function-slice ci-early ci-four-state ci-reset-stretch

ci: ci-function ci-four-state ci-reset-stretch ci-early

ci-function: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/rlog_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/top

ci-function-slice:
	signoff run signoff/rlog_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice

ci-four-state:
	sh scripts/four_state_sim.sh

ci-reset-stretch:
	sh scripts/reset_stretch/run.sh rtl build/reset_stretch

# constraints and taps on the placed slice, and on the top's synthesized netlist
ci-early: gp-slice synth-top
	signoff run signoff/rlog_slice.toml --early $(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/base/3_3_place_gp.odb --out $(CI_OUT)/slice_early
	signoff run signoff/rlog_top.toml --early $(BUILD_DIR)/rlog_top/results/asap7/rlog_top/base/1_2_yosys.v --out $(CI_OUT)/top_early
