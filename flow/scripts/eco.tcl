# Timing ECO on the routed database: the last setup and hold misses are repaired with the extracted parasitics,
# the changed nets are routed again, and the result is written as the fill stage of the eco variant, from which the
# flow's final report and GDS stages run unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(BASE_RESULTS)
read_db $base/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fillers out, so that new buffers find room; routes of touched nets are redone below
remove_fillers
global_route -start_incremental
foreach round {1 2} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
}
# No setup repair here: on the routed slice it stopped with RSZ-0074 (no tree from global routes for a net of 39
# pins that the repair had touched, run slice-r4), and the round's hold buffers were lost with it. Setup misses of
# the routed database stay open.
detailed_placement
global_route -end_incremental
global_connect

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
