// =============================================================================
// dmm_fp_add.sv     FP32 adder, round to nearest even
// =============================================================================

// Two paths.  The far path aligns by any distance and normalizes by at most
// one place; it takes every addition and every subtraction whose exponents
// differ by two or more.  The near path takes subtractions whose exponents
// differ by at most one, where the difference is exact unless it keeps 25
// significant bits; that one case goes to the far path.

module dmm_fp_add (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] result
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Operand fields
    logic        sign_a;
    logic        sign_b;
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic        zero_a;
    logic        zero_b;
    logic        special_a;
    logic        special_b;
    logic        nan_a;
    logic        nan_b;
    logic [23:0] significand_a;
    logic [23:0] significand_b;
    logic        subtract;

    assign sign_a        = operand_a[31];
    assign sign_b        = operand_b[31];
    assign exponent_a    = operand_a[30:23];
    assign exponent_b    = operand_b[30:23];
    assign zero_a        = (exponent_a == 8'd0);
    assign zero_b        = (exponent_b == 8'd0);
    assign special_a     = (exponent_a == 8'hFF);
    assign special_b     = (exponent_b == 8'hFF);
    assign nan_a         = special_a & (|operand_a[22:0]);
    assign nan_b         = special_b & (|operand_b[22:0]);
    assign significand_a = zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
    assign significand_b = zero_b ? 24'd0 : {1'b1, operand_b[22:0]};
    assign subtract      = sign_a ^ sign_b;

    // Exponent order
    logic [8:0]  difference_ab;
    logic [7:0]  difference_ba;
    logic        a_exponent_larger;
    logic [7:0]  difference;
    logic [7:0]  exponent_large;
    logic [23:0] far_large;
    logic [23:0] far_small;

    assign difference_ab     = {1'b0, exponent_a} - {1'b0, exponent_b};
    assign difference_ba     = exponent_b - exponent_a;
    assign a_exponent_larger = ~difference_ab[8];
    assign difference        = a_exponent_larger ? difference_ab[7:0] : difference_ba;
    assign exponent_large    = a_exponent_larger ? exponent_a : exponent_b;
    assign far_large         = a_exponent_larger ? significand_a : significand_b;
    assign far_small         = a_exponent_larger ? significand_b : significand_a;

    // Far path alignment
    logic        far_out_of_range;
    logic [25:0] far_aligned;
    logic [23:0] far_sticky_mask;
    logic        far_sticky;

    assign far_out_of_range = (difference > 8'd25);
    assign far_aligned      = far_out_of_range ? 26'd0 : ({far_small, 2'b00} >> difference[4:0]);
    assign far_sticky_mask  = (difference < 8'd3) ? 24'd0 : (far_out_of_range ? 24'hFF_FFFF : ~(24'hFF_FFFF << (difference[4:0] - 5'd2)));
    assign far_sticky       = |(far_small & far_sticky_mask);

    // Far path sum
    logic [27:0] far_augend;
    logic [27:0] far_addend;
    logic [27:0] far_sum;

    assign far_augend = {1'b0, far_large, 3'b000};
    assign far_addend = {1'b0, far_aligned, far_sticky};
    assign far_sum    = subtract ? (far_augend - far_addend) : (far_augend + far_addend);

    // Far path rounding, at each of the three normalizations
    logic [23:0] far_kept [0:2];
    logic        far_round [0:2];
    logic        far_sticky_final [0:2];
    logic        far_round_up [0:2];
    logic [24:0] far_rounded [0:2];

    assign far_kept[0]         = far_sum[25:2];
    assign far_round[0]        = far_sum[1];
    assign far_sticky_final[0] = far_sum[0];
    assign far_kept[1]         = far_sum[26:3];
    assign far_round[1]        = far_sum[2];
    assign far_sticky_final[1] = |far_sum[1:0];
    assign far_kept[2]         = far_sum[27:4];
    assign far_round[2]        = far_sum[3];
    assign far_sticky_final[2] = |far_sum[2:0];

    for (genvar place = 0; place < 3; place++) begin : g_far_round
        assign far_round_up[place] = far_round[place] & (far_sticky_final[place] | far_kept[place][0]);
        assign far_rounded[place]  = {1'b0, far_kept[place]} + {24'd0, far_round_up[place]};
    end

    // Far path result for each normalization, exponent candidates and their
    // range checks formed ahead of the sum
    logic [9:0]  far_exponent_candidate [0:3];
    logic [3:0]  far_overflow_candidate;
    logic [3:0]  far_underflow_candidate;

    for (genvar step = 0; step < 4; step++) begin : g_far_exponent
        assign far_exponent_candidate[step]  = {2'b00, exponent_large} + 10'(step) - 10'd1;
        assign far_overflow_candidate[step]  = ~far_exponent_candidate[step][9] & (far_exponent_candidate[step][8:0] >= 9'd255);
        assign far_underflow_candidate[step] = far_exponent_candidate[step][9] | (far_exponent_candidate[step] == 10'd0);
    end

    logic [9:0]  far_exponent [0:2];
    logic [2:0]  far_overflow;
    logic [2:0]  far_underflow;
    logic [30:0] far_magnitude [0:2];

    for (genvar place = 0; place < 3; place++) begin : g_far_result
        assign far_exponent[place]  = far_rounded[place][24] ? far_exponent_candidate[place + 1] : far_exponent_candidate[place];
        assign far_overflow[place]  = far_rounded[place][24] ? far_overflow_candidate[place + 1] : far_overflow_candidate[place];
        assign far_underflow[place] = far_rounded[place][24] ? far_underflow_candidate[place + 1] : far_underflow_candidate[place];

        always_comb begin
            if (far_overflow[place]) begin
                far_magnitude[place] = {8'hFF, 23'd0};
            end else if (far_underflow[place]) begin
                far_magnitude[place] = 31'd0;
            end else begin
                far_magnitude[place] = {far_exponent[place][7:0], far_rounded[place][22:0]};
            end
        end
    end

    logic [30:0] far_result;

    always_comb begin
        if (far_sum[27]) begin
            far_result = far_magnitude[2];
        end else if (far_sum[26]) begin
            far_result = far_magnitude[1];
        end else begin
            far_result = far_magnitude[0];
        end
    end

    // Near path difference.  Both orders are subtracted at once, so the
    // magnitude order comes from the borrow instead of a compare ahead.
    logic        exponent_odd;
    logic        exponents_equal;
    logic [24:0] near_subtrahend_a;
    logic [24:0] near_subtrahend_b;
    logic [25:0] near_difference_ab;
    logic [25:0] near_difference_ba;
    logic        a_larger;
    logic [24:0] near_difference;

    assign exponent_odd       = exponent_a[0] ^ exponent_b[0];
    assign exponents_equal    = (difference_ab == 9'd0);
    assign near_subtrahend_a  = exponent_odd ? {1'b0, significand_a} : {significand_a, 1'b0};
    assign near_subtrahend_b  = exponent_odd ? {1'b0, significand_b} : {significand_b, 1'b0};
    assign near_difference_ab = {1'b0, significand_a, 1'b0} - {1'b0, near_subtrahend_b};
    assign near_difference_ba = {1'b0, significand_b, 1'b0} - {1'b0, near_subtrahend_a};
    assign a_larger           = exponents_equal ? ~near_difference_ab[25] : a_exponent_larger;
    assign near_difference    = a_larger ? near_difference_ab[24:0] : near_difference_ba[24:0];

    // Near path normalize
    logic [4:0]  near_leading_zeros;
    logic [24:0] near_normalized;
    logic [9:0]  near_exponent;

    always_comb begin
        near_leading_zeros = 5'd24;
        for (int position = 1; position < 25; position++) begin
            if (near_difference[position]) begin
                near_leading_zeros = 5'(24 - position);
            end
        end
    end

    assign near_normalized = near_difference << near_leading_zeros;
    assign near_exponent   = {2'b00, exponent_large} - {5'd0, near_leading_zeros};

    // Near path result.  An exact zero difference is +0.
    logic        near_zero;
    logic        near_underflow;
    logic [30:0] near_result;

    assign near_zero      = (near_difference == 25'd0);
    assign near_underflow = near_exponent[9] | (near_exponent == 10'd0);
    assign near_result    = (near_zero | near_underflow) ? 31'd0 : {near_exponent[7:0], near_normalized[23:1]};

    // Path choice
    logic near_path;
    logic sign_large;

    assign near_path  = subtract & (difference < 8'd2) & ~(difference[0] & near_difference[24]);
    assign sign_large = a_larger ? sign_a : sign_b;

    // Result and exceptions.  Two zeros of one sign take the far path and
    // keep that sign through its underflow.
    always_comb begin
        if (nan_a | nan_b | (special_a & special_b & subtract)) begin
            result = CANONICAL_NAN;
        end else if (special_a) begin
            result = {sign_a, 8'hFF, 23'd0};
        end else if (special_b) begin
            result = {sign_b, 8'hFF, 23'd0};
        end else if (near_path) begin
            result = {sign_large & ~near_zero, near_result};
        end else begin
            result = {sign_large, far_result};
        end
    end

endmodule
