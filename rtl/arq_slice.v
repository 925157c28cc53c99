// Receive slice: CRC, slot store, windows, pointer table, reassembly and its ring node.
module arq_slice (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    // SCAN
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out,

    // LPDU BEATS FROM THE PARSER
    input  wire        lpdu_valid,
    input  wire [4:0]  lpdu_beat,
    input  wire [63:0] lpdu_data,
    input  wire [2:0]  lpdu_flow,
    input  wire        lpdu_abort,
    input  wire        lpdu_error,
    input  wire        lpdu_frame_end,

    // LLC FRAMES TO THE MERGER
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [63:0] frame_data,
    output wire [7:0]  frame_keep,
    output wire        frame_last,
    output wire        frame_abort,
    output wire        frame_first,
    output wire [2:0]  frame_flow,
    output wire        frame_chunk_end,

    // WINDOW RECORDS TO THE ACK BUILDER
    output wire        state_valid,
    output wire [2:0]  state_flow,
    output wire        state_good,
    output wire        state_bad,
    output wire [15:0] state_start,
    output wire [63:0] state_bitmap,
    output wire        state_frame_end,

    // REGISTER RING
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

`include "arq_sizes.vh"

    // RESETS
    wire        core_rst_n;
    wire        ring_reset_n;

    arq_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    arq_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // the chains are stitched into the netlist after placement
    assign scan_out = 9'd0;

    // RING NODE
    wire        reg_request;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [31:0] reg_write_data;
    wire        reg_done;
    wire [1:0]  reg_status;
    wire [31:0] reg_read_data;

    arq_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_done       (reg_done),
        .reg_status     (reg_status),
        .reg_read_data  (reg_read_data)
    );

    // CONNECTIONS
    wire [FLOWS_PER_SLICE-1:0]    flow_enable;
    wire                          restart_exec;
    wire [2:0]                    restart_flow;
    wire [15:0]                   restart_start;
    wire                          event_valid;
    wire [2:0]                    event_flow;
    wire [4:0]                    event_kind;
    wire                          discard_valid;
    wire [2:0]                    discard_flow;
    wire [3:0]                    discard_bytes;
    wire [16*FLOWS_PER_SLICE-1:0] window_start;
    wire [7*FLOWS_PER_SLICE-1:0]  window_count;
    wire [64*FLOWS_PER_SLICE-1:0] window_bitmap;
    wire [6:0]                    free_count;
    wire [6:0]                    first_free;
    wire                          walk_busy;
    wire [2:0]                    walk_flow;
    wire                          walk_hold;
    wire                          walk_request;
    wire [5:0]                    walk_row;
    wire                          walk_load;
    wire                          walk_release;
    wire [5:0]                    walk_slot;
    wire                          abort_request;
    wire                          abort_done;
    wire                          load_valid;
    wire [15:0]                   load_start;
    wire                          load_ready;
    wire [FLOWS_PER_SLICE-1:0]    flow_busy;

    wire                          check_strobe;
    wire                          check_live;
    wire [2:0]                    header_flow;
    wire [FLOWS_PER_SLICE-1:0]    header_select;
    wire [15:0]                   header_ssn;
    wire                          header_malformed;
    wire                          header_killed;
    wire                          check_take;
    wire [5:0]                    check_slot;
    wire [1:0]                    check_class;
    wire [5:0]                    check_distance;
    wire                          allocate;

    wire                          verdict_valid;
    wire [2:0]                    verdict_flow;
    wire                          verdict_bad;
    wire                          verdict_take;
    wire [5:0]                    verdict_slot;
    wire [1:0]                    verdict_class;
    wire [5:0]                    verdict_distance;
    wire                          verdict_killed;
    wire                          verdict_frame_end;
    wire [5:0]                    verdict_row;
    wire [7:0]                    verdict_boundary;
    wire                          verdict_release;
    wire [5:0]                    verdict_slot_free;

    wire                          take_valid;
    wire [2:0]                    take_flow;
    wire                          reader_release;
    wire [5:0]                    reader_slot;

    wire                          pointer_write;
    wire [5:0]                    pointer_write_row;
    wire [2:0]                    pointer_write_flow;
    wire [15:0]                   pointer_write_field;
    wire                          pointer_read;
    wire [5:0]                    pointer_read_row;
    wire [2:0]                    pointer_read_flow;
    wire [15:0]                   pointer_read_field;
    wire                          lookup_load;

    wire                          store_write [0:1];
    wire [8:0]                    store_write_address [0:1];
    wire [63:0]                   store_write_data [0:1];
    wire                          store_read [0:1];
    wire [8:0]                    store_read_address [0:1];
    wire [63:0]                   store_read_data [0:1];
    wire                          pair_load;

    // REGISTERS
    arq_slice_registers #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_registers (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data[18:0]),
        .reg_done       (reg_done),
        .reg_status     (reg_status),
        .reg_read_data  (reg_read_data),
        .event_valid    (event_valid),
        .event_flow     (event_flow),
        .event_kind     (event_kind),
        .discard_valid  (discard_valid),
        .discard_flow   (discard_flow),
        .discard_bytes  (discard_bytes),
        .window_start   (window_start),
        .window_count   (window_count),
        .free_count     (free_count),
        .walk_busy      (walk_busy),
        .flow_enable    (flow_enable),
        .restart_exec   (restart_exec),
        .restart_flow   (restart_flow),
        .restart_start  (restart_start)
    );

    // RECEIVE
    arq_slice_receive #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_receive (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lpdu_valid        (lpdu_valid),
        .lpdu_beat         (lpdu_beat),
        .lpdu_data         (lpdu_data),
        .lpdu_flow         (lpdu_flow),
        .lpdu_abort        (lpdu_abort),
        .lpdu_error        (lpdu_error),
        .lpdu_frame_end    (lpdu_frame_end),
        .restart_exec      (restart_exec),
        .restart_flow      (restart_flow),
        .check_strobe      (check_strobe),
        .check_live        (check_live),
        .header_flow       (header_flow),
        .header_select     (header_select),
        .header_ssn        (header_ssn),
        .header_malformed  (header_malformed),
        .header_killed     (header_killed),
        .check_take        (check_take),
        .check_slot        (check_slot),
        .check_class       (check_class),
        .check_distance    (check_distance),
        .verdict_valid     (verdict_valid),
        .verdict_flow      (verdict_flow),
        .verdict_bad       (verdict_bad),
        .verdict_take      (verdict_take),
        .verdict_slot      (verdict_slot),
        .verdict_class     (verdict_class),
        .verdict_distance  (verdict_distance),
        .verdict_killed    (verdict_killed),
        .verdict_frame_end (verdict_frame_end),
        .verdict_row       (verdict_row),
        .verdict_boundary  (verdict_boundary),
        .pair0_write       (store_write[0]),
        .pair0_address     (store_write_address[0]),
        .pair0_data        (store_write_data[0]),
        .pair1_write       (store_write[1]),
        .pair1_address     (store_write_address[1]),
        .pair1_data        (store_write_data[1])
    );

    // WINDOWS
    arq_window #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_window (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .check_strobe      (check_strobe),
        .check_live        (check_live),
        .header_flow       (header_flow),
        .header_select     (header_select),
        .header_ssn        (header_ssn),
        .header_malformed  (header_malformed),
        .header_killed     (header_killed),
        .flow_enable       (flow_enable),
        .walk_busy         (walk_busy),
        .walk_flow         (walk_flow),
        .free_count        (free_count),
        .first_free        (first_free),
        .check_take        (check_take),
        .check_slot        (check_slot),
        .check_class       (check_class),
        .check_distance    (check_distance),
        .allocate          (allocate),
        .verdict_valid     (verdict_valid),
        .verdict_flow      (verdict_flow),
        .verdict_bad       (verdict_bad),
        .verdict_take      (verdict_take),
        .verdict_slot      (verdict_slot),
        .verdict_class     (verdict_class),
        .verdict_distance  (verdict_distance),
        .verdict_killed    (verdict_killed),
        .verdict_frame_end (verdict_frame_end),
        .verdict_row       (verdict_row),
        .verdict_boundary  (verdict_boundary),
        .restart_exec      (restart_exec),
        .restart_flow      (restart_flow),
        .pointer_write     (pointer_write),
        .pointer_row       (pointer_write_row),
        .pointer_flow      (pointer_write_flow),
        .pointer_field     (pointer_write_field),
        .release_valid     (verdict_release),
        .release_slot      (verdict_slot_free),
        .take_valid        (take_valid),
        .take_flow         (take_flow),
        .window_start      (window_start),
        .window_count      (window_count),
        .window_bitmap     (window_bitmap),
        .load_valid        (load_valid),
        .load_flow         (walk_flow),
        .load_start        (load_start),
        .load_ready        (load_ready),
        .event_valid       (event_valid),
        .event_flow        (event_flow),
        .event_kind        (event_kind),
        .state_valid       (state_valid),
        .state_flow        (state_flow),
        .state_good        (state_good),
        .state_bad         (state_bad),
        .state_start       (state_start),
        .state_bitmap      (state_bitmap),
        .state_frame_end   (state_frame_end)
    );

    // SLOT MAP
    arq_slice_slots u_slots (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .allocate        (allocate),
        .allocate_slot   (check_slot),
        .verdict_release (verdict_release),
        .verdict_slot    (verdict_slot_free),
        .reader_release  (reader_release),
        .reader_slot     (reader_slot),
        .walk_release    (walk_release),
        .walk_slot       (walk_slot),
        .free_count      (free_count),
        .first_free      (first_free)
    );

    // SLOT STORE
    // Beat b of slot s is word 8s + b/2 of pair b mod 2. The even SRAM of a pair holds the low word.
    genvar sram;
    generate
        for (sram = 0; sram < 4; sram = sram + 1) begin : g_store
            localparam PAIR = sram / 2;
            localparam HALF = sram % 2;

            wire [31:0] read_word;

            arq_slot_sram u_slot_sram (
                .clk           (clk),
                .scan_en       (scan_en),
                .write_enable  (store_write[PAIR]),
                .write_address (store_write_address[PAIR]),
                .write_data    (store_write_data[PAIR][32*HALF +: 32]),
                .read_enable   (store_read[PAIR]),
                .read_address  (store_read_address[PAIR]),
                .read_load     (pair_load),
                .read_data     (read_word)
            );

            assign store_read_data[PAIR][32*HALF +: 32] = read_word;
        end
    endgenerate

    // POINTER TABLE
    arq_pointer_sram #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_pointer_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (pointer_write),
        .write_row    (pointer_write_row),
        .write_flow   (pointer_write_flow),
        .write_field  (pointer_write_field),
        .read_enable  (pointer_read),
        .read_row     (pointer_read_row),
        .read_flow    (pointer_read_flow),
        .read_load    (lookup_load || walk_load),
        .read_field   (pointer_read_field)
    );

    // REASSEMBLER
    arq_reassembler #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_reassembler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .window_start       (window_start),
        .window_count       (window_count),
        .take_valid         (take_valid),
        .take_flow          (take_flow),
        .walk_busy          (walk_busy),
        .walk_flow          (walk_flow),
        .walk_hold          (walk_hold),
        .walk_request       (walk_request),
        .walk_row           (walk_row),
        .abort_request      (abort_request),
        .abort_done         (abort_done),
        .flow_busy          (flow_busy),
        .pointer_write_next (verdict_valid),
        .pointer_read       (pointer_read),
        .pointer_read_row   (pointer_read_row),
        .pointer_read_flow  (pointer_read_flow),
        .pointer_field      (pointer_read_field[13:0]),
        .pointer_load       (lookup_load),
        .pair0_read         (store_read[0]),
        .pair0_address      (store_read_address[0]),
        .pair0_data         (store_read_data[0]),
        .pair1_read         (store_read[1]),
        .pair1_address      (store_read_address[1]),
        .pair1_data         (store_read_data[1]),
        .pair_load          (pair_load),
        .release_valid      (reader_release),
        .release_slot       (reader_slot),
        .discard_valid      (discard_valid),
        .discard_flow       (discard_flow),
        .discard_bytes      (discard_bytes),
        .frame_valid        (frame_valid),
        .frame_ready        (frame_ready),
        .frame_data         (frame_data),
        .frame_keep         (frame_keep),
        .frame_last         (frame_last),
        .frame_abort        (frame_abort),
        .frame_first        (frame_first),
        .frame_flow         (frame_flow),
        .frame_chunk_end    (frame_chunk_end)
    );

    // RESTART WALK
    arq_restart #(
        .FLOWS (FLOWS_PER_SLICE)
    ) u_restart (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .restart_exec       (restart_exec),
        .restart_flow       (restart_flow),
        .restart_start      (restart_start),
        .window_start       (window_start),
        .window_count       (window_count),
        .window_bitmap      (window_bitmap),
        .flow_busy          (flow_busy),
        .pointer_write_next (verdict_valid),
        .walk_request       (walk_request),
        .walk_row           (walk_row),
        .walk_load          (walk_load),
        .pointer_slot       (pointer_read_field[5:0]),
        .walk_busy          (walk_busy),
        .walk_flow          (walk_flow),
        .walk_hold          (walk_hold),
        .release_valid      (walk_release),
        .release_slot       (walk_slot),
        .abort_request      (abort_request),
        .abort_done         (abort_done),
        .load_valid         (load_valid),
        .load_start         (load_start),
        .load_ready         (load_ready)
    );

endmodule
