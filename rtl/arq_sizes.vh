// Flows per slice: planned 4, accepted 2 to 6. Both levels read this one value.
localparam FLOWS_PER_SLICE = 4;
