// =============================================================================
// frame_control.sv : frame buffer and decision slot ownership
// =============================================================================

module frame_control (
    input  logic       clk,
    input  logic       reset_n,

    // LLR writer
    input  logic       frame_complete,
    input  logic       complete_buffer,
    output logic [1:0] buffer_full,

    // Schedule
    input  logic       schedule_free,
    input  logic       release_valid,
    input  logic       release_buffer,
    input  logic [3:0] iterations,
    output logic       frame_start,
    output logic [3:0] frame_iterations,
    output logic       frame_buffer,

    // Slot users
    input  logic       check_done,
    input  logic       check_slot,
    input  logic       stream_done,
    input  logic       stream_slot
);

    logic       next_slot;
    logic [1:0] slot_busy;
    logic [1:0] check_finished;
    logic [1:0] stream_finished;

    // -------------------------------------------------------------------------
    // Frame start
    // -------------------------------------------------------------------------

    assign frame_start      = buffer_full[frame_buffer] & !slot_busy[next_slot] & schedule_free;
    assign frame_iterations = iterations;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            frame_buffer <= 1'b0;
            next_slot    <= 1'b0;
        end else if (frame_start) begin
            frame_buffer <= !frame_buffer;
            next_slot    <= !next_slot;
        end
    end

    // -------------------------------------------------------------------------
    // LLR buffers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (!reset_n) begin
                buffer_full[buffer] <= 1'b0;
            end else if (frame_complete && complete_buffer == 1'(buffer)) begin
                buffer_full[buffer] <= 1'b1;
            end else if (release_valid && release_buffer == 1'(buffer)) begin
                buffer_full[buffer] <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Decision slots
    // -------------------------------------------------------------------------

    // A slot is free once both its syndrome check and its last beat are done
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (!reset_n) begin
                slot_busy[slot]       <= 1'b0;
                check_finished[slot]  <= 1'b0;
                stream_finished[slot] <= 1'b0;
            end else if (frame_start && next_slot == 1'(slot)) begin
                slot_busy[slot]       <= 1'b1;
                check_finished[slot]  <= 1'b0;
                stream_finished[slot] <= 1'b0;
            end else if (check_finished[slot] && stream_finished[slot]) begin
                slot_busy[slot]       <= 1'b0;
                check_finished[slot]  <= 1'b0;
                stream_finished[slot] <= 1'b0;
            end else begin
                if (check_done && check_slot == 1'(slot)) begin
                    check_finished[slot] <= 1'b1;
                end
                if (stream_done && stream_slot == 1'(slot)) begin
                    stream_finished[slot] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((frame_complete && buffer_full[complete_buffer]) !== 1'b1)
                else $error("frame completed into a full LLR buffer");
        end
    end

endmodule
