// A chain that shifts correctly, beside a spare flop (left out by name) and a flop
// without scan that is no spare: the scan check must fail on the second alone.
module scan_plain (clk,
    d,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    q);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output q;

 wire q0;
 wire q1;
 wire tie_low;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R b0 (.A(q1),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R spare_00_test_tie_low (.L(tie_low));
 DFFHQNx1_ASAP7_75t_R spare_00_test_flop0 (.CLK(tie_low),
    .D(tie_low));
 DFFHQNx1_ASAP7_75t_R stray (.CLK(clk),
    .D(d),
    .QN(q));
endmodule
