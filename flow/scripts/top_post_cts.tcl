set block [ord::get_db_block]
source [file join [file dirname [info script]] top_clock_lib.tcl]
set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the slices' mean register latency, taken as the middle of the clock tree path of their slow view
set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rlog_slice*]
set file [open $library]
set text [read $file]
close $file
set start [string first {pin("clk")} $text]
if {$start < 0 || ![regexp -start $start {min_clock_tree_path.*?values\("([0-9.]+)"\)} $text -> earliest] || \
    ![regexp -start $start {max_clock_tree_path.*?values\("([0-9.]+)"\)} $text -> latest]} {
  utl::error FLW 972 "top_post_cts: no clock tree path on the clock pin in $library"
}
set latency [expr {($earliest + $latest) / 2}]

estimate_parasitics -placement
set slice_pins [lmap iterm $::slice_clock_pins {sta_pin $iterm}]
set target [expr {[mean_arrival $slice_pins] + $latency}]

# Each group's registers trail the slice pins by the slices' mean latency, so that the top's registers and the
# slices' registers are clocked together. Delay stages go ahead of the group's root, at its place, and never on the
# slices' branch.
set stage_delay 20.0
dict for {group iterms} $::clock_groups {
  set pins($group) [lmap iterm $iterms {sta_pin $iterm}]
  set head($group) [$block findInst [dict get $::group_roots $group]]
  set place($group) [$head($group) getLocation]
  set offset($group) [expr {$target - [mean_arrival $pins($group)]}]
  set stages($group) 0
  set delay($group) $stage_delay
}

# The delay that every group needs goes into one register branch ahead of all the roots, placed at their middle,
# so that each group's own stages only make up the difference (run top-x2a: 13 to 19 stages in each group). The
# branch also leaves the trunk with a single tap, which takes 12 ps off the slice pins (run top-x2b).
set groups [dict keys $::clock_groups]
set x [expr {round([tcl::mathop::+ {*}[lmap group $groups {lindex $place($group) 0}]] / double([llength $groups]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap group $groups {lindex $place($group) 1}]] / double([llength $groups]))}]
set tap_net [[input_of $head([lindex $groups 0])] getNet]
set branch_loads [lmap group $groups {input_of $head($group)}]
set shared_count 0
for {set round 0} {$round < 10} {incr round} {
  set least [tcl::mathfunc::min {*}[lmap group $groups {set offset($group)}]]
  set count [expr {int(0.75 * $least / $stage_delay)}]
  if {$count < 2} {
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    set branch [add_buffer clkbuf_registers_$shared_count $master $x $y $tap_net $branch_loads]
    set branch_loads [list [input_of $branch]]
    incr shared_count
  }
  estimate_parasitics -placement
  set target [expr {[mean_arrival $slice_pins] + $latency}]
  foreach group $groups {
    set offset($group) [expr {$target - [mean_arrival $pins($group)]}]
  }
  set now [tcl::mathfunc::min {*}[lmap group $groups {set offset($group)}]]
  set stage_delay [expr {max(5.0, ($least - $now) / $count)}]
}
foreach group $groups {
  set tap($group) [[input_of $head($group)] getNet]
  set delay($group) $stage_delay
}
for {set round 0} {$round < 10} {incr round} {
  set changed {}
  foreach group [dict keys $::clock_groups] {
    if {$offset($group) <= $delay($group) / 2} {
      continue
    }
    # three quarters of the estimate first, since a stage's delay is only known once one is in
    set count [expr {max(1, int(($round == 0 ? 0.75 : 1.0) * $offset($group) / $delay($group) + 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
      set head($group) [add_buffer clkbuf_delay_${group}_$stages($group) $master {*}$place($group) $tap($group) \
        [list [input_of $head($group)]]]
      incr stages($group)
    }
    dict set changed $group $count
  }
  if {[dict size $changed] == 0} {
    break
  }
  estimate_parasitics -placement
  dict for {group count} $changed {
    set previous $offset($group)
    set offset($group) [expr {$target - [mean_arrival $pins($group)]}]
    set delay($group) [expr {max(5.0, ($previous - $offset($group)) / $count)}]
  }
}

set pin_times [lmap pin $slice_pins {get_property $pin arrival_max_rise}]
utl::info FLW 973 [format "top_post_cts: slice pins %.1f to %.1f ps, slices' mean latency %.1f ps, target %.1f ps;\
  %d stages on the registers' branch; slowest slice sink at about %.1f ps" [tcl::mathfunc::min {*}$pin_times] \
  [tcl::mathfunc::max {*}$pin_times] $latency $target $shared_count \
  [expr {[tcl::mathfunc::max {*}$pin_times] + $latest}]]
foreach group [dict keys $::clock_groups] {
  utl::info FLW 977 [format "top_post_cts: group %s, mean %.1f ps after %d delay stages" $group \
    [mean_arrival $pins($group)] $stages($group)]
  if {$offset($group) < -$delay($group) / 2} {
    utl::warn FLW 971 [format "top_post_cts: group %s is %.1f ps late with no delay stage" $group \
      [expr {-$offset($group)}]]
  }
}

source [file join [file dirname [info script]] top_hold_cells.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
