// Pointer table: one 16-bit field per flow in each of 64 rows, on 64x64 single-port SRAMs.
module arq_pointer_sram #(
    parameter FLOWS = 4
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [5:0]  write_row,
    input  wire [2:0]  write_flow,
    input  wire [15:0] write_field,
    input  wire        read_enable,
    input  wire [5:0]  read_row,
    input  wire [2:0]  read_flow,
    input  wire        read_load,          // read row at the macros' pins
    output wire [15:0] read_field
);

    localparam MACROS = (FLOWS + 3) / 4;
    localparam [2:0] FIELD_MASK = 4 * MACROS - 1;   // four or eight fields in a row

    wire [5:0]  row = write_enable ? write_row : read_row;
    wire        access = write_enable | read_enable;

    reg  [2:0]  read_flow_q1;
    reg  [2:0]  read_flow_q2;
    wire [16*4*MACROS-1:0] row_data;

    // the macros keep the free clock
    wire        read_clk;

    arq_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_macro

            // field enables drive the bit mask, so a write leaves the other flows' fields alone
            wire        hit = write_enable && (write_flow[2] == m[0]);
            wire [3:0]  field_select = 4'b0001 << write_flow[1:0];
            wire [63:0] mask = {{16{field_select[3]}}, {16{field_select[2]}},
                                {16{field_select[1]}}, {16{field_select[0]}}};
            wire [63:0] macro_dout;
            reg  [63:0] dout_q;

            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (access),
                .A_WEN       (hit),
                .A_REN       (!write_enable),
                .A_ADDR      (row),
                .A_DIN       ({4{write_field}}),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (6'd0),
                .A_BIST_DIN  (64'd0),
                .A_BIST_BM   (64'd0)
            );

            // straight into a register at the pins
            always @(posedge read_clk) begin
                dout_q <= macro_dout;
            end

            assign row_data[64*m +: 64] = dout_q;
        end
    endgenerate

    // field select follows the row through the macro and its register
    always @(posedge clk) begin
        read_flow_q1 <= read_flow;
    end

    always @(posedge read_clk) begin
        read_flow_q2 <= read_flow_q1;
    end

    // narrow the row to one field in the pin channel
    wire [2:0]  read_select = read_flow_q2 & FIELD_MASK;

    assign read_field = row_data[16*read_select +: 16];

endmodule
