// =============================================================================
// dmm_block_fetch.sv     Block tags, miss queue, L1 port and block buffer
// =============================================================================

module dmm_block_fetch
  import dmm_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           init_done,
  input  logic                           flush,
  output logic                           flush_done,

  input  logic                           lookup_present,
  input  logic                           lookup_valid,
  input  logic [5:0]                     lookup_context,
  input  logic [ADDRESS_WIDTH-1:0]       lookup_address,
  input  logic                           lookup_size,
  input  logic [9:0]                     lookup_index,
  input  logic [1:0]                     lookup_format,
  input  logic [5:0]                     lookup_origin_i,
  input  logic [5:0]                     lookup_origin_j,
  input  logic                           lookup_upright,

  output logic                           resident_valid,
  output logic [5:0]                     resident_context,
  output logic [4:0]                     resident_slot,
  output logic [9:0]                     resident_index,
  output logic [1:0]                     resident_format,
  output logic [5:0]                     resident_origin_i,
  output logic [5:0]                     resident_origin_j,
  output logic                           resident_upright,
  output logic [29:0]                    resident_offsets,
  output logic [5:0]                     resident_classes,

  output logic                           wake_valid,
  output logic [5:0]                     wake_context,

  input  logic [5:0]                     table_context,
  output logic [4:0]                     table_slot,
  output logic [9:0]                     table_index,
  output logic [1:0]                     table_format,

  output logic [SLOTS*EPOCH_WIDTH-1:0]   slot_epochs,
  output logic                           wrap_valid,
  output logic [4:0]                     wrap_slot,

  input  logic [NUM_LANES-1:0]           lane_start,

  input  logic [NUM_LANES-1:0]           unpin_valid,
  input  logic [NUM_LANES*5-1:0]         unpin_slot,

  input  logic [NUM_LANES*2-1:0]         read_valid,
  input  logic [NUM_LANES*2-1:0]         read_urgent,
  input  logic [NUM_LANES*2-1:0]         read_bound,
  input  logic [NUM_LANES*6-1:0]         read_row,
  input  logic [NUM_LANES*5-1:0]         read_slot,
  input  logic [NUM_LANES*12-1:0]        read_epoch,
  output logic [NUM_LANES*2-1:0]         read_grant,

  output logic [1:0]                     buffer_valid,
  output logic [9:0]                     buffer_slot,
  output logic [2*EPOCH_WIDTH-1:0]       buffer_epoch,
  output logic [7:0]                     buffer_word,
  output logic [127:0]                   buffer_data,

  output logic                           l1_req_valid,
  input  logic                           l1_req_ready,
  output logic [63:0]                    l1_req_data,
  input  logic                           l1_rsp_valid,
  output logic                           l1_rsp_ready,
  input  logic [255:0]                   l1_rsp_data,

  output logic                           busy,
  output logic                           error_stray_beat,
  output logic                           event_miss
);

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic [ADDRESS_WIDTH-1:0] tag_address [SLOTS];
  logic [SLOTS-1:0]         tag_size;
  logic [SLOTS-1:0]         tag_match;
  logic [SLOTS-1:0]         slot_filling;
  logic [6:0]               slot_pins   [SLOTS];
  logic [EPOCH_WIDTH-1:0]   slot_epoch  [SLOTS];
  logic [SLOTS-1:0]         slot_pinned;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_pinned[slot]                            = slot_pins[slot] != 7'd0;
      slot_epochs[slot*EPOCH_WIDTH +: EPOCH_WIDTH] = slot_epoch[slot];
    end
  end

  // ===========================================================================
  // Lookup token
  // ===========================================================================

  logic                     lookup_q_valid;
  logic                     lookup_q_retried;
  logic [5:0]               lookup_q_context;
  logic [ADDRESS_WIDTH-1:0] lookup_q_address;
  logic                     lookup_q_size;
  logic [9:0]               lookup_q_index;
  logic [1:0]               lookup_q_format;
  logic [5:0]               lookup_q_origin_i;
  logic [5:0]               lookup_q_origin_j;
  logic                     lookup_q_upright;
  logic [SLOTS-1:0]         lookup_q_match;
  logic                     lookup_q_current;

  // ===========================================================================
  // Retry queue
  // ===========================================================================

  // A miss without a free slot or miss-queue entry waits here for its next
  // lookup. Every context is held at most once, so 64 entries never overflow.
  logic [5:0]               retry_context [CONTEXTS];
  logic [ADDRESS_WIDTH-1:0] retry_address [CONTEXTS];
  logic                     retry_size    [CONTEXTS];
  logic [5:0]               retry_read;
  logic [5:0]               retry_write;
  logic [5:0]               retry_slot;
  logic [6:0]               retry_count;
  logic                     retry_push;
  logic                     retry_return;
  logic                     retry_head_valid;
  logic [5:0]               retry_head_context;
  logic [ADDRESS_WIDTH-1:0] retry_head_address;
  logic                     retry_head_size;
  logic                     retry_allowed;
  logic                     take_retry;

  // A retried lookup that fails again goes back in front, so the oldest
  // waiting miss stays first
  assign retry_slot = retry_return ? retry_read - 6'd1 : retry_write;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_retry
    logic entry_clock;

    clock_gate u_retry_gate (
      .clk         (clk),
      .enable      ((retry_push & (retry_slot == 6'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [5:0]               entry_context;
    logic [ADDRESS_WIDTH-1:0] entry_address;
    logic                     entry_size;

    always_ff @(posedge entry_clock) begin
      entry_context <= lookup_q_context;
      entry_address <= lookup_q_address;
      entry_size    <= lookup_q_size;
    end

    assign retry_context[entry] = entry_context;
    assign retry_address[entry] = entry_address;
    assign retry_size[entry]    = entry_size;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_read  <= '0;
      retry_write <= '0;
      retry_count <= '0;
    end else begin
      if (take_retry) begin
        retry_read <= retry_read + 6'd1;
      end else if (retry_return) begin
        retry_read <= retry_read - 6'd1;
      end
      if (retry_push && !retry_return) begin
        retry_write <= retry_write + 6'd1;
      end
      retry_count <= retry_count + 7'(retry_push) - 7'(take_retry);
    end
  end

  // The head register reads the entry a cycle ahead; it is stale in the
  // cycle after the head moves
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_head_valid <= 1'b0;
    end else begin
      retry_head_valid <= (retry_count != 7'd0) & ~take_retry & ~retry_return;
    end
  end

  always_ff @(posedge clk) begin
    retry_head_context <= retry_context[retry_read];
    retry_head_address <= retry_address[retry_read];
    retry_head_size    <= retry_size[retry_read];
  end

  // ===========================================================================
  // Tag compare
  // ===========================================================================

  // The compare runs a cycle ahead of the lookup, on the token that enters
  // it. A slot allocated by the lookup in that cycle is written later, so its
  // bit comes from a compare with the allocating address instead.
  logic                     tag_pending;
  logic [4:0]               tag_pending_slot;
  logic [ADDRESS_WIDTH-1:0] tag_pending_address;
  logic                     tag_pending_size;
  logic                     take_lookup;
  logic [ADDRESS_WIDTH-1:0] compare_address;
  logic                     compare_size;
  logic [SLOTS-1:0]         compare_match;
  logic                     compare_pending;
  logic                     compare_current;

  // The source follows registers alone. A hit in the intake goes first
  // unless every context is taken, when it cannot go anyway.
  assign take_lookup     = lookup_valid;
  assign take_retry      = ~lookup_present & retry_head_valid & retry_allowed;
  assign compare_address = lookup_present ? lookup_address : retry_head_address;
  assign compare_size    = lookup_present ? lookup_size    : retry_head_size;
  assign compare_pending = (tag_pending_address == compare_address) & (tag_pending_size == compare_size);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (tag_pending && tag_pending_slot == 5'(slot)) begin
        compare_match[slot] = compare_pending;
      end else begin
        compare_match[slot] = (tag_address[slot] == compare_address) & (tag_size[slot] == compare_size);
      end
    end
  end

  // ===========================================================================
  // Lookup register
  // ===========================================================================

  assign compare_current = (lookup_q_address == compare_address) & (lookup_q_size == compare_size);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q_valid <= 1'b0;
    end else begin
      lookup_q_valid <= take_lookup | take_retry;
    end
  end

  always_ff @(posedge clk) begin
    lookup_q_match   <= compare_match;
    lookup_q_current <= compare_current;
  end

  always_ff @(posedge clk) begin
    if (take_lookup | take_retry) begin
      lookup_q_retried <= ~take_lookup;
      lookup_q_context <= take_lookup ? lookup_context : retry_head_context;
      lookup_q_address <= compare_address;
      lookup_q_size    <= compare_size;
    end
  end

  // A retried token leaves its index and format in the context table
  always_ff @(posedge clk) begin
    if (take_lookup) begin
      lookup_q_index    <= lookup_index;
      lookup_q_format   <= lookup_format;
      lookup_q_origin_i <= lookup_origin_i;
      lookup_q_origin_j <= lookup_origin_j;
      lookup_q_upright  <= lookup_upright;
    end
  end

  // ===========================================================================
  // Lookup hit
  // ===========================================================================

  logic [SLOTS-1:0] hit_vector;
  logic             lookup_hit;
  logic [4:0]       hit_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (tag_pending && tag_pending_slot == 5'(slot)) begin
        hit_vector[slot] = tag_match[slot] & lookup_q_current;
      end else begin
        hit_vector[slot] = tag_match[slot] & lookup_q_match[slot];
      end
    end
  end

  // Tags are unique, so at most one bit is set and an OR tree encodes it
  always_comb begin
    hit_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_slot = hit_slot | ({5{hit_vector[slot]}} & 5'(slot));
    end
  end

  assign lookup_hit = |hit_vector;

  // ===========================================================================
  // Replacement
  // ===========================================================================

  // Two victims are chosen a cycle ahead, the lowest and the highest
  // replaceable slot, unused slots first. The lookup of that cycle can pin
  // or take only one of them, so the other stands in for it.
  // A lookup's pin is counted a cycle later, away from the tag compare, and
  // stands as a pin meanwhile
  logic [SLOTS-1:0] pin_pending;
  logic [SLOTS-1:0] replace_candidate;
  logic [SLOTS-1:0] replace_unused;
  logic [SLOTS-1:0] replace_pool;
  logic [4:0]       choice_low;
  logic [4:0]       choice_high;
  logic             choice_valid;
  logic [4:0]       victim_low;
  logic [4:0]       victim_high;
  logic             victim_low_valid;
  logic             victim_high_valid;
  logic             touched_valid;
  logic [4:0]       touched_slot;
  logic [4:0]       victim_slot;
  logic             victim_valid;

  assign replace_candidate = ~slot_pinned & ~pin_pending & ~slot_filling;
  assign replace_unused    = replace_candidate & ~tag_match;
  assign replace_pool      = (replace_unused != '0) ? replace_unused : replace_candidate;
  assign choice_valid      = replace_candidate != '0;

  always_comb begin
    choice_low  = '0;
    choice_high = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (replace_pool[slot]) begin
        choice_low = 5'(slot);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (replace_pool[slot]) begin
        choice_high = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_low_valid  <= 1'b0;
      victim_high_valid <= 1'b0;
      touched_valid     <= 1'b0;
    end else begin
      victim_low_valid  <= choice_valid;
      victim_high_valid <= choice_valid & (choice_high != choice_low);
      touched_valid     <= lookup_resident | lookup_park;
    end
  end

  always_ff @(posedge clk) begin
    victim_low   <= choice_low;
    victim_high  <= choice_high;
    touched_slot <= lookup_slot;
  end

  always_comb begin
    if (victim_low_valid && !(touched_valid && touched_slot == victim_low)) begin
      victim_valid = 1'b1;
      victim_slot  = victim_low;
    end else begin
      victim_valid = victim_high_valid & ~(touched_valid & (touched_slot == victim_high));
      victim_slot  = victim_high;
    end
  end

  // ===========================================================================
  // Miss queue
  // ===========================================================================

  logic [4:0]               miss_slot    [MISS_ENTRIES];
  logic [ADDRESS_WIDTH-1:0] miss_address [MISS_ENTRIES];
  logic                     miss_size    [MISS_ENTRIES];
  logic [2:0]               miss_issue;
  logic [2:0]               miss_tail;
  logic [3:0]               miss_count;
  logic [3:0]               miss_unissued;
  logic                     miss_full;

  assign miss_full     = miss_count == 4'(MISS_ENTRIES);
  assign retry_allowed = victim_valid & ~miss_full;

  // ===========================================================================
  // Lookup outcome
  // ===========================================================================

  logic             fill_end;
  logic [4:0]       fill_slot;
  logic [SLOTS-1:0] fill_end_vector;
  logic             lookup_allocate;
  logic             lookup_park;
  logic             lookup_resident;
  logic             retried_resident;
  logic [4:0]       lookup_slot;

  // A hit on a slot whose fill ends now is ready, because the wake-up of
  // this cycle does not yet see it parked. A new miss queues behind older
  // waiting misses even when a slot is free, so misses are fetched in turn.
  assign fill_end_vector  = fill_end ? (SLOTS'(1) << fill_slot) : '0;
  assign lookup_allocate  = lookup_q_valid & ~lookup_hit & retry_allowed & (lookup_q_retried | (retry_count == 7'd0));
  assign retry_push       = lookup_q_valid & ~lookup_hit & ~lookup_allocate;
  assign retry_return     = retry_push & lookup_q_retried;
  assign lookup_park      = (lookup_q_valid & ((hit_vector & slot_filling & ~fill_end_vector) != '0)) | lookup_allocate;
  assign lookup_resident  = lookup_q_valid & lookup_hit & ~lookup_park;
  assign retried_resident = lookup_resident & lookup_q_retried;
  assign lookup_slot      = lookup_hit ? hit_slot : victim_slot;

  // ===========================================================================
  // Path decode for the first dispatch
  // ===========================================================================

  // The offsets of a resident token are formed here, a cycle ahead of the
  // probe stage that takes them, which then has only its own to compute
  logic [29:0] lookup_offsets;
  logic [5:0]  lookup_classes;
  logic [3:0]  lookup_width;

  dmm_path_fields u_fields (
    .index   (lookup_q_index),
    .format  (lookup_q_format),
    .depth   ((lookup_q_format == 2'd3) ? 3'd4 : 3'd3),
    .offsets (lookup_offsets)
  );

  dmm_path_classes u_classes (
    .format   (lookup_q_format),
    .level    ((lookup_q_format == 2'd1) ? 3'd3 : (lookup_q_format == 2'd2) ? 3'd4 : 3'd5),
    .origin_i (lookup_q_origin_i),
    .origin_j (lookup_q_origin_j),
    .upright  (lookup_q_upright),
    .classes  (lookup_classes),
    .width    (lookup_width)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      resident_valid <= 1'b0;
    end else begin
      resident_valid <= lookup_resident & ~lookup_q_retried;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q_valid) begin
      resident_context  <= lookup_q_context;
      resident_slot     <= lookup_slot;
      resident_index    <= lookup_q_index;
      resident_format   <= lookup_q_format;
      resident_origin_i <= lookup_q_origin_i;
      resident_origin_j <= lookup_q_origin_j;
      resident_upright  <= lookup_q_upright;
      resident_offsets  <= lookup_offsets;
      resident_classes  <= lookup_classes;
    end
  end

  // ===========================================================================
  // Context table
  // ===========================================================================

  logic [4:0]          context_slot   [CONTEXTS];
  logic [9:0]          context_index  [CONTEXTS];
  logic [1:0]          context_format [CONTEXTS];
  logic [CONTEXTS-1:0] context_parked;
  logic [CONTEXTS-1:0] context_pending;
  logic [CONTEXTS-1:0] context_woken;
  logic                table_write;
  logic                table_first;

  // The slot is written at every lookup that attaches, index and format only
  // at the first lookup of a context, since a retried token carries neither
  assign table_write = lookup_resident | lookup_park;
  assign table_first = lookup_q_valid & ~lookup_q_retried;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_context
    logic slot_clock;
    logic first_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((table_write & lookup_q_context == 6'(entry)) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((table_first & lookup_q_context == 6'(entry)) | reset),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    logic [4:0] entry_slot;
    logic [9:0] entry_index;
    logic [1:0] entry_format;

    always_ff @(posedge slot_clock) begin
      entry_slot <= lookup_slot;
    end

    always_ff @(posedge first_clock) begin
      entry_index  <= lookup_q_index;
      entry_format <= lookup_q_format;
    end

    assign context_slot[entry]   = entry_slot;
    assign context_index[entry]  = entry_index;
    assign context_format[entry] = entry_format;

    assign context_woken[entry] = fill_end & context_parked[entry] & (context_slot[entry] == fill_slot);
  end

  assign table_slot   = context_slot[table_context];
  assign table_index  = context_index[table_context];
  assign table_format = context_format[table_context];

  // ===========================================================================
  // Wake-up
  // ===========================================================================

  logic [5:0] wake_next;

  always_comb begin
    wake_next = '0;
    for (int entry = CONTEXTS - 1; entry >= 0; entry--) begin
      if (context_pending[entry]) begin
        wake_next = 6'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_parked  <= '0;
      context_pending <= '0;
      wake_valid      <= 1'b0;
      wake_context    <= '0;
    end else begin
      wake_valid   <= |context_pending;
      wake_context <= wake_next;
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (lookup_park && lookup_q_context == 6'(entry)) begin
          context_parked[entry] <= 1'b1;
        end else if (context_woken[entry]) begin
          context_parked[entry] <= 1'b0;
        end
        if (context_woken[entry] || (retried_resident && lookup_q_context == 6'(entry))) begin
          context_pending[entry] <= 1'b1;
        end else if (|context_pending && wake_next == 6'(entry)) begin
          context_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Slot updates
  // ===========================================================================

  logic [SLOTS-1:0] slot_allocate;
  logic [SLOTS-1:0] slot_pin;
  logic [1:0]       slot_unpins [SLOTS];
  logic [6:0]       slot_pins_unpinned [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_allocate[slot] = lookup_allocate & (victim_slot == 5'(slot));
      slot_pin[slot]      = lookup_q_valid & (hit_vector[slot] | slot_allocate[slot]);
      slot_unpins[slot]   = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        slot_unpins[slot] = slot_unpins[slot] + 2'(unpin_valid[lane] & (unpin_slot[lane*5 +: 5] == 5'(slot)));
      end
      slot_pins_unpinned[slot] = slot_pins[slot] - 7'(slot_unpins[slot]);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((tag_pending & (tag_pending_slot == 5'(slot))) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [ADDRESS_WIDTH-1:0] slot_address;
    logic                     slot_size;

    always_ff @(posedge slot_clock) begin
      slot_address <= tag_pending_address;
      slot_size    <= tag_pending_size;
    end

    assign tag_address[slot] = slot_address;
    assign tag_size[slot]    = slot_size;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pending <= 1'b0;
    end else begin
      tag_pending <= lookup_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_allocate) begin
      tag_pending_slot    <= victim_slot;
      tag_pending_address <= lookup_q_address;
      tag_pending_size    <= lookup_q_size;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_pending <= '0;
    end else begin
      pin_pending <= slot_pin;
    end
  end

  logic [EPOCH_WIDTH-1:0] epoch_next;

  assign epoch_next = slot_epoch[victim_slot] + 1'b1;

  // Flush wins over an allocation in the same cycle, so no tag matches after
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_match    <= '0;
      slot_filling <= '0;
      wrap_valid   <= 1'b0;
      wrap_slot    <= '0;
      flush_done   <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_pins[slot]  <= '0;
        slot_epoch[slot] <= '0;
      end
    end else begin
      wrap_valid <= lookup_allocate & (epoch_next == '0);
      wrap_slot  <= victim_slot;
      flush_done <= flush;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_pins[slot] <= pin_pending[slot] ? slot_pins_unpinned[slot] + 7'd1 : slot_pins_unpinned[slot];
        if (slot_allocate[slot]) begin
          slot_epoch[slot] <= epoch_next;
        end
        if (flush) begin
          tag_match[slot] <= 1'b0;
        end else if (slot_allocate[slot]) begin
          tag_match[slot] <= 1'b1;
        end
        if (slot_allocate[slot]) begin
          slot_filling[slot] <= 1'b1;
        end else if (fill_end && fill_slot == 5'(slot)) begin
          slot_filling[slot] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // L1 request
  // ===========================================================================

  // A head register holds the entry at the issue pointer, so l1_req_ready
  // only selects its next value; l1_req_valid follows the unissued count.
  // Both values are formed for either answer of the port and chosen last.
  logic                   issue_next;
  logic [2:0]             issue_following;
  logic [3:0]             unissued_added;
  logic [ADDRESS_WIDTH:0] request_head;
  logic [ADDRESS_WIDTH:0] request_incoming;
  logic [ADDRESS_WIDTH:0] head_after_issue;
  logic [ADDRESS_WIDTH:0] head_after_hold;

  assign unissued_added = miss_unissued + 4'(lookup_allocate);

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= issue_next ? (unissued_added != 4'd1) : (unissued_added != 4'd0);
    end
  end

  assign l1_req_data      = {21'd0, request_head};
  assign issue_next       = l1_req_valid & l1_req_ready;
  assign issue_following  = miss_issue + 3'd1;
  assign request_incoming = {lookup_q_size, lookup_q_address};

  assign head_after_issue = (lookup_allocate && miss_tail == issue_following) ? request_incoming
                          : {miss_size[issue_following], miss_address[issue_following]};
  assign head_after_hold  = (lookup_allocate && miss_tail == miss_issue) ? request_incoming : request_head;

  always_ff @(posedge clk) begin
    request_head <= issue_next ? head_after_issue : head_after_hold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_miss <= 1'b0;
    end else begin
      event_miss <= issue_next;
    end
  end

  // ===========================================================================
  // L1 response
  // ===========================================================================

  // Beats are matched to requests as they are accepted. Two beat registers
  // hold a beat's slot, row and data until both of its write cycles are done.
  logic [2:0]   accept_pointer;
  logic [1:0]   accept_number;
  logic [3:0]   miss_awaiting;
  logic         accept_last;
  logic         beat_accept;
  logic         beat_expected;
  logic         beat_take;
  logic         beat_valid;
  logic         beat_phase;
  logic         beat_write;
  logic         beat_done;
  logic [1:0]   beat_count;
  logic         beat_head;
  logic         beat_tail;
  logic [3:0]   beat_wait;
  logic         beat_aged;
  logic [1:0]   beat_number;
  logic         beat_final;
  logic [4:0]   beat_slot;
  logic [255:0] beat_data;
  logic         entry_reading;


  assign beat_accept   = l1_rsp_valid & l1_rsp_ready;
  assign beat_expected = miss_awaiting != 4'd0;
  assign beat_take     = beat_accept & beat_expected;
  assign accept_last   = accept_number == (miss_size[accept_pointer] ? 2'd3 : 2'd1);

  for (genvar entry = 0; entry < 2; entry++) begin : g_held
    logic         held_clock;
    logic [255:0] held_data;
    logic [4:0]   held_slot;
    logic [1:0]   held_number;
    logic         held_final;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((beat_take & (beat_tail == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_data   <= l1_rsp_data;
      held_slot   <= miss_slot[accept_pointer];
      held_number <= accept_number;
      held_final  <= accept_last;
    end
  end

  assign beat_valid  = beat_count != 2'd0;
  assign beat_data   = beat_head ? g_held[1].held_data : g_held[0].held_data;
  assign beat_slot   = beat_head ? g_held[1].held_slot : g_held[0].held_slot;
  assign beat_number = beat_head ? g_held[1].held_number : g_held[0].held_number;
  assign beat_final  = beat_head ? g_held[1].held_final : g_held[0].held_final;

  // An entry-word read of a parent hit or load entry holds the beat's write
  // for that cycle, so its latency bound survives a fill. A write held for
  // eight cycles in a row goes ahead of every read, so fills cannot starve.
  assign entry_reading = read_bound != '0;
  assign beat_aged     = beat_wait == 4'd8;
  assign beat_write    = beat_valid & (~entry_reading | beat_aged);
  assign beat_done     = beat_write & beat_phase;

  // l1_rsp_ready is a register. It rises only when at most one beat is held
  // after its edge, not counting a write in this cycle, so a beat taken
  // while it is high always finds a free register.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count       <= '0;
      beat_head        <= 1'b0;
      beat_tail        <= 1'b0;
      beat_phase       <= 1'b0;
      beat_wait        <= '0;
      fill_end         <= 1'b0;
      fill_slot        <= '0;
      accept_pointer   <= '0;
      accept_number    <= '0;
      l1_rsp_ready     <= 1'b0;
      error_stray_beat <= 1'b0;
    end else begin
      l1_rsp_ready     <= init_done & ((beat_count == 2'd0) | ((beat_count == 2'd1) & ~beat_take));
      error_stray_beat <= beat_accept & ~beat_expected;
      beat_count       <= beat_count + 2'(beat_take) - 2'(beat_done);
      fill_end         <= beat_done & beat_final;
      fill_slot        <= beat_slot;
      if (beat_take) begin
        beat_tail      <= ~beat_tail;
        accept_number  <= accept_last ? 2'd0 : accept_number + 2'd1;
        accept_pointer <= accept_last ? accept_pointer + 3'd1 : accept_pointer;
      end
      if (beat_write) begin
        beat_phase <= ~beat_phase;
        beat_head  <= beat_head ^ beat_phase;
        beat_wait  <= '0;
      end else if (beat_valid) begin
        beat_wait  <= beat_wait + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Miss queue pointers
  // ===========================================================================

  // The two ports select among counts formed ahead of them
  logic [3:0] awaiting_less;
  logic [3:0] awaiting_more;
  logic       awaiting_done;

  assign awaiting_less = miss_awaiting - 4'd1;
  assign awaiting_more = miss_awaiting + 4'd1;
  assign awaiting_done = beat_take & accept_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_issue    <= '0;
      miss_tail     <= '0;
      miss_count    <= '0;
      miss_unissued <= '0;
      miss_awaiting <= '0;
    end else begin
      if (lookup_allocate) begin
        miss_tail <= miss_tail + 3'd1;
      end
      if (issue_next) begin
        miss_issue <= miss_issue + 3'd1;
      end
      miss_count    <= miss_count + 4'(lookup_allocate) - 4'(fill_end);
      miss_unissued <= issue_next ? unissued_added - 4'd1 : unissued_added;
      if (issue_next && !awaiting_done) begin
        miss_awaiting <= awaiting_more;
      end else if (awaiting_done && !issue_next) begin
        miss_awaiting <= awaiting_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_allocate) begin
      miss_slot[miss_tail]    <= victim_slot;
      miss_address[miss_tail] <= lookup_q_address;
      miss_size[miss_tail]    <= lookup_q_size;
    end
  end

  // ===========================================================================
  // Block buffer ports
  // ===========================================================================

  // A beat's write takes both macros in each of its two cycles. Each parity
  // goes to the lane with the highest class of request (bound, urgent,
  // background), and among equals to the lane that started its request
  // first, so that two parent hits in two lanes each keep their latency
  // bound. A lane that starts in this cycle is already the youngest.
  logic [NUM_LANES-1:0] lane_older [NUM_LANES];
  logic [NUM_LANES-1:0] read_older [NUM_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_older[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int other = 0; other < NUM_LANES; other++) begin
          if (lane_start[lane]) begin
            lane_older[lane][other] <= 1'b0;
          end else if (lane_start[other]) begin
            lane_older[lane][other] <= 1'b1;
          end
        end
      end
    end
  end

  logic [1:0]           port_read;
  logic [7:0]           read_address [2];
  logic [4:0]           read_port_slot [2];
  logic [2:0]           read_port_row  [2];
  logic [11:0]          read_port_epoch [2];
  logic [NUM_LANES-1:0] parity_valid [2];
  logic [NUM_LANES-1:0] parity_grant [2];
  logic [1:0]           read_class [2][NUM_LANES];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int other = 0; other < NUM_LANES; other++) begin
        read_older[lane][other] = ~lane_start[lane] & (lane_start[other] | lane_older[lane][other]);
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        parity_valid[parity][lane] = read_valid[lane*2 + parity];
        read_class[parity][lane]   = {read_bound[lane*2 + parity], read_urgent[lane*2 + parity] & ~read_bound[lane*2 + parity]};
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        parity_grant[parity][lane] = read_valid[lane*2 + parity] & ~beat_write;
        for (int other = 0; other < NUM_LANES; other++) begin
          if (other != lane && read_valid[other*2 + parity]
              && ((read_class[parity][other] > read_class[parity][lane])
                  || ((read_class[parity][other] == read_class[parity][lane]) && read_older[other][lane]))) begin
            parity_grant[parity][lane] = 1'b0;
          end
        end
      end
      read_port_slot[parity]  = '0;
      read_port_row[parity]   = '0;
      read_port_epoch[parity] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        read_port_slot[parity]  = read_port_slot[parity]  | ({5{parity_grant[parity][lane]}} & read_slot[lane*5 +: 5]);
        read_port_row[parity]   = read_port_row[parity]   | ({3{parity_grant[parity][lane]}} & read_row[(lane*2 + parity)*3 +: 3]);
        read_port_epoch[parity] = read_port_epoch[parity] | ({12{parity_grant[parity][lane]}} & read_epoch[lane*12 +: 12]);
      end
      port_read[parity]    = ~beat_write & (parity_valid[parity] != '0);
      read_address[parity] = {read_port_slot[parity], read_port_row[parity]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      read_grant[lane*2]     = parity_grant[0][lane];
      read_grant[lane*2 + 1] = parity_grant[1][lane];
    end
  end

  logic [7:0] fill_address;

  assign fill_address = {beat_slot, beat_number, beat_phase};

  // Each bank is enabled for a fill beat and for its own read port
  logic [1:0] bank_enable;

  assign bank_enable = {beat_write | port_read[1], beat_write | port_read[0]};

  sram_256x64 u_buffer_even (
    .clk          (clk),
    .clock_enable (bank_enable[0]),
    .test_enable  (scan_en),
    .enable       (bank_enable[0]),
    .write        (beat_write),
    .address      (beat_write ? fill_address : read_address[0]),
    .write_data   (beat_phase ? beat_data[191:128] : beat_data[63:0]),
    .read_data    (buffer_data[63:0])
  );

  sram_256x64 u_buffer_odd (
    .clk          (clk),
    .clock_enable (bank_enable[1]),
    .test_enable  (scan_en),
    .enable       (bank_enable[1]),
    .write        (beat_write),
    .address      (beat_write ? fill_address : read_address[1]),
    .write_data   (beat_phase ? beat_data[255:192] : beat_data[127:64]),
    .read_data    (buffer_data[127:64])
  );

  // ===========================================================================
  // Read broadcast
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (port_read[parity]) begin
        buffer_slot[parity*5 +: 5]                      <= read_port_slot[parity];
        buffer_epoch[parity*EPOCH_WIDTH +: EPOCH_WIDTH] <= read_port_epoch[parity];
        buffer_word[parity*4 +: 4]                      <= {read_port_row[parity], 1'(parity)};
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  assign busy = lookup_q_valid | (retry_count != 7'd0) | (miss_count != 4'd0) | (|context_parked) | (|context_pending) | beat_valid | wake_valid;

endmodule
