// =============================================================================
// dmm_dispatch.sv     Ready queue, cache probe and lane choice
// =============================================================================

module dmm_dispatch
  import dmm_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         resident_valid,
  input  logic [5:0]                   resident_context,
  input  logic [4:0]                   resident_slot,
  input  logic [9:0]                   resident_index,
  input  logic [1:0]                   resident_format,
  input  logic [5:0]                   resident_origin_i,
  input  logic [5:0]                   resident_origin_j,
  input  logic                         resident_upright,
  input  logic [29:0]                  resident_offsets,
  input  logic [5:0]                   resident_classes,

  input  logic                         wake_valid,
  input  logic [5:0]                   wake_context,

  output logic [5:0]                   table_context,
  input  logic [4:0]                   table_slot,
  input  logic [9:0]                   table_index,
  input  logic [1:0]                   table_format,

  input  logic [SLOTS*EPOCH_WIDTH-1:0] slot_epochs,

  output logic                         probe_valid,
  input  logic                         probe_ready,
  output logic [4:0]                   probe_slot,
  output logic [EPOCH_WIDTH-1:0]       probe_epoch,
  output logic [2:0]                   probe_level,
  output logic [7:0]                   probe_subtriangle,

  input  logic                         probe_result_valid,
  input  logic                         probe_hit,
  input  logic [32:0]                  probe_data,

  input  logic [NUM_LANES-1:0]         lane_idle,
  input  logic [NUM_LANES-1:0]         lane_copy_valid,
  input  logic [NUM_LANES*5-1:0]       lane_copy_slot,
  input  logic [NUM_LANES*12-1:0]      lane_copy_epoch,

  output logic [NUM_LANES-1:0]         dispatch_valid,
  output logic [5:0]                   dispatch_context,
  output logic [4:0]                   dispatch_slot,
  output logic [EPOCH_WIDTH-1:0]       dispatch_epoch,
  output logic [9:0]                   dispatch_index,
  output logic [1:0]                   dispatch_format,
  output logic [29:0]                  dispatch_offsets,
  output logic [5:0]                   dispatch_classes,
  output logic                         dispatch_probe_known,
  output logic                         dispatch_probe_hit,
  output logic [32:0]                  dispatch_probe_data,
  output logic                         dispatch_bound,

  input  logic [NUM_LANES-1:0]         context_request,
  input  logic [NUM_LANES*6-1:0]       context_index,
  output logic [NUM_LANES-1:0]         context_grant,
  output logic                         context_read_valid,
  output logic [5:0]                   context_read_address,
  output logic                         context_release_valid,
  output logic [5:0]                   context_release_index,

  output logic                         busy
);

  // ===========================================================================
  // Ready queue
  // ===========================================================================

  // Holds every context at most once, so 64 entries never overflow
  logic [5:0] queue_context [CONTEXTS];
  logic       queue_resident [CONTEXTS];
  logic [5:0] queue_read;
  logic [5:0] queue_write;
  logic [6:0] queue_count;
  logic       queue_pop;
  logic       push_resident;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= queue_read + 6'(queue_pop);
      queue_write <= queue_write + 6'(push_resident) + 6'(wake_valid);
      queue_count <= queue_count + 7'(push_resident) + 7'(wake_valid) - 7'(queue_pop);
    end
  end

  logic [5:0] wake_position;

  assign wake_position = queue_write + 6'(push_resident);

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_queue
    logic       write_resident;
    logic       write_wake;
    logic       entry_clock;
    logic [5:0] entry_context;
    logic       entry_resident;

    assign write_resident = push_resident & (queue_write == 6'(entry));
    assign write_wake     = wake_valid & (wake_position == 6'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_resident | write_wake | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_context  <= write_resident ? resident_context : wake_context;
      entry_resident <= write_resident;
    end

    assign queue_context[entry]  = entry_context;
    assign queue_resident[entry] = entry_resident;
  end

  // ===========================================================================
  // Table read stage
  // ===========================================================================

  logic       table_valid;
  logic [5:0] table_stage_context;
  logic [4:0] table_stage_slot;
  logic [9:0] table_stage_index;
  logic [1:0] table_stage_format;
  logic       table_stage_resident;
  logic       table_move;

  assign table_context = queue_context[queue_read];
  assign queue_pop     = (queue_count != 7'd0) & (~table_valid | table_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else if (~table_valid | table_move) begin
      table_valid <= queue_count != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      table_stage_context  <= table_context;
      table_stage_resident <= queue_resident[queue_read];
      table_stage_slot    <= table_slot;
      table_stage_index   <= table_index;
      table_stage_format  <= table_format;
    end
  end

  // ===========================================================================
  // Origin stage
  // ===========================================================================

  logic [5:0] table_origin_i;
  logic [5:0] table_origin_j;
  logic       table_upright;

  dmm_path_origin u_origin (
    .index    (table_stage_index),
    .format   (table_stage_format),
    .depth    ((table_stage_format == 2'd3) ? 3'd4 : 3'd3),
    .origin_i (table_origin_i),
    .origin_j (table_origin_j),
    .upright  (table_upright)
  );

  logic       origin_valid;
  logic [5:0] origin_context;
  logic [4:0] origin_slot;
  logic [9:0] origin_index;
  logic [1:0] origin_format;
  logic       origin_resident;
  logic [5:0] origin_i;
  logic [5:0] origin_j;
  logic       origin_upright;
  logic       origin_move;
  logic       origin_free;

  assign origin_free = ~origin_valid | origin_move;
  assign table_move  = table_valid & origin_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      origin_valid <= 1'b0;
    end else if (origin_free) begin
      origin_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_move) begin
      origin_context <= table_stage_context;
      origin_slot    <= table_stage_slot;
      origin_index   <= table_stage_index;
      origin_format  <= table_stage_format;
      origin_resident <= table_stage_resident;
      origin_i       <= table_origin_i;
      origin_j       <= table_origin_j;
      origin_upright <= table_upright;
    end
  end

  logic [29:0] origin_offsets;

  dmm_path_fields u_fields (
    .index   (origin_index),
    .format  (origin_format),
    .depth   ((origin_format == 2'd3) ? 3'd4 : 3'd3),
    .offsets (origin_offsets)
  );

  // ===========================================================================
  // Probe stage
  // ===========================================================================

  // A resident token with no older resident waiting is the probe stage
  // itself in its first cycle, ahead of woken tokens, and is registered there
  // only if it cannot move on. A woken token passed over in the probe stage
  // goes first next time, so it waits for one resident token at most.
  // Only a token of the resident path reads its entry words in the bound
  // class, since a woken token is already past its bound.
  logic       probe_stage_valid;
  logic       probe_stage_passed;
  logic       probe_stage_resident;
  logic       probe_stage_bound;
  logic [6:0] resident_waiting;
  logic       resident_older;
  logic       resident_leaving;
  logic [5:0] probe_stage_context;
  logic [4:0] probe_stage_slot;
  logic [9:0] probe_stage_index;
  logic [1:0] probe_stage_format;
  logic [5:0] probe_stage_origin_i;
  logic [5:0] probe_stage_origin_j;
  logic       probe_stage_upright;
  logic [29:0] probe_stage_offsets;
  logic       head_free;
  logic       resident_pick;
  logic       resident_direct;
  logic       stage_resident;
  logic       stage_valid;
  logic       stage_bound;
  logic [5:0] stage_context;
  logic [4:0] stage_slot;
  logic [9:0] stage_index;
  logic [1:0] stage_format;
  logic [5:0] stage_origin_i;
  logic [5:0] stage_origin_j;
  logic       stage_upright;
  logic       stage_move;
  logic       resident_register;
  logic       head_valid;
  logic       head_dispatch;

  // The token select comes from registers only, since the probe fields
  // drive the cache macro addresses; the free head gates just the move
  assign resident_pick   = resident_valid & ~resident_older & ~(probe_stage_valid & probe_stage_passed);
  assign stage_resident  = resident_pick | ~probe_stage_valid;
  assign head_free       = (~head_valid | head_dispatch) & probe_ready;
  assign resident_direct = resident_pick & head_free;
  assign stage_valid     = probe_stage_valid | resident_direct;
  assign stage_bound     = stage_resident | probe_stage_bound;
  assign stage_context   = stage_resident ? resident_context  : probe_stage_context;
  assign stage_slot      = stage_resident ? resident_slot     : probe_stage_slot;
  assign stage_index     = stage_resident ? resident_index    : probe_stage_index;
  assign stage_format    = stage_resident ? resident_format   : probe_stage_format;
  assign stage_origin_i  = stage_resident ? resident_origin_i : probe_stage_origin_i;
  assign stage_origin_j  = stage_resident ? resident_origin_j : probe_stage_origin_j;
  assign stage_upright   = stage_resident ? resident_upright  : probe_stage_upright;

  logic probe_stage_move;
  logic probe_stage_free;

  assign stage_move        = stage_valid & head_free;
  assign probe_stage_move  = probe_stage_valid & head_free & ~resident_direct;
  assign probe_stage_free  = ~probe_stage_valid | probe_stage_move;
  assign resident_older    = resident_waiting != 7'd0;
  assign resident_leaving  = probe_stage_move & probe_stage_resident;
  assign resident_register = resident_valid & ~resident_direct & probe_stage_free & ~origin_valid
                           & (resident_waiting == 7'(resident_leaving));
  assign origin_move       = origin_valid & probe_stage_free;
  assign push_resident     = resident_valid & ~resident_direct & ~resident_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_stage_valid  <= 1'b0;
      probe_stage_passed <= 1'b0;
      resident_waiting   <= '0;
    end else begin
      probe_stage_valid  <= (probe_stage_valid & ~probe_stage_move) | origin_move | resident_register;
      probe_stage_passed <= probe_stage_valid & ~probe_stage_move & (probe_stage_passed | resident_direct);
      resident_waiting   <= resident_waiting + 7'(push_resident) + 7'(resident_register) - 7'(resident_leaving);
    end
  end

  always_ff @(posedge clk) begin
    if (origin_move) begin
      probe_stage_resident <= origin_resident;
      probe_stage_bound    <= 1'b0;
      probe_stage_context  <= origin_context;
      probe_stage_slot     <= origin_slot;
      probe_stage_index    <= origin_index;
      probe_stage_format   <= origin_format;
      probe_stage_origin_i <= origin_i;
      probe_stage_origin_j <= origin_j;
      probe_stage_upright  <= origin_upright;
      probe_stage_offsets  <= origin_offsets;
    end else if (resident_register) begin
      probe_stage_resident <= 1'b1;
      probe_stage_bound    <= 1'b1;
      probe_stage_context  <= resident_context;
      probe_stage_slot     <= resident_slot;
      probe_stage_index    <= resident_index;
      probe_stage_format   <= resident_format;
      probe_stage_origin_i <= resident_origin_i;
      probe_stage_origin_j <= resident_origin_j;
      probe_stage_upright  <= resident_upright;
      probe_stage_offsets  <= resident_offsets;
    end
  end

  // The parent sub-triangle is the micro-triangle index without its last
  // child code, one level up
  assign probe_valid       = stage_valid & (stage_format != 2'd1) & (~head_valid | head_dispatch);
  assign probe_slot        = stage_slot;
  assign probe_epoch       = slot_epochs[stage_slot*EPOCH_WIDTH +: EPOCH_WIDTH];
  assign probe_level       = (stage_format == 2'd3) ? 3'd4 : 3'd3;
  assign probe_subtriangle = stage_index[9:2];

  // A resident token brings its offsets and classes from the block fetch,
  // so the choice between it and the registered stage comes after the class
  // logic
  logic [29:0] stage_offsets;
  logic [5:0]  stage_classes;
  logic [5:0]  register_classes;
  logic [3:0]  register_width;

  dmm_path_classes u_register_classes (
    .format   (probe_stage_format),
    .level    ((probe_stage_format == 2'd1) ? 3'd3 : (probe_stage_format == 2'd2) ? 3'd4 : 3'd5),
    .origin_i (probe_stage_origin_i),
    .origin_j (probe_stage_origin_j),
    .upright  (probe_stage_upright),
    .classes  (register_classes),
    .width    (register_width)
  );

  assign stage_offsets = stage_resident ? resident_offsets : probe_stage_offsets;
  assign stage_classes = stage_resident ? resident_classes : register_classes;

  // ===========================================================================
  // Head stage
  // ===========================================================================

  // The probe result comes in the head's second cycle; a head sent in its
  // first cycle leaves the result to the lane, which takes it a cycle later.
  // The head keeps its slot's epoch from the probe stage, since the pin that
  // the hit holds stops the slot from being refilled.
  logic                   head_first;
  logic                   head_bound;
  logic [5:0]             head_context;
  logic [4:0]             head_slot;
  logic [EPOCH_WIDTH-1:0] head_epoch;
  logic [9:0]             head_index;
  logic [1:0]             head_format;
  logic [29:0]            head_offsets;
  logic [5:0]             head_classes;
  logic                   head_known;
  logic                   head_hit;
  logic [32:0]            head_data;
  logic                   head_result;

  assign head_result = head_valid & ~head_first & ~head_known & probe_result_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_known <= 1'b0;
    end else if (stage_move) begin
      head_valid <= 1'b1;
      head_first <= 1'b1;
      head_known <= stage_format == 2'd1;
    end else begin
      head_valid <= head_valid & ~head_dispatch;
      head_first <= 1'b0;
      head_known <= head_known | head_result;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      head_context <= stage_context;
      head_bound   <= stage_bound;
      head_slot    <= stage_slot;
      head_epoch   <= probe_epoch;
      head_index   <= stage_index;
      head_format  <= stage_format;
      head_offsets <= stage_offsets;
      head_classes <= stage_classes;
    end
    if (head_result) begin
      head_hit  <= probe_hit;
      head_data <= probe_data;
    end
  end

  // ===========================================================================
  // Lane choice
  // ===========================================================================

  logic [NUM_LANES-1:0] lane_affine;
  logic [NUM_LANES-1:0] lane_choice;

  // A free lane that already holds the block is taken first
  always_comb begin
    lane_choice = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_affine[lane] = lane_idle[lane] & lane_copy_valid[lane]
                        & (lane_copy_slot[lane*5 +: 5] == head_slot)
                        & (lane_copy_epoch[lane*12 +: 12] == head_epoch);
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        lane_choice = NUM_LANES'(1) << lane;
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_affine[lane]) begin
        lane_choice = NUM_LANES'(1) << lane;
      end
    end
  end

  assign head_dispatch        = head_valid & (lane_idle != '0);
  assign dispatch_valid       = head_valid ? lane_choice : '0;
  assign dispatch_bound       = head_bound;
  assign dispatch_context     = head_context;
  assign dispatch_slot        = head_slot;
  assign dispatch_epoch       = head_epoch;
  assign dispatch_index       = head_index;
  assign dispatch_format      = head_format;
  assign dispatch_offsets     = head_offsets;
  assign dispatch_classes     = head_classes;
  assign dispatch_probe_known = head_known | head_result;
  assign dispatch_probe_hit   = head_known ? head_hit : probe_hit;
  assign dispatch_probe_data  = head_known ? head_data : probe_data;

  // ===========================================================================
  // Context read
  // ===========================================================================

  always_comb begin
    context_grant        = '0;
    context_read_address = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (context_request[lane]) begin
        context_grant        = NUM_LANES'(1) << lane;
        context_read_address = context_index[lane*6 +: 6];
      end
    end
  end

  assign context_read_valid = context_request != '0;

  // A context is free once its attributes have left the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      context_release_valid <= 1'b0;
      context_release_index <= '0;
    end else begin
      context_release_valid <= context_read_valid;
      context_release_index <= context_read_address;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  assign busy = (queue_count != 7'd0) | table_valid | origin_valid | probe_stage_valid | head_valid;

endmodule
