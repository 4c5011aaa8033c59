// =============================================================================
// decision_packer.sv : decision bytes into decision store words
// =============================================================================

module decision_packer
    import cranefly_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Write-back
    input  logic        decision_valid,
    input  logic [7:0]  decision_byte,

    // Decision store
    output logic        write_request,
    output logic [6:0]  write_address,
    output logic [63:0] write_data,

    // Frame written
    output logic        frame_written,
    output logic        written_slot
);

    // Variable groups arrive in order, one byte per pair of the final iteration
    logic [8:0] position;
    logic       slot;
    logic       word_end;
    logic       frame_end;
    logic       write_last;

    assign word_end  = position[2:0] == 3'd7;
    assign frame_end = position == 9'(LAST_VARIABLE);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            position <= 9'd0;
            slot     <= 1'b0;
        end else if (decision_valid) begin
            position <= frame_end ? 9'd0 : position + 9'd1;
            slot     <= slot ^ frame_end;
        end
    end

    // -------------------------------------------------------------------------
    // Word buffer
    // -------------------------------------------------------------------------

    for (genvar lane = 0; lane < 8; lane++) begin : g_byte
        logic       byte_clock;
        logic [7:0] lane_byte;

        clock_gate u_byte_gate (
            .clk         (clk),
            .enable      (decision_valid & (position[2:0] == 3'(lane))),
            .test_enable (scan_en),
            .gated_clk   (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            lane_byte <= decision_byte;
        end

        assign write_data[8*lane +: 8] = lane_byte;
    end

    // -------------------------------------------------------------------------
    // Store write
    // -------------------------------------------------------------------------

    // The packer has the store's first claim, so a full word is written in
    // the next cycle, while the next byte goes into lane 0.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_request <= 1'b0;
            write_last    <= 1'b0;
        end else begin
            write_request <= decision_valid & word_end;
            write_last    <= decision_valid & frame_end;
        end
    end

    always_ff @(posedge clk) begin
        if (decision_valid && word_end) begin
            write_address <= {slot, position[8:3]};
        end
    end

    assign frame_written = write_request & write_last;
    assign written_slot  = write_address[6];

endmodule
