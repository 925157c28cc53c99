// Cuts a ring node access with a core reset just before a ring_clk edge, with each ring_clk flop's D input made late in turn.
`timescale 1ns/1ps

module ring_node_reset_tb;

`include "variants.vh"

localparam real RING_PERIOD = 40.0;
localparam real CORE_HIGH = 4.347;
localparam real CORE_LOW = 4.348;
localparam real CORE_PHASE = 3.1;
localparam real CUT_LEAD = 0.1;
localparam integer CUT_EDGES = 10;         // ring_clk edges after the capture edge at which a cut is tried
localparam integer MIN_OPEN_CUTS = 6;      // cuts of an open request that each variant must see
localparam integer RESET_CYCLES = 6;       // ring_clk cycles with the core reset low
localparam integer SETTLE_CYCLES = 12;
localparam integer REGISTER_LATENCY = 12;  // clk cycles from reg_request to reg_done
localparam integer TIME_OUT = 64;
localparam integer RETRY_GAP = 4;
localparam integer MAX_TRIES = 8;
localparam [7:0] REGISTER_ADDRESS = 8'h01;
localparam [31:0] REGISTER_RESET = 32'hffff_ffff;
localparam [2:0] READ = 3'd0;
localparam [2:0] WRITE = 3'd1;

reg clk = 1'b0;
reg ring_clk = 1'b0;
reg rst_n = 1'b0;
reg ring_rst_n = 1'b0;
reg [7:0] ring_in_data = 8'd0;
reg ring_in_frame = 1'b0;
wire [7:0] ring_out_data;
wire ring_out_frame;
wire reg_request;
wire reg_write;
wire [7:0] reg_address;
wire [31:0] reg_write_data;
reg reg_done = 1'b0;
reg [1:0] reg_status = 2'd0;
reg [31:0] reg_read_data = 32'd0;
reg [FLOP_COUNT-1:0] delay_mask = {FLOP_COUNT{1'b0}};

arq_ring_node_variants dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_status(reg_status),
    .reg_read_data(reg_read_data),
    .delay_mask(delay_mask)
);

// CLOCKS
initial begin
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
end

initial begin
    #(CORE_PHASE);
    forever begin
        clk = 1'b1;
        #(CORE_HIGH);
        clk = 1'b0;
        #(CORE_LOW);
    end
end

// OPEN ACCESS
// The master's access from its first send to its final answer, against which the register block's
// work and the node's responses are judged.
reg access_open = 1'b0;
reg awaiting = 1'b0;
reg [2:0] access_op;
reg [7:0] access_address;
reg [31:0] access_data;
reg access_performed;
reg [31:0] access_returned;
string faults = "";

task automatic fault(input string text);
    if (faults == "") begin
        faults = text;
    end else if (faults.len() < 400) begin
        faults = {faults, "; ", text};
    end
endtask

// REGISTER BLOCK
// One register at 0x01, all ones after a core reset; any other address is answered status 2.
reg [31:0] register_value = REGISTER_RESET;
reg register_busy = 1'b0;
integer register_wait = 0;
reg register_write;
reg [7:0] register_address;
reg [31:0] register_data;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        register_value <= REGISTER_RESET;
        register_busy <= 1'b0;
        reg_done <= 1'b0;
        reg_status <= 2'd0;
        reg_read_data <= 32'd0;
    end else begin
        reg_done <= 1'b0;
        if (reg_request === 1'b1) begin
            if (register_busy) begin
                fault("reg_request while busy");
            end
            register_busy <= 1'b1;
            register_wait <= REGISTER_LATENCY - 1;
            register_write <= reg_write;
            register_address <= reg_address;
            register_data <= reg_write_data;
        end else if (reg_request !== 1'b0) begin
            fault("reg_request unknown");
        end else if (register_busy) begin
            if (register_wait == 0) begin
                register_busy <= 1'b0;
                reg_done <= 1'b1;
                if (register_address == REGISTER_ADDRESS) begin
                    reg_status <= 2'd0;
                    reg_read_data <= register_write ? 32'd0 : register_value;
                    if (register_write) begin
                        register_value <= register_data;
                    end
                end else begin
                    reg_status <= 2'd2;
                    reg_read_data <= 32'd0;
                end
                if (!access_open) begin
                    fault("an access ran with none open");
                end else if (register_write !== (access_op == WRITE) || register_address !== access_address ||
                             (register_write && register_data !== access_data)) begin
                    fault($sformatf("ran write %0d at 0x%h data 0x%h, not the open access", register_write,
                                    register_address, register_data));
                end else begin
                    access_performed = 1'b1;
                    access_returned = register_write ? 32'd0 : register_value;
                end
            end else begin
                register_wait <= register_wait - 1;
            end
        end
    end
end

// RESPONSES
reg [7:0] packet [0:6];
integer packet_bytes = 0;
integer responses = 0;
reg [2:0] response_status;
reg [7:0] response_tag;
reg [7:0] response_address;
reg [31:0] response_data;

always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1) begin
        fault("ring_out_frame unknown");
    end
    if (ring_out_frame === 1'b1) begin
        if (packet_bytes < 7) begin
            packet[packet_bytes] = ring_out_data;
        end
        packet_bytes = packet_bytes + 1;
    end else if (packet_bytes != 0) begin
        if (packet_bytes != 7 || packet[0][7] !== 1'b1 || packet[0][3:0] !== 4'd0) begin
            fault($sformatf("packet of %0d bytes starting 0x%h on ring_out", packet_bytes, packet[0]));
        end else begin
            response_status = packet[0][6:4];
            response_tag = packet[1];
            response_address = packet[2];
            response_data = {packet[6], packet[5], packet[4], packet[3]};
            responses = responses + 1;
            if (!awaiting) begin
                fault($sformatf("extra response status %0d tag 0x%h", response_status, response_tag));
            end
        end
        packet_bytes = 0;
    end
end

// CORE RESET CUT
// Counted in ring_clk edges from the capture edge of the request's seventh byte. The core reset
// falls CUT_LEAD before the edge while the node holds the request, open or being answered.
integer cut_countdown = 0;
reg cut_busy = 1'b0;
reg cut_done = 1'b0;
reg cut_open = 1'b0;

always @(posedge ring_clk) begin
    if (cut_countdown > 0) begin
        cut_countdown = cut_countdown - 1;
        if (cut_countdown == 0) begin
            cut_busy = 1'b1;
            #(RING_PERIOD - CUT_LEAD);
            if (dut.holding === 1'b1) begin
                rst_n = 1'b0;
                cut_done = 1'b1;
                cut_open = dut.request === 1'b1;
                repeat (RESET_CYCLES) @(posedge ring_clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            cut_busy = 1'b0;
        end
    end
end

// RING MASTER
// Drives and reads the ring 1 ns after each falling ring_clk edge.
reg [7:0] next_tag = 8'd0;

task automatic ring_step;
    @(negedge ring_clk);
    #1;
endtask

task automatic send_request(input [2:0] op, input [7:0] tag, input [31:0] data, input integer cut_edge);
    integer index;
    reg [7:0] bytes [0:6];
    bytes[0] = {1'b0, op, 4'd0};
    bytes[1] = tag;
    bytes[2] = REGISTER_ADDRESS;
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    for (index = 0; index < 7; index = index + 1) begin
        ring_step();
        ring_in_frame = 1'b1;
        ring_in_data = bytes[index];
    end
    cut_countdown = cut_edge;
    ring_step();
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
endtask

// Sends until an answer other than 1 or 3 comes, retrying with the same tag after a status 1 or 3
// or a time-out. The answers are listed in order, a time-out as '-'. A response while none is
// awaited, a second one to a send included, is a fault.
task automatic run_access(input [2:0] op, input [31:0] data, input integer cut_edge, output string answers,
                          output string reasons);
    reg [7:0] tag;
    integer tries;
    integer waited;
    integer seen;
    reg answered;
    reg got;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    access_op = op;
    access_address = REGISTER_ADDRESS;
    access_data = data;
    access_performed = 1'b0;
    access_open = 1'b1;
    answers = "";
    reasons = "";
    answered = 1'b0;
    tries = 0;
    while (!answered && tries < MAX_TRIES) begin
        send_request(op, tag, data, tries == 0 ? cut_edge : 0);
        tries = tries + 1;
        got = 1'b0;
        waited = 0;
        seen = responses;
        awaiting = 1'b1;
        while (!got && waited < TIME_OUT) begin
            ring_step();
            waited = waited + 1;
            if (responses != seen) begin
                seen = responses;
                if (response_tag !== tag || response_address !== REGISTER_ADDRESS) begin
                    fault($sformatf("response tag 0x%h address 0x%h to tag 0x%h", response_tag, response_address, tag));
                end else begin
                    got = 1'b1;
                    awaiting = 1'b0;
                end
            end
        end
        awaiting = 1'b0;
        if (!got) begin
            answers = {answers, answers == "" ? "" : " ", "-"};
        end else begin
            answers = {answers, answers == "" ? "" : " ", $sformatf("%0d", response_status)};
            if (response_status == 3'd1 || response_status == 3'd3) begin
                repeat (RETRY_GAP) ring_step();
            end else begin
                answered = 1'b1;
            end
        end
    end
    if (!answered) begin
        answers = "no answer";
        reasons = "no answer";
    end else if (response_status == 3'd2) begin
        reasons = "status 2 on 0x01";
    end else if (response_status != 3'd0) begin
        reasons = $sformatf("status %0d", response_status);
    end else if (!access_performed) begin
        reasons = op == WRITE ? "write answered 0, never done" : "read answered 0, never done";
    end else if (op == READ && response_data !== access_returned) begin
        reasons = $sformatf("read answered 0x%h, register gave 0x%h", response_data, access_returned);
    end
    repeat (RETRY_GAP) ring_step();
    access_open = 1'b0;
endtask

// SCENARIO
// Both domains are reset with the variant's late flops selected. A write of a fresh value to 0x01,
// or a read after one, is cut at CUT_EDGE; a new write and a read back follow.
task automatic run_scenario(input integer variant, input [2:0] op, input integer cut_edge, output string text,
                            output string state, output string reasons);
    reg [31:0] cut_value;
    reg [31:0] new_value;
    string answers;
    string new_answers;
    string read_answers;
    string access_reasons;

    ring_step();
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    delay_mask = variant_mask(variant);
    repeat (4) ring_step();
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) ring_step();

    faults = "";
    reasons = "";
    cut_done = 1'b0;
    cut_open = 1'b0;
    cut_value = {8'hc3, variant[7:0], cut_edge[3:0], 1'b0, op, 8'h5a};
    new_value = ~cut_value;

    if (op == READ) begin
        run_access(WRITE, cut_value, 0, answers, access_reasons);
        if (access_reasons != "") begin
            reasons = {reasons, " first write ", access_reasons, ";"};
        end
    end
    run_access(op, op == WRITE ? cut_value : 32'd0, cut_edge, answers, access_reasons);
    if (access_reasons != "") begin
        reasons = {reasons, " ", access_reasons, ";"};
    end
    state = !cut_done ? "no cut" : cut_open ? "open" : "answering";
    while (cut_busy) begin
        ring_step();
    end
    repeat (RETRY_GAP) ring_step();

    run_access(WRITE, new_value, 0, new_answers, access_reasons);
    if (access_reasons != "") begin
        reasons = {reasons, " new write ", access_reasons, ";"};
    end

    run_access(READ, 32'd0, 0, read_answers, access_reasons);
    if (access_reasons != "") begin
        reasons = {reasons, " read back ", access_reasons, ";"};
    end else if (response_data !== new_value) begin
        reasons = {reasons, $sformatf(" read back 0x%h after writing 0x%h;", response_data, new_value)};
    end
    if (faults != "") begin
        reasons = {reasons, " ", faults, ";"};
    end
    if (reasons != "") begin
        reasons = reasons.substr(1, reasons.len() - 2);
    end

    text = $sformatf("%0s %0s: cut access %0s, new write %0s, read %0s", op == WRITE ? "write" : "read", state,
                     answers, new_answers, read_answers);
    if (reasons != "") begin
        text = {text, " [", reasons, "]"};
    end
endtask

// RUN
// One line for each variant; edges that give the same result are listed together.
initial begin : run
    integer variant;
    integer pass;
    integer cut_edge;
    integer first_edge;
    integer open_cuts;
    integer failures;
    reg [2:0] op;
    string text;
    string group;
    string state;
    string reasons;
    string line;
    reg failed;

    failures = 0;
    for (variant = 0; variant < VARIANT_COUNT; variant = variant + 1) begin
        open_cuts = 0;
        line = "";
        failed = 1'b0;
        for (pass = 0; pass < 2; pass = pass + 1) begin
            op = pass == 0 ? WRITE : READ;
            group = "";
            first_edge = 1;
            for (cut_edge = 1; cut_edge <= CUT_EDGES + 1; cut_edge = cut_edge + 1) begin
                if (cut_edge <= CUT_EDGES) begin
                    run_scenario(variant, op, cut_edge, text, state, reasons);
                    open_cuts = open_cuts + (state == "open");
                    failed = failed | (reasons != "");
                end
                if (cut_edge > 1 && (cut_edge > CUT_EDGES || text != group)) begin
                    if (first_edge == cut_edge - 1) begin
                        line = {line, $sformatf("; edge %0d %0s", first_edge, group)};
                    end else begin
                        line = {line, $sformatf("; edges %0d-%0d %0s", first_edge, cut_edge - 1, group)};
                    end
                    first_edge = cut_edge;
                end
                group = text;
            end
        end
        if (open_cuts < MIN_OPEN_CUTS) begin
            failed = 1'b1;
            line = {line, $sformatf("; only %0d cuts of an open request", open_cuts)};
        end
        failures = failures + failed;
        $display("variant %0s: %0s, %0d open cuts%0s", variant_name(variant), failed ? "FAIL" : "PASS", open_cuts, line);
    end

    if (failures != 0) begin
        $error("%0d of %0d variants failed", failures, VARIANT_COUNT);
        $display("RING NODE RESET FAIL: %0d of %0d variants", failures, VARIANT_COUNT);
    end else begin
        $display("RING NODE RESET PASS: %0d variants of %0d ring_clk flops, %0d cut edges for a write and a read",
                 VARIANT_COUNT, FLOP_COUNT, CUT_EDGES);
    end
    $finish;
end

endmodule

// D input made 0.3 ns late while selected.
module ring_node_delay (
    input  wire d,
    input  wire late,
    output wire q
);

    wire d_late;

    assign #0.3 d_late = d;
    assign q = late ? d_late : d;

endmodule
