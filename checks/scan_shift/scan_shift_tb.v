// Shifts a pattern through every scan chain of a netlist and checks its delay and content at scan_out.
`timescale 1ns/10ps

module scan_shift_tb;

localparam integer CHAINS = 9;
localparam integer RING_CHAIN = 8;
localparam integer PATTERN_BITS = 256;
localparam integer FLUSH_MARGIN = 8;
localparam real PERIOD = 40.0;
localparam real RING_OFFSET = 7.0;

reg clk = 1'b0;
reg ring_clk = 1'b0;
reg rst_n = 1'b0;
reg ring_rst_n = 1'b0;
reg scan_en = 1'b1;
reg test_mode = 1'b1;
reg [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;

`include "scan_instance.vh"

// CHAIN TABLE
integer length [0:CHAINS-1];
integer inverted [0:CHAINS-1];
integer longest;

initial begin : read_table
    string path;
    integer file;
    integer chain;
    integer read_length;
    integer read_inverted;
    integer fields;
    integer seen;
    if (!$value$plusargs("chains=%s", path)) begin
        $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
        $fatal(1, "cannot open %0s", path);
    end
    seen = 0;
    longest = 0;
    while (!$feof(file)) begin
        fields = $fscanf(file, "chain %d length %d inverted %d\n", chain, read_length, read_inverted);
        if (fields == 3 && chain >= 0 && chain < CHAINS) begin
            length[chain] = read_length;
            inverted[chain] = read_inverted;
            longest = read_length > longest ? read_length : longest;
            seen = seen + 1;
        end else if (fields != -1) begin
            $fatal(1, "%0s: unparsed line after %0d chains", path, seen);
        end
    end
    $fclose(file);
    if (seen != CHAINS) begin
        $fatal(1, "%0s gives %0d chains, not %0d", path, seen, CHAINS);
    end
end

// CLOCKS
// Both clocks run at the shift period; the ring clock is offset, since the two are asynchronous.
always #(PERIOD / 2) clk = ~clk;

initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
end

// PATTERNS
// Each chain first shifts zeros for its length and a margin, then a random pattern that starts with a
// one. The bit seen at scan_out before the falling edge of shift cycle m must be the one driven in
// cycle m - length, or zero while only the flush can be there.
reg pattern [0:CHAINS-1][0:PATTERN_BITS-1];
integer mismatches [0:CHAINS-1];
integer checked [0:CHAINS-1];
integer done = 0;

task automatic shift_chain(input integer chain);
    integer cycle;
    integer flush;
    integer total;
    reg expected;
    reg observed;
    flush = length[chain] + FLUSH_MARGIN;
    total = flush + length[chain] + PATTERN_BITS;
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
        if (chain == RING_CHAIN) begin
            @(negedge ring_clk);
        end else begin
            @(negedge clk);
        end
        observed = scan_out[chain];
        if (cycle >= flush) begin
            if (cycle - flush < length[chain]) begin
                expected = 1'b0;
            end else begin
                expected = pattern[chain][cycle - flush - length[chain]];
            end
            expected = expected ^ inverted[chain][0];
            checked[chain] = checked[chain] + 1;
            if (observed !== expected) begin
                mismatches[chain] = mismatches[chain] + 1;
                if (mismatches[chain] <= 5) begin
                    $display("chain %0d: shift cycle %0d gave %b at scan_out, expected %b", chain, cycle, observed, expected);
                end
            end
        end
        if (cycle >= flush && cycle - flush < PATTERN_BITS) begin
            scan_in[chain] = pattern[chain][cycle - flush];
        end else begin
            scan_in[chain] = 1'b0;
        end
    end
    done = done + 1;
endtask

initial begin : run
    integer chain;
    integer bit_index;
    integer seed;
    integer failures;
    if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        mismatches[chain] = 0;
        checked[chain] = 0;
        for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
            pattern[chain][bit_index] = bit_index == 0 ? 1'b1 : $random(seed);
        end
    end

    // reset pulse, then shift with both resets released
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        fork
            automatic integer forked = chain;
            shift_chain(forked);
        join_none
    end
    wait (done == CHAINS);

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("chain %0d: %0d cycles long%0s, %0d bits checked, %0d mismatches", chain, length[chain],
            inverted[chain] ? ", inverted" : "", checked[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || checked[chain] != length[chain] + PATTERN_BITS) begin
            failures = failures + 1;
        end
    end
    if (failures != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
end

initial begin
    #(PERIOD * 1.0e6);
    $fatal(1, "scan shift did not finish");
end

endmodule
