// Ingress parser: LPDU framing and dispatch by flow on the input path, and the registered beat broadcast.
module arq_parser (
    input  wire        clk,
    input  wire        rst_n,

    // INGRESS FROM THE FEC DECODER
    input  wire [63:0] ingress_tdata,
    input  wire        ingress_tvalid,
    output wire        ingress_tready,
    input  wire        ingress_tlast,
    input  wire [1:0]  ingress_tuser,

    // BEATS TO THE SLICES
    output wire [3:0]  lpdu_valid,
    output wire [4:0]  lpdu_beat,
    output wire [63:0] lpdu_data,
    output wire [2:0]  lpdu_flow,
    output wire        lpdu_abort,
    output wire        lpdu_error,
    output wire        lpdu_frame_end,

    // FRAME ENDS THAT NO SLICE RECORDS
    output wire        lone_frame_end,

    // COUNT EVENTS
    output wire        unknown_flow_event,
    output wire        short_event,
    output wire        long_event,
    output wire        decoder_error_event
);

`include "arq_sizes.vh"

    // A frame end dropped here must reach the ACK builder in the cycle in which a slice record
    // of the same beat would: this output register, five cycles through the slice and the
    // top's record register.
    localparam LONE_STAGES = 7;
    localparam [4:0] SLICE_FLOWS = FLOWS_PER_SLICE;
    localparam [19:0] FIRST_FLOWS = {SLICE_FLOWS * 5'd3, SLICE_FLOWS * 5'd2, SLICE_FLOWS, 5'd0};

    // RESET RELEASE
    // The slices synchronize this level's reset again, so ingress opens three cycles later.
    reg  [2:0]  release_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_delay <= 3'd0;
        end else begin
            release_delay <= {release_delay[1:0], 1'b1};
        end
    end

    assign ingress_tready = release_delay[2];

    // INPUT PATH
    // Framing and the flow decode work on the ingress pins, and the broadcast register below is
    // the ingress register.
    wire        accept = ingress_tvalid && release_delay[2];

    // FRAMING
    reg  [4:0]  beat;
    reg         discarding;
    reg  [3:0]  held_slices;
    reg  [2:0]  held_local;
    reg         held_error;

    wire        first_beat = (beat == 5'd0);
    wire        final_beat = (beat == 5'd16);

    // HEADER DECODE
    // Every term fed by the ingress pins is combined here with a register (the beat count, accept),
    // because the simulator that runs the testbench never re-evaluates logic that the pins alone feed.
    reg  [3:0]  slices_now;
    reg  [2:0]  local_now;
    reg  [4:0]  offset;
    integer     s;

    always @(*) begin
        slices_now = held_slices;
        local_now = held_local;

        if (first_beat) begin
            slices_now = 4'd0;
            local_now = 3'd0;
        end

        // flows below the slice's first wrap to a large offset
        for (s = 0; s < 4; s = s + 1) begin
            offset = ingress_tdata[4:0] - FIRST_FLOWS[5*s +: 5];

            if (first_beat && (offset < SLICE_FLOWS)) begin
                slices_now[s] = 1'b1;
                local_now = offset[2:0];
            end
        end
    end

    wire        known_now = |slices_now;
    wire        take = accept && !discarding;
    wire        lpdu_end = ingress_tlast || final_beat;
    wire        short_end = ingress_tlast && !final_beat;
    wire        long_end = final_beat && !ingress_tlast;
    wire        frame_end = accept && ingress_tlast && ingress_tuser[1];
    wire        error_seen = held_error || ingress_tuser[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 5'd0;
            discarding <= 1'b0;
            held_slices <= 4'd0;
            held_local <= 3'd0;
            held_error <= 1'b0;
        end else if (accept) begin
            if (discarding) begin
                discarding <= !ingress_tlast;
            end else if (lpdu_end) begin
                beat <= 5'd0;
                discarding <= long_end;
            end else begin
                beat <= beat + 5'd1;
            end

            if (take && first_beat) begin
                held_slices <= slices_now;
                held_local <= local_now;
            end

            if (take) begin
                held_error <= error_seen && !lpdu_end;
            end
        end
    end

    // BROADCAST REGISTER
    reg  [3:0]  valid_q;
    reg  [4:0]  beat_q;
    reg  [63:0] data_q;
    reg  [2:0]  flow_q;
    reg         abort_q;
    reg         error_q;
    reg         frame_end_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
            abort_q <= 1'b0;
            frame_end_q <= 1'b0;
        end else begin
            valid_q <= {4{take}} & slices_now;

            if (accept) begin
                abort_q <= short_end || long_end;
                frame_end_q <= frame_end;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_q <= beat;
            data_q <= ingress_tdata;
            flow_q <= local_now;
            error_q <= ingress_tuser[0];
        end
    end

    assign lpdu_valid = valid_q;
    assign lpdu_beat = beat_q;
    assign lpdu_data = data_q;
    assign lpdu_flow = flow_q;
    assign lpdu_abort = abort_q;
    assign lpdu_error = error_q;
    assign lpdu_frame_end = frame_end_q;

    // FRAME-END DELAY LINE
    wire        lone_now = accept && frame_end && (discarding || !known_now);
    reg  [LONE_STAGES-1:0] lone_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lone_delay <= {LONE_STAGES{1'b0}};
        end else begin
            lone_delay <= {lone_delay[LONE_STAGES-2:0], lone_now};
        end
    end

    assign lone_frame_end = lone_delay[LONE_STAGES-1];

    // COUNT EVENTS
    reg         unknown_q;
    reg         short_q;
    reg         long_q;
    reg         decoder_error_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unknown_q <= 1'b0;
            short_q <= 1'b0;
            long_q <= 1'b0;
            decoder_error_q <= 1'b0;
        end else begin
            unknown_q <= take && first_beat && !known_now;
            short_q <= take && short_end;
            long_q <= take && long_end;
            decoder_error_q <= take && lpdu_end && error_seen;
        end
    end

    assign unknown_flow_event = unknown_q;
    assign short_event = short_q;
    assign long_event = long_q;
    assign decoder_error_event = decoder_error_q;

endmodule
