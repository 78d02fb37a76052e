if {![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)]} {
  error "channels: missing top database (TOP_ODB)"
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "rlog_top"} {
  error "channels: $::env(TOP_ODB) holds [$block getName], not rlog_top"
}
set dbu [$block getDbUnitsPerMicron]

# slice boxes by instance name
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlog_slice"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "channels: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set slice([$inst getName]) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
  lappend names [$inst getName]
}
if {[lsort $names] ne {slice0 slice1 slice2 slice3}} {
  error "channels: the slices are [lsort $names], expected slice0 to slice3"
}
foreach name {slice0 slice1 slice2 slice3} {
  puts [format "channels %s at %.3f %.3f to %.3f %.3f um" $name {*}$slice($name)]
}

# gaps: between the rows of slices on each side, and across the spine in each row
set gaps [list \
  channel_left [expr {[lindex $slice(slice1) 1] - [lindex $slice(slice0) 3]}] \
  channel_right [expr {[lindex $slice(slice3) 1] - [lindex $slice(slice2) 3]}] \
  spine_lower [expr {[lindex $slice(slice2) 0] - [lindex $slice(slice0) 2]}] \
  spine_upper [expr {[lindex $slice(slice3) 0] - [lindex $slice(slice1) 2]}]]

# the spine may move off its planned 67.2 um only by the 0.192 um slice steps and the 0.432 um die steps, so a spine
# more than 1 um off was not built to plan
set failures 0
foreach {figure gap} $gaps {
  if {[string match channel* $figure]} {
    set holds [expr {$gap >= 0 && $gap <= 12.0}]
    set limit "0 to 12"
  } else {
    set holds [expr {$gap >= 66.2 && $gap <= 68.2}]
    set limit "66.2 to 68.2"
  }
  set verdict [expr {$holds ? "PASS" : "FAIL"}]
  incr failures [expr {!$holds}]
  puts [format "channels %-13s %8.3f um (%s) %s" $figure $gap $limit $verdict]
}
if {$failures} {
  exit 1
}
