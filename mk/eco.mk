# raw record ECO: rtl/, tb/ and model/ stay as frozen, and the ECO build patches copies of them
ECO_RAW = $(BUILD_DIR)/eco_raw
ECO_RAW_PATCHES = eco/raw_record_rtl.patch eco/raw_record_bench.patch
ECO_RAW_RTL_FILES = rtl/rlog_pkg.sv rtl/delta_encoder.sv rtl/replay_decoder.sv
ECO_RAW_BENCH_FILES = model/rlog_ref_pkg.sv tb/rlog_tb.sv

FROZEN_TESTS = workload same_line commit light_commit reorder replay resets mode_change hints log_full block_carry \
  registers murphi hint_retire oldest_epochs record_start core_reset_outputs register_reset_outputs replay_exit \
  protocol_errors rate_mixes rewrite_rate served_entries rewrite_often oldest_latest free_entries
# the power-up reset run needs the simulator's random start
POWER_UP_RUN = "power_up_reset +verilator+rand+reset+2 +verilator+seed+3"
RAW_TESTS = raw_workload raw_lengths raw_straddle raw_power_loss raw_decode raw

.PHONY: eco-raw-sources eco-raw-bench eco-raw-bench-frozen-rtl eco-raw-function eco-raw-edit eco-raw-diff

eco-raw-sources:
	rm -rf $(ECO_RAW)/rtl $(ECO_RAW)/tb $(ECO_RAW)/model
	mkdir -p $(ECO_RAW)
	cp -r rtl tb model $(ECO_RAW)/
	for patch in $(ECO_RAW_PATCHES); do \
	  (cd $(ECO_RAW) && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch) || exit 1; \
	done

# every test on the patched RTL
eco-raw-bench: eco-raw-sources
	sh scripts/bench_runs.sh --expect pass $(ECO_RAW)/rtl $(ECO_RAW) $(ECO_RAW)/bench $(FROZEN_TESTS) $(POWER_UP_RUN) \
	  $(RAW_TESTS)

# the new tests on the frozen RTL, each of which must fail
eco-raw-bench-frozen-rtl: eco-raw-sources
	sh scripts/bench_runs.sh --expect fail rtl $(ECO_RAW) $(ECO_RAW)/bench_frozen_rtl $(RAW_TESTS)

# signoff's function checks of the ECO build, as eco/design.json describes it
eco-raw-function: eco-raw-sources
	signoff run signoff/rlog_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_RAW)/signoff

# To change a patch, edit the copies that eco-raw-edit makes and write the patches again with eco-raw-diff.
eco-raw-edit: eco-raw-sources
	rm -rf $(ECO_RAW)/edit
	mkdir -p $(ECO_RAW)/edit
	cp -r $(ECO_RAW)/rtl $(ECO_RAW)/tb $(ECO_RAW)/model $(ECO_RAW)/edit/

eco-raw-diff:
	for file in $(ECO_RAW_RTL_FILES); do \
	  diff -u --label a/$$file --label b/$$file $$file $(ECO_RAW)/edit/$$file || [ $$? -eq 1 ]; \
	done > eco/raw_record_rtl.patch
	for file in $(ECO_RAW_BENCH_FILES); do \
	  diff -u --label a/$$file --label b/$$file $$file $(ECO_RAW)/edit/$$file || [ $$? -eq 1 ]; \
	done > eco/raw_record_bench.patch

# The patched decoder against the one of an earlier patch (ECO_RAW_EQUIV_BASE, a commit), every register and output
# by induction in Yosys. ECO_RAW_EQUIV_RTL names the folder to prove, a planted fault's for instance.
ECO_RAW_EQUIV_BASE ?= 491928e
ECO_RAW_EQUIV_RTL ?= $(ECO_RAW)/rtl

.PHONY: eco-raw-decoder-equiv

eco-raw-decoder-equiv: eco-raw-sources
	rm -rf $(ECO_RAW)/equiv
	mkdir -p $(ECO_RAW)/equiv/base
	cp -r rtl $(ECO_RAW)/equiv/base/
	git show $(ECO_RAW_EQUIV_BASE):eco/raw_record_rtl.patch > $(ECO_RAW)/equiv/base.patch
	cd $(ECO_RAW)/equiv/base && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < ../base.patch
	ECO_RAW_EQUIV_GOLD=$(ECO_RAW)/equiv/base/rtl ECO_RAW_EQUIV_GATE=$(ECO_RAW_EQUIV_RTL) \
	  yosys -q -l $(ECO_RAW)/equiv/yosys.log -c flow/eco_raw/decoder_equiv.tcl
	grep -A2 'Found .* \$$equiv cells in equiv:' $(ECO_RAW)/equiv/yosys.log

# each planted fault in the patched RTL must fail the raw record run
ECO_RAW_FAULTS = $(sort $(wildcard tests/cases/eco_raw_faults/*.patch))

.PHONY: eco-raw-faults

eco-raw-faults: eco-raw-sources
	for patch in $(ECO_RAW_FAULTS); do \
	  fault=$(ECO_RAW)/faults/$$(basename $$patch .patch); \
	  rm -rf $$fault && mkdir -p $$fault && cp -r $(ECO_RAW)/rtl $$fault/; \
	  (cd $$fault && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch) || exit 1; \
	  echo "fault $$(basename $$patch .patch)"; \
	  sh scripts/bench_runs.sh --expect fail $$fault/rtl $(ECO_RAW) $$fault/bench raw || exit 1; \
	done

# The raw record ECO on the routed slice, written as the eco_raw variant's fill stage of the slice flow, from which
# the flow's own final report and GDS stages run. ECO_RAW_START names the frozen final database, and its netlist
# (.v) must lie beside it.
ECO_RAW_START ?= $(call results_variant,rlog_slice,eco)/6_final.odb
ECO_RAW_FLOW = $(ECO_RAW)/flow
ECO_RAW_SYNTH = $(ECO_RAW_FLOW)/results/asap7/rlog_slice/base/1_2_yosys.v
ECO_RAW_RESULTS = $(call results_variant,rlog_slice,eco_raw)
ECO_RAW_ROUTE ?= 1
# setup repair margin of the new logic in ps (flow/eco_raw/apply.tcl)
ECO_RAW_SETUP_MARGIN ?= 20
ECO_RAW_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_RAW_LEFS = $(foreach vt,L R SL,$(ECO_RAW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_RAW_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_RAW_PLATFORM)/lef/fakeram_256x64.lef
ECO_RAW_LIBS = $(sort $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(ECO_RAW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz))))

.PHONY: eco-raw-synth eco-raw-patch eco-raw eco-raw-except

# the patched RTL through the flow's own synthesis and settings, in a work folder of its own
eco-raw-synth: eco-raw-sources
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rlog_slice/config.mk \
	  WORK_HOME=$(ECO_RAW_FLOW) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) RTL_DIR=$(ECO_RAW)/rtl \
	  DONT_USE_CELLS='$(DONT_USE)' do-yosys-canonicalize do-yosys

eco-raw-patch: eco-raw-synth
	test -f $(ECO_RAW_START) && test -f $(ECO_RAW_START:.odb=.v)
	mkdir -p $(ECO_RAW)/compare
	python3 flow/eco_raw/netlist_patch.py --patched $(ECO_RAW_SYNTH) --routed $(ECO_RAW_START:.odb=.v) \
	  --lef $(ECO_RAW_LEFS) --liberty $(ECO_RAW_LIBS) --out $(ECO_RAW)/patch.tcl --work $(ECO_RAW)/compare \
	  | tee $(ECO_RAW)/patch.log

# The ECO to global routing (apply.tcl) and the repair of the new logic there in a session of its own
# (grt_repair.tcl), as eco-raw-place; then detailed routing one attempt a session (flow/scripts/eco_route.tcl) and
# the flow's final report and GDS, as eco-raw-route. Detailed routing of the whole slice needs about 35 GB;
# ECO_RAW_ROUTE=0 makes eco-raw stop after the repair at global routing.
.PHONY: eco-raw-place eco-raw-route
eco-raw: eco-raw-place
ifeq ($(ECO_RAW_ROUTE),1)
	$(MAKE) --no-print-directory eco-raw-route NUM_CORES=$(NUM_CORES)
endif

eco-raw-place: eco-raw-patch
	rm -rf $(ECO_RAW_RESULTS)
	$(call orfs,rlog_slice) FLOW_VARIANT=eco_raw ECO_RAW_START=$(ECO_RAW_START) ECO_RAW_PATCH=$(ECO_RAW)/patch.tcl \
	  ECO_RAW_SYNTH=$(ECO_RAW_SYNTH) ECO_RAW_SCRIPTS=$(CURDIR)/flow/eco_raw ECO_RAW_LEFS='$(ECO_RAW_LEFS)' \
	  ECO_RAW_LIBS='$(ECO_RAW_LIBS)' ECO_RAW_WORK=$(ECO_RAW)/compare \
	  ECO_RAW_SETUP_MARGIN=$(ECO_RAW_SETUP_MARGIN) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_raw/apply.tcl RUN_LOG_NAME_STEM=7_eco_raw
	test -f $(ECO_RAW_RESULTS)/7_eco_raw_global_route.odb && test -f $(ECO_RAW_RESULTS)/eco_raw_new_cells.txt
	$(call orfs,rlog_slice) FLOW_VARIANT=eco_raw ECO_RAW_SETUP_MARGIN=$(ECO_RAW_SETUP_MARGIN) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_raw/grt_repair.tcl RUN_LOG_NAME_STEM=7_eco_raw_grt_repair
	test -f $(ECO_RAW_RESULTS)/7_eco_placed.odb

# routes the placed database of eco-raw-place from its first attempt
eco-raw-route:
	test -f $(ECO_RAW_RESULTS)/7_eco_placed.odb && test -f $(ECO_RAW_RESULTS)/7_eco_changed.txt
	rm -f $(ECO_RAW_RESULTS)/7_eco_unroute.txt $(ECO_RAW_RESULTS)/7_eco_repair_nets.txt \
	  $(ECO_RAW_RESULTS)/7_eco_start.txt $(ECO_RAW_RESULTS)/7_eco_routed.odb $(ECO_RAW_RESULTS)/6_1_fill.odb
	$(call eco_route_loop,rlog_slice,eco_raw,incremental)
	cp $(ECO_RAW_RESULTS)/6_1_fill.sdc $(ECO_RAW_RESULTS)/6_final.sdc
	$(call orfs,rlog_slice) FLOW_VARIANT=eco_raw do-6_report do-gds
	$(MAKE) --no-print-directory eco-raw-swap NUM_CORES=$(NUM_CORES)

# Setup of the routed ECO slice, on its own extracted parasitics, by threshold swap alone (flow/scripts/eco_swap.tcl),
# which moves no start cell and changes no wire; then the report and GDS again. The repair at global routing does not
# foresee the routed result: in run slice-eco-raw-r1 it read +3.5 ps and the routed slice -96.3 ps.
.PHONY: eco-raw-swap
eco-raw-swap:
	test -f $(ECO_RAW_RESULTS)/6_final.odb && test -f $(ECO_RAW_RESULTS)/6_final.spef
	$(call orfs,rlog_slice) FLOW_VARIANT=eco_raw run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl \
	  RUN_LOG_NAME_STEM=7_eco_raw_swap
	cp $(ECO_RAW_RESULTS)/6_1_fill.sdc $(ECO_RAW_RESULTS)/6_final.sdc
	$(call orfs,rlog_slice) FLOW_VARIANT=eco_raw do-6_report do-gds

# the [frozen] table's except list: the cells that the ECO removed from its start database
eco-raw-except:
	python3 flow/eco_raw/frozen_except.py $(ECO_RAW_RESULTS)/eco_raw_removed.txt signoff/rlog_slice_eco.toml

# the ECO slice's timing views and abstract, one session a corner, beside the frozen slice's
ECO_RAW_VIEWS = $(BUILD_DIR)/rlog_slice/views_eco_raw
ECO_RAW_TOP_RESULTS = $(call results_variant,rlog_top,eco_raw)

.PHONY: eco-raw-views eco-raw-top

eco-raw-views:
	test -f $(ECO_RAW_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
	  $(call orfs,rlog_slice) FLOW_VARIANT=eco_raw CORNERS=$$corner SLICE_VIEWS=$(ECO_RAW_VIEWS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_eco_raw_$$corner; \
	done

# The top with the ECO slice keeps its layout. Its timing ECO runs on the frozen top's final database against the ECO
# slice's views, as the top's eco_raw variant, whose GDS takes the ECO slice's layout.
eco-raw-top: eco-raw-views
	test -f $(call results_variant,rlog_top,eco)/6_final.odb
	rm -rf $(ECO_RAW_TOP_RESULTS)
	$(call orfs,rlog_top) FLOW_VARIANT=eco_raw SLICE_VIEWS=$(ECO_RAW_VIEWS) SLICE_GDS=$(ECO_RAW_RESULTS)/6_final.gds \
	  BASE_RESULTS=$(CURDIR)/$(call results_variant,rlog_top,eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco_raw
	$(call eco_route_loop,rlog_top,eco_raw,full,SLICE_VIEWS=$(ECO_RAW_VIEWS) SLICE_GDS=$(ECO_RAW_RESULTS)/6_final.gds)
	cp $(ECO_RAW_TOP_RESULTS)/6_1_fill.sdc $(ECO_RAW_TOP_RESULTS)/6_final.sdc
	$(call orfs,rlog_top) FLOW_VARIANT=eco_raw SLICE_VIEWS=$(ECO_RAW_VIEWS) SLICE_GDS=$(ECO_RAW_RESULTS)/6_final.gds \
	  do-6_report do-gds
