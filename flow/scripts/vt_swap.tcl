# Setup by threshold swap: the cells of each path under the margin take the SLVT cell of the same function, whose
# footprint and pins equal the LVT and RVT ones, so no cell moves and no wire changes. Returns the swapped instances.
proc vt_swap_setup {rounds path_count margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
          continue
        }
        if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
          continue
        }
        set fast [$db findMaster ${stem}SL]
        if {$fast eq "NULL"} {
          continue
        }
        replace_cell [$inst getName] ${stem}SL
        lappend swapped $inst
        incr count
      }
    }
    utl::info FLW 996 "vt_swap: round $round, [llength $paths] paths, $count cells to SLVT, setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
