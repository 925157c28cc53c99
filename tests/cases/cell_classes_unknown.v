module classes_case(clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire launch_q;
  wire capture_d;
  sg13g2_dfrbpq_1 launch (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(scan_in),
    .Q(launch_q)
  );
  sg13g2_dfrbpq_1 capture (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(launch_q),
    .Q(scan_out)
  );
endmodule
