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

endpackage
