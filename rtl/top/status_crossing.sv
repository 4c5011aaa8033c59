// =============================================================================
// status_crossing.sv : status snapshot from the core clock to the fabric clock
// =============================================================================

module status_crossing
    import cranefly_pkg::*;
(
    // Core side
    input  logic    clk,
    input  logic    reset_n,
    input  logic    scan_en,
    input  status_t core_status,

    // Fabric side
    input  logic    hclk,
    input  logic    hresetn,
    output status_t fabric_status
);

    logic    request;
    logic    request_synced;
    logic    acknowledge;
    logic    acknowledge_synced;
    status_t hold;

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    // After a core reset the first load waits 31 cycles, longer than the fabric
    // side needs to answer a request toggle that the reset cut short, so the
    // fabric never takes a snapshot while it changes.
    logic [4:0] settle;
    logic       settled;
    logic       send;
    logic       hold_clock;

    assign settled = settle == 5'd31;
    assign send    = settled & (request == acknowledge_synced);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            settle  <= 5'd0;
            request <= 1'b0;
        end else begin
            if (!settled) begin
                settle <= settle + 5'd1;
            end
            if (send) begin
                request <= !request;
            end
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold <= core_status;
    end

    sync_bit u_acknowledge_sync (
        .clk      (clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_synced)
    );

    // -------------------------------------------------------------------------
    // Fabric side
    // -------------------------------------------------------------------------

    logic       take;
    logic       copy_clock;
    logic [1:0] receive_wait;

    sync_bit u_request_sync (
        .clk      (hclk),
        .async_in (request),
        .sync_out (request_synced)
    );

    // In reset and for three cycles after it the acknowledge follows the
    // synchronized request. A request that the core side already counts as
    // answered is then never taken again while the core side reloads its
    // hold register, and a request that a core reset at the same time leaves
    // unknown has settled before the first take. The core side sends a new
    // snapshot in every round, so a round answered here is not lost.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            receive_wait <= 2'd3;
        end else if (receive_wait != 2'd0) begin
            receive_wait <= receive_wait - 2'd1;
        end
    end

    assign take = (receive_wait == 2'd0) & (request_synced != acknowledge);

    always_ff @(posedge hclk) begin
        if (!hresetn || receive_wait != 2'd0) begin
            acknowledge <= request_synced;
        end else if (take) begin
            acknowledge <= !acknowledge;
        end
    end

    clock_gate u_copy_gate (
        .clk         (hclk),
        .enable      (take | !hresetn),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        if (!hresetn) begin
            fabric_status <= '0;
        end else begin
            fabric_status <= hold;
        end
    end

endmodule
