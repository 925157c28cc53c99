module flat_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire high;
 wire launch_q;
 wire middle;
 wire block_q;
 wire capture_q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 launch (.Q(launch_q), .CLK(clk), .D(data_in), .RESET_B(high));
 flat_block u_block0 (.clk(clk), .d(launch_q), .q(middle));
 flat_block u_block1 (.clk(clk), .d(middle), .q(block_q));
 sg13g2_dfrbpq_1 capture (.Q(capture_q), .CLK(clk), .D(block_q), .RESET_B(high));
 sg13g2_buf_1 out_buffer (.X(data_out), .A(capture_q));
endmodule
