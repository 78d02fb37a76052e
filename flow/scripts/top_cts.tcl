source [file join [file dirname [info script]] cts_macro_clocks.tcl]

# The tree builder would put the slices' clock pins on its macro tree and delay the top's registers by the slices'
# whole insertion delay from Liberty, which overshoots their mean arrival by the spread of the slices' own tree. The
# pins are taken off the net here and fed from a branch of their own by top_post_cts.tcl, which balances the two.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rlog_slice"} {
    set iterm [$inst findITerm clk]
    lappend ::slice_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $::slice_clock_pins] != 4} {
  utl::error FLW 970 "top_cts: [llength $::slice_clock_pins] slices, expected 4"
}
utl::info FLW 969 "top_cts: 4 slice clock pins held off the tree"

# The trunk: buffers from the corner pin along the bottom strip to the spine and up it to the middle of the four
# slice clock pins, one every TRUNK_STEP um (architecture, clock). Left to itself, the tree builder gave the top's six
# clock gates a macro tree of one level with 653 um of wire to each from the corner, and delayed the registers to
# match, to a mean of 1,275 ps at SS (first clock tree of run top-p3). Every load of the pin's net moves to the
# trunk's end, and the tree is built below it and below each clock gate and other clock port, named in -clk_nets.
source [file join [file dirname [info script]] top_clock_lib.tcl]
set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set ::trunk_end_x [expr {round([tcl::mathop::+ {*}[lmap iterm $::slice_clock_pins {[$iterm getBBox] xCenter}]] / 4.0)}]
set ::trunk_end_y [expr {round([tcl::mathop::+ {*}[lmap iterm $::slice_clock_pins {[$iterm getBBox] yCenter}]] / 4.0)}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set x0 [[$port getBBox] xCenter]
set strip_y [expr {round($::env(BOTTOM_STRIP) / 2.0 * $units)}]
set across [expr {abs($::trunk_end_x - $x0)}]
set length [expr {$strip_y + $across + abs($::trunk_end_y - $strip_y)}]
set count [expr {max(1, int(ceil(double($length) / ($::env(TRUNK_STEP) * $units))))}]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net $port_net
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {$length * $index / $count}]
  if {$along <= $strip_y} {
    set point [list $x0 $along]
  } elseif {$along <= $strip_y + $across} {
    set point [list [expr {$x0 + ($::trunk_end_x > $x0 ? 1 : -1) * ($along - $strip_y)}] $strip_y]
  } else {
    set point [list $::trunk_end_x [expr {$strip_y + ($::trunk_end_y > $strip_y ? 1 : -1) * \
      ($along - $strip_y - $across)}]]
  }
  set buffer [add_buffer clkbuf_trunk_$index $master {*}$point $trunk_net [expr {$index == $count ? $loads : {}}]]
  set trunk_net [[$buffer getFirstOutput] getNet]
}
set ::trunk_net [$trunk_net getName]
utl::info FLW 975 [format "top_cts: trunk of %d buffers over %.1f um to %.1f %.1f" $count \
  [expr {double($length) / $units}] [expr {double($::trunk_end_x) / $units}] [expr {double($::trunk_end_y) / $units}]]

# nets the tree builder is to buffer: the trunk's end, each clock gate's output and every other clock port's net
set clock_nets [list $::trunk_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && $name ne "clk" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
utl::info FLW 976 "top_cts: tree below [llength $clock_nets] nets: [lrange $clock_nets 0 2] ..."
