# the top's hook ahead of global routing: its hold repair may take the delay cells (top_hold_cells.tcl), then the
# top's layer capacities and the repair after global routing (top_grt_layers.tcl)
source flow/scripts/top_hold_cells.tcl
source flow/scripts/top_grt_layers.tcl
