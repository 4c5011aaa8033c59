// =============================================================================
// state_recursion.sv : add-compare-select over the 16-state syndrome trellis
// =============================================================================

module state_recursion #(
    parameter logic [95:0] BOUNDARY_METRIC = '0,
    parameter bit          BACKWARD        = 1'b0
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic             start,
    input  logic [3:0]       next_message,
    output logic [3:0]       message,
    output logic [15:0][5:0] metric
);

    localparam logic [11:0] FIRST_SECTION = BACKWARD ? 12'h800 : 12'h001;

    logic [11:0]      section;
    logic [11:0]      next_section;
    logic [5:0]       branch_metric;
    logic [15:0][5:0] next_metric;

    assign branch_metric = {{2{message[3]}}, message};

    // -------------------------------------------------------------------------
    // Section under way, one-hot
    // -------------------------------------------------------------------------

    // Each recursion keeps its own copy on its own gated clock, so that the
    // select inside the loop drives only this recursion's partner muxes and
    // synthesis cannot merge it with the control sequence.
    always_comb begin
        if (start) begin
            next_section = FIRST_SECTION;
        end else if (BACKWARD) begin
            next_section = section >> 1;
        end else begin
            next_section = section << 1;
        end
    end

    // -------------------------------------------------------------------------
    // Add-compare-select, one per state
    // -------------------------------------------------------------------------

    // Section s has parity-check column s + 1, and a path with bit 1 there
    // moves from state to state ^ column. The section select is one-hot to
    // keep the partner mux to a single AND-OR level inside the loop.
    for (genvar state = 0; state < 16; state++) begin : g_state
        logic [5:0] own_metric;
        logic [5:0] partner_metric;
        logic [5:0] candidate_metric;
        logic [5:0] compare_difference;
        logic [5:0] selected_metric;

        assign own_metric = metric[state];

        always_comb begin
            partner_metric = '0;
            for (int column = 1; column <= 12; column++) begin
                partner_metric = partner_metric | ({6{section[column - 1]}} & metric[state ^ column]);
            end
        end

        // Modulo compare of metric and candidate in one sum
        assign candidate_metric   = partner_metric - branch_metric;
        assign compare_difference = own_metric - partner_metric + branch_metric;
        assign selected_metric    = ($signed(compare_difference) < 0) ? candidate_metric : own_metric;

        assign next_metric[state] = start ? BOUNDARY_METRIC[6 * state +: 6] : selected_metric;
    end

    // -------------------------------------------------------------------------
    // Section, branch and state registers
    // -------------------------------------------------------------------------

    logic recursion_clock;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (recursion_clock)
    );

    always_ff @(posedge recursion_clock) begin
        section <= next_section;
        message <= next_message;
        metric  <= next_metric;
    end

endmodule
