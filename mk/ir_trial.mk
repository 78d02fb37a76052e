# Supply grid trials on copies of the routed slice: the grid is drawn again with the pitches given and signoff's
# power and ir checks measure the copy, in a folder of its own. The copy's new straps are drawn over the routed
# signal wires, so its drop is an estimate for a grid that a new floorplan would have, and no layout.
IR_TRIAL ?= m5_m6_2p7
IR_TRIAL_START ?= $(call results_variant,rlog_slice,eco)/6_final.odb
IR_M5_PITCH ?= 2.7
IR_M6_PITCH ?= 2.7
IR_M7_PITCH ?= 10.8
IR_TRIAL_VARIANT = irtrial_$(IR_TRIAL)

.PHONY: ir-trial-slice

ir-trial-slice:
	test -f $(IR_TRIAL_START)
	mkdir -p $(BUILD_DIR)/ir_trial
	IR_START=$(IR_TRIAL_START) IR_OUT=$(call results_variant,rlog_slice,$(IR_TRIAL_VARIANT))/6_final.odb \
	  IR_M5_PITCH=$(IR_M5_PITCH) IR_M6_PITCH=$(IR_M6_PITCH) IR_M7_PITCH=$(IR_M7_PITCH) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/ir_trial/regrid.tcl > $(BUILD_DIR)/ir_trial/$(IR_TRIAL).log 2>&1
	signoff run signoff/rlog_slice.toml -D variant=$(IR_TRIAL_VARIANT) --only power,ir -v -j 2 \
	  --out $(BUILD_DIR)/ir_trial/$(IR_TRIAL) | tee $(BUILD_DIR)/ir_trial/$(IR_TRIAL)_signoff.log; \
	grep -E "drop/(VDD|VSS)" $(BUILD_DIR)/ir_trial/$(IR_TRIAL)_signoff.log || \
	  { echo "ir-trial-slice: no drop figure in the signoff log"; exit 1; }
