// Selective-ACK builder: mirror of every flow's window, per-flow counts and the payload sequencer.
module arq_ack_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // WINDOW RECORDS FROM THE SLICES
    input  wire [3:0]   state_valid,
    input  wire [11:0]  state_flow,
    input  wire [3:0]   state_good,
    input  wire [3:0]   state_bad,
    input  wire [63:0]  state_start,
    input  wire [255:0] state_bitmap,
    input  wire [3:0]   state_frame_end,
    input  wire         lone_frame_end,

    // ACK PORT
    output wire [63:0]  ack_data,
    output wire         ack_valid,
    input  wire         ack_ready,
    output wire         ack_first,
    output wire         ack_last,

    // COUNT EVENT
    output wire         ack_event
);

`include "arq_sizes.vh"

    localparam FLOWS = 4 * FLOWS_PER_SLICE;

    // RECORD INPUT REGISTERS
    reg  [3:0]   record_valid;
    reg  [11:0]  record_flow;
    reg  [3:0]   record_good;
    reg  [3:0]   record_bad;
    reg  [63:0]  record_start;
    reg  [255:0] record_bitmap;
    reg  [3:0]   record_frame_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 4'd0;
        end else begin
            record_valid <= state_valid;
        end
    end

    always @(posedge clk) begin
        record_flow <= state_flow;
        record_good <= state_good;
        record_bad <= state_bad;
        record_start <= state_start;
        record_bitmap <= state_bitmap;
        record_frame_end <= state_frame_end;
    end

    // FRAME ENDS OF THE RECORDS
    wire [4:0]   frame_end_marks = {lone_frame_end, record_valid & record_frame_end};
    reg  [2:0]   frame_end_sum;
    integer i;

    always @(*) begin
        frame_end_sum = 3'd0;
        for (i = 0; i < 5; i = i + 1) begin
            frame_end_sum = frame_end_sum + {2'd0, frame_end_marks[i]};
        end
    end

    // SEQUENCER STATE
    reg              valid_q;
    reg              beat_header;
    reg              beat_bitmap;
    reg              beat_last;
    reg  [4:0]       header_count;
    reg  [7:0]       header_frame_ends;
    reg  [15:0]      payload_number;
    reg  [FLOWS-1:0] listed;
    reg  [FLOWS-1:0] payload_flows;
    reg              pending;
    reg  [7:0]       merged;

    // DECISION REGISTER
    // The payload decision runs a cycle after the records, from registers, which keeps the header
    // count off the path from the record registers.
    reg  [FLOWS-1:0] goods_q;
    reg  [2:0]       frame_ends_q;

    wire             beat_taken = valid_q && ack_ready;
    wire             port_free = !valid_q || (ack_ready && beat_last);
    wire             frame_end_now = (frame_ends_q != 3'd0);
    wire             payload_start = (pending || frame_end_now) && port_free;
    wire             flows_left = |payload_flows;
    wire             entry_load = beat_taken && (beat_header || beat_bitmap) && flows_left;

    // NEXT LISTED FLOW
    // The lowest flow left in payload_flows is kept one-hot in a register of its own, so that the
    // entry read starts from a register rather than from a carry chain over all flows.
    reg  [FLOWS-1:0] entry_select;
    wire [FLOWS-1:0] flows_later = payload_flows & ~entry_select;
    wire [FLOWS-1:0] select_later = flows_later & (~flows_later + 1'b1);

    // MIRROR AND COUNTS
    wire [FLOWS-1:0] good_events;
    wire [80*FLOWS-1:0] mirror;
    wire [16*FLOWS-1:0] counts;

    genvar g;
    generate
        for (g = 0; g < FLOWS; g = g + 1) begin : g_flow
            localparam SLICE = g / FLOWS_PER_SLICE;
            localparam LOCAL = g % FLOWS_PER_SLICE;

            wire        write = record_valid[SLICE] && (record_flow[3*SLICE +: 3] == LOCAL[2:0]);
            wire        good_event = write && record_good[SLICE];
            wire        bad_event = write && record_bad[SLICE];
            wire        counts_restart = entry_load && entry_select[g];
            wire        mirror_clk;
            reg  [15:0] mirror_start;
            reg  [63:0] mirror_bitmap;
            reg  [7:0]  good_count;
            reg  [7:0]  bad_count;

            // open in reset, so that the mirror also clears when reset is low from time zero
            arq_clock_gate u_mirror_gate (
                .clk       (clk),
                .enable    (write || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (mirror_clk)
            );

            always @(posedge mirror_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mirror_start <= 16'd0;
                    mirror_bitmap <= 64'd0;
                end else begin
                    mirror_start <= record_start[16*SLICE +: 16];
                    mirror_bitmap <= record_bitmap[64*SLICE +: 64];
                end
            end

            // a record in the cycle of the entry read belongs to the next interval
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    good_count <= 8'd0;
                    bad_count <= 8'd0;
                end else if (counts_restart) begin
                    good_count <= {7'd0, good_event};
                    bad_count <= {7'd0, bad_event};
                end else begin
                    if (good_event && (good_count != 8'hFF)) begin
                        good_count <= good_count + 8'd1;
                    end

                    if (bad_event && (bad_count != 8'hFF)) begin
                        bad_count <= bad_count + 8'd1;
                    end
                end
            end

            assign good_events[g] = good_event;
            assign mirror[80*g +: 80] = {mirror_start, mirror_bitmap};
            assign counts[16*g +: 16] = {bad_count, good_count};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            goods_q <= {FLOWS{1'b0}};
            frame_ends_q <= 3'd0;
        end else begin
            goods_q <= good_events;
            frame_ends_q <= frame_end_sum;
        end
    end

    // HEADER FIELDS
    wire [FLOWS-1:0] flows_now = listed | goods_q;
    wire [FLOWS-1:0] select_now = flows_now & (~flows_now + 1'b1);
    wire [8:0]       merged_sum = {1'b0, merged} + {6'd0, frame_ends_q};
    wire [7:0]       frame_ends_total = merged_sum[8] ? 8'hFF : merged_sum[7:0];
    reg  [4:0]       listed_total;

    always @(*) begin
        listed_total = 5'd0;
        for (i = 0; i < FLOWS; i = i + 1) begin
            listed_total = listed_total + {4'd0, flows_now[i]};
        end
    end

    // ENTRY READ
    reg  [79:0]      entry_read;
    reg  [15:0]      counts_read;
    reg  [4:0]       flow_read;

    always @(*) begin
        entry_read = 80'd0;
        counts_read = 16'd0;
        flow_read = 5'd0;
        for (i = 0; i < FLOWS; i = i + 1) begin
            entry_read = entry_read | ({80{entry_select[i]}} & mirror[80*i +: 80]);
            counts_read = counts_read | ({16{entry_select[i]}} & counts[16*i +: 16]);
            flow_read = flow_read | ({5{entry_select[i]}} & i[4:0]);
        end
    end

    // ENTRY REGISTER
    // Both beats of an entry come from this one read, so later records cannot tear it. The load,
    // which follows ack_ready, opens clock gates rather than selecting each bit: as a load enable it
    // reached the 101 bits through a buffer tree and a multiplexer each, past the MAC's input budget.
    // Each gate clocks at most eight bits, so that the tree takes it as a leaf: behind one gate, the
    // bits' clock came 1.1 ns after the other ACK port registers'.
    localparam ENTRY_BITS = 101;

    wire [ENTRY_BITS-1:0] entry_next = {flow_read, entry_read, counts_read};
    reg  [ENTRY_BITS-1:0] entry_q;

    generate
        for (g = 0; g < ENTRY_BITS; g = g + 8) begin : g_entry
            localparam WIDTH = (ENTRY_BITS - g < 8) ? ENTRY_BITS - g : 8;
            wire entry_clk;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q[g +: WIDTH] <= entry_next[g +: WIDTH];
            end
        end
    endgenerate

    wire [4:0]       entry_flow = entry_q[100:96];
    wire [15:0]      entry_start = entry_q[95:80];
    wire [63:0]      entry_bitmap = entry_q[79:16];
    wire [7:0]       entry_good = entry_q[7:0];
    wire [7:0]       entry_bad = entry_q[15:8];

    // PAYLOAD SEQUENCER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            beat_header <= 1'b1;
            beat_bitmap <= 1'b0;
            beat_last <= 1'b0;
            header_count <= 5'd0;
            header_frame_ends <= 8'd0;
            listed <= {FLOWS{1'b0}};
            payload_flows <= {FLOWS{1'b0}};
            entry_select <= {FLOWS{1'b0}};
            pending <= 1'b0;
            merged <= 8'd0;
        end else if (payload_start) begin
            valid_q <= 1'b1;
            beat_header <= 1'b1;
            beat_bitmap <= 1'b0;
            beat_last <= (flows_now == {FLOWS{1'b0}});
            header_count <= listed_total;
            header_frame_ends <= frame_ends_total;
            listed <= {FLOWS{1'b0}};
            payload_flows <= flows_now;
            entry_select <= select_now;
            pending <= 1'b0;
            merged <= 8'd0;
        end else begin
            listed <= flows_now;
            merged <= frame_ends_total;

            if (frame_end_now) begin
                pending <= 1'b1;
            end

            if (entry_load) begin
                beat_header <= 1'b0;
                beat_bitmap <= 1'b0;
                beat_last <= 1'b0;
                payload_flows <= flows_later;
                entry_select <= select_later;
            end else if (beat_taken && !beat_header && !beat_bitmap) begin
                beat_bitmap <= 1'b1;
                beat_last <= !flows_left;
            end else if (beat_taken) begin
                valid_q <= 1'b0;
                beat_header <= 1'b1;
                beat_bitmap <= 1'b0;
                beat_last <= 1'b0;
            end
        end
    end

    // The next number is counted ahead, so that ack_ready only loads it. Its own register is behind a
    // clock gate: as a load enable, synthesis folded ack_ready into the increment's carry chain, 15
    // gates deep. The gate is open in reset, as the mirror's are. payload_number drives the ACK port
    // and stays on the free clock, where its load is one multiplexer.
    reg  [15:0]      payload_number_next;
    wire             number_clk;

    arq_clock_gate u_number_gate (
        .clk       (clk),
        .enable    ((beat_taken && beat_header) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (number_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_number <= 16'd0;
        end else if (beat_taken && beat_header) begin
            payload_number <= payload_number_next;
        end
    end

    always @(posedge number_clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_number_next <= 16'd1;
        end else begin
            payload_number_next <= payload_number_next + 16'd1;
        end
    end

    // payload count event, registered for the wire to the ring head
    reg         sent_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_q <= 1'b0;
        end else begin
            sent_q <= beat_taken && beat_last;
        end
    end

    // OUTPUT BEAT
    wire [63:0] header_beat = {32'd0, payload_number, header_frame_ends, 3'd0, header_count};
    wire [63:0] entry_beat = {16'd0, entry_bad, entry_good, entry_start, 11'd0, entry_flow};

    assign ack_data = beat_header ? header_beat : (beat_bitmap ? entry_bitmap : entry_beat);
    assign ack_valid = valid_q;
    assign ack_first = valid_q && beat_header;
    assign ack_last = valid_q && beat_last;
    assign ack_event = sent_q;

endmodule
