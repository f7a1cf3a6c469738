// =============================================================================
// dmm_pkg.sv     Shared sizes and constants
// =============================================================================

package dmm_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int CONTEXTS        = 64;
  localparam int SLOTS           = 32;
  localparam int MISS_ENTRIES    = 8;
  localparam int ADDRESS_WIDTH   = 42;
  localparam int EPOCH_WIDTH     = 12;
  localparam int ATTRIBUTE_WIDTH = 464;
  localparam int HIT_WIDTH       = 544;
  localparam int TRIANGLE_WIDTH  = 304;
  localparam int CONTEXT_WIDTH   = 512;

  // ===========================================================================
  // Entry kinds of a decode lane
  // ===========================================================================

  localparam logic [1:0] ENTRY_LOAD = 2'd0;
  localparam logic [1:0] ENTRY_HIT  = 2'd1;
  localparam logic [1:0] ENTRY_WALK = 2'd2;

  // ===========================================================================
  // Vertex classes
  // ===========================================================================

  localparam logic [1:0] CLASS_INTERIOR = 2'd0;
  localparam logic [1:0] CLASS_EDGE_0   = 2'd1;
  localparam logic [1:0] CLASS_EDGE_1   = 2'd2;
  localparam logic [1:0] CLASS_EDGE_2   = 2'd3;

  // ===========================================================================
  // Output of a malformed request
  // ===========================================================================

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // ===========================================================================
  // Curve index to path
  // ===========================================================================

  // The index gives each level's position in the curve; the path gives the
  // child itself (0 near a, 1 middle, 2 near c, 3 near b). A flipped
  // sub-triangle, below an odd number of positions 1 and 3, starts near b.
  // Bits above the format's levels pass unchanged.
  function automatic logic [9:0] curve_path(input logic [9:0] index, input logic [1:0] format);
    logic [9:0] aligned;
    logic [9:0] converted;
    logic       flip;
    logic [1:0] position;

    case (format)
      2'd1:    aligned = {index[5:0], 4'd0};
      2'd2:    aligned = {index[7:0], 2'd0};
      default: aligned = index;
    endcase
    flip = 1'b0;
    for (int level = 1; level <= 5; level++) begin
      position = aligned[2*(5-level) +: 2];
      converted[2*(5-level) +: 2] = flip ? {~(position[1] ^ position[0]), ~position[1]}
                                         : {position[1], position[1] ^ position[0]};
      flip = flip ^ position[0];
    end
    case (format)
      2'd1:    curve_path = {index[9:6], converted[9:4]};
      2'd2:    curve_path = {index[9:8], converted[9:2]};
      default: curve_path = converted;
    endcase
  endfunction

endpackage
