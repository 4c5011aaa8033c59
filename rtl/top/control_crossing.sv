// =============================================================================
// control_crossing.sv : ITERATIONS from the fabric clock to the core clock
// =============================================================================

module control_crossing
    import cranefly_pkg::*;
(
    // Fabric side
    input  logic       hclk,
    input  logic       hresetn,
    input  logic [3:0] fabric_iterations,

    // Core side
    input  logic       clk,
    input  logic       reset_n,
    output logic [3:0] core_iterations
);

    logic       request;
    logic       request_synced;
    logic       acknowledge;
    logic       acknowledge_synced;
    logic [3:0] hold;

    // -------------------------------------------------------------------------
    // Fabric side
    // -------------------------------------------------------------------------

    // After a fabric reset the first load waits three cycles, so that the core
    // has answered any request toggle that the reset cut short before the
    // hold register may change.
    logic [1:0] settle;
    logic       settled;
    logic       send;

    assign settled = settle == 2'd3;
    assign send    = settled & (request == acknowledge_synced);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle  <= 2'd0;
            request <= 1'b0;
        end else begin
            if (!settled) begin
                settle <= settle + 2'd1;
            end
            if (send) begin
                request <= !request;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (send) begin
            hold <= fabric_iterations;
        end
    end

    sync_bit u_acknowledge_sync (
        .clk      (hclk),
        .async_in (acknowledge),
        .sync_out (acknowledge_synced)
    );

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    logic       take;
    logic [2:0] receive_wait;

    sync_bit u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_synced)
    );

    // In reset and for seven cycles after it the acknowledge follows the
    // synchronized request. A request that the fabric side already counts as
    // answered is then never taken again while the fabric side reloads its
    // hold register, and a request that a fabric reset at the same time
    // leaves unknown has settled before the first take. The fabric side sends
    // its value again in every round, so a round answered here is not lost.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            receive_wait <= 3'd7;
        end else if (receive_wait != 3'd0) begin
            receive_wait <= receive_wait - 3'd1;
        end
    end

    assign take = (receive_wait == 3'd0) & (request_synced != acknowledge);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            acknowledge     <= request_synced;
            core_iterations <= ITERATIONS_RESET;
        end else if (receive_wait != 3'd0) begin
            acknowledge     <= request_synced;
        end else if (take) begin
            acknowledge     <= !acknowledge;
            core_iterations <= hold;
        end
    end

endmodule
