// =============================================================================
// dmm_decode_lane.sv     Decode lane, one level step a cycle
// =============================================================================

module dmm_decode_lane
  import dmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       dispatch_valid,
  input  logic [5:0]                 dispatch_context,
  input  logic [4:0]                 dispatch_slot,
  input  logic [EPOCH_WIDTH-1:0]     dispatch_epoch,
  input  logic [9:0]                 dispatch_index,
  input  logic [1:0]                 dispatch_format,
  input  logic [29:0]                dispatch_offsets,
  input  logic [5:0]                 dispatch_classes,
  input  logic                       dispatch_probe_known,
  input  logic                       dispatch_probe_hit,
  input  logic [32:0]                dispatch_probe_data,
  input  logic                       dispatch_bound,
  output logic                       idle,

  output logic                       copy_valid,
  output logic [4:0]                 copy_slot,
  output logic [EPOCH_WIDTH-1:0]     copy_epoch,

  input  logic                       probe_result_valid,
  input  logic                       probe_hit,
  input  logic [32:0]                probe_data,

  input  logic                       wrap_valid,
  input  logic [4:0]                 wrap_slot,

  output logic [1:0]                 read_valid,
  output logic [1:0]                 read_urgent,
  output logic [1:0]                 read_bound,
  output logic [5:0]                 read_row,
  output logic [4:0]                 read_slot,
  output logic [EPOCH_WIDTH-1:0]     read_epoch,
  input  logic [1:0]                 read_grant,

  input  logic [1:0]                 buffer_valid,
  input  logic [9:0]                 buffer_slot,
  input  logic [2*EPOCH_WIDTH-1:0]   buffer_epoch,
  input  logic [7:0]                 buffer_word,
  input  logic [127:0]               buffer_data,

  output logic                       unpin_valid,
  output logic [4:0]                 unpin_slot,

  output logic                       context_request,
  output logic [5:0]                 context_index,
  input  logic                       context_grant,
  input  logic [CONTEXT_WIDTH-1:0]   context_data,

  output logic                       fill_valid,
  input  logic                       fill_ready,
  output logic [4:0]                 fill_slot,
  output logic [EPOCH_WIDTH-1:0]     fill_epoch,
  output logic [2:0]                 fill_level,
  output logic [7:0]                 fill_subtriangle,
  output logic [33:0]                fill_data,

  output logic                       interp_valid,
  input  logic                       interp_ready,
  output logic [15:0]                interp_tag,
  output logic [2:0]                 interp_level,
  output logic [17:0]                interp_coord_i,
  output logic [17:0]                interp_coord_j,
  output logic [32:0]                interp_displacement,
  output logic [ATTRIBUTE_WIDTH-1:0] interp_attributes,

  output logic                       busy
);

  localparam logic [1:0] OUTPUT_EMPTY   = 2'd0;
  localparam logic [1:0] OUTPUT_LOADING = 2'd1;
  localparam logic [1:0] OUTPUT_FILLED  = 2'd2;
  localparam logic [1:0] OUTPUT_VALID   = 2'd3;

  // ===========================================================================
  // Lane clock
  // ===========================================================================

  logic       lane_clock;
  logic       lane_enable;
  logic       request_valid;
  logic [1:0] output_state;
  logic [1:0] arriving;

  assign lane_enable = request_valid | dispatch_valid | (output_state != OUTPUT_EMPTY) | fill_valid
                     | unpin_valid | wrap_valid | (arriving != 2'd0) | reset;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  // ===========================================================================
  // Request
  // ===========================================================================

  logic                   start;
  logic [5:0]             request_context;
  logic [4:0]             request_slot;
  logic [EPOCH_WIDTH-1:0] request_epoch;
  logic [9:0]             request_index;
  logic [1:0]             request_format;
  logic [2:0]             request_level;
  logic                   request_context_read;
  logic [2:0]             dispatch_level;

  // A lane whose finished result moves to the output in this cycle takes
  // the next request at the same edge
  logic result_pending;
  logic transfer_ready;

  assign idle           = ~request_valid | (result_pending & transfer_ready);
  assign start          = dispatch_valid & idle;
  assign dispatch_level = (dispatch_format == 2'd1) ? 3'd3 : (dispatch_format == 2'd2) ? 3'd4 : 3'd5;

  always_ff @(posedge lane_clock) begin
    if (start) begin
      request_context <= dispatch_context;
      request_slot    <= dispatch_slot;
      request_epoch   <= dispatch_epoch;
      request_index   <= dispatch_index;
      request_format  <= dispatch_format;
      request_level   <= dispatch_level;
    end
  end

  // ===========================================================================
  // Child codes
  // ===========================================================================

  logic [9:0] path;

  always_comb begin
    case (request_format)
      2'd1:    path = {request_index[5:0], 4'd0};
      2'd2:    path = {request_index[7:0], 2'd0};
      default: path = request_index;
    endcase
  end

  // Orientation of the parent sub-triangle, stored with each fill
  logic parent_flipped;

  always_comb begin
    parent_flipped = 1'b0;
    for (int level = 1; level <= 4; level++) begin
      if (level < int'(request_level)) begin
        parent_flipped = parent_flipped ^ (path[2*(5-level) +: 2] == 2'd1);
      end
    end
  end

  // ===========================================================================
  // Block copy
  // ===========================================================================

  logic [63:0] copy_word [16];
  logic [15:0] word_valid;
  logic [15:0] arriving_mask;
  logic [15:0] capture_word;
  logic [3:0]  arriving_word [2];
  logic        copy_match;
  logic        copy_retag;

  always_comb begin
    arriving_mask = '0;
    for (int parity = 0; parity < 2; parity++) begin
      arriving[parity]      = buffer_valid[parity] & copy_valid
                            & (buffer_slot[parity*5 +: 5] == copy_slot)
                            & (buffer_epoch[parity*EPOCH_WIDTH +: EPOCH_WIDTH] == copy_epoch);
      arriving_word[parity] = buffer_word[parity*4 +: 4];
      if (arriving[parity]) begin
        arriving_mask[arriving_word[parity]] = 1'b1;
      end
    end
  end

  assign capture_word = arriving_mask;

  // The lane's own reads are known a cycle ahead, so only they feed the
  // extract stage directly
  logic [1:0]  own_pending;
  logic [3:0]  own_word [2];
  logic [15:0] own_mask;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      own_pending <= '0;
    end else begin
      own_pending <= read_valid & read_grant;
    end
  end

  always_ff @(posedge lane_clock) begin
    own_word[0] <= {read_row[2:0], 1'b0};
    own_word[1] <= {read_row[5:3], 1'b1};
  end

  always_comb begin
    own_mask = '0;
    for (int parity = 0; parity < 2; parity++) begin
      if (own_pending[parity]) begin
        own_mask[own_word[parity]] = 1'b1;
      end
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clock;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (capture_word[word] | reset),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [63:0] word_data;

    always_ff @(posedge word_clock) begin
      word_data <= buffer_data[(word % 2)*64 +: 64];
    end

    assign copy_word[word] = word_data;
  end

  assign copy_match = copy_valid & (copy_slot == dispatch_slot) & (copy_epoch == dispatch_epoch);
  assign copy_retag = start & ~copy_match;

  // A wrapped epoch may name the old block again, so copies of that slot go
  always_ff @(posedge lane_clock) begin
    if (reset) begin
      copy_valid <= 1'b0;
      copy_slot  <= '0;
      copy_epoch <= '0;
      word_valid <= '0;
    end else if (copy_retag) begin
      copy_valid <= 1'b1;
      copy_slot  <= dispatch_slot;
      copy_epoch <= dispatch_epoch;
      word_valid <= '0;
    end else begin
      if (wrap_valid && copy_slot == wrap_slot) begin
        copy_valid <= 1'b0;
      end
      word_valid <= word_valid | capture_word;
    end
  end

  // ===========================================================================
  // Probe result
  // ===========================================================================

  logic        probe_waiting;
  logic        probe_known;
  logic        probe_known_hit;
  logic [32:0] probe_values;
  logic        probe_now;
  logic        probe_is_known;
  logic        probe_is_hit;
  logic [32:0] probe_is_values;
  logic        kill_hit;
  logic        kill_walk;

  // The broadcast result is registered first, so the step never waits on
  // the cache's compare
  assign probe_now       = probe_waiting & probe_result_valid;
  assign probe_is_known  = probe_known;
  assign probe_is_hit    = probe_known_hit;
  assign probe_is_values = probe_values;
  assign kill_hit        = probe_is_known & ~probe_is_hit;
  assign kill_walk       = probe_is_known & probe_is_hit;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      probe_waiting <= 1'b0;
      probe_known   <= 1'b0;
    end else if (start) begin
      probe_waiting <= (dispatch_format != 2'd1) & ~dispatch_probe_known;
      probe_known   <= dispatch_probe_known;
    end else begin
      probe_waiting <= 1'b0;
      probe_known   <= probe_known | probe_now;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (start) begin
      probe_known_hit <= dispatch_probe_hit;
      probe_values    <= dispatch_probe_data;
    end else if (probe_now) begin
      probe_known_hit <= probe_hit;
      probe_values    <= probe_data;
    end
  end

  // ===========================================================================
  // Walk order
  // ===========================================================================

  // A request whose probe result is still out starts with the parent-hit
  // entry and follows it with the walk from the anchors; the result then
  // removes one of the two. Level 1 takes fixed fields of words 0 and 1 and
  // is stepped while level 2 is extracted.
  logic       walk_enabled;
  logic [2:0] walk_feed;
  logic       walk_done;
  logic       first_pending;
  logic       locate_valid;
  logic [5:0] locate_origin_i;
  logic [5:0] locate_origin_j;
  logic       locate_upright;
  logic [29:0] locate_offsets;
  logic [5:0] next_origin_i;
  logic [5:0] next_origin_j;
  logic       next_upright;
  logic [29:0] next_offsets;
  logic [1:0] dispatch_first_code;
  logic [1:0] dispatch_second_code;
  logic [1:0] feed_code;

  always_comb begin
    case (dispatch_format)
      2'd2:    dispatch_first_code = dispatch_index[7:6];
      default: dispatch_first_code = dispatch_index[9:8];
    endcase
    case (dispatch_format)
      2'd2:    dispatch_second_code = dispatch_index[5:4];
      default: dispatch_second_code = dispatch_index[7:6];
    endcase
    case (walk_feed)
      3'd3:    feed_code = path[5:4];
      default: feed_code = path[3:2];
    endcase
  end

  // Each level steps the origin once: double it and add the child's offset
  // with the sign of the orientation
  function automatic logic [12:0] origin_step(input logic [5:0] origin_i, input logic [5:0] origin_j,
                                              input logic upright, input logic [1:0] code);
    logic [5:0] step_i;
    logic [5:0] step_j;

    step_i = {origin_i[4:0], 1'b0};
    step_j = {origin_j[4:0], 1'b0};
    if ((code == 2'd1) | (code == 2'd3)) begin
      step_i = upright ? step_i + 6'd1 : step_i - 6'd1;
    end
    if ((code == 2'd1) | (code == 2'd2)) begin
      step_j = upright ? step_j + 6'd1 : step_j - 6'd1;
    end
    origin_step = {upright ^ (code == 2'd1), step_j, step_i};
  endfunction

  // A start steps from the level-1 child. The start and the walk each have
  // their own offset table, so that the start, which comes late from the
  // lane choice, selects only between the results.
  logic [12:0] start_next;
  logic [12:0] walk_next;
  logic [29:0] start_offsets;
  logic [29:0] walk_next_offsets;

  assign start_next = origin_step({5'd0, (dispatch_first_code == 2'd1) | (dispatch_first_code == 2'd3)},
                                  {5'd0, (dispatch_first_code == 2'd1) | (dispatch_first_code == 2'd2)},
                                  dispatch_first_code != 2'd1, dispatch_second_code);
  assign walk_next  = origin_step(locate_origin_i, locate_origin_j, locate_upright, feed_code);

  dmm_path_fields u_start_fields (
    .index   (dispatch_index),
    .format  (dispatch_format),
    .depth   (3'd2),
    .offsets (start_offsets)
  );

  dmm_path_fields u_walk_fields (
    .index   (request_index),
    .format  (request_format),
    .depth   (walk_feed),
    .offsets (walk_next_offsets)
  );

  assign next_origin_i = start ? start_next[5:0] : walk_next[5:0];
  assign next_origin_j = start ? start_next[11:6] : walk_next[11:6];
  assign next_upright  = start ? start_next[12] : walk_next[12];
  assign next_offsets  = start ? start_offsets : walk_next_offsets;

  // Level-2 corrections of the four level-1 children, at 66 + index * width
  function automatic logic [35:0] level_two(input logic [1:0] field_format, input logic [1:0] code);
    logic [9:0]  width;
    logic [29:0] indices;
    logic [5:0]  classes;

    width = (field_format == 2'd2) ? 10'd11 : 10'd8;
    case (code)
      2'd0:    indices = {10'd0, 10'd1, 10'd2};
      2'd1:    indices = {10'd3, 10'd1, 10'd8};
      2'd2:    indices = {10'd6, 10'd7, 10'd8};
      default: indices = {10'd3, 10'd4, 10'd5};
    endcase
    case (code)
      2'd0:    classes = {CLASS_EDGE_2,   CLASS_INTERIOR, CLASS_EDGE_0};
      2'd1:    classes = {CLASS_INTERIOR, CLASS_INTERIOR, CLASS_INTERIOR};
      2'd2:    classes = {CLASS_EDGE_2,   CLASS_EDGE_1,   CLASS_INTERIOR};
      default: classes = {CLASS_INTERIOR, CLASS_EDGE_1,   CLASS_EDGE_0};
    endcase
    level_two = {classes,
                 10'd66 + indices[29:20] * width,
                 10'd66 + indices[19:10] * width,
                 10'd66 + indices[9:0] * width};
  endfunction

  logic [35:0] start_level_two;
  logic [35:0] feed_level_two;

  assign start_level_two = level_two(dispatch_format, dispatch_first_code);
  assign feed_level_two  = level_two(request_format, path[9:8]);

  logic [29:0] walk_offsets;
  logic [5:0]  walk_classes;
  logic [3:0]  walk_width;

  dmm_path_classes u_classes (
    .format   (request_format),
    .level    (walk_feed),
    .origin_i (locate_origin_i),
    .origin_j (locate_origin_j),
    .upright  (locate_upright),
    .classes  (walk_classes),
    .width    (walk_width)
  );

  assign walk_offsets = locate_offsets;

  // ===========================================================================
  // Address stage
  // ===========================================================================

  logic        address_valid;
  logic [1:0]  address_kind;
  logic        address_bound;
  logic [2:0]  address_level;
  logic [29:0] address_offsets;
  logic [5:0]  address_classes;
  logic [3:0]  address_width;
  logic        address_live;
  logic [15:0] address_needed;
  logic        address_ready;
  logic        address_free;
  logic        walk_feed_now;

  assign address_live = address_valid
                      & ~((address_kind == ENTRY_HIT)  & kill_hit)
                      & ~((address_kind == ENTRY_WALK) & kill_walk);

  // A field needs its first word, and the next one when it crosses over
  function automatic logic [15:0] words_needed(input logic [29:0] offsets, input logic [3:0] field_width,
                                               input logic shifts);
    logic [3:0] first_word;
    logic [6:0] field_end;

    words_needed = '0;
    for (int field = 0; field < 3; field++) begin
      first_word = offsets[field*10 + 6 +: 4];
      field_end  = 7'(offsets[field*10 +: 6]) + 7'(field_width) - 7'd1;
      words_needed[first_word] = 1'b1;
      if (field_end[6]) begin
        words_needed[first_word + 4'd1] = 1'b1;
      end
    end
    words_needed[15] = words_needed[15] | shifts;
  endfunction

  assign address_needed = words_needed(address_offsets, address_width,
                                       (address_kind != ENTRY_LOAD) & (address_level >= 3'd2));

  assign address_ready = address_live & ((address_needed & ~(word_valid | own_mask)) == 16'd0);

  // ===========================================================================
  // Extract stage
  // ===========================================================================

  logic        extract_valid;
  logic [1:0]  extract_kind;
  logic [2:0]  extract_level;
  logic [32:0] extract_fields;
  logic [11:0] extract_shifts;
  logic        extract_live;
  logic        extract_load;
  logic        extract_free;
  logic        step_fire;

  assign extract_live = extract_valid
                      & ~((extract_kind == ENTRY_HIT)  & kill_hit)
                      & ~((extract_kind == ENTRY_WALK) & kill_walk);
  assign step_fire    = extract_live & ((extract_kind != ENTRY_HIT) | probe_is_known)
                      & ~((extract_kind == ENTRY_WALK) & first_pending);
  assign extract_free = ~extract_live | step_fire;
  assign extract_load = address_ready & extract_free;
  assign address_free = ~address_live | extract_load;

  // A word that arrives in this cycle is taken from the read bus directly.
  // The field is shifted by whole bytes, then by bits, and its sign bit is
  // taken from the byte step beside the bit step, not after it.
  logic [10:0] field_value [3];
  logic [3:0]  field_shift [3];
  logic [63:0] shift_word;
  logic [3:0]  low_word;
  logic [3:0]  high_word;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [73:0] window;
  logic [17:0] chunk;
  logic [4:0]  sign_index;
  logic [10:0] raw;
  logic [10:0] mask;
  logic        sign;
  logic [1:0]  vertex_class;

  always_comb begin
    shift_word = copy_word[15];
    if (own_pending[1] && own_word[1] == 4'd15) begin
      shift_word = buffer_data[127:64];
    end
  end

  always_comb begin
    for (int field = 0; field < 3; field++) begin
      low_word  = address_offsets[field*10 + 6 +: 4];
      high_word = low_word + 4'd1;
      low_data  = copy_word[low_word];
      high_data = copy_word[high_word];
      if (own_pending[low_word[0]] && own_word[low_word[0]] == low_word) begin
        low_data = buffer_data[low_word[0]*64 +: 64];
      end
      if (own_pending[high_word[0]] && own_word[high_word[0]] == high_word) begin
        high_data = buffer_data[high_word[0]*64 +: 64];
      end
      window     = {high_data[9:0], low_data};
      chunk      = 18'(window >> {address_offsets[field*10 + 3 +: 3], 3'd0});
      raw        = 11'(chunk >> address_offsets[field*10 +: 3]);
      sign_index = 5'(address_offsets[field*10 +: 3]) + 5'(address_width) - 5'd1;
      sign       = chunk[sign_index];
      mask       = 11'((12'd1 << address_width) - 12'd1);
      raw        = raw & mask;
      if (address_kind != ENTRY_LOAD && sign) begin
        raw = raw | ~mask;
      end
      field_value[field] = raw;

      vertex_class = address_classes[field*2 +: 2];
      case ({request_format, address_level})
        {2'd3, 3'd5}: field_shift[field] = 4'(shift_word[10 + 4*int'(vertex_class) +: 4]);
        {2'd3, 3'd4}: field_shift[field] = 4'(shift_word[26 + 4*int'(vertex_class) +: 4]);
        {2'd3, 3'd3}: field_shift[field] = 4'(shift_word[42 + 3*int'(vertex_class) +: 3]);
        {2'd3, 3'd2}: field_shift[field] = 4'(shift_word[54 + 2*int'(vertex_class) +: 2]);
        {2'd2, 3'd4}: field_shift[field] = 4'(shift_word[46 + 3*int'(vertex_class) +: 3]);
        {2'd2, 3'd3}: field_shift[field] = 4'(shift_word[58 + int'(vertex_class) +: 1]);
        default:      field_shift[field] = 4'd0;
      endcase
    end
  end

  always_ff @(posedge lane_clock) begin
    if (extract_load) begin
      extract_kind   <= address_kind;
      extract_level  <= address_level;
      extract_fields <= {field_value[2], field_value[1], field_value[0]};
      extract_shifts <= {field_shift[2], field_shift[1], field_shift[0]};
    end
  end

  // ===========================================================================
  // Level step
  // ===========================================================================

  logic [32:0] step_values;
  logic [32:0] step_base;
  logic [32:0] step_result;
  logic [1:0]  step_code;
  logic        step_final;
  logic [10:0] midpoint [3];

  // The average and the correction form one three-operand sum, with the
  // shifted correction one bit up beside the rounding one, so a single carry
  // chain follows the carry-save step
  function automatic logic [10:0] midpoint_value(input logic [10:0] first, input logic [10:0] second,
                                                 input logic [10:0] correction, input logic [3:0] shift);
    logic [25:0] scaled;
    logic [11:0] sum;

    scaled         = 26'({{15{correction[10]}}, correction}) << shift;
    sum            = 12'(first) + 12'(second) + {scaled[10:0], 1'b1};
    midpoint_value = sum[11:1];
  endfunction

  // Level 1 steps from the anchors with corrections ca at bit 33, bc at 44
  // and ab at 55, without a shift, on adders of its own
  logic        first_fire;
  logic [32:0] first_base;
  logic [32:0] first_fields;
  logic [1:0]  first_code;
  logic [10:0] first_midpoint [3];
  logic [32:0] first_result;

  assign first_fire   = first_pending & ~kill_walk & word_valid[0] & word_valid[1];
  assign first_base   = copy_word[0][32:0];
  assign first_fields = {copy_word[0][43:33], copy_word[0][54:44], copy_word[1][1:0], copy_word[0][63:55]};
  assign first_code   = path[9:8];

  assign first_midpoint[0] = midpoint_value(first_base[10:0],  first_base[21:11], first_fields[10:0],  4'd0);
  assign first_midpoint[1] = midpoint_value(first_base[21:11], first_base[32:22], first_fields[21:11], 4'd0);
  assign first_midpoint[2] = midpoint_value(first_base[32:22], first_base[10:0],  first_fields[32:22], 4'd0);

  always_comb begin
    case (first_code)
      2'd0:    first_result = {first_midpoint[2], first_midpoint[0], first_base[10:0]};
      2'd1:    first_result = {first_midpoint[0], first_midpoint[2], first_midpoint[1]};
      2'd2:    first_result = {first_base[32:22], first_midpoint[1], first_midpoint[2]};
      default: first_result = {first_midpoint[1], first_base[21:11], first_midpoint[0]};
    endcase
  end

  always_comb begin
    step_base = (extract_kind == ENTRY_HIT) ? probe_is_values : step_values;
    case (extract_level)
      3'd2:    step_code = path[7:6];
      3'd3:    step_code = path[5:4];
      3'd4:    step_code = path[3:2];
      default: step_code = path[1:0];
    endcase
  end

  // Midpoints ab, bc and ca from corners a, b and c
  assign midpoint[0] = midpoint_value(step_base[10:0],  step_base[21:11], extract_fields[10:0],  extract_shifts[3:0]);
  assign midpoint[1] = midpoint_value(step_base[21:11], step_base[32:22], extract_fields[21:11], extract_shifts[7:4]);
  assign midpoint[2] = midpoint_value(step_base[32:22], step_base[10:0],  extract_fields[32:22], extract_shifts[11:8]);

  always_comb begin
    if (extract_kind == ENTRY_LOAD) begin
      step_result = extract_fields;
    end else begin
      case (step_code)
        2'd0:    step_result = {midpoint[2], midpoint[0], step_base[10:0]};
        2'd1:    step_result = {midpoint[0], midpoint[2], midpoint[1]};
        2'd2:    step_result = {step_base[32:22], midpoint[1], midpoint[2]};
        default: step_result = {midpoint[1], step_base[21:11], midpoint[0]};
      endcase
    end
  end

  assign step_final = step_fire & ((extract_kind != ENTRY_WALK) | (extract_level == request_level));

  // ===========================================================================
  // Walk control
  // ===========================================================================

  logic transfer;

  assign walk_feed_now = walk_enabled & ~kill_walk & (walk_feed <= request_level) & address_free
                       & ((walk_feed == 3'd2) | locate_valid);

  logic start_walk;

  assign start_walk = (dispatch_format != 2'd1) & dispatch_probe_known & ~dispatch_probe_hit;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      request_valid        <= 1'b0;
      request_context_read <= 1'b0;
      walk_enabled         <= 1'b0;
      walk_feed            <= '0;
      walk_done            <= 1'b0;
      first_pending        <= 1'b0;
      locate_valid         <= 1'b0;
      address_valid        <= 1'b0;
      extract_valid        <= 1'b0;
      result_pending       <= 1'b0;
      unpin_valid          <= 1'b0;
    end else begin
      unpin_valid <= step_final;
      if (start) begin
        request_valid        <= 1'b1;
        request_context_read <= 1'b0;
        walk_done            <= 1'b0;
        result_pending       <= 1'b0;
        extract_valid        <= 1'b0;
        address_valid        <= 1'b1;
        walk_enabled         <= (dispatch_format != 2'd1) & ~(dispatch_probe_known & dispatch_probe_hit);
        first_pending        <= (dispatch_format != 2'd1) & ~(dispatch_probe_known & dispatch_probe_hit);
        walk_feed            <= start_walk ? 3'd3 : 3'd2;
        locate_valid         <= 1'b1;
      end else begin
        if (context_grant) begin
          request_context_read <= 1'b1;
        end
        if (kill_walk) begin
          walk_enabled  <= 1'b0;
          first_pending <= 1'b0;
        end else if (first_fire) begin
          first_pending <= 1'b0;
        end
        if (walk_feed_now) begin
          walk_feed <= walk_feed + 3'd1;
        end
        if (walk_feed_now && walk_feed >= 3'd3) begin
          locate_valid <= walk_feed < request_level;
        end
        address_valid <= walk_feed_now | (address_live & ~extract_load);
        extract_valid <= extract_load | (extract_live & ~step_fire);
        if (step_final) begin
          walk_done <= 1'b1;
        end
        if (step_final & ~transfer_ready) begin
          result_pending <= 1'b1;
        end
        if (transfer) begin
          result_pending <= 1'b0;
          request_valid  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (start) begin
      address_level   <= start_walk ? 3'd2 : dispatch_level;
      address_bound   <= dispatch_bound & ~start_walk;
      address_kind    <= (dispatch_format == 2'd1) ? ENTRY_LOAD : start_walk ? ENTRY_WALK : ENTRY_HIT;
      address_offsets <= start_walk ? start_level_two[29:0] : dispatch_offsets;
      address_classes <= start_walk ? start_level_two[35:30] : dispatch_classes;
      address_width   <= start_walk ? ((dispatch_format == 2'd2) ? 4'd11 : 4'd8)
                       : (dispatch_format == 2'd2) ? 4'd5 : (dispatch_format == 2'd3) ? 4'd1 : 4'd11;
    end else if (walk_feed_now) begin
      address_level   <= walk_feed;
      address_bound   <= 1'b0;
      address_kind    <= ENTRY_WALK;
      address_offsets <= (walk_feed == 3'd2) ? feed_level_two[29:0] : walk_offsets;
      address_classes <= (walk_feed == 3'd2) ? feed_level_two[35:30] : walk_classes;
      address_width   <= walk_width;
    end
  end

  // The locate register runs one level ahead of the level fed next
  always_ff @(posedge lane_clock) begin
    if (start || (walk_feed_now && walk_feed >= 3'd3)) begin
      locate_origin_i <= next_origin_i;
      locate_origin_j <= next_origin_j;
      locate_upright  <= next_upright;
      locate_offsets  <= next_offsets;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (first_fire) begin
      step_values <= first_result;
    end else if (step_fire & ~step_final) begin
      step_values <= step_result;
    end else if (step_final & ~transfer_ready) begin
      step_values <= step_result;
    end
  end

  // ===========================================================================
  // Block reads
  // ===========================================================================

  // Words of a parent-hit or load entry of the resident path are bound by
  // the latency limit and go before the walk's, so the anchors that a
  // pending probe may still need take only a round that the entry leaves
  // free.
  logic [15:0] missing;
  logic [15:0] bound;
  logic [15:0] urgent;
  logic [15:0] background;
  logic        reading;

  assign reading    = request_valid & ~walk_done;
  assign missing    = ~(word_valid | own_mask) & ((request_format == 2'd1) ? 16'h00FF : 16'hFFFF);
  assign bound      = ((address_live & address_bound) ? address_needed : 16'd0) & missing;
  assign urgent     = (((address_live & ~address_bound) ? address_needed : 16'd0)
                    | (first_pending ? 16'h0003 : 16'd0)) & missing;
  assign background = missing;

  // First round in the start cycle, from the dispatched entry itself. A lane
  // that keeps its copy skips the words that the copy holds. Dispatch goes
  // only to an idle lane, which reads nothing of its own, so the read takes
  // dispatch_valid alone and not the start's wider cone.
  logic [15:0] start_needed;
  logic [15:0] start_missing;
  logic [3:0]  start_width;
  logic        start_entry;
  logic [1:0]  start_any;
  logic [5:0]  start_row;

  assign start_width   = (dispatch_format == 2'd2) ? 4'd5 : (dispatch_format == 2'd3) ? 4'd1 : 4'd11;
  assign start_entry   = ~start_walk;
  assign start_needed  = words_needed(dispatch_offsets, start_width, dispatch_format != 2'd1)
                       & ((dispatch_format == 2'd1) ? 16'h00FF : 16'hFFFF);
  assign start_missing = start_needed & ~(copy_match ? word_valid | own_mask : 16'd0);

  always_comb begin
    start_any = '0;
    start_row = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int row = 7; row >= 0; row--) begin
        if (start_missing[row*2 + parity]) begin
          start_any[parity]          = start_entry;
          start_row[parity*3 +: 3]   = 3'(row);
        end
      end
    end
  end

  always_comb begin
    read_valid  = '0;
    read_urgent = '0;
    read_bound  = '0;
    read_row    = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int row = 7; row >= 0; row--) begin
        if (background[row*2 + parity]) begin
          read_valid[parity]        = reading;
          read_row[parity*3 +: 3]   = 3'(row);
        end
      end
      for (int row = 7; row >= 0; row--) begin
        if (urgent[row*2 + parity]) begin
          read_urgent[parity]       = reading;
          read_row[parity*3 +: 3]   = 3'(row);
        end
      end
      for (int row = 7; row >= 0; row--) begin
        if (bound[row*2 + parity]) begin
          read_urgent[parity]       = reading;
          read_bound[parity]        = reading;
          read_row[parity*3 +: 3]   = 3'(row);
        end
      end
    end
    if (dispatch_valid) begin
      read_valid  = start_any;
      read_urgent = start_any;
      read_bound  = dispatch_bound ? start_any : 2'b00;
      read_row    = start_row;
    end
  end

  assign read_slot  = dispatch_valid ? dispatch_slot : request_slot;
  assign read_epoch = dispatch_valid ? dispatch_epoch : request_epoch;
  assign unpin_slot = request_slot;

  // ===========================================================================
  // Ancestor fill
  // ===========================================================================

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else if (step_fire && extract_kind == ENTRY_WALK && extract_level == request_level - 3'd1 && !fill_valid) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (step_fire && extract_kind == ENTRY_WALK && extract_level == request_level - 3'd1 && !fill_valid) begin
      fill_slot        <= request_slot;
      fill_epoch       <= request_epoch;
      fill_level       <= extract_level;
      fill_subtriangle <= request_index[9:2];
      fill_data        <= {parent_flipped, step_result};
    end
  end

  // ===========================================================================
  // Output to the interpolator
  // ===========================================================================

  // The attributes land in the cycle after the context read is granted; the
  // read is asked only once the previous output has been taken, so the
  // interpolator's inputs hold for the two cycles after its accept.
  // The corners' origin is registered the cycle after the start, and the
  // attributes arrive two cycles after it at the earliest
  logic       attribute_clock;
  logic [5:0] origin_i;
  logic [5:0] origin_j;
  logic       origin_upright;
  logic [5:0] corner_origin_i;
  logic [5:0] corner_origin_j;
  logic       corner_upright;
  logic [5:0] corner_step_i;
  logic [5:0] corner_step_j;

  dmm_path_origin u_corners (
    .index    (request_index),
    .format   (request_format),
    .depth    (request_level),
    .origin_i (origin_i),
    .origin_j (origin_j),
    .upright  (origin_upright)
  );

  always_ff @(posedge lane_clock) begin
    corner_origin_i <= origin_i;
    corner_origin_j <= origin_j;
    corner_upright  <= origin_upright;
  end

  assign corner_step_i = corner_upright ? corner_origin_i + 6'd1 : corner_origin_i - 6'd1;
  assign corner_step_j = corner_upright ? corner_origin_j + 6'd1 : corner_origin_j - 6'd1;

  assign context_request = request_valid & ~request_context_read & (output_state == OUTPUT_EMPTY);
  assign context_index   = request_context;
  assign transfer_ready  = (output_state == OUTPUT_LOADING) | (output_state == OUTPUT_FILLED);
  assign transfer        = transfer_ready & (step_final | result_pending);

  clock_gate u_attribute_gate (
    .clk         (clk),
    .enable      ((output_state == OUTPUT_LOADING) | reset),
    .test_enable (scan_en),
    .gated_clk   (attribute_clock)
  );

  always_ff @(posedge attribute_clock) begin
    interp_attributes <= context_data[ATTRIBUTE_WIDTH-1:0];
    interp_tag        <= context_data[ATTRIBUTE_WIDTH +: 16];
    interp_level      <= request_level;
    interp_coord_i    <= {corner_origin_i, corner_step_i, corner_origin_i};
    interp_coord_j    <= {corner_step_j, corner_origin_j, corner_origin_j};
  end

  always_ff @(posedge lane_clock) begin
    if (transfer) begin
      interp_displacement <= step_final ? step_result : step_values;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      output_state <= OUTPUT_EMPTY;
    end else begin
      case (output_state)
        OUTPUT_EMPTY:   output_state <= context_grant ? OUTPUT_LOADING : OUTPUT_EMPTY;
        OUTPUT_LOADING: output_state <= transfer ? OUTPUT_VALID : OUTPUT_FILLED;
        OUTPUT_FILLED:  output_state <= transfer ? OUTPUT_VALID : OUTPUT_FILLED;
        default:        output_state <= interp_ready ? OUTPUT_EMPTY : OUTPUT_VALID;
      endcase
    end
  end

  assign interp_valid = output_state == OUTPUT_VALID;
  assign busy         = request_valid | (output_state != OUTPUT_EMPTY) | fill_valid;

endmodule
