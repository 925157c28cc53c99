// Receive slice: CRC, slot store, windows, pointer table, reassembly and its ring node.
module arq_slice (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    // SCAN
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out,

    // LPDU BEATS FROM THE PARSER
    input  wire        lpdu_valid,
    input  wire [4:0]  lpdu_beat,
    input  wire [63:0] lpdu_data,
    input  wire [2:0]  lpdu_flow,
    input  wire        lpdu_abort,
    input  wire        lpdu_error,
    input  wire        lpdu_frame_end,

    // LLC FRAMES TO THE MERGER
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [63:0] frame_data,
    output wire [7:0]  frame_keep,
    output wire        frame_last,
    output wire        frame_abort,
    output wire        frame_first,
    output wire [2:0]  frame_flow,
    output wire        frame_chunk_end,

    // WINDOW RECORDS TO THE ACK BUILDER
    output wire        state_valid,
    output wire [2:0]  state_flow,
    output wire        state_good,
    output wire        state_bad,
    output wire [15:0] state_start,
    output wire [63:0] state_bitmap,
    output wire        state_frame_end,

    // REGISTER RING
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

`include "arq_sizes.vh"

endmodule
