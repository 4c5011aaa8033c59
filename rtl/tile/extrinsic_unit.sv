// =============================================================================
// extrinsic_unit.sv : extrinsic message and decision, one section per cycle
// =============================================================================

module extrinsic_unit #(
    parameter int FIRST_SECTION = 6,
    parameter int SECTION_STEP  = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic [5:0]       capture_pair,
    input  logic [15:0][5:0] running_metric,
    input  logic [15:0][5:0] stored_metric,
    input  logic [3:0]       message,
    input  logic [5:1]       stage_valid,
    output logic [3:0]       extrinsic,
    output logic             decision
);

    // The tree order does not matter, because all path sums of one section
    // lie within a window of 30 on the modulo-64 circle.
    function automatic logic [5:0] modulo_max(input logic [5:0] first, input logic [5:0] second);
        logic [5:0] difference;
        difference = first - second;
        return ($signed(difference) < 0) ? second : first;
    endfunction

    logic [6:1] stage_clock;
    logic [6:1] stage_enable;

    assign stage_enable = {stage_valid, |capture_pair};

    for (genvar stage = 1; stage <= 6; stage++) begin : g_stage
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[stage])
        );
    end

    // -------------------------------------------------------------------------
    // Stage 1: operands
    // -------------------------------------------------------------------------

    logic [15:0][5:0] running_operand;
    logic [15:0][5:0] stored_operand;
    logic [5:0]       operand_pair;
    logic [3:0]       operand_message;

    always_ff @(posedge stage_clock[1]) begin
        running_operand <= running_metric;
        stored_operand  <= stored_metric;
        operand_pair    <= capture_pair;
        operand_message <= message;
    end

    // -------------------------------------------------------------------------
    // Stage 2: path sums and first max level
    // -------------------------------------------------------------------------

    // A path that keeps its state through the section has bit 0 there, one
    // that moves to state ^ column has bit 1.
    logic [15:0][5:0] partner_operand;
    logic [15:0][5:0] zero_sum;
    logic [15:0][5:0] one_sum;
    logic [7:0][5:0]  zero_level1;
    logic [7:0][5:0]  one_level1;

    always_comb begin
        for (int state = 0; state < 16; state++) begin
            partner_operand[state] = '0;
            for (int pair = 0; pair < 6; pair++) begin
                partner_operand[state] = partner_operand[state] | ({6{operand_pair[pair]}} & stored_operand[state ^ (FIRST_SECTION + SECTION_STEP * pair + 1)]);
            end
        end
    end

    always_comb begin
        for (int state = 0; state < 16; state++) begin
            zero_sum[state] = running_operand[state] + stored_operand[state];
            one_sum[state]  = running_operand[state] + partner_operand[state];
        end
        for (int index = 0; index < 8; index++) begin
            zero_level1[index] = modulo_max(zero_sum[2 * index], zero_sum[2 * index + 1]);
            one_level1[index]  = modulo_max(one_sum[2 * index], one_sum[2 * index + 1]);
        end
    end

    logic [7:0][5:0] zero_stage2;
    logic [7:0][5:0] one_stage2;
    logic [3:0]      stage2_message;

    always_ff @(posedge stage_clock[2]) begin
        zero_stage2    <= zero_level1;
        one_stage2     <= one_level1;
        stage2_message <= operand_message;
    end

    // -------------------------------------------------------------------------
    // Stage 3: max levels 2 and 3
    // -------------------------------------------------------------------------

    logic [3:0][5:0] zero_level2;
    logic [3:0][5:0] one_level2;
    logic [1:0][5:0] zero_level3;
    logic [1:0][5:0] one_level3;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            zero_level2[index] = modulo_max(zero_stage2[2 * index], zero_stage2[2 * index + 1]);
            one_level2[index]  = modulo_max(one_stage2[2 * index], one_stage2[2 * index + 1]);
        end
        for (int index = 0; index < 2; index++) begin
            zero_level3[index] = modulo_max(zero_level2[2 * index], zero_level2[2 * index + 1]);
            one_level3[index]  = modulo_max(one_level2[2 * index], one_level2[2 * index + 1]);
        end
    end

    logic [1:0][5:0] zero_stage3;
    logic [1:0][5:0] one_stage3;
    logic [3:0]      stage3_message;

    always_ff @(posedge stage_clock[3]) begin
        zero_stage3    <= zero_level3;
        one_stage3     <= one_level3;
        stage3_message <= stage2_message;
    end

    // -------------------------------------------------------------------------
    // Stage 4: last max level
    // -------------------------------------------------------------------------

    logic [5:0] zero_best;
    logic [5:0] one_best;
    logic [3:0] stage4_message;

    always_ff @(posedge stage_clock[4]) begin
        zero_best      <= modulo_max(zero_stage3[0], zero_stage3[1]);
        one_best       <= modulo_max(one_stage3[0], one_stage3[1]);
        stage4_message <= stage3_message;
    end

    // -------------------------------------------------------------------------
    // Stage 5: unscaled extrinsic and decision
    // -------------------------------------------------------------------------

    logic [5:0] extrinsic_difference;
    logic [6:0] posterior;
    logic [5:0] unscaled_extrinsic;
    logic       stage5_decision;

    assign extrinsic_difference = zero_best - one_best;
    assign posterior            = {{3{stage4_message[3]}}, stage4_message} + {extrinsic_difference[5], extrinsic_difference};

    always_ff @(posedge stage_clock[5]) begin
        unscaled_extrinsic <= extrinsic_difference;
        stage5_decision    <= $signed(posterior) < 0;
    end

    // -------------------------------------------------------------------------
    // Stage 6: 3/4 scaling toward zero and saturation
    // -------------------------------------------------------------------------

    logic [5:0] magnitude;
    logic [7:0] tripled;
    logic [5:0] scaled;
    logic [2:0] limited;
    logic [3:0] signed_limited;

    assign magnitude      = unscaled_extrinsic[5] ? -unscaled_extrinsic : unscaled_extrinsic;
    assign tripled        = {1'b0, magnitude, 1'b0} + {2'b00, magnitude};
    assign scaled         = 6'(tripled >> 2);
    assign limited        = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
    assign signed_limited = unscaled_extrinsic[5] ? -{1'b0, limited} : {1'b0, limited};

    always_ff @(posedge stage_clock[6]) begin
        extrinsic <= signed_limited;
        decision  <= stage5_decision;
    end

endmodule
