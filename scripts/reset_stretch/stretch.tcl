yosys -import

set rtl $::env(STRETCH_RTL)
set here [file dirname [info script]]
set steps 90

# the top with every other module as a black box, apart from the reset synchronizer
set files [list $rtl/rlog_pkg.sv]
set boxes {}
foreach path [lsort [glob $rtl/*.sv]] {
  set module [file rootname [file tail $path]]
  if {$module eq "rlog_pkg"} {
    continue
  }
  lappend files $path
  if {$module ni {rlog_top reset_sync}} {
    lappend boxes --blackboxed-module $module
  }
}
read_slang {*}$files tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  --top rlog_top {*}$boxes
hierarchy -top rlog_top
yosys proc
flatten
opt_dff
opt_clean

# the core reset and everything that drives it, as a module of its own with clk and rst_n as its only inputs
select -assert-count 1 w:core_rst_n
select -set cone w:core_rst_n %ci*
delete @cone %n
expose w:core_rst_n
yosys rename rlog_top stretch
hierarchy -top stretch
select -assert-count 3 x:*
select -assert-count 1 stretch/i:clk
select -assert-count 1 stretch/i:rst_n
select -assert-count 1 stretch/o:core_rst_n

# gate-level flops, each replaced by a stand-in that sees its inputs with its own skew
techmap
opt_clean
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
setundef -zero
opt_clean
select -assert-none t:\$mem* t:\$_DLATCH*
stat
chtype -map \$_DFF_P_ stretch_dff -map \$_DFF_PN0_ stretch_dff_clear -map \$_DFF_PN1_ stretch_dff_set

read_verilog -formal -sv $here/cells.sv $here/check.sv
hierarchy -top stretch_check
yosys proc
flatten
opt_clean
chformal -lower

# every reset that starts after a pulse lasts eight edges, from any start state and skew
sat -seq $steps -set-assumes -prove-asserts -verify -show-inputs -show-public -dump_vcd $::env(STRETCH_OUT)/failure.vcd

# the constraints leave room for a reset that ends, also after a pulse with no edge inside it
sat -seq $steps -set-assumes -prove reset_ended 0 -falsify
sat -seq $steps -set-assumes -prove short_reset_ended 0 -falsify
