set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "slice_macros: [llength $found] instances of $master_name, expected $count"
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  set units [[[ord::get_db_block] getDataBase] getDbuPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($units)}]
}

proc height_of {inst} {
  set units [[[ord::get_db_block] getDataBase] getDbuPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($units)}]
}

# the fakeram pins are all on the left edge, so R0 faces them west and MY east
proc place_sram {inst x top orientation} {
  set y [expr {$top - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 922 [format "slice_macros: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

set banks [macros_of fakeram_256x64 4]
set lines [macros_of fakeram7_64x256 2]
set bank_width [width_of [lindex $banks 0]]
set line_width [width_of [lindex $lines 0]]

# the staging banks stand in two back-to-back pairs around one channel that takes the pins of both inner banks;
# the old-line SRAMs stand back to back, one facing the encoder and one the link
set bank_channel 12.096
set free [expr {$core_right - $core_left - 4 * $bank_width - $bank_channel - 2 * $line_width}]
set media_band [expr {0.432 * round(0.25 * $free / 0.432)}]
set encoder_band [expr {0.432 * round(0.45 * $free / 0.432)}]
set link_band [expr {$free - $media_band - $encoder_band}]
foreach band {media_band encoder_band link_band} {
  if {[set $band] < 10.0} {
    utl::error FLW 923 [format "slice_macros: %s is %.1f um, under the 10 um that SRAM pins need" $band [set $band]]
  }
}

set x [expr {$core_left + $media_band}]
place_sram [lindex $banks 0] $x $core_top R0
place_sram [lindex $banks 1] [expr {$x + $bank_width}] $core_top MY
set channel_left [expr {$x + 2 * $bank_width}]
set x [expr {$channel_left + $bank_channel}]
place_sram [lindex $banks 2] $x $core_top R0
place_sram [lindex $banks 3] [expr {$x + $bank_width}] $core_top MY
set x [expr {$x + 2 * $bank_width + $encoder_band}]
place_sram [lindex $lines 0] $x $core_top R0
place_sram [lindex $lines 1] [expr {$x + $line_width}] $core_top MY

# global placement packs the bank channel with the logic of both pin edges, and the rows there can only be left at
# the bottom, so the channel is a soft blockage that keeps placed logic out and lets repair and hold buffers in
set channel_bottom [expr {$core_top - [height_of [lindex $banks 0]]}]
set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $units)}] \
  [expr {round($channel_bottom * $units)}] [expr {round(($channel_left + $bank_channel) * $units)}] [$core yMax]]
$blockage setSoft
