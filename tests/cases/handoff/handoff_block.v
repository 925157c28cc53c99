module handoff_block (clk, data_in, data_out, spare);
  input clk;
  input data_in;
  output data_out;
  output spare;
endmodule
