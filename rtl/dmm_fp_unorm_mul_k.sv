// =============================================================================
// dmm_fp_unorm_mul_k.sv     11-bit unorm times K, rounded FP32
// =============================================================================

// K is 0x3A001002, which is 2^-11 * (1 + 2^-11 + 2^-22).  The exact product
// of an 11-bit integer with its significand is the integer written three
// times in a row, so no multiplier is needed.

module dmm_fp_unorm_mul_k (
    input  logic [10:0] unorm,
    output logic [31:0] result
);

    // Leading one
    logic [3:0] leading_position;

    always_comb begin
        leading_position = 4'd0;
        for (int position = 0; position < 11; position++) begin
            if (unorm[position]) begin
                leading_position = 4'(position);
            end
        end
    end

    // Normalize
    logic [10:0] normalized;
    logic [32:0] product;

    assign normalized = unorm << (4'd10 - leading_position);
    assign product    = {normalized, normalized, normalized};

    // Round to nearest even
    logic        round_up;
    logic [24:0] rounded;
    logic [7:0]  exponent;

    assign round_up = product[8] & ((|product[7:0]) | product[9]);
    assign rounded  = {1'b0, product[32:9]} + {24'd0, round_up};
    assign exponent = 8'd116 + {4'd0, leading_position} + {7'd0, rounded[24]};

    // Result
    assign result = (unorm == 11'd0) ? 32'd0 : {1'b0, exponent, rounded[22:0]};

endmodule
