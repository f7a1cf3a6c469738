// =============================================================================
// dmm_path_offsets.sv     Correction and vertex bit offsets of a step
// =============================================================================

module dmm_path_offsets
  import dmm_pkg::*;
(
  input  logic [1:0]  format,
  input  logic [2:0]  level,
  input  logic [5:0]  origin_i,
  input  logic [5:0]  origin_j,
  input  logic        upright,
  input  logic [9:0]  row_base,
  output logic [29:0] offsets,
  output logic [5:0]  classes,
  output logic [3:0]  width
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

  // Each level has one field width, so the scaling is a constant product
  function automatic logic [9:0] scaled(input logic [1:0] field_format, input logic [2:0] field_level,
                                        input logic [9:0] count);
    case ({field_format, field_level})
      {2'd2, 3'd3}: scaled = (count << 3) + (count << 1);
      {2'd2, 3'd4}: scaled = (count << 2) + count;
      {2'd3, 3'd2}: scaled = count << 3;
      {2'd3, 3'd3}: scaled = count << 2;
      {2'd3, 3'd4}: scaled = count << 1;
      {2'd3, 3'd5}: scaled = count;
      default:      scaled = (count << 3) + (count << 1) + count;
    endcase
  endfunction

  // ===========================================================================
  // Field counts from the row base
  // ===========================================================================

  // Midpoint ab lies on even row 2 * origin_j, ca and bc side by side on the
  // odd row next to it; counts wrap modulo 1024 like the offsets. In format
  // 1 the counts are of vertices from corner a.
  logic [9:0] half_lattice;
  logic [9:0] count_ab;
  logic [9:0] count_ca;
  logic [9:0] count_c;

  assign half_lattice = 10'd1 << (level - 3'd1);

  always_comb begin
    if (upright) begin
      count_ab = 10'(origin_i);
      count_ca = half_lattice - 10'(origin_j) + {3'd0, origin_i, 1'b0};
      count_c  = 10'd9 - 10'(origin_j);
    end else begin
      count_ab = (format == 2'd1) ? 10'(origin_i) : 10'(origin_i) - 10'd1;
      count_ca = {3'd0, origin_j, 1'b0} + {3'd0, origin_i, 1'b0} - (half_lattice << 1) - 10'd2;
      count_c  = 10'(origin_j) - 10'd10;
    end
  end

  // ===========================================================================
  // Bit offsets and classes
  // ===========================================================================

  logic [9:0] step_width;
  logic [9:0] offset_0;
  logic [9:0] offset_1;
  logic [9:0] offset_2;

  assign step_width = 10'(width);

  always_comb begin
    offset_0 = row_base + scaled(format, level, count_ab);
    if (format == 2'd1) begin
      offset_1 = upright ? offset_0 + 10'd11 : offset_0 - 10'd11;
      offset_2 = offset_0 + scaled(2'd1, 3'd3, count_c);
    end else begin
      offset_2 = row_base + scaled(format, level, count_ca);
      offset_1 = upright ? offset_2 + step_width : offset_2 - step_width;
    end
  end

  assign offsets = {offset_2, offset_1, offset_0};

  logic [1:0] class_ab;
  logic [1:0] class_bc;
  logic [1:0] class_ca;

  assign class_ab = (origin_j == 6'd0) ? CLASS_EDGE_0 : CLASS_INTERIOR;
  assign class_ca = (origin_i == 6'd0) ? CLASS_EDGE_2 : CLASS_INTERIOR;
  assign class_bc = (upright & (10'(origin_i) + 10'(origin_j) + 10'd1 == half_lattice)) ? CLASS_EDGE_1 : CLASS_INTERIOR;
  assign classes  = {class_ca, class_bc, class_ab};

endmodule
