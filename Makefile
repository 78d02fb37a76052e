SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR ?= build

include flow/rtl.mk

# yosys-abc stalls with a long TMPDIR
export TMPDIR := /tmp

# the platform sets its own list, so this one goes on the command line; DFFHQx4 and DFFLQx4 have no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE)'

stamps = $(BUILD_DIR)/$(1)/stamps
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
results_variant = $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2)

# a stage runs again when the content of its inputs or of an earlier stage's inputs changes, never on dates alone
key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

COMMON_INPUTS = flow/rtl.mk flow/common.mk

SLICE_SYNTH := $(call key,$(SLICE_RTL_FILES) constraints/rlog_slice.sdc flow/rlog_slice/config.mk $(COMMON_INPUTS),$(DONT_USE))
SLICE_FLOORPLAN := $(call key,$(wildcard flow/scripts/slice_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/scan_lib.tcl,$(SLICE_SYNTH))
# GP_MODE=quick places without the timing- and routability-driven passes, for checks that need only a legal start
GP_MODE ?= full
gp_quick = $(if $(filter quick,$(GP_MODE)), quick)
gp_flags = $(if $(filter quick,$(GP_MODE)),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

SLICE_GLOBAL_PLACE := $(call key,flow/scripts/scan_stitch.tcl flow/scripts/scan_lib.tcl flow/scripts/supply_connect.tcl,$(SLICE_FLOORPLAN)$(gp_quick))
SLICE_PLACE := $(call key,flow/backend.mk flow/scripts/layer_rc.tcl,$(SLICE_GLOBAL_PLACE))
BACKEND_INPUTS = flow/backend.mk flow/post_place.mk flow/scripts/layer_rc.tcl flow/scripts/cts_macro_clocks.tcl flow/scripts/post_cts.tcl \
  flow/scripts/scan_reorder.tcl flow/scripts/scan_lib.tcl \
  flow/scripts/leaf_gates.tcl
ROUTE_INPUTS = flow/route.mk flow/scripts/grt_layers.tcl flow/scripts/grt_repair.tcl flow/scripts/top_grt_layers.tcl
SLICE_CTS := $(call key,$(BACKEND_INPUTS),$(SLICE_PLACE))
SLICE_GLOBAL_ROUTE := $(call key,$(ROUTE_INPUTS),$(SLICE_CTS))
SLICE_ROUTE := $(SLICE_GLOBAL_ROUTE)
SLICE_FINAL := $(SLICE_ROUTE)
SLICE_ECO := $(call key,flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl $(wildcard flow/rlog_slice/eco_unroute.txt),$(SLICE_FINAL))
SLICE_SWAP := $(call key,flow/scripts/eco_swap.tcl flow/scripts/vt_swap.tcl,$(SLICE_ECO))
# the scripts that the second ECO pass runs after eco.tcl, by level (see the touch stage below)
touch_scripts_slice = flow/scripts/eco_slew.tcl flow/scripts/eco_wire.tcl
touch_scripts_top = flow/scripts/eco_slew.tcl flow/scripts/eco_wire.tcl
SLICE_TOUCH := $(call key,flow/scripts/eco.tcl $(touch_scripts_slice) flow/scripts/eco_route.tcl flow/scripts/eco_swap.tcl,$(SLICE_SWAP))
SLICE_VIEWS := $(call key,flow/scripts/write_views.tcl,$(SLICE_TOUCH))

TOP_SYNTH := $(call key,$(RTL_FILES) constraints/rlog_top.sdc flow/rlog_top/config.mk flow/scripts/top_blackbox.tcl $(COMMON_INPUTS),$(DONT_USE))
# The top's layout stages follow the slice's abstract, whose outline and pins are set by the slice's stages up to
# its routed base, and its timing ECO follows the slice's final views; a change in the slice's own ECO redoes only
# the top's ECO.
TOP_FLOORPLAN := $(call key,$(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/scan_lib.tcl,$(TOP_SYNTH) $(SLICE_FINAL))
TOP_GLOBAL_PLACE := $(call key,flow/scripts/scan_stitch.tcl flow/scripts/scan_lib.tcl flow/scripts/supply_connect.tcl,$(TOP_FLOORPLAN)$(gp_quick))
TOP_PLACE := $(call key,flow/backend.mk flow/scripts/layer_rc.tcl,$(TOP_GLOBAL_PLACE))
TOP_CTS := $(call key,$(BACKEND_INPUTS),$(TOP_PLACE))
TOP_GLOBAL_ROUTE := $(call key,$(ROUTE_INPUTS),$(TOP_CTS))
TOP_ROUTE := $(TOP_GLOBAL_ROUTE)
TOP_FINAL := $(TOP_ROUTE)
TOP_ECO := $(call key,flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl $(wildcard flow/rlog_top/eco_unroute.txt),$(TOP_FINAL) $(SLICE_VIEWS))
TOP_SWAP := $(call key,flow/scripts/eco_swap.tcl flow/scripts/vt_swap.tcl,$(TOP_ECO))

.PHONY: help
help:
	@echo "synth-slice floorplan-slice gp-slice place-slice cts-slice global_route-slice route-slice final-slice eco-slice views-slice check-slice"
	@echo "synth-top floorplan-top gp-top place-top cts-top global_route-top route-top final-top eco-top check-top"
	@echo "ci clean-slice clean-top"

# slice
.PHONY: synth-slice floorplan-slice gp-slice place-slice views-slice check-slice

synth-slice: $(call stamps,rlog_slice)/synth-$(SLICE_SYNTH)
floorplan-slice: $(call stamps,rlog_slice)/floorplan-$(SLICE_FLOORPLAN)
gp-slice: $(call stamps,rlog_slice)/global_place-$(SLICE_GLOBAL_PLACE)
place-slice: $(call stamps,rlog_slice)/place-$(SLICE_PLACE)
views-slice: $(call stamps,rlog_slice)/views-$(SLICE_VIEWS)

$(call stamps,rlog_slice)/synth-$(SLICE_SYNTH):
	rm -f $(@D)/synth-*
	$(call orfs,rlog_slice) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D) && touch $@

$(call stamps,rlog_slice)/floorplan-$(SLICE_FLOORPLAN): | $(call stamps,rlog_slice)/synth-$(SLICE_SYNTH)
	rm -f $(@D)/floorplan-*
	$(call orfs,rlog_slice) do-floorplan
	touch $@

$(call stamps,rlog_slice)/global_place-$(SLICE_GLOBAL_PLACE): | $(call stamps,rlog_slice)/floorplan-$(SLICE_FLOORPLAN)
	rm -f $(@D)/global_place-*
	$(call orfs,rlog_slice) $(gp_flags) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-slice STAGE=3_3_place_gp
	touch $@

$(call stamps,rlog_slice)/place-$(SLICE_PLACE): | $(call stamps,rlog_slice)/global_place-$(SLICE_GLOBAL_PLACE)
	rm -f $(@D)/place-*
	$(call orfs,rlog_slice) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(call results,rlog_slice)/3_6_place_repair_timing.odb $(call results,rlog_slice)/3_place.odb
	$(MAKE) --no-print-directory check-slice STAGE=3_place
	touch $@

$(call stamps,rlog_slice)/views-$(SLICE_VIEWS): | $(call stamps,rlog_slice)/touch-$(SLICE_TOUCH)
	rm -f $(@D)/views-*
	for corner in slow fast typical; do \
	  $(call orfs,rlog_slice) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_views_$$corner; \
	done
	touch $@

# top
.PHONY: synth-top floorplan-top gp-top place-top check-top

synth-top: $(call stamps,rlog_top)/synth-$(TOP_SYNTH)
floorplan-top: $(call stamps,rlog_top)/floorplan-$(TOP_FLOORPLAN)
gp-top: $(call stamps,rlog_top)/global_place-$(TOP_GLOBAL_PLACE)
place-top: $(call stamps,rlog_top)/place-$(TOP_PLACE)

$(call stamps,rlog_top)/synth-$(TOP_SYNTH):
	rm -f $(@D)/synth-*
	$(call orfs,rlog_top) do-yosys-canonicalize do-yosys
	mkdir -p $(@D) && touch $@

$(call stamps,rlog_top)/floorplan-$(TOP_FLOORPLAN): | $(call stamps,rlog_top)/synth-$(TOP_SYNTH) $(call stamps,rlog_slice)/views-$(SLICE_VIEWS)
	rm -f $(@D)/floorplan-*
	$(call orfs,rlog_top) do-1_synth do-floorplan
	touch $@

$(call stamps,rlog_top)/global_place-$(TOP_GLOBAL_PLACE): | $(call stamps,rlog_top)/floorplan-$(TOP_FLOORPLAN)
	rm -f $(@D)/global_place-*
	$(call orfs,rlog_top) $(gp_flags) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-top STAGE=3_3_place_gp
	touch $@

$(call stamps,rlog_top)/place-$(TOP_PLACE): | $(call stamps,rlog_top)/global_place-$(TOP_GLOBAL_PLACE)
	rm -f $(@D)/place-*
	$(call orfs,rlog_top) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(call results,rlog_top)/3_6_place_repair_timing.odb $(call results,rlog_top)/3_place.odb
	$(MAKE) --no-print-directory check-top STAGE=3_place
	touch $@

# checks on a placed database, STAGE=3_3_place_gp or 3_place
STAGE ?= 3_place

check-slice check-top: check-%:
	for mode in flow func shift; do \
	  LEVEL=rlog_$* STAGE=$(STAGE) CHECK_MODE=$$mode $(call orfs,rlog_$*) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_placement.tcl RUN_LOG_NAME_STEM=check_placement_$(STAGE)_$$mode; \
	done
	LEVEL=rlog_$* STAGE=$(STAGE) $(call orfs,rlog_$*) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(STAGE)

# clock tree, routing and finishing, the same for both levels
BACKEND_STAGES = cts global_route route final
cts_steps = do-4_1_cts do-4_cts
global_route_steps = do-5_1_grt
route_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
final_steps = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
previous_cts = place
previous_global_route = cts
previous_route = global_route
previous_final = route
level_key = $($(if $(filter slice,$(1)),SLICE,TOP)_$(subst global_route,GLOBAL_ROUTE,$(call upper,$(2))))
upper = $(shell echo $(1) | tr a-z A-Z)

define backend_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamps,rlog_$(1))/$(2)-$(call level_key,$(1),$(2))

$(call stamps,rlog_$(1))/$(2)-$(call level_key,$(1),$(2)): | $(call stamps,rlog_$(1))/$(previous_$(2))-$(call level_key,$(1),$(previous_$(2)))
	rm -f $$(@D)/$(2)-*
	$$(call orfs,rlog_$(1)) $($(2)_steps)
	touch $$@
endef

$(foreach level,slice top,$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(level),$(stage)))))

# timing ECO on the routed database, written as the eco variant's fill stage; the variant's final report, netlist,
# parasitics and GDS come from the flow's own stages, and sign-off reads that variant. The flow's own copy of the
# constraints would look for a routing stage that the variant does not have, so the ECO's are taken. eco.tcl repairs
# and places; eco_route.tcl routes, one attempt a session, up to eight (from the seventh every signal net afresh), and
# writes 'done' or 'retry' into 7_eco_route_status.txt. Both levels' ECOs route every signal net afresh from the first
# attempt (ECO_ROUTE=full), the global routes kept. Incremental routes stopped on pins without access points four times
# in run top-r4 and three times in run slice-r12, at 13 to 30 minutes an attempt.
eco_route = full
# eco_route_loop level,variant,mode[,more variables[,log name]]
eco_route_loop = for attempt in 1 2 3 4 5 6 7 8; do \
	  $(call orfs,$(1)) FLOW_VARIANT=$(2) ECO_ROUTE=$(3) ECO_ATTEMPT=$$attempt $(4) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(or $(5),7_eco_route)_$$attempt; \
	  status=$$(cat $(call results_variant,$(1),$(2))/7_eco_route_status.txt); \
	  if [ "$$status" = done ]; then break; fi; \
	  if [ "$$status" != retry ] || [ $$attempt = 8 ]; then echo "eco: routing not finished ($$status)" >&2; exit 1; fi; \
	done
define eco_stage
.PHONY: eco-$(1)
eco-$(1): $(call stamps,rlog_$(1))/swap-$(call level_key,$(1),swap)

# the threshold swap on the routed, extracted ECO variant (flow/scripts/eco_swap.tcl), then the report and GDS again
$(call stamps,rlog_$(1))/swap-$(call level_key,$(1),swap): | $(call stamps,rlog_$(1))/eco-$(call level_key,$(1),eco)
	rm -f $$(@D)/swap-*
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=7_eco_swap
	cp $(call results_variant,rlog_$(1),eco)/6_1_fill.sdc $(call results_variant,rlog_$(1),eco)/6_final.sdc
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco do-6_report do-gds
	rm -rf $(BUILD_DIR)/rlog_$(1)/touch_base && mkdir -p $(BUILD_DIR)/rlog_$(1)/touch_base
	cp $(call results_variant,rlog_$(1),eco)/6_final.odb $(call results_variant,rlog_$(1),eco)/6_final.spef \
	  $(BUILD_DIR)/rlog_$(1)/touch_base/
	touch $$@

$(call stamps,rlog_$(1))/eco-$(call level_key,$(1),eco): | $(call stamps,rlog_$(1))/final-$(call level_key,$(1),final)
	rm -f $$(@D)/eco-*
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco BASE_RESULTS=$(CURDIR)/$(call results,rlog_$(1)) \
	  ECO_UNROUTE_SEED=$(wildcard $(CURDIR)/flow/rlog_$(1)/eco_unroute.txt) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$$(call eco_route_loop,rlog_$(1),eco,$(call eco_route,$(1)))
	cp $(call results_variant,rlog_$(1),eco)/6_1_fill.sdc $(call results_variant,rlog_$(1),eco)/6_final.sdc
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco do-6_report do-gds
	touch $$@
endef

$(foreach level,slice top,$(eval $(call eco_stage,$(level))))

# Both levels' ECOs route every signal net afresh, which their own timing on the base's parasitics does not foresee:
# in run top-r7 the ECO read +0.9 ps and the routed result -107.3 ps, -5.3 ps after the swap, with a hold miss of
# -6.8 ps at FF and 6 slew misses, and in run slice-r13 13 scan enable pins of leaf clock gates went from inside the
# slew limit to 347 ps. A second pass of eco.tcl therefore repairs the routed, swapped variant on its own parasitics,
# routes only what it changed, and swaps again. Its slew misses on routed wire are mended by eco_slew.tcl, which
# reads them from the extracted parasitics; eco.tcl's repair_design does not see them (run slice-r13). At both
# levels eco_wire.tcl then cuts long wires on paths that miss setup, which eco.tcl's repair_timing does not see either
# (runs top-r9 and slice-r14). The pass starts
# from the swapped variant as the swap stage saved it (touch_base), so that a pass run again starts where the first did.
TOP_TOUCH := $(call key,flow/scripts/eco.tcl $(touch_scripts_top) flow/scripts/eco_route.tcl flow/scripts/eco_swap.tcl,$(TOP_SWAP))
eco-top: touch-top
eco-slice: touch-slice

# touch_stage level
define touch_stage
.PHONY: touch-$(1)
touch-$(1): $(call stamps,rlog_$(1))/touch-$(call level_key,$(1),touch)

$(call stamps,rlog_$(1))/touch-$(call level_key,$(1),touch): | $(call stamps,rlog_$(1))/swap-$(call level_key,$(1),swap)
	rm -f $$(@D)/touch-*
	test -s $(BUILD_DIR)/rlog_$(1)/touch_base/6_final.odb -a -s $(BUILD_DIR)/rlog_$(1)/touch_base/6_final.spef
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco BASE_RESULTS=$(CURDIR)/$(BUILD_DIR)/rlog_$(1)/touch_base ECO_UNROUTE_SEED= run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=8_touch
	$(foreach script,$(touch_scripts_$(1)),$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco \
	  BASE_RESULTS=$(CURDIR)/$(BUILD_DIR)/rlog_$(1)/touch_base run RUN_SCRIPT=$(CURDIR)/$(script) \
	  RUN_LOG_NAME_STEM=8_touch_$(subst eco_,,$(basename $(notdir $(script)))) && ) true
	$$(call eco_route_loop,rlog_$(1),eco,incremental,,8_touch_route)
	cp $(call results_variant,rlog_$(1),eco)/6_1_fill.sdc $(call results_variant,rlog_$(1),eco)/6_final.sdc
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco do-6_report
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=8_touch_swap
	cp $(call results_variant,rlog_$(1),eco)/6_1_fill.sdc $(call results_variant,rlog_$(1),eco)/6_final.sdc
	$$(call orfs,rlog_$(1)) FLOW_VARIANT=eco do-6_report do-gds
	touch $$@
endef

$(foreach level,slice top,$(eval $(call touch_stage,$(level))))

# the top's timing ECO waits for the slice's final views
$(call stamps,rlog_top)/eco-$(TOP_ECO): | $(call stamps,rlog_slice)/views-$(SLICE_VIEWS)

# continuous integration: the slice through global placement
.PHONY: ci
ci: gp-slice

.PHONY: keys
keys:
	@echo "slice: synth $(SLICE_SYNTH) floorplan $(SLICE_FLOORPLAN) global_place $(SLICE_GLOBAL_PLACE) views $(SLICE_VIEWS)"
	@echo "top: synth $(TOP_SYNTH) floorplan $(TOP_FLOORPLAN) global_place $(TOP_GLOBAL_PLACE)"

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(BUILD_DIR)/rlog_slice
clean-top:
	rm -rf $(BUILD_DIR)/rlog_top

include $(wildcard mk/*.mk)
