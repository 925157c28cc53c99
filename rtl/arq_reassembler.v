// Reassembler: picks a flow with released segments, reads its pointer row and block, frees the slot.
module arq_reassembler #(
    parameter FLOWS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // WINDOWS
    input  wire [16*FLOWS-1:0]  window_start,
    input  wire [7*FLOWS-1:0]   window_count,
    output wire                 take_valid,
    output wire [2:0]           take_flow,

    // RESTART WALK
    input  wire                 walk_busy,
    input  wire [2:0]           walk_flow,
    input  wire                 walk_hold,          // the walk owns the pointer table's read port
    input  wire                 walk_request,
    input  wire [5:0]           walk_row,
    input  wire                 abort_request,
    output wire                 abort_done,
    output wire [FLOWS-1:0]     flow_busy,

    // POINTER TABLE READ
    input  wire                 pointer_write_next,
    output reg                  pointer_read,
    output reg  [5:0]           pointer_read_row,
    output reg  [2:0]           pointer_read_flow,
    input  wire [13:0]          pointer_field,
    output wire                 pointer_load,       // the looked-up row is at the macro's pins

    // SLOT STORE READ
    output reg                  pair0_read,
    output reg  [8:0]           pair0_address,
    input  wire [63:0]          pair0_data,
    output reg                  pair1_read,
    output reg  [8:0]           pair1_address,
    input  wire [63:0]          pair1_data,
    output wire                 pair_load,          // the block words are at the macros' pins
    output wire                 release_valid,
    output wire [5:0]           release_slot,

    // DISCARDED BYTES
    output wire                 discard_valid,
    output wire [2:0]           discard_flow,
    output wire [3:0]           discard_bytes,

    // FRAME OUTPUT
    output wire                 frame_valid,
    input  wire                 frame_ready,
    output wire [63:0]          frame_data,
    output wire [7:0]           frame_keep,
    output wire                 frame_last,
    output wire                 frame_abort,
    output wire                 frame_first,
    output wire [2:0]           frame_flow,
    output wire                 frame_chunk_end
);

    localparam ENTRIES = 3;

    integer f;

    // LOOKUP STAGE
    reg  [2:0]  lookup;                     // read presented, in the macro, field valid
    reg         lookup_ready;
    reg  [2:0]  lookup_flow;
    reg  [5:0]  ready_slot;
    reg  [7:0]  ready_boundary;
    wire        lookup_busy = (lookup != 3'd0) || lookup_ready;

    // ROUND ROBIN
    reg  [2:0]       last_flow;
    wire [FLOWS-1:0] eligible;

    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_eligible
            localparam [2:0] INDEX = flow;

            assign eligible[flow] = (window_count[7*flow +: 7] != 7'd0) && !(walk_busy && (walk_flow == INDEX));
        end
    endgenerate

    reg         found;
    reg  [2:0]  choice;
    reg  [2:0]  candidate;
    reg  [FLOWS-1:0] candidate_select;

    always @(*) begin
        found = 1'b0;
        choice = 3'd0;
        candidate = last_flow;
        candidate_select = {FLOWS{1'b0}};
        for (f = 0; f < FLOWS; f = f + 1) begin
            candidate = (candidate == FLOWS - 1) ? 3'd0 : (candidate + 3'd1);
            candidate_select = {{(FLOWS-1){1'b0}}, 1'b1} << candidate;
            if (!found && ((eligible & candidate_select) != {FLOWS{1'b0}})) begin
                found = 1'b1;
                choice = candidate;
            end
        end
    end

    // the oldest released row of the chosen flow
    reg  [5:0]  chosen_start;
    reg  [5:0]  chosen_count;

    always @(*) begin
        chosen_start = 6'd0;
        chosen_count = 6'd0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            if (choice == f[2:0]) begin
                chosen_start = window_start[16*f +: 6];
                chosen_count = window_count[7*f +: 6];
            end
        end
    end

    // A read is never placed in a cycle with a pointer write: writes win and the read waits.
    wire        grant = found && !lookup_busy && !walk_hold && !pointer_write_next;

    // The count of the taken flow drops a cycle after the grant. A check in that cycle sees one row
    // more than there is, which only narrows its window, and no second grant can come so soon.
    reg         taking;
    wire        segment_clk;

    assign take_valid = taking;
    assign take_flow = lookup_flow;

    // the last flow stays on the free clock, since the grant that opens the segment gate reads it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_flow <= 3'd0;
            taking <= 1'b0;
            pointer_read <= 1'b0;
        end else begin
            taking <= grant;
            pointer_read <= walk_request || grant;
            if (grant) begin
                last_flow <= choice;
            end
        end
    end

    always @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_read_row <= 6'd0;
            pointer_read_flow <= 3'd0;
        end else begin
            if (walk_request) begin
                pointer_read_row <= walk_row;
                pointer_read_flow <= walk_flow;
            end else if (grant) begin
                pointer_read_row <= chosen_start - chosen_count;
                pointer_read_flow <= choice;
            end
        end
    end

    // READ STAGE
    reg         reading;
    reg  [2:0]  read_index;
    reg  [5:0]  read_slot;
    reg  [1:0]  queue_count;
    reg  [1:0]  entry_count;
    reg  [2:0]  flight;                     // pair reads in the macros, data at the pins
    wire [1:0]  in_flight = {1'b0, flight[0]} + {1'b0, flight[1]} + {1'b0, flight[2]};
    wire        read_start = lookup_ready && !reading && (queue_count != 2'd2);
    wire        issue = reading && (({1'b0, entry_count} + {1'b0, in_flight}) < ENTRIES);
    wire        last_read = (read_index == 3'd7);

    // SEGMENT STATE GATE
    // The load conditions of the addresses, the lookup result, the read position and the queue
    // entries, all made of registers outside the gate.
    arq_clock_gate u_segment_gate (
        .clk       (clk),
        .enable    (walk_request || grant || lookup[2] || read_start || issue),
        .scan_en   (scan_en),
        .gated_clk (segment_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup <= 3'd0;
            lookup_ready <= 1'b0;
        end else begin
            lookup <= {lookup[1:0], grant};
            if (lookup[2]) begin
                lookup_ready <= 1'b1;
            end else if (read_start) begin
                lookup_ready <= 1'b0;
            end
        end
    end

    always @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_flow <= 3'd0;
            ready_slot <= 6'd0;
            ready_boundary <= 8'd0;
        end else begin
            if (grant) begin
                lookup_flow <= choice;
            end
            if (lookup[2]) begin
                ready_slot <= pointer_field[5:0];
                ready_boundary <= pointer_field[13:6];
            end
        end
    end

    assign pointer_load = lookup[1];

    // Both pairs are read at once: beat 2j of the block from pair 1 and beat 2j + 1 from pair 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            pair0_read <= 1'b0;
            pair1_read <= 1'b0;
            flight <= 3'd0;
        end else begin
            flight <= {flight[1:0], issue};
            pair0_read <= issue && !last_read;
            pair1_read <= issue;
            if (read_start) begin
                reading <= 1'b1;
            end else if (issue) begin
                reading <= !last_read;
            end
        end
    end

    always @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 3'd0;
            read_slot <= 6'd0;
            pair0_address <= 9'd0;
            pair1_address <= 9'd0;
        end else begin
            if (read_start) begin
                read_index <= 3'd0;
                read_slot <= ready_slot;
            end else if (issue) begin
                read_index <= read_index + 3'd1;
                pair0_address <= {read_slot, read_index + 3'd1};
                pair1_address <= {read_slot, read_index};
            end
        end
    end

    assign pair_load = flight[1];

    // the slot is free once its last read is placed
    assign release_valid = issue && last_read;
    assign release_slot = read_slot;

    // SEGMENT QUEUE
    reg  [2:0]  queue_flow [0:1];
    reg  [7:0]  queue_boundary [0:1];
    reg         queue_head;
    wire        segment_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, read_start} - {1'b0, segment_done};
            if (segment_done) begin
                queue_head <= !queue_head;
            end
        end
    end

    always @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_flow[0] <= 3'd0;
            queue_flow[1] <= 3'd0;
            queue_boundary[0] <= 8'd0;
            queue_boundary[1] <= 8'd0;
        end else begin
            if (read_start) begin
                queue_flow[queue_head ^ queue_count[0]] <= lookup_flow;
                queue_boundary[queue_head ^ queue_count[0]] <= ready_boundary;
            end
        end
    end

    wire        segment_valid = (queue_count != 2'd0);

    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_busy
            localparam [2:0] INDEX = flow;

            wire in_lookup = lookup_busy && (lookup_flow == INDEX);
            wire in_head = (queue_count != 2'd0) && (queue_flow[queue_head] == INDEX);
            wire in_tail = (queue_count == 2'd2) && (queue_flow[!queue_head] == INDEX);

            assign flow_busy[flow] = in_lookup || in_head || in_tail;
        end
    endgenerate

    // BLOCK ENTRIES
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    wire        entry_done;
    wire        push = flight[2];
    wire [127:0] entry_data [0:ENTRIES-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            entry_count <= 2'd0;
        end else begin
            entry_count <= entry_count + {1'b0, push} - {1'b0, entry_done};
            if (push) begin
                write_pointer <= (write_pointer == ENTRIES - 1) ? 2'd0 : (write_pointer + 2'd1);
            end
            if (entry_done) begin
                read_pointer <= (read_pointer == ENTRIES - 1) ? 2'd0 : (read_pointer + 2'd1);
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [1:0] INDEX = entry;

            wire         entry_clk;
            reg  [127:0] data_q;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && (write_pointer == INDEX)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= {pair0_data, pair1_data};
            end

            assign entry_data[entry] = data_q;
        end
    endgenerate

    // read pointer never reaches three
    wire [127:0] read_entry = read_pointer[1] ? entry_data[2] : entry_data[{1'b0, read_pointer[0]}];

    // ALIGNMENT AND OUTPUT
    arq_reassembler_align #(
        .FLOWS (FLOWS)
    ) u_align (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .segment_valid    (segment_valid),
        .segment_flow     (queue_flow[queue_head]),
        .segment_boundary (queue_boundary[queue_head]),
        .entry_valid      (entry_count != 2'd0),
        .entry_data       (read_entry),
        .entry_done       (entry_done),
        .segment_done     (segment_done),
        .abort_request    (abort_request),
        .abort_flow       (walk_flow),
        .abort_done       (abort_done),
        .discard_valid    (discard_valid),
        .discard_flow     (discard_flow),
        .discard_bytes    (discard_bytes),
        .frame_valid      (frame_valid),
        .frame_ready      (frame_ready),
        .frame_data       (frame_data),
        .frame_keep       (frame_keep),
        .frame_last       (frame_last),
        .frame_abort      (frame_abort),
        .frame_first      (frame_first),
        .frame_flow       (frame_flow),
        .frame_chunk_end  (frame_chunk_end)
    );

endmodule
