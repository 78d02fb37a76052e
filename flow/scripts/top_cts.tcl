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
