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

    // RESET SYNCHRONIZERS
    wire         core_reset_n;
    wire         ring_reset_n;

    arq_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    arq_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // PARSER
    wire [3:0]   lpdu_valid;
    wire [4:0]   lpdu_beat;
    wire [63:0]  lpdu_data;
    wire [2:0]   lpdu_flow;
    wire         lpdu_abort;
    wire         lpdu_error;
    wire         lpdu_frame_end;
    wire         lone_frame_end;
    wire         unknown_flow_event;
    wire         short_event;
    wire         long_event;
    wire         decoder_error_event;

    arq_parser u_parser (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .ingress_tdata       (ingress_tdata),
        .ingress_tvalid      (ingress_tvalid),
        .ingress_tready      (ingress_tready),
        .ingress_tlast       (ingress_tlast),
        .ingress_tuser       (ingress_tuser),
        .lpdu_valid          (lpdu_valid),
        .lpdu_beat           (lpdu_beat),
        .lpdu_data           (lpdu_data),
        .lpdu_flow           (lpdu_flow),
        .lpdu_abort          (lpdu_abort),
        .lpdu_error          (lpdu_error),
        .lpdu_frame_end      (lpdu_frame_end),
        .lone_frame_end      (lone_frame_end),
        .unknown_flow_event  (unknown_flow_event),
        .short_event         (short_event),
        .long_event          (long_event),
        .decoder_error_event (decoder_error_event)
    );

    // SLICES
    wire [3:0]   frame_valid;
    wire [3:0]   frame_ready;
    wire [255:0] frame_data;
    wire [31:0]  frame_keep;
    wire [3:0]   frame_last;
    wire [3:0]   frame_abort;
    wire [3:0]   frame_first;
    wire [11:0]  frame_flow;
    wire [3:0]   frame_chunk_end;
    wire [3:0]   state_valid;
    wire [11:0]  state_flow;
    wire [3:0]   state_good;
    wire [3:0]   state_bad;
    wire [63:0]  state_start;
    wire [255:0] state_bitmap;
    wire [3:0]   state_frame_end;
    wire [7:0]   node_ring_data;
    wire         node_ring_frame;
    wire [31:0]  slice_ring_data;
    wire [3:0]   slice_ring_frame;
    wire [26:0]  slice_scan;

    arq_slice u_slice0 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (core_reset_n),
        .ring_rst_n      (ring_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (slice_scan[8:0]),
        .lpdu_valid      (lpdu_valid[0]),
        .lpdu_beat       (lpdu_beat),
        .lpdu_data       (lpdu_data),
        .lpdu_flow       (lpdu_flow),
        .lpdu_abort      (lpdu_abort),
        .lpdu_error      (lpdu_error),
        .lpdu_frame_end  (lpdu_frame_end),
        .frame_valid     (frame_valid[0]),
        .frame_ready     (frame_ready[0]),
        .frame_data      (frame_data[63:0]),
        .frame_keep      (frame_keep[7:0]),
        .frame_last      (frame_last[0]),
        .frame_abort     (frame_abort[0]),
        .frame_first     (frame_first[0]),
        .frame_flow      (frame_flow[2:0]),
        .frame_chunk_end (frame_chunk_end[0]),
        .state_valid     (state_valid[0]),
        .state_flow      (state_flow[2:0]),
        .state_good      (state_good[0]),
        .state_bad       (state_bad[0]),
        .state_start     (state_start[15:0]),
        .state_bitmap    (state_bitmap[63:0]),
        .state_frame_end (state_frame_end[0]),
        .ring_in_data    (node_ring_data),
        .ring_in_frame   (node_ring_frame),
        .ring_out_data   (slice_ring_data[7:0]),
        .ring_out_frame  (slice_ring_frame[0])
    );

    arq_slice u_slice1 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (core_reset_n),
        .ring_rst_n      (ring_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (slice_scan[8:0]),
        .scan_out        (slice_scan[17:9]),
        .lpdu_valid      (lpdu_valid[1]),
        .lpdu_beat       (lpdu_beat),
        .lpdu_data       (lpdu_data),
        .lpdu_flow       (lpdu_flow),
        .lpdu_abort      (lpdu_abort),
        .lpdu_error      (lpdu_error),
        .lpdu_frame_end  (lpdu_frame_end),
        .frame_valid     (frame_valid[1]),
        .frame_ready     (frame_ready[1]),
        .frame_data      (frame_data[127:64]),
        .frame_keep      (frame_keep[15:8]),
        .frame_last      (frame_last[1]),
        .frame_abort     (frame_abort[1]),
        .frame_first     (frame_first[1]),
        .frame_flow      (frame_flow[5:3]),
        .frame_chunk_end (frame_chunk_end[1]),
        .state_valid     (state_valid[1]),
        .state_flow      (state_flow[5:3]),
        .state_good      (state_good[1]),
        .state_bad       (state_bad[1]),
        .state_start     (state_start[31:16]),
        .state_bitmap    (state_bitmap[127:64]),
        .state_frame_end (state_frame_end[1]),
        .ring_in_data    (slice_ring_data[7:0]),
        .ring_in_frame   (slice_ring_frame[0]),
        .ring_out_data   (slice_ring_data[15:8]),
        .ring_out_frame  (slice_ring_frame[1])
    );

    arq_slice u_slice2 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (core_reset_n),
        .ring_rst_n      (ring_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (slice_scan[17:9]),
        .scan_out        (slice_scan[26:18]),
        .lpdu_valid      (lpdu_valid[2]),
        .lpdu_beat       (lpdu_beat),
        .lpdu_data       (lpdu_data),
        .lpdu_flow       (lpdu_flow),
        .lpdu_abort      (lpdu_abort),
        .lpdu_error      (lpdu_error),
        .lpdu_frame_end  (lpdu_frame_end),
        .frame_valid     (frame_valid[2]),
        .frame_ready     (frame_ready[2]),
        .frame_data      (frame_data[191:128]),
        .frame_keep      (frame_keep[23:16]),
        .frame_last      (frame_last[2]),
        .frame_abort     (frame_abort[2]),
        .frame_first     (frame_first[2]),
        .frame_flow      (frame_flow[8:6]),
        .frame_chunk_end (frame_chunk_end[2]),
        .state_valid     (state_valid[2]),
        .state_flow      (state_flow[8:6]),
        .state_good      (state_good[2]),
        .state_bad       (state_bad[2]),
        .state_start     (state_start[47:32]),
        .state_bitmap    (state_bitmap[191:128]),
        .state_frame_end (state_frame_end[2]),
        .ring_in_data    (slice_ring_data[15:8]),
        .ring_in_frame   (slice_ring_frame[1]),
        .ring_out_data   (slice_ring_data[23:16]),
        .ring_out_frame  (slice_ring_frame[2])
    );

    arq_slice u_slice3 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (core_reset_n),
        .ring_rst_n      (ring_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (slice_scan[26:18]),
        .scan_out        (),
        .lpdu_valid      (lpdu_valid[3]),
        .lpdu_beat       (lpdu_beat),
        .lpdu_data       (lpdu_data),
        .lpdu_flow       (lpdu_flow),
        .lpdu_abort      (lpdu_abort),
        .lpdu_error      (lpdu_error),
        .lpdu_frame_end  (lpdu_frame_end),
        .frame_valid     (frame_valid[3]),
        .frame_ready     (frame_ready[3]),
        .frame_data      (frame_data[255:192]),
        .frame_keep      (frame_keep[31:24]),
        .frame_last      (frame_last[3]),
        .frame_abort     (frame_abort[3]),
        .frame_first     (frame_first[3]),
        .frame_flow      (frame_flow[11:9]),
        .frame_chunk_end (frame_chunk_end[3]),
        .state_valid     (state_valid[3]),
        .state_flow      (state_flow[11:9]),
        .state_good      (state_good[3]),
        .state_bad       (state_bad[3]),
        .state_start     (state_start[63:48]),
        .state_bitmap    (state_bitmap[255:192]),
        .state_frame_end (state_frame_end[3]),
        .ring_in_data    (slice_ring_data[23:16]),
        .ring_in_frame   (slice_ring_frame[2]),
        .ring_out_data   (slice_ring_data[31:24]),
        .ring_out_frame  (slice_ring_frame[3])
    );

    // ACK BUILDER
    wire         ack_event;

    arq_ack_builder u_ack_builder (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .state_valid     (state_valid),
        .state_flow      (state_flow),
        .state_good      (state_good),
        .state_bad       (state_bad),
        .state_start     (state_start),
        .state_bitmap    (state_bitmap),
        .state_frame_end (state_frame_end),
        .lone_frame_end  (lone_frame_end),
        .ack_data        (ack_data),
        .ack_valid       (ack_valid),
        .ack_ready       (ack_ready),
        .ack_first       (ack_first),
        .ack_last        (ack_last),
        .ack_event       (ack_event)
    );

    // MERGER
    arq_merger u_merger (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .frame_valid     (frame_valid),
        .frame_ready     (frame_ready),
        .frame_data      (frame_data),
        .frame_keep      (frame_keep),
        .frame_last      (frame_last),
        .frame_abort     (frame_abort),
        .frame_first     (frame_first),
        .frame_flow      (frame_flow),
        .frame_chunk_end (frame_chunk_end),
        .egress_tdata    (egress_tdata),
        .egress_tkeep    (egress_tkeep),
        .egress_tvalid   (egress_tvalid),
        .egress_tready   (egress_tready),
        .egress_tlast    (egress_tlast),
        .egress_tdest    (egress_tdest),
        .egress_tuser    (egress_tuser)
    );

    // RING HEAD
    // Ring bytes wait four cycles before node 0. A request sent in the first cycle after ring_rst_n
    // rises then reaches each node after its ring side has left reset and its acknowledge
    // synchronizer has settled.
    reg  [35:0]  ring_delay;

    always @(posedge ring_clk) begin
        ring_delay <= {ring_delay[26:0], ring_in_frame, ring_in_data};
    end

    wire         reg_request;
    wire         reg_write;
    wire [7:0]   reg_address;
    wire         reg_done;
    wire [1:0]   reg_status;
    wire [31:0]  reg_read_data;

    arq_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .clk            (clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ring_in_data   (ring_delay[34:27]),
        .ring_in_frame  (ring_delay[35]),
        .ring_out_data  (node_ring_data),
        .ring_out_frame (node_ring_frame),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (),               // no register of node 0 holds written data
        .reg_done       (reg_done),
        .reg_status     (reg_status),
        .reg_read_data  (reg_read_data)
    );

    arq_top_registers u_registers (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .reg_request         (reg_request),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_done            (reg_done),
        .reg_status          (reg_status),
        .reg_read_data       (reg_read_data),
        .unknown_flow_event  (unknown_flow_event),
        .short_event         (short_event),
        .long_event          (long_event),
        .decoder_error_event (decoder_error_event),
        .ack_event           (ack_event)
    );

    // return register after slice 3
    reg  [7:0]   return_data;
    reg          return_frame;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            return_data <= 8'd0;
            return_frame <= 1'b0;
        end else begin
            return_data <= slice_ring_data[31:24];
            return_frame <= slice_ring_frame[3];
        end
    end

    assign ring_out_data = return_data;
    assign ring_out_frame = return_frame;

    // SCAN
    // Chains are stitched after placement, and the outputs are tied low until then.
    assign scan_out = 9'd0;

endmodule
