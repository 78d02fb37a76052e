# Timing ECO on the routed database, its first part: the last setup and hold misses are repaired with the extracted
# parasitics, only new and resized cells are legalized, and the wires of their nets are removed. The placed database
# is then routed by eco_route.tcl, one attempt a session, and the result is written as the fill stage of the eco
# variant, from which the flow's final report and GDS stages run unchanged.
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
# Slew is repaired to 15% inside its limit (ECO_SLEW_MARGIN, percent), since the ECO's routing changes the slew of
# nets that it does not route again: in run slice-r10 the port net med_in_data[173] kept its 134 um of wire and still
# went from 279.7 to 345.1 ps at input105/A (limit 320), the only slew miss of that run. That the step comes from the
# wires routed again beside it is inferred, not checked. On the base of run slice-r9, 226 pins read over 272 ps.
if {![info exists ::env(ECO_SLEW_MARGIN)]} {
  set ::env(ECO_SLEW_MARGIN) 15
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# Setup misses are mended by threshold swap ahead of hold repair. A swapped cell keeps its place and its wires, so it
# counts as unchanged below. On the routed slice of run slice-r8, 226 cells took setup at SS from -29.6 to +1.1 ps.
# The margin of 10 ps covers the step between this timing and sign-off's.
source [file join [file dirname [info script]] vt_swap.tcl]
# A cell that repair_design added stays a new cell when the swap takes it: in run slice-r11 the swapped repair buffer
# wire20243 counted as unchanged, was never legalized, and overlapped a register, whose two M1 spacing violations
# then stayed through two routing attempts.
foreach inst [vt_swap_setup 6 2000 10.0] {
  if {[dict exists $old_masters [$inst getName]]} {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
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

# The placed database, the changed cells and the constraints are written here, and detailed routing runs in sessions
# of its own (eco_route.tcl, one attempt a session). In runs slice-r9 and top-r4 a router that had stopped with
# DRT-1231 carried its violations into the next attempt of the same session (2,677, then 5,359, 7,463 and 13,968 at the
# same point of the first pass), so no attempt after a stop started clean.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/7_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set file [open $::env(RESULTS_DIR)/7_eco_changed.txt w]
foreach inst $changed {
  puts $file [$inst getName]
}
close $file
foreach name {7_eco_unroute.txt 7_eco_repair_nets.txt 7_eco_start.txt 7_eco_routed.odb 6_1_fill.odb} {
  file delete -force $::env(RESULTS_DIR)/$name
}
# A level's list of cells known to stop the router (ECO_UNROUTE_SEED, flow/LEVEL/eco_unroute.txt) starts the list
# that eco_route.tcl adds each stop to: every signal net of those cells but the clock is routed again.
if {[info exists ::env(ECO_UNROUTE_SEED)] && $::env(ECO_UNROUTE_SEED) ne ""} {
  set in [open $::env(ECO_UNROUTE_SEED)]
  set out [open $::env(RESULTS_DIR)/7_eco_unroute.txt w]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
