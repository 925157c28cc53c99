module handoff_case (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire captured;
  wire passed;
  wire unused;
  wire tie;

  sg13g2_tiehi tie_high (.L_HI(tie));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(in_data), .RESET_B(tie), .Q(captured));
  handoff_block u_block (.clk(clk), .data_in(captured), .data_out(passed), .spare(unused));
  sg13g2_buf_1 out_buffer (.A(passed), .X(out_data));
endmodule
