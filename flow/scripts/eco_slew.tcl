# Slew repair on the routed wires, in the second ECO pass (touch stage), after eco.tcl has placed that pass's own
# repairs. eco.tcl's repair_design times candidate nets on wire load models (EST-0027), not on the extracted
# parasitics that the session has read, and so it never sees slew that the routed wire builds: in run slice-r13 the
# scan enable net16074 of 53 leaf clock gates, driven by a BUFx16f whose own output slew was 39 ps, reached 347 ps at
# the far column of gates against their limit of 320, and repair_design found no miss on it, neither on wire load
# models nor after a placement estimate. Here the misses are read from the extracted parasitics of the routed base,
# as sign-off reads them, and each such net is split: its loads over the threshold are moved behind a new buffer.
#
# The loads moved are those over the tightened limit: the largest limit among the missing pins, less ECO_SLEW_MARGIN
# (percent, as eco.tcl), or a pin's own limit where that is lower. For two or more moved loads the
# buffer stands at their centroid, for one at the midpoint between driver and load. Clock nets are left to the tree.
# The new buffers are legalized with every other cell locked, the wires of the split nets are removed, and the cells
# are added to 7_eco_changed.txt, so that eco_route.tcl routes them with the rest of the pass. Nets that eco.tcl has
# changed in this pass read their old parasitics here (their new pins have none); they are routed again anyway.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set dir $::env(RESULTS_DIR)
set base $::env(BASE_RESULTS)
read_db $dir/7_eco_placed.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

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

if {![info exists ::env(ECO_SLEW_MARGIN)]} {
  set ::env(ECO_SLEW_MARGIN) 15
}
set keep [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set buffer_cell BUFx12f_ASAP7_75t_R
if {[get_lib_cells */$buffer_cell] eq ""} {
  utl::error FLW 960 "eco_slew: no library cell $buffer_cell"
}

# every pin over its limit, from the violators' report at the real limits and then at the tightened ones; each line
# of the report must parse, and the two readings must agree on the pins over the real limit
proc slew_report {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 2
  set text [utl::teeStringEnd]
  set pins [dict create]
  set table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew"} {
      continue
    }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      set table 1
      continue
    }
    if {[regexp {^-+$} $line]} {
      continue
    }
    if {$table && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
      continue
    }
    utl::error FLW 961 "eco_slew: unparsed line in the slew report: $line"
  }
  return $pins
}

set over [slew_report]
utl::info FLW 962 "eco_slew: [dict size $over] pins over their slew limit on the routed parasitics"
if {[dict size $over] == 0} {
  utl::info FLW 963 "eco_slew: nothing to split"
  exit
}
# the limit that each violating pin reads, tightened by the margin, then the pins over the tightened limits
set limits [lsort -unique -real [lmap {pin entry} $over {lindex $entry 0}]]
foreach limit $limits {
  if {$limit <= 0} {
    utl::error FLW 964 "eco_slew: pin limit $limit"
  }
}
set_max_transition [expr {[lindex $limits end] * $keep}] [current_design]
set near [slew_report]
dict for {pin entry} $over {
  if {![dict exists $near $pin]} {
    utl::error FLW 965 "eco_slew: $pin is over its limit but not over the tightened one"
  }
}

proc pin_location {pin} {
  global block
  set name [get_full_name $pin]
  set term [$block findITerm $name]
  if {$term ne "NULL"} {
    # the pin's own shapes, which on a hardened block lie far from the cell's centre
    set box [$term getBBox]
  } else {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      utl::error FLW 973 "eco_slew: pin $name is not in the database"
    }
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the pins over their own limit; each keeps its loads over the tightened limit for the new buffer
set nets [dict create]
dict for {name entry} $over {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 966 "eco_slew: no pin $name"
  }
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] $net
}

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
global_route -start_incremental
set inserted {}
dict for {net_name net} $nets {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {\\ {}} $net_name]]
  }
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    utl::warn FLW 967 "eco_slew: net $net_name is a clock net or not in the database, left to the tree"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $driver_ports] != 1} {
    utl::error FLW 968 "eco_slew: net $net_name has no single driver"
  }
  set driver [lindex [concat $drivers $driver_ports] 0]
  set moved {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[dict exists $near [get_full_name $load]]} {
      lappend moved $load
    }
  }
  if {[llength $moved] == 0} {
    utl::warn FLW 969 "eco_slew: net $net_name misses only at its driver, which this step does not mend"
    continue
  }
  set xs 0
  set ys 0
  foreach load $moved {
    lassign [pin_location $load] x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $moved]}]
  set y [expr {$ys / [llength $moved]}]
  if {[llength $moved] == 1} {
    lassign [pin_location $driver] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -load_pins $moved -buffer_cell $buffer_cell -location $location -buffer_name eco_slew \
    -net_name eco_slew_net
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new $inst
      dict set known [$inst getName] 1
    }
  }
  if {[llength $new] != 1} {
    utl::error FLW 970 "eco_slew: [llength $new] new cells for net $net_name, not one buffer"
  }
  set inst [lindex $new 0]
  lappend inserted $inst
  utl::info FLW 971 "eco_slew: net $net_name, [llength $moved] loads moved behind [$inst getName] at $location um"
}

# legalize the new buffers alone, a site of padding either side, every other placed cell locked meanwhile
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $inserted $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $inserted {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set unrouted 0
foreach inst $inserted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
}
global_route -end_incremental
global_connect

set file [open $dir/7_eco_changed.txt a]
foreach inst $inserted {
  puts $file [$inst getName]
}
close $file
write_db $dir/7_eco_placed.odb
utl::info FLW 972 "eco_slew: [llength $inserted] buffers on [dict size $nets] nets, wires of $unrouted nets removed"
