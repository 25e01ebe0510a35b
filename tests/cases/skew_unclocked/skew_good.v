module skew_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire low;
 wire spare_q;
 wire plain_q;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 DFFHQNx1_ASAP7_75t_R launch_flop (.CLK(clk),
    .D(d),
    .QN(q));
 DFFHQNx1_ASAP7_75t_R spare_00_case_flop0 (.CLK(low),
    .D(low),
    .QN(spare_q));
 DFFHQNx1_ASAP7_75t_R plain_flop (.CLK(clk),
    .D(d),
    .QN(plain_q));
endmodule
