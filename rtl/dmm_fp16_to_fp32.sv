// =============================================================================
// dmm_fp16_to_fp32.sv     FP16 to FP32 conversion, subnormals flushed
// =============================================================================

module dmm_fp16_to_fp32 (
    input  logic [15:0] half,
    output logic [31:0] single
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Fields
    logic       sign;
    logic [4:0] exponent;
    logic [9:0] fraction;

    assign sign     = half[15];
    assign exponent = half[14:10];
    assign fraction = half[9:0];

    // Rebias by 112
    always_comb begin
        if (exponent == 5'h1F) begin
            single = (fraction != 10'd0) ? CANONICAL_NAN : {sign, 8'hFF, 23'd0};
        end else if (exponent == 5'h00) begin
            single = {sign, 31'd0};
        end else begin
            single = {sign, exponent[4], {3{~exponent[4]}}, exponent[3:0], fraction, 13'd0};
        end
    end

endmodule
