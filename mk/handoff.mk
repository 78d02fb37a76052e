# hand-off views of both levels from one set of final databases: the frozen design, or a later set such as the
# raw-record ECO (HANDOFF_SET=eco SLICE_VARIANT=... TOP_VARIANT=...). HANDOFF_FROM may name another build folder,
# whose results are then read as they are and never rebuilt.
HANDOFF_SET ?= frozen
SLICE_VARIANT ?= eco
TOP_VARIANT ?= eco
HANDOFF_FROM ?= $(BUILD_DIR)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff/$(HANDOFF_SET)
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_TIMEOUT ?= 3600
PYTHON_EXE ?= python3

HANDOFF_SLICE_RESULTS = $(HANDOFF_FROM)/rlog_slice/results/asap7/rlog_slice/$(SLICE_VARIANT)
HANDOFF_TOP_RESULTS = $(HANDOFF_FROM)/rlog_top/results/asap7/rlog_top/$(TOP_VARIANT)

# In this checkout's own build folder the flow's stage that writes a variant comes first: final for base and the
# timing ECO for eco. A variant of any other name is written by its own ECO script, which must have run.
variant_stage = $(if $(filter base,$(1)),final,$(if $(filter eco,$(1)),swap))
stage_stamp = $(if $(2),$(call stamps,rlog_$(1))/$(2)-$(call level_key,$(1),$(2)))
variant_stamp = $(call stage_stamp,$(1),$(call variant_stage,$(2)))
own_build = $(filter $(abspath $(BUILD_DIR)),$(abspath $(HANDOFF_FROM)))
HANDOFF_FLOW = $(if $(own_build),$(call variant_stamp,slice,$(SLICE_VARIANT)) $(call variant_stamp,top,$(TOP_VARIANT)))

# the set is made again when its scripts, its constraints or the stages behind its databases change; another build
# folder's stages are known by the names of its stamps, which carry their keys
HANDOFF_INPUTS = mk/handoff.mk scripts/handoff_views.tcl scripts/handoff_gds.py constraints/rlog_slice.sdc \
  constraints/rlog_top.sdc
HANDOFF_STAGES = $(if $(own_build),$(notdir $(HANDOFF_FLOW)),$(sort $(notdir $(wildcard $(HANDOFF_FROM)/rlog_*/stamps/*))))
HANDOFF_SOURCES = $(HANDOFF_SET) $(SLICE_VARIANT) $(TOP_VARIANT) $(abspath $(HANDOFF_FROM)) $(HANDOFF_STAGES)
HANDOFF_KEY := $(call key,$(HANDOFF_INPUTS),$(HANDOFF_SOURCES))
HANDOFF_STAMP = $(HANDOFF_DIR)/stamps/handoff-$(HANDOFF_KEY)

handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_STEP=$(2) HANDOFF_ODB=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
  HANDOFF_SLICE=$(HANDOFF_DIR)/rlog_slice FLOW_HOME=$(FLOW_HOME) timeout $(HANDOFF_TIMEOUT) \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl \
  > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/logs/$(1)_$(2).log; \
  echo "handoff: $(1) $(2) failed, see $(HANDOFF_DIR)/logs/$(1)_$(2).log"; exit 1; }

.PHONY: handoff handoff-check handoff-selftest

handoff: $(HANDOFF_STAMP)
	python3 scripts/handoff_check.py $(HANDOFF_DIR)

$(HANDOFF_STAMP): | $(HANDOFF_FLOW)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/stamps $(HANDOFF_DIR)/rlog_slice $(HANDOFF_DIR)/rlog_top
	{ echo "set $(HANDOFF_SET), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "slice $(abspath $(HANDOFF_SLICE_RESULTS))"; echo "top $(abspath $(HANDOFF_TOP_RESULTS))"; \
	  echo "stages $(HANDOFF_STAGES)"; } > $(HANDOFF_DIR)/sources.txt

# slice: layout, then one session a corner, then the constraints of each mode
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/rlog_slice/rlog_slice.gds
	$(call handoff_session,rlog_slice,layout,$(HANDOFF_SLICE_RESULTS)/6_final.odb)
	for step in SS TT FF func shift; do \
	  $(call handoff_session,rlog_slice,$$step,$(HANDOFF_SLICE_RESULTS)/6_final.odb); \
	done

# top, timed against the slice's views of this set, and its layout with this set's slice merged in
	$(call handoff_session,rlog_top,layout,$(HANDOFF_TOP_RESULTS)/6_final.odb)
	for step in SS TT FF func shift; do \
	  $(call handoff_session,rlog_top,$$step,$(HANDOFF_TOP_RESULTS)/6_final.odb); \
	done
	$(PYTHON_EXE) scripts/handoff_gds.py --top $(HANDOFF_TOP_RESULTS)/6_final.gds \
	  --slice $(HANDOFF_DIR)/rlog_slice/rlog_slice.gds --output $(HANDOFF_DIR)/rlog_top/rlog_top.gds
	touch $@

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_DIR)

# the check on a complete set of small files written by tests/cases/handoff_cases.py, and on copies with one file
# missing, one empty and one of the wrong kind
HANDOFF_SELFTEST_DIR = $(BUILD_DIR)/handoff/selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST_DIR)
	python3 tests/cases/handoff_cases.py $(HANDOFF_SELFTEST_DIR)
	@failed=0; \
	for case in good:PASS missing:rlog_top_FF.spef:.FAIL,.missing empty:rlog_slice.lef:.FAIL,.empty \
	    wrong_kind:rlog_top.gds:.FAIL,.no.GDS.header; do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  log=$(HANDOFF_SELFTEST_DIR)/$$name.log; \
	  status=0; python3 scripts/handoff_check.py $(HANDOFF_SELFTEST_DIR)/$$name > $$log 2>&1 || status=$$?; \
	  if { [ $$want = PASS ] && [ $$status = 0 ]; } || { [ $$want != PASS ] && [ $$status != 0 ] && grep -q "$$want" $$log; }; \
	  then echo "handoff-selftest $$name: $$(grep -m1 -E 'FAIL,|PASS' $$log)"; \
	  else echo "handoff-selftest $$name: exit status $$status, expected $$want, see $$log"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "handoff-selftest: the check failed where it should" || \
	  { echo "handoff-selftest: FAIL"; exit 1; }
