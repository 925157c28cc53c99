// Selective-ARQ receive engine: parser, four slices, merger, ACK builder and ring head.
module arq_top (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    // SCAN
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out,

    // INGRESS FROM THE FEC DECODER
    input  wire [63:0] ingress_tdata,
    input  wire        ingress_tvalid,
    output wire        ingress_tready,
    input  wire        ingress_tlast,
    input  wire [1:0]  ingress_tuser,

    // EGRESS TO THE HOST BRIDGE
    output wire [63:0] egress_tdata,
    output wire [7:0]  egress_tkeep,
    output wire        egress_tvalid,
    input  wire        egress_tready,
    output wire        egress_tlast,
    output wire [4:0]  egress_tdest,
    output wire [1:0]  egress_tuser,

    // SELECTIVE ACKS TO THE TRANSMIT MAC
    output wire [63:0] ack_data,
    output wire        ack_valid,
    input  wire        ack_ready,
    output wire        ack_first,
    output wire        ack_last,

    // REGISTER RING
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

`include "arq_sizes.vh"

endmodule
