set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]

# synthesized area, with the flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $units / $units}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps, port buffers, repair, hold buffers and the clock tree added 6.0% to the scan netlist's 12,491 um2 (13,243 um2
# routed, run slice-r7). Any more would leave the die over the specification's 54%.
set growth 1.06
set target $::env(SLICE_UTILIZATION)
set aspect $::env(SLICE_ASPECT)
set core_area [expr {($cell_area * $growth + $macro_area) / $target}]

# the height is a whole number of 2.16 um steps, so that rows and the M4 grid of the north-edge SRAMs agree, and the
# width a whole number of 0.432 um steps, which holds sites and the M3 and M5 grids
set height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
set width [expr {0.432 * ceil($core_area / $height / 0.432)}]

# the core sits one 2.16 um step inside the die, so that the outer rails keep their vias
set margin 2.16

# The die may not exceed the specification's limit, so a netlist that has grown since the limit was set gives up
# width and runs a little over the target utilization.
set die_limit $::env(SLICE_DIE_LIMIT)
while {($width + 2 * $margin) * ($height + 2 * $margin) > $die_limit} {
  set width [expr {$width - 0.432}]
}
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
utl::info FLW 911 [format "slice outline %.3f x %.3f um from %.0f um2 of cells and %.0f um2 of SRAM at %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area * $growth + $macro_area) / ($width * $height)}]]
