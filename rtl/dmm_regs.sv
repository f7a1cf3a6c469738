// =============================================================================
// dmm_regs.sv     Register file on clk_core
// =============================================================================

module dmm_regs #(
  parameter int NUM_LANES = 2
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        enable,
  output logic        probe_disable,
  output logic        intake_halt,
  output logic        flush_request,
  input  logic        flush_done,

  input  logic        busy,
  input  logic        scrub_active,
  input  logic [6:0]  contexts_in_use,

  input  logic        error_stray_beat,
  input  logic        error_malformed,

  input  logic        event_hit,
  input  logic        event_triangle,
  input  logic        event_miss,
  input  logic        event_probe_hit,
  input  logic        event_probe_miss
);

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR      = 16'h000C;
  localparam logic [15:0] ADDRESS_HITS       = 16'h0010;
  localparam logic [15:0] ADDRESS_TRIANGLES  = 16'h0014;
  localparam logic [15:0] ADDRESS_MISSES     = 16'h0018;
  localparam logic [15:0] ADDRESS_PROBE_HITS = 16'h001C;
  localparam logic [15:0] ADDRESS_PROBE_MISS = 16'h0020;

  localparam logic [15:0] ID_MAGIC   = 16'h444D;
  localparam logic [7:0]  ID_VERSION = 8'd3;

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic select_id;
  logic select_control;
  logic select_status;
  logic select_error;
  logic select_hits;
  logic select_triangles;
  logic select_misses;
  logic select_probe_hits;
  logic select_probe_miss;

  assign select_id         = access_addr == ADDRESS_ID;
  assign select_control    = access_addr == ADDRESS_CONTROL;
  assign select_status     = access_addr == ADDRESS_STATUS;
  assign select_error      = access_addr == ADDRESS_ERROR;
  assign select_hits       = access_addr == ADDRESS_HITS;
  assign select_triangles  = access_addr == ADDRESS_TRIANGLES;
  assign select_misses     = access_addr == ADDRESS_MISSES;
  assign select_probe_hits = access_addr == ADDRESS_PROBE_HITS;
  assign select_probe_miss = access_addr == ADDRESS_PROBE_MISS;

  logic write_strobe;
  logic write_control;
  logic write_error;
  logic start_flush;

  assign write_strobe  = access_valid & access_write;
  assign write_control = write_strobe & select_control;
  assign write_error   = write_strobe & select_error;
  assign start_flush   = write_control & access_wdata[1];

  // ===========================================================================
  // Control and flush
  // ===========================================================================

  logic flush_waiting;
  logic halt_on_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable        <= 1'b1;
      probe_disable <= 1'b0;
      halt_on_error <= 1'b0;
      flush_request <= 1'b0;
      flush_waiting <= 1'b0;
    end else begin
      if (write_control) begin
        enable        <= access_wdata[0];
        probe_disable <= access_wdata[2];
        halt_on_error <= access_wdata[3];
      end

      flush_request <= start_flush;

      if (start_flush) begin
        flush_waiting <= 1'b1;
      end else if (flush_done) begin
        flush_waiting <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Error flags
  // ===========================================================================

  // A new event wins over a clear in the same cycle, so no event is lost
  logic error_stray_flag;
  logic error_malformed_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_stray_flag     <= 1'b0;
      error_malformed_flag <= 1'b0;
    end else begin
      error_stray_flag     <= (error_stray_flag     & ~(write_error & access_wdata[0])) | error_stray_beat;
      error_malformed_flag <= (error_malformed_flag & ~(write_error & access_wdata[1])) | error_malformed;
    end
  end

  // Intake halt
  assign intake_halt = halt_on_error & (error_stray_flag | error_malformed_flag);

  // ===========================================================================
  // Event counters
  // ===========================================================================

  logic [31:0] count_hits;
  logic [31:0] count_triangles;
  logic [31:0] count_misses;
  logic [31:0] count_probe_hits;
  logic [31:0] count_probe_misses;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_hits         <= '0;
      count_triangles    <= '0;
      count_misses       <= '0;
      count_probe_hits   <= '0;
      count_probe_misses <= '0;
    end else begin
      if (event_hit) begin
        count_hits <= count_hits + 32'd1;
      end
      if (event_triangle) begin
        count_triangles <= count_triangles + 32'd1;
      end
      if (event_miss) begin
        count_misses <= count_misses + 32'd1;
      end
      if (event_probe_hit) begin
        count_probe_hits <= count_probe_hits + 32'd1;
      end
      if (event_probe_miss) begin
        count_probe_misses <= count_probe_misses + 32'd1;
      end
    end
  end

  // ===========================================================================
  // Read data and completion
  // ===========================================================================

  logic [31:0] read_value;

  assign read_value = ({32{select_id}}         & {ID_MAGIC, ID_VERSION, 8'(NUM_LANES)})
                    | ({32{select_control}}    & {28'd0, halt_on_error, probe_disable, 1'b0, enable})
                    | ({32{select_status}}     & {17'd0, contexts_in_use, 6'd0, scrub_active, busy})
                    | ({32{select_error}}      & {30'd0, error_malformed_flag, error_stray_flag})
                    | ({32{select_hits}}       & count_hits)
                    | ({32{select_triangles}}  & count_triangles)
                    | ({32{select_misses}}     & count_misses)
                    | ({32{select_probe_hits}} & count_probe_hits)
                    | ({32{select_probe_miss}} & count_probe_misses);

  // A flush write completes only when the flush has taken effect
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= (access_valid & ~start_flush) | (flush_waiting & flush_done);

      if (access_valid) begin
        access_rdata <= access_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
