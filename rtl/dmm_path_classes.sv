// =============================================================================
// dmm_path_classes.sv     Field width and vertex classes of a step
// =============================================================================

module dmm_path_classes
  import dmm_pkg::*;
(
  input  logic [1:0] format,
  input  logic [2:0] level,
  input  logic [5:0] origin_i,
  input  logic [5:0] origin_j,
  input  logic       upright,
  output logic [5:0] classes,
  output logic [3:0] width
);

  // ===========================================================================
  // Field width of the level
  // ===========================================================================

  always_comb begin
    case ({format, level})
      {2'd2, 3'd3}: width = 4'd10;
      {2'd2, 3'd4}: width = 4'd5;
      {2'd3, 3'd2}: width = 4'd8;
      {2'd3, 3'd3}: width = 4'd4;
      {2'd3, 3'd4}: width = 4'd2;
      {2'd3, 3'd5}: width = 4'd1;
      default:      width = 4'd11;
    endcase
  end

  // ===========================================================================
  // Classes of midpoints ab, bc and ca
  // ===========================================================================

  logic [9:0] half_lattice;
  logic [1:0] class_ab;
  logic [1:0] class_bc;
  logic [1:0] class_ca;

  assign half_lattice = 10'd1 << (level - 3'd1);

  assign class_ab = (origin_j == 6'd0) ? CLASS_EDGE_0 : CLASS_INTERIOR;
  assign class_ca = (origin_i == 6'd0) ? CLASS_EDGE_2 : CLASS_INTERIOR;
  assign class_bc = (upright & (10'(origin_i) + 10'(origin_j) + 10'd1 == half_lattice)) ? CLASS_EDGE_1 : CLASS_INTERIOR;
  assign classes  = {class_ca, class_bc, class_ab};

endmodule
