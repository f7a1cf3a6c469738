// =============================================================================
// dmm_fp_weight_mul.sv     FP32 times an exact barycentric weight
// =============================================================================

// The weight is weight_significand / 32 * 2^-weight_shift, with bit 5 of the
// significand set, or zero when the significand is zero.  It never exceeds
// one, so the product cannot overflow.

module dmm_fp_weight_mul (
    input  logic [31:0] operand,
    input  logic [5:0]  weight_significand,
    input  logic [2:0]  weight_shift,
    output logic [31:0] result
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Operand fields
    logic        sign;
    logic [7:0]  exponent;
    logic        zero;
    logic        special;
    logic        nan;
    logic        weight_zero;
    logic [23:0] significand;

    assign sign        = operand[31];
    assign exponent    = operand[30:23];
    assign zero        = (exponent == 8'd0);
    assign special     = (exponent == 8'hFF);
    assign nan         = special & (|operand[22:0]);
    assign weight_zero = ~weight_significand[5];
    assign significand = {1'b1, operand[22:0]};

    // Significand product
    logic [29:0] product;

    assign product = significand * weight_significand;

    // Normalize
    logic [23:0] kept;
    logic        round_bit;
    logic        sticky_bit;
    logic [8:0]  exponent_normalized;

    assign kept                = product[29] ? product[29:6] : product[28:5];
    assign round_bit           = product[29] ? product[5] : product[4];
    assign sticky_bit          = product[29] ? (|product[4:0]) : (|product[3:0]);
    assign exponent_normalized = {1'b0, exponent} + {8'd0, product[29]} - {6'd0, weight_shift};

    // Round to nearest even
    logic        round_up;
    logic [24:0] rounded;
    logic [8:0]  exponent_rounded;

    assign round_up         = round_bit & (sticky_bit | kept[0]);
    assign rounded          = {1'b0, kept} + {24'd0, round_up};
    assign exponent_rounded = exponent_normalized + {8'd0, rounded[24]};

    // Result and exceptions
    logic underflow;

    assign underflow = exponent_rounded[8] | (exponent_rounded == 9'd0);

    always_comb begin
        if (nan | (special & weight_zero)) begin
            result = CANONICAL_NAN;
        end else if (special) begin
            result = {sign, 8'hFF, 23'd0};
        end else if (zero | weight_zero | underflow) begin
            result = {sign, 31'd0};
        end else begin
            result = {sign, exponent_rounded[7:0], rounded[22:0]};
        end
    end

endmodule
