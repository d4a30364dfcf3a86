// The link-reset fault in small: the raw fabric reset clears an array-clock flop whose output
// resets array registers synchronously, and the raw array reset reaches a fabric-clock register
// through logic. A synchronizer's first stage sampling the other reset is allowed.
module reset_fault (
  input  array_clk,
  input  fabric_clk,
  input  array_rst_n,
  input  fabric_rst_n,
  input  d,
  output engine_qn,
  output front_qn,
  output seen_qn
);

  wire clear_n;
  wire high;
  wire link_qn;
  wire link_n;
  wire engine_d;
  wire front_d;

  TIEHIx1_ASAP7_75t_R u_high (.H(high));
  AND2x2_ASAP7_75t_R u_clear (.A(array_rst_n), .B(fabric_rst_n), .Y(clear_n));
  DFFASRHQNx1_ASAP7_75t_R \u_link_sync.stage[1]  (.CLK(array_clk), .D(high), .QN(link_qn), .RESETN(clear_n), .SETN(high));
  INVx1_ASAP7_75t_R u_link (.A(link_qn), .Y(link_n));
  AND2x2_ASAP7_75t_R u_engine_and (.A(link_n), .B(d), .Y(engine_d));
  DFFHQNx1_ASAP7_75t_R u_engine_q (.CLK(array_clk), .D(engine_d), .QN(engine_qn));

  AND2x2_ASAP7_75t_R u_front_and (.A(array_rst_n), .B(d), .Y(front_d));
  DFFHQNx1_ASAP7_75t_R u_front_q (.CLK(fabric_clk), .D(front_d), .QN(front_qn));

  DFFHQNx1_ASAP7_75t_R \u_seen_sync.stage[0]  (.CLK(array_clk), .D(fabric_rst_n), .QN(seen_qn));

endmodule
