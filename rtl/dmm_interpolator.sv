// =============================================================================
// dmm_interpolator.sv     Micro-vertex interpolation, one vertex a cycle
// =============================================================================

module dmm_interpolator (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [15:0]  in_tag,
    input  logic [2:0]   in_level,
    input  logic [17:0]  in_coord_i,
    input  logic [17:0]  in_coord_j,
    input  logic [32:0]  in_displacement,
    input  logic [463:0] in_attributes,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [303:0] out_data,
    output logic         busy
);

    // =========================================================================
    // Control
    // =========================================================================

    // Entry phase: 0 ready, 1 and 2 while vertices 1 and 2 enter, 3 cooling
    logic [1:0] entry_phase;
    logic       accept;
    logic       entry_valid;
    logic       entry_last;
    logic [1:0] entry_vertex;

    // Vertex valid and index, one pair per pipeline register
    logic       stage_valid [0:4];
    logic [1:0] stage_vertex [0:4];
    logic       stage_last [0:4];

    logic       stall;
    logic       advance;
    logic       load_out;
    logic       load_hold [0:1];
    logic       last_within_reach;

    assign accept       = in_valid & in_ready;
    assign entry_valid  = accept | (entry_phase == 2'd1) | (entry_phase == 2'd2);
    assign entry_last   = (entry_phase == 2'd2);
    assign entry_vertex = entry_phase;

    for (genvar stage = 0; stage <= 4; stage++) begin : g_last
        assign stage_last[stage] = stage_valid[stage] & (stage_vertex[stage] == 2'd2);
    end

    // Only a finished last vertex needs the output register, so only it stalls
    assign stall        = out_valid & ~out_ready & stage_last[4];
    assign advance      = ~stall;
    assign load_out     = stage_last[4] & advance;
    assign load_hold[0] = stage_valid[4] & (stage_vertex[4] == 2'd0);
    assign load_hold[1] = stage_valid[4] & (stage_vertex[4] == 2'd1);

    // A new triangle is refused while a stall could hit one of its entry
    // cycles, because its coordinates are held for those three cycles only.
    // A stall needs a full output register and a last vertex in register 4,
    // and a last vertex now in register 2, 3 or 4 is there within two cycles.
    assign last_within_reach = stage_last[2] | stage_last[3] | stage_last[4];
    assign in_ready          = ~reset & (entry_phase == 2'd0) & ~(out_valid & last_within_reach);

    // Entry phase
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_phase <= 2'd0;
        end else if (advance) begin
            if (accept) begin
                entry_phase <= 2'd1;
            end else if (entry_phase != 2'd0) begin
                entry_phase <= entry_phase + 2'd1;
            end
        end
    end

    // Stage valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int stage = 0; stage <= 4; stage++) begin
                stage_valid[stage] <= 1'b0;
            end
        end else if (advance) begin
            stage_valid[0] <= entry_valid;
            for (int stage = 1; stage <= 4; stage++) begin
                stage_valid[stage] <= stage_valid[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_vertex[0] <= entry_vertex;
            for (int stage = 1; stage <= 4; stage++) begin
                stage_vertex[stage] <= stage_vertex[stage - 1];
            end
        end
    end

    // Output valid
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (load_out) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    assign busy = (entry_phase != 2'd0) | stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3] | stage_valid[4] | out_valid;

    // =========================================================================
    // Clock gates
    // =========================================================================

    logic pipeline_active;
    logic pipeline_clock;
    logic attribute_clock;
    logic hold_clock [0:1];
    logic out_clock;

    assign pipeline_active = entry_valid | stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3];

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (reset | (pipeline_active & advance)),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clock)
    );

    clock_gate u_attribute_gate (
        .clk         (clk),
        .enable      (reset | accept),
        .test_enable (scan_en),
        .gated_clk   (attribute_clock)
    );

    clock_gate u_hold0_gate (
        .clk         (clk),
        .enable      (reset | load_hold[0]),
        .test_enable (scan_en),
        .gated_clk   (hold_clock[0])
    );

    clock_gate u_hold1_gate (
        .clk         (clk),
        .enable      (reset | load_hold[1]),
        .test_enable (scan_en),
        .gated_clk   (hold_clock[1])
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (reset | load_out),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    // =========================================================================
    // Attribute register
    // =========================================================================

    // Loaded at the accept edge.  The last reads are stages 1 and 2 of vertex
    // 2, and the next accept needs entry phase 0, so vertex 2 has then left
    // register 0 and the next load comes after its last read.  The bias is
    // read in stage 3 and moves on with the vertex.
    logic [31:0] attribute_position [0:2][0:2];
    logic [15:0] attribute_direction [0:2][0:2];
    logic [15:0] attribute_bias;
    logic [15:0] attribute_scale;

    always_ff @(posedge attribute_clock) begin
        for (int corner = 0; corner < 3; corner++) begin
            for (int coordinate = 0; coordinate < 3; coordinate++) begin
                attribute_position[corner][coordinate]  <= in_attributes[96 * corner + 32 * coordinate +: 32];
                attribute_direction[corner][coordinate] <= in_attributes[288 + 48 * corner + 16 * coordinate +: 16];
            end
        end
        attribute_bias  <= in_attributes[447:432];
        attribute_scale <= in_attributes[463:448];
    end

    // =========================================================================
    // Stage 0: weights and displacement of the entering vertex
    // =========================================================================

    logic [5:0]  coord_i;
    logic [5:0]  coord_j;
    logic [10:0] displacement;

    always_comb begin
        case (entry_vertex)
            2'd1: begin
                coord_i      = in_coord_i[11:6];
                coord_j      = in_coord_j[11:6];
                displacement = in_displacement[21:11];
            end
            2'd2: begin
                coord_i      = in_coord_i[17:12];
                coord_j      = in_coord_j[17:12];
                displacement = in_displacement[32:22];
            end
            default: begin
                coord_i      = in_coord_i[5:0];
                coord_j      = in_coord_j[5:0];
                displacement = in_displacement[10:0];
            end
        endcase
    end

    // One encode per corner, shared by the six weighted products
    logic [5:0] numerator [0:2];
    logic [5:0] weight_significand [0:2];
    logic [2:0] weight_shift [0:2];

    assign numerator[0] = (6'd1 << in_level) - coord_i - coord_j;
    assign numerator[1] = coord_i;
    assign numerator[2] = coord_j;

    for (genvar corner = 0; corner < 3; corner++) begin : g_weight
        dmm_fp_weight u_weight (
            .numerator   (numerator[corner]),
            .level       (in_level),
            .significand (weight_significand[corner]),
            .shift       (weight_shift[corner])
        );
    end

    // Stage 0 register
    logic [5:0]  stage0_weight_significand [0:2];
    logic [2:0]  stage0_weight_shift [0:2];
    logic [10:0] stage0_displacement;
    logic [15:0] tag;

    always_ff @(posedge pipeline_clock) begin
        for (int corner = 0; corner < 3; corner++) begin
            stage0_weight_significand[corner] <= weight_significand[corner];
            stage0_weight_shift[corner]       <= weight_shift[corner];
        end
        stage0_displacement <= displacement;
        if (entry_last) begin
            tag <= in_tag;
        end
    end

    // =========================================================================
    // Stage 1: products of corners 0 and 1, displacement times K
    // =========================================================================

    logic [31:0] direction [0:2][0:2];

    for (genvar corner = 0; corner < 3; corner++) begin : g_direction
        for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_coordinate
            dmm_fp16_to_fp32 u_direction_convert (
                .half   (attribute_direction[corner][coordinate]),
                .single (direction[corner][coordinate])
            );
        end
    end

    logic [31:0] position_product [0:1][0:2];
    logic [31:0] direction_product [0:1][0:2];

    for (genvar corner = 0; corner < 2; corner++) begin : g_stage1
        for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_coordinate
            dmm_fp_weight_mul u_position_mul (
                .operand            (attribute_position[corner][coordinate]),
                .weight_significand (stage0_weight_significand[corner]),
                .weight_shift       (stage0_weight_shift[corner]),
                .result             (position_product[corner][coordinate])
            );

            dmm_fp_weight_mul u_direction_mul (
                .operand            (direction[corner][coordinate]),
                .weight_significand (stage0_weight_significand[corner]),
                .weight_shift       (stage0_weight_shift[corner]),
                .result             (direction_product[corner][coordinate])
            );
        end
    end

    logic [31:0] displacement_scaled;

    dmm_fp_unorm_mul_k u_unorm_mul_k (
        .unorm  (stage0_displacement),
        .result (displacement_scaled)
    );

    // Stage 1 register.  Direction products have at most 17 significant bits,
    // so fraction bits 6:0 are always zero and are not stored.
    logic [31:0] stage1_position [0:1][0:2];
    logic [24:0] stage1_direction [0:1][0:2];
    logic [5:0]  stage1_weight_significand;
    logic [2:0]  stage1_weight_shift;
    logic [31:0] stage1_displacement;

    always_ff @(posedge pipeline_clock) begin
        for (int corner = 0; corner < 2; corner++) begin
            for (int coordinate = 0; coordinate < 3; coordinate++) begin
                stage1_position[corner][coordinate]  <= position_product[corner][coordinate];
                stage1_direction[corner][coordinate] <= direction_product[corner][coordinate][31:7];
            end
        end
        stage1_weight_significand <= stage0_weight_significand[2];
        stage1_weight_shift       <= stage0_weight_shift[2];
        stage1_displacement       <= displacement_scaled;
    end

    // =========================================================================
    // Stage 2: first sums, products of corner 2, scale times displacement
    // =========================================================================

    logic [31:0] position_partial [0:2];
    logic [31:0] direction_partial [0:2];
    logic [31:0] position_last [0:2];
    logic [31:0] direction_last [0:2];

    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_stage2
        dmm_fp_add u_position_add (
            .operand_a (stage1_position[0][coordinate]),
            .operand_b (stage1_position[1][coordinate]),
            .result    (position_partial[coordinate])
        );

        dmm_fp_add u_direction_add (
            .operand_a ({stage1_direction[0][coordinate], 7'd0}),
            .operand_b ({stage1_direction[1][coordinate], 7'd0}),
            .result    (direction_partial[coordinate])
        );

        dmm_fp_weight_mul u_position_mul (
            .operand            (attribute_position[2][coordinate]),
            .weight_significand (stage1_weight_significand),
            .weight_shift       (stage1_weight_shift),
            .result             (position_last[coordinate])
        );

        dmm_fp_weight_mul u_direction_mul (
            .operand            (direction[2][coordinate]),
            .weight_significand (stage1_weight_significand),
            .weight_shift       (stage1_weight_shift),
            .result             (direction_last[coordinate])
        );
    end

    logic [31:0] scale;
    logic [31:0] scale_product;

    dmm_fp16_to_fp32 u_scale_convert (
        .half   (attribute_scale),
        .single (scale)
    );

    dmm_fp_mul u_scale_mul (
        .operand_a (scale),
        .operand_b (stage1_displacement),
        .result    (scale_product)
    );

    // Stage 2 register
    logic [31:0] stage2_position_partial [0:2];
    logic [31:0] stage2_position_last [0:2];
    logic [31:0] stage2_direction_partial [0:2];
    logic [24:0] stage2_direction_last [0:2];
    logic [31:0] stage2_scale_product;
    logic [15:0] stage2_bias;

    always_ff @(posedge pipeline_clock) begin
        for (int coordinate = 0; coordinate < 3; coordinate++) begin
            stage2_position_partial[coordinate]  <= position_partial[coordinate];
            stage2_position_last[coordinate]     <= position_last[coordinate];
            stage2_direction_partial[coordinate] <= direction_partial[coordinate];
            stage2_direction_last[coordinate]    <= direction_last[coordinate][31:7];
        end
        stage2_scale_product <= scale_product;
        stage2_bias          <= attribute_bias;
    end

    // =========================================================================
    // Stage 3: interpolated position, direction and displacement offset
    // =========================================================================

    logic [31:0] position [0:2];
    logic [31:0] direction_sum [0:2];

    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_stage3
        dmm_fp_add u_position_add (
            .operand_a (stage2_position_partial[coordinate]),
            .operand_b (stage2_position_last[coordinate]),
            .result    (position[coordinate])
        );

        dmm_fp_add u_direction_add (
            .operand_a (stage2_direction_partial[coordinate]),
            .operand_b ({stage2_direction_last[coordinate], 7'd0}),
            .result    (direction_sum[coordinate])
        );
    end

    logic [31:0] bias;
    logic [31:0] offset;

    dmm_fp16_to_fp32 u_bias_convert (
        .half   (stage2_bias),
        .single (bias)
    );

    dmm_fp_add u_offset_add (
        .operand_a (bias),
        .operand_b (stage2_scale_product),
        .result    (offset)
    );

    // Stage 3 register
    logic [31:0] stage3_position [0:2];
    logic [31:0] stage3_direction [0:2];
    logic [31:0] stage3_offset;

    always_ff @(posedge pipeline_clock) begin
        for (int coordinate = 0; coordinate < 3; coordinate++) begin
            stage3_position[coordinate]  <= position[coordinate];
            stage3_direction[coordinate] <= direction_sum[coordinate];
        end
        stage3_offset <= offset;
    end

    // =========================================================================
    // Stage 4: displacement along the direction
    // =========================================================================

    logic [31:0] displacement_vector [0:2];

    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_stage4
        dmm_fp_mul u_offset_mul (
            .operand_a (stage3_direction[coordinate]),
            .operand_b (stage3_offset),
            .result    (displacement_vector[coordinate])
        );
    end

    // Stage 4 register
    logic [31:0] stage4_position [0:2];
    logic [31:0] stage4_displacement [0:2];

    always_ff @(posedge pipeline_clock) begin
        for (int coordinate = 0; coordinate < 3; coordinate++) begin
            stage4_position[coordinate]     <= stage3_position[coordinate];
            stage4_displacement[coordinate] <= displacement_vector[coordinate];
        end
    end

    // =========================================================================
    // Stage 5: displaced vertex and output assembly
    // =========================================================================

    logic [95:0] vertex;

    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : g_stage5
        dmm_fp_add u_vertex_add (
            .operand_a (stage4_position[coordinate]),
            .operand_b (stage4_displacement[coordinate]),
            .result    (vertex[32 * coordinate +: 32])
        );
    end

    // Vertices 0 and 1 wait for vertex 2.  The tag moves on with vertex 0,
    // because the next triangle's last entry can overwrite it before vertex 2
    // finishes.
    logic [95:0] first_vertex;
    logic [15:0] first_tag;
    logic [95:0] second_vertex;

    always_ff @(posedge hold_clock[0]) begin
        first_vertex <= vertex;
        first_tag    <= tag;
    end

    always_ff @(posedge hold_clock[1]) begin
        second_vertex <= vertex;
    end

    always_ff @(posedge out_clock) begin
        out_data <= {vertex, second_vertex, first_vertex, first_tag};
    end

endmodule
