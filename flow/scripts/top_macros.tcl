set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rlog_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 963 "top_macros: [llength $slices] slices, expected 4"
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($units)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($units)}]

# slices 0 and 1 on the left, 2 and 3 mirrored on the right, so every spine link faces the spine; the rows sit on
# the 0.192 um step that both M4 and M6 tracks share, so the slices' pins stay on the top's tracks
set left [expr {0.432 * round($::env(DIE_EDGE_GAP) / 0.432)}]
set right [expr {$die_width - $left - $slice_width}]
set lower [expr {0.192 * round($::env(BOTTOM_STRIP) / 0.192)}]
set upper [expr {0.192 * floor(($lower + $slice_height + $::env(SLICE_CHANNEL)) / 0.192)}]
foreach inst $slices index {0 1 2 3} {
  set x [expr {$index < 2 ? $left : $right}]
  set y [expr {$index % 2 ? $upper : $lower}]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 964 [format "top_macros: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# each media channel on the die edge beside its own slice, over the slice's height
foreach inst $slices index {0 1 2 3} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match med${index}_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set box [$inst getBBox]
  set edge [expr {$index < 2 ? "left" : "right"}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge [expr {[$box yMin] / double($units)}] \
    [expr {[$box yMax] / double($units)}]]
}
