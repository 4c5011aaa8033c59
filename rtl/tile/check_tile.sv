// =============================================================================
// check_tile.sv : check-node tile, one (12,8) Hamming constraint
// =============================================================================

module check_tile #(
    parameter int MESSAGE_DEPTH = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       in_valid,
    input  logic       in_first,
    input  logic [3:0] in_message,
    output logic       out_valid,
    output logic       out_first,
    output logic [3:0] out_extrinsic_a,
    output logic [3:0] out_extrinsic_b,
    output logic       out_decision_a,
    output logic       out_decision_b,
    input  logic       scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0] scan_out
);

    localparam int SLOT_BITS = $clog2(MESSAGE_DEPTH);

    if (MESSAGE_DEPTH < 2 || MESSAGE_DEPTH > 4) begin : g_depth_check
        $error("MESSAGE_DEPTH must lie in 2 to 4");
    end

    // State 0 starts at 0, every other state at -15
    localparam logic [95:0] BOUNDARY_METRIC = {{15{6'b110001}}, 6'b000000};

    // -------------------------------------------------------------------------
    // Reset and input stage
    // -------------------------------------------------------------------------

    logic       reset_n_register;
    logic       reset;
    logic       input_valid;
    logic       input_first;
    logic [3:0] input_message;

    always_ff @(posedge clk) begin
        reset_n_register <= rst_n;
        input_valid      <= in_valid;
        input_first      <= in_first;
        input_message    <= in_message;
    end

    assign reset = !reset_n_register;

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic [SLOT_BITS-1:0] write_slot;
    logic [11:0]          write_section;
    logic [SLOT_BITS-1:0] read_slot;
    logic [11:0]          forward_read_section;
    logic [11:0]          backward_read_section;
    logic                 recursion_start;
    logic                 recursion_enable;
    logic [5:1]           metric_write_row;
    logic [5:0]           metric_read_row;
    logic [5:0]           capture_pair;
    logic [6:1]           pair_valid;
    logic                 pair_first;

    tile_control #(
        .MESSAGE_DEPTH (MESSAGE_DEPTH),
        .SLOT_BITS     (SLOT_BITS)
    ) u_control (
        .clk                   (clk),
        .reset                 (reset),
        .input_valid           (input_valid),
        .input_first           (input_first),
        .write_slot            (write_slot),
        .write_section         (write_section),
        .read_slot             (read_slot),
        .forward_read_section  (forward_read_section),
        .backward_read_section (backward_read_section),
        .recursion_start       (recursion_start),
        .recursion_enable      (recursion_enable),
        .metric_write_row      (metric_write_row),
        .metric_read_row       (metric_read_row),
        .capture_pair          (capture_pair),
        .pair_valid            (pair_valid),
        .pair_first            (pair_first)
    );

    // -------------------------------------------------------------------------
    // Message file
    // -------------------------------------------------------------------------

    logic [3:0] forward_file_message;
    logic [3:0] backward_file_message;
    logic [3:0] backward_next_message;

    message_file #(
        .DEPTH     (MESSAGE_DEPTH),
        .SLOT_BITS (SLOT_BITS)
    ) u_message_file (
        .clk              (clk),
        .scan_en          (scan_en),
        .write_slot       (write_slot),
        .write_section    (write_section),
        .write_message    (input_message),
        .read_slot        (read_slot),
        .forward_section  (forward_read_section),
        .backward_section (backward_read_section),
        .forward_message  (forward_file_message),
        .backward_message (backward_file_message)
    );

    // Section 11 is written only in the cycle in which the backward
    // recursion needs it, so it is taken from the input register instead.
    assign backward_next_message = recursion_start ? input_message : backward_file_message;

    // -------------------------------------------------------------------------
    // Forward and backward recursions
    // -------------------------------------------------------------------------

    logic [3:0]       forward_message;
    logic [3:0]       backward_message;
    logic [15:0][5:0] forward_metric;
    logic [15:0][5:0] backward_metric;

    state_recursion #(
        .BOUNDARY_METRIC (BOUNDARY_METRIC),
        .BACKWARD        (1'b0)
    ) u_forward (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (recursion_enable),
        .start        (recursion_start),
        .next_message (forward_file_message),
        .message      (forward_message),
        .metric       (forward_metric)
    );

    state_recursion #(
        .BOUNDARY_METRIC (BOUNDARY_METRIC),
        .BACKWARD        (1'b1)
    ) u_backward (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (recursion_enable),
        .start        (recursion_start),
        .next_message (backward_next_message),
        .message      (backward_message),
        .metric       (backward_metric)
    );

    // -------------------------------------------------------------------------
    // Metric file
    // -------------------------------------------------------------------------

    logic [15:0][5:0] stored_forward_metric;
    logic [15:0][5:0] stored_backward_metric;

    metric_file #(
        .BOUNDARY_METRIC (BOUNDARY_METRIC)
    ) u_metric_file (
        .clk                   (clk),
        .scan_en               (scan_en),
        .write_row             (metric_write_row),
        .forward_write_metric  (forward_metric),
        .backward_write_metric (backward_metric),
        .read_row              (metric_read_row),
        .forward_read_metric   (stored_forward_metric),
        .backward_read_metric  (stored_backward_metric)
    );

    // -------------------------------------------------------------------------
    // Extrinsic units
    // -------------------------------------------------------------------------

    logic [3:0] extrinsic_a;
    logic [3:0] extrinsic_b;
    logic       decision_a;
    logic       decision_b;

    // Unit A: sections 6 to 11, running alpha and stored beta
    extrinsic_unit #(
        .FIRST_SECTION (6),
        .SECTION_STEP  (1)
    ) u_extrinsic_a (
        .clk            (clk),
        .scan_en        (scan_en),
        .capture_pair   (capture_pair),
        .running_metric (forward_metric),
        .stored_metric  (stored_backward_metric),
        .message        (forward_message),
        .stage_valid    (pair_valid[5:1]),
        .extrinsic      (extrinsic_a),
        .decision       (decision_a)
    );

    // Unit B: sections 5 to 0, stored alpha and running beta
    extrinsic_unit #(
        .FIRST_SECTION (5),
        .SECTION_STEP  (-1)
    ) u_extrinsic_b (
        .clk            (clk),
        .scan_en        (scan_en),
        .capture_pair   (capture_pair),
        .running_metric (backward_metric),
        .stored_metric  (stored_forward_metric),
        .message        (backward_message),
        .stage_valid    (pair_valid[5:1]),
        .extrinsic      (extrinsic_b),
        .decision       (decision_b)
    );

    // -------------------------------------------------------------------------
    // Output stage
    // -------------------------------------------------------------------------

    logic output_load;
    logic output_clock;

    // The data outputs may change only when out_valid rises with them
    assign output_load = pair_valid[6] && !reset;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        out_extrinsic_a <= extrinsic_a;
        out_extrinsic_b <= extrinsic_b;
        out_decision_a  <= decision_a;
        out_decision_b  <= decision_b;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= pair_valid[6];
            out_first <= pair_first;
        end
    end

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
