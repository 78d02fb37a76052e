if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
} else {
  set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
  set scan_free 1
}
if {$mode ni {func shift}} {
  error "rlog_slice.sdc: unknown mode $mode"
}

# clock
set period [expr {$mode eq "shift" ? 10000.0 : 909.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$mode eq "shift"} {
  # shift mode holds scan_en high, so every flop loads from its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
  # functional sign-off holds scan_en low; the flow leaves it free so that shift paths also get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# boundary drive and load
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  # The clock pin is driven by the top's clock trunk (doc/floorplan.rst, clocking), whose buffers are far stronger than
  # BUFx2; the x8 buffer is the strongest driver that the port limits allow. With BUFx2 the clock port alone took
  # 118 ps late and 84 ps early at SS, a difference that no reconvergence credit recovers (runs slice-r5, slice-x2).
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they carry 10% in both corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget_ports {direction patterns} {
  get_ports -filter "direction == $direction" $patterns
}

if {$mode eq "func"} {
  # spine link and the synchronous reset from the spine's reset pipeline
  set spine_in [budget_ports input {sp_* rst_n}]
  set spine_out [budget_ports output {sp_*}]
  set_input_delay {*}$core -max 200 $spine_in
  set_input_delay {*}$core -min 0 $spine_in
  set_output_delay {*}$core -max 300 $spine_out
  set_output_delay {*}$core -min 0 $spine_out

  # media channel, straight to the die edge
  set media_in [budget_ports input {med_*}]
  set media_out [budget_ports output {med_*}]
  set_input_delay {*}$core -max 365 $media_in
  set_input_delay {*}$core -min 0 $media_in
  set_output_delay {*}$core -max 365 $media_out
  set_output_delay {*}$core -min 0 $media_out

  # scan ports take half the period
  set half_in [budget_ports input {scan_*}]
  set half_out [budget_ports output {scan_*}]
} else {
  # every port takes half the shift period
  set half_in [budget_ports input {sp_* med_* rst_n scan_*}]
  set half_out [budget_ports output {sp_* med_* scan_*}]
}
set_input_delay {*}$core -max [expr {0.5 * $period}] $half_in
set_input_delay {*}$core -min 0 $half_in
set_output_delay {*}$core -max [expr {0.5 * $period}] $half_out
set_output_delay {*}$core -min 0 $half_out

# flow only: scan_en is left free so that repair sees the hold of shift paths, but its setup belongs to the 10 ns
# shift mode, and at the functional period repair would only buffer a static enable
if {$scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}
