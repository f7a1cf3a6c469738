// =============================================================================
// dmm_ancestor_cache.sv     Ancestor cache, probe, fill and scrub
// =============================================================================

module dmm_ancestor_cache
  import dmm_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         flush,
  input  logic                         wrap_valid,
  input  logic [SLOTS*EPOCH_WIDTH-1:0] slot_epochs,

  input  logic                         probe_disable,
  input  logic                         probe_valid,
  output logic                         probe_ready,
  input  logic [4:0]                   probe_slot,
  input  logic [EPOCH_WIDTH-1:0]       probe_epoch,
  input  logic [2:0]                   probe_level,
  input  logic [7:0]                   probe_subtriangle,

  output logic                         probe_result_valid,
  output logic                         probe_hit,
  output logic [32:0]                  probe_data,

  input  logic [NUM_LANES-1:0]         fill_valid,
  output logic [NUM_LANES-1:0]         fill_ready,
  input  logic [NUM_LANES*5-1:0]       fill_slot,
  input  logic [NUM_LANES*12-1:0]      fill_epoch,
  input  logic [NUM_LANES*3-1:0]       fill_level,
  input  logic [NUM_LANES*8-1:0]       fill_subtriangle,
  input  logic [NUM_LANES*34-1:0]      fill_data,

  output logic                         scrub_active,
  output logic                         init_done,
  output logic                         event_probe_hit,
  output logic                         event_probe_miss
);

  // Tag word of one way: valid, slot, epoch, level, sub-triangle, and in way
  // 0 only the set's next victim
  localparam int KEY_WIDTH = 28;

  // ===========================================================================
  // Scrub
  // ===========================================================================

  logic [7:0] scrub_address;

  // Nothing is cached before the reset's scrub ends, so a flush or wrap in
  // it leaves the scrub running rather than restarting it
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_active  <= 1'b1;
      scrub_address <= '0;
      init_done     <= 1'b0;
    end else if ((flush | wrap_valid) & init_done) begin
      scrub_active  <= 1'b1;
      scrub_address <= '0;
    end else if (scrub_active) begin
      scrub_address <= scrub_address + 8'd1;
      if (scrub_address == 8'd255) begin
        scrub_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Probe issue
  // ===========================================================================

  // A probe always takes the macros; a fill in flight waits for a cycle
  // without one, so the parent-hit path never loses a cycle to a fill
  logic                 write_pending;
  logic                 data_pending;
  logic                 probe_fire;
  logic                 probe_read;
  logic [7:0]           probe_set;
  logic [KEY_WIDTH-1:0] probe_key;

  assign probe_ready = 1'b1;
  assign probe_fire  = probe_valid;
  assign probe_read  = probe_fire & ~scrub_active;
  assign probe_set   = probe_subtriangle ^ {probe_slot, 3'd0};
  assign probe_key   = {probe_subtriangle, probe_level, probe_epoch, probe_slot};

  // ===========================================================================
  // Fill grant and reread
  // ===========================================================================

  // One fill is in flight at a time. It is granted in a cycle without a
  // probe and dropped during a scrub, and a fill whose epoch is no longer
  // the slot's is dropped at its grant.
  logic [NUM_LANES-1:0] fill_grant;
  logic                 fill_reread;
  logic [KEY_WIDTH-1:0] grant_key;
  logic [33:0]          grant_data;
  logic [7:0]           grant_set;

  always_comb begin
    fill_grant = '0;
    grant_key  = '0;
    grant_data = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (fill_valid[lane]) begin
        fill_grant = NUM_LANES'(1) << lane;
        grant_key  = {fill_subtriangle[lane*8 +: 8], fill_level[lane*3 +: 3], fill_epoch[lane*12 +: 12], fill_slot[lane*5 +: 5]};
        grant_data = fill_data[lane*34 +: 34];
      end
    end
    if (write_pending | data_pending | probe_valid) begin
      fill_grant = '0;
    end
  end

  logic grant_stale;

  assign grant_set   = grant_key[27:20] ^ {grant_key[4:0], 3'd0};
  assign grant_stale = grant_key[16:5] != slot_epochs[grant_key[4:0]*EPOCH_WIDTH +: EPOCH_WIDTH];
  assign fill_reread = (fill_grant != '0) & ~scrub_active;
  assign fill_ready  = scrub_active ? fill_valid : fill_grant;

  logic [KEY_WIDTH-1:0] write_key;
  logic [33:0]          write_data;
  logic [7:0]           write_set;
  logic                 write_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fill_reread;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_reread) begin
      write_key   <= grant_key;
      write_data  <= grant_data;
      write_set   <= grant_set;
      write_stale <= grant_stale;
    end
  end

  // ===========================================================================
  // Tag and data macros
  // ===========================================================================

  logic [63:0] tag_read  [2];
  logic [63:0] tag_write [2];
  logic [33:0] data_read [4];
  logic        write_commit;
  logic [1:0]  victim_way;
  logic [1:0]  data_way;
  logic        update_write;
  logic        tag_enable;
  logic        tag_write_enable;
  logic [7:0]  tag_address;
  logic [7:0]  fill_address;

  assign update_write     = data_pending & ~probe_valid & ~scrub_active;
  assign tag_enable       = scrub_active | probe_read | fill_reread | update_write;
  assign tag_write_enable = scrub_active | update_write;
  assign fill_address     = data_pending ? write_set : grant_set;

  always_comb begin
    if (scrub_active) begin
      tag_address = scrub_address;
    end else if (probe_valid) begin
      tag_address = probe_set;
    end else begin
      tag_address = fill_address;
    end
  end

  sram_256x64 u_tag_0 (
    .clk          (clk),
    .clock_enable (tag_enable),
    .test_enable  (scan_en),
    .enable       (tag_enable),
    .write        (tag_write_enable),
    .address      (tag_address),
    .write_data   (scrub_active ? 64'd0 : tag_write[0]),
    .read_data    (tag_read[0])
  );

  sram_256x64 u_tag_1 (
    .clk          (clk),
    .clock_enable (tag_enable),
    .test_enable  (scan_en),
    .enable       (tag_enable),
    .write        (tag_write_enable),
    .address      (tag_address),
    .write_data   (scrub_active ? 64'd0 : tag_write[1]),
    .read_data    (tag_read[1])
  );

  for (genvar way = 0; way < 4; way++) begin : g_data
    logic data_write;
    logic data_enable;

    assign data_write  = update_write & (data_way == 2'(way));
    assign data_enable = probe_read | data_write;

    sram_256x34 u_data (
      .clk          (clk),
      .clock_enable (data_enable),
      .test_enable  (scan_en),
      .enable       (data_enable),
      .write        (data_write),
      .address      (probe_valid ? probe_set : write_set),
      .write_data   (write_data),
      .read_data    (data_read[way])
    );
  end

  // ===========================================================================
  // Fill write
  // ===========================================================================

  // The tag words read in the cycle before are the only source of the
  // other ways, so two fills of one set in a row cannot lose an entry.
  // Nothing else writes the set until the update is written or dropped.
  logic [31:0] way_word [4];
  logic [3:0]  fill_present;
  logic [31:0] way_new  [4];

  assign way_word[0]   = tag_read[0][31:0];
  assign way_word[1]   = tag_read[0][63:32];
  assign way_word[2]   = tag_read[1][31:0];
  assign way_word[3]   = tag_read[1][63:32];
  assign victim_way    = way_word[0][30:29];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_present[way] = way_word[way][0] & (way_word[way][28:1] == write_key);
      way_new[way]      = (victim_way == 2'(way)) ? {3'd0, write_key, 1'b1} : {3'd0, way_word[way][28:0]};
    end
    way_new[0][30:29] = victim_way + 2'd1;
  end

  assign write_commit = write_pending & ~scrub_active & ~write_stale & (fill_present == 4'd0);

  // Tag words and data word are written together, so a probe sees the
  // entry whole or not at all
  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= write_commit | (data_pending & ~update_write & ~scrub_active);
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit) begin
      tag_write[0] <= {way_new[1], way_new[0]};
      tag_write[1] <= {way_new[3], way_new[2]};
      data_way     <= victim_way;
    end
  end

  // ===========================================================================
  // Probe compare
  // ===========================================================================

  logic                 compare_valid;
  logic                 compare_read;
  logic                 compare_forward;
  logic                 forward_armed;
  logic [KEY_WIDTH-1:0] compare_key;
  logic [3:0]           compare_match;
  logic                 compare_hit;
  logic [32:0]          compare_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_read  <= 1'b0;
    end else begin
      compare_valid <= probe_fire;
      compare_read  <= probe_read & ~probe_disable;
    end
  end

  // A probe of the key that the fill in flight is writing takes the fill's
  // data, as it would have found it had it waited for the write. The fill's
  // key and data hold until the next grant, which comes after the compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_armed <= 1'b0;
    end else begin
      forward_armed <= probe_read & ~probe_disable & (write_pending | data_pending) & ~write_stale;
    end
  end

  assign compare_forward = forward_armed & (compare_key == write_key);

  always_ff @(posedge clk) begin
    if (probe_fire) begin
      compare_key <= probe_key;
    end
  end

  always_comb begin
    compare_data = {33{compare_forward}} & write_data[32:0];
    for (int way = 0; way < 4; way++) begin
      compare_match[way] = compare_read & way_word[way][0] & (way_word[way][28:1] == compare_key);
      compare_data       = compare_data | ({33{compare_match[way]}} & data_read[way][32:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_result_valid <= 1'b0;
      probe_hit          <= 1'b0;
      event_probe_hit    <= 1'b0;
      event_probe_miss   <= 1'b0;
    end else begin
      probe_result_valid <= compare_valid;
      probe_hit          <= compare_hit;
      event_probe_hit    <= compare_valid & compare_hit;
      event_probe_miss   <= compare_valid & ~compare_hit;
    end
  end

  assign compare_hit = compare_forward | (compare_match != 4'd0);

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      probe_data <= compare_data;
    end
  end

endmodule
