// Starts the top from unknown state, applies both resets and checks that no control output is unknown after them.
`timescale 1ns/1ps

module four_state_tb;

localparam real CORE_PERIOD = 8.695;
localparam real RING_PERIOD = 40.0;
localparam integer RESET_CYCLES = 8;
localparam integer SETTLE_CYCLES = 4;
localparam integer RUN_CYCLES = 400;
localparam integer CONTROLS = 15;

reg clk;
reg ring_clk;
reg rst_n;
reg ring_rst_n;
reg [63:0] ingress_tdata;
reg ingress_tvalid;
reg ingress_tlast;
reg [1:0] ingress_tuser;
wire ingress_tready;
wire [63:0] egress_tdata;
wire [7:0] egress_tkeep;
wire egress_tvalid;
wire egress_tlast;
wire [4:0] egress_tdest;
wire [1:0] egress_tuser;
wire [63:0] ack_data;
wire ack_valid;
wire ack_first;
wire ack_last;
wire [7:0] ring_out_data;
wire ring_out_frame;
wire [8:0] scan_out;

arq_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .ingress_tdata(ingress_tdata),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tlast(ingress_tlast),
    .ingress_tuser(ingress_tuser),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tvalid(egress_tvalid),
    .egress_tready(1'b1),
    .egress_tlast(egress_tlast),
    .egress_tdest(egress_tdest),
    .egress_tuser(egress_tuser),
    .ack_data(ack_data),
    .ack_valid(ack_valid),
    .ack_ready(1'b1),
    .ack_first(ack_first),
    .ack_last(ack_last),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
);

// CONTROLS UNDER CHECK
wire [CONTROLS-1:0] controls = {
    ingress_tready, egress_tvalid, egress_tlast, ack_valid, ack_first, ack_last, ring_out_frame,
    dut.u_slice0.frame_valid, dut.u_slice0.state_valid, dut.u_slice1.frame_valid, dut.u_slice1.state_valid,
    dut.u_slice2.frame_valid, dut.u_slice2.state_valid, dut.u_slice3.frame_valid, dut.u_slice3.state_valid
};
string names [0:CONTROLS-1] = '{
    "ingress_tready", "egress_tvalid", "egress_tlast", "ack_valid", "ack_first", "ack_last", "ring_out_frame",
    "u_slice0.frame_valid", "u_slice0.state_valid", "u_slice1.frame_valid", "u_slice1.state_valid",
    "u_slice2.frame_valid", "u_slice2.state_valid", "u_slice3.frame_valid", "u_slice3.state_valid"
};

// CLOCKS
// Both start from x, so that nothing is defined before the first edges.
initial begin
    #(CORE_PERIOD / 2);
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
end

initial begin
    #(RING_PERIOD / 2);
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
end

// CHECK
// Every control is sampled before each rising core edge, from a few cycles after the resets are
// asserted to the end of the run.
integer unknown [0:CONTROLS-1];
integer samples = 0;
reg checking = 1'b0;

always @(negedge clk) begin : sample
    integer index;
    if (checking) begin
        samples = samples + 1;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            if (controls[CONTROLS - 1 - index] !== 1'b0 && controls[CONTROLS - 1 - index] !== 1'b1) begin
                unknown[index] = unknown[index] + 1;
                if (unknown[index] == 1) begin
                    $display("%0.3f ns: %0s is %b", $realtime, names[index], controls[CONTROLS - 1 - index]);
                end
            end
        end
    end
end

// START
// A run in which every control is known before the resets has not started from x, so it cannot pass.
integer unknown_at_start = 0;

initial begin : start
    integer index;
    #0.5;
    for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
            unknown_at_start = unknown_at_start + 1;
        end
    end
    $display("%0d of %0d controls unknown before the resets", unknown_at_start, CONTROLS);
end

// STIMULUS
// One LPDU of flow 0, with a wrong CRC, that ends a PHY frame, so that records, a drop and an ACK
// payload pass while the controls are watched.
task automatic send_lpdu;
    integer beat;
    for (beat = 0; beat < 17; beat = beat + 1) begin
        @(negedge clk);
        ingress_tvalid = 1'b1;
        ingress_tlast = beat == 16;
        ingress_tuser = beat == 16 ? 2'b10 : 2'b00;
        if (beat == 0) begin
            ingress_tdata = {25'd0, 7'd127, 16'd0, 16'd0};
        end else begin
            ingress_tdata = {8{beat[7:0]}};
        end
    end
    @(negedge clk);
    ingress_tvalid = 1'b0;
    ingress_tlast = 1'b0;
    ingress_tuser = 2'b00;
    ingress_tdata = 64'd0;
endtask

initial begin : run
    integer index;
    integer cycle;
    integer failures;
    integer acks;
    reg sent;
    for (index = 0; index < CONTROLS; index = index + 1) begin
        unknown[index] = 0;
    end
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ingress_tvalid = 1'b0;
    ingress_tlast = 1'b0;
    ingress_tuser = 2'b00;
    ingress_tdata = 64'd0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    sent = 1'b0;
    cycle = 0;
    while (ingress_tready !== 1'b1 && cycle < 32) begin
        @(negedge clk);
        cycle = cycle + 1;
    end
    if (ingress_tready === 1'b1) begin
        send_lpdu();
        sent = 1'b1;
    end else begin
        $display("ingress_tready did not rise within 32 cycles of the reset release, no LPDU sent");
    end

    acks = 0;
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
        @(negedge clk);
        acks = acks + (ack_valid === 1'b1);
    end

    failures = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
        $display("%0s unknown in %0d of %0d samples", names[index], unknown[index], samples);
        failures = failures + (unknown[index] != 0);
    end
    $display("%0d cycles with ack_valid high", acks);
    if (failures != 0) begin
        $error("FOUR-STATE FAIL: %0d of %0d controls unknown after reset", failures, CONTROLS);
    end else if (unknown_at_start == 0) begin
        $error("FOUR-STATE FAIL: no control unknown before the resets");
    end else if (!sent || acks == 0) begin
        $error("FOUR-STATE FAIL: the LPDU or its ACK did not pass");
    end else begin
        $display("FOUR-STATE PASS: %0d controls known in %0d samples", CONTROLS, samples);
    end
    $finish;
end

endmodule
