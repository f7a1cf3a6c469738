// =============================================================================
// dmm_intake.sv     Hit intake, malformed check and context table
// =============================================================================

module dmm_intake
  import dmm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     enable,
  input  logic                     halt,
  input  logic                     init_done,

  input  logic                     hit_valid,
  output logic                     hit_ready,
  input  logic [HIT_WIDTH-1:0]     hit_data,

  output logic                     lookup_present,
  output logic                     lookup_valid,
  output logic [5:0]               lookup_context,
  output logic [ADDRESS_WIDTH-1:0] lookup_address,
  output logic                     lookup_size,
  output logic [9:0]               lookup_index,
  output logic [1:0]               lookup_format,
  output logic [5:0]               lookup_origin_i,
  output logic [5:0]               lookup_origin_j,
  output logic                     lookup_upright,

  output logic                     malformed_valid,
  input  logic                     malformed_ready,
  output logic [15:0]              malformed_tag,

  input  logic                     context_read_valid,
  input  logic [5:0]               context_read_address,
  output logic [CONTEXT_WIDTH-1:0] context_read_data,

  input  logic                     context_release_valid,
  input  logic [5:0]               context_release_index,

  output logic [6:0]               contexts_in_use,
  output logic                     busy,
  output logic                     error_malformed,
  output logic                     event_hit
);

  // ===========================================================================
  // Intake register
  // ===========================================================================

  logic                 hit_ready_register;
  logic                 hit_accept;
  logic                 intake_full;
  logic                 intake_release;
  logic                 intake_full_next;
  logic [HIT_WIDTH-1:0] intake_data;
  logic                 intake_clock;

  assign hit_ready        = hit_ready_register;
  assign hit_accept       = hit_valid & hit_ready_register;
  assign intake_full_next = hit_accept | (intake_full & ~intake_release);

  // The register loads whenever hit_ready is high, so no port input reaches
  // the gate's enable; hit_valid decides only whether the word is kept
  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (hit_ready_register | reset),
    .test_enable (scan_en),
    .gated_clk   (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_data <= hit_data;
  end

  // hit_ready is a register, so a held hit or a context read lowers it a
  // cycle later; the intake register is then still empty for the hit taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      intake_full        <= 1'b0;
      hit_ready_register <= 1'b0;
    end else begin
      intake_full        <= intake_full_next;
      hit_ready_register <= enable & init_done & ~intake_full_next & ~halt;
    end
  end

  // ===========================================================================
  // Fields and malformed check
  // ===========================================================================

  logic [15:0]              field_tag;
  logic [9:0]               field_index;
  logic [1:0]               field_format;
  logic [ADDRESS_WIDTH-1:0] field_address;
  logic [9:0]               field_reserved;
  logic                     malformed;

  logic [9:0]               curve_index;

  // The block works on the path of children from here on
  assign field_tag      = intake_data[15:0];
  assign curve_index    = intake_data[25:16];
  assign field_format   = intake_data[27:26];
  assign field_index    = curve_path(curve_index, field_format);
  assign field_address  = intake_data[69:28];
  assign field_reserved = intake_data[79:70];

  assign malformed = (field_format == 2'd0)
                   | (field_reserved != 10'd0)
                   | ((field_format == 2'd1) & (curve_index[9:6] != 4'd0))
                   | ((field_format == 2'd2) & (curve_index[9:8] != 2'd0))
                   | ((field_format != 2'd1) & field_address[0]);

  // ===========================================================================
  // Context allocation
  // ===========================================================================

  logic [CONTEXTS-1:0] context_free;
  logic [5:0]          allocate_index;
  logic                context_available;

  always_comb begin
    allocate_index = '0;
    for (int entry = CONTEXTS - 1; entry >= 0; entry--) begin
      if (context_free[entry]) begin
        allocate_index = 6'(entry);
      end
    end
  end

  assign context_available = |context_free;

  // A context read wins the macros, so the write waits for a free cycle
  logic write_context;
  logic pass_malformed;

  assign write_context  = intake_full & ~malformed & context_available & ~context_read_valid;
  assign pass_malformed = intake_full & malformed & malformed_ready;
  assign intake_release = write_context | pass_malformed;

  // Bit 6 of the count is set only with all 64 contexts taken
  assign lookup_present  = intake_full & ~contexts_in_use[6];
  assign lookup_valid    = intake_full & ~malformed & context_available & ~context_read_valid;
  assign lookup_context  = allocate_index;
  assign lookup_address  = field_address;
  assign lookup_size     = field_format != 2'd1;
  assign lookup_index    = field_index;
  assign lookup_format   = field_format;

  // Origin of the parent sub-triangle, or of the micro-triangle in format 1
  dmm_path_origin u_origin (
    .index    (field_index),
    .format   (field_format),
    .depth    ((field_format == 2'd3) ? 3'd4 : 3'd3),
    .origin_i (lookup_origin_i),
    .origin_j (lookup_origin_j),
    .upright  (lookup_upright)
  );

  assign malformed_valid = intake_full & malformed;
  assign malformed_tag   = field_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_free    <= '1;
      contexts_in_use <= '0;
    end else begin
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (write_context && allocate_index == 6'(entry)) begin
          context_free[entry] <= 1'b0;
        end else if (context_release_valid && context_release_index == 6'(entry)) begin
          context_free[entry] <= 1'b1;
        end
      end
      contexts_in_use <= contexts_in_use + 7'(write_context) - 7'(context_release_valid);
    end
  end

  // ===========================================================================
  // Context macros
  // ===========================================================================

  logic [CONTEXT_WIDTH-1:0] context_write_data;
  logic                     context_enable;
  logic [5:0]               context_address;

  assign context_write_data = {20'd0, field_format, field_index, field_tag, intake_data[543:80]};
  assign context_enable     = context_read_valid | write_context;
  assign context_address    = context_read_valid ? context_read_address : allocate_index;

  sram_64x256 u_context_low (
    .clk          (clk),
    .clock_enable (context_enable),
    .test_enable  (scan_en),
    .enable       (context_enable),
    .write        (~context_read_valid),
    .address      (context_address),
    .write_data   (context_write_data[255:0]),
    .read_data    (context_read_data[255:0])
  );

  sram_64x256 u_context_high (
    .clk          (clk),
    .clock_enable (context_enable),
    .test_enable  (scan_en),
    .enable       (context_enable),
    .write        (~context_read_valid),
    .address      (context_address),
    .write_data   (context_write_data[511:256]),
    .read_data    (context_read_data[511:256])
  );

  // ===========================================================================
  // Status
  // ===========================================================================

  assign busy            = intake_full;
  assign error_malformed = pass_malformed;
  always_ff @(posedge clk) begin
    if (reset) begin
      event_hit <= 1'b0;
    end else begin
      event_hit <= hit_accept;
    end
  end

endmodule
