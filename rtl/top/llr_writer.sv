// =============================================================================
// llr_writer.sv : LLR stream into the frame buffers
// =============================================================================

module llr_writer
    import cranefly_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // LLR stream
    input  logic [31:0] llr_data,
    input  logic        llr_valid,
    input  logic        llr_last,
    output logic        llr_ready,

    // Frame buffers
    input  logic [1:0]  buffer_full,
    output logic [3:0]  write_enable,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        frame_complete,
    output logic        complete_buffer,

    // Status
    output logic [15:0] llr_errors
);

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic        ready;
    logic        accept;
    logic        beat_valid;
    logic        beat_last;
    logic [31:0] beat_data;
    logic        beat_clock;

    assign llr_ready = ready & reset_n;
    assign accept    = llr_valid & llr_ready;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_data <= llr_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else begin
            beat_valid <= accept;
            beat_last  <= accept & llr_last;
        end
    end

    // -------------------------------------------------------------------------
    // Framing
    // -------------------------------------------------------------------------

    logic       fill;
    logic [8:0] count;
    logic       discarding;
    logic       position_end;
    logic       frame_error;
    logic       fill_next;
    logic [8:0] count_next;
    logic       discarding_next;

    assign position_end    = count == 9'(LAST_VARIABLE);
    assign frame_complete  = beat_valid & !discarding & beat_last & position_end;
    assign frame_error     = beat_valid & !discarding & (beat_last ^ position_end);
    assign complete_buffer = fill;

    // Every beat with llr_last returns the count to 0
    always_comb begin
        fill_next       = fill ^ frame_complete;
        count_next      = count;
        discarding_next = discarding;
        if (beat_valid) begin
            if (beat_last) begin
                count_next      = 9'd0;
                discarding_next = 1'b0;
            end else if (!discarding && position_end) begin
                count_next      = 9'd0;
                discarding_next = 1'b1;
            end else if (!discarding) begin
                count_next = count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fill       <= 1'b0;
            count      <= 9'd0;
            discarding <= 1'b0;
            llr_errors <= 16'd0;
        end else begin
            fill       <= fill_next;
            count      <= count_next;
            discarding <= discarding_next;
            llr_errors <= llr_errors + 16'(frame_error);
        end
    end

    // -------------------------------------------------------------------------
    // Ready
    // -------------------------------------------------------------------------

    // A last beat taken now may complete the frame in the next cycle, so ready
    // falls at once when the buffer after it is still owned by the decoder.
    logic [1:0] full_next;
    logic       incoming_complete;

    assign full_next         = buffer_full | ({1'b0, frame_complete} << fill);
    assign incoming_complete = accept & llr_last & !discarding_next & (count_next == 9'(LAST_VARIABLE));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= !full_next[fill_next] & !(incoming_complete & full_next[!fill_next]);
        end
    end

    // -------------------------------------------------------------------------
    // Buffer write
    // -------------------------------------------------------------------------

    // LLRs are saturated here, so -8 is stored as -7
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            write_data[4*lane +: 4] = beat_data[4*lane +: 4];
            if (beat_data[4*lane +: 4] == 4'b1000) begin
                write_data[4*lane +: 4] = 4'b1001;
            end
        end
    end

    assign write_address = count[7:0];

    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            write_enable[memory] = beat_valid & !discarding & ({fill, count[8]} == 2'(memory));
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((beat_valid && !discarding && buffer_full[fill]) !== 1'b1)
                else $error("LLR beat written into a full buffer");
        end
    end

endmodule
