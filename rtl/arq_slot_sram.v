// One 512x32 slot SRAM: writes on port A, reads on port B into a register at the pins.
module arq_slot_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    input  wire        read_load,          // read data at the macro's pins
    output reg  [31:0] read_data
);

    wire [31:0] macro_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // the macro keeps the free clock
    wire        read_clk;

    arq_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // the macro's clock-to-output leaves no room for logic before this register
    always @(posedge read_clk) begin
        read_data <= macro_dout;
    end

endmodule
