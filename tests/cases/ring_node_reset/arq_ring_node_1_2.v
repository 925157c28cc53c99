// Register-ring node of release 1.2, kept as the failing case of the ring node reset check.
module arq_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,
    output wire        reg_request,
    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [31:0] reg_write_data,
    input  wire        reg_done,
    input  wire [1:0]  reg_status,
    input  wire [31:0] reg_read_data
);

    // RING SIDE STATE
    reg  [2:0]  in_index;         // byte of the input packet, saturating at 7
    reg         in_pass;          // rest of the input packet is forwarded
    reg         in_capture;       // rest of the input packet loads the request
    reg         capture_write;
    reg         capture_known;    // operation is a read or a write
    reg         holding;
    reg         request;
    reg         response_ready;
    reg         response_local;
    reg  [1:0]  local_status;
    reg         emitting;
    reg  [2:0]  emit_index;       // response byte in the output register
    reg  [7:0]  out_data;
    reg         out_frame;

    // REQUEST HELD FOR THE CORE SIDE
    reg         request_write;
    reg  [7:0]  request_tag;
    reg  [7:0]  request_address;
    reg  [31:0] request_data;

    // CORE SIDE STATE
    reg         armed;
    reg         executing;
    reg         acknowledge;
    reg         request_pulse;
    reg         stored_valid;
    reg  [7:0]  stored_tag;
    reg  [31:0] stored_data;
    reg  [1:0]  response_status;

    wire        core_ready;
    wire        acknowledge_seen;
    wire        request_seen;

    // SYNCHRONIZERS
    arq_reset_sync u_core_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_ready)
    );

    // After a ring reset the core side may still be using the request, so it reads as acknowledged
    // until the core side is seen low.
    arq_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Likewise a core reset leaves the request reading high, so a request that was open across the
    // reset is never started.
    arq_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // INPUT DECODE
    wire        in_first = ring_in_frame && (in_index == 3'd0);
    wire        in_request = !ring_in_data[7];
    wire        in_take = in_first && in_request && (ring_in_data[3:0] == 4'd0);
    wire        in_forward = in_first ? (!emitting && !in_take) : (ring_in_frame && in_pass);
    wire [3:0]  hop_next = ring_in_data[3:0] - 4'd1;
    wire [7:0]  forward_data = (in_first && in_request) ? {ring_in_data[7:4], hop_next} : ring_in_data;

    // REQUEST CAPTURE
    wire        capture_open = in_capture && ring_in_frame && !acknowledge_seen;
    wire        capture_done = capture_open && (in_index == 3'd6);
    wire        emit_start = response_ready && !ring_in_frame && !out_frame;
    wire        emit_end = emitting && (emit_index == 3'd6);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_index <= 3'd0;
            in_pass <= 1'b0;
            in_capture <= 1'b0;
        end else begin
            if (!ring_in_frame) begin
                in_index <= 3'd0;
            end else if (in_index != 3'd7) begin
                in_index <= in_index + 3'd1;
            end

            if (in_first) begin
                in_pass <= !emitting && !in_take;
            end

            if (in_first) begin
                in_capture <= in_take && !holding;
            end else begin
                in_capture <= capture_open && (in_index != 3'd6);
            end
        end
    end

    // operation waits here, since the held request may still be in use when the packet starts
    always @(posedge ring_clk) begin
        if (in_take) begin
            capture_write <= (ring_in_data[6:4] == 3'd1);
            capture_known <= (ring_in_data[6:5] == 2'd0);
        end
    end

    // held request, never cleared by a reset
    always @(posedge ring_clk) begin
        if (capture_done) begin
            request_write <= capture_write;
        end

        if (capture_open && (in_index == 3'd1)) begin
            request_tag <= ring_in_data;
        end

        if (capture_open && (in_index == 3'd2)) begin
            request_address <= ring_in_data;
        end

        if (capture_open && (in_index == 3'd3)) begin
            request_data[7:0] <= ring_in_data;
        end

        if (capture_open && (in_index == 3'd4)) begin
            request_data[15:8] <= ring_in_data;
        end

        if (capture_open && (in_index == 3'd5)) begin
            request_data[23:16] <= ring_in_data;
        end

        if (capture_done) begin
            request_data[31:24] <= ring_in_data;
        end
    end

    // HANDSHAKE AND RESPONSE, RING SIDE
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            holding <= 1'b0;
            request <= 1'b0;
            response_ready <= 1'b0;
            response_local <= 1'b0;
            local_status <= 2'd0;
        end else begin
            if (capture_done) begin
                holding <= 1'b1;
            end else if (emit_end) begin
                holding <= 1'b0;
            end

            if (capture_done) begin
                request <= core_ready && capture_known;
            end else if (acknowledge_seen || !core_ready) begin
                request <= 1'b0;
            end

            if (capture_done) begin
                response_ready <= !core_ready || !capture_known;
                response_local <= 1'b1;
                local_status <= core_ready ? 2'd2 : 2'd1;
            end else if (request && acknowledge_seen) begin
                response_ready <= 1'b1;
                response_local <= 1'b0;
            end else if (request && !core_ready) begin
                response_ready <= 1'b1;
                local_status <= 2'd1;
            end else if (emit_start) begin
                response_ready <= 1'b0;
            end
        end
    end

    // RESPONSE BYTES
    wire [2:0]  emit_next = emitting ? (emit_index + 3'd1) : 3'd0;
    wire [1:0]  status = response_local ? local_status : response_status;
    wire [31:0] read_data = (response_local || (response_status != 2'd0)) ? 32'd0 : stored_data;
    reg  [7:0]  response_byte;

    always @(*) begin
        case (emit_next)
            3'd0:    response_byte = {2'b10, status, 4'd0};
            3'd1:    response_byte = request_tag;
            3'd2:    response_byte = request_address;
            3'd3:    response_byte = read_data[7:0];
            3'd4:    response_byte = read_data[15:8];
            3'd5:    response_byte = read_data[23:16];
            default: response_byte = read_data[31:24];
        endcase
    end

    // OUTPUT REGISTER
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            emitting <= 1'b0;
            emit_index <= 3'd0;
            out_data <= 8'd0;
            out_frame <= 1'b0;
        end else begin
            if (emit_start || (emitting && !emit_end)) begin
                emitting <= 1'b1;
                emit_index <= emit_next;
                out_data <= response_byte;
                out_frame <= 1'b1;
            end else begin
                emitting <= 1'b0;
                out_data <= in_forward ? forward_data : 8'd0;
                out_frame <= in_forward;
            end
        end
    end

    assign ring_out_data = out_data;
    assign ring_out_frame = out_frame;

    // HANDSHAKE, CORE SIDE
    wire        access_start = request_seen && armed && !executing && !acknowledge;
    wire        tag_hit = stored_valid && (stored_tag == request_tag);
    wire        access_end = executing && reg_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            executing <= 1'b0;
            acknowledge <= 1'b0;
            request_pulse <= 1'b0;
            stored_valid <= 1'b0;
        end else begin
            if (!request_seen) begin
                armed <= 1'b1;
            end

            request_pulse <= access_start && !tag_hit;

            if (access_start && !tag_hit) begin
                executing <= 1'b1;
            end else if (access_end) begin
                executing <= 1'b0;
            end

            if ((access_start && tag_hit) || access_end) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end

            if (access_end && (reg_status == 2'd0)) begin
                stored_valid <= 1'b1;
            end
        end
    end

    // The ring side reads these while the acknowledge is high, so no reset may change them. The
    // gate takes no ring-side register, so no unsynchronized signal reaches its latch.
    wire        response_clk;

    arq_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (request_seen || executing),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        if (access_start && tag_hit) begin
            response_status <= 2'd0;
        end else if (access_end) begin
            response_status <= reg_status;
        end

        if (access_end && (reg_status == 2'd0)) begin
            stored_tag <= request_tag;
            stored_data <= request_write ? 32'd0 : reg_read_data;
        end
    end

    assign reg_request = request_pulse;
    assign reg_write = request_write;
    assign reg_address = request_address;
    assign reg_write_data = request_data;

endmodule
