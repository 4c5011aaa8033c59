// =============================================================================
// framer_pipeline.sv : two register stages of the framer bus
// =============================================================================

module framer_pipeline (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [511:0] fbus_in_data,
    input  logic         fbus_in_valid,
    output logic [511:0] fbus_out_data,
    output logic         fbus_out_valid
);

    // The bus cannot refuse a beat, so the valid flops have no reset and
    // flush within two cycles.
    logic         first_valid;
    logic [511:0] first_data;
    logic         first_clock;
    logic         second_valid;
    logic [511:0] second_data;
    logic         second_clock;

    // -------------------------------------------------------------------------
    // First stage
    // -------------------------------------------------------------------------

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (fbus_in_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clock)
    );

    always_ff @(posedge clk) begin
        first_valid <= fbus_in_valid;
    end

    always_ff @(posedge first_clock) begin
        first_data <= fbus_in_data;
    end

    // -------------------------------------------------------------------------
    // Second stage
    // -------------------------------------------------------------------------

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge clk) begin
        second_valid <= first_valid;
    end

    always_ff @(posedge second_clock) begin
        second_data <= first_data;
    end

    assign fbus_out_valid = second_valid;
    assign fbus_out_data  = second_data;

endmodule
