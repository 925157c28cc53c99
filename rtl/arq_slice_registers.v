// Slice registers: identity, flow enables, restart command, status and the per-flow counters.
module arq_slice_registers #(
    parameter FLOWS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // REGISTER ACCESS
    input  wire                 reg_request,
    input  wire                 reg_write,
    input  wire [7:0]           reg_address,
    input  wire [18:0]          reg_write_data,     // no register uses bits 31:19
    output reg                  reg_done,
    output reg  [1:0]           reg_status,
    output reg  [31:0]          reg_read_data,

    // COUNT EVENTS
    input  wire                 event_valid,
    input  wire [2:0]           event_flow,
    input  wire [4:0]           event_kind,         // good, bad, duplicate, window, no slot
    input  wire                 discard_valid,
    input  wire [2:0]           discard_flow,
    input  wire [3:0]           discard_bytes,

    // STATE
    input  wire [16*FLOWS-1:0]  window_start,
    input  wire [7*FLOWS-1:0]   window_count,
    input  wire [6:0]           free_count,
    input  wire                 walk_busy,

    // CONTROL
    output reg  [FLOWS-1:0]     flow_enable,
    output reg                  restart_exec,
    output reg  [2:0]           restart_flow,
    output reg  [15:0]          restart_start
);

    // The counter gates also run during reset. Simulation models of their registers act on the
    // reset's falling edge, and a reset held low from power-up has none. The access and response
    // registers are read only after a load, so their gates need no reset term.

    localparam [31:0] IDENTITY = 32'h534C_0000 + FLOWS;
    localparam [7:0]  FLOW_BASE = 8'h10;
    localparam [7:0]  FLOW_END = 8'h10 + 8 * FLOWS;
    localparam [2:0]  FLOW_LIMIT = FLOWS;
    localparam [1:0]  DONE = 2'd0;
    localparam [1:0]  NO_REGISTER = 2'd2;
    localparam [1:0]  BUSY = 2'd3;

    integer f;

    // ACCESS REGISTER
    // The request fields are held by the ring node in the ring clock's domain. They are copied here
    // first, so that only this copy crosses, and the access runs in the next cycle.
    reg         access_valid;
    reg         access_write;
    reg  [7:0]  access_address;
    reg  [18:0] access_data;

    wire        access_clk;

    arq_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (reg_request),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= reg_request;
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_data <= 19'd0;
        end else begin
            access_write <= reg_write;
            access_address <= reg_address;
            access_data <= reg_write_data;
        end
    end

    // DECODE
    wire        is_identity = (access_address == 8'h00);
    wire        is_enable = (access_address == 8'h01);
    wire        is_restart = (access_address == 8'h02);
    wire        is_status = (access_address == 8'h03);
    wire [2:0]  item = access_address[2:0];
    wire [4:0]  flow_number = access_address[7:3] - 5'd2;
    wire        is_flow = (access_address >= FLOW_BASE) && (access_address < FLOW_END) && (item != 3'd7);
    wire        known = is_identity || is_enable || is_restart || is_status || is_flow;
    wire        writing = access_valid && access_write;
    wire [2:0]  new_flow = access_data[18:16];
    wire        flow_ok = (new_flow < FLOW_LIMIT);
    wire        restart_busy = walk_busy || restart_exec;
    wire        restart_go = writing && is_restart && flow_ok && !restart_busy;

    // COUNTERS
    // A count event in the cycle of a clearing write is added after the clear. Each flow holds
    // eight fields, the last two zero, so that every item selects a field inside the array.
    wire [128*FLOWS-1:0] counters;

    genvar flow;
    genvar index;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_flow
            localparam [4:0] NUMBER = flow;
            localparam [2:0] INDEX = flow;

            wire        selected = is_flow && (flow_number == NUMBER);
            wire        clearing = writing && selected;
            wire        event_here = event_valid && (event_flow == INDEX);
            wire        discard_here = discard_valid && (discard_flow == INDEX);
            wire        counter_clk;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (clearing || event_here || discard_here || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (counter_clk)
            );

            for (index = 0; index < 6; index = index + 1) begin : g_counter
                localparam [2:0] ITEM = index;

                wire        clear = clearing && (item == ITEM);
                wire [3:0]  added;
                reg  [15:0] value_q;

                if (index < 5) begin : g_event
                    assign added = {3'd0, event_here && event_kind[index]};
                end else begin : g_discard
                    assign added = discard_here ? discard_bytes : 4'd0;
                end

                always @(posedge counter_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value_q <= 16'd0;
                    end else begin
                        value_q <= clear ? {12'd0, added} : (value_q + {12'd0, added});
                    end
                end

                assign counters[128*flow + 16*index +: 16] = value_q;
            end

            assign counters[128*flow + 96 +: 32] = 32'd0;
        end
    endgenerate

    // READ DATA
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (is_identity) begin
            read_value = IDENTITY;
        end else if (is_enable) begin
            read_value[FLOWS-1:0] = flow_enable;
        end else if (is_status) begin
            read_value[8] = walk_busy;
            read_value[6:0] = free_count;
        end else if (is_flow) begin
            for (f = 0; f < FLOWS; f = f + 1) begin
                if (flow_number == f[4:0]) begin
                    if (item == 3'd6) begin
                        read_value[22:16] = window_count[7*f +: 7];
                        read_value[15:0] = window_start[16*f +: 16];
                    end else begin
                        read_value[15:0] = counters[128*f + 16*item +: 16];
                    end
                end
            end
        end
    end

    // RESPONSE
    // Writes to read-only registers are ignored and answered as done.
    reg  [1:0]  status;

    always @(*) begin
        if (!known) begin
            status = NO_REGISTER;
        end else if (access_write && is_restart && !flow_ok) begin
            status = NO_REGISTER;
        end else if (access_write && is_restart && restart_busy) begin
            status = BUSY;
        end else begin
            status = DONE;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            flow_enable <= {FLOWS{1'b1}};
            restart_exec <= 1'b0;
        end else begin
            reg_done <= access_valid;
            restart_exec <= restart_go;
            if (writing && is_enable) begin
                flow_enable <= access_data[FLOWS-1:0];
            end
        end
    end

    // A restart is an access. The flow enables stay on the free clock: their reset value is read
    // from the first cycle on, and a gate without a reset term gives them no clock during reset.
    wire        response_clk;

    arq_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_status <= DONE;
            reg_read_data <= 32'd0;
            restart_flow <= 3'd0;
            restart_start <= 16'd0;
        end else begin
            reg_status <= status;
            reg_read_data <= (access_write || (status != DONE)) ? 32'd0 : read_value;
            if (restart_go) begin
                restart_flow <= new_flow;
                restart_start <= access_data[15:0];
            end
        end
    end

endmodule
