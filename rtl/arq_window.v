// Window unit: header check, window update in the two cycles after the verdict, and the records.
module arq_window #(
    parameter FLOWS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // HEADER CHECK
    input  wire                 check_strobe,       // header in the third delay stage
    input  wire                 check_live,         // its LPDU is still in reception
    input  wire [2:0]           header_flow,
    input  wire [FLOWS-1:0]     header_select,
    input  wire [15:0]          header_ssn,
    input  wire                 header_malformed,
    input  wire                 header_killed,
    input  wire [FLOWS-1:0]     flow_enable,
    input  wire                 walk_busy,
    input  wire [2:0]           walk_flow,
    input  wire [6:0]           free_count,
    input  wire [6:0]           first_free,         // 64 when no slot is free
    output reg                  check_take,
    output reg  [5:0]           check_slot,
    output reg  [1:0]           check_class,
    output reg  [5:0]           check_distance,
    output reg                  allocate,

    // VERDICT
    input  wire                 verdict_valid,
    input  wire [2:0]           verdict_flow,
    input  wire                 verdict_bad,
    input  wire                 verdict_take,
    input  wire [5:0]           verdict_slot,
    input  wire [1:0]           verdict_class,
    input  wire [5:0]           verdict_distance,
    input  wire                 verdict_killed,
    input  wire                 verdict_frame_end,
    input  wire [5:0]           verdict_row,
    input  wire [7:0]           verdict_boundary,   // padding flag and offset
    input  wire                 restart_exec,
    input  wire [2:0]           restart_flow,

    // POINTER TABLE WRITE
    output reg                  pointer_write,
    output reg  [5:0]           pointer_row,
    output reg  [2:0]           pointer_flow,
    output reg  [15:0]          pointer_field,

    // SLOT RELEASE
    output wire                 release_valid,
    output wire [5:0]           release_slot,

    // WINDOWS
    input  wire                 take_valid,         // the reassembler takes a released row
    input  wire [2:0]           take_flow,
    output wire [16*FLOWS-1:0]  window_start,
    output wire [7*FLOWS-1:0]   window_count,
    output wire [64*FLOWS-1:0]  window_bitmap,

    // RESTART LOAD
    input  wire                 load_valid,
    input  wire [2:0]           load_flow,
    input  wire [15:0]          load_start,
    output wire                 load_ready,

    // COUNT EVENTS
    output reg                  event_valid,
    output reg  [2:0]           event_flow,
    output reg  [4:0]           event_kind,         // good, bad, duplicate, window, no slot

    // RECORDS
    output reg                  state_valid,
    output reg  [2:0]           state_flow,
    output reg                  state_good,         // good verdict, committed or dropped
    output reg                  state_bad,
    output reg  [15:0]          state_start,
    output reg  [63:0]          state_bitmap,
    output reg                  state_frame_end
);

    // The flow and record gates also run during reset. Simulation models of their registers act
    // on the reset's falling edge, and a reset held low from power-up has none. The W1 and W2
    // registers are read only after a load, so their gates need no reset term.

    localparam [1:0] CLASS_TAKEN = 2'd0;
    localparam [1:0] CLASS_DUPLICATE = 2'd1;
    localparam [1:0] CLASS_WINDOW = 2'd2;
    localparam [1:0] CLASS_NO_SLOT = 2'd3;
    localparam [6:0] RESERVE = FLOWS;

    integer f;

    // FLOW SELECTS
    wire [FLOWS-1:0] verdict_select;
    wire [FLOWS-1:0] update_select;

    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_select
            localparam [2:0] INDEX = flow;

            assign verdict_select[flow] = (verdict_flow == INDEX);
        end
    endgenerate

    // HEADER CHECK
    // It runs three cycles after the header, when the update of the LPDU before it, even back to
    // back, has reached the window registers, so it needs no forwarding. The distance is formed
    // for every flow and then selected, so that the subtraction starts at registers.
    reg  [15:0] distance;
    reg  [63:0] check_bitmap;
    reg  [6:0]  check_count;

    always @(*) begin
        distance = 16'd0;
        check_bitmap = 64'd0;
        check_count = 7'd0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            distance = distance | ({16{header_select[f]}} & (header_ssn - window_start[16*f +: 16]));
            check_bitmap = check_bitmap | ({64{header_select[f]}} & window_bitmap[64*f +: 64]);
            check_count = check_count | ({7{header_select[f]}} & window_count[7*f +: 7]);
        end
    end

    wire        near = (distance[15:6] == 10'd0);
    wire        duplicate = distance[15] | (near & check_bitmap[distance[5:0]]);
    wire        in_window = near & (({1'b0, distance[5:0]} + check_count) < 7'd64);
    wire        at_start = near & (distance[5:0] == 6'd0);
    wire        slot_ok = (free_count > RESERVE) | (at_start & !first_free[6]);
    wire        walking = walk_busy & (walk_flow == header_flow);
    wire        blocked = ((flow_enable & header_select) == {FLOWS{1'b0}}) | walking | header_killed;
    wire        take = check_live & !header_malformed & !blocked & !duplicate & in_window & slot_ok;

    reg  [1:0]  check_verdict;

    always @(*) begin
        if (blocked) begin
            check_verdict = CLASS_WINDOW;
        end else if (duplicate) begin
            check_verdict = CLASS_DUPLICATE;
        end else if (!in_window) begin
            check_verdict = CLASS_WINDOW;
        end else if (!slot_ok) begin
            check_verdict = CLASS_NO_SLOT;
        end else begin
            check_verdict = CLASS_TAKEN;
        end
    end

    // Every header updates the result, so a cancelled check clears the take of the LPDU before.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_take <= 1'b0;
            check_slot <= 6'd0;
            check_class <= CLASS_TAKEN;
            check_distance <= 6'd0;
            allocate <= 1'b0;
        end else begin
            allocate <= check_strobe && take;
            if (check_strobe) begin
                check_take <= take;
                check_slot <= first_free[5:0];
                check_class <= check_verdict;
                check_distance <= distance[5:0];
            end
        end
    end

    // W1: SET BIT D AND WRITE THE POINTER FIELD
    // Between the check and the verdict no other LPDU of the flow can commit, so d is still valid.
    wire        verdict_hit = restart_exec && (restart_flow == verdict_flow);
    wire        verdict_commit = verdict_valid && !verdict_bad && verdict_take && !verdict_killed && !verdict_hit;
    wire [63:0] verdict_bit = {64{verdict_commit}} & (64'd1 << verdict_distance);
    reg  [63:0] verdict_bitmap;

    always @(*) begin
        verdict_bitmap = 64'd0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            verdict_bitmap = verdict_bitmap | ({64{verdict_select[f]}} & window_bitmap[64*f +: 64]);
        end
    end

    reg         w1_valid;
    reg  [2:0]  w1_flow;
    reg         w1_bad;
    reg         w1_take;
    reg  [5:0]  w1_slot;
    reg  [1:0]  w1_class;
    reg         w1_killed;
    reg         w1_commit;
    reg         w1_frame_end;
    reg  [63:0] w1_bitmap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_valid <= 1'b0;
            pointer_write <= 1'b0;
        end else begin
            w1_valid <= verdict_valid;
            pointer_write <= verdict_commit;
        end
    end

    // the bitmap has a gate of its own with the same enable
    wire        w1_control_clk;

    arq_clock_gate u_w1_control_gate (
        .clk       (clk),
        .enable    (verdict_valid),
        .scan_en   (scan_en),
        .gated_clk (w1_control_clk)
    );

    always @(posedge w1_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_flow <= 3'd0;
            w1_bad <= 1'b0;
            w1_take <= 1'b0;
            w1_slot <= 6'd0;
            w1_class <= CLASS_TAKEN;
            w1_killed <= 1'b0;
            w1_commit <= 1'b0;
            w1_frame_end <= 1'b0;
            pointer_row <= 6'd0;
            pointer_flow <= 3'd0;
            pointer_field <= 16'd0;
        end else begin
            w1_flow <= verdict_flow;
            w1_bad <= verdict_bad;
            w1_take <= verdict_take;
            w1_slot <= verdict_slot;
            w1_class <= verdict_class;
            w1_killed <= verdict_killed || verdict_hit;
            w1_commit <= verdict_commit;
            w1_frame_end <= verdict_frame_end;
            if (verdict_commit) begin
                pointer_row <= verdict_row;
                pointer_flow <= verdict_flow;
                pointer_field <= {2'b00, verdict_boundary, verdict_slot};
            end
        end
    end

    wire        w1_clk;

    arq_clock_gate u_w1_gate (
        .clk       (clk),
        .enable    (verdict_valid),
        .scan_en   (scan_en),
        .gated_clk (w1_clk)
    );

    always @(posedge w1_clk) begin
        w1_bitmap <= verdict_bitmap | verdict_bit;
    end

    // W2, FIRST STAGE: FIRST HOLE
    wire        w1_hit = restart_exec && (restart_flow == w1_flow);
    wire [6:0]  hole;

    arq_first_hole u_first_hole (
        .bits  (w1_bitmap),
        .count (hole)
    );

    reg         w2_valid;
    reg  [2:0]  w2_flow;
    reg         w2_bad;
    reg         w2_take;
    reg  [5:0]  w2_slot;
    reg  [1:0]  w2_class;
    reg         w2_killed;
    reg         w2_commit;
    reg         w2_frame_end;
    reg  [6:0]  w2_advance;
    reg  [63:0] w2_bitmap;

    wire        w2_clk;

    arq_clock_gate u_w2_gate (
        .clk       (clk),
        .enable    (w1_valid),
        .scan_en   (scan_en),
        .gated_clk (w2_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w2_valid <= 1'b0;
        end else begin
            w2_valid <= w1_valid;
        end
    end

    always @(posedge w2_clk or negedge rst_n) begin
        if (!rst_n) begin
            w2_flow <= 3'd0;
            w2_bad <= 1'b0;
            w2_take <= 1'b0;
            w2_slot <= 6'd0;
            w2_class <= CLASS_TAKEN;
            w2_killed <= 1'b0;
            w2_commit <= 1'b0;
            w2_frame_end <= 1'b0;
            w2_advance <= 7'd0;
        end else begin
            w2_flow <= w1_flow;
            w2_bad <= w1_bad;
            w2_take <= w1_take;
            w2_slot <= w1_slot;
            w2_class <= w1_class;
            w2_killed <= w1_killed || w1_hit;
            w2_commit <= w1_commit && !w1_hit;
            w2_frame_end <= w1_frame_end;
            w2_advance <= hole;
        end
    end

    always @(posedge w2_clk) begin
        w2_bitmap <= w1_bitmap;
    end

    // W2, SECOND STAGE: SHIFT AND ADVANCE
    // A restart command in this cycle still wins, as the registers load at its end.
    wire        w2_hit = restart_exec && (restart_flow == w2_flow);
    wire        commit = w2_valid && w2_commit && !w2_hit;
    wire        dropped = w2_killed || w2_hit;
    wire [63:0] shifted = w2_bitmap >> w2_advance;
    wire        load_accept = load_valid && !w2_valid;
    reg  [15:0] current_start;
    reg  [63:0] current_bitmap;

    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_update_select
            localparam [2:0] INDEX = flow;

            assign update_select[flow] = (w2_flow == INDEX);
        end
    endgenerate

    always @(*) begin
        current_start = 16'd0;
        current_bitmap = 64'd0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            current_start = current_start | ({16{update_select[f]}} & window_start[16*f +: 16]);
            current_bitmap = current_bitmap | ({64{update_select[f]}} & window_bitmap[64*f +: 64]);
        end
    end

    wire [15:0] advanced_start = current_start + {9'd0, w2_advance};

    assign release_valid = w2_valid && w2_take && !commit;
    assign release_slot = w2_slot;
    assign load_ready = !w2_valid;

    // WINDOW REGISTERS
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_flow
            localparam [2:0] INDEX = flow;

            wire        advance_here = commit && (w2_flow == INDEX);
            wire        load_here = load_accept && (load_flow == INDEX);
            wire        take_here = take_valid && (take_flow == INDEX);
            wire [6:0]  added = advance_here ? w2_advance : 7'd0;
            wire        window_clk;
            reg  [15:0] start_q;
            reg  [63:0] bitmap_q;
            reg  [6:0]  count_q;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance_here || load_here || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (window_clk)
            );

            always @(posedge window_clk or negedge rst_n) begin
                if (!rst_n) begin
                    start_q <= 16'd0;
                    bitmap_q <= 64'd0;
                end else if (load_here) begin
                    start_q <= load_start;
                    bitmap_q <= 64'd0;
                end else begin
                    start_q <= advanced_start;
                    bitmap_q <= shifted;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_q <= 7'd0;
                end else if (load_here) begin
                    count_q <= 7'd0;
                end else begin
                    count_q <= count_q + added - {6'd0, take_here};
                end
            end

            assign window_start[16*flow +: 16] = start_q;
            assign window_bitmap[64*flow +: 64] = bitmap_q;
            assign window_count[7*flow +: 7] = count_q;
        end
    endgenerate

    // COUNT EVENTS
    wire        kept = !w2_bad && !commit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_flow <= 3'd0;
            event_kind <= 5'd0;
        end else begin
            event_valid <= w2_valid;
            event_flow <= w2_flow;
            event_kind[0] <= commit;
            event_kind[1] <= w2_bad;
            event_kind[2] <= kept && !dropped && (w2_class == CLASS_DUPLICATE);
            event_kind[3] <= kept && (dropped || (w2_class == CLASS_WINDOW) || (w2_class == CLASS_TAKEN));
            event_kind[4] <= kept && !dropped && (w2_class == CLASS_NO_SLOT);
        end
    end

    // RECORDS
    wire        record_clk;

    arq_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (w2_valid || load_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 1'b0;
        end else begin
            state_valid <= w2_valid || load_accept;
        end
    end

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_flow <= 3'd0;
            state_good <= 1'b0;
            state_bad <= 1'b0;
            state_start <= 16'd0;
            state_bitmap <= 64'd0;
            state_frame_end <= 1'b0;
        end else if (w2_valid) begin
            state_flow <= w2_flow;
            state_good <= !w2_bad;
            state_bad <= w2_bad;
            state_start <= commit ? advanced_start : current_start;
            state_bitmap <= commit ? shifted : current_bitmap;
            state_frame_end <= w2_frame_end;
        end else begin
            state_flow <= load_flow;
            state_good <= 1'b0;
            state_bad <= 1'b0;
            state_start <= load_start;
            state_bitmap <= 64'd0;
            state_frame_end <= 1'b0;
        end
    end

endmodule
