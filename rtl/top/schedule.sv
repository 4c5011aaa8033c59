// =============================================================================
// schedule.sv : iteration, group and section counters
// =============================================================================

module schedule
    import cranefly_pkg::*;
(
    input  logic           clk,
    input  logic           reset_n,
    input  logic           scan_en,

    // Frame start
    input  logic           frame_start,
    input  logic [3:0]     frame_iterations,
    input  logic           frame_buffer,
    output logic           schedule_free,

    // Entry register
    output logic           entry_valid,
    output logic           entry_first,
    output logic           entry_first_iteration,
    output logic           entry_final,
    output logic           entry_release,
    output logic           entry_buffer,
    output section_entry_t entry
);

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic       running;
    logic [9:0] index;
    logic [3:0] section;
    logic [3:0] remaining;
    logic       first_iteration;
    logic       buffer;
    logic       last_section;
    logic       final_iteration;

    assign last_section    = index == 10'(LAST_SECTION);
    assign final_iteration = remaining == 4'd1;
    assign schedule_free   = !running | (last_section & final_iteration);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            running         <= 1'b0;
            index           <= 10'd0;
            section         <= 4'd0;
            remaining       <= 4'd0;
            first_iteration <= 1'b0;
            buffer          <= 1'b0;
        end else if (frame_start) begin
            running         <= 1'b1;
            index           <= 10'd0;
            section         <= 4'd0;
            remaining       <= frame_iterations;
            first_iteration <= 1'b1;
            buffer          <= frame_buffer;
        end else if (running) begin
            if (last_section) begin
                running         <= !final_iteration;
                index           <= 10'd0;
                section         <= 4'd0;
                remaining       <= remaining - 4'd1;
                first_iteration <= 1'b0;
            end else begin
                index   <= index + 10'd1;
                section <= (section == 4'(SECTIONS - 1)) ? 4'd0 : section + 4'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Section table
    // -------------------------------------------------------------------------

    logic [23:0] table_entry;

    section_rom u_section_rom (
        .index (index),
        .entry (table_entry)
    );

    // -------------------------------------------------------------------------
    // Entry register
    // -------------------------------------------------------------------------

    logic entry_clock;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        entry        <= table_entry;
        entry_buffer <= buffer;
    end

    // The release flag frees the LLR buffer once its last read is made
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid           <= 1'b0;
            entry_first           <= 1'b0;
            entry_first_iteration <= 1'b0;
            entry_final           <= 1'b0;
            entry_release         <= 1'b0;
        end else begin
            entry_valid           <= running;
            entry_first           <= running & (section == 4'd0);
            entry_first_iteration <= running & first_iteration;
            entry_final           <= running & final_iteration;
            entry_release         <= running & final_iteration & last_section;
        end
    end

endmodule
