read_db $::env(ODB)
set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set out [open $::env(BOXES) w]

# die and core
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# instances by the unit that holds them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set name [$inst getName]
    if {![regexp {^([a-z0-9_]+)[./]} $name -> group]} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
exit
