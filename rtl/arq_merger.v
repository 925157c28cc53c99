// Frame merger: the four slices' frame streams onto egress, round robin at chunk boundaries.
module arq_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // FRAME STREAMS FROM THE SLICES
    input  wire [3:0]   frame_valid,
    output wire [3:0]   frame_ready,
    input  wire [255:0] frame_data,
    input  wire [31:0]  frame_keep,
    input  wire [3:0]   frame_last,
    input  wire [3:0]   frame_abort,
    input  wire [3:0]   frame_first,
    input  wire [11:0]  frame_flow,
    input  wire [3:0]   frame_chunk_end,

    // EGRESS TO THE HOST BRIDGE
    output wire [63:0]  egress_tdata,
    output wire [7:0]   egress_tkeep,
    output wire         egress_tvalid,
    input  wire         egress_tready,
    output wire         egress_tlast,
    output wire [4:0]   egress_tdest,
    output wire [1:0]   egress_tuser
);

`include "arq_sizes.vh"

    // SLICE BUFFERS
    wire [3:0]   head_valid;
    wire [315:0] head_beats;
    wire [19:0]  head_dest;
    wire [3:0]   pop;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            localparam [4:0] FIRST = FLOWS_PER_SLICE * s;

            arq_top_frame_buffer u_buffer (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .frame_valid     (frame_valid[s]),
                .frame_ready     (frame_ready[s]),
                .frame_data      (frame_data[64*s +: 64]),
                .frame_keep      (frame_keep[8*s +: 8]),
                .frame_last      (frame_last[s]),
                .frame_abort     (frame_abort[s]),
                .frame_first     (frame_first[s]),
                .frame_flow      (frame_flow[3*s +: 3]),
                .frame_chunk_end (frame_chunk_end[s]),
                .head_valid      (head_valid[s]),
                .head_beat       (head_beats[79*s +: 79]),
                .pop             (pop[s])
            );

            assign head_dest[5*s +: 5] = FIRST + {2'd0, head_beats[79*s + 75 +: 3]};
        end
    endgenerate

    // ROUND ROBIN
    // The owner keeps the port until its chunk ends, and then the next slice after it with a beat wins.
    reg  [1:0]   owner;
    reg          locked;
    reg          skid_valid;

    wire [3:0]   owner_mask = 4'b0001 << owner;
    wire [3:0]   after_owner = head_valid & (4'b1110 << owner);
    wire [3:0]   candidates = (after_owner != 4'd0) ? after_owner : head_valid;
    wire [3:0]   next_owner = candidates & (~candidates + 4'd1);
    wire [3:0]   choice = locked ? (head_valid & owner_mask) : next_owner;
    wire         move = !skid_valid && (choice != 4'd0);

    assign pop = move ? choice : 4'd0;

    reg  [78:0]  beat;
    reg  [4:0]   beat_dest;
    reg  [1:0]   choice_index;
    integer i;

    always @(*) begin
        beat = 79'd0;
        beat_dest = 5'd0;
        choice_index = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            beat = beat | ({79{choice[i]}} & head_beats[79*i +: 79]);
            beat_dest = beat_dest | ({5{choice[i]}} & head_dest[5*i +: 5]);
            choice_index = choice_index | ({2{choice[i]}} & i[1:0]);
        end
    end

    // beat fields: chunk end 78, flow 77:75, first 74, abort 73, last 72, keep 71:64, data 63:0
    wire [79:0]  egress_beat = {beat[74], beat[73], beat_dest, beat[72], beat[71:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= 2'd0;
            locked <= 1'b0;
        end else if (move) begin
            owner <= choice_index;
            locked <= !beat[78];
        end
    end

    // OUTPUT SKID REGISTER
    reg          out_valid;
    reg  [7:0]   out_control;
    reg  [71:0]  out_payload;
    reg  [79:0]  skid_beat;

    wire         out_load = !out_valid || egress_tready;
    wire [79:0]  out_next = skid_valid ? skid_beat : egress_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= skid_valid || move;
            skid_valid <= 1'b0;
        end else if (move) begin
            skid_valid <= 1'b1;
        end
    end

    // first, abort, destination and last are reset so that they are known before the first beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_control <= 8'd0;
        end else if (out_load && (skid_valid || move)) begin
            out_control <= out_next[79:72];
        end
    end

    always @(posedge clk) begin
        if (out_load && (skid_valid || move)) begin
            out_payload <= out_next[71:0];
        end
    end

    wire         skid_clk;

    arq_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (!out_load && move),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= egress_beat;
    end

    assign egress_tvalid = out_valid;
    assign egress_tuser = out_control[7:6];
    assign egress_tdest = out_control[5:1];
    assign egress_tlast = out_control[0];
    assign egress_tkeep = out_payload[71:64];
    assign egress_tdata = out_payload[63:0];

endmodule
