set block [ord::get_db_block]
set db [ord::get_db]

source flow/scripts/scan_lib.tcl

# scan enable net, from the port that the RTL declares
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# swap DFFHQN for SDFH (and DFFLQN for SDFL) of the same drive and threshold voltage
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
    continue
  }
  if {[synchronizer_first_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no scan flop for [$master getName]"
  }
  # swapMaster refuses a master with more pins, so the scan flop replaces the instance under its name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# flops without a scan twin must not be left behind
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $name]} {
    utl::error FLW 904 "scan_swap: [$inst getName] is $name, which has no scan twin"
  }
}

utl::info FLW 905 "scan_swap: $swapped flops swapped to scan, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  utl::info FLW 906 "scan_swap: kept $name"
}
