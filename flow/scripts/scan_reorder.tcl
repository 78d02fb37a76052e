# Scan chains reordered once the clock tree is built: each chain keeps its flops, its scan ports and its route
# through the block, but the flops on one leaf clock net now follow each other. A chain stitched by location alone
# crossed from leaf to leaf, and between gated and ungated branches, at almost every hop; hold repair after the tree
# then put a buffer on 7,607 scan inputs of the slice (run record slice-r3). Between flops of one leaf the skew is a
# few ps, so only the hops from one leaf to the next are left to repair. Synchronizer first stages are never scan
# flops (scan_swap.tcl), so no order can end a chain on one.
source flow/scripts/scan_lib.tcl

set scan_block [ord::get_db_block]
set ::scan_path_buffers {}

# loads of a net, through buffers that feed nothing else than more of the chain: scan inputs and output ports
proc scan_reach {net depth} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend found [list si $iterm $net]
    } elseif {[string match BUF* $master]} {
      lappend ::scan_path_buffers [$inst getName]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [concat $found [scan_reach [$output getNet] [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

# buffers of the old chain left without a load after the reconnection. They go through the resizer's own command,
# which keeps the timing graph in step: destroyed with odb in this session, repair_design later crashed on a stale pin
# (signal 11 in dbModITerm::getParent, first run of slice-r4). remove_buffers with no argument would strip every
# buffer of the block, so it is called only with names.
proc drop_idle_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach name [lsort -unique $::scan_path_buffers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend idle $name
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    utl::info FLW 947 "scan_reorder: removing [llength $idle] idle buffers"
    estimate_parasitics -placement
    remove_buffers {*}$idle
    set left [lmap name $idle {expr {[[ord::get_db_block] findInst $name] eq "NULL" ? [continue] : $name}}]
    if {[llength $left]} {
      utl::error FLW 946 "scan_reorder: remove_buffers left [llength $left] idle buffers, [lindex $left 0] first"
    }
    incr removed [llength $idle]
  }
}


# functional loads (every input but a scan input) that a flop's output reaches through buffers, as load -> flop
proc functional_loads {flops} {
  set map [dict create]
  foreach flop $flops {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        } else {
          dict set map "[$inst getName]/[[$iterm getMTerm] getName]" [$flop getName]
        }
      }
    }
  }
  return $map
}

set reordered 0
foreach bterm [$scan_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set source_net [$bterm getNet]
  if {$source_net eq "NULL"} {
    continue
  }
  # walk the chain from its scan input to its scan output
  set flops {}
  set net $source_net
  set end_input ""
  while {1} {
    set reach [scan_reach $net 0]
    if {[llength $reach] == 0 && [llength $flops] == 0} {
      # a scan input that feeds a hardened block's chain, not one of this level's
      break
    }
    if {[llength $reach] != 1} {
      utl::error FLW 940 "scan_reorder: chain $index reaches [llength $reach] scan inputs or ports after\
        [llength $flops] flops, expected one"
    }
    lassign [lindex $reach 0] kind target target_net
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        utl::error FLW 941 "scan_reorder: chain $index ends on [$target getName]"
      }
      set end_port $target
      set end_net $target_net
      break
    }
    if {[llength $flops] == 0} {
      set first_net $target_net
    }
    lappend flops [$target getInst]
    set net [[[$target getInst] findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    continue
  }

  # The input that carries the last flop's output on towards the port, on a path that serves the port alone: from the
  # port back through buffers while each buffer's input net feeds nothing else, so that no functional load moves with
  # it. Taking the first buffer after the flop instead moved a gate that shared that buffer onto the new last flop,
  # and the routed slice of run slice-r4 failed equivalence on two decoder registers and four gate-level tests.
  if {$end_net eq $net || [llength [lmap iterm [$end_net getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
    set end_input port
  } else {
    set end_input ""
    set hop_net $end_net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $hop_net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [single_input [$driver getInst]]
      set input_net [$input getNet]
      if {$input_net eq $net || [llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]] != 0} {
        set end_input $input
        break
      }
      set hop_net $input_net
    }
    if {$end_input eq ""} {
      utl::error FLW 942 "scan_reorder: chain $index: no path of its own from the last flop to scan_out"
    }
  }

  # leaf groups walked greedily from the scan input: the next group is the one with the flop nearest to the chain's
  # current end, entered at that flop, and its flops follow nearest first. Ordering the groups by their mean place
  # in the old chain instead left 181 hops of 100 um or more on functional outputs (run slice-r3).
  set members [dict create]
  set where [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend members $leaf $flop
    set box [$flop getBBox]
    dict set where $flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set source_box [$bterm getBBox]
  set here [list [expr {([$source_box xMin] + [$source_box xMax]) / 2}] \
    [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]
  set order {}
  set left $members
  while {[dict size $left] > 0} {
    set best_leaf ""
    set best_distance 1e18
    dict for {leaf list} $left {
      foreach flop $list {
        lassign [dict get $where $flop] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_leaf $leaf
        }
      }
    }
    set pending [dict get $left $best_leaf]
    dict unset left $best_leaf
    while {[llength $pending] > 0} {
      set best_index 0
      set best_distance 1e18
      foreach flop $pending slot [lsearch -all $pending *] {
        lassign [dict get $where $flop] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_index $slot
        }
      }
      set flop [lindex $pending $best_index]
      lappend order $flop
      set here [dict get $where $flop]
      set pending [lreplace $pending $best_index $best_index]
    }
  }

  set before [functional_loads $order]
  # reconnect: the chain's source net feeds the first flop, each flop's output the next, the last the port side
  set previous $first_net
  set same 0
  set last_leaf ""
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf eq $last_leaf} {
      incr same
    }
    set last_leaf $leaf
  }
  if {$end_input eq "port"} {
    $end_port disconnect
    $end_port connect $previous
  } else {
    $end_input disconnect
    $end_input connect $previous
  }
  # the reorder moves scan inputs and the port's own path only: every functional load keeps its source
  set after [functional_loads $order]
  dict for {load flop} $before {
    if {![dict exists $after $load] || [dict get $after $load] ne $flop} {
      utl::error FLW 948 "scan_reorder: chain $index moved $load off $flop"
    }
  }
  if {[dict size $after] != [dict size $before]} {
    utl::error FLW 949 "scan_reorder: chain $index: [dict size $before] functional loads before, [dict size $after] after"
  }
  utl::info FLW 943 "scan_reorder: chain $index, [llength $order] flops on [dict size $members] leaf nets,\
    [expr {[llength $order] - 1 - $same}] hops between leaves"
  incr reordered
}
if {$reordered == 0} {
  utl::error FLW 944 "scan_reorder: no chain found"
}
utl::info FLW 945 "scan_reorder: [drop_idle_buffers] buffers left without a load removed"
