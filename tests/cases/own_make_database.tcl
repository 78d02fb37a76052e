set case $::env(DATABASE_CASE)
set planned {slice0 5 28 R0 slice1 5 143.68 R0 slice2 299 28 MY slice3 299 143.68 MY}
set wide {slice0 5 28 R0 slice1 5 151.68 R0 slice2 299 28 MY slice3 299 151.68 MY}

# slices: 54% of a 48.6 x 27 core, the same cells over twice the core, and most of the cells SLVT; tops: the planned
# 12 um channel and 67.2 um spine, and a 20 um channel
switch $case {
  slice_good {
    lassign {own_db_slice.v rlog_slice {0 0 52.92 31.32} {2.16 2.16 50.76 29.16} {}} netlist top die core places
  }
  slice_sparse {
    lassign {own_db_slice.v rlog_slice {0 0 70.2 44.82} {2.16 2.16 68.04 42.66} {}} netlist top die core places
  }
  slice_slvt {
    lassign {own_db_slice_slvt.v rlog_slice {0 0 52.92 31.32} {2.16 2.16 50.76 29.16} {}} netlist top die core places
  }
  top_good {
    lassign [list own_db_top.v rlog_top {0 0 531.2 252.7} {2.16 2.16 529.04 250.54} $planned] netlist top die core places
  }
  top_wide {
    lassign [list own_db_top.v rlog_top {0 0 531.2 260.7} {2.16 2.16 529.04 258.54} $wide] netlist top die core places
  }
  default {
    error "no database case $case"
  }
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef tests/cases/own_slice_abstract.lef
read_verilog $::env(SELFTEST_CASES)/$netlist
link_design $top
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y orient} $places {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
write_db $::env(SELFTEST_DIR)/$case.odb
