// =============================================================================
// syndrome_check.sv : constraints broken by the output word
// =============================================================================

module syndrome_check
    import cranefly_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,

    // Decision packer
    input  logic        frame_written,
    input  logic        written_slot,

    // Decision store
    output logic        check_request,
    output logic [6:0]  check_address,
    input  logic        check_grant,
    input  logic [63:0] read_data,

    // Frame control
    output logic        check_done,
    output logic        check_slot,

    // Status
    output logic [9:0]  last_fails,
    output logic        checked,
    output logic [15:0] frame_count,
    output logic [15:0] fail_count
);

    // -------------------------------------------------------------------------
    // Frame sequence
    // -------------------------------------------------------------------------

    logic [1:0] pending;
    logic       active;
    logic       issuing;
    logic [9:0] index;
    logic [3:0] section;
    logic       start;
    logic       load;
    logic       last_index;

    assign start      = !active & pending[check_slot];
    assign load       = issuing & (!check_request | check_grant);
    assign last_index = index == 10'(LAST_SECTION);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active     <= 1'b0;
            issuing    <= 1'b0;
            index      <= 10'd0;
            section    <= 4'd0;
            check_slot <= 1'b0;
        end else if (start) begin
            active  <= 1'b1;
            issuing <= 1'b1;
            index   <= 10'd0;
            section <= 4'd0;
        end else if (check_done) begin
            active     <= 1'b0;
            check_slot <= !check_slot;
        end else if (load) begin
            issuing <= !last_index;
            index   <= index + 10'd1;
            section <= (section == 4'(SECTIONS - 1)) ? 4'd0 : section + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (!reset_n) begin
                pending[slot] <= 1'b0;
            end else if (frame_written && written_slot == 1'(slot)) begin
                pending[slot] <= 1'b1;
            end else if (check_done && check_slot == 1'(slot)) begin
                pending[slot] <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Section table
    // -------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    section_entry_t table_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    section_rom u_section_rom (
        .index (index),
        .entry (table_entry)
    );

    // -------------------------------------------------------------------------
    // Read request
    // -------------------------------------------------------------------------

    logic [8:0] request_variable;
    logic [2:0] request_rotation;
    logic [3:0] request_section;
    logic       request_last;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            check_request <= 1'b0;
        end else if (load) begin
            check_request <= 1'b1;
        end else if (check_grant) begin
            check_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            request_variable <= table_entry.variable;
            request_rotation <= table_entry.rotation;
            request_section  <= section;
            request_last     <= last_index;
        end
    end

    assign check_address = {check_slot, request_variable[8:3]};

    // -------------------------------------------------------------------------
    // Read and byte registers
    // -------------------------------------------------------------------------

    logic       read_valid;
    logic [2:0] read_lane;
    logic [2:0] read_rotation;
    logic [3:0] read_section;
    logic       read_last;
    logic       byte_valid;
    logic [7:0] byte_value;
    logic [2:0] byte_rotation;
    logic [3:0] byte_section;
    logic       byte_last;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            byte_valid <= 1'b0;
        end else begin
            read_valid <= check_grant;
            byte_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (check_grant) begin
            read_lane     <= request_variable[2:0];
            read_rotation <= request_rotation;
            read_section  <= request_section;
            read_last     <= request_last;
        end
        if (read_valid) begin
            byte_value    <= read_data[8*read_lane +: 8];
            byte_rotation <= read_rotation;
            byte_section  <= read_section;
            byte_last     <= read_last;
        end
    end

    // -------------------------------------------------------------------------
    // Syndromes
    // -------------------------------------------------------------------------

    // Constraint 8g + t takes lane (t + r) mod 8, with column s + 1
    logic [TILES-1:0][3:0] syndrome;
    logic [TILES-1:0][3:0] syndrome_next;
    logic [3:0]            column;
    logic                  group_done;
    logic                  frame_done;

    assign column = byte_section + 4'd1;

    always_comb begin
        for (int tile = 0; tile < TILES; tile++) begin
            syndrome_next[tile] = (byte_section == 4'd0) ? 4'd0 : syndrome[tile];
            if (byte_value[3'(tile + 32'(byte_rotation))]) begin
                syndrome_next[tile] = syndrome_next[tile] ^ column;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (byte_valid) begin
            syndrome <= syndrome_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            group_done <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            group_done <= byte_valid & (byte_section == 4'(SECTIONS - 1));
            frame_done <= byte_valid & byte_last;
        end
    end

    // -------------------------------------------------------------------------
    // Fail count and status
    // -------------------------------------------------------------------------

    // Counting, accumulation and the status update take one cycle each, and
    // every status field changes in the same cycle so that a snapshot agrees.
    logic [3:0] broken;
    logic [3:0] group_broken;
    logic       group_counted;
    logic       frame_counted;
    logic [9:0] fails;
    logic [9:0] fails_next;
    logic [9:0] frame_fails;
    logic       tally;

    always_comb begin
        broken = 4'd0;
        for (int tile = 0; tile < TILES; tile++) begin
            broken = broken + 4'(syndrome[tile] != 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (group_done) begin
            group_broken <= broken;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            group_counted <= 1'b0;
            frame_counted <= 1'b0;
            tally         <= 1'b0;
        end else begin
            group_counted <= group_done;
            frame_counted <= group_done & frame_done;
            tally         <= frame_counted;
        end
    end

    assign fails_next = fails + 10'(group_broken);
    assign check_done = tally;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fails       <= 10'd0;
            last_fails  <= 10'd0;
            checked     <= 1'b0;
            frame_count <= 16'd0;
            fail_count  <= 16'd0;
        end else begin
            if (frame_counted) begin
                fails <= 10'd0;
            end else if (group_counted) begin
                fails <= fails_next;
            end
            if (tally) begin
                last_fails  <= frame_fails;
                checked     <= 1'b1;
                frame_count <= frame_count + 16'd1;
                fail_count  <= fail_count + 16'(frame_fails != 10'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_counted) begin
            frame_fails <= fails_next;
        end
    end

endmodule
