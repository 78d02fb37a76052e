set block [ord::get_db_block]
set root [$block findInst clkbuf_0_[[[$block findBTerm clk] getNet] getName]]
if {$root eq "NULL"} {
  utl::error FLW 974 "top_post_cts: no root buffer of the clk tree"
}
set master [$root getMaster]

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# a buffer at x y fed from input_net, with the loads moved onto its output
proc add_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $input_net
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The slices' branch starts from the net that feeds the tree's root, at the middle of the four slice clock pins, and
# forks to a buffer between the lower pair and one between the upper pair, the same length each way.
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set tap_net [$iterm getNet]
  }
}
set register_loads {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $::slice_clock_pins]
set tap_x [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {[$iterm getBBox] xCenter}]] / 4.0)}]
set tap_y [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {[$iterm getBBox] yCenter}]] / 4.0)}]
set branch [add_buffer clkbuf_slices $master $tap_x $tap_y $tap_net {}]
foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] name {clkbuf_slices_lower clkbuf_slices_upper} {
  set x [expr {([[[lindex $pair 0] getBBox] xCenter] + [[[lindex $pair 1] getBBox] xCenter]) / 2}]
  set y [[[lindex $pair 0] getBBox] yCenter]
  add_buffer $name $master $x $y [[$branch getFirstOutput] getNet] $pair
}
set slice_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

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

# registers of the top, and a pin ahead of all of them that follows every shift of their tree
estimate_parasitics -placement
set excluded [lmap pin $slice_pins {get_full_name $pin}]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] ni $excluded} {
    lappend registers $pin
  }
}
set reference [get_pins [[[lindex $register_loads 0] getInst] getName]/[[[lindex $register_loads 0] getMTerm] getName]]
set register_mean [mean_arrival $registers]
set reference_start [mean_arrival $reference]

# The top's registers trail the slice pins by the slices' mean latency, so that the spine's registers and the
# slices' registers are clocked together. Delay stages go on whichever side is early.
set stage_delay 20.0
set added 0
for {set round 0} {$round < 8} {incr round} {
  set offset [expr {$register_mean + [mean_arrival $reference] - $reference_start - [mean_arrival $slice_pins] - $latency}]
  if {abs($offset) <= $stage_delay / 2} {
    break
  }
  set count [expr {max(1, round(abs($offset) / $stage_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set name "clkbuf_balance_$added"
    if {$offset > 0} {
      set loads [list [input_of $branch]]
      set branch [add_buffer $name $master $tap_x $tap_y $tap_net $loads]
    } else {
      set loads $register_loads
      set register_loads [list [input_of [add_buffer $name $master $tap_x $tap_y $tap_net $loads]]]
    }
    incr added
  }
  estimate_parasitics -placement
  set previous $offset
  set offset [expr {$register_mean + [mean_arrival $reference] - $reference_start - [mean_arrival $slice_pins] - $latency}]
  set stage_delay [expr {max(5.0, abs($previous - $offset) / $count)}]
}

set pin_times [lmap pin $slice_pins {get_property $pin arrival_max_rise}]
set register_now [expr {$register_mean + [mean_arrival $reference] - $reference_start}]
utl::info FLW 973 [format "top_post_cts: slice pins %.1f to %.1f ps, registers' mean %.1f ps, slices' mean latency %.1f ps,\
  offset %.1f ps after %d balance stages; slowest slice sink at about %.1f ps" [tcl::mathfunc::min {*}$pin_times] \
  [tcl::mathfunc::max {*}$pin_times] $register_now $latency $offset $added \
  [expr {[tcl::mathfunc::max {*}$pin_times] + $latest}]]

source [file join [file dirname [info script]] post_cts.tcl]
