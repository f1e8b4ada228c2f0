// Small stitched level for the scan flush's failing case. Chain 0 runs
// through a clock gate and an inverter, and its third flop has SE tied
// low. Chain 1 is cut between its second and third flop, whose SI takes a
// tie cell instead.
module scan_shift_case (clk,
    rst_n,
    data_in,
    data_out,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output [1:0] data_out;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire low;
 wire a0_q;
 wire a1_q;
 wire a1_n;
 wire a2_q;
 wire a3_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire b3_q;
 wire a_d;
 wire b_d;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 AND2x2_ASAP7_75t_R enable_gate (.A(rst_n),
    .B(data_in[0]),
    .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 XOR2xp5_ASAP7_75t_R a_mix (.A(a3_q),
    .B(data_in[0]),
    .Y(a_d));
 XOR2xp5_ASAP7_75t_R b_mix (.A(b3_q),
    .B(data_in[1]),
    .Y(b_d));

 SDFHx1_ASAP7_75t_R a0 (.CLK(gated_clk),
    .D(a_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_q));
 SDFHx1_ASAP7_75t_R a1 (.CLK(gated_clk),
    .D(a0_q),
    .SE(scan_en),
    .SI(a0_q),
    .QN(a1_q));
 INVx1_ASAP7_75t_R a1_inverter (.A(a1_q),
    .Y(a1_n));
 SDFHx1_ASAP7_75t_R a2 (.CLK(gated_clk),
    .D(a1_q),
    .SE(low),
    .SI(a1_n),
    .QN(a2_q));
 SDFHx1_ASAP7_75t_R a3 (.CLK(gated_clk),
    .D(a2_q),
    .SE(scan_en),
    .SI(a2_q),
    .QN(a3_q));

 SDFHx1_ASAP7_75t_R b0 (.CLK(clk),
    .D(b_d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_q));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk),
    .D(b0_q),
    .SE(scan_en),
    .SI(b0_q),
    .QN(b1_q));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk),
    .D(b1_q),
    .SE(scan_en),
    .SI(low),
    .QN(b2_q));
 SDFHx1_ASAP7_75t_R b3 (.CLK(clk),
    .D(b2_q),
    .SE(scan_en),
    .SI(b2_q),
    .QN(b3_q));

 assign data_out[0] = a3_q;
 assign data_out[1] = b3_q;
 assign scan_out[0] = a3_q;
 assign scan_out[1] = b3_q;
endmodule
