// Count of trailing ones of a 64-bit vector, which is the position of its first clear bit.
module arq_first_hole (
    input  wire [63:0] bits,
    output wire [6:0]  count
);

    // Binary recursive detection after "Research on Several Prefix Computation Problems in
    // Computer Arithmetic", chapter 4 (leading-zero detection as a prefix computation). A block
    // of 2w bits is all ones when both halves are. Otherwise its count is that of its lower half,
    // or w plus that of its upper half when the lower half is all ones, so w only sets the new
    // top bit of the count. Six levels of two-input merges give the count of 64 bits.
    wire [31:0] ones1;
    wire [31:0] count1;
    wire [15:0] ones2;
    wire [31:0] count2;
    wire [7:0]  ones3;
    wire [23:0] count3;
    wire [3:0]  ones4;
    wire [15:0] count4;
    wire [1:0]  ones5;
    wire [9:0]  count5;
    wire        ones6;
    wire [5:0]  count6;

    genvar block;

    // PAIRS OF BITS
    generate
        for (block = 0; block < 32; block = block + 1) begin : g_level1
            assign ones1[block] = bits[2*block] & bits[2*block+1];
            assign count1[block] = bits[2*block];
        end
    endgenerate

    // BLOCKS OF 4
    generate
        for (block = 0; block < 16; block = block + 1) begin : g_level2
            assign ones2[block] = ones1[2*block] & ones1[2*block+1];
            assign count2[2*block +: 2] = ones1[2*block] ? {1'b1, count1[2*block+1]} : {1'b0, count1[2*block]};
        end
    endgenerate

    // BLOCKS OF 8
    generate
        for (block = 0; block < 8; block = block + 1) begin : g_level3
            assign ones3[block] = ones2[2*block] & ones2[2*block+1];
            assign count3[3*block +: 3] = ones2[2*block] ? {1'b1, count2[4*block+2 +: 2]} : {1'b0, count2[4*block +: 2]};
        end
    endgenerate

    // BLOCKS OF 16
    generate
        for (block = 0; block < 4; block = block + 1) begin : g_level4
            assign ones4[block] = ones3[2*block] & ones3[2*block+1];
            assign count4[4*block +: 4] = ones3[2*block] ? {1'b1, count3[6*block+3 +: 3]} : {1'b0, count3[6*block +: 3]};
        end
    endgenerate

    // BLOCKS OF 32
    generate
        for (block = 0; block < 2; block = block + 1) begin : g_level5
            assign ones5[block] = ones4[2*block] & ones4[2*block+1];
            assign count5[5*block +: 5] = ones4[2*block] ? {1'b1, count4[8*block+4 +: 4]} : {1'b0, count4[8*block +: 4]};
        end
    endgenerate

    // WHOLE VECTOR
    assign ones6 = ones5[0] & ones5[1];
    assign count6 = ones5[0] ? {1'b1, count5[9:5]} : {1'b0, count5[4:0]};
    assign count = ones6 ? 7'd64 : {1'b0, count6};

endmodule
