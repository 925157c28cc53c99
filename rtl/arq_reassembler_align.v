// Reassembler output side: realigns each flow's bytes so that every LLC frame starts in lane 0.
module arq_reassembler_align #(
    parameter FLOWS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SEGMENT AT THE HEAD OF THE QUEUE
    input  wire         segment_valid,
    input  wire [2:0]   segment_flow,
    input  wire [7:0]   segment_boundary,   // padding flag and offset
    input  wire         entry_valid,
    input  wire [127:0] entry_data,         // two block beats, the earlier in the low half
    output wire         entry_done,
    output wire         segment_done,

    // FRAME ABORT FOR A RESTART
    input  wire         abort_request,
    input  wire [2:0]   abort_flow,
    output wire         abort_done,

    // DISCARDED BYTES
    output reg          discard_valid,
    output reg  [2:0]   discard_flow,
    output reg  [3:0]   discard_bytes,

    // FRAME OUTPUT
    output reg          frame_valid,
    input  wire         frame_ready,
    output reg  [63:0]  frame_data,
    output reg  [7:0]   frame_keep,
    output reg          frame_last,
    output reg          frame_abort,
    output reg          frame_first,
    output reg  [2:0]   frame_flow,
    output reg          frame_chunk_end
);

    // Gated clocks of registers with a reset also run during reset. Simulation models of such
    // registers act on the reset's falling edge, and a reset held low from power-up has none.

    integer f;

    // Within a frame the lane shift is constant, because a block is 15 whole beats. A flow keeps
    // the frame's first lane s and a residue of 8 - s bytes (a whole held beat when s is 0), so
    // every further beat of the frame sends one beat and the residue always holds its last bytes.
    reg  [3:0]  step;                       // block beat, and 15 flushes a frame ending with the block
    reg         split;                      // first of the two beats that close a frame
    reg         out_full;

    wire [FLOWS-1:0]    flow_framing;
    wire [FLOWS-1:0]    flow_counting;
    wire [FLOWS-1:0]    flow_first;
    wire [3*FLOWS-1:0]  flow_lane;
    wire [64*FLOWS-1:0] flow_residue;
    wire [FLOWS-1:0]    work_select;

    // WORK SELECTION
    // A restart's frame abort goes between segments.
    wire        aborting = abort_request && (step == 4'd0) && !split;
    wire [2:0]  work_flow = aborting ? abort_flow : segment_flow;

    // both flows are decoded ahead of the choice between them
    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_select
            localparam [2:0] INDEX = flow;

            assign work_select[flow] = aborting ? (abort_flow == INDEX) : (segment_flow == INDEX);
        end
    endgenerate

    reg         framing;
    reg         counting;
    reg         first;
    reg  [2:0]  lane;
    reg  [63:0] residue;

    always @(*) begin
        framing = 1'b0;
        counting = 1'b0;
        first = 1'b0;
        lane = 3'd0;
        residue = 64'd0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            framing = framing | (work_select[f] & flow_framing[f]);
            counting = counting | (work_select[f] & flow_counting[f]);
            first = first | (work_select[f] & flow_first[f]);
            lane = lane | ({3{work_select[f]}} & flow_lane[3*f +: 3]);
            residue = residue | ({64{work_select[f]}} & flow_residue[64*f +: 64]);
        end
    end

    // SEGMENT POSITION
    wire        padding = segment_boundary[7];
    wire [6:0]  offset = segment_boundary[6:0];
    wire        late_end = padding && (offset == 7'd120);
    wire        has_boundary = padding || (offset != 7'd127);
    wire [2:0]  boundary_lane = offset[2:0];
    wire        at_boundary = has_boundary && (step == offset[6:3]);
    wire        flush_step = (step == 4'd15);
    wire        final_step = late_end ? flush_step : (step == 4'd14);
    wire        two_beats = framing && (boundary_lane > lane);
    wire        closing = at_boundary && !(two_beats && !split);

    // BYTE LANES
    wire [63:0] beat = step[0] ? entry_data[127:64] : entry_data[63:0];
    wire [6:0]  fill_shift = 7'd64 - {1'b0, lane, 3'b000};
    wire [63:0] filled = residue | (beat << fill_shift);
    wire [63:0] remainder = beat >> {lane, 3'b000};
    wire [63:0] opened = beat >> {boundary_lane, 3'b000};
    wire [3:0]  residue_size = 4'd8 - {1'b0, lane};
    wire [3:0]  tail_size = split ? ({1'b0, boundary_lane} - {1'b0, lane}) : (residue_size + {1'b0, boundary_lane});
    wire [63:0] tail_mask = ~({64{1'b1}} << {tail_size, 3'b000});
    wire [63:0] tail_data = (split ? remainder : filled) & tail_mask;

    // STEP CONTROL
    wire        out_free = !out_full || frame_valid;
    wire        segment_go = !aborting && segment_valid && (entry_valid || flush_step);
    wire        go = out_free && (aborting || segment_go);
    wire        emit = go && framing;
    wire        advance = go && !aborting && !(at_boundary && two_beats && !split);
    wire        consume = advance && !flush_step;

    assign entry_done = consume && (step[0] || (step == 4'd14));
    assign segment_done = advance && final_step;
    assign abort_done = go && aborting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
            split <= 1'b0;
        end else if (go && !aborting) begin
            split <= at_boundary && two_beats && !split;
            if (segment_done) begin
                step <= 4'd0;
            end else if (advance) begin
                step <= step + 4'd1;
            end
        end
    end

    // FLOW STATE
    reg         framing_next;
    reg         counting_next;
    reg         first_next;
    reg  [2:0]  lane_next;
    reg  [63:0] residue_next;

    always @(*) begin
        framing_next = framing;
        counting_next = counting;
        first_next = first;
        lane_next = lane;
        residue_next = residue;
        if (aborting) begin
            framing_next = 1'b0;
            counting_next = 1'b1;
        end else if (closing && padding) begin
            framing_next = 1'b0;
        end else if (closing) begin
            framing_next = 1'b1;
            counting_next = 1'b0;
            first_next = 1'b1;
            lane_next = boundary_lane;
            residue_next = opened;
        end else if (at_boundary) begin
            first_next = 1'b0;
        end else if (framing) begin
            first_next = 1'b0;
            residue_next = remainder;
        end
    end

    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_flow
            wire        flow_clk;
            reg         framing_q;
            reg         counting_q;
            reg         first_q;
            reg  [2:0]  lane_q;
            reg  [63:0] residue_q;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    ((go && work_select[flow]) || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (flow_clk)
            );

            // bytes up to the first frame start after reset are discarded and counted
            always @(posedge flow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    framing_q <= 1'b0;
                    counting_q <= 1'b1;
                    first_q <= 1'b0;
                    lane_q <= 3'd0;
                end else begin
                    framing_q <= framing_next;
                    counting_q <= counting_next;
                    first_q <= first_next;
                    lane_q <= lane_next;
                end
            end

            always @(posedge flow_clk) begin
                residue_q <= residue_next;
            end

            assign flow_framing[flow] = framing_q;
            assign flow_counting[flow] = counting_q;
            assign flow_first[flow] = first_q;
            assign flow_lane[3*flow +: 3] = lane_q;
            assign flow_residue[64*flow +: 64] = residue_q;
        end
    endgenerate

    // DISCARD COUNT
    // After a padding offset nothing is counted, as counting is already off inside a frame.
    wire [3:0]  discarded = (at_boundary && !padding) ? {1'b0, boundary_lane} : 4'd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_valid <= 1'b0;
            discard_flow <= 3'd0;
            discard_bytes <= 4'd0;
        end else begin
            discard_valid <= consume && !framing && counting && (discarded != 4'd0);
            discard_flow <= work_flow;
            discard_bytes <= discarded;
        end
    end

    // OUTPUT REGISTER
    // frame_ready is sampled into the valid register, so a beat is sent only in a cycle after
    // one with frame_ready high, and it is then taken.
    reg  [63:0] out_data;
    reg  [7:0]  out_keep;
    reg         out_last;
    reg         out_first;
    reg         out_chunk_end;

    always @(*) begin
        if (aborting) begin
            out_data = residue;
            out_keep = ~(8'hFF << residue_size);
            out_last = 1'b1;
            out_first = first;
            out_chunk_end = 1'b1;
        end else if (closing) begin
            out_data = tail_data;
            out_keep = ~(8'hFF << tail_size);
            out_last = 1'b1;
            out_first = first && !split;
            out_chunk_end = padding || (step == 4'd14);
        end else begin
            out_data = filled;
            out_keep = 8'hFF;
            out_last = 1'b0;
            out_first = first;
            out_chunk_end = !at_boundary && (step == 4'd14) && !late_end;
        end
    end

    wire        hold = out_full && !frame_valid;
    wire        out_clk;

    arq_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (emit || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_full <= 1'b0;
            frame_valid <= 1'b0;
        end else begin
            out_full <= emit || hold;
            frame_valid <= (emit || hold) && frame_ready;
        end
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_keep <= 8'd0;
            frame_last <= 1'b0;
            frame_abort <= 1'b0;
            frame_first <= 1'b0;
            frame_flow <= 3'd0;
            frame_chunk_end <= 1'b0;
        end else begin
            frame_keep <= out_keep;
            frame_last <= out_last;
            frame_abort <= aborting;
            frame_first <= out_first;
            frame_flow <= work_flow;
            frame_chunk_end <= out_chunk_end;
        end
    end

    always @(posedge out_clk) begin
        frame_data <= out_data;
    end

endmodule
