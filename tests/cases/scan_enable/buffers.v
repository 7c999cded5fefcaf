// scan_en reaches two flops and a clock gate, and scan_en_out through two
// buffers, with one more load off the second.
module txe_top (clk, d, scan_in, scan_en, q, scan_en_out);
  input  clk;
  input  d;
  input  scan_in;
  input  scan_en;
  output q;
  output scan_en_out;
  wire   enable_a;
  wire   enable_b;
  wire   first_q;
  wire   gated_clk;
  BUFx2_ASAP7_75t_L first (.A(scan_en), .Y(enable_a));
  BUFx2_ASAP7_75t_L second (.A(enable_a), .Y(enable_b));
  BUFx2_ASAP7_75t_L last (.A(enable_b), .Y(scan_en_out));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R flop_a (.CLK(gated_clk), .D(d), .SI(scan_in), .SE(enable_a), .QN(first_q));
  SDFHx1_ASAP7_75t_R flop_b (.CLK(clk), .D(first_q), .SI(first_q), .SE(enable_b), .QN(q));
endmodule
