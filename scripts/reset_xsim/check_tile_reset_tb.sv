// =============================================================================
// check_tile_reset_tb.sv : check tile outputs after reset from unknown state
// =============================================================================

`timescale 1ns/1ps

module check_tile_reset_tb;

    localparam int CONSTRAINTS = 3;
    localparam int PAIRS       = 6;
    localparam int MAX_ERRORS  = 10;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic       clk = 1'b0;
    logic       rst_n;
    logic       in_valid;
    logic       in_first;
    logic [3:0] in_message;
    wire        out_valid;
    wire        out_first;
    wire  [3:0] out_extrinsic_a;
    wire  [3:0] out_extrinsic_b;
    wire        out_decision_a;
    wire        out_decision_b;
    logic       scan_en;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    check_tile dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_message      (in_message),
        .out_valid       (out_valid),
        .out_first       (out_first),
        .out_extrinsic_a (out_extrinsic_a),
        .out_extrinsic_b (out_extrinsic_b),
        .out_decision_a  (out_decision_a),
        .out_decision_b  (out_decision_b),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    always #0.5 clk = ~clk;

    // -------------------------------------------------------------------------
    // Monitor
    // -------------------------------------------------------------------------

    string scenario;
    logic  checking = 1'b0;
    int    cycle    = 0;
    int    samples  = 0;
    int    pairs    = 0;
    int    errors   = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic unknown(string signal, string value);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("FAIL %s: %s is %s in cycle %0d", scenario, signal, value, cycle);
        end
    endtask

    // Data outputs are defined only while out_valid shows a pair
    always @(negedge clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(out_valid)) unknown("out_valid", $sformatf("%b", out_valid));
            if ($isunknown(out_first)) unknown("out_first", $sformatf("%b", out_first));
            if (out_valid === 1'b1) begin
                pairs++;
                if ($isunknown(out_extrinsic_a)) unknown("out_extrinsic_a", $sformatf("%b", out_extrinsic_a));
                if ($isunknown(out_extrinsic_b)) unknown("out_extrinsic_b", $sformatf("%b", out_extrinsic_b));
                if ($isunknown(out_decision_a))  unknown("out_decision_a", $sformatf("%b", out_decision_a));
                if ($isunknown(out_decision_b))  unknown("out_decision_b", $sformatf("%b", out_decision_b));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    task automatic next_cycle();
        @(posedge clk);
        #0.1;
    endtask

    initial begin
        scenario = "core";
        void'($value$plusargs("scenario=%s", scenario));
        if (scenario != "core") begin
            $display("FAIL %s: the tile has only the core reset", scenario);
            $finish;
        end

        rst_n      = 1'b1;
        in_valid   = 1'bx;
        in_first   = 1'bx;
        in_message = 4'bx;
        scan_en    = 1'b0;
        scan_in    = 8'h0;
        repeat (4) next_cycle();

        // One cycle low at the pin is the minimum (Cranefly-FEC Interface,
        // section 7.2). At the top, the feeder that drives the inputs is
        // known only from the next cycle, so they stay unknown in this one.
        rst_n = 1'b0;
        next_cycle();
        rst_n      = 1'b1;
        in_valid   = 1'b0;
        in_first   = 1'b0;
        in_message = 4'h0;
        next_cycle();
        checking = 1'b1;

        next_cycle();
        for (int index = 0; index < CONSTRAINTS; index++) begin
            for (int section = 0; section < 12; section++) begin
                in_valid   = 1'b1;
                in_first   = section == 0;
                in_message = 4'((5 * index + 3 * section) % 15 - 7);
                next_cycle();
            end
        end
        in_valid   = 1'b0;
        in_first   = 1'b0;
        in_message = 4'h0;
        repeat (40) next_cycle();

        if (pairs != CONSTRAINTS * PAIRS) begin
            errors++;
            $display("FAIL %s: %0d pairs left the tile, expected %0d", scenario, pairs, CONSTRAINTS * PAIRS);
        end
        if (errors == 0) begin
            $display("PASS %s: out_valid and out_first known in %0d cycles after reset, %0d pairs known",
                     scenario, samples, pairs);
        end else begin
            $display("FAIL %s: %0d unknown samples", scenario, errors);
        end
        $finish;
    end

endmodule
