yosys -import

# Each beat register's clock gate is taken out and its clock tied to clk, because the proof has no model of the
# cell. The beat registers then load in every cycle on both sides, and the gates' enables come from filled, which is
# compared like every other register.
proc read_decoder {rtl name} {
  design -reset
  read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
  read_slang --top replay_decoder --ignore-assertions $rtl/rlog_pkg.sv $rtl/clock_gate.sv $rtl/replay_decoder.sv
  hierarchy -top replay_decoder
  delete t:ICGx1_ASAP7_75t_R
  foreach beat {0 1 2 3 4 5 6 7} {
    connect -set "\\g_beat\[$beat\].u_gate.gated_clk" clk
  }
  yosys proc
  flatten
  opt_expr
  opt_clean

  # registers and ports alone are compared, since the two may name their terms differently
  yosys rename -hide w:* x:* t:\$*dff* %x:+\[Q\] t:\$*dff* %d %u %d
  yosys rename replay_decoder $name
  design -stash $name
}

read_decoder $::env(ECO_RAW_EQUIV_GOLD) gold
read_decoder $::env(ECO_RAW_EQUIV_GATE) gate

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
