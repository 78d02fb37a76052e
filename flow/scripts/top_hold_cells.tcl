# The top's hold repair may take the kit's delay cells (HOLD_DELAY_CELLS), which the platform's list of cells not to
# use bars together with every other *xp* cell. Almost every path from an input port needs 40 to 70 ps more at FF:
# the port's data counts from the reference register's early clock arrival, the capturing register's late arrival is
# some 40 ps later by the 5% derates on about 400 ps of clock path, and OpenSTA gives a reference pin's launch no
# reconvergence credit (run top-r5: 2,019 endpoints, 4,374 BUFx2 beside the write port's pins, whose nets then
# overflowed global routing). At FF, HB4xp67 gives about 38 ps for 0.10 um2, BUFx2 15 ps for 0.073 um2, so the same
# delay takes about a third of the cells. The cells are freed only while repair_timing -hold runs, so no other
# repair takes them.
if {[info commands ::top_hold_cells_repair_timing] eq ""} {
  rename ::repair_timing ::top_hold_cells_repair_timing
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      return [uplevel 1 [list ::top_hold_cells_repair_timing {*}$args]]
    }
    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    if {[llength $cells] == 0} {
      utl::error FLW 966 "top_hold_cells: no cell matches HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS))"
    }
    unset_dont_use $cells
    set code [catch {uplevel 1 [list ::top_hold_cells_repair_timing {*}$args]} result options]
    set_dont_use $cells
    return -options $options $result
  }
}
