// CRC-32 of IEEE 802.3 advanced over one 64-bit beat, bit 0 first.
module arq_crc32 (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    // REFERENCE STEP
    // The reflected register shifted once for each data bit.
    function [31:0] advance;
        input [31:0] state;
        input [63:0] beat;
        integer bit_index;
        begin
            advance = state;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                advance = (advance >> 1) ^ (32'hEDB8_8320 & {32{advance[0] ^ beat[bit_index]}});
            end
        end
    endfunction

    // TERMS OF EACH OUTPUT BIT
    // The step is linear, so each output bit is the XOR of fixed sets of data and state bits.
    function [63:0] data_terms;
        input [4:0] output_bit;
        integer bit_index;
        reg [31:0] column;
        begin
            data_terms = 64'd0;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                column = advance(32'd0, 64'd1 << bit_index);
                data_terms[bit_index] = column[output_bit];
            end
        end
    endfunction

    function [31:0] state_terms;
        input [4:0] output_bit;
        integer bit_index;
        reg [31:0] column;
        begin
            state_terms = 32'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                column = advance(32'd1 << bit_index, 64'd0);
                state_terms[bit_index] = column[output_bit];
            end
        end
    endfunction

    // XOR TREES
    // One balanced tree per output bit, so the step is a single XOR level of the beat.
    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : g_bit
            localparam [63:0] DATA_TERMS = data_terms(output_bit);
            localparam [31:0] STATE_TERMS = state_terms(output_bit);

            assign crc_out[output_bit] = (^(data & DATA_TERMS)) ^ (^(crc_in & STATE_TERMS));
        end
    endgenerate

endmodule
