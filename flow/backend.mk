# timing repair at the end of placement adds buffers that join no supply net until connected
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/supply_connect.tcl

# clock tree: SLVT buffers on M5-class wires, SRAM clocks hung on the register tree, repair after the tree with the
# constraints read again
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 80 -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = flow/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export LEVEL_SDC := $(SDC_FILE)

# hold is repaired at the fast corner with room for the few ps that flat timing reads worse than a block alone
export HOLD_SLACK_MARGIN = 6

# routing and finishing; timing repair at global route is left out, because its hold repair ran at about one
# endpoint a second on 5,000 endpoints (run slice-r2), and the last misses are repaired on the routed database
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_layers.tcl
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeram.*
