// =============================================================================
// mutant_miter.sv : check tile beside one mutant copy
// =============================================================================

module mutant_miter (
    input logic       rst_n,
    input logic       in_valid,
    input logic       in_first,
    input logic [3:0] in_message,
    input logic       scan_en,
    input logic [7:0] scan_in
);

    // -------------------------------------------------------------------------
    // Clock
    // -------------------------------------------------------------------------

    // Two solver steps a cycle, so that a mutant that moves a clock edge to
    // the falling edge is seen at its own time.
    (* gclk *) logic step;
    logic            clk = 1'b0;

    always_ff @(posedge step) begin
        clk <= !clk;
    end

    // Inputs change only with the rising edge, as they leave flip-flops
    logic       first_step = 1'b1;
    logic [16:0] held_inputs;

    always_ff @(posedge step) begin
        first_step  <= 1'b0;
        held_inputs <= {rst_n, in_valid, in_first, in_message, scan_en, scan_in};
    end

    always_comb begin
        if (!first_step && !clk) begin
            assume ({rst_n, in_valid, in_first, in_message, scan_en, scan_in} == held_inputs);
        end
    end

    // -------------------------------------------------------------------------
    // Both copies
    // -------------------------------------------------------------------------

    logic       gold_valid,      mutant_valid;
    logic       gold_first,      mutant_first;
    logic [3:0] gold_extrinsic_a, mutant_extrinsic_a;
    logic [3:0] gold_extrinsic_b, mutant_extrinsic_b;
    logic       gold_decision_a, mutant_decision_a;
    logic       gold_decision_b, mutant_decision_b;
    logic [7:0] gold_scan_out,   mutant_scan_out;

    check_tile u_gold (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_message      (in_message),
        .out_valid       (gold_valid),
        .out_first       (gold_first),
        .out_extrinsic_a (gold_extrinsic_a),
        .out_extrinsic_b (gold_extrinsic_b),
        .out_decision_a  (gold_decision_a),
        .out_decision_b  (gold_decision_b),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (gold_scan_out)
    );

    check_tile_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_message      (in_message),
        .out_valid       (mutant_valid),
        .out_first       (mutant_first),
        .out_extrinsic_a (mutant_extrinsic_a),
        .out_extrinsic_b (mutant_extrinsic_b),
        .out_decision_a  (mutant_decision_a),
        .out_decision_b  (mutant_decision_b),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (mutant_scan_out)
    );

`ifdef LEGAL_INPUTS
    // -------------------------------------------------------------------------
    // Interface rules of the tile
    // -------------------------------------------------------------------------

    // Functional mode, and messages of -7 to +7
    always_comb begin
        assume (!scan_en);
        if (in_valid) begin
            assume (in_message != 4'b1000);
        end
    end

    // A constraint is 12 cycles of in_valid with in_first in the first.
    // Once the tile has registered rst_n low, and in the first two cycles u
    // and u + 1 with rst_n high at the pin, a constraint may stop or start
    // anywhere, which covers a constraint dropped in flight and the restart
    // in cycle u + 1. The start counts as a reset.
    logic [3:0] section   = 4'd0;
    logic       low_last  = 1'b1;
    logic       low_older = 1'b1;
    logic       reset_window;

    always_ff @(posedge clk) begin
        low_last  <= !rst_n;
        low_older <= low_last;

        if (in_valid && in_first) begin
            section <= 4'd1;
        end else if (in_valid && section != 4'd0 && section != 4'd11) begin
            section <= section + 4'd1;
        end else begin
            section <= 4'd0;
        end
    end

    assign reset_window = low_last || low_older;

    always_comb begin
        if (!reset_window) begin
            if (section == 4'd0) begin
                assume (in_valid == in_first);
            end else begin
                assume (in_valid && !in_first);
            end
        end else if (in_first) begin
            assume (in_valid);
        end
    end

    // Every output pin in every cycle: valid and first always, and the data
    // pins, which hold their last values while out_valid is 0
    always_comb begin
        if (!first_step) begin
            assert (gold_valid == mutant_valid);
            assert (gold_first == mutant_first);
            assert (gold_extrinsic_a == mutant_extrinsic_a);
            assert (gold_extrinsic_b == mutant_extrinsic_b);
            assert (gold_decision_a == mutant_decision_a);
            assert (gold_decision_b == mutant_decision_b);
        end
    end
`else
    // Free inputs, every output pin in every step
    always_comb begin
        assert (gold_valid == mutant_valid);
        assert (gold_first == mutant_first);
        assert (gold_extrinsic_a == mutant_extrinsic_a);
        assert (gold_extrinsic_b == mutant_extrinsic_b);
        assert (gold_decision_a == mutant_decision_a);
        assert (gold_decision_b == mutant_decision_b);
        assert (gold_scan_out == mutant_scan_out);
    end
`endif

endmodule
