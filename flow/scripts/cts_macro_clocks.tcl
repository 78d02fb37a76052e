# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the registers. Their clock pins
# are taken off the net here and hung on the register tree's nearest leaf by post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 985 "cts_macro_clocks: [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 986 "cts_macro_clocks: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
