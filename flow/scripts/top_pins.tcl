set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

# write, hint, commit, replay, register, reset and scan ports on the bottom edge within 60 um of the spine's centre;
# the media channels follow their slices once those are placed
set bottom {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [regexp {^med\d+_} $name]} {
    continue
  }
  lappend bottom $name
}
set_io_pin_constraint -pin_names $bottom -region [format "bottom:%.3f-%.3f" [expr {$centre - 60}] [expr {$centre + 60}]]

# clock at the lower-left corner, where the clock generator is
place_pin -pin_name clk -layer M5 -location {2.5 0} -pin_size {0.024 0.240} -force_to_die_boundary
