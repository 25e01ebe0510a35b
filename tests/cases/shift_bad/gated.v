module gated (clk,
    scan_en,
    scan_in,
    enable,
    d,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input enable;
 input d;
 output scan_out;

 wire gated_clock;
 wire stage;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R first (.CLK(gated_clock),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(stage));
 SDFHx1_ASAP7_75t_R second (.CLK(gated_clock),
    .D(d),
    .SE(scan_en),
    .SI(stage),
    .QN(scan_out));
endmodule
