# Full sign-off of both levels from committed files: the slice to GDS and its views, the top to GDS, the raw record
# ECO on both, the machine's signoff for each of the four configurations (default folders build/signoff/NAME, where
# the top's levels check finds the slice's run), then the own checks and the scan shift simulation of both final
# netlists. A configuration that fails sign-off does not stop the rest, and the target fails at the end if any part
# failed.
SIGNOFF_CORES ?= 6
SIGNOFF_STATUS = $(BUILD_DIR)/signoff_status

.PHONY: signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco

signoff: signoff-top signoff-top-eco
	status=0; \
	$(MAKE) --no-print-directory own-checks SLICE_OUT=$(BUILD_DIR)/signoff/rlog_slice \
	  TOP_OUT=$(BUILD_DIR)/signoff/rlog_top || status=1; \
	$(MAKE) --no-print-directory scan-shift-slice DB=$(BUILD_DIR)/rlog_slice/results/asap7/rlog_slice/eco/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift-top DB=$(BUILD_DIR)/rlog_top/results/asap7/rlog_top/eco/6_final.odb || status=1; \
	for level in rlog_slice rlog_top rlog_slice_eco rlog_top_eco; do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_STATUS)/$$level.log)"; \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$level.exit)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-slice: eco-slice views-slice
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rlog_slice.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_STATUS)/rlog_slice.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/rlog_slice.exit
	tail -n 1 $(SIGNOFF_STATUS)/rlog_slice.log

signoff-top: signoff-slice eco-top
	signoff run signoff/rlog_top.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_STATUS)/rlog_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/rlog_top.exit
	tail -n 1 $(SIGNOFF_STATUS)/rlog_top.log

# the raw record ECO, routed from the frozen slice's final database, and the top's timing ECO against its views
signoff-slice-eco: signoff-slice
	$(MAKE) --no-print-directory eco-raw eco-raw-views NUM_CORES=$(NUM_CORES)
	signoff run signoff/rlog_slice_eco.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_STATUS)/rlog_slice_eco.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/rlog_slice_eco.exit
	tail -n 1 $(SIGNOFF_STATUS)/rlog_slice_eco.log

signoff-top-eco: signoff-top signoff-slice-eco
	$(MAKE) --no-print-directory eco-raw-top NUM_CORES=$(NUM_CORES)
	signoff run signoff/rlog_top_eco.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_STATUS)/rlog_top_eco.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/rlog_top_eco.exit
	tail -n 1 $(SIGNOFF_STATUS)/rlog_top_eco.log
