// Frame buffer for one slice: input register on the slice port, five entries and the ready register.
module arq_top_frame_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // FRAME STREAM FROM THE SLICE
    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [63:0] frame_data,
    input  wire [7:0]  frame_keep,
    input  wire        frame_last,
    input  wire        frame_abort,
    input  wire        frame_first,
    input  wire [2:0]  frame_flow,
    input  wire        frame_chunk_end,

    // HEAD OF THE BUFFER
    output wire        head_valid,
    output wire [78:0] head_beat,
    input  wire        pop
);

    // A beat that frame_ready allows lands in the buffer four cycles later: the top's ready
    // register, the slice's copy, the slice's output register and the top's input register. Each
    // cycle of frame_ready reserves an entry until its beat can have landed, so five entries never
    // overflow and still let the merger drain one beat a cycle without a gap.
    localparam ENTRIES = 5;
    localparam [3:0] LIMIT = ENTRIES;

    // INPUT REGISTER
    reg         in_valid;
    reg  [78:0] in_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= frame_valid;
        end
    end

    // loaded in every cycle, so that the long wire from the slice ends in this register alone
    always @(posedge clk) begin
        in_beat <= {frame_chunk_end, frame_flow, frame_first, frame_abort, frame_last, frame_keep, frame_data};
    end

    // ENTRIES
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;
    reg         ready;
    reg  [1:0]  granted;    // frame_ready of the two cycles before

    wire [3:0]  count_next = count + {3'd0, in_valid} - {3'd0, pop};
    wire [3:0]  reserved = count_next + {3'd0, ready} + {3'd0, granted[0]} + {3'd0, granted[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            ready <= 1'b0;
            granted <= 2'd0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
            end

            if (pop) begin
                read_pointer <= (read_pointer == ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;
            end

            count <= count_next;
            ready <= (reserved < LIMIT);
            granted <= {granted[0], ready};
        end
    end

    wire [78:0] entry_beat [0:ENTRIES-1];

    genvar k;
    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : g_entry
            localparam [2:0] INDEX = k;

            wire        entry_clk;
            reg  [78:0] beat_q;

            arq_clock_gate u_gate (
                .clk       (clk),
                .enable    (in_valid && (write_pointer == INDEX)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat_q <= in_beat;
            end

            assign entry_beat[k] = beat_q;
        end
    endgenerate

    assign frame_ready = ready;
    assign head_valid = (count != 4'd0);
    assign head_beat = read_pointer[2] ? entry_beat[4] : entry_beat[{1'b0, read_pointer[1:0]}];  // pointer stops at four

endmodule
