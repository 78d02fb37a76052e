set level $::env(LEVEL)
set stage $::env(STAGE)
set check_mode $::env(CHECK_MODE)
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.sdc"}]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc overlaps {a b} {
  expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]

# constraints as the flow or sign-off reads them; every warning means a name that matches nothing or a command that
# did not take
if {$check_mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $check_mode
}
utl::teeStringBegin
if {[catch {read_sdc $constraints} message]} {
  fail "$constraints ($check_mode): $message"
}
set text [utl::teeStringEnd]
foreach line [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $text] {
  fail "$constraints ($check_mode): $line"
}

# unconstrained endpoints, unclocked registers, clock conflicts and loops; the resets carry no input delay, being
# asynchronous, and in shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so that
# mode is held only to its names
if {$check_mode ne "shift"} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    fail "check_setup ($check_mode):\n$text"
  }
}

if {$check_mode eq "flow"} {
  # macros: placed and fixed, inside the core, on the manufacturing grid, in an orientation that their LEF allows,
  # apart from each other and from every row
  set grid [expr {round([[[$block getDataBase] getTech] getManufacturingGrid])}]
  set core_box [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set allowed [list R0 {*}[expr {[$master getSymmetryY] ? "MY" : ""}] {*}[expr {[$master getSymmetryX] ? "MX" : ""}]]
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {[$inst getOrient] ni $allowed} {
      fail "macro $name has orientation [$inst getOrient], which its LEF does not allow"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      if {[overlaps $box [$other getBBox]]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      if {[overlaps $box [$row getBBox]]} {
        fail "row [$row getName] runs under macro $name"
      }
    }
  }

  # supply pins: every instance on VDD and VSS, and the grid reaching every pin
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }

  # check_power_grid needs legal rows, so cells from global placement are legalized here first, in memory only
  if {$stage eq "3_3_place_gp"} {
    detailed_placement
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "check_power_grid [$net getName]: $message"
    }
  }
}

# placed timing, slow corner for setup and fast for hold; the flow's mode times scan_en as well, sign-off's
# functional mode holds it
if {$check_mode ne "shift"} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    puts [format "timing %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $level $check_mode $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
}

if {[llength $failures]} {
  utl::error FLW 941 "check_placement: [llength $failures] failures on $level $stage ($check_mode)"
}
puts "check_placement: $level $stage ($check_mode) passed"
