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

# the slow and typical views are timed at the input slew that the top must keep every data pin under, which
# the pins' max_transition states; the fast view keeps ideal input slew, which is the worse case for hold
set input_slew 50
set data_inputs [all_inputs -no_clocks]
if {$view_corner ne "fast"} {
  set_input_transition $input_slew $data_inputs
}
write_timing_model -scene $view_corner -library_name rlog_slice_$view_corner $views/rlog_slice_$view_corner.lib

# slew limit on every data input
set limit_names [dict create]
foreach port $data_inputs {
  dict set limit_names [get_name $port] 1
}
set view_file $views/rlog_slice_$view_corner.lib
set file [open $view_file]
set lines [split [read $file] "\n"]
close $file
set limited 0
set file [open $view_file w]
foreach line $lines {
  puts $file $line
  if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> indent name] && [dict exists $limit_names $name]} {
    puts $file "$indent  max_transition : $input_slew ;"
    incr limited
  }
}
close $file
if {$limited != [dict size $limit_names]} {
  utl::error FLW 972 "write_views: slew limit on $limited of [dict size $limit_names] data inputs"
}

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
