source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_RAW_START)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_RAW_PATCH)

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

foreach inst [$block getInsts] {
  set ::inst_of([plain [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set ::net_of([plain [$net getName]]) $net
}

# masters before the change, for the count of added, removed and resized cells
set ::start_masters [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc start_net {name} {
  if {![info exists ::net_of($name)]} {
    utl::error FLW 960 "eco_raw: no net $name in the start database"
  }
  return $::net_of($name)
}

# A net of the start database feeds the new logic through a buffer of its own, placed at the net's driver, so that
# the old gates keep their load and repair works on new nets only.
set ::tap_count 0
set ::taps {}
proc tap {name} {
  if {[info exists ::tap_of($name)]} {
    return $::tap_of($name)
  }
  set net [start_net $name]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "eco_raw_tap_[incr ::tap_count]"]
  set output [odb::dbNet_create $block "eco_raw_tap_net_$::tap_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [centre_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set location [centre_of $bterm]
  }
  if {$location eq ""} {
    utl::error FLW 959 "eco_raw: net $name has no driver"
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  lappend ::taps $buffer
  set ::tap_of($name) $output
  return $output
}

# nets of the patched netlist that the database lacks get nets of their own
set ::net_count 0
proc net_ref {ref} {
  lassign $ref kind name
  if {$kind eq "db"} {
    return [tap $name]
  }
  if {![info exists ::new_net($name)]} {
    set ::new_net($name) [odb::dbNet_create [ord::get_db_block] "eco_raw_net_[incr ::net_count]"]
  }
  return $::new_net($name)
}

set touched {}
set ::added {}
set cell_count 0
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_raw_[incr cell_count]"]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [net_ref $ref]
  }
  lappend ::added $inst
}
foreach inverter $patch_inverters {
  lassign $inverter patched_net routed_net
  set inst [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "eco_raw_[incr cell_count]"]
  [$inst findITerm A] connect [start_net $routed_net]
  [$inst findITerm Y] connect [net_ref [list new $patched_net]]
  lappend ::added $inst
}

# New registers are scan flops like the rest, on the leaf clock net of a register that shares their clock in the
# patched netlist, and enter the scan chain just ahead of that register.
set new_registers {}
foreach register $patch_new_registers {
  lassign $register name master sibling_name d_ref qn_name
  if {![regsub {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master {SDFHx\1_\2} scan_master]} {
    utl::error FLW 961 "eco_raw: no scan flop for $master ($name)"
  }
  set sibling $::inst_of($sibling_name)
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [escaped $name]]
  set chain_net [[$sibling findITerm SI] getNet]
  if {$chain_net eq "NULL"} {
    utl::error FLW 962 "eco_raw: $sibling_name is on no scan chain"
  }
  set output [net_ref [list new $qn_name]]
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm D] connect [net_ref $d_ref]
  [$inst findITerm QN] connect $output
  [$sibling findITerm SI] disconnect
  [$sibling findITerm SI] connect $output
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  lappend touched [[$sibling findITerm CLK] getNet] $chain_net
  lappend ::added $inst
  lappend new_registers $inst
  utl::info FLW 963 "eco_raw: $name ($scan_master) on clock net [[$sibling findITerm CLK] getName] of $sibling_name,\
    scan input ahead of it"
}

# changed sinks move to the new logic
set released {}
foreach sink $patch_sinks {
  lassign $sink name pin ref
  if {![info exists ::inst_of($name)]} {
    utl::error FLW 964 "eco_raw: no instance $name in the start database"
  }
  set iterm [$::inst_of($name) findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_ref $ref]
}
utl::info FLW 965 "eco_raw: [llength $patch_sinks] sinks moved, [llength $::added] cells added\
  ([llength $new_registers] registers, [llength $::taps] taps)"

# gates left without a load go, back to the registers and ports
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set removed {}
set pending [lmap net $released {$net getName}]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || $inst in $::added} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 966 "eco_raw: [llength $removed] cells without a load removed"

# A tap whose start net has lost every other load, to the removal above or to a moved sink, keeps no old gate's
# load as it is, so it goes and its loads join the start net. Behind a moved register input it would only add its
# own delay.
set kept_taps {}
set joined 0
foreach buffer $::taps {
  set net [[$buffer findITerm A] getNet]
  set others [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      set others 1
    }
  }
  if {$others} {
    lappend kept_taps $buffer
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $output
  set ::added [lsearch -all -inline -not -exact $::added $buffer]
  lappend touched $net
  incr joined
}
set ::taps $kept_taps
utl::info FLW 958 "eco_raw: $joined taps taken out, their start nets left with no other load"

# the edited netlist must equal the patched synthesis at every register, macro and port before anything is placed
write_verilog $::env(RESULTS_DIR)/eco_raw_logic.v
if {[catch {exec python3 $::env(ECO_RAW_SCRIPTS)/netlist_patch.py --check --patched $::env(ECO_RAW_SYNTH) \
      --routed $::env(RESULTS_DIR)/eco_raw_logic.v --lef {*}$::env(ECO_RAW_LEFS) --liberty {*}$::env(ECO_RAW_LIBS) \
      --work $::env(ECO_RAW_WORK) 2>@1} message]} {
  puts $message
  utl::error FLW 967 "eco_raw: the edited netlist differs from the patched synthesis"
}
puts [lindex [split [string trim $message] "\n"] end]

# New cells are placed where their connections pull them: each takes the mean of the centres of the nets it is on,
# a net's centre being the mean of its other pins, over rounds until the positions settle. Taps and new registers
# stay at their drivers and clock neighbours.
proc net_centre {net inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [$other isPlaced]} {
      lassign [centre_of $other] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [centre_of $bterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}

proc settle {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set centre [net_centre $net $inst]
    if {$centre ne ""} {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
      incr count
    }
  }
  if {!$count} {
    return 0
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x / $count - [$master getWidth] / 2)}] [expr {round($y / $count - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return 1
}

set movable [lmap inst $::added {expr {$inst in $new_registers || $inst in $::taps ? [continue] : $inst}}]
set unplaced $movable
for {set pass 0} {$pass < 16 && [llength $unplaced]} {incr pass} {
  set unplaced [lmap inst $unplaced {expr {[settle $inst] ? [continue] : $inst}}]
}
if {[llength $unplaced]} {
  utl::error FLW 968 "eco_raw: [llength $unplaced] new cells reach no placed cell"
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $movable {
    settle $inst
  }
}

# Only new cells move in legalization: every other cell is locked meanwhile and placed again after it.
proc legalize {moving} {
  set free [dict create]
  foreach inst $moving {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize $::added

# Timing of the new logic. Every cell and net of the start database is held, so that repair buffers and resizes the
# new logic only; a net of the start database that drives new gates keeps its driver.
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set ::new_insts [dict create]
foreach inst $::added {
  dict set ::new_insts [$inst getName] 1
}
proc changed_cells {} {
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::start_masters $name] || [dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      lappend moving $inst
    }
  }
  return $moving
}
proc slew_misses {} {
  return [sta::max_slew_violation_count]
}
proc only_new_loads {net} {
  if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![dict exists $::new_insts [[$iterm getInst] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A new net whose only loads are held pins cannot take a buffer ahead of them, and repair_design then stops with
# RSZ-3006 and leaves every later net unrepaired (eco_raw_net_246 to a held scan input, run slice-eco-raw-x1). Such a
# net is held too and the repair runs again, up to eight times. Setup is repaired to ECO_RAW_SETUP_MARGIN ps inside
# the clock.
proc repair_new {} {
  set block [ord::get_db_block]
  set held_insts {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $::new_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  # a start net that feeds new cells alone, once its tap is out, is the new logic's to buffer
  foreach net [$block getNets] {
    if {[info exists ::net_of([plain [$net getName]])] && ![$net isDoNotTouch] && ![only_new_loads $net]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set margin $::env(ECO_RAW_SETUP_MARGIN)
  foreach step {{repair_design -verbose} {repair_timing -setup -setup_margin $margin -verbose} \
      {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose}} {
    for {set try 1} {$try <= 8} {incr try} {
      utl::teeStringBegin
      set failed [catch {{*}[subst $step]} message]
      set text [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      utl::warn FLW 969 "eco_raw: [lindex $step 0] stopped: $message"
      set name [lindex [regexp -inline {Failed to insert buffer before loads for net (\S+)} $text] 1]
      set stuck [$block findNet [string map {\\ {}} $name]]
      if {$stuck eq "NULL" || [$stuck isDoNotTouch]} {
        break
      }
      $stuck setDoNotTouch 1
      lappend held_nets $stuck
      utl::warn FLW 968 "eco_raw: net [$stuck getName] held, [lindex $step 0] runs again"
    }
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # cells that repair added are new cells too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_masters $name] && ![is_fill $inst]} {
      dict set ::new_insts $name 1
    }
  }
}
proc report_new {stage} {
  utl::info FLW 973 [format "eco_raw: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] [slew_misses]]
}

# Two rounds with placement parasitics, each followed by legalization. In run slice-eco-raw-r1 a single round ahead
# of legalization read +3.5 ps, and the routed slice read -96.3 ps in the new length compare and 25 slew misses at
# new cells. On the slice of run slice-r9 these rounds read -1.2 ps and no slew miss, and global routing's
# parasitics then read -80.0 ps and 30 slew misses, so the placement estimate is the gap, and a repair at global
# routing is needed (flow/eco_raw/grt_repair.tcl).
estimate_parasitics -placement
report_new "placed"
foreach round {1 2} {
  repair_new
  legalize [changed_cells]
  estimate_parasitics -placement
  report_new "placement round $round, legalized"
}
set moving [changed_cells]

# wires of every net that reaches a new or moved cell, or lost a pin, are routed again
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    lappend touched [$iterm getNet]
  }
}
set names [dict create]
foreach net [concat $touched $released] {
  if {$net ne "NULL" && ![catch {$net getName} name]} {
    dict set names $name 1
  }
}
set unrouted 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 972 "eco_raw: wires of $unrouted nets removed"

global_route -end_incremental
global_connect
set_propagated_clock [all_clocks]

# Timing with global routing's parasitics, for the record. The repair with them runs in a session of its own
# (flow/eco_raw/grt_repair.tcl): inside this one it stops with EST-0104 (inconsistent parasitics state), whether
# incremental routing is opened before or after it (run slice-eco-raw-x2).
estimate_parasitics -global_routing
report_new "global route"

# counts against the start database
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set kept $name 1
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set total [dict size $start_masters]
set now [dict size $kept]
set gone 0
dict for {name master} $start_masters {
  if {![dict exists $kept $name]} {
    incr gone
  }
}
set new [expr {$now - ($total - $gone)}]
set changes [expr {$new + $gone + $resized}]
utl::info FLW 970 [format "eco_raw: cells added %d, removed %d, resized %d, in all %d of %d start cells (%.2f%%)" \
  $new $gone $resized $changes $total [expr {100.0 * $changes / $total}]]
set file [open $::env(RESULTS_DIR)/eco_raw_removed.txt w]
foreach item $removed {
  utl::info FLW 971 "eco_raw: removed [lindex $item 0] ([lindex $item 1])"
  puts $file [plain [lindex $item 0]]
}
close $file

# the new cells, for the repair at global routing in a session of its own (flow/eco_raw/grt_repair.tcl)
set file [open $::env(RESULTS_DIR)/eco_raw_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![is_fill $inst] && ![dict exists $::start_masters [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# The ECO stops here: the new logic is repaired with global routing's parasitics in a session of its own
# (grt_repair.tcl), since inside this session that repair stops with EST-0104, and the result is routed by
# flow/scripts/eco_route.tcl, one attempt a session.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/7_eco_raw_global_route.odb
utl::info FLW 980 "eco_raw: stopped ahead of the repair at global routing"
