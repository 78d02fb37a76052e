set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set die [$block getDieArea]

# media channel on the west (outer) edge, spine link, reset and scan on the east (inner) edge
set media {}
set inner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match med_* $name]} {
    lappend media $name
  } else {
    lappend inner $name
  }
}
set_io_pin_constraint -pin_names $media -region left:*
set_io_pin_constraint -pin_names $inner -region right:*

# clock at the middle of the inner edge, where the top's tree delivers it
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
place_pin -pin_name clk -layer M4 -location [list [expr {[$die xMax] / double($units)}] $middle] \
  -pin_size {0.240 0.024} -force_to_die_boundary
