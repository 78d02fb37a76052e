# Registers that the placer would leave midway between their sources and their loads are put beside their loads
# before global placement and held there while it runs (top_global_place.tcl frees them again). Both groups have
# hundreds of ps to spare on their inputs and none on their outputs (runs/top-r6.rst): the replay output stage feeds
# the rp ports and takes its enables from rp_ready, and the spine's last return stage feeds the sequencer's
# outstanding table in the bottom strip. Each box is {x0 y0 x1 y1} in um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set anchor_groups {
  {u_replay_spine.*          {294 38 355 68}}
  {u_spine.return_*_out*     {296 24 353 33}}
}
set pitch_x [expr {round(2.7 * $units)}]

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set ::anchored {}
foreach group $anchor_groups {
  lassign $group pattern box
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      regexp {\[(\d+)\]} [$inst getName] -> bit
      lappend registers [list [expr {[info exists bit] ? $bit : -1}] [$inst getName] $inst]
      unset -nocomplain bit
    }
  }
  if {![llength $registers]} {
    utl::error FLW 980 "top_anchors: no register matches $pattern"
  }
  set columns [expr {max(1, ($x1 - $x0) / $pitch_x)}]
  set rows [expr {int(ceil(double([llength $registers]) / $columns))}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  if {$pitch_y < [[[lindex $registers 0 2] getMaster] getHeight]} {
    utl::error FLW 981 "top_anchors: [llength $registers] registers of $pattern do not fit in $box"
  }
  set index 0
  foreach item [lsort -integer -index 0 [lsort -index 1 $registers]] {
    set inst [lindex $item 2]
    set y [expr {$y0 + ($index / $columns) * $pitch_y}]
    set row [row_at $block $y]
    if {$row eq "NULL"} {
      utl::error FLW 982 "top_anchors: no row at y [expr {double($y) / $units}] um for $pattern"
    }
    set x [expr {$x0 + ($index % $columns) * $pitch_x}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x - $x % [[$row getSite] getWidth]}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::anchored $inst
    incr index
  }
  utl::info FLW 983 "top_anchors: [llength $registers] registers of $pattern held in $box, $columns by $rows"
}
