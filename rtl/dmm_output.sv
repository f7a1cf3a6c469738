// =============================================================================
// dmm_output.sv     Output round robin, register and skid
// =============================================================================

module dmm_output
  import dmm_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic [NUM_LANES-1:0]                lane_valid,
  output logic [NUM_LANES-1:0]                lane_ready,
  input  logic [NUM_LANES*TRIANGLE_WIDTH-1:0] lane_data,

  input  logic                                malformed_valid,
  output logic                                malformed_ready,
  input  logic [15:0]                         malformed_tag,

  output logic                                tri_valid,
  input  logic                                tri_ready,
  output logic [TRIANGLE_WIDTH-1:0]           tri_data,

  output logic                                busy,
  output logic                                event_triangle
);

  localparam int SOURCES = NUM_LANES + 1;

  // ===========================================================================
  // Malformed register
  // ===========================================================================

  logic        malformed_held;
  logic [15:0] malformed_held_tag;
  logic        malformed_take;

  assign malformed_ready = ~malformed_held;
  assign malformed_take  = malformed_valid & ~malformed_held;

  always_ff @(posedge clk) begin
    if (malformed_take) begin
      malformed_held_tag <= malformed_tag;
    end
  end

  // ===========================================================================
  // Round robin
  // ===========================================================================

  // The interpolators' out_valid are registers, so the grant that forms
  // their out_ready has the cycle to itself
  logic                       skid_valid;
  logic [SOURCES-1:0]         source_valid;
  logic [TRIANGLE_WIDTH-1:0]  source_data [SOURCES];
  logic [3:0]                 source_valid_padded;
  logic [SOURCES-1:0]         source_grant;
  logic [$clog2(SOURCES)-1:0] last_grant;
  logic [$clog2(SOURCES)-1:0] candidate;
  logic                       in_fire;
  logic [TRIANGLE_WIDTH-1:0]  selected_data;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      source_valid[lane] = lane_valid[lane];
      source_data[lane]  = lane_data[lane*TRIANGLE_WIDTH +: TRIANGLE_WIDTH];
    end
    source_valid[NUM_LANES] = malformed_held;
    source_data[NUM_LANES]  = {{9{CANONICAL_NAN}}, malformed_held_tag};
  end

  assign source_valid_padded = 4'(source_valid);

  // The search starts after the source served last
  always_comb begin
    source_grant = '0;
    for (int step = SOURCES; step >= 1; step--) begin
      candidate = ($clog2(SOURCES))'((int'(last_grant) + step) % SOURCES);
      if (source_valid_padded[candidate]) begin
        source_grant = SOURCES'(1) << candidate;
      end
    end
  end

  always_comb begin
    selected_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      selected_data = selected_data | ({TRIANGLE_WIDTH{source_grant[source]}} & source_data[source]);
    end
  end

  assign in_fire    = (source_valid != '0) & ~skid_valid;
  assign lane_ready = skid_valid ? '0 : source_grant[NUM_LANES-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant     <= '0;
      malformed_held <= 1'b0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (in_fire && source_grant[source]) begin
          last_grant <= ($clog2(SOURCES))'(source);
        end
      end
      if (malformed_take) begin
        malformed_held <= 1'b1;
      end else if (in_fire && source_grant[NUM_LANES]) begin
        malformed_held <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Output register and skid
  // ===========================================================================

  // The sources see a ready that is a register, and tri_ready reaches only
  // the load enables of the two registers
  logic                      output_load;
  logic                      skid_load;
  logic                      output_clock;
  logic                      skid_clock;
  logic [TRIANGLE_WIDTH-1:0] skid_data;

  assign output_load = (tri_ready | ~tri_valid) & (skid_valid | in_fire);
  assign skid_load   = in_fire & tri_valid & ~tri_ready;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    tri_data <= skid_valid ? skid_data : selected_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= selected_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (tri_ready | ~tri_valid) begin
        tri_valid  <= skid_valid | in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_triangle <= 1'b0;
    end else begin
      event_triangle <= tri_valid & tri_ready;
    end
  end

  assign busy = tri_valid | skid_valid | malformed_held;

endmodule
