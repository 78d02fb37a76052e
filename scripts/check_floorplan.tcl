set level $::env(LEVEL)
set stage $::env(STAGE)
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc microns {value} {
  return [expr {$value / double([[[ord::get_db_block] getDataBase] getDbuPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pins_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# the pin's edge of the die and its centre, with the layer it is drawn on
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $x $y $layer]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list east $x $y $layer]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list south $x $y $layer]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list north $x $y $layer]
      }
      return [list inside $x $y $layer]
    }
  }
  return [list unplaced 0 0 none]
}

proc check_pins {pattern edges layers {low ""} {high ""}} {
  set pins [pins_matching $pattern]
  if {![llength $pins]} {
    fail "no pin matches $pattern"
  }
  set wrong 0
  foreach bterm $pins {
    lassign [pin_place $bterm] edge x y layer
    set along [microns [expr {$edge in {west east} ? $y : $x}]]
    if {$edge ni $edges || $layer ni $layers || ($low ne "" && ($along < $low || $along > $high))} {
      if {[incr wrong] <= 5} {
        fail [format "pin %s is on the %s edge at %.2f um on %s, expected %s on %s%s" [$bterm getName] $edge $along \
          $layer [join $edges /] [join $layers /] [expr {$low eq "" ? "" : [format " within %.1f to %.1f um" $low $high]}]]
      }
    }
  }
  if {$wrong > 5} {
    fail "[expr {$wrong - 5}] more pins of $pattern are misplaced"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [box_um $core] core_left core_bottom core_right core_top
lassign [box_um $die] die_left die_bottom die_right die_top

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "%s: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $level \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {$die_right - $die_left}] \
  [expr {$die_top - $die_bottom}] [expr {100 * $utilization}]]

# routing layers of the flow, and supply pins on the layer that the level hands up
set top_layer [expr {$level eq "rlog_slice" ? "M6" : "M7"}]
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to $top_layer"
}
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  lassign [pin_place $bterm] edge x y layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$layer eq "none" || [string range $layer 1 end] > $top_number} {
    fail "pin [$bterm getName] is on $layer, above $top_layer or not placed"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}

if {$level eq "rlog_slice"} {
  # utilization stays under the target, and within the growth that the outline allows for
  set target $::env(SLICE_UTILIZATION)
  if {$utilization > $target + 0.005 || $utilization < $target - 0.12} {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * ($target - 0.12)}] [expr {100 * $target + 0.5}]]
  }

  # SRAMs: one row flush with the north edge, pin edges facing at least 10 um of room
  set srams [concat [macros_of fakeram7_64x256] [macros_of fakeram_256x64]]
  if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs, expected 6"
  }
  set spans {}
  set bank_east 0
  set line_west $core_right
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach span $spans {
      if {min($right, [lindex $span 1]) > max($left, [lindex $span 0]) + 0.001} {
        fail "SRAM [$inst getName] overlaps another"
      }
    }
    lappend spans [list $left $right]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set bank_east [expr {max($bank_east, $right)}]
    } else {
      set line_west [expr {min($line_west, $left)}]
    }
    if {abs($top - $core_top) > 0.001} {
      fail [format "SRAM %s ends at %.3f um, not at the north core edge %.3f um" [$inst getName] $top $core_top]
    }
  }
  if {$bank_east > $line_west} {
    fail "the staging banks do not all stand west of the old-line SRAMs"
  }
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] left bottom right top
    switch [$inst getOrient] {
      R0 {
        set room [expr {$left - $core_left}]
        foreach span $spans {
          if {[lindex $span 1] <= $left + 0.001} {
            set room [expr {min($room, $left - [lindex $span 1])}]
          }
        }
      }
      MY {
        set room [expr {$core_right - $right}]
        foreach span $spans {
          if {[lindex $span 0] >= $right - 0.001} {
            set room [expr {min($room, [lindex $span 0] - $right)}]
          }
        }
      }
      default {
        set room 0
        fail "SRAM [$inst getName] is [$inst getOrient], so its pins face neither west nor east"
      }
    }
    if {$room < 10.0} {
      fail [format "SRAM %s (%s) has %.2f um in front of its pins, under 10 um" [$inst getName] [$inst getOrient] $room]
    }
  }

  # keep-outs: no row within the halo of an SRAM, and the channel between bank pairs kept free of placed logic
  set halo $::env(MACRO_ROWS_HALO_X)
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] row_left row_bottom row_right row_top
      if {$row_bottom < $top && $row_top > $bottom - $halo + 0.001 && $row_left < $right + $halo - 0.001 && \
          $row_right > $left - $halo + 0.001} {
        fail [format "row %s comes within %.1f um of SRAM %s" [$row getName] $halo [$inst getName]]
        break
      }
    }
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 1} {
    fail "no soft placement blockage over the staging bank channel"
  }

  # pins: media on the west edge, the rest on the east edge, the clock at its middle
  check_pins med_* west {M4 M6}
  foreach pattern {sp_* rst_n scan_*} {
    check_pins $pattern east {M4 M6}
  }
  set middle [expr {($die_bottom + $die_top) / 2}]
  check_pins clk east M4 [expr {$middle - 1}] [expr {$middle + 1}]

  # supply: M1 and M2 rails, M5 and M6 straps, vertical M7 pins, nothing above
  foreach layer {M1 M2 M5 M6 M7} {
    if {![dict exists $supply_layers $layer]} {
      fail "no supply wires on $layer"
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $supply_layers $layer]} {
      fail "supply wires on $layer, above the slice's M7"
    }
  }
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no $name pin"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7" || [$box getDX] >= [$box getDY]} {
          fail "$name pin is not a vertical M7 strap"
          break
        }
      }
    }
  }
} else {
  # slices: slice0 and slice1 on the left in R0, slice2 and slice3 on the right in MY, lower ones first
  set slices [macros_of rlog_slice]
  if {[llength $slices] != 4} {
    fail "[llength $slices] slices, expected 4"
  }
  set boxes {}
  foreach inst $slices {
    lappend boxes [box_um [$inst getBBox]]
  }
  foreach inst $slices box $boxes index {0 1 2 3} {
    set expected [expr {$index < 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }
  lassign $boxes lower_left upper_left lower_right upper_right
  set spine [expr {[lindex $lower_right 0] - [lindex $lower_left 2]}]
  set channel [expr {[lindex $upper_left 1] - [lindex $lower_left 3]}]
  set strip [expr {[lindex $lower_left 1] - $die_bottom}]
  puts [format "spine %.2f um, channel between slices %.2f um, bottom strip %.2f um" $spine $channel $strip]
  if {$channel > 12.001 || $channel < 0} {
    fail [format "channel between upper and lower slices is %.2f um, over 12 um" $channel]
  }
  if {abs([lindex $upper_left 0] - [lindex $lower_left 0]) > 0.001 || \
      abs([lindex $upper_right 0] - [lindex $lower_right 0]) > 0.001 || \
      abs([lindex $upper_right 1] - [lindex $upper_left 1]) > 0.001 || \
      abs([lindex $lower_right 1] - [lindex $lower_left 1]) > 0.001} {
    fail "slices do not stand in two columns and two rows"
  }
  set centre [expr {([lindex $lower_left 2] + [lindex $lower_right 0]) / 2}]
  if {abs($centre - ($die_left + $die_right) / 2) > 0.5} {
    fail [format "spine centre %.2f um is not the die centre" $centre]
  }

  # pins: the bottom-edge ports within 60 um of the spine centre on M5 and M7, media facing their slice, clock at
  # the lower-left corner
  foreach pattern {wr_* cm_* rp_* reg_* scan_* rst_n} {
    check_pins $pattern south {M5 M7} [expr {$centre - 60}] [expr {$centre + 60}]
  }
  foreach index {0 1 2 3} box $boxes {
    set edge [expr {$index < 2 ? "west" : "east"}]
    check_pins med${index}_* $edge {M4 M6} [lindex $box 1] [lindex $box 3]
  }
  lassign [pin_place [$block findBTerm clk]] edge x y layer
  if {[microns $x] - $die_left > 5 || [microns $y] - $die_bottom > 5} {
    fail [format "clk is at %.2f %.2f um, not at the lower-left corner" [microns $x] [microns $y]]
  }

  # supply: M8 and M9 straps over the whole die
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
      fail "no supply wires on $layer"
    }
  }
}

# scan chains, once stitched: each runs from scan_in[k] to scan_out[k] through scan flops of one clock, and no
# synchronizer first stage is in any
source flow/scripts/scan_lib.tcl

proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc reaches_port {net name} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [set input [single_input [$driver getInst]]] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set scan_flops 0
set first_stages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_flop $inst]} {
    continue
  }
  set scan [string match SDF* [[$inst getMaster] getName]]
  incr scan_flops $scan
  if {[synchronizer_first_stage $inst]} {
    incr first_stages
    if {$scan} {
      fail "synchronizer first stage [$inst getName] is a scan flop"
    }
  }
}
set stitched {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set flop [source_flop [$bterm getNet]]
  if {$flop eq "NULL"} {
    continue
  }
  set length 0
  set clock [clock_root [$flop findITerm CLK]]
  set seen {}
  while {$flop ne "NULL"} {
    if {[dict exists $seen $flop]} {
      fail "chain $index loops at [$flop getName]"
      break
    }
    dict set seen $flop 1
    incr length
    if {[clock_root [$flop findITerm CLK]] ne $clock} {
      fail "chain $index mixes clocks at [$flop getName]"
    }
    set scan_input [[$flop findITerm SI] getNet]
    set next [source_flop $scan_input]
    if {$next eq "NULL"} {
      if {![reaches_port $scan_input "scan_in\[$index\]"]} {
        fail "chain $index ends at [$flop getName], whose scan input does not come from scan_in\[$index\]"
      }
    }
    set flop $next
  }
  dict set stitched $index $length
}
set chained [tcl::mathop::+ 0 {*}[dict values $stitched]]
if {[dict size $stitched]} {
  puts "scan: [dict size $stitched] chains, lengths [dict values $stitched], $chained of $scan_flops scan flops,\
    $first_stages synchronizer first stages left out"
  if {[dict size $stitched] != 4} {
    fail "[dict size $stitched] chains stitched at this level, expected 4"
  }
  if {$chained != $scan_flops} {
    fail "$chained scan flops in chains, [expr {$scan_flops - $chained}] left out"
  }
} elseif {$stage ni {2_floorplan 2_1_floorplan}} {
  fail "no scan chain is stitched"
}

if {[llength $failures]} {
  utl::error FLW 951 "check_floorplan: [llength $failures] failures on $level $stage"
}
puts "check_floorplan: $level $stage passed"
