# one corner a session: with both loaded, the fast view takes the slow clock-to-output and hides hold at the top
set view_corner $::env(CORNERS)
set views $::env(SLICE_VIEWS)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1

# without set_driving_cell, which write_timing_model would add to every arc
set ::env(ABSTRACT_VIEW) 1
read_sdc constraints/rlog_slice.sdc
source flow/scripts/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the view holds the block's own latency, and none from outside it
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name rlog_slice_$view_corner $views/rlog_slice_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rlog_slice.lef

  # the abstract states no symmetry, and the top mirrors two of the slices
  set file [open $views/rlog_slice.lef]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    utl::error FLW 971 "write_views: no CLASS BLOCK in the abstract"
  }
  set file [open $views/rlog_slice.lef w]
  puts -nonewline $file $text
  close $file
}
