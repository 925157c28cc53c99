// Slot map: which of the 64 slots are free, with one allocation and three release paths.
module arq_slice_slots (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    // ALLOCATION
    input  wire       allocate,
    input  wire [5:0] allocate_slot,

    // RELEASES: VERDICT, REASSEMBLER, RESTART WALK
    input  wire       verdict_release,
    input  wire [5:0] verdict_slot,
    input  wire       reader_release,
    input  wire [5:0] reader_slot,
    input  wire       walk_release,
    input  wire [5:0] walk_slot,

    // STATE
    output reg  [6:0] free_count,
    output wire [6:0] first_free        // 64 when no slot is free
);

    reg  [63:0] free_q;

    // the enables gate the decoded slots, so an idle path with an unknown slot number adds nothing
    wire [63:0] taken = {64{allocate}} & (64'd1 << allocate_slot);
    wire [63:0] returned = ({64{verdict_release}} & (64'd1 << verdict_slot))
                         | ({64{reader_release}} & (64'd1 << reader_slot))
                         | ({64{walk_release}} & (64'd1 << walk_slot));
    wire [1:0]  returns = {1'b0, verdict_release} + {1'b0, reader_release} + {1'b0, walk_release};

    // The gate also runs during reset. Simulation models of its registers act on the reset's
    // falling edge, and a reset held low from power-up has none.
    wire        map_clk;

    arq_clock_gate u_map_gate (
        .clk       (clk),
        .enable    (allocate || verdict_release || reader_release || walk_release || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (map_clk)
    );

    always @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_q <= {64{1'b1}};
            free_count <= 7'd64;
        end else begin
            free_q <= (free_q | returned) & ~taken;
            free_count <= free_count + {5'd0, returns} - {6'd0, allocate};
        end
    end

    // the lowest free slot is the first clear bit of the taken map
    arq_first_hole u_search (
        .bits  (~free_q),
        .count (first_free)
    );

endmodule
