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
