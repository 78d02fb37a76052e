# Timing ECO on the routed database: the last hold misses are repaired with the extracted parasitics, the changed
# nets are routed again, and the result is written as the fill stage of the eco variant, from which the flow's final
# report and GDS stages run unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(BASE_RESULTS)
read_db $base/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The parasitics are read ahead of the constraints, since the SDC's port budgets count from the mean clock arrival,
# whose reference register it picks from the arrivals of the moment; with no parasitics loaded the ECO of run
# slice-r6 counted from another register than signoff does, closed hold at +6.0 ps and left -14.4 ps at FF on 44
# input-port paths for signoff. They are read again after the SDC, whose set_load is timed wrongly until then.
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and load first, then hold, with the extracted parasitics. Only new and resized cells are legalized, with a site
# of padding either side, and every other cell is locked meanwhile. The ECO of run slice-r5 legalized with all cells
# free and left 12,294 violations for 5 new buffers, and in run slice-r7 1,897 hold buffers packed beside crowded pins
# left 287 after a retry, 192 of them within 2 um of a new buffer.
remove_fillers
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -verbose

# Setup misses are mended by threshold swap ahead of hold repair. A swapped cell keeps its place and its wires, so it
# counts as unchanged below. On the routed slice of run slice-r8, 226 cells took setup at SS from -29.6 to +1.1 ps.
# The margin of 10 ps covers the step between this timing and sign-off's.
source [file join [file dirname [info script]] vt_swap.tcl]
foreach inst [vt_swap_setup 6 2000 10.0] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
# Setup that the swap leaves is repaired by sizing and buffering ahead of hold repair, under catch: on the routed
# slice repair_timing once stopped with RSZ-0074 (no tree from global routes for a net of 39 pins that the repair had
# touched, run slice-r4), and the round's hold buffers were lost with it. A stop now keeps what the repair did and
# goes on to hold. In the top's ECO the swap left -18.9 ps on fanout trees of the lane selects, which no swap mends.
# The slice of run slice-r8 met setup after the swap, so it skips this step.
if {[sta::worst_slack_cmd max] < 0} {
  if {[catch {repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap -verbose} message]} {
    utl::warn FLW 997 "eco: setup repair stopped: $message"
  }
  utl::info FLW 998 "eco: setup WNS after repair [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
}
foreach round {1 2} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
}

set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net that reaches a new or resized cell are routed again
proc unroute {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set unrouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    incr unrouted [unroute [$iterm getNet]]
  }
}
utl::info FLW 990 "eco: [llength $changed] new or resized cells, wires of $unrouted nets removed"

global_route -end_incremental
global_connect
set_propagated_clock [all_clocks]

# The router can stop with DRT-1231 (a pin without an access point), and can end with violations. The nets that the
# violations name are unrouted and the routing runs again. After three attempts, or at the third DRT-1231, every signal
# wire is removed and the nets are routed afresh from the global routes.
proc named_nets {block words} {
  set nets {}
  foreach token $words {
    foreach name [lsort -unique [list $token [string map {\\ {}} $token]]] {
      if {[string match */* $name]} {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
          break
        }
      }
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# A pin without an access point is a placement fault, which routing again cannot mend: the new or resized cells
# within 2 um of the pin's cell (the cell itself included when it is new) are legalized again with three sites of
# padding, every other cell locked, and the nets of the moved cells are routed again; the pin's own cell moves so
# too. In the top's ECO of run top-r3 the router stopped with DRT-1231 on the scan enable pin of an unchanged strip
# register after ten minutes, twice, though the register had its access point in the base routing. In the next run
# moving three new cells beside it did not clear it, and moving the register itself by 1.1 um did; two other
# registers' scan inputs then failed in the third iteration, where their three new neighbours had room and stayed.
proc find_iterm {block name} {
  foreach spelling [list $name [string map {\\ {}} $name]] {
    set iterm [$block findITerm $spelling]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clear_access {block changed pins} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set near {}
  foreach name $pins {
    set iterm [find_iterm $block $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst $changed {
      set other [$inst getBBox]
      if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
        lappend near $inst
      }
    }
  }
  # the pin's own cell is set six sites aside first, since legalization leaves a cell where it stands whenever its
  # padding already fits there (in the top's ECO one register of two did not move and stopped the router again)
  set before [dict create]
  foreach inst $near {
    dict set before $inst [$inst getLocation]
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  foreach name $pins {
    set iterm [find_iterm $block $name]
    if {$iterm ne "NULL" && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      set inst [$iterm getInst]
      lappend near $inst
      if {![dict exists $before $inst]} {
        dict set before $inst [$inst getLocation]
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 6 * $site}] $y
    }
  }
  set near [lsort -unique $near]
  if {[llength $near] == 0} {
    return {}
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $near $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $near {
    dpl::set_padding_inst $inst 3 3
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set moved 0
  foreach inst $near {
    if {[$inst getLocation] ne [dict get $before $inst]} {
      incr moved
    }
  }
  utl::info FLW 995 "eco: [llength $near] cells at a pin without an access point legalized again, $moved moved"
  return [lsort -unique $nets]
}

proc route_attempt {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 64} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

proc unroute_all {block} {
  utl::warn FLW 994 "eco: removing every signal wire and routing again from the global routes"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      unroute $net
    }
  }
}

# A stop on a pin without an access point is mended by placement (clear_access) and routed again, twice at most;
# a third stop removes every signal wire and routes afresh from the global routes, as the ECO notes of 'signoff help
# closing' describe. In the top's ECO of run top-r4 four stops in a row, each on another unchanged register whose net
# the ECO had unrouted, each cost a 30-minute attempt when only the named cells were moved. The router's own pin
# access, run ahead of routing in the slice's ECO of run slice-r9, found an access point for every pin of a standard
# cell, so no check ahead of routing sees these stops. Stops count apart from the attempts that end with violations,
# up to eight times.
set attempt 0
set access_stops 0
set full_route 0
# ECO_ROUTE=full starts from the full route, for a level where the incremental route is known to stop so
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  unroute_all $block
  set full_route 1
}

# each attempt keeps its own report, so that the violations of an attempt that did not converge can be read
set tries 0
while {1} {
  incr attempt
  incr tries
  set report $::env(REPORTS_DIR)/7_eco_drc_$tries.rpt
  file delete -force $report
  lassign [route_attempt $report] failed message text
  set words {}
  if {$failed} {
    set lines [lsearch -all -inline [split $text "\n"] *DRT-1231*]
    if {$lines eq ""} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set words [regexp -all -inline {[^ \t\n]+/[A-Za-z0-9_]+} [join $lines " "]]
    incr attempt -1
    incr access_stops
    utl::warn FLW 989 "eco: stop $access_stops on pins without access points ([join $words { }])"
    if {!$full_route && $access_stops > 2} {
      unroute_all $block
      set full_route 1
      continue
    }
    if {$access_stops > 8} {
      error "eco: detailed routing stopped on pins without access points $access_stops times"
    }
  } else {
    set violations 0
    if {[file exists $report]} {
      set file [open $report]
      set drc [read $file]
      close $file
      set violations [regexp -all {violation type:} $drc]
      foreach {all name} [regexp -all -inline {net:([^ \t\n]+)} $drc] {
        lappend words $name
      }
    }
    if {$violations == 0} {
      break
    }
    utl::warn FLW 993 "eco: routing attempt $attempt ended with $violations violations"
  }
  if {$attempt == 3 && !$full_route} {
    unroute_all $block
    set full_route 1
    continue
  }
  if {$attempt > 3} {
    error "eco: detailed routing left violations after the full route (attempt $attempt)"
  }
  set nets [named_nets $block $words]
  if {$failed} {
    set nets [lsort -unique [concat $nets [clear_access $block $changed $words]]]
  }
  if {[llength $nets] == 0} {
    error "eco: routing attempt $attempt names no net of this block: $message"
  }
  foreach net $nets {
    unroute $net
  }
  utl::warn FLW 991 "eco: [llength $nets] nets unrouted after attempt $attempt, routing again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
