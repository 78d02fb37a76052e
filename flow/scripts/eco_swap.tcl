# Timing ECO, its last part: setup on the routed and extracted ECO variant is mended by threshold swap alone, which
# moves no cell and changes no wire, so no routing follows. The ECO's own timing, on the base's parasitics, does not
# see what its routing changes: in run slice-r11 the swap before routing reached +10.5 ps, and signoff read -9.3 ps
# at SS on 5 endpoints of the routed result (u_compactor.stage_position[1] to u_staging.entry_word[508]), after
# 2,565 unchanged nets beside the changed cells were routed again. Hold is read after the swap and not repaired here,
# which would need routing: a hold miss stops the stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

# as in eco.tcl: parasitics ahead of the constraints, whose port budgets take their reference from the arrivals,
# and again after them
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]

source [file join [file dirname [info script]] vt_swap.tcl]
set swapped [vt_swap_setup 6 2000 10.0]
set setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
utl::info FLW 986 [format "eco_swap: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells to SLVT" $setup_before \
  $setup_after $hold_before $hold_after [llength $swapped]]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "eco_swap: the swap took hold from %.1f to %.1f ps" $hold_before $hold_after]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
