# the slices are black boxes here, and OpenROAD's netlist reader takes no parameters on an instance; the top
# instantiates them without overrides, so their defaults are the hardened ones
set dump [tee -q -s result.string dump rlog_top/t:rlog_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name rlog_top/t:rlog_slice
}
