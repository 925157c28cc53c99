module flat_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire high;
 wire d_buffered;
 wire q_internal;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_buf_1 in_buffer (.X(d_buffered), .A(d));
 sg13g2_dfrbpq_1 register (.Q(q_internal), .CLK(clk), .D(d_buffered), .RESET_B(high));
 sg13g2_buf_1 out_buffer (.X(q), .A(q_internal));
endmodule
