// Registers of ring node 0: identification and the top's event counters.
module arq_top_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // ACCESS FROM THE RING NODE
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    output wire        reg_done,
    output wire [1:0]  reg_status,
    output wire [31:0] reg_read_data,

    // COUNT EVENTS
    input  wire        unknown_flow_event,
    input  wire        short_event,
    input  wire        long_event,
    input  wire        decoder_error_event,
    input  wire        ack_event
);

`include "arq_sizes.vh"

    localparam [31:0] IDENTIFIER = 32'h4152_5100 + FLOWS_PER_SLICE;
    localparam COUNTERS = 5;

    // ADDRESS DECODE
    wire        address_known = (reg_address <= COUNTERS);
    wire [COUNTERS:0] address_select;
    wire [COUNTERS:1] events = {ack_event, decoder_error_event, long_event, short_event, unknown_flow_event};
    wire [16*COUNTERS-1:0] counts;

    genvar c;
    generate
        for (c = 0; c <= COUNTERS; c = c + 1) begin : g_select
            assign address_select[c] = (reg_address == c);
        end
    endgenerate

    // COUNTERS
    // A clearing write and an event in one cycle leave the count at 1. The gate stays open while the
    // reset is held, so that a simulation whose reset never falls still clocks the reset value in.
    wire        count_clk;

    arq_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (reg_request || (events != {COUNTERS{1'b0}}) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    generate
        for (c = 1; c <= COUNTERS; c = c + 1) begin : g_counter
            reg  [15:0] count;
            wire        clear = reg_request && reg_write && address_select[c];

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (clear) begin
                    count <= {15'd0, events[c]};
                end else if (events[c]) begin
                    count <= count + 16'd1;
                end
            end

            assign counts[16*(c-1) +: 16] = count;
        end
    endgenerate

    // READ DATA
    reg  [15:0] count_read;
    integer i;

    always @(*) begin
        count_read = 16'd0;
        for (i = 1; i <= COUNTERS; i = i + 1) begin
            count_read = count_read | ({16{address_select[i]}} & counts[16*(i-1) +: 16]);
        end
    end

    // Writes to the identifier are ignored and answered as done.
    assign reg_done = reg_request;
    assign reg_status = address_known ? 2'd0 : 2'd2;
    assign reg_read_data = address_select[0] ? IDENTIFIER : {16'd0, count_read};

endmodule
