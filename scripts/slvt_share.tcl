proc open_block {variable name} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "slvt_share: missing $name database ($variable)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} {
    error "slvt_share: $::env($variable) holds [$block getName], not $name"
  }
  return $block
}

# logic cells by threshold voltage, from the kit's name suffix; taps, fill, decap and macros are left out
proc count_cells {block} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rlog_slice"} {
      dict incr counts slices
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
      error "slvt_share: [$master getName] of [$inst getName] has no threshold voltage suffix"
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return $counts
}

proc report {level counts} {
  set slvt [dict get $counts SLVT]
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + $slvt}]
  if {$total == 0} {
    error "slvt_share: $level has no logic cells"
  }
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
  puts [format "slvt_share %-10s %6.2f %% (at most 32) %s, %d SLVT of %d cells (LVT %d, RVT %d)" $level $share \
    $verdict $slvt $total [dict get $counts LVT] [dict get $counts RVT]]
  return [expr {$verdict eq "FAIL"}]
}

set slice [count_cells [open_block SLICE_ODB rlog_slice]]
set top [count_cells [open_block TOP_ODB rlog_top]]
set copies [dict get $top slices]
if {$copies != 4} {
  error "slvt_share: the top holds $copies slices, expected 4"
}

# the assembled design is four slices and the top's own cells
set assembled [dict create]
foreach vt {LVT RVT SLVT} {
  dict set assembled $vt [expr {$copies * [dict get $slice $vt] + [dict get $top $vt]}]
}
set failures [report rlog_slice $slice]
incr failures [report rlog_top $top]
incr failures [report assembled $assembled]
if {$failures} {
  exit 1
}
