// equivalence_case.sv with scan, as layout writes it back, and a fault: a_q[2] takes a | b for a & b
module equivalence_case(clk, scan_en, scan_in, scan_out, a, b, sum);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [3:0] a;
  input [3:0] b;
  output [3:0] sum;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  wire _18_;
  wire _19_;
  wire _20_;
  wire _21_;
  wire _22_;
  wire _23_;
  wire _24_;
  SDFHx1_ASAP7_75t_R \sum[0]$_DFF_P_  (
    .QN(_01_),
    .CLK(clk),
    .D(_11_),
    .SE(scan_en),
    .SI(_08_)
  );
  SDFHx1_ASAP7_75t_R \sum[1]$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(_15_),
    .SE(scan_en),
    .SI(_01_)
  );
  SDFHx1_ASAP7_75t_R \sum[2]$_DFF_P_  (
    .QN(_03_),
    .CLK(clk),
    .D(_18_),
    .SE(scan_en),
    .SI(_02_)
  );
  SDFHx1_ASAP7_75t_R \sum[3]$_DFF_P_  (
    .QN(_04_),
    .CLK(clk),
    .D(_20_),
    .SE(scan_en),
    .SI(_03_)
  );
  SDFHx1_ASAP7_75t_R \a_q[0]$_SDFF_PP0_  (
    .QN(_05_),
    .CLK(clk),
    .D(_21_),
    .SE(scan_en),
    .SI(scan_in)
  );
  SDFHx1_ASAP7_75t_R \a_q[1]$_SDFF_PP0_  (
    .QN(_06_),
    .CLK(clk),
    .D(_22_),
    .SE(scan_en),
    .SI(_05_)
  );
  SDFHx1_ASAP7_75t_R \a_q[2]$_SDFF_PP0_  (
    .QN(_07_),
    .CLK(clk),
    .D(_23_),
    .SE(scan_en),
    .SI(_06_)
  );
  SDFHx1_ASAP7_75t_R \a_q[3]$_SDFF_PP0_  (
    .QN(_08_),
    .CLK(clk),
    .D(_24_),
    .SE(scan_en),
    .SI(_07_)
  );
  INVxp33_ASAP7_75t_R _26_ (
    .Y(sum[0]),
    .A(_01_)
  );
  INVxp33_ASAP7_75t_R _27_ (
    .Y(sum[1]),
    .A(_02_)
  );
  INVxp33_ASAP7_75t_R _28_ (
    .Y(sum[2]),
    .A(_03_)
  );
  INVxp33_ASAP7_75t_R _29_ (
    .Y(sum[3]),
    .A(_04_)
  );
  INVxp33_ASAP7_75t_R _30_ (
    .Y(_09_),
    .A(b[0])
  );
  NOR2xp33_ASAP7_75t_R _31_ (
    .Y(_10_),
    .A(_05_),
    .B(_09_)
  );
  AOI21xp33_ASAP7_75t_R _32_ (
    .Y(_11_),
    .A1(_09_),
    .A2(_05_),
    .B(_10_)
  );
  INVxp33_ASAP7_75t_R _33_ (
    .Y(_12_),
    .A(_06_)
  );
  FAx1_ASAP7_75t_R _34_ (
    .CON(_13_),
    .SN(_14_),
    .A(_10_),
    .B(b[1]),
    .CI(_12_)
  );
  INVxp33_ASAP7_75t_R _35_ (
    .Y(_15_),
    .A(_14_)
  );
  INVxp33_ASAP7_75t_R _36_ (
    .Y(_16_),
    .A(b[2])
  );
  FAx1_ASAP7_75t_R _37_ (
    .CON(_17_),
    .SN(_18_),
    .A(_13_),
    .B(_16_),
    .CI(_07_)
  );
  FAx1_ASAP7_75t_R _38_ (
    .CON(_19_),
    .SN(_20_),
    .A(b[3]),
    .B(_08_),
    .CI(_17_)
  );
  AND2x2_ASAP7_75t_R _39_ (
    .Y(_21_),
    .A(b[0]),
    .B(a[0])
  );
  AND2x2_ASAP7_75t_R _40_ (
    .Y(_22_),
    .A(b[1]),
    .B(a[1])
  );
  OR2x2_ASAP7_75t_R _41_ (
    .Y(_23_),
    .A(b[2]),
    .B(a[2])
  );
  AND2x2_ASAP7_75t_R _42_ (
    .Y(_24_),
    .A(b[3]),
    .B(a[3])
  );
  assign scan_out = _04_;
endmodule
