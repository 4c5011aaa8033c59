// =============================================================================
// write_back.sv : tile extrinsics back into the extrinsic store
// =============================================================================

module write_back
    import cranefly_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    // Entry register
    input  logic                  entry_valid,
    input  logic                  entry_first,
    input  logic                  entry_final,
    /* verilator lint_off UNUSEDSIGNAL */
    input  section_entry_t        entry,
    /* verilator lint_on UNUSEDSIGNAL */

    // Feeder read, seen only by the hazard check
    input  logic                  partner_read,
    input  logic                  partner_half,

    // Check tiles
    input  logic [TILES-1:0]      tile_valid,
    input  logic [TILES-1:0]      tile_first,
    input  logic [TILES-1:0][3:0] tile_extrinsic_a,
    input  logic [TILES-1:0][3:0] tile_extrinsic_b,
    input  logic [TILES-1:0]      tile_decision_a,
    input  logic [TILES-1:0]      tile_decision_b,

    // Extrinsic store
    output logic [2:0]            bank_write_enable,
    output logic [2:0][6:0]       bank_write_address,
    output logic [2:0]            bank_write_half,
    output logic [2:0][31:0]      bank_write_data,

    // Decision packer
    output logic                  decision_valid,
    output logic [7:0]            decision_byte
);

    localparam int LAST_STAGE = PAIR_DELAY - 1;

    // -------------------------------------------------------------------------
    // Section delay line
    // -------------------------------------------------------------------------

    // Each section's table fields follow it from the entry register to the
    // cycle in which its pair leaves the tiles and sits in the return register.
    section_write_t        line_fields [PAIR_DELAY];
    logic [PAIR_DELAY-1:0] line_valid;
    logic [PAIR_DELAY-2:0] line_first;
    logic [PAIR_DELAY-1:0] line_final;
    logic                  line_active;
    logic                  line_clock;
    section_write_t        entry_fields;

    assign entry_fields = {entry.word, entry.bank, entry.decision, entry.half, entry.rotation};

    assign line_active = entry_valid | (|line_valid);

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_active),
        .test_enable (scan_en),
        .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
        line_fields[0] <= entry_fields;
        for (int stage = 1; stage < PAIR_DELAY; stage++) begin
            line_fields[stage] <= line_fields[stage-1];
        end
        line_first <= {line_first[PAIR_DELAY-3:0], entry_first};
        line_final <= {line_final[PAIR_DELAY-2:0], entry_final};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[PAIR_DELAY-2:0], entry_valid};
        end
    end

    // -------------------------------------------------------------------------
    // Pair sequence
    // -------------------------------------------------------------------------

    // tap_section is the section in the last stage of the line
    logic [3:0] tap_section;
    logic [3:0] arriving_section;
    logic       pair_arriving;
    logic       pair_valid;

    assign arriving_section = line_first[LAST_STAGE-1] ? 4'd0 : tap_section + 4'd1;
    assign pair_arriving    = line_valid[LAST_STAGE-1] & (arriving_section >= 4'(PAIRS));
    assign pair_valid       = line_valid[LAST_STAGE] & (tap_section >= 4'(PAIRS));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tap_section <= 4'd0;
        end else if (line_valid[LAST_STAGE-1]) begin
            tap_section <= arriving_section;
        end
    end

    // Sections 0 to 5 wait here for their partners of the same pair
    section_write_t lower_fields [PAIRS];

    always_ff @(posedge clk) begin
        for (int section = 0; section < PAIRS; section++) begin
            if (line_valid[LAST_STAGE] && tap_section == 4'(section)) begin
                lower_fields[section] <= line_fields[LAST_STAGE];
            end
        end
    end

    section_write_t upper;
    /* verilator lint_off UNUSEDSIGNAL */
    section_write_t lower;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]     lower_index;

    assign lower_index = 3'(4'(SECTIONS - 1) - tap_section);
    assign upper       = line_fields[LAST_STAGE];
    assign lower       = lower_fields[lower_index];

    // -------------------------------------------------------------------------
    // Return register
    // -------------------------------------------------------------------------

    logic [TILES-1:0][3:0] return_extrinsic_a;
    logic [TILES-1:0][3:0] return_extrinsic_b;
    logic [TILES-1:0]      return_decision_a;
    logic [TILES-1:0]      return_decision_b;
    logic                  return_clock;

    clock_gate u_return_gate (
        .clk         (clk),
        .enable      (pair_arriving),
        .test_enable (scan_en),
        .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
        return_extrinsic_a <= tile_extrinsic_a;
        return_extrinsic_b <= tile_extrinsic_b;
        return_decision_a  <= tile_decision_a;
        return_decision_b  <= tile_decision_b;
    end

    // -------------------------------------------------------------------------
    // Inverse rotation
    // -------------------------------------------------------------------------

    // Lane l of the word comes from tile (l - r) mod 8
    logic [31:0]      upper_word;
    logic [31:0]      lower_word;
    logic [TILES-1:0] decision_bits;
    logic [2:0]       decision_rotation;
    logic [7:0]       decision_lanes;

    assign decision_bits     = upper.decision ? return_decision_a : return_decision_b;
    assign decision_rotation = upper.decision ? upper.rotation : lower.rotation;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            upper_word[4*lane +: 4] = return_extrinsic_a[3'(lane - 32'(upper.rotation))];
            lower_word[4*lane +: 4] = return_extrinsic_b[3'(lane - 32'(lower.rotation))];
            decision_lanes[lane]    = decision_bits[3'(lane - 32'(decision_rotation))];
        end
    end

    // -------------------------------------------------------------------------
    // Write register
    // -------------------------------------------------------------------------

    // Bank controls are decoded ahead of the register, so the store pins are
    // driven from flops and one data multiplexer.
    logic [2:0]       bank_enable;
    logic [2:0]       bank_upper;
    logic [2:0]       bank_half;
    logic [2:0][6:0]  bank_word;
    logic [2:0]       upper_bank;
    logic [2:0]       lower_bank;
    logic [31:0]      upper_write_data;
    logic [31:0]      lower_write_data;
    logic             write_clock;

    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            upper_bank[bank] = upper.bank == 2'(bank);
            lower_bank[bank] = lower.bank == 2'(bank);
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_upper[bank] <= upper_bank[bank];
            bank_half[bank]  <= upper_bank[bank] ? upper.half : lower.half;
            bank_word[bank]  <= upper_bank[bank] ? upper.word : lower.word;
        end
        upper_write_data <= upper_word;
        lower_write_data <= lower_word;
        decision_byte    <= decision_lanes;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_enable    <= 3'b000;
            decision_valid <= 1'b0;
        end else begin
            bank_enable    <= {3{pair_valid}} & (upper_bank | lower_bank);
            decision_valid <= pair_valid & line_final[LAST_STAGE];
        end
    end

    assign bank_write_enable  = bank_enable;
    assign bank_write_address = bank_word;
    assign bank_write_half    = bank_half;

    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_write_data[bank] = bank_upper[bank] ? upper_write_data : lower_write_data;
        end
    end

    // =========================================================================
    // Hazard checks
    // =========================================================================

    // A half-word must not be read between the feed of the section that writes
    // it and that write. Reads are kept for the longest such span: an upper
    // section is read UPPER_SPAN cycles before its write, and the lower
    // section of pair j 2j + 1 cycles earlier still.
    localparam int UPPER_SPAN = FEED_CYCLES + TILE_CYCLES - SECTIONS + WRITE_CYCLES;
    localparam int HISTORY    = UPPER_SPAN + 2 * PAIRS - 1;

    typedef struct packed {
        logic       valid;
        logic [1:0] bank;
        logic [6:0] word;
        logic       half;
    } partner_access_t;

    partner_access_t read_history [HISTORY];
    logic [2:0]      write_pair;

    // The history is cleared in reset, so that a random start never matches
    always_ff @(posedge clk) begin
        read_history[0] <= {partner_read & reset_n, entry.bank, entry.word, partner_half};
        for (int age = 1; age < HISTORY; age++) begin
            read_history[age] <= reset_n ? read_history[age-1] : '0;
        end
        write_pair <= 3'(tap_section - 4'(PAIRS));
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            for (int bank = 0; bank < 3; bank++) begin
                for (int age = 0; age < HISTORY; age++) begin
                    assert ((bank_enable[bank]
                             && age < (bank_upper[bank] ? UPPER_SPAN : UPPER_SPAN + 1 + 2 * 32'(write_pair))
                             && read_history[age] == {1'b1, 2'(bank), bank_word[bank], bank_half[bank]}) !== 1'b1)
                        else $error("half-word %0d/%0d/%0d read while its write was pending", bank, bank_word[bank], bank_half[bank]);
                end
            end
            assert ((pair_valid && upper.bank == lower.bank) !== 1'b1)
                else $error("both sections of a pair in bank %0d", upper.bank);
            assert ((pair_arriving && tile_valid != '1) !== 1'b1)
                else $error("tile outputs missing for an expected pair");
            assert ((pair_arriving && tile_first != {TILES{arriving_section == 4'(PAIRS)}}) !== 1'b1)
                else $error("tile pair order differs from the schedule");
        end
    end

endmodule
