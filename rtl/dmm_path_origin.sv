// =============================================================================
// dmm_path_origin.sv     Origin and orientation of a sub-triangle on a path
// =============================================================================

module dmm_path_origin (
  input  logic [9:0] index,
  input  logic [1:0] format,
  input  logic [2:0] depth,
  output logic [5:0] origin_i,
  output logic [5:0] origin_j,
  output logic       upright
);

  // ===========================================================================
  // Child codes, level 1 in bits 9:8
  // ===========================================================================

  logic [9:0] path;

  always_comb begin
    case (format)
      2'd1:    path = {index[5:0], 4'd0};
      2'd2:    path = {index[7:0], 2'd0};
      default: path = index;
    endcase
  end

  // ===========================================================================
  // Origin as positive and negative bit sums
  // ===========================================================================

  // A level step doubles the origin and adds the child's offset with the sign
  // of the parent's orientation, so each sign collects one bit a level.
  logic [4:0] plus_i;
  logic [4:0] minus_i;
  logic [4:0] plus_j;
  logic [4:0] minus_j;
  logic       orientation;
  logic [1:0] code;
  logic       step_i;
  logic       step_j;

  always_comb begin
    plus_i      = '0;
    minus_i     = '0;
    plus_j      = '0;
    minus_j     = '0;
    orientation = 1'b1;
    for (int level = 1; level <= 5; level++) begin
      code   = path[2*(5-level) +: 2];
      step_i = (code == 2'd1) | (code == 2'd3);
      step_j = (code == 2'd1) | (code == 2'd2);
      if (level <= int'(depth)) begin
        plus_i      = {plus_i[3:0],  orientation  & step_i};
        minus_i     = {minus_i[3:0], ~orientation & step_i};
        plus_j      = {plus_j[3:0],  orientation  & step_j};
        minus_j     = {minus_j[3:0], ~orientation & step_j};
        orientation = orientation ^ (code == 2'd1);
      end
    end
  end

  assign origin_i = {1'b0, plus_i} - {1'b0, minus_i};
  assign origin_j = {1'b0, plus_j} - {1'b0, minus_j};
  assign upright  = orientation;

endmodule
