# Scan chains reordered once the clock tree is built: each chain keeps its flops, its scan ports and its route
# through the block, but the flops on one leaf clock net now follow each other. A chain stitched by location alone
# crossed from leaf to leaf, and between gated and ungated branches, at almost every hop; hold repair after the tree
# then put a buffer on 7,607 scan inputs of the slice (run record slice-r3). Between flops of one leaf the skew is a
# few ps, so only the hops from one leaf to the next are left to repair.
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

# buffers of the old chain left without a load after the reconnection, with their output nets
proc drop_idle_buffers {} {
  set removed 0
  set names [lsort -unique $::scan_path_buffers]
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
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

  # the input that carries the last flop's output on towards the port: the port itself when the output net holds it,
  # else the input of the first buffer on the way
  if {$end_net eq $net} {
    set end_input port
  } else {
    set end_input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && \
          [llength [scan_reach [[[$iterm getInst] getFirstOutput] getNet] 1]] == 1} {
        set end_input $iterm
      }
    }
    if {$end_input eq ""} {
      utl::error FLW 942 "scan_reorder: chain $index: no buffer towards scan_out"
    }
  }

  # leaf groups in the order of their mean position along the chain; flops keep their order within a group
  set positions [dict create]
  set members [dict create]
  foreach flop $flops position [lsearch -all $flops *] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend positions $leaf $position
    dict lappend members $leaf $flop
  }
  set keyed {}
  dict for {leaf list} $positions {
    lappend keyed [list [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}] $leaf]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    set order [concat $order [dict get $members [lindex $item 1]]]
  }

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
  utl::info FLW 943 "scan_reorder: chain $index, [llength $order] flops on [dict size $members] leaf nets,\
    [expr {[llength $order] - 1 - $same}] hops between leaves"
  incr reordered
}
if {$reordered == 0} {
  utl::error FLW 944 "scan_reorder: no chain found"
}
utl::info FLW 945 "scan_reorder: [drop_idle_buffers] buffers left without a load removed"
