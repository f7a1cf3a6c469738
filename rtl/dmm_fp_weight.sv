// =============================================================================
// dmm_fp_weight.sv     Lattice numerator to normalized weight
// =============================================================================

// The weight numerator / 2^level is written as significand / 32 *
// 2^-shift, with bit 5 of the significand set.  A zero numerator gives a zero
// significand.  The numerator never exceeds 2^level.

module dmm_fp_weight (
    input  logic [5:0] numerator,
    input  logic [2:0] level,
    output logic [5:0] significand,
    output logic [2:0] shift
);

    // Leading one
    logic [2:0] leading_position;

    always_comb begin
        leading_position = 3'd0;
        for (int position = 0; position < 6; position++) begin
            if (numerator[position]) begin
                leading_position = 3'(position);
            end
        end
    end

    // Normalize
    assign significand = numerator << (3'd5 - leading_position);
    assign shift       = level - leading_position;

endmodule
