// =============================================================================
// feeder.sv : a priori messages from LLRs and partner extrinsics
// =============================================================================

module feeder
    import cranefly_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,

    // Entry register
    input  logic                 entry_valid,
    input  logic                 entry_first,
    input  logic                 entry_first_iteration,
    input  logic                 entry_buffer,
    /* verilator lint_off UNUSEDSIGNAL */
    input  section_entry_t       entry,
    /* verilator lint_on UNUSEDSIGNAL */

    // LLR frame buffers
    output logic [3:0]           llr_read_enable,
    output logic [7:0]           llr_read_address,
    input  logic [3:0][31:0]     llr_read_data,

    // Extrinsic store
    output logic [2:0]           extrinsic_read_enable,
    output logic [6:0]           extrinsic_read_address,
    input  logic [2:0][63:0]     extrinsic_read_data,
    output logic                 partner_read,
    output logic                 partner_half,

    // Check tiles
    output logic [TILES-1:0]     tile_valid,
    output logic [TILES-1:0]     tile_first,
    output logic [TILES-1:0][3:0] tile_message
);

    // -------------------------------------------------------------------------
    // Read addresses
    // -------------------------------------------------------------------------

    // The partner term is 0 in the first iteration when zero_first is set, and
    // the extrinsic word is then not read at all.
    logic zero_partner;

    assign zero_partner           = entry.zero_first & entry_first_iteration;
    assign llr_read_address       = entry.variable[7:0];
    assign extrinsic_read_address = entry.word;
    assign partner_read           = entry_valid & !zero_partner;
    assign partner_half           = !entry.half;

    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            llr_read_enable[memory] = entry_valid & ({entry_buffer, entry.variable[8]} == 2'(memory));
        end
        for (int bank = 0; bank < 3; bank++) begin
            extrinsic_read_enable[bank] = partner_read & (entry.bank == 2'(bank));
        end
    end

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------

    logic       read_valid;
    logic       read_first;
    logic [1:0] read_memory;
    logic [2:0] read_bank;
    logic       read_half;
    logic       read_zero;
    logic [2:0] read_rotation;
    logic       read_clock;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (entry_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_memory   <= {entry_buffer, entry.variable[8]};
        read_bank     <= extrinsic_read_enable;
        read_half     <= partner_half;
        read_zero     <= zero_partner;
        read_rotation <= entry.rotation;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
        end else begin
            read_valid <= entry_valid;
            read_first <= entry_first;
        end
    end

    // -------------------------------------------------------------------------
    // Partner add
    // -------------------------------------------------------------------------

    // Lanes are added before the rotation, which commutes with a lane-wise sum,
    // so the memory outputs reach a register through the adders alone.
    logic [31:0] llr_word;
    logic [63:0] extrinsic_word;
    logic [31:0] partner_word;
    logic [31:0] sum_word;

    assign llr_word = llr_read_data[read_memory];

    always_comb begin
        extrinsic_word = 64'h0;
        for (int bank = 0; bank < 3; bank++) begin
            extrinsic_word = extrinsic_word | ({64{read_bank[bank]}} & extrinsic_read_data[bank]);
        end
    end

    assign partner_word = read_zero ? 32'h0 : (read_half ? extrinsic_word[63:32] : extrinsic_word[31:0]);

    logic signed [4:0] total;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            total = 5'(signed'(llr_word[4*lane +: 4])) + 5'(signed'(partner_word[4*lane +: 4]));
            if (total > 5'sd7) begin
                sum_word[4*lane +: 4] = 4'sd7;
            end else if (total < -5'sd7) begin
                sum_word[4*lane +: 4] = -4'sd7;
            end else begin
                sum_word[4*lane +: 4] = total[3:0];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Sum register
    // -------------------------------------------------------------------------

    logic        sum_valid;
    logic        sum_first;
    logic [31:0] sum;
    logic [2:0]  sum_rotation;
    logic        sum_clock;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum          <= sum_word;
        sum_rotation <= read_rotation;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            sum_valid <= read_valid;
            sum_first <= read_first;
        end
    end

    // -------------------------------------------------------------------------
    // Rotation and broadcast
    // -------------------------------------------------------------------------

    // Tile t takes lane (t + r) mod 8. One register per tile is placed at the
    // tile's pins, so the spine is crossed by the path into it.
    logic [TILES-1:0][3:0] rotated;

    always_comb begin
        for (int tile = 0; tile < TILES; tile++) begin
            rotated[tile] = sum[4*((tile + 32'(sum_rotation)) % 8) +: 4];
        end
    end

    logic broadcast_clock;

    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clock)
    );

    always_ff @(posedge broadcast_clock) begin
        tile_message <= rotated;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_valid <= '0;
            tile_first <= '0;
        end else begin
            tile_valid <= {TILES{sum_valid}};
            tile_first <= {TILES{sum_first}};
        end
    end

endmodule
