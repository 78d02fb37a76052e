# Repair of the raw record ECO's new logic with global routing's parasitics, in a session of its own: inside the
# ECO's session the repair stops with EST-0104 (inconsistent parasitics state, run slice-eco-raw-x2). Reads the
# database that flow/eco_raw/apply.tcl writes and the list of new cells beside it; every other cell, and every net
# that no new cell drives, is held. Writes the placed database, the changed cells and the constraints that
# flow/scripts/eco_route.tcl routes from (7_eco_placed.odb, 7_eco_changed.txt, 6_1_fill.sdc).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/7_eco_raw_global_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set new [dict create]
set file [open $::env(RESULTS_DIR)/eco_raw_new_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new $name 1
}
close $file
if {[dict size $new] == 0} {
  error "grt_repair: no new cells listed"
}

proc report_new {stage} {
  utl::info FLW 973 [format "eco_raw: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count]]
}

estimate_parasitics -global_routing
report_new "global route"

set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # a net that feeds new cells alone is the new logic's to buffer, whichever cell drives it
  set driven_by_new 0
  set old_loads [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new [[$iterm getInst] getName]]} {
      set driven_by_new 1
    }
    if {[$iterm isInputSignal] && ![dict exists $new [[$iterm getInst] getName]]} {
      set old_loads 1
    }
  }
  if {!$driven_by_new && $old_loads} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set margin $::env(ECO_RAW_SETUP_MARGIN)
foreach step {{repair_design -verbose} {repair_timing -setup -setup_margin $margin -verbose} \
    {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose}} {
  if {[catch {{*}[subst $step]} message]} {
    utl::warn FLW 969 "eco_raw: [lindex $step 0] stopped: $message"
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_new "global route, repaired"

# the new and the repaired cells are legalized with every other cell locked, and their nets routed globally again
global_route -start_incremental
set moving {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new $name] || ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend moving $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $moving {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set unrouted 0
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}
global_route -end_incremental
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_new "global route, repaired and legalized"
utl::info FLW 974 "eco_raw: [llength $moving] new or repaired cells legalized, wires of $unrouted nets removed"
write_db $::env(RESULTS_DIR)/7_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the changed cells for the routing: every new cell and every cell that the repair here added or moved
set changed [dict keys $new]
foreach inst $moving {
  lappend changed [$inst getName]
}
set file [open $::env(RESULTS_DIR)/7_eco_changed.txt w]
foreach name [lsort -unique $changed] {
  if {[$block findInst $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
foreach name {7_eco_unroute.txt 7_eco_repair_nets.txt 7_eco_start.txt 7_eco_routed.odb 6_1_fill.odb} {
  file delete -force $::env(RESULTS_DIR)/$name
}
