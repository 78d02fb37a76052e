set block [ord::get_db_block]
source flow/scripts/scan_lib.tcl

# a net that a tie cell drives, directly or through buffers
proc tied {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    set next [single_input $inst]
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc net_of_bterm {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sort_by {insts axis order} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [centre $inst $axis] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -$order -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# split flops into bands along the pin edge; each chain runs away from the edge in one half of its band and back in
# the other, so that both of its ends lie near the scan pins
proc chain_orders {flops count edge} {
  if {$edge eq "east"} {
    lassign {y x decreasing increasing} across along outward inward
  } else {
    lassign {x y increasing decreasing} across along outward inward
  }
  set sorted [sort_by $flops $across increasing]
  set chains {}
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set first [lrange $band $half end]
    set second [lrange $band 0 [expr {$half - 1}]]
    if {$edge ne "east"} {
      lassign [list $second $first] first second
    }
    lappend chains [concat [sort_by $first $along $outward] [sort_by $second $along $inward]]
  }
  return $chains
}

# chains to stitch: scan outputs that the RTL ties low, with their unused scan inputs
set targets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {![tied [$bterm getNet]]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || ([$scan_in getNet] ne "NULL" && [llength [[$scan_in getNet] getITerms]] > 0)} {
    utl::error FLW 931 "scan_stitch: scan_out\[$index\] is tied but scan_in\[$index\] is already in use"
  }
  lappend targets $index
}
set targets [lsort -integer $targets]
if {![llength $targets]} {
  utl::error FLW 932 "scan_stitch: no tied scan output to stitch"
}

# scan flops by clock domain, largest first
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict exists $domains ""]} {
  utl::error FLW 933 "scan_stitch: [llength [dict get $domains {}]] scan flops without a clock port"
}
set sizes {}
dict for {domain flops} $domains {
  lappend sizes [list [llength $flops] $domain]
}
set order {}
foreach item [lsort -decreasing -integer -index 0 [lsort -index 1 $sizes]] {
  lappend order [lindex $item 1]
}
if {[llength $order] > [llength $targets]} {
  utl::error FLW 934 "scan_stitch: [llength $order] clock domains for [llength $targets] chains"
}

# the largest domain takes the chains that are left after one for each other domain
set chains {}
foreach domain $order {
  set count [expr {$domain eq [lindex $order 0] ? [llength $targets] - [llength $order] + 1 : 1}]
  set chains [concat $chains [chain_orders [dict get $domains $domain] $count $::env(SCAN_PIN_EDGE)]]
}

foreach index $targets chain $chains {
  set previous [net_of_bterm $block "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN]]
  }

  # the last flop replaces the tie that the RTL put on scan_out
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $bterm disconnect
    $bterm connect $previous
  } else {
    set input [single_input $inst]
    $input disconnect
    $input connect $previous
  }
  utl::info FLW 935 "scan_stitch: chain $index has [llength $chain] flops"
}

# ties and nets left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
