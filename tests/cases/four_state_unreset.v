// Stand-in for the top whose ack_valid comes from a register without a reset.
module arq_top (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out,
    input  wire [63:0] ingress_tdata,
    input  wire        ingress_tvalid,
    output wire        ingress_tready,
    input  wire        ingress_tlast,
    input  wire [1:0]  ingress_tuser,
    output wire [63:0] egress_tdata,
    output wire [7:0]  egress_tkeep,
    output wire        egress_tvalid,
    input  wire        egress_tready,
    output wire        egress_tlast,
    output wire [4:0]  egress_tdest,
    output wire [1:0]  egress_tuser,
    output wire [63:0] ack_data,
    output wire        ack_valid,
    input  wire        ack_ready,
    output wire        ack_first,
    output wire        ack_last,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

reg ready;
reg ack_pending;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ready <= 1'b0;
    end else begin
        ready <= 1'b1;
    end
end

always @(posedge clk) begin
    ack_pending <= ack_pending & ack_ready;
end

assign scan_out = 9'd0;
assign ingress_tready = ready;
assign egress_tdata = 64'd0;
assign egress_tkeep = 8'd0;
assign egress_tvalid = 1'b0;
assign egress_tlast = 1'b0;
assign egress_tdest = 5'd0;
assign egress_tuser = 2'd0;
assign ack_data = 64'd0;
assign ack_valid = ack_pending;
assign ack_first = 1'b0;
assign ack_last = 1'b0;
assign ring_out_data = 8'd0;
assign ring_out_frame = 1'b0;

arq_slice u_slice0 (.clk(clk), .rst_n(rst_n));
arq_slice u_slice1 (.clk(clk), .rst_n(rst_n));
arq_slice u_slice2 (.clk(clk), .rst_n(rst_n));
arq_slice u_slice3 (.clk(clk), .rst_n(rst_n));

endmodule

module arq_slice (
    input  wire clk,
    input  wire rst_n
);

reg frame_valid;
reg state_valid;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frame_valid <= 1'b0;
        state_valid <= 1'b0;
    end else begin
        frame_valid <= 1'b0;
        state_valid <= 1'b0;
    end
end

endmodule
