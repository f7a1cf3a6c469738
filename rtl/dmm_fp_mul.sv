// =============================================================================
// dmm_fp_mul.sv     FP32 multiplier, round to nearest even
// =============================================================================

module dmm_fp_mul (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] result
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Operand fields
    logic        sign;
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

    assign sign          = operand_a[31] ^ operand_b[31];
    assign exponent_a    = operand_a[30:23];
    assign exponent_b    = operand_b[30:23];
    assign zero_a        = (exponent_a == 8'd0);
    assign zero_b        = (exponent_b == 8'd0);
    assign special_a     = (exponent_a == 8'hFF);
    assign special_b     = (exponent_b == 8'hFF);
    assign nan_a         = special_a & (|operand_a[22:0]);
    assign nan_b         = special_b & (|operand_b[22:0]);
    assign significand_a = {1'b1, operand_a[22:0]};
    assign significand_b = {1'b1, operand_b[22:0]};

    // Significand product
    logic [47:0] product;

    assign product = significand_a * significand_b;

    // Sticky bits from the trailing zeros of the operands, ahead of the
    // product
    logic [4:0] trailing_a;
    logic [4:0] trailing_b;
    logic [5:0] trailing_sum;

    always_comb begin
        trailing_a = 5'd23;
        trailing_b = 5'd23;
        for (int position = 22; position >= 0; position--) begin
            if (operand_a[position]) begin
                trailing_a = 5'(position);
            end
            if (operand_b[position]) begin
                trailing_b = 5'(position);
            end
        end
    end

    assign trailing_sum = {1'b0, trailing_a} + {1'b0, trailing_b};

    // Exponent candidates and their range checks, ahead of the product
    logic [9:0] exponent_base;
    logic [9:0] exponent_candidate [0:2];
    logic [2:0] overflow_candidate;
    logic [2:0] underflow_candidate;

    assign exponent_base = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;

    for (genvar step = 0; step < 3; step++) begin : g_exponent
        assign exponent_candidate[step]  = exponent_base + 10'(step);
        assign overflow_candidate[step]  = ~exponent_candidate[step][9] & (exponent_candidate[step][8:0] >= 9'd255);
        assign underflow_candidate[step] = exponent_candidate[step][9] | (exponent_candidate[step] == 10'd0);
    end

    // Normalize
    logic [23:0] kept;
    logic        round_bit;
    logic        sticky_bit;

    assign kept       = product[47] ? product[47:24] : product[46:23];
    assign round_bit  = product[47] ? product[23] : product[22];
    assign sticky_bit = product[47] ? (trailing_sum < 6'd23) : (trailing_sum < 6'd22);

    // Round to nearest even
    logic        round_up;
    logic [24:0] rounded;
    logic [1:0]  step;
    logic [9:0]  exponent_rounded;
    logic        overflow;
    logic        underflow;

    assign round_up         = round_bit & (sticky_bit | kept[0]);
    assign rounded          = {1'b0, kept} + {24'd0, round_up};
    assign step             = {1'b0, product[47]} + {1'b0, rounded[24]};
    assign exponent_rounded = exponent_candidate[step];
    assign overflow         = overflow_candidate[step];
    assign underflow        = underflow_candidate[step];

    // Result and exceptions
    always_comb begin
        if (nan_a | nan_b | (special_a & zero_b) | (special_b & zero_a)) begin
            result = CANONICAL_NAN;
        end else if (special_a | special_b) begin
            result = {sign, 8'hFF, 23'd0};
        end else if (zero_a | zero_b) begin
            result = {sign, 31'd0};
        end else if (overflow) begin
            result = {sign, 8'hFF, 23'd0};
        end else if (underflow) begin
            result = {sign, 31'd0};
        end else begin
            result = {sign, exponent_rounded[7:0], rounded[22:0]};
        end
    end

endmodule
