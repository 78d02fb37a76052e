include = "signoff/rlog_top.limits.toml"
design = "design.json"

[files]
synth = "build/rlog_top/results/asap7/rlog_top/base/1_2_yosys.v"
odb = "build/rlog_top/results/asap7/rlog_top/base/6_final.odb"
gds = "build/rlog_top/results/asap7/rlog_top/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rlog_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlog_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["med0_out_addr[0]", "med0_out_addr[1]", "med0_out_addr[34]", "med0_out_addr[35]", "med0_out_addr[36]", "med0_out_addr[37]", "med0_out_addr[38]", "med0_out_addr[39]", "med1_out_addr[0]", "med1_out_addr[1]", "med1_out_addr[34]", "med1_out_addr[35]", "med1_out_addr[36]", "med1_out_addr[37]", "med1_out_addr[38]", "med1_out_addr[39]", "med2_out_addr[0]", "med2_out_addr[1]", "med2_out_addr[34]", "med2_out_addr[35]", "med2_out_addr[36]", "med2_out_addr[37]", "med2_out_addr[38]", "med2_out_addr[39]", "med3_out_addr[0]", "med3_out_addr[1]", "med3_out_addr[34]", "med3_out_addr[35]", "med3_out_addr[36]", "med3_out_addr[37]", "med3_out_addr[38]", "med3_out_addr[39]"]
reason = "block writes are four-line aligned and LOG_BASE has 32 bits, so these address bits are tied to zero"

[[macro]]
name = "rlog_slice"
lef = "build/rlog_slice/views/rlog_slice.lef"
gds = "build/rlog_slice/results/asap7/rlog_slice/base/6_final.gds"
lib = { slow = "build/rlog_slice/views/rlog_slice_slow.lib", typical = "build/rlog_slice/views/rlog_slice_typical.lib", fast = "build/rlog_slice/views/rlog_slice_fast.lib" }
