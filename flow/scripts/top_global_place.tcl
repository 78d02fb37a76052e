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
source flow/scripts/supply_connect.tcl
