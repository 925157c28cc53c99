// Receive: input registers, CRC, header capture, verdict and the delayed write into the slot store.
module arq_slice_receive #(
    parameter FLOWS = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    // LPDU BEATS
    input  wire              lpdu_valid,
    input  wire [4:0]        lpdu_beat,
    input  wire [63:0]       lpdu_data,
    input  wire [2:0]        lpdu_flow,
    input  wire              lpdu_abort,
    input  wire              lpdu_error,
    input  wire              lpdu_frame_end,

    // RESTART COMMAND
    input  wire              restart_exec,
    input  wire [2:0]        restart_flow,

    // HEADER CHECK
    output wire              check_strobe,
    output wire              check_live,
    output reg  [2:0]        header_flow,
    output reg  [FLOWS-1:0]  header_select,          // header_flow decoded
    output reg  [15:0]       header_ssn,
    output reg               header_malformed,
    output reg               header_killed,
    input  wire              check_take,
    input  wire [5:0]        check_slot,
    input  wire [1:0]        check_class,
    input  wire [5:0]        check_distance,

    // VERDICT
    output reg               verdict_valid,
    output reg  [2:0]        verdict_flow,
    output reg               verdict_bad,
    output reg               verdict_take,
    output reg  [5:0]        verdict_slot,
    output reg  [1:0]        verdict_class,
    output reg  [5:0]        verdict_distance,
    output reg               verdict_killed,
    output reg               verdict_frame_end,
    output reg  [5:0]        verdict_row,
    output reg  [7:0]        verdict_boundary,

    // SLOT STORE WRITE
    output reg               pair0_write,
    output reg  [8:0]        pair0_address,
    output reg  [63:0]       pair0_data,
    output reg               pair1_write,
    output reg  [8:0]        pair1_address,
    output reg  [63:0]       pair1_data
);

    localparam [2:0] FLOW_LIMIT = FLOWS;
    localparam STAGES = 4;

    // INPUT REGISTERS
    reg         in_valid;
    reg  [4:0]  in_beat;
    reg  [2:0]  in_flow;
    reg         in_abort;
    reg         in_error;
    reg         in_frame_end;
    reg  [63:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_beat <= 5'd0;
            in_flow <= 3'd0;
            in_abort <= 1'b0;
            in_error <= 1'b0;
            in_frame_end <= 1'b0;
        end else begin
            in_valid <= lpdu_valid && (lpdu_flow < FLOW_LIMIT);
            in_beat <= lpdu_beat;
            in_flow <= lpdu_flow;
            in_abort <= lpdu_abort;
            in_error <= lpdu_error;
            in_frame_end <= lpdu_frame_end;
        end
    end

    always @(posedge clk) begin
        in_data <= lpdu_data;
    end

    wire        end_now = in_valid && (in_abort || (in_beat == 5'd16));
    wire        header_now = in_valid && (in_beat == 5'd0);
    wire        stored_now = in_valid && !in_beat[4];
    wire        in_hit = restart_exec && (restart_flow == in_flow);
    wire        header_hit = restart_exec && (restart_flow == header_flow);

    // CRC
    // The register is preset at the end of each LPDU rather than at its header, so the XOR trees
    // start straight from it.
    reg  [31:0] crc_q;
    wire [31:0] crc_next;

    arq_crc32 u_crc (
        .crc_in  (crc_q),
        .data    (in_data),
        .crc_out (crc_next)
    );

    // The beat gate also runs during reset. Simulation models of its registers act on the reset's
    // falling edge, and a reset held low from power-up has none.
    wire        beat_clk;

    arq_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (in_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= 32'hFFFF_FFFF;
        end else if (end_now) begin
            crc_q <= 32'hFFFF_FFFF;
        end else if (stored_now) begin
            crc_q <= crc_next;
        end
    end

    wire        crc_match = (~crc_q == in_data[31:0]);

    // HEADER
    wire [6:0]  offset = in_data[38:32];
    wire        padding = in_data[39];
    wire        malformed = padding ? (offset > 7'd120) : ((offset >= 7'd120) && (offset != 7'd127));
    wire        killed_next = header_now ? in_hit : (header_killed || header_hit);
    wire [FLOWS-1:0] in_select = {{(FLOWS-1){1'b0}}, 1'b1} << in_flow;
    reg  [6:0]  header_offset;
    reg         header_padding;
    reg         open;
    reg         error_seen;
    wire        header_clk;

    arq_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_now),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_flow <= 3'd0;
            header_select <= {FLOWS{1'b0}};
            header_ssn <= 16'd0;
            header_offset <= 7'd0;
            header_padding <= 1'b0;
            header_malformed <= 1'b0;
        end else begin
            header_flow <= in_flow;
            header_select <= in_select;
            header_ssn <= in_data[31:16];
            header_offset <= offset;
            header_padding <= padding;
            header_malformed <= malformed;
        end
    end

    // a restart also marks the header, so it stays on the free clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_killed <= 1'b0;
        end else begin
            header_killed <= killed_next;
        end
    end

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            error_seen <= 1'b0;
        end else begin
            open <= (header_now || open) && !end_now;
            error_seen <= (header_now ? 1'b0 : error_seen) || in_error;
        end
    end

    // CHECK TIMING
    // The check is held three cycles after the header, so it sees the window update of the LPDU
    // before. An end of the LPDU in those cycles cancels it, and the LPDU then takes no slot.
    reg  [2:0]  pending;
    reg         checked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'd0;
            checked <= 1'b0;
        end else begin
            pending[0] <= header_now && !end_now;
            pending[1] <= pending[0] && !end_now;
            pending[2] <= pending[1] && !end_now;
            checked <= (checked || check_live) && !header_now && !end_now;
        end
    end

    assign check_live = pending[2] && !end_now;

    // VERDICT
    wire        header_seen = header_now || open;
    wire        error_now = (header_now ? 1'b0 : error_seen) || in_error;
    wire        complete = (in_beat == 5'd16) && crc_match;
    wire        bad = in_abort || error_now || !header_seen || (!header_now && header_malformed) || !complete;

    wire        verdict_clk;

    arq_clock_gate u_verdict_gate (
        .clk       (clk),
        .enable    (end_now),
        .scan_en   (scan_en),
        .gated_clk (verdict_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= end_now;
        end
    end

    always @(posedge verdict_clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_flow <= 3'd0;
            verdict_bad <= 1'b0;
            verdict_take <= 1'b0;
            verdict_slot <= 6'd0;
            verdict_class <= 2'd0;
            verdict_distance <= 6'd0;
            verdict_killed <= 1'b0;
            verdict_frame_end <= 1'b0;
            verdict_row <= 6'd0;
            verdict_boundary <= 8'd0;
        end else begin
            verdict_flow <= in_flow;
            verdict_bad <= bad;
            verdict_take <= !header_now && checked && check_take;
            verdict_slot <= check_slot;
            verdict_class <= check_class;
            verdict_distance <= check_distance;
            verdict_killed <= killed_next;
            verdict_frame_end <= in_frame_end;
            verdict_row <= header_ssn[5:0];
            verdict_boundary <= {header_padding, header_offset};
        end
    end

    // DELAY LINE
    // Beats wait here until the check has chosen their slot.
    reg  [STAGES-1:0] stage_valid;
    wire [3:0]        stage_beat [0:STAGES-1];
    wire [63:0]       stage_data [0:STAGES-1];
    wire [STAGES-1:0] stage_load = {stage_valid[STAGES-2:0], stored_now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= stage_load;
        end
    end

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            wire        stage_clk;
            reg  [3:0]  beat_q;
            reg  [63:0] data_q;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_load[stage]),
                .scan_en   (scan_en),
                .gated_clk (stage_clk)
            );

            if (stage == 0) begin : g_first
                always @(posedge stage_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        beat_q <= 4'd0;
                    end else begin
                        beat_q <= in_beat[3:0];
                    end
                end

                always @(posedge stage_clk) begin
                    data_q <= in_data;
                end
            end else begin : g_next
                always @(posedge stage_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        beat_q <= 4'd0;
                    end else begin
                        beat_q <= stage_beat[stage-1];
                    end
                end

                always @(posedge stage_clk) begin
                    data_q <= stage_data[stage-1];
                end
            end

            assign stage_beat[stage] = beat_q;
            assign stage_data[stage] = data_q;
        end
    endgenerate

    assign check_strobe = stage_valid[2] && (stage_beat[2] == 4'd0);

    // SLOT STORE WRITE
    // The check result belongs to the LPDU whose beats leave the last stage. It is loaded when
    // that LPDU's header passes the third stage.
    wire        write_now = stage_valid[STAGES-1] && check_take;
    wire [3:0]  write_beat = stage_beat[STAGES-1];
    wire        pair0_now = write_now && !write_beat[0];
    wire        pair1_now = write_now && write_beat[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair0_write <= 1'b0;
            pair1_write <= 1'b0;
        end else begin
            pair0_write <= pair0_now;
            pair1_write <= pair1_now;
        end
    end

    wire        pair0_clk;
    wire        pair1_clk;

    arq_clock_gate u_pair0_gate (
        .clk       (clk),
        .enable    (pair0_now),
        .scan_en   (scan_en),
        .gated_clk (pair0_clk)
    );

    arq_clock_gate u_pair1_gate (
        .clk       (clk),
        .enable    (pair1_now),
        .scan_en   (scan_en),
        .gated_clk (pair1_clk)
    );

    always @(posedge pair0_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair0_address <= 9'd0;
        end else begin
            pair0_address <= {check_slot, write_beat[3:1]};
        end
    end

    always @(posedge pair1_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair1_address <= 9'd0;
        end else begin
            pair1_address <= {check_slot, write_beat[3:1]};
        end
    end

    always @(posedge pair0_clk) begin
        pair0_data <= stage_data[STAGES-1];
    end

    always @(posedge pair1_clk) begin
        pair1_data <= stage_data[STAGES-1];
    end

endmodule
