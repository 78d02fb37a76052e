set failures 0

proc level_input {variable out file} {
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  } elseif {[info exists ::env($out)]} {
    set path $::env($out)/$file
  } else {
    error "flat_timing: neither $variable nor $out is set"
  }
  if {![file readable $path]} {
    error "flat_timing: missing input $path"
  }
  return $path
}

proc result {figure value sense limit words} {
  upvar #0 failures failures mode mode corner corner
  if {![string is double -strict $value]} {
    error "flat_timing: $figure has no value ($value)"
  }
  set holds [expr {$sense eq "at least" ? $value >= $limit : $value <= $limit}]
  set verdict [expr {$holds ? "PASS" : "FAIL"}]
  if {!$holds} {
    incr failures
  }
  puts [format "flat_timing %s %s %-22s %10.1f ps (%s %g) %s%s" $mode $corner $figure $value $sense $limit $verdict \
    $words]
  return $value
}

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE must be func or shift"
}
set mode $::env(SIGNOFF_MODE)
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {SS FF}} {
  error "flat_timing: FLAT_CORNER must be SS or FF"
}
set corner $::env(FLAT_CORNER)
set parasitics [expr {!([info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) eq "none")}]
set slices {slice0 slice1 slice2 slice3}

# kit and SRAM libraries of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "flat_timing: no single $group $vt library at $corner in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach ram {fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$ram.lib
}

# both levels, linked as one hierarchy
read_verilog [level_input TOP_NETLIST TOP_OUT layout/final.v]
read_verilog [level_input SLICE_NETLIST SLICE_OUT layout/final.v]
link_design -no_black_boxes rlog_top
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rlog_slice" || \
      ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $slice/*]] == 0} {
    error "flat_timing: $slice is not a linked rlog_slice"
  }
}
puts "flat_timing $mode $corner linked [llength [get_cells -hierarchical *]] cells"

# parasitics: the top first, because a net that crosses the boundary keeps only the top's part when the top is read
# after a slice, while a slice read later joins its part to the top's network at the slice pin
if {$parasitics} {
  read_spef [level_input TOP_SPEF TOP_OUT parasitics/$corner.spef]
  set slice_spef [level_input SLICE_SPEF SLICE_OUT parasitics/$corner.spef]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed \
      partial]} {
    error "flat_timing: unreadable parasitic annotation report: $annotation"
  }

  # a port or pin that drives nothing needs no parasitics
  set unannotated {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet $name]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
  puts "flat_timing $mode $corner parasitics: [llength $unannotated] loaded drivers unannotated, $partial partially"
  if {[llength $unannotated] + $partial > 0} {
    puts $annotation
    error "flat_timing: [llength $unannotated] loaded drivers have no parasitics and $partial only some"
  }
} else {
  puts "flat_timing $mode $corner parasitics: none read, so these figures are no sign-off result"
}

# constraints of the top, with the tree built
set ::clock_tree_built 1
read_sdc constraints/rlog_top.sdc
set_propagated_clock [all_clocks]

# The functional mode holds scan_en at 0 by case analysis, so a scan flop loads its D input and never its SI input,
# but the SDFH cells' setup arcs at SI carry no condition and stay timed. A path from a scan_in port is false in this
# mode where it ends at an SI pin whose flop's SE is at 0 here; both are checked below for every endpoint, and any
# other endpoint stops the check. Shift sessions time these paths in full.
if {$mode eq "func"} {
  set scan_ends [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]
  if {![llength $scan_ends]} {
    error "flat_timing: no scan_in port reaches a register"
  }
  foreach pin $scan_ends {
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      error "flat_timing: scan input path ends at $name, not at a scan input"
    }
    set enable [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SE]
    if {[llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "0"} {
      error "flat_timing: the scan enable of $name is not at 0 in the functional mode"
    }
  }
  puts "flat_timing $mode $corner [llength $scan_ends] scan inputs from scan_in ports, each with SE at 0, not timed"
  set_false_path -setup -from [get_ports scan_in*] -to $scan_ends
}

# the top's constraints never see the slice's SRAMs, so their typical-only derate is set here as in the slice's
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# whole design
foreach check {setup hold} side {max min} {
  set wns($check) [result ${check}_wns [sta::worst_slack -$side] "at least" 0 ""]
  set tns($check) [result ${check}_tns [sta::total_negative_slack -$side] "at least" 0 ""]
}

# paths across each slice boundary
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/own_checks/flat"}]
file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
foreach check {setup hold} {
  set crossing($check) {}
}
foreach slice $slices {
  foreach direction {into out_of} pin_direction {input output} {
    set pins [get_pins -filter "direction == $pin_direction" $slice/*]
    set ends [find_timing_paths -through $pins -path_delay min_max -group_path_count 1 -sort_by_slack]
    foreach check {setup hold} side {max min} {
      set worst {}
      foreach end $ends {
        if {[$end min_max] eq $side} {
          set worst $end
          break
        }
      }
      if {$worst eq ""} {
        error "flat_timing: no $check path goes $direction $slice"
      }
      set from [get_full_name [get_property $worst startpoint]]
      set to [get_full_name [get_property $worst endpoint]]
      set slack [result ${slice}_${direction}_$check [get_property $worst slack] "at least" 0 \
        " from $from to $to"]
      set crossing_slack($slice,$direction,$check) $slack
      if {![llength $crossing($check)] || $slack < [lindex $crossing($check) 0]} {
        set crossing($check) [list $slack "$direction $slice"]
      }
    }
    sta::redirect_file_append_begin $report
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}

# clock insertion from the corner pin to every flop and SRAM of clk, and the skew over them, both from late arrivals
if {$mode eq "func" && $corner eq "SS"} {
  set sinks [all_registers -clock clk -clock_pins -edge_triggered]
  foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins [get_full_name $ram]/clk]
  }
  if {![llength $sinks]} {
    error "flat_timing: clk reaches no flop or SRAM"
  }
  set arrivals {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0} {
      error "flat_timing: no clock arrival at $name ($arrival)"
    }
    lappend arrivals [list $arrival $name]
    set context [expr {[regexp {^(slice\d)/} $name -> slice] ? $slice : "top"}]
    lappend by_context($context) $arrival
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  foreach context [lsort [array names by_context]] {
    puts [format "flat_timing %s %s clock arrival at %s: %d sinks, %.1f to %.1f ps" $mode $corner $context \
      [llength $by_context($context)] [tcl::mathfunc::min {*}$by_context($context)] \
      [tcl::mathfunc::max {*}$by_context($context)]]
  }
  result insertion_delay $latest "at most" 595 " at $latest_pin over [llength $arrivals] sinks"
  result clock_skew [expr {$latest - $earliest}] "at most" 100 " from $earliest_pin to $latest_pin"
}

# summary
puts ""
puts [format "%-24s %12s %12s %12s %12s" "$mode $corner, slack ps" "into setup" "into hold" "out setup" "out hold"]
foreach slice $slices place {"lower left" "upper left" "lower right, MY" "upper right, MY"} {
  puts [format "%-24s %12.1f %12.1f %12.1f %12.1f" "$slice ($place)" $crossing_slack($slice,into,setup) \
    $crossing_slack($slice,into,hold) $crossing_slack($slice,out_of,setup) $crossing_slack($slice,out_of,hold)]
}
puts [format "flat_summary %s %s %.1f %.1f %.1f %.1f %.1f %s %.1f %s" $mode $corner $wns(setup) $tns(setup) \
  $wns(hold) $tns(hold) [lindex $crossing(setup) 0] [join [lindex $crossing(setup) 1] _] \
  [lindex $crossing(hold) 0] [join [lindex $crossing(hold) 1] _]]
puts "full paths in $report"

if {$failures} {
  puts "flat_timing $mode $corner: FAIL ($failures figures)"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
