// =============================================================================
// temuco_dmm.sv     Temuco-DMM displacement micromesh decompressor
// =============================================================================

module temuco_dmm
  import dmm_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [543:0] hit_data,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [303:0] tri_data,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [63:0]  l1_req_data,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [255:0] l1_rsp_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  if (NUM_LANES < 1 || NUM_LANES > 3) begin : g_lane_count_check
    $error("NUM_LANES must be 1, 2 or 3");
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic reg_reset_n;
  logic reset;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  assign reset = ~core_reset_n;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        enable;
  logic        probe_disable;
  logic        intake_halt;
  logic        flush_request;
  logic        flush_done;
  logic        busy;
  logic        scrub_active;
  logic [6:0]  contexts_in_use;
  logic        error_stray_beat;
  logic        error_malformed;
  logic        event_hit;
  logic        event_triangle;
  logic        event_miss;
  logic        event_probe_hit;
  logic        event_probe_miss;

  dmm_reg_cdc u_reg_cdc (
    .clk_reg           (clk_reg),
    .reg_reset_n_sync  (reg_reset_n),
    .clk_core          (clk_core),
    .core_reset_n_sync (core_reset_n),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  dmm_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk              (clk_core),
    .reset            (reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .enable           (enable),
    .probe_disable    (probe_disable),
    .intake_halt      (intake_halt),
    .flush_request    (flush_request),
    .flush_done       (flush_done),
    .busy             (busy),
    .scrub_active     (scrub_active),
    .contexts_in_use  (contexts_in_use),
    .error_stray_beat (error_stray_beat),
    .error_malformed  (error_malformed),
    .event_hit        (event_hit),
    .event_triangle   (event_triangle),
    .event_miss       (event_miss),
    .event_probe_hit  (event_probe_hit),
    .event_probe_miss (event_probe_miss)
  );

  // ===========================================================================
  // Intake
  // ===========================================================================

  logic                     init_done;
  logic                     lookup_present;
  logic                     lookup_valid;
  logic [5:0]               lookup_context;
  logic [ADDRESS_WIDTH-1:0] lookup_address;
  logic                     lookup_size;
  logic [9:0]               lookup_index;
  logic [1:0]               lookup_format;
  logic [5:0]               lookup_origin_i;
  logic [5:0]               lookup_origin_j;
  logic                     lookup_upright;
  logic                     malformed_valid;
  logic                     malformed_ready;
  logic [15:0]              malformed_tag;
  logic                     context_read_valid;
  logic [5:0]               context_read_address;
  logic [CONTEXT_WIDTH-1:0] context_read_data;
  logic                     context_release_valid;
  logic [5:0]               context_release_index;
  logic                     intake_busy;

  dmm_intake u_intake (
    .clk                   (clk_core),
    .reset                 (reset),
    .scan_en               (scan_en),
    .enable                (enable),
    .halt                  (intake_halt),
    .init_done             (init_done),
    .hit_valid             (hit_valid),
    .hit_ready             (hit_ready),
    .hit_data              (hit_data),
    .lookup_present        (lookup_present),
    .lookup_valid          (lookup_valid),
    .lookup_context        (lookup_context),
    .lookup_address        (lookup_address),
    .lookup_size           (lookup_size),
    .lookup_index          (lookup_index),
    .lookup_format         (lookup_format),
    .lookup_origin_i       (lookup_origin_i),
    .lookup_origin_j       (lookup_origin_j),
    .lookup_upright        (lookup_upright),
    .malformed_valid       (malformed_valid),
    .malformed_ready       (malformed_ready),
    .malformed_tag         (malformed_tag),
    .context_read_valid    (context_read_valid),
    .context_read_address  (context_read_address),
    .context_read_data     (context_read_data),
    .context_release_valid (context_release_valid),
    .context_release_index (context_release_index),
    .contexts_in_use       (contexts_in_use),
    .busy                  (intake_busy),
    .error_malformed       (error_malformed),
    .event_hit             (event_hit)
  );

  // ===========================================================================
  // Block fetch
  // ===========================================================================

  logic                         resident_valid;
  logic [5:0]                   resident_context;
  logic [4:0]                   resident_slot;
  logic [9:0]                   resident_index;
  logic [1:0]                   resident_format;
  logic [5:0]                   resident_origin_i;
  logic [5:0]                   resident_origin_j;
  logic                         resident_upright;
  logic [29:0]                  resident_offsets;
  logic [5:0]                   resident_classes;
  logic                         wake_valid;
  logic [5:0]                   wake_context;
  logic [5:0]                   table_context;
  logic [4:0]                   table_slot;
  logic [9:0]                   table_index;
  logic [1:0]                   table_format;
  logic [SLOTS*EPOCH_WIDTH-1:0] slot_epochs;
  logic                         wrap_valid;
  logic [4:0]                   wrap_slot;
  logic [NUM_LANES-1:0]         unpin_valid;
  logic [NUM_LANES*5-1:0]       unpin_slot;
  logic [NUM_LANES*2-1:0]       read_valid;
  logic [NUM_LANES*2-1:0]       read_urgent;
  logic [NUM_LANES*2-1:0]       read_bound;
  logic [NUM_LANES*6-1:0]       read_row;
  logic [NUM_LANES*5-1:0]       read_slot;
  logic [NUM_LANES*12-1:0]      read_epoch;
  logic [NUM_LANES*2-1:0]       read_grant;
  logic [NUM_LANES-1:0]         dispatch_valid;
  logic [1:0]                   buffer_valid;
  logic [9:0]                   buffer_slot;
  logic [2*EPOCH_WIDTH-1:0]     buffer_epoch;
  logic [7:0]                   buffer_word;
  logic [127:0]                 buffer_data;
  logic                         fetch_busy;

  dmm_block_fetch #(
    .NUM_LANES (NUM_LANES)
  ) u_block_fetch (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .flush             (flush_request),
    .flush_done        (flush_done),
    .lookup_present    (lookup_present),
    .lookup_valid      (lookup_valid),
    .lookup_context    (lookup_context),
    .lookup_address    (lookup_address),
    .lookup_size       (lookup_size),
    .lookup_index      (lookup_index),
    .lookup_format     (lookup_format),
    .lookup_origin_i   (lookup_origin_i),
    .lookup_origin_j   (lookup_origin_j),
    .lookup_upright    (lookup_upright),
    .resident_valid    (resident_valid),
    .resident_context  (resident_context),
    .resident_slot     (resident_slot),
    .resident_index    (resident_index),
    .resident_format   (resident_format),
    .resident_origin_i (resident_origin_i),
    .resident_origin_j (resident_origin_j),
    .resident_upright  (resident_upright),
    .resident_offsets  (resident_offsets),
    .resident_classes  (resident_classes),
    .wake_valid        (wake_valid),
    .wake_context      (wake_context),
    .table_context     (table_context),
    .table_slot        (table_slot),
    .table_index       (table_index),
    .table_format      (table_format),
    .slot_epochs       (slot_epochs),
    .wrap_valid        (wrap_valid),
    .wrap_slot         (wrap_slot),
    .lane_start        (dispatch_valid),
    .unpin_valid       (unpin_valid),
    .unpin_slot        (unpin_slot),
    .read_valid        (read_valid),
    .read_urgent       (read_urgent),
    .read_bound        (read_bound),
    .read_row          (read_row),
    .read_slot         (read_slot),
    .read_epoch        (read_epoch),
    .read_grant        (read_grant),
    .buffer_valid      (buffer_valid),
    .buffer_slot       (buffer_slot),
    .buffer_epoch      (buffer_epoch),
    .buffer_word       (buffer_word),
    .buffer_data       (buffer_data),
    .l1_req_valid      (l1_req_valid),
    .l1_req_ready      (l1_req_ready),
    .l1_req_data       (l1_req_data),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_ready      (l1_rsp_ready),
    .l1_rsp_data       (l1_rsp_data),
    .busy              (fetch_busy),
    .error_stray_beat  (error_stray_beat),
    .event_miss        (event_miss)
  );

  // ===========================================================================
  // Dispatch and ancestor cache
  // ===========================================================================

  logic                    probe_valid;
  logic                    probe_ready;
  logic [4:0]              probe_slot;
  logic [EPOCH_WIDTH-1:0]  probe_epoch;
  logic [2:0]              probe_level;
  logic [7:0]              probe_subtriangle;
  logic                    probe_result_valid;
  logic                    probe_hit;
  logic [32:0]             probe_data;
  logic [NUM_LANES-1:0]    lane_idle;
  logic [NUM_LANES-1:0]    lane_copy_valid;
  logic [NUM_LANES*5-1:0]  lane_copy_slot;
  logic [NUM_LANES*12-1:0] lane_copy_epoch;
  logic [5:0]              dispatch_context;
  logic [4:0]              dispatch_slot;
  logic [EPOCH_WIDTH-1:0]  dispatch_epoch;
  logic [9:0]              dispatch_index;
  logic [1:0]              dispatch_format;
  logic [29:0]             dispatch_offsets;
  logic [5:0]              dispatch_classes;
  logic                    dispatch_probe_known;
  logic                    dispatch_probe_hit;
  logic [32:0]             dispatch_probe_data;
  logic                    dispatch_bound;
  logic [NUM_LANES-1:0]    context_request;
  logic [NUM_LANES*6-1:0]  context_index;
  logic [NUM_LANES-1:0]    context_grant;
  logic [NUM_LANES-1:0]    fill_valid;
  logic [NUM_LANES-1:0]    fill_ready;
  logic [NUM_LANES*5-1:0]  fill_slot;
  logic [NUM_LANES*12-1:0] fill_epoch;
  logic [NUM_LANES*3-1:0]  fill_level;
  logic [NUM_LANES*8-1:0]  fill_subtriangle;
  logic [NUM_LANES*34-1:0] fill_data;
  logic                    dispatch_busy;

  dmm_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk                   (clk_core),
    .reset                 (reset),
    .scan_en               (scan_en),
    .resident_valid        (resident_valid),
    .resident_context      (resident_context),
    .resident_slot         (resident_slot),
    .resident_index        (resident_index),
    .resident_format       (resident_format),
    .resident_origin_i     (resident_origin_i),
    .resident_origin_j     (resident_origin_j),
    .resident_upright      (resident_upright),
    .resident_offsets      (resident_offsets),
    .resident_classes      (resident_classes),
    .wake_valid            (wake_valid),
    .wake_context          (wake_context),
    .table_context         (table_context),
    .table_slot            (table_slot),
    .table_index           (table_index),
    .table_format          (table_format),
    .slot_epochs           (slot_epochs),
    .probe_valid           (probe_valid),
    .probe_ready           (probe_ready),
    .probe_slot            (probe_slot),
    .probe_epoch           (probe_epoch),
    .probe_level           (probe_level),
    .probe_subtriangle     (probe_subtriangle),
    .probe_result_valid    (probe_result_valid),
    .probe_hit             (probe_hit),
    .probe_data            (probe_data),
    .lane_idle             (lane_idle),
    .lane_copy_valid       (lane_copy_valid),
    .lane_copy_slot        (lane_copy_slot),
    .lane_copy_epoch       (lane_copy_epoch),
    .dispatch_valid        (dispatch_valid),
    .dispatch_context      (dispatch_context),
    .dispatch_slot         (dispatch_slot),
    .dispatch_epoch        (dispatch_epoch),
    .dispatch_index        (dispatch_index),
    .dispatch_format       (dispatch_format),
    .dispatch_offsets      (dispatch_offsets),
    .dispatch_classes      (dispatch_classes),
    .dispatch_probe_known  (dispatch_probe_known),
    .dispatch_probe_hit    (dispatch_probe_hit),
    .dispatch_probe_data   (dispatch_probe_data),
    .dispatch_bound        (dispatch_bound),
    .context_request       (context_request),
    .context_index         (context_index),
    .context_grant         (context_grant),
    .context_read_valid    (context_read_valid),
    .context_read_address  (context_read_address),
    .context_release_valid (context_release_valid),
    .context_release_index (context_release_index),
    .busy                  (dispatch_busy)
  );

  dmm_ancestor_cache #(
    .NUM_LANES (NUM_LANES)
  ) u_ancestor_cache (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .flush              (flush_request),
    .wrap_valid         (wrap_valid),
    .slot_epochs        (slot_epochs),
    .probe_disable      (probe_disable),
    .probe_valid        (probe_valid),
    .probe_ready        (probe_ready),
    .probe_slot         (probe_slot),
    .probe_epoch        (probe_epoch),
    .probe_level        (probe_level),
    .probe_subtriangle  (probe_subtriangle),
    .probe_result_valid (probe_result_valid),
    .probe_hit          (probe_hit),
    .probe_data         (probe_data),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_slot          (fill_slot),
    .fill_epoch         (fill_epoch),
    .fill_level         (fill_level),
    .fill_subtriangle   (fill_subtriangle),
    .fill_data          (fill_data),
    .scrub_active       (scrub_active),
    .init_done          (init_done),
    .event_probe_hit    (event_probe_hit),
    .event_probe_miss   (event_probe_miss)
  );

  // ===========================================================================
  // Lanes and interpolators
  // ===========================================================================

  logic [NUM_LANES-1:0]                lane_busy;
  logic [NUM_LANES-1:0]                interpolator_busy;
  logic [NUM_LANES-1:0]                output_valid;
  logic [NUM_LANES-1:0]                output_ready;
  logic [NUM_LANES*TRIANGLE_WIDTH-1:0] output_data;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic                       interp_valid;
    logic                       interp_ready;
    logic [15:0]                interp_tag;
    logic [2:0]                 interp_level;
    logic [17:0]                interp_coord_i;
    logic [17:0]                interp_coord_j;
    logic [32:0]                interp_displacement;
    logic [ATTRIBUTE_WIDTH-1:0] interp_attributes;

    dmm_decode_lane u_decode_lane (
      .clk                  (clk_core),
      .reset                (reset),
      .scan_en              (scan_en),
      .dispatch_valid       (dispatch_valid[lane]),
      .dispatch_context     (dispatch_context),
      .dispatch_slot        (dispatch_slot),
      .dispatch_epoch       (dispatch_epoch),
      .dispatch_index       (dispatch_index),
      .dispatch_format      (dispatch_format),
      .dispatch_offsets     (dispatch_offsets),
      .dispatch_classes     (dispatch_classes),
      .dispatch_probe_known (dispatch_probe_known),
      .dispatch_probe_hit   (dispatch_probe_hit),
      .dispatch_probe_data  (dispatch_probe_data),
      .dispatch_bound       (dispatch_bound),
      .idle                 (lane_idle[lane]),
      .copy_valid           (lane_copy_valid[lane]),
      .copy_slot            (lane_copy_slot[lane*5 +: 5]),
      .copy_epoch           (lane_copy_epoch[lane*12 +: 12]),
      .probe_result_valid   (probe_result_valid),
      .probe_hit            (probe_hit),
      .probe_data           (probe_data),
      .wrap_valid           (wrap_valid),
      .wrap_slot            (wrap_slot),
      .read_valid           (read_valid[lane*2 +: 2]),
      .read_urgent          (read_urgent[lane*2 +: 2]),
      .read_bound           (read_bound[lane*2 +: 2]),
      .read_row             (read_row[lane*6 +: 6]),
      .read_slot            (read_slot[lane*5 +: 5]),
      .read_epoch           (read_epoch[lane*12 +: 12]),
      .read_grant           (read_grant[lane*2 +: 2]),
      .buffer_valid         (buffer_valid),
      .buffer_slot          (buffer_slot),
      .buffer_epoch         (buffer_epoch),
      .buffer_word          (buffer_word),
      .buffer_data          (buffer_data),
      .unpin_valid          (unpin_valid[lane]),
      .unpin_slot           (unpin_slot[lane*5 +: 5]),
      .context_request      (context_request[lane]),
      .context_index        (context_index[lane*6 +: 6]),
      .context_grant        (context_grant[lane]),
      .context_data         (context_read_data),
      .fill_valid           (fill_valid[lane]),
      .fill_ready           (fill_ready[lane]),
      .fill_slot            (fill_slot[lane*5 +: 5]),
      .fill_epoch           (fill_epoch[lane*12 +: 12]),
      .fill_level           (fill_level[lane*3 +: 3]),
      .fill_subtriangle     (fill_subtriangle[lane*8 +: 8]),
      .fill_data            (fill_data[lane*34 +: 34]),
      .interp_valid         (interp_valid),
      .interp_ready         (interp_ready),
      .interp_tag           (interp_tag),
      .interp_level         (interp_level),
      .interp_coord_i       (interp_coord_i),
      .interp_coord_j       (interp_coord_j),
      .interp_displacement  (interp_displacement),
      .interp_attributes    (interp_attributes),
      .busy                 (lane_busy[lane])
    );

    dmm_interpolator u_interpolator (
      .clk             (clk_core),
      .reset           (reset),
      .scan_en         (scan_en),
      .in_valid        (interp_valid),
      .in_ready        (interp_ready),
      .in_tag          (interp_tag),
      .in_level        (interp_level),
      .in_coord_i      (interp_coord_i),
      .in_coord_j      (interp_coord_j),
      .in_displacement (interp_displacement),
      .in_attributes   (interp_attributes),
      .out_valid       (output_valid[lane]),
      .out_ready       (output_ready[lane]),
      .out_data        (output_data[lane*TRIANGLE_WIDTH +: TRIANGLE_WIDTH]),
      .busy            (interpolator_busy[lane])
    );
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  logic output_busy;

  dmm_output #(
    .NUM_LANES (NUM_LANES)
  ) u_output (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_valid      (output_valid),
    .lane_ready      (output_ready),
    .lane_data       (output_data),
    .malformed_valid (malformed_valid),
    .malformed_ready (malformed_ready),
    .malformed_tag   (malformed_tag),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .busy            (output_busy),
    .event_triangle  (event_triangle)
  );

  assign busy = intake_busy | fetch_busy | dispatch_busy | (lane_busy != '0)
              | (interpolator_busy != '0) | output_busy | (contexts_in_use != 7'd0);

endmodule
