set block [ord::get_db_block]
source [file join [file dirname [info script]] top_clock_lib.tcl]
set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

# whether a clock pin's net comes from a clock gate, through clock buffers
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set iterm [input_of $inst]
  }
  return 0
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $::slice_clock_pins]
set tap_x $::trunk_end_x
set tap_y $::trunk_end_y

# The slices' branch starts from the trunk's end, at the middle of the four slice clock pins, and forks to a buffer
# between the lower pair and one between the upper pair, the same length each way.
set tap_net [$block findNet $::trunk_net]
# The balance stages go ahead of every tree below the trunk's end, the clock gates' included, so that the replay
# merges' gates keep their place ahead of their registers; the registers' mean counts the ungated registers alone
# (run top-p3: ungated 535 to 599 ps at SS before balancing, the gates' registers at a mean of 613 ps).
set register_loads {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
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
  if {[get_full_name $pin] ni $excluded && ![behind_gate [sta::sta_to_db_pin $pin]]} {
    lappend registers $pin
  }
}
set reference [get_pins [[[lindex $register_loads 0] getInst] getName]/[[[lindex $register_loads 0] getMTerm] getName]]
set register_mean [mean_arrival $registers]
set reference_start [mean_arrival $reference]

# The top's registers trail the slice pins by the slices' mean latency, so that the spine's registers and the
# slices' registers are clocked together. Delay stages go on the side that is early, and only on that side: a loop
# free to change sides added stages to both and made both late (run top-p3, 13 stages).
proc balance_offset {} {
  upvar 1 register_mean register_mean reference reference reference_start reference_start slice_pins slice_pins \
    latency latency
  return [expr {$register_mean + [mean_arrival $reference] - $reference_start - [mean_arrival $slice_pins] - $latency}]
}
set offset [balance_offset]
set side [expr {$offset > 0 ? "slices" : "registers"}]
set stage_delay 20.0
set added 0
for {set round 0} {$round < 8} {incr round} {
  set needed [expr {$side eq "slices" ? $offset : -$offset}]
  if {$needed <= $stage_delay / 2} {
    break
  }
  # three quarters of the estimate first, since a stage's delay is only known once one is in (25 ps, not 20)
  set count [expr {max(1, int(($round == 0 ? 0.75 : 1.0) * $needed / $stage_delay + 0.5))}]
  for {set index 0} {$index < $count} {incr index} {
    set name "clkbuf_balance_$added"
    if {$side eq "slices"} {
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
  set offset [balance_offset]
  set stage_delay [expr {max(5.0, abs($previous - $offset) / $count)}]
}

set pin_times [lmap pin $slice_pins {get_property $pin arrival_max_rise}]
set register_now [expr {$register_mean + [mean_arrival $reference] - $reference_start}]
utl::info FLW 973 [format "top_post_cts: slice pins %.1f to %.1f ps, registers' mean %.1f ps, slices' mean latency %.1f ps,\
  offset %.1f ps after %d balance stages; slowest slice sink at about %.1f ps" [tcl::mathfunc::min {*}$pin_times] \
  [tcl::mathfunc::max {*}$pin_times] $register_now $latency $offset $added \
  [expr {[tcl::mathfunc::max {*}$pin_times] + $latest}]]

source [file join [file dirname [info script]] post_cts.tcl]
