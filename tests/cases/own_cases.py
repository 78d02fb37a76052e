#!/usr/bin/env python3
"""Writes the own checks' small netlists and parasitics into the folder given, for the self-test."""

import pathlib
import sys

CASES = {
    "own_db_slice.v": """\
module rlog_slice(clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire captured;
  wire inverted;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(d), .QN(captured));
  INVx1_ASAP7_75t_R invert (.A(captured), .Y(inverted));
  DFFHQNx1_ASAP7_75t_SL launch (.CLK(clk_leaf), .D(inverted), .QN(q));
  fakeram_256x64 bank (.clk(clk_leaf));
endmodule
""",
    "own_db_slice_slvt.v": """\
module rlog_slice(clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire captured;
  wire inverted;

  BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(d), .QN(captured));
  INVx1_ASAP7_75t_SL invert (.A(captured), .Y(inverted));
  DFFHQNx1_ASAP7_75t_SL launch (.CLK(clk_leaf), .D(inverted), .QN(q));
  fakeram_256x64 bank (.clk(clk_leaf));
endmodule
""",
    "own_db_top.v": """\
module rlog_top(clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_spine;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_spine));
  DFFHQNx1_ASAP7_75t_R spine_flop (.CLK(clk_spine), .D(d), .QN(q));
  rlog_slice slice0 (.clk(clk_spine));
  rlog_slice slice1 (.clk(clk_spine));
  rlog_slice slice2 (.clk(clk_spine));
  rlog_slice slice3 (.clk(clk_spine));
endmodule
""",
    "own_flat_slice.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
sp_in I
sp_out O

*D_NET clk 1
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.5
2 clock_buffer:A 0.5
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET clk_leaf 2
*CONN
*I clock_buffer:Y O
*I capture:CLK I
*I launch:CLK I
*I bank:clk I
*CAP
1 clock_buffer:Y 0.5
2 capture:CLK 0.5
3 launch:CLK 0.5
4 bank:clk 0.5
*RES
1 clock_buffer:Y capture:CLK 0.01
2 clock_buffer:Y launch:CLK 0.01
3 clock_buffer:Y bank:clk 0.02
*END

*D_NET sp_in 1
*CONN
*P sp_in I
*I capture:D I
*CAP
1 sp_in 0.5
2 capture:D 0.5
*RES
1 sp_in capture:D 0.02
*END

*D_NET captured 1
*CONN
*I capture:QN O
*I launch:D I
*CAP
1 capture:QN 0.5
2 launch:D 0.5
*RES
1 capture:QN launch:D 0.01
*END

*D_NET sp_out 1
*CONN
*I launch:QN O
*P sp_out O
*CAP
1 launch:QN 0.5
2 sp_out 0.5
*RES
1 launch:QN sp_out 0.02
*END
""",
    "own_flat_slice.v": """\
module rlog_slice(clk, sp_in, sp_out);
  input clk;
  input sp_in;
  output sp_out;
  wire clk_leaf;
  wire captured;

  BUFx12f_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_leaf), .D(sp_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_leaf), .D(captured), .QN(sp_out));
  fakeram_256x64 bank (.clk(clk_leaf));
endmodule
""",
    "own_flat_slice_clock_skew.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
sp_in I
sp_out O

*D_NET clk 1
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.5
2 clock_buffer:A 0.5
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET clk_leaf 240
*CONN
*I clock_buffer:Y O
*I capture:CLK I
*I launch:CLK I
*I bank:clk I
*CAP
1 clock_buffer:Y 60
2 capture:CLK 60
3 launch:CLK 60
4 bank:clk 60
*RES
1 clock_buffer:Y capture:CLK 3
2 clock_buffer:Y launch:CLK 3
3 clock_buffer:Y bank:clk 3
*END

*D_NET sp_in 1
*CONN
*P sp_in I
*I capture:D I
*CAP
1 sp_in 0.5
2 capture:D 0.5
*RES
1 sp_in capture:D 0.02
*END

*D_NET captured 1
*CONN
*I capture:QN O
*I launch:D I
*CAP
1 capture:QN 0.5
2 launch:D 0.5
*RES
1 capture:QN launch:D 0.01
*END

*D_NET sp_out 1
*CONN
*I launch:QN O
*P sp_out O
*CAP
1 launch:QN 0.5
2 sp_out 0.5
*RES
1 launch:QN sp_out 0.02
*END
""",
    "own_flat_slice_clock_wire.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
sp_in I
sp_out O

*D_NET clk 1
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.5
2 clock_buffer:A 0.5
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET clk_leaf 240
*CONN
*I clock_buffer:Y O
*I capture:CLK I
*I launch:CLK I
*I bank:clk I
*CAP
1 clock_buffer:Y 60
2 capture:CLK 60
3 launch:CLK 60
4 bank:clk 60
*RES
1 clock_buffer:Y capture:CLK 10
2 clock_buffer:Y launch:CLK 10
3 clock_buffer:Y bank:clk 10
*END

*D_NET sp_in 1
*CONN
*P sp_in I
*I capture:D I
*CAP
1 sp_in 0.5
2 capture:D 0.5
*RES
1 sp_in capture:D 0.02
*END

*D_NET captured 1
*CONN
*I capture:QN O
*I launch:D I
*CAP
1 capture:QN 0.5
2 launch:D 0.5
*RES
1 capture:QN launch:D 0.01
*END

*D_NET sp_out 1
*CONN
*I launch:QN O
*P sp_out O
*CAP
1 launch:QN 0.5
2 sp_out 0.5
*RES
1 launch:QN sp_out 0.02
*END
""",
    "own_flat_slice_long_wire.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
sp_in I
sp_out O

*D_NET clk 1
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.5
2 clock_buffer:A 0.5
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET clk_leaf 2
*CONN
*I clock_buffer:Y O
*I capture:CLK I
*I launch:CLK I
*I bank:clk I
*CAP
1 clock_buffer:Y 0.5
2 capture:CLK 0.5
3 launch:CLK 0.5
4 bank:clk 0.5
*RES
1 clock_buffer:Y capture:CLK 0.01
2 clock_buffer:Y launch:CLK 0.01
3 clock_buffer:Y bank:clk 0.02
*END

*D_NET sp_in 200
*CONN
*P sp_in I
*I capture:D I
*CAP
1 sp_in 100
2 capture:D 100
*RES
1 sp_in capture:D 1
*END

*D_NET captured 1
*CONN
*I capture:QN O
*I launch:D I
*CAP
1 capture:QN 0.5
2 launch:D 0.5
*RES
1 capture:QN launch:D 0.01
*END

*D_NET sp_out 1
*CONN
*I launch:QN O
*P sp_out O
*CAP
1 launch:QN 0.5
2 sp_out 0.5
*RES
1 launch:QN sp_out 0.02
*END
""",
    "own_flat_slice_renamed.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
sp_in I
sp_out O

*D_NET clk 1
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.5
2 clock_buffer:A 0.5
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET clk_leaf 2
*CONN
*I clock_buffer:Y O
*I capture:CLK I
*I launch:CLK I
*I bank:clk I
*CAP
1 clock_buffer:Y 0.5
2 capture:CLK 0.5
3 launch:CLK 0.5
4 bank:clk 0.5
*RES
1 clock_buffer:Y capture:CLK 0.01
2 clock_buffer:Y launch:CLK 0.01
3 clock_buffer:Y bank:clk 0.02
*END

*D_NET sp_in 1
*CONN
*P sp_in I
*I capture:D I
*CAP
1 sp_in 0.5
2 capture:D 0.5
*RES
1 sp_in capture:D 0.02
*END

*D_NET captured_renamed 1
*CONN
*I capture:QN O
*I launch:D I
*CAP
1 capture:QN 0.5
2 launch:D 0.5
*RES
1 capture:QN launch:D 0.01
*END

*D_NET sp_out 1
*CONN
*I launch:QN O
*P sp_out O
*CAP
1 launch:QN 0.5
2 sp_out 0.5
*RES
1 launch:QN sp_out 0.02
*END
""",
    "own_flat_top.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "rlog_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
rst_n I
reg_clk I
reg_rst_n I
scan_en I
scan_in[0] I
scan_out[0] O
wr_valid I
wr_ready O
cm_req_valid I
cm_ack_valid O
rp_ready I
rp_valid O
med0_in_valid I
med0_out_valid O
reg_req I
reg_write I
reg_addr I
reg_wdata I
reg_ack O

*D_NET clk 5.5
*CONN
*P clk I
*I spine_out:CLK I
*I spine_in_0:CLK I
*I spine_in_1:CLK I
*I spine_in_2:CLK I
*I spine_in_3:CLK I
*I scan_flop:CLK I
*I slice0:clk I
*I slice1:clk I
*I slice2:clk I
*I slice3:clk I
*CAP
1 clk 0.5
2 spine_out:CLK 0.5
3 spine_in_0:CLK 0.5
4 spine_in_1:CLK 0.5
5 spine_in_2:CLK 0.5
6 spine_in_3:CLK 0.5
7 scan_flop:CLK 0.5
8 slice0:clk 0.5
9 slice1:clk 0.5
10 slice2:clk 0.5
11 slice3:clk 0.5
*RES
1 clk spine_out:CLK 0.01
2 clk spine_in_0:CLK 0.01
3 clk spine_in_1:CLK 0.01
4 clk spine_in_2:CLK 0.01
5 clk spine_in_3:CLK 0.01
6 clk scan_flop:CLK 0.01
7 clk slice0:clk 0.02
8 clk slice1:clk 0.02
9 clk slice2:clk 0.02
10 clk slice3:clk 0.02
*END

*D_NET reg_clk 1
*CONN
*P reg_clk I
*I register_flop:CLK I
*CAP
1 reg_clk 0.5
2 register_flop:CLK 0.5
*RES
1 reg_clk register_flop:CLK 0.01
*END

*D_NET wr_valid 1
*CONN
*P wr_valid I
*I wr_valid_hold:A I
*CAP
1 wr_valid 0.5
2 wr_valid_hold:A 0.5
*RES
1 wr_valid wr_valid_hold:A 0.01
*END

*D_NET wr_valid_held 1
*CONN
*I wr_valid_hold:Y O
*I spine_out:D I
*CAP
1 wr_valid_hold:Y 0.5
2 spine_out:D 0.5
*RES
1 wr_valid_hold:Y spine_out:D 0.01
*END

*D_NET scan_in[0] 1
*CONN
*P scan_in[0] I
*I scan_in_hold:A I
*CAP
1 scan_in[0] 0.5
2 scan_in_hold:A 0.5
*RES
1 scan_in[0] scan_in_hold:A 0.01
*END

*D_NET scan_in_held 1
*CONN
*I scan_in_hold:Y O
*I scan_flop:D I
*CAP
1 scan_in_hold:Y 0.5
2 scan_flop:D 0.5
*RES
1 scan_in_hold:Y scan_flop:D 0.01
*END

*D_NET reg_req 1
*CONN
*P reg_req I
*I reg_req_hold:A I
*CAP
1 reg_req 0.5
2 reg_req_hold:A 0.5
*RES
1 reg_req reg_req_hold:A 0.01
*END

*D_NET reg_req_held 1
*CONN
*I reg_req_hold:Y O
*I register_flop:D I
*CAP
1 reg_req_hold:Y 0.5
2 register_flop:D 0.5
*RES
1 reg_req_hold:Y register_flop:D 0.01
*END

*D_NET to_slices 2.5
*CONN
*I spine_out:QN O
*I slice0:sp_in I
*I slice1:sp_in I
*I slice2:sp_in I
*I slice3:sp_in I
*CAP
1 spine_out:QN 0.5
2 slice0:sp_in 0.5
3 slice1:sp_in 0.5
4 slice2:sp_in 0.5
5 slice3:sp_in 0.5
*RES
1 spine_out:QN slice0:sp_in 0.02
2 spine_out:QN slice1:sp_in 0.02
3 spine_out:QN slice2:sp_in 0.02
4 spine_out:QN slice3:sp_in 0.02
*END

*D_NET from_slice_0 1
*CONN
*I slice0:sp_out O
*I spine_in_0:D I
*CAP
1 slice0:sp_out 0.5
2 spine_in_0:D 0.5
*RES
1 slice0:sp_out spine_in_0:D 0.02
*END

*D_NET from_slice_1 1
*CONN
*I slice1:sp_out O
*I spine_in_1:D I
*CAP
1 slice1:sp_out 0.5
2 spine_in_1:D 0.5
*RES
1 slice1:sp_out spine_in_1:D 0.02
*END

*D_NET from_slice_2 1
*CONN
*I slice2:sp_out O
*I spine_in_2:D I
*CAP
1 slice2:sp_out 0.5
2 spine_in_2:D 0.5
*RES
1 slice2:sp_out spine_in_2:D 0.02
*END

*D_NET from_slice_3 1
*CONN
*I slice3:sp_out O
*I spine_in_3:D I
*CAP
1 slice3:sp_out 0.5
2 spine_in_3:D 0.5
*RES
1 slice3:sp_out spine_in_3:D 0.02
*END

*D_NET wr_ready 1
*CONN
*I spine_in_0:QN O
*P wr_ready O
*CAP
1 spine_in_0:QN 0.5
2 wr_ready 0.5
*RES
1 spine_in_0:QN wr_ready 0.01
*END

*D_NET cm_ack_valid 1
*CONN
*I spine_in_1:QN O
*P cm_ack_valid O
*CAP
1 spine_in_1:QN 0.5
2 cm_ack_valid 0.5
*RES
1 spine_in_1:QN cm_ack_valid 0.01
*END

*D_NET rp_valid 1
*CONN
*I spine_in_2:QN O
*P rp_valid O
*CAP
1 spine_in_2:QN 0.5
2 rp_valid 0.5
*RES
1 spine_in_2:QN rp_valid 0.01
*END

*D_NET med0_out_valid 1
*CONN
*I spine_in_3:QN O
*P med0_out_valid O
*CAP
1 spine_in_3:QN 0.5
2 med0_out_valid 0.5
*RES
1 spine_in_3:QN med0_out_valid 0.01
*END

*D_NET scan_out[0] 1
*CONN
*I scan_flop:QN O
*P scan_out[0] O
*CAP
1 scan_flop:QN 0.5
2 scan_out[0] 0.5
*RES
1 scan_flop:QN scan_out[0] 0.01
*END

*D_NET reg_ack 1
*CONN
*I register_flop:QN O
*P reg_ack O
*CAP
1 register_flop:QN 0.5
2 reg_ack 0.5
*RES
1 register_flop:QN reg_ack 0.01
*END
""",
    "own_flat_top.v": """\
module rlog_top(clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_in, scan_out, wr_valid, wr_ready, cm_req_valid,
  cm_ack_valid, rp_ready, rp_valid, med0_in_valid, med0_out_valid, reg_req, reg_write, reg_addr, reg_wdata, reg_ack);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input wr_valid;
  output wr_ready;
  input cm_req_valid;
  output cm_ack_valid;
  input rp_ready;
  output rp_valid;
  input med0_in_valid;
  output med0_out_valid;
  input reg_req;
  input reg_write;
  input reg_addr;
  input reg_wdata;
  output reg_ack;
  wire to_slices;
  wire from_slice_0;
  wire from_slice_1;
  wire from_slice_2;
  wire from_slice_3;
  wire wr_valid_held;
  wire scan_in_held;
  wire reg_req_held;

  HB4xp67_ASAP7_75t_R wr_valid_hold (.A(wr_valid), .Y(wr_valid_held));
  HB4xp67_ASAP7_75t_R scan_in_hold (.A(scan_in[0]), .Y(scan_in_held));
  HB4xp67_ASAP7_75t_R reg_req_hold (.A(reg_req), .Y(reg_req_held));
  DFFHQNx1_ASAP7_75t_R spine_out (.CLK(clk), .D(wr_valid_held), .QN(to_slices));
  rlog_slice slice0 (.clk(clk), .sp_in(to_slices), .sp_out(from_slice_0));
  rlog_slice slice1 (.clk(clk), .sp_in(to_slices), .sp_out(from_slice_1));
  rlog_slice slice2 (.clk(clk), .sp_in(to_slices), .sp_out(from_slice_2));
  rlog_slice slice3 (.clk(clk), .sp_in(to_slices), .sp_out(from_slice_3));
  DFFHQNx1_ASAP7_75t_R spine_in_0 (.CLK(clk), .D(from_slice_0), .QN(wr_ready));
  DFFHQNx1_ASAP7_75t_R spine_in_1 (.CLK(clk), .D(from_slice_1), .QN(cm_ack_valid));
  DFFHQNx1_ASAP7_75t_R spine_in_2 (.CLK(clk), .D(from_slice_2), .QN(rp_valid));
  DFFHQNx1_ASAP7_75t_R spine_in_3 (.CLK(clk), .D(from_slice_3), .QN(med0_out_valid));
  DFFHQNx1_ASAP7_75t_R scan_flop (.CLK(clk), .D(scan_in_held), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R register_flop (.CLK(reg_clk), .D(reg_req_held), .QN(reg_ack));
endmodule
""",
}

# The flat check's functional mode leaves scan_in paths untimed only where they end at a scan flop's SI pin with SE
# at 0. The good top's scan flop is an SDFH cell loaded on SI; the bad one keeps the plain flop loaded on D.
CASES["own_flat_top_scan_d.v"] = CASES["own_flat_top.v"]
CASES["own_flat_top_scan_d.spef"] = CASES["own_flat_top.spef"]
CASES["own_flat_top.v"] = CASES["own_flat_top.v"].replace(
    "DFFHQNx1_ASAP7_75t_R scan_flop (.CLK(clk), .D(scan_in_held), .QN(scan_out[0]));",
    "SDFHx1_ASAP7_75t_R scan_flop (.CLK(clk), .D(scan_out[0]), .SE(scan_en), .SI(scan_in_held), .QN(scan_out[0]));",
)
CASES["own_flat_top.spef"] = (
    CASES["own_flat_top.spef"]
    .replace(
        """*I scan_in_hold:Y O
*I scan_flop:D I
*CAP
1 scan_in_hold:Y 0.5
2 scan_flop:D 0.5
*RES
1 scan_in_hold:Y scan_flop:D 0.01
""",
        """*I scan_in_hold:Y O
*I scan_flop:SI I
*CAP
1 scan_in_hold:Y 0.5
2 scan_flop:SI 0.5
*RES
1 scan_in_hold:Y scan_flop:SI 0.01
""",
    )
    .replace(
        """*I scan_flop:QN O
*P scan_out[0] O
*CAP
1 scan_flop:QN 0.5
2 scan_out[0] 0.5
*RES
1 scan_flop:QN scan_out[0] 0.01
*END
""",
        """*I scan_flop:QN O
*P scan_out[0] O
*I scan_flop:D I
*CAP
1 scan_flop:QN 0.5
2 scan_out[0] 0.5
3 scan_flop:D 0.5
*RES
1 scan_flop:QN scan_out[0] 0.01
2 scan_flop:QN scan_flop:D 0.01
*END

*D_NET scan_en 1
*CONN
*P scan_en I
*I scan_flop:SE I
*CAP
1 scan_en 0.5
2 scan_flop:SE 0.5
*RES
1 scan_en scan_flop:SE 0.01
*END
""",
    )
)
# a scan flop whose SE follows rst_n, which the functional mode does not hold at 0
CASES["own_flat_top_scan_enable.v"] = CASES["own_flat_top.v"].replace(".SE(scan_en)", ".SE(rst_n)")
CASES["own_flat_top_scan_enable.spef"] = CASES["own_flat_top.spef"].replace("*D_NET scan_en 1", "*D_NET rst_n 1").replace(
    "*P scan_en I", "*P rst_n I").replace("1 scan_en 0.5", "1 rst_n 0.5").replace("1 scan_en scan_flop:SE", "1 rst_n scan_flop:SE")
for name in ("own_flat_top.v", "own_flat_top.spef"):
    if CASES[name] == CASES[name.replace("own_flat_top", "own_flat_top_scan_d")]:
        raise SystemExit(f"own_cases: {name} was not rewritten")


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
