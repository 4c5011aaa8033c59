// =============================================================================
// metric_file.sv : stored half-trellis, two write and two read ports
// =============================================================================

module metric_file #(
    parameter logic [95:0] BOUNDARY_METRIC = '0
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic [5:1]       write_row,
    input  logic [15:0][5:0] forward_write_metric,
    input  logic [15:0][5:0] backward_write_metric,
    input  logic [5:0]       read_row,
    output logic [15:0][5:0] forward_read_metric,
    output logic [15:0][5:0] backward_read_metric
);

    // Row 0 would hold the boundary in both banks, so it is a constant
    logic [15:0][5:0] forward_row  [1:5];
    logic [15:0][5:0] backward_row [1:5];

    // -------------------------------------------------------------------------
    // Rows, one clock gate per bank and row
    // -------------------------------------------------------------------------

    for (genvar row = 1; row <= 5; row++) begin : g_row
        logic             forward_clock;
        logic             backward_clock;
        logic [15:0][5:0] forward_metric;
        logic [15:0][5:0] backward_metric;

        clock_gate u_forward_gate (
            .clk         (clk),
            .enable      (write_row[row]),
            .test_enable (scan_en),
            .gated_clk   (forward_clock)
        );

        clock_gate u_backward_gate (
            .clk         (clk),
            .enable      (write_row[row]),
            .test_enable (scan_en),
            .gated_clk   (backward_clock)
        );

        always_ff @(posedge forward_clock) begin
            forward_metric <= forward_write_metric;
        end

        always_ff @(posedge backward_clock) begin
            backward_metric <= backward_write_metric;
        end

        assign forward_row[row]  = forward_metric;
        assign backward_row[row] = backward_metric;
    end

    // -------------------------------------------------------------------------
    // Read ports, one-hot row select
    // -------------------------------------------------------------------------

    logic [95:0] boundary_read;

    assign boundary_read = {96{read_row[0]}} & BOUNDARY_METRIC;

    always_comb begin
        forward_read_metric  = boundary_read;
        backward_read_metric = boundary_read;
        for (int row = 1; row <= 5; row++) begin
            forward_read_metric  = forward_read_metric | ({96{read_row[row]}} & forward_row[row]);
            backward_read_metric = backward_read_metric | ({96{read_row[row]}} & backward_row[row]);
        end
    end

endmodule
