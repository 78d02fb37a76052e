# anchored registers move again in legalization and repair
foreach inst $::anchored {
  $inst setPlacementStatus PLACED
}

# The top's chains are stitched after the final global placement, where the slice's are stitched after the
# placement without ports (flow/common.mk). Stitched before it, the chains tied each register to its neighbours of
# the placement without ports, which the final placement then kept (u_replay_spine.out_beat at a median y of 232.8 um
# without ports and 163.4 um with them, run top-r6). Stitched here they follow the placement, and the clock tree
# stage orders them again.
source flow/scripts/scan_stitch.tcl

# The placement buffered every port before the chains existed, so a scan port gets its buffer here. Without it
# scan_out[19] met the chain's last register and its logic directly in run top-r7 (signoff's port_buffers item).
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName] -> direction]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
  set port_net [odb::dbNet_create $block "scan_port_net_$buffered"]
  if {$direction eq "out"} {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 984 "top_global_place: $buffered scan ports buffered"
source flow/scripts/supply_connect.tcl
