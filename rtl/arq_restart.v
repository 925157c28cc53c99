// Restart walk: frees every slot of a restarted flow, aborts its frame and loads the new window.
module arq_restart #(
    parameter FLOWS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // COMMAND
    input  wire                 restart_exec,
    input  wire [2:0]           restart_flow,
    input  wire [15:0]          restart_start,

    // WINDOWS
    input  wire [16*FLOWS-1:0]  window_start,
    input  wire [7*FLOWS-1:0]   window_count,
    input  wire [64*FLOWS-1:0]  window_bitmap,
    input  wire [FLOWS-1:0]     flow_busy,

    // POINTER TABLE
    input  wire                 pointer_write_next,
    output wire                 walk_request,
    output wire [5:0]           walk_row,
    output wire                 walk_load,          // a walked row is at the macro's pins
    input  wire [5:0]           pointer_slot,

    // WALK STATE
    output wire                 walk_busy,
    output reg  [2:0]           walk_flow,
    output wire                 walk_hold,
    output wire                 release_valid,
    output wire [5:0]           release_slot,
    output wire                 abort_request,
    input  wire                 abort_done,
    output wire                 load_valid,
    output reg  [15:0]          load_start,
    input  wire                 load_ready
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT = 3'd1;
    localparam [2:0] WALK = 3'd2;
    localparam [2:0] DRAIN = 3'd3;
    localparam [2:0] ABORT = 3'd4;
    localparam [2:0] LOAD = 3'd5;

    integer f;

    reg  [2:0]  phase;
    reg  [5:0]  position;
    reg  [2:0]  pending;                    // rows in the pointer table's read pipeline

    // WINDOW OF THE FLOW
    // It is frozen during the walk: every LPDU of the flow is dropped and the reassembler skips it.
    reg  [5:0]  start;
    reg  [6:0]  count;
    reg  [63:0] bitmap;
    reg         waiting;

    always @(*) begin
        start = 6'd0;
        count = 7'd0;
        bitmap = 64'd0;
        waiting = 1'b0;
        for (f = 0; f < FLOWS; f = f + 1) begin
            if (walk_flow == f[2:0]) begin
                start = window_start[16*f +: 6];
                count = window_count[7*f +: 7];
                bitmap = window_bitmap[64*f +: 64];
                waiting = flow_busy[f];
            end
        end
    end

    // HELD ROWS
    // Position k stands for SSN start + k. The last u positions are released rows that the
    // reassembler has not read, and a set bitmap bit is a segment held out of order.
    wire        released = (({1'b0, position} + count) >= 7'd64);
    wire        held = released || bitmap[position];
    wire        walking = (phase == WALK);
    wire        step = walking && (!held || !pointer_write_next);

    assign walk_request = walking && held && !pointer_write_next;
    assign walk_row = start + position;
    assign walk_busy = (phase != IDLE);
    assign walk_hold = walking;
    assign walk_load = pending[1];
    assign release_valid = pending[2];
    assign release_slot = pointer_slot;
    assign abort_request = (phase == ABORT);
    assign load_valid = (phase == LOAD);

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            position <= 6'd0;
            pending <= 3'd0;
            walk_flow <= 3'd0;
            load_start <= 16'd0;
        end else begin
            pending <= {pending[1:0], walk_request};
            case (phase)
                IDLE: begin
                    if (restart_exec) begin
                        phase <= WAIT;
                        walk_flow <= restart_flow;
                        load_start <= restart_start;
                    end
                end
                WAIT: begin
                    position <= 6'd0;
                    if (!waiting) begin
                        phase <= WALK;
                    end
                end
                WALK: begin
                    if (step) begin
                        position <= position + 6'd1;
                        if (position == 6'd63) begin
                            phase <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (pending == 3'd0) begin
                        phase <= ABORT;
                    end
                end
                ABORT: begin
                    if (abort_done) begin
                        phase <= LOAD;
                    end
                end
                default: begin
                    if (load_ready) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
