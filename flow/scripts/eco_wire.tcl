# Setup repair on routed wire, in the second ECO pass of both levels, after eco_slew.tcl. eco.tcl's repair_timing,
# like its repair_design, times the nets that it tries on wire load models (EST-0027), so a path whose delay lies in
# a long routed wire is beyond it: in run top-r9 the path from the port scan_in[15] to slice3/scan_in[3] missed
# setup by 16.2 ps in the flow's mode after the ECO's full route, 131.6 ps of it in the one stage behind wire8783, a
# BUFx12f that drives 41 fF of wire, and repair_timing made no move on it. In run slice-r14 the five worst setup
# ends after the swap were leaf clock gate enables (leafgate_347/ENA, -19.8 ps) behind wire17809 (81.2 ps) and an
# enable net of 54.0 ps. Here every endpoint whose setup slack at the slow
# corner lies under ECO_WIRE_MARGIN (ps) is read on the extracted parasitics of the routed base, and on its worst
# path each wire whose own delay from driver to the path's load exceeds ECO_WIRE_DELAY (ps) is cut in two: a new
# BUFx12f at the midpoint between the two pins drives that load. The swap at the end of the pass then reads the
# routed result. Nets that the pass has changed already read their old parasitics here (their new pins have none),
# so a wire on such a net is judged by its delay before the pass.
#
# The new buffers are legalized with every other cell locked, the wires of the nets that they cut are removed, and
# the cells are added to 7_eco_changed.txt, so that eco_route.tcl routes them with the rest of the pass.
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

foreach {name value} {ECO_WIRE_MARGIN 5 ECO_WIRE_DELAY 40} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set margin $::env(ECO_WIRE_MARGIN)
set wire_limit $::env(ECO_WIRE_DELAY)
set buffer_cell BUFx12f_ASAP7_75t_R
if {[get_lib_cells */$buffer_cell] eq ""} {
  utl::error FLW 940 "eco_wire: no library cell $buffer_cell"
}

proc pin_location {pin} {
  global block
  set name [get_full_name $pin]
  set term [$block findITerm $name]
  if {$term ne "NULL"} {
    set box [$term getBBox]
  } else {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      utl::error FLW 941 "eco_wire: pin $name is not in the database"
    }
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the wire's own delay from a driver to one load, the worse of rise and fall at the slow corner
proc wire_delay {driver load} {
  set edges [get_timing_edges -from $driver -to $load]
  if {[llength $edges] != 1} {
    utl::error FLW 942 "eco_wire: [llength $edges] timing edges from [get_full_name $driver] to [get_full_name $load]"
  }
  set edge [lindex $edges 0]
  set worst 0.0
  foreach property {delay_max_rise delay_max_fall} {
    set value [get_property $edge $property]
    if {![string is double -strict $value]} {
      utl::error FLW 943 "eco_wire: no $property on the wire to [get_full_name $load] ($value)"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin]
utl::info FLW 944 "eco_wire: [llength $ends] endpoints under $margin ps of setup slack"
set cuts [dict create]
foreach end $ends {
  # the path's pins, start first (OpenSTA lists them from the end)
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
    set pins [lreverse $pins]
  }
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set driver [lindex $pins $i]
    set load [lindex $pins [expr {$i + 1}]]
    if {[get_property $driver direction] ni {output bidirect} && ![get_property $driver is_port]} {
      continue
    }
    if {[get_property $load direction] ne "input" || [get_property $load is_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} {
      continue
    }
    set delay [wire_delay $driver $load]
    if {$delay > $wire_limit && ![dict exists $cuts [get_full_name $load]]} {
      dict set cuts [get_full_name $load] [list $driver $load $net $delay [get_property $end slack]]
    }
  }
}
if {[dict size $cuts] == 0} {
  utl::info FLW 945 "eco_wire: no wire over $wire_limit ps on those paths"
  exit
}

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
global_route -start_incremental
set inserted {}
dict for {name cut} $cuts {
  lassign $cut driver load net delay slack
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    utl::warn FLW 946 "eco_wire: net [get_full_name $net] is a clock net or not in the database, left as it is"
    continue
  }
  lassign [pin_location $driver] dx dy
  lassign [pin_location $load] lx ly
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
  insert_buffer -load_pins [list $load] -buffer_cell $buffer_cell -location $location -buffer_name eco_wire \
    -net_name eco_wire_net
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new $inst
      dict set known [$inst getName] 1
    }
  }
  if {[llength $new] != 1} {
    utl::error FLW 947 "eco_wire: [llength $new] new cells for the wire to $name, not one buffer"
  }
  set inst [lindex $new 0]
  lappend inserted $inst
  utl::info FLW 948 "eco_wire: wire of [format %.1f $delay] ps to $name (endpoint slack [format %.1f $slack] ps)\
    cut by [$inst getName] at $location um"
}

# legalize the new buffers alone, a site of padding either side, every other placed cell locked meanwhile
set inserted_names [dict create]
foreach inst $inserted {
  dict set inserted_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $inserted_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
utl::info FLW 949 "eco_wire: [llength $inserted] buffers on [dict size $cuts] wires, wires of $unrouted nets removed"
