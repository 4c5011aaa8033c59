// =============================================================================
// tile_control.sv : slot, section and pair sequencing
// =============================================================================

module tile_control #(
    parameter int MESSAGE_DEPTH = 3,
    parameter int SLOT_BITS     = 2
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 input_valid,
    input  logic                 input_first,
    output logic [SLOT_BITS-1:0] write_slot,
    output logic [11:0]          write_section,
    output logic [SLOT_BITS-1:0] read_slot,
    output logic [11:0]          forward_read_section,
    output logic [11:0]          backward_read_section,
    output logic                 recursion_start,
    output logic                 recursion_enable,
    output logic [5:1]           metric_write_row,
    output logic [5:0]           metric_read_row,
    output logic [5:0]           capture_pair,
    output logic [6:1]           pair_valid,
    output logic                 pair_first
);

    localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(MESSAGE_DEPTH - 1);

    // -------------------------------------------------------------------------
    // Input acceptance
    // -------------------------------------------------------------------------

    // A message is taken only if the registered reset was already released
    // in the cycle in which the message was at the pins.
    logic accepting;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepting <= 1'b0;
        end else begin
            accepting <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Message load
    // -------------------------------------------------------------------------

    logic                 first_accepted;
    logic [11:0]          load_progress;
    logic [SLOT_BITS-1:0] load_slot;
    logic [SLOT_BITS-1:0] next_slot;

    assign first_accepted = input_valid && input_first && accepting;

    assign write_section = first_accepted ? 12'b1 : load_progress;

    assign next_slot  = (load_slot == LAST_SLOT) ? '0 : load_slot + 1'b1;
    assign write_slot = first_accepted ? next_slot : load_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_progress <= '0;
            load_slot     <= '0;
        end else begin
            load_progress <= {write_section[10:0], 1'b0};
            load_slot     <= write_slot;
        end
    end

    // -------------------------------------------------------------------------
    // Recursion sequence
    // -------------------------------------------------------------------------

    logic [11:0]          recursion_step;
    logic [11:0]          next_step;
    logic [SLOT_BITS-1:0] recursion_slot;

    // Section 11 in the input register starts the recursions
    assign recursion_start = write_section[11];
    assign next_step       = {recursion_step[10:0], recursion_start};

    always_ff @(posedge clk) begin
        if (reset) begin
            recursion_step <= '0;
            recursion_slot <= '0;
        end else begin
            recursion_step <= next_step;
            if (recursion_start) begin
                recursion_slot <= load_slot;
            end
        end
    end

    // The last step only feeds the extrinsic units
    assign recursion_enable = recursion_start || |recursion_step[10:0];

    assign read_slot = recursion_start ? load_slot : recursion_slot;

    // Branch metrics are read one step ahead
    assign forward_read_section = next_step;

    always_comb begin
        for (int section = 0; section < 12; section++) begin
            backward_read_section[section] = next_step[11 - section];
        end
    end

    // -------------------------------------------------------------------------
    // Metric file rows and extrinsic pairs
    // -------------------------------------------------------------------------

    // Row r holds alpha(r) and beta(12 - r), written in step r and read
    // back in step 11 - r. Row 0 holds the boundary and is never written.
    assign metric_write_row = recursion_step[5:1];

    always_comb begin
        for (int row = 0; row < 6; row++) begin
            metric_read_row[row] = recursion_step[11 - row];
        end
    end

    assign capture_pair = recursion_step[11:6];

    logic [6:1] first_pair;

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= '0;
            first_pair <= '0;
        end else begin
            pair_valid <= {pair_valid[5:1], |capture_pair};
            first_pair <= {first_pair[5:1], capture_pair[0]};
        end
    end

    assign pair_first = first_pair[6];

endmodule
