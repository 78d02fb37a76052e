read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# taps, fillers and decaps have no signal pin and no model
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical $name 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
utl::info FLW 991 "scan netlist: [llength [$block getInsts]] instances, [dict size $physical] physical-only masters left out"
