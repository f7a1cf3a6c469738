// =============================================================================
// dmm_reg_cdc.sv     Register port and toggle crossing to clk_core
// =============================================================================

module dmm_reg_cdc (
  input  logic        clk_reg,
  input  logic        reg_reset_n_sync,
  input  logic        clk_core,
  input  logic        core_reset_n_sync,

  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ===========================================================================
  // Cross-domain reset copies
  // ===========================================================================

  // The copies have no reset of their own, so they follow the other domain's
  // reset while their own domain is in reset too. The sync_2ff after each
  // reset_sync makes the assertion synchronous as well as the release.
  logic core_reset_stretch_n;
  logic core_reset_copy_n;
  logic register_reset_stretch_n;
  logic register_reset_copy_n;

  reset_sync core_reset_stretch (
    .clk         (clk_reg),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_stretch_n)
  );

  sync_2ff #(.WIDTH(1)) core_reset_copy (
    .clk      (clk_reg),
    .reset    (1'b0),
    .data_in  (core_reset_stretch_n),
    .data_out (core_reset_copy_n)
  );

  reset_sync register_reset_stretch (
    .clk         (clk_core),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (register_reset_stretch_n)
  );

  sync_2ff #(.WIDTH(1)) register_reset_copy (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (register_reset_stretch_n),
    .data_out (register_reset_copy_n)
  );

  // ===========================================================================
  // Register side, clk_reg
  // ===========================================================================

  logic register_reset_cause;
  logic register_side_reset;
  logic register_side_blocked;

  assign register_reset_cause = ~reg_reset_n_sync | ~core_reset_copy_n;

  always_ff @(posedge clk_reg) begin
    register_side_reset <= register_reset_cause;
  end

  assign register_side_blocked = register_reset_cause | register_side_reset;

  // Acknowledge toggle from the core side
  logic acknowledge_toggle;
  logic acknowledge_sync;

  sync_2ff #(.WIDTH(1)) acknowledge_synchronizer (
    .clk      (clk_reg),
    .reset    (register_side_blocked),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Request handshake
  logic        request_toggle;
  logic        request_busy;
  logic        request_start;
  logic        request_finish;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] response_data;

  assign request_start  = reg_req & ~request_busy & ~reg_ack & ~register_side_blocked;
  assign request_finish = request_busy & (acknowledge_sync == request_toggle);

  // The toggle clears one cycle after the reset flag that goes to the core
  // side, so the core side is blocked before it can see the toggle move.
  always_ff @(posedge clk_reg) begin
    if (register_side_reset) begin
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (register_side_blocked) begin
      request_busy <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      if (request_start) begin
        request_busy <= 1'b1;
      end else if (request_finish) begin
        request_busy <= 1'b0;
      end

      reg_ack   <= request_finish;
      reg_rdata <= request_finish ? response_data : 32'd0;
    end
  end

  // Held while the toggle crosses
  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ===========================================================================
  // Core side, clk_core
  // ===========================================================================

  logic core_in_reset;
  logic register_side_reset_core;
  logic crossing_reset_core;
  logic core_blocked;

  assign core_in_reset = ~core_reset_n_sync;

  sync_2ff #(.WIDTH(1)) register_side_reset_synchronizer (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (register_side_reset),
    .data_out (register_side_reset_core)
  );

  assign crossing_reset_core = ~register_reset_copy_n | register_side_reset_core;

  // A short reset can end here before the register side has reported it, and
  // that side may still show the old toggle. Stay blocked long enough for the
  // report to arrive, which takes at most three clk_reg and three clk_core
  // cycles, about 15 ns.
  localparam logic [4:0] SETTLE_CYCLES = 5'd24;

  logic [4:0] settle_count;

  always_ff @(posedge clk_core) begin
    if (core_in_reset | ~register_reset_copy_n) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign core_blocked = core_in_reset | crossing_reset_core | (settle_count != 5'd0);

  // Request toggle from the register side
  logic request_sync;
  logic request_seen;
  logic request_new;
  logic regs_waiting;
  logic reply_wanted;

  sync_2ff #(.WIDTH(1)) request_synchronizer (
    .clk      (clk_core),
    .reset    (crossing_reset_core),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign request_new = ~core_blocked & (request_sync != request_seen) & ~regs_waiting;

  // Toggles
  always_ff @(posedge clk_core) begin
    if (crossing_reset_core) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (request_new) begin
        request_seen <= request_sync;
      end

      if (access_done & reply_wanted & ~core_in_reset) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // An access abandoned by a register reset still occupies the register file
  // until it completes, for example while a flush drains.
  always_ff @(posedge clk_core) begin
    if (core_in_reset) begin
      regs_waiting <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (request_new) begin
        regs_waiting <= 1'b1;
      end else if (access_done) begin
        regs_waiting <= 1'b0;
      end

      access_valid <= request_new;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_in_reset | crossing_reset_core) begin
      reply_wanted <= 1'b0;
    end else if (request_new) begin
      reply_wanted <= 1'b1;
    end else if (access_done) begin
      reply_wanted <= 1'b0;
    end
  end

  // Access fields and reply, held while the toggles cross
  always_ff @(posedge clk_core) begin
    if (request_new) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end

    if (access_done & reply_wanted) begin
      response_data <= access_rdata;
    end
  end

endmodule
