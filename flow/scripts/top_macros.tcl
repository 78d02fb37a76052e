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
set left [expr {0.432 * round($::env(MEDIA_GAP) / 0.432)}]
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

# media ports on the die edge straight across from the slice pins that they serve, on the same layer and track
set die_left [expr {[$die xMin] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
foreach inst $slices index {0 1 2 3} {
  set side [expr {$index < 2 ? 1 : -1}]
  set edge_x [expr {$index < 2 ? $die_left : $die_right}]
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^med${index}_(.*)\$" $name -> suffix]} {
      continue
    }
    set iterm [$inst findITerm med_$suffix]
    if {$iterm eq "NULL"} {
      utl::error FLW 965 "top_macros: [$inst getName] has no pin med_$suffix for $name"
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set pin_box [$iterm getBBox]
    set length [expr {[$box getDX] / double($units)}]
    set x [expr {$edge_x + $side * $length / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length [expr {[$box getDY] / double($units)}]] -force_to_die_boundary
    incr placed
  }
  utl::info FLW 966 "top_macros: $placed media pins of [$inst getName] on the [expr {$index < 2 ? "left" : "right"}] edge"
}
