# Supply grid trial on a copy of the routed slice: the database's supply wires are removed and the grid is drawn again
# with the pitches given, for a static drop measurement only. Signal wires stay as routed, so the copy is no layout:
# its new straps may short signal wires, and only its drop figure is read. Inputs: IR_START (database),
# IR_OUT (database written), IR_M5_PITCH, IR_M6_PITCH, IR_M7_PITCH in um.
foreach var {IR_START IR_OUT IR_M5_PITCH IR_M6_PITCH IR_M7_PITCH} {
  if {![info exists ::env($var)]} {
    error "regrid: $var is not set"
  }
}
read_db $::env(IR_START)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(IR_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(IR_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(IR_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
file mkdir [file dirname $::env(IR_OUT)]
write_db $::env(IR_OUT)
