include = "signoff/rlog_top.limits.toml"
design = "eco/design_top.json"

# the top with the raw record ECO's slice: the top's eco_raw variant (a timing ECO on the frozen top's final
# database against the ECO slice's views, make eco-raw-top), the ECO slice's layout and views, and the frozen top's
# final database that the variant starts from
[vars]
flow = "build"
variant = "eco_raw"
slice_variant = "eco_raw"
frozen_start = "build/rlog_top/results/asap7/rlog_top/eco/6_final.odb"

[files]
synth = "$flow/rlog_top/results/asap7/rlog_top/base/1_2_yosys.v"
odb = "$flow/rlog_top/results/asap7/rlog_top/$variant/6_final.odb"
gds = "$flow/rlog_top/results/asap7/rlog_top/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco_raw/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_raw/tb/models/fakeram_256x64.sv"]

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
names = ["med0_out_addr[0]", "med0_out_addr[1]", "med0_out_addr[35]", "med0_out_addr[36]", "med0_out_addr[37]", "med0_out_addr[38]", "med0_out_addr[39]", "med1_out_addr[0]", "med1_out_addr[1]", "med1_out_addr[35]", "med1_out_addr[36]", "med1_out_addr[37]", "med1_out_addr[38]", "med1_out_addr[39]", "med2_out_addr[0]", "med2_out_addr[1]", "med2_out_addr[35]", "med2_out_addr[36]", "med2_out_addr[37]", "med2_out_addr[38]", "med2_out_addr[39]", "med3_out_addr[0]", "med3_out_addr[1]", "med3_out_addr[35]", "med3_out_addr[36]", "med3_out_addr[37]", "med3_out_addr[38]", "med3_out_addr[39]"]
reason = "block writes are four-line aligned, and a line address of 4 x (LOG_BASE + index) reaches bit 34 at most (the carry of the 32-bit sum), so bits 1:0 and 39:35 are tied to zero"

[[macro]]
name = "rlog_slice"
lef = "$flow/rlog_slice/views_eco_raw/rlog_slice.lef"
gds = "$flow/rlog_slice/results/asap7/rlog_slice/$slice_variant/6_final.gds"
lib = { slow = "$flow/rlog_slice/views_eco_raw/rlog_slice_slow.lib", typical = "$flow/rlog_slice/views_eco_raw/rlog_slice_typical.lib", fast = "$flow/rlog_slice/views_eco_raw/rlog_slice_fast.lib" }

# register port: four-phase level handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "the register side's request level, taken into clk by the two flops of u_request_sync; both stages are cleared by the core's synchronous reset, the output of the eight-stage u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge_level"]
reason = "the core side's acknowledge level, taken into reg_clk by the two flops of u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
reason = "held while the request level is up, and captured into clk only under access_capture, which follows u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata", "u_register_port.core_error"]
reason = "held while the acknowledge level is up, and loaded into reg_rdata and reg_error only under request_done, which follows u_acknowledge_sync"

# resets: asserted asynchronously, released through reset_sync in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port reaches only the flops of its reset_sync (eight in u_core_reset, two in u_register_reset), which release it on their own clock"

# bumps: five source points along the own net's M9 strap under each 16 um pad, written by flow/scripts/top_bumps.tcl
# from the layout and written again whenever the outline changes
[power]
sources.VDD = [["M9", 9.360, 15.200], ["M9", 9.360, 18.400], ["M9", 9.360, 21.600], ["M9", 9.360, 24.800], ["M9", 9.360, 28.000], ["M9", 9.360, 58.400], ["M9", 9.360, 61.600], ["M9", 9.360, 64.800], ["M9", 9.360, 68.000], ["M9", 9.360, 71.200], ["M9", 9.360, 101.600], ["M9", 9.360, 104.800], ["M9", 9.360, 108.000], ["M9", 9.360, 111.200], ["M9", 9.360, 114.400], ["M9", 9.360, 144.800], ["M9", 9.360, 148.000], ["M9", 9.360, 151.200], ["M9", 9.360, 154.400], ["M9", 9.360, 157.600], ["M9", 9.360, 188.000], ["M9", 9.360, 191.200], ["M9", 9.360, 194.400], ["M9", 9.360, 197.600], ["M9", 9.360, 200.800], ["M9", 9.360, 231.200], ["M9", 9.360, 234.400], ["M9", 9.360, 237.600], ["M9", 9.360, 240.800], ["M9", 9.360, 244.000], ["M9", 9.360, 274.400], ["M9", 9.360, 277.600], ["M9", 9.360, 280.800], ["M9", 9.360, 284.000], ["M9", 9.360, 287.200], ["M9", 52.560, 15.200], ["M9", 52.560, 18.400], ["M9", 52.560, 21.600], ["M9", 52.560, 24.800], ["M9", 52.560, 28.000], ["M9", 52.560, 58.400], ["M9", 52.560, 61.600], ["M9", 52.560, 64.800], ["M9", 52.560, 68.000], ["M9", 52.560, 71.200], ["M9", 52.560, 101.600], ["M9", 52.560, 104.800], ["M9", 52.560, 108.000], ["M9", 52.560, 111.200], ["M9", 52.560, 114.400], ["M9", 52.560, 144.800], ["M9", 52.560, 148.000], ["M9", 52.560, 151.200], ["M9", 52.560, 154.400], ["M9", 52.560, 157.600], ["M9", 52.560, 188.000], ["M9", 52.560, 191.200], ["M9", 52.560, 194.400], ["M9", 52.560, 197.600], ["M9", 52.560, 200.800], ["M9", 52.560, 231.200], ["M9", 52.560, 234.400], ["M9", 52.560, 237.600], ["M9", 52.560, 240.800], ["M9", 52.560, 244.000], ["M9", 52.560, 274.400], ["M9", 52.560, 277.600], ["M9", 52.560, 280.800], ["M9", 52.560, 284.000], ["M9", 52.560, 287.200], ["M9", 95.760, 15.200], ["M9", 95.760, 18.400], ["M9", 95.760, 21.600], ["M9", 95.760, 24.800], ["M9", 95.760, 28.000], ["M9", 95.760, 58.400], ["M9", 95.760, 61.600], ["M9", 95.760, 64.800], ["M9", 95.760, 68.000], ["M9", 95.760, 71.200], ["M9", 95.760, 101.600], ["M9", 95.760, 104.800], ["M9", 95.760, 108.000], ["M9", 95.760, 111.200], ["M9", 95.760, 114.400], ["M9", 95.760, 144.800], ["M9", 95.760, 148.000], ["M9", 95.760, 151.200], ["M9", 95.760, 154.400], ["M9", 95.760, 157.600], ["M9", 95.760, 188.000], ["M9", 95.760, 191.200], ["M9", 95.760, 194.400], ["M9", 95.760, 197.600], ["M9", 95.760, 200.800], ["M9", 95.760, 231.200], ["M9", 95.760, 234.400], ["M9", 95.760, 237.600], ["M9", 95.760, 240.800], ["M9", 95.760, 244.000], ["M9", 95.760, 274.400], ["M9", 95.760, 277.600], ["M9", 95.760, 280.800], ["M9", 95.760, 284.000], ["M9", 95.760, 287.200], ["M9", 138.960, 15.200], ["M9", 138.960, 18.400], ["M9", 138.960, 21.600], ["M9", 138.960, 24.800], ["M9", 138.960, 28.000], ["M9", 138.960, 58.400], ["M9", 138.960, 61.600], ["M9", 138.960, 64.800], ["M9", 138.960, 68.000], ["M9", 138.960, 71.200], ["M9", 138.960, 101.600], ["M9", 138.960, 104.800], ["M9", 138.960, 108.000], ["M9", 138.960, 111.200], ["M9", 138.960, 114.400], ["M9", 138.960, 144.800], ["M9", 138.960, 148.000], ["M9", 138.960, 151.200], ["M9", 138.960, 154.400], ["M9", 138.960, 157.600], ["M9", 138.960, 188.000], ["M9", 138.960, 191.200], ["M9", 138.960, 194.400], ["M9", 138.960, 197.600], ["M9", 138.960, 200.800], ["M9", 138.960, 231.200], ["M9", 138.960, 234.400], ["M9", 138.960, 237.600], ["M9", 138.960, 240.800], ["M9", 138.960, 244.000], ["M9", 138.960, 274.400], ["M9", 138.960, 277.600], ["M9", 138.960, 280.800], ["M9", 138.960, 284.000], ["M9", 138.960, 287.200], ["M9", 182.160, 15.200], ["M9", 182.160, 18.400], ["M9", 182.160, 21.600], ["M9", 182.160, 24.800], ["M9", 182.160, 28.000], ["M9", 182.160, 58.400], ["M9", 182.160, 61.600], ["M9", 182.160, 64.800], ["M9", 182.160, 68.000], ["M9", 182.160, 71.200], ["M9", 182.160, 101.600], ["M9", 182.160, 104.800], ["M9", 182.160, 108.000], ["M9", 182.160, 111.200], ["M9", 182.160, 114.400], ["M9", 182.160, 144.800], ["M9", 182.160, 148.000], ["M9", 182.160, 151.200], ["M9", 182.160, 154.400], ["M9", 182.160, 157.600], ["M9", 182.160, 188.000], ["M9", 182.160, 191.200], ["M9", 182.160, 194.400], ["M9", 182.160, 197.600], ["M9", 182.160, 200.800], ["M9", 182.160, 231.200], ["M9", 182.160, 234.400], ["M9", 182.160, 237.600], ["M9", 182.160, 240.800], ["M9", 182.160, 244.000], ["M9", 182.160, 274.400], ["M9", 182.160, 277.600], ["M9", 182.160, 280.800], ["M9", 182.160, 284.000], ["M9", 182.160, 287.200], ["M9", 225.360, 15.200], ["M9", 225.360, 18.400], ["M9", 225.360, 21.600], ["M9", 225.360, 24.800], ["M9", 225.360, 28.000], ["M9", 225.360, 58.400], ["M9", 225.360, 61.600], ["M9", 225.360, 64.800], ["M9", 225.360, 68.000], ["M9", 225.360, 71.200], ["M9", 225.360, 101.600], ["M9", 225.360, 104.800], ["M9", 225.360, 108.000], ["M9", 225.360, 111.200], ["M9", 225.360, 114.400], ["M9", 225.360, 144.800], ["M9", 225.360, 148.000], ["M9", 225.360, 151.200], ["M9", 225.360, 154.400], ["M9", 225.360, 157.600], ["M9", 225.360, 188.000], ["M9", 225.360, 191.200], ["M9", 225.360, 194.400], ["M9", 225.360, 197.600], ["M9", 225.360, 200.800], ["M9", 225.360, 231.200], ["M9", 225.360, 234.400], ["M9", 225.360, 237.600], ["M9", 225.360, 240.800], ["M9", 225.360, 244.000], ["M9", 225.360, 274.400], ["M9", 225.360, 277.600], ["M9", 225.360, 280.800], ["M9", 225.360, 284.000], ["M9", 225.360, 287.200], ["M9", 268.560, 15.200], ["M9", 268.560, 18.400], ["M9", 268.560, 21.600], ["M9", 268.560, 24.800], ["M9", 268.560, 28.000], ["M9", 268.560, 58.400], ["M9", 268.560, 61.600], ["M9", 268.560, 64.800], ["M9", 268.560, 68.000], ["M9", 268.560, 71.200], ["M9", 268.560, 101.600], ["M9", 268.560, 104.800], ["M9", 268.560, 108.000], ["M9", 268.560, 111.200], ["M9", 268.560, 114.400], ["M9", 268.560, 144.800], ["M9", 268.560, 148.000], ["M9", 268.560, 151.200], ["M9", 268.560, 154.400], ["M9", 268.560, 157.600], ["M9", 268.560, 188.000], ["M9", 268.560, 191.200], ["M9", 268.560, 194.400], ["M9", 268.560, 197.600], ["M9", 268.560, 200.800], ["M9", 268.560, 231.200], ["M9", 268.560, 234.400], ["M9", 268.560, 237.600], ["M9", 268.560, 240.800], ["M9", 268.560, 244.000], ["M9", 268.560, 274.400], ["M9", 268.560, 277.600], ["M9", 268.560, 280.800], ["M9", 268.560, 284.000], ["M9", 268.560, 287.200], ["M9", 311.760, 15.200], ["M9", 311.760, 18.400], ["M9", 311.760, 21.600], ["M9", 311.760, 24.800], ["M9", 311.760, 28.000], ["M9", 311.760, 58.400], ["M9", 311.760, 61.600], ["M9", 311.760, 64.800], ["M9", 311.760, 68.000], ["M9", 311.760, 71.200], ["M9", 311.760, 101.600], ["M9", 311.760, 104.800], ["M9", 311.760, 108.000], ["M9", 311.760, 111.200], ["M9", 311.760, 114.400], ["M9", 311.760, 144.800], ["M9", 311.760, 148.000], ["M9", 311.760, 151.200], ["M9", 311.760, 154.400], ["M9", 311.760, 157.600], ["M9", 311.760, 188.000], ["M9", 311.760, 191.200], ["M9", 311.760, 194.400], ["M9", 311.760, 197.600], ["M9", 311.760, 200.800], ["M9", 311.760, 231.200], ["M9", 311.760, 234.400], ["M9", 311.760, 237.600], ["M9", 311.760, 240.800], ["M9", 311.760, 244.000], ["M9", 311.760, 274.400], ["M9", 311.760, 277.600], ["M9", 311.760, 280.800], ["M9", 311.760, 284.000], ["M9", 311.760, 287.200], ["M9", 354.960, 15.200], ["M9", 354.960, 18.400], ["M9", 354.960, 21.600], ["M9", 354.960, 24.800], ["M9", 354.960, 28.000], ["M9", 354.960, 58.400], ["M9", 354.960, 61.600], ["M9", 354.960, 64.800], ["M9", 354.960, 68.000], ["M9", 354.960, 71.200], ["M9", 354.960, 101.600], ["M9", 354.960, 104.800], ["M9", 354.960, 108.000], ["M9", 354.960, 111.200], ["M9", 354.960, 114.400], ["M9", 354.960, 144.800], ["M9", 354.960, 148.000], ["M9", 354.960, 151.200], ["M9", 354.960, 154.400], ["M9", 354.960, 157.600], ["M9", 354.960, 188.000], ["M9", 354.960, 191.200], ["M9", 354.960, 194.400], ["M9", 354.960, 197.600], ["M9", 354.960, 200.800], ["M9", 354.960, 231.200], ["M9", 354.960, 234.400], ["M9", 354.960, 237.600], ["M9", 354.960, 240.800], ["M9", 354.960, 244.000], ["M9", 354.960, 274.400], ["M9", 354.960, 277.600], ["M9", 354.960, 280.800], ["M9", 354.960, 284.000], ["M9", 354.960, 287.200], ["M9", 398.160, 15.200], ["M9", 398.160, 18.400], ["M9", 398.160, 21.600], ["M9", 398.160, 24.800], ["M9", 398.160, 28.000], ["M9", 398.160, 58.400], ["M9", 398.160, 61.600], ["M9", 398.160, 64.800], ["M9", 398.160, 68.000], ["M9", 398.160, 71.200], ["M9", 398.160, 101.600], ["M9", 398.160, 104.800], ["M9", 398.160, 108.000], ["M9", 398.160, 111.200], ["M9", 398.160, 114.400], ["M9", 398.160, 144.800], ["M9", 398.160, 148.000], ["M9", 398.160, 151.200], ["M9", 398.160, 154.400], ["M9", 398.160, 157.600], ["M9", 398.160, 188.000], ["M9", 398.160, 191.200], ["M9", 398.160, 194.400], ["M9", 398.160, 197.600], ["M9", 398.160, 200.800], ["M9", 398.160, 231.200], ["M9", 398.160, 234.400], ["M9", 398.160, 237.600], ["M9", 398.160, 240.800], ["M9", 398.160, 244.000], ["M9", 398.160, 274.400], ["M9", 398.160, 277.600], ["M9", 398.160, 280.800], ["M9", 398.160, 284.000], ["M9", 398.160, 287.200], ["M9", 441.360, 15.200], ["M9", 441.360, 18.400], ["M9", 441.360, 21.600], ["M9", 441.360, 24.800], ["M9", 441.360, 28.000], ["M9", 441.360, 58.400], ["M9", 441.360, 61.600], ["M9", 441.360, 64.800], ["M9", 441.360, 68.000], ["M9", 441.360, 71.200], ["M9", 441.360, 101.600], ["M9", 441.360, 104.800], ["M9", 441.360, 108.000], ["M9", 441.360, 111.200], ["M9", 441.360, 114.400], ["M9", 441.360, 144.800], ["M9", 441.360, 148.000], ["M9", 441.360, 151.200], ["M9", 441.360, 154.400], ["M9", 441.360, 157.600], ["M9", 441.360, 188.000], ["M9", 441.360, 191.200], ["M9", 441.360, 194.400], ["M9", 441.360, 197.600], ["M9", 441.360, 200.800], ["M9", 441.360, 231.200], ["M9", 441.360, 234.400], ["M9", 441.360, 237.600], ["M9", 441.360, 240.800], ["M9", 441.360, 244.000], ["M9", 441.360, 274.400], ["M9", 441.360, 277.600], ["M9", 441.360, 280.800], ["M9", 441.360, 284.000], ["M9", 441.360, 287.200], ["M9", 484.560, 15.200], ["M9", 484.560, 18.400], ["M9", 484.560, 21.600], ["M9", 484.560, 24.800], ["M9", 484.560, 28.000], ["M9", 484.560, 58.400], ["M9", 484.560, 61.600], ["M9", 484.560, 64.800], ["M9", 484.560, 68.000], ["M9", 484.560, 71.200], ["M9", 484.560, 101.600], ["M9", 484.560, 104.800], ["M9", 484.560, 108.000], ["M9", 484.560, 111.200], ["M9", 484.560, 114.400], ["M9", 484.560, 144.800], ["M9", 484.560, 148.000], ["M9", 484.560, 151.200], ["M9", 484.560, 154.400], ["M9", 484.560, 157.600], ["M9", 484.560, 188.000], ["M9", 484.560, 191.200], ["M9", 484.560, 194.400], ["M9", 484.560, 197.600], ["M9", 484.560, 200.800], ["M9", 484.560, 231.200], ["M9", 484.560, 234.400], ["M9", 484.560, 237.600], ["M9", 484.560, 240.800], ["M9", 484.560, 244.000], ["M9", 484.560, 274.400], ["M9", 484.560, 277.600], ["M9", 484.560, 280.800], ["M9", 484.560, 284.000], ["M9", 484.560, 287.200], ["M9", 527.760, 15.200], ["M9", 527.760, 18.400], ["M9", 527.760, 21.600], ["M9", 527.760, 24.800], ["M9", 527.760, 28.000], ["M9", 527.760, 58.400], ["M9", 527.760, 61.600], ["M9", 527.760, 64.800], ["M9", 527.760, 68.000], ["M9", 527.760, 71.200], ["M9", 527.760, 101.600], ["M9", 527.760, 104.800], ["M9", 527.760, 108.000], ["M9", 527.760, 111.200], ["M9", 527.760, 114.400], ["M9", 527.760, 144.800], ["M9", 527.760, 148.000], ["M9", 527.760, 151.200], ["M9", 527.760, 154.400], ["M9", 527.760, 157.600], ["M9", 527.760, 188.000], ["M9", 527.760, 191.200], ["M9", 527.760, 194.400], ["M9", 527.760, 197.600], ["M9", 527.760, 200.800], ["M9", 527.760, 231.200], ["M9", 527.760, 234.400], ["M9", 527.760, 237.600], ["M9", 527.760, 240.800], ["M9", 527.760, 244.000], ["M9", 527.760, 274.400], ["M9", 527.760, 277.600], ["M9", 527.760, 280.800], ["M9", 527.760, 284.000], ["M9", 527.760, 287.200], ["M9", 570.960, 15.200], ["M9", 570.960, 18.400], ["M9", 570.960, 21.600], ["M9", 570.960, 24.800], ["M9", 570.960, 28.000], ["M9", 570.960, 58.400], ["M9", 570.960, 61.600], ["M9", 570.960, 64.800], ["M9", 570.960, 68.000], ["M9", 570.960, 71.200], ["M9", 570.960, 101.600], ["M9", 570.960, 104.800], ["M9", 570.960, 108.000], ["M9", 570.960, 111.200], ["M9", 570.960, 114.400], ["M9", 570.960, 144.800], ["M9", 570.960, 148.000], ["M9", 570.960, 151.200], ["M9", 570.960, 154.400], ["M9", 570.960, 157.600], ["M9", 570.960, 188.000], ["M9", 570.960, 191.200], ["M9", 570.960, 194.400], ["M9", 570.960, 197.600], ["M9", 570.960, 200.800], ["M9", 570.960, 231.200], ["M9", 570.960, 234.400], ["M9", 570.960, 237.600], ["M9", 570.960, 240.800], ["M9", 570.960, 244.000], ["M9", 570.960, 274.400], ["M9", 570.960, 277.600], ["M9", 570.960, 280.800], ["M9", 570.960, 284.000], ["M9", 570.960, 287.200], ["M9", 614.160, 15.200], ["M9", 614.160, 18.400], ["M9", 614.160, 21.600], ["M9", 614.160, 24.800], ["M9", 614.160, 28.000], ["M9", 614.160, 58.400], ["M9", 614.160, 61.600], ["M9", 614.160, 64.800], ["M9", 614.160, 68.000], ["M9", 614.160, 71.200], ["M9", 614.160, 101.600], ["M9", 614.160, 104.800], ["M9", 614.160, 108.000], ["M9", 614.160, 111.200], ["M9", 614.160, 114.400], ["M9", 614.160, 144.800], ["M9", 614.160, 148.000], ["M9", 614.160, 151.200], ["M9", 614.160, 154.400], ["M9", 614.160, 157.600], ["M9", 614.160, 188.000], ["M9", 614.160, 191.200], ["M9", 614.160, 194.400], ["M9", 614.160, 197.600], ["M9", 614.160, 200.800], ["M9", 614.160, 231.200], ["M9", 614.160, 234.400], ["M9", 614.160, 237.600], ["M9", 614.160, 240.800], ["M9", 614.160, 244.000], ["M9", 614.160, 274.400], ["M9", 614.160, 277.600], ["M9", 614.160, 280.800], ["M9", 614.160, 284.000], ["M9", 614.160, 287.200]]
sources.VSS = [["M9", 27.760, 36.800], ["M9", 27.760, 40.000], ["M9", 27.760, 43.200], ["M9", 27.760, 46.400], ["M9", 27.760, 49.600], ["M9", 27.760, 80.000], ["M9", 27.760, 83.200], ["M9", 27.760, 86.400], ["M9", 27.760, 89.600], ["M9", 27.760, 92.800], ["M9", 27.760, 123.200], ["M9", 27.760, 126.400], ["M9", 27.760, 129.600], ["M9", 27.760, 132.800], ["M9", 27.760, 136.000], ["M9", 27.760, 166.400], ["M9", 27.760, 169.600], ["M9", 27.760, 172.800], ["M9", 27.760, 176.000], ["M9", 27.760, 179.200], ["M9", 27.760, 209.600], ["M9", 27.760, 212.800], ["M9", 27.760, 216.000], ["M9", 27.760, 219.200], ["M9", 27.760, 222.400], ["M9", 27.760, 252.800], ["M9", 27.760, 256.000], ["M9", 27.760, 259.200], ["M9", 27.760, 262.400], ["M9", 27.760, 265.600], ["M9", 27.760, 296.000], ["M9", 27.760, 299.200], ["M9", 27.760, 302.400], ["M9", 27.760, 305.600], ["M9", 27.760, 308.800], ["M9", 70.960, 36.800], ["M9", 70.960, 40.000], ["M9", 70.960, 43.200], ["M9", 70.960, 46.400], ["M9", 70.960, 49.600], ["M9", 70.960, 80.000], ["M9", 70.960, 83.200], ["M9", 70.960, 86.400], ["M9", 70.960, 89.600], ["M9", 70.960, 92.800], ["M9", 70.960, 123.200], ["M9", 70.960, 126.400], ["M9", 70.960, 129.600], ["M9", 70.960, 132.800], ["M9", 70.960, 136.000], ["M9", 70.960, 166.400], ["M9", 70.960, 169.600], ["M9", 70.960, 172.800], ["M9", 70.960, 176.000], ["M9", 70.960, 179.200], ["M9", 70.960, 209.600], ["M9", 70.960, 212.800], ["M9", 70.960, 216.000], ["M9", 70.960, 219.200], ["M9", 70.960, 222.400], ["M9", 70.960, 252.800], ["M9", 70.960, 256.000], ["M9", 70.960, 259.200], ["M9", 70.960, 262.400], ["M9", 70.960, 265.600], ["M9", 70.960, 296.000], ["M9", 70.960, 299.200], ["M9", 70.960, 302.400], ["M9", 70.960, 305.600], ["M9", 70.960, 308.800], ["M9", 114.160, 36.800], ["M9", 114.160, 40.000], ["M9", 114.160, 43.200], ["M9", 114.160, 46.400], ["M9", 114.160, 49.600], ["M9", 114.160, 80.000], ["M9", 114.160, 83.200], ["M9", 114.160, 86.400], ["M9", 114.160, 89.600], ["M9", 114.160, 92.800], ["M9", 114.160, 123.200], ["M9", 114.160, 126.400], ["M9", 114.160, 129.600], ["M9", 114.160, 132.800], ["M9", 114.160, 136.000], ["M9", 114.160, 166.400], ["M9", 114.160, 169.600], ["M9", 114.160, 172.800], ["M9", 114.160, 176.000], ["M9", 114.160, 179.200], ["M9", 114.160, 209.600], ["M9", 114.160, 212.800], ["M9", 114.160, 216.000], ["M9", 114.160, 219.200], ["M9", 114.160, 222.400], ["M9", 114.160, 252.800], ["M9", 114.160, 256.000], ["M9", 114.160, 259.200], ["M9", 114.160, 262.400], ["M9", 114.160, 265.600], ["M9", 114.160, 296.000], ["M9", 114.160, 299.200], ["M9", 114.160, 302.400], ["M9", 114.160, 305.600], ["M9", 114.160, 308.800], ["M9", 157.360, 36.800], ["M9", 157.360, 40.000], ["M9", 157.360, 43.200], ["M9", 157.360, 46.400], ["M9", 157.360, 49.600], ["M9", 157.360, 80.000], ["M9", 157.360, 83.200], ["M9", 157.360, 86.400], ["M9", 157.360, 89.600], ["M9", 157.360, 92.800], ["M9", 157.360, 123.200], ["M9", 157.360, 126.400], ["M9", 157.360, 129.600], ["M9", 157.360, 132.800], ["M9", 157.360, 136.000], ["M9", 157.360, 166.400], ["M9", 157.360, 169.600], ["M9", 157.360, 172.800], ["M9", 157.360, 176.000], ["M9", 157.360, 179.200], ["M9", 157.360, 209.600], ["M9", 157.360, 212.800], ["M9", 157.360, 216.000], ["M9", 157.360, 219.200], ["M9", 157.360, 222.400], ["M9", 157.360, 252.800], ["M9", 157.360, 256.000], ["M9", 157.360, 259.200], ["M9", 157.360, 262.400], ["M9", 157.360, 265.600], ["M9", 157.360, 296.000], ["M9", 157.360, 299.200], ["M9", 157.360, 302.400], ["M9", 157.360, 305.600], ["M9", 157.360, 308.800], ["M9", 200.560, 36.800], ["M9", 200.560, 40.000], ["M9", 200.560, 43.200], ["M9", 200.560, 46.400], ["M9", 200.560, 49.600], ["M9", 200.560, 80.000], ["M9", 200.560, 83.200], ["M9", 200.560, 86.400], ["M9", 200.560, 89.600], ["M9", 200.560, 92.800], ["M9", 200.560, 123.200], ["M9", 200.560, 126.400], ["M9", 200.560, 129.600], ["M9", 200.560, 132.800], ["M9", 200.560, 136.000], ["M9", 200.560, 166.400], ["M9", 200.560, 169.600], ["M9", 200.560, 172.800], ["M9", 200.560, 176.000], ["M9", 200.560, 179.200], ["M9", 200.560, 209.600], ["M9", 200.560, 212.800], ["M9", 200.560, 216.000], ["M9", 200.560, 219.200], ["M9", 200.560, 222.400], ["M9", 200.560, 252.800], ["M9", 200.560, 256.000], ["M9", 200.560, 259.200], ["M9", 200.560, 262.400], ["M9", 200.560, 265.600], ["M9", 200.560, 296.000], ["M9", 200.560, 299.200], ["M9", 200.560, 302.400], ["M9", 200.560, 305.600], ["M9", 200.560, 308.800], ["M9", 243.760, 36.800], ["M9", 243.760, 40.000], ["M9", 243.760, 43.200], ["M9", 243.760, 46.400], ["M9", 243.760, 49.600], ["M9", 243.760, 80.000], ["M9", 243.760, 83.200], ["M9", 243.760, 86.400], ["M9", 243.760, 89.600], ["M9", 243.760, 92.800], ["M9", 243.760, 123.200], ["M9", 243.760, 126.400], ["M9", 243.760, 129.600], ["M9", 243.760, 132.800], ["M9", 243.760, 136.000], ["M9", 243.760, 166.400], ["M9", 243.760, 169.600], ["M9", 243.760, 172.800], ["M9", 243.760, 176.000], ["M9", 243.760, 179.200], ["M9", 243.760, 209.600], ["M9", 243.760, 212.800], ["M9", 243.760, 216.000], ["M9", 243.760, 219.200], ["M9", 243.760, 222.400], ["M9", 243.760, 252.800], ["M9", 243.760, 256.000], ["M9", 243.760, 259.200], ["M9", 243.760, 262.400], ["M9", 243.760, 265.600], ["M9", 243.760, 296.000], ["M9", 243.760, 299.200], ["M9", 243.760, 302.400], ["M9", 243.760, 305.600], ["M9", 243.760, 308.800], ["M9", 286.960, 36.800], ["M9", 286.960, 40.000], ["M9", 286.960, 43.200], ["M9", 286.960, 46.400], ["M9", 286.960, 49.600], ["M9", 286.960, 80.000], ["M9", 286.960, 83.200], ["M9", 286.960, 86.400], ["M9", 286.960, 89.600], ["M9", 286.960, 92.800], ["M9", 286.960, 123.200], ["M9", 286.960, 126.400], ["M9", 286.960, 129.600], ["M9", 286.960, 132.800], ["M9", 286.960, 136.000], ["M9", 286.960, 166.400], ["M9", 286.960, 169.600], ["M9", 286.960, 172.800], ["M9", 286.960, 176.000], ["M9", 286.960, 179.200], ["M9", 286.960, 209.600], ["M9", 286.960, 212.800], ["M9", 286.960, 216.000], ["M9", 286.960, 219.200], ["M9", 286.960, 222.400], ["M9", 286.960, 252.800], ["M9", 286.960, 256.000], ["M9", 286.960, 259.200], ["M9", 286.960, 262.400], ["M9", 286.960, 265.600], ["M9", 286.960, 296.000], ["M9", 286.960, 299.200], ["M9", 286.960, 302.400], ["M9", 286.960, 305.600], ["M9", 286.960, 308.800], ["M9", 330.160, 36.800], ["M9", 330.160, 40.000], ["M9", 330.160, 43.200], ["M9", 330.160, 46.400], ["M9", 330.160, 49.600], ["M9", 330.160, 80.000], ["M9", 330.160, 83.200], ["M9", 330.160, 86.400], ["M9", 330.160, 89.600], ["M9", 330.160, 92.800], ["M9", 330.160, 123.200], ["M9", 330.160, 126.400], ["M9", 330.160, 129.600], ["M9", 330.160, 132.800], ["M9", 330.160, 136.000], ["M9", 330.160, 166.400], ["M9", 330.160, 169.600], ["M9", 330.160, 172.800], ["M9", 330.160, 176.000], ["M9", 330.160, 179.200], ["M9", 330.160, 209.600], ["M9", 330.160, 212.800], ["M9", 330.160, 216.000], ["M9", 330.160, 219.200], ["M9", 330.160, 222.400], ["M9", 330.160, 252.800], ["M9", 330.160, 256.000], ["M9", 330.160, 259.200], ["M9", 330.160, 262.400], ["M9", 330.160, 265.600], ["M9", 330.160, 296.000], ["M9", 330.160, 299.200], ["M9", 330.160, 302.400], ["M9", 330.160, 305.600], ["M9", 330.160, 308.800], ["M9", 373.360, 36.800], ["M9", 373.360, 40.000], ["M9", 373.360, 43.200], ["M9", 373.360, 46.400], ["M9", 373.360, 49.600], ["M9", 373.360, 80.000], ["M9", 373.360, 83.200], ["M9", 373.360, 86.400], ["M9", 373.360, 89.600], ["M9", 373.360, 92.800], ["M9", 373.360, 123.200], ["M9", 373.360, 126.400], ["M9", 373.360, 129.600], ["M9", 373.360, 132.800], ["M9", 373.360, 136.000], ["M9", 373.360, 166.400], ["M9", 373.360, 169.600], ["M9", 373.360, 172.800], ["M9", 373.360, 176.000], ["M9", 373.360, 179.200], ["M9", 373.360, 209.600], ["M9", 373.360, 212.800], ["M9", 373.360, 216.000], ["M9", 373.360, 219.200], ["M9", 373.360, 222.400], ["M9", 373.360, 252.800], ["M9", 373.360, 256.000], ["M9", 373.360, 259.200], ["M9", 373.360, 262.400], ["M9", 373.360, 265.600], ["M9", 373.360, 296.000], ["M9", 373.360, 299.200], ["M9", 373.360, 302.400], ["M9", 373.360, 305.600], ["M9", 373.360, 308.800], ["M9", 416.560, 36.800], ["M9", 416.560, 40.000], ["M9", 416.560, 43.200], ["M9", 416.560, 46.400], ["M9", 416.560, 49.600], ["M9", 416.560, 80.000], ["M9", 416.560, 83.200], ["M9", 416.560, 86.400], ["M9", 416.560, 89.600], ["M9", 416.560, 92.800], ["M9", 416.560, 123.200], ["M9", 416.560, 126.400], ["M9", 416.560, 129.600], ["M9", 416.560, 132.800], ["M9", 416.560, 136.000], ["M9", 416.560, 166.400], ["M9", 416.560, 169.600], ["M9", 416.560, 172.800], ["M9", 416.560, 176.000], ["M9", 416.560, 179.200], ["M9", 416.560, 209.600], ["M9", 416.560, 212.800], ["M9", 416.560, 216.000], ["M9", 416.560, 219.200], ["M9", 416.560, 222.400], ["M9", 416.560, 252.800], ["M9", 416.560, 256.000], ["M9", 416.560, 259.200], ["M9", 416.560, 262.400], ["M9", 416.560, 265.600], ["M9", 416.560, 296.000], ["M9", 416.560, 299.200], ["M9", 416.560, 302.400], ["M9", 416.560, 305.600], ["M9", 416.560, 308.800], ["M9", 459.760, 36.800], ["M9", 459.760, 40.000], ["M9", 459.760, 43.200], ["M9", 459.760, 46.400], ["M9", 459.760, 49.600], ["M9", 459.760, 80.000], ["M9", 459.760, 83.200], ["M9", 459.760, 86.400], ["M9", 459.760, 89.600], ["M9", 459.760, 92.800], ["M9", 459.760, 123.200], ["M9", 459.760, 126.400], ["M9", 459.760, 129.600], ["M9", 459.760, 132.800], ["M9", 459.760, 136.000], ["M9", 459.760, 166.400], ["M9", 459.760, 169.600], ["M9", 459.760, 172.800], ["M9", 459.760, 176.000], ["M9", 459.760, 179.200], ["M9", 459.760, 209.600], ["M9", 459.760, 212.800], ["M9", 459.760, 216.000], ["M9", 459.760, 219.200], ["M9", 459.760, 222.400], ["M9", 459.760, 252.800], ["M9", 459.760, 256.000], ["M9", 459.760, 259.200], ["M9", 459.760, 262.400], ["M9", 459.760, 265.600], ["M9", 459.760, 296.000], ["M9", 459.760, 299.200], ["M9", 459.760, 302.400], ["M9", 459.760, 305.600], ["M9", 459.760, 308.800], ["M9", 502.960, 36.800], ["M9", 502.960, 40.000], ["M9", 502.960, 43.200], ["M9", 502.960, 46.400], ["M9", 502.960, 49.600], ["M9", 502.960, 80.000], ["M9", 502.960, 83.200], ["M9", 502.960, 86.400], ["M9", 502.960, 89.600], ["M9", 502.960, 92.800], ["M9", 502.960, 123.200], ["M9", 502.960, 126.400], ["M9", 502.960, 129.600], ["M9", 502.960, 132.800], ["M9", 502.960, 136.000], ["M9", 502.960, 166.400], ["M9", 502.960, 169.600], ["M9", 502.960, 172.800], ["M9", 502.960, 176.000], ["M9", 502.960, 179.200], ["M9", 502.960, 209.600], ["M9", 502.960, 212.800], ["M9", 502.960, 216.000], ["M9", 502.960, 219.200], ["M9", 502.960, 222.400], ["M9", 502.960, 252.800], ["M9", 502.960, 256.000], ["M9", 502.960, 259.200], ["M9", 502.960, 262.400], ["M9", 502.960, 265.600], ["M9", 502.960, 296.000], ["M9", 502.960, 299.200], ["M9", 502.960, 302.400], ["M9", 502.960, 305.600], ["M9", 502.960, 308.800], ["M9", 546.160, 36.800], ["M9", 546.160, 40.000], ["M9", 546.160, 43.200], ["M9", 546.160, 46.400], ["M9", 546.160, 49.600], ["M9", 546.160, 80.000], ["M9", 546.160, 83.200], ["M9", 546.160, 86.400], ["M9", 546.160, 89.600], ["M9", 546.160, 92.800], ["M9", 546.160, 123.200], ["M9", 546.160, 126.400], ["M9", 546.160, 129.600], ["M9", 546.160, 132.800], ["M9", 546.160, 136.000], ["M9", 546.160, 166.400], ["M9", 546.160, 169.600], ["M9", 546.160, 172.800], ["M9", 546.160, 176.000], ["M9", 546.160, 179.200], ["M9", 546.160, 209.600], ["M9", 546.160, 212.800], ["M9", 546.160, 216.000], ["M9", 546.160, 219.200], ["M9", 546.160, 222.400], ["M9", 546.160, 252.800], ["M9", 546.160, 256.000], ["M9", 546.160, 259.200], ["M9", 546.160, 262.400], ["M9", 546.160, 265.600], ["M9", 546.160, 296.000], ["M9", 546.160, 299.200], ["M9", 546.160, 302.400], ["M9", 546.160, 305.600], ["M9", 546.160, 308.800], ["M9", 589.360, 36.800], ["M9", 589.360, 40.000], ["M9", 589.360, 43.200], ["M9", 589.360, 46.400], ["M9", 589.360, 49.600], ["M9", 589.360, 80.000], ["M9", 589.360, 83.200], ["M9", 589.360, 86.400], ["M9", 589.360, 89.600], ["M9", 589.360, 92.800], ["M9", 589.360, 123.200], ["M9", 589.360, 126.400], ["M9", 589.360, 129.600], ["M9", 589.360, 132.800], ["M9", 589.360, 136.000], ["M9", 589.360, 166.400], ["M9", 589.360, 169.600], ["M9", 589.360, 172.800], ["M9", 589.360, 176.000], ["M9", 589.360, 179.200], ["M9", 589.360, 209.600], ["M9", 589.360, 212.800], ["M9", 589.360, 216.000], ["M9", 589.360, 219.200], ["M9", 589.360, 222.400], ["M9", 589.360, 252.800], ["M9", 589.360, 256.000], ["M9", 589.360, 259.200], ["M9", 589.360, 262.400], ["M9", 589.360, 265.600], ["M9", 589.360, 296.000], ["M9", 589.360, 299.200], ["M9", 589.360, 302.400], ["M9", 589.360, 305.600], ["M9", 589.360, 308.800], ["M9", 632.560, 36.800], ["M9", 632.560, 40.000], ["M9", 632.560, 43.200], ["M9", 632.560, 46.400], ["M9", 632.560, 49.600], ["M9", 632.560, 80.000], ["M9", 632.560, 83.200], ["M9", 632.560, 86.400], ["M9", 632.560, 89.600], ["M9", 632.560, 92.800], ["M9", 632.560, 123.200], ["M9", 632.560, 126.400], ["M9", 632.560, 129.600], ["M9", 632.560, 132.800], ["M9", 632.560, 136.000], ["M9", 632.560, 166.400], ["M9", 632.560, 169.600], ["M9", 632.560, 172.800], ["M9", 632.560, 176.000], ["M9", 632.560, 179.200], ["M9", 632.560, 209.600], ["M9", 632.560, 212.800], ["M9", 632.560, 216.000], ["M9", 632.560, 219.200], ["M9", 632.560, 222.400], ["M9", 632.560, 252.800], ["M9", 632.560, 256.000], ["M9", 632.560, 259.200], ["M9", 632.560, 262.400], ["M9", 632.560, 265.600], ["M9", 632.560, 296.000], ["M9", 632.560, 299.200], ["M9", 632.560, 302.400], ["M9", 632.560, 305.600], ["M9", 632.560, 308.800]]

[frozen]
start = "$frozen_start"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the slices' raw record change needs no change of the top's logic, so the top keeps its layout and only its timing ECO runs again against the ECO slice's views"

# the raw record ECO's throughput, with incompressible lines in the workload (+test=raw)
[[goal]]
figure = "bench_write_lines_per_cycle"
min = 1.98
