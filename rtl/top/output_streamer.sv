// =============================================================================
// output_streamer.sv : decision store words onto the decision stream
// =============================================================================

module output_streamer
    import cranefly_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Decision packer
    input  logic        frame_written,
    input  logic        written_slot,

    // Decision store
    output logic        stream_request,
    output logic [6:0]  stream_address,
    input  logic        stream_grant,
    input  logic [63:0] read_data,

    // Frame control
    output logic        stream_done,
    output logic        stream_slot,

    // Decision stream
    output logic [31:0] dec_data,
    output logic        dec_valid,
    output logic        dec_last,
    input  logic        dec_ready
);

    // -------------------------------------------------------------------------
    // Frame sequence
    // -------------------------------------------------------------------------

    logic [1:0] pending;
    logic       active;
    logic       start;
    logic [5:0] word_index;
    logic       words_left;
    logic       in_flight;
    logic       word_full;
    logic       upper_half;
    logic [6:0] beat;
    logic       out_valid;
    logic       out_last;
    logic       load;

    assign start       = !active & pending[stream_slot];
    assign words_left  = word_index != 6'(LAST_WORD + 1);
    assign stream_done = out_valid & dec_ready & out_last;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active      <= 1'b0;
            stream_slot <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (stream_done) begin
            active      <= 1'b0;
            stream_slot <= !stream_slot;
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (!reset_n) begin
                pending[slot] <= 1'b0;
            end else if (frame_written && written_slot == 1'(slot)) begin
                pending[slot] <= 1'b1;
            end else if (stream_done && stream_slot == 1'(slot)) begin
                pending[slot] <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Store reads
    // -------------------------------------------------------------------------

    logic [63:0] word;
    logic        word_clock;

    assign stream_request = active & words_left & !word_full & !in_flight;
    assign stream_address = {stream_slot, word_index};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_index <= 6'd0;
            in_flight  <= 1'b0;
        end else begin
            if (start) begin
                word_index <= 6'd0;
            end else if (stream_grant) begin
                word_index <= word_index + 6'd1;
            end
            in_flight <= stream_grant;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (in_flight),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
        word <= read_data;
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    logic [31:0] out_data;
    logic        out_clock;

    assign load = word_full & (!out_valid | dec_ready);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_full  <= 1'b0;
            upper_half <= 1'b0;
            beat       <= 7'd0;
            out_valid  <= 1'b0;
            out_last   <= 1'b0;
        end else begin
            if (in_flight) begin
                word_full <= 1'b1;
            end else if (load && upper_half) begin
                word_full <= 1'b0;
            end
            if (load) begin
                upper_half <= !upper_half;
                beat       <= (beat == 7'(LAST_BEAT)) ? 7'd0 : beat + 7'd1;
                out_valid  <= 1'b1;
                out_last   <= beat == 7'(LAST_BEAT);
            end else if (dec_ready) begin
                out_valid <= 1'b0;
                out_last  <= 1'b0;
            end
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_data <= upper_half ? word[63:32] : word[31:0];
    end

    // The stream is held low from the cycle in which the core reset asserts
    assign dec_valid = out_valid & reset_n;
    assign dec_data  = out_data & {32{dec_valid}};
    assign dec_last  = out_last & dec_valid;

endmodule
