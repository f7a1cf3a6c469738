// =============================================================================
// dmm_two_lane_tb.sv     Directed two-lane hazard cases
// =============================================================================

`timescale 1ns/1ps

module dmm_two_lane_tb;

    // -------------------------------------------------------------------------
    // Lists, in the generator's order
    // -------------------------------------------------------------------------

    localparam int LIST_D1_PRIME            = 0;
    localparam int LIST_D1_DISPLACE         = 1;
    localparam int LIST_D1_SINGLE           = 2;
    localparam int LIST_D1_PAIR             = 3;
    localparam int LIST_D1_CONTROL          = 4;
    localparam int LIST_UNPIN_LOAD          = 5;
    localparam int LIST_UNPIN_STREAM        = 6;
    localparam int LIST_UNPIN_FILLER        = 7;
    localparam int LIST_UNPIN_PIN           = 8;
    localparam int LIST_UNPIN_NEW           = 9;
    localparam int LIST_UNPIN_AGAIN         = 10;
    localparam int LIST_FILL_SET_LOAD       = 11;
    localparam int LIST_FILL_SET_PAIR       = 12;
    localparam int LIST_FILL_SET_SINGLE     = 13;
    localparam int LIST_FILL_SET_PROBE      = 14;
    localparam int LIST_FILL_LOAD           = 15;
    localparam int LIST_FILL_PAIR           = 16;
    localparam int LIST_FILL_SIBLING        = 17;
    localparam int LIST_MACRO_STREAM        = 18;
    localparam int LIST_ROBIN_LOAD          = 19;
    localparam int LIST_ROBIN_STREAM        = 20;
    localparam int LIST_FLUSH_LOAD          = 21;
    localparam int LIST_FLUSH_BUSY          = 22;
    localparam int LIST_FLUSH_OTHER         = 23;
    localparam int LIST_FLUSH_FIRST         = 24;
    localparam int LIST_FLUSH_NEW           = 25;
    localparam int LIST_SCRUB_LOAD          = 26;
    localparam int LIST_SCRUB_BUSY          = 27;
    localparam int LIST_SCRUB_FIRST         = 28;
    localparam int LIST_SCRUB_SECOND        = 29;
    localparam int LIST_SCRUB_AFTER         = 30;
    localparam int LIST_SCRUB_AFTER_SIBLING = 31;
    localparam int LIST_CORE_LOAD           = 32;
    localparam int LIST_CORE_BUSY           = 33;
    localparam int LIST_CORE_TAIL           = 34;
    localparam int LIST_CORE_FIRST          = 35;
    localparam int LIST_CORE_NEW            = 36;
    localparam int LIST_CORE_AFTER          = 37;
    localparam int LIST_REGISTER_BUSY       = 38;
    localparam int LIST_MALFORMED           = 39;
    localparam int LIST_LATENCY_PRIME       = 40;
    localparam int LIST_LATENCY_DISPLACE    = 41;
    localparam int LIST_FILL_MISS           = 42;
    localparam int LIST_FILL_HIT            = 43;
    localparam int LIST_PROBE_MISS          = 44;
    localparam int LIST_PROBE_HIT           = 45;
    localparam int LIST_SPECIAL_LOAD        = 46;
    localparam int LIST_SPECIAL_PAIR        = 47;
    localparam int LIST_API_COUNTING        = 48;
    localparam int LIST_API_FORMAT1         = 49;
    localparam int LIST_API_WALK            = 50;
    localparam int LIST_API_PARENT          = 51;
    localparam int LIST_SCRUB_FLUSH_WALK    = 52;
    localparam int LIST_SCRUB_FLUSH_SIBLING = 53;
    localparam int LIST_COUNT               = 54;

    // Registers
    localparam logic [15:0] REG_ID         = 16'h0000;
    localparam logic [15:0] REG_CONTROL    = 16'h0004;
    localparam logic [15:0] REG_STATUS     = 16'h0008;
    localparam logic [15:0] REG_ERROR      = 16'h000C;
    localparam logic [15:0] REG_HITS       = 16'h0010;
    localparam logic [15:0] REG_TRIANGLES  = 16'h0014;
    localparam logic [15:0] REG_MISSES     = 16'h0018;
    localparam logic [15:0] REG_PROBE_HITS = 16'h001C;
    localparam logic [15:0] REG_PROBE_MISS = 16'h0020;

    localparam logic [31:0] CONTROL_ENABLE        = 32'h0000_0001;
    localparam logic [31:0] CONTROL_FLUSH         = 32'h0000_0002;
    localparam logic [31:0] CONTROL_PROBE_DISABLE = 32'h0000_0004;
    localparam logic [31:0] STATUS_SCRUB          = 32'h0000_0002;
    localparam logic [31:0] ERROR_MALFORMED       = 32'h0000_0002;

    localparam logic [1:0] STATE_ISSUED = 2'd1;
    localparam logic [3:0] GENERATION_ANY = 4'd1;
    localparam logic [3:0] GENERATION_OLD = 4'd2;
    localparam logic [3:0] GENERATION_NEW = 4'd3;

    localparam int TAGS           = 4096;
    localparam int IMAGE_LINES    = 1024;
    localparam int LOG_DEPTH      = 4096;
    localparam int LATENCY_BOUND  = 18;
    localparam int SCRUB_CYCLES   = 256;
    localparam int WATCHDOG_NS    = 400_000;

    // A lane holds at most four micro-triangles and the output stage two, so
    // more than seven in flight behind a held output means both lanes hold work
    localparam int ONE_LANE_HOLD  = 7;

    // One interpolator takes a micro-triangle every four cycles at most, so
    // two outputs fewer than four cycles apart with tri_ready high come from
    // two interpolators
    localparam int INTERPOLATOR_SPACING = 4;

    // Round robin at one output in four cycles: 64 contexts and two lanes'
    // holds ahead of a hit, then its own pipeline
    localparam int SLOW_PHASE_CYCLES = 2500;
    localparam int FAIR_WAIT_BOUND   = (64 + 2 * ONE_LANE_HOLD) * 4 + LATENCY_BOUND;

    // Fill beats write the block buffer in the two cycles after each beat is
    // taken, and a parent hit reads it in its cycles 5 to 7 (three rounds),
    // so hits accepted from eight cycles before the first beat to four after
    // the last cover every overlap with margin
    localparam int FILL_L1_LATENCY = 8;
    localparam int FILL_BEATS      = 4;
    localparam int FILL_LEAD       = 8;
    localparam int FILL_TRAIL      = 4;
    localparam int FILL_DELAY_MAX  = 40;

    // Offsets of the parent hit's accept after the missing-parent hit's,
    // past the other walk's fill and its last level step
    localparam int PROBE_DELAY_MAX = 22;

    // Format-1 block at line 0x1000 whose 11-bit field k holds k
    localparam logic [15:0] COUNTING_TAG     = 16'h0001;
    localparam logic [41:0] COUNTING_ADDRESS = 42'h000_0000_1000;
    localparam logic [15:0] FP16_ONE         = 16'h3C00;

    // Core resets of the scrub_flush run. The pin rises between two edges,
    // and edge 1 is the first to sample it high. Two synchronizer edges, the
    // 256 scrub cycles and the ready registers raise both ready signals at
    // edge 259. A flush write started at edge 232 is acknowledged at about
    // edge 257, inside the scrub.
    localparam int RESET_HOLD_CYCLES = 16;
    localparam int READY_EDGE_BOUND  = 259;
    localparam int FLUSH_SCRUB_MIN   = 230;
    localparam int FLUSH_SCRUB_MAX   = 300;
    localparam int FLUSH_START_EDGES [8] = '{-1, 0, 30, 100, 200, 224, 228, 232};

    logic [31:0]  list_table [64];
    logic [543:0] hits [TAGS];
    logic [303:0] expected [TAGS];
    logic [303:0] standard [TAGS];
    logic [559:0] image [IMAGE_LINES];

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    real  core_period_ns;
    real  core_high_ns;
    logic clk_core;
    logic clk_reg;
    logic rst_core_n;
    logic rst_reg_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.943;
        core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
        clk_core = 1'b0;
        forever begin
            #(core_period_ns - core_high_ns);
            clk_core = 1'b1;
            #(core_high_ns);
            clk_core = 1'b0;
        end
    end

    initial begin
        clk_reg = 1'b0;
        #1.3;
        forever begin
            #2.0;
            clk_reg = ~clk_reg;
        end
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic         hit_valid;
    logic         hit_ready;
    logic [543:0] hit_data;
    logic         tri_valid;
    logic         tri_ready;
    logic [303:0] tri_data;
    logic         l1_req_valid;
    logic         l1_req_ready;
    logic [63:0]  l1_req_data;
    logic         l1_rsp_valid;
    logic         l1_rsp_ready;
    logic [255:0] l1_rsp_data;
    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [16:0]  scan_out;

    temuco_dmm dut (
        .clk_core     (clk_core),
        .clk_reg      (clk_reg),
        .rst_core_n   (rst_core_n),
        .rst_reg_n    (rst_reg_n),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready),
        .hit_data     (hit_data),
        .tri_valid    (tri_valid),
        .tri_ready    (tri_ready),
        .tri_data     (tri_data),
        .l1_req_valid (l1_req_valid),
        .l1_req_ready (l1_req_ready),
        .l1_req_data  (l1_req_data),
        .l1_rsp_valid (l1_rsp_valid),
        .l1_rsp_ready (l1_rsp_ready),
        .l1_rsp_data  (l1_rsp_data),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (17'd0),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // L1, register master and scoreboard
    // -------------------------------------------------------------------------

    int         l1_latency_min;
    int         l1_latency_max;
    int         l1_ready_percent;
    int         l1_gap_percent;
    logic [3:0] l1_generation;
    logic       duplicate_check;

    dmm_tb_l1_model u_l1 (
        .clk            (clk_core),
        .reset_n        (rst_core_n),
        .request_valid  (l1_req_valid),
        .request_ready  (l1_req_ready),
        .request_data   (l1_req_data),
        .response_valid (l1_rsp_valid),
        .response_ready (l1_rsp_ready),
        .response_data  (l1_rsp_data),
        .latency_min    (l1_latency_min),
        .latency_max    (l1_latency_max),
        .ready_percent  (l1_ready_percent),
        .gap_percent    (l1_gap_percent),
        .generation     (l1_generation),
        .stray_wanted   (0),
        .duplicate_check(duplicate_check)
    );

    dmm_tb_reg_master u_reg (
        .clk_reg      (clk_reg),
        .reset_reg_n  (rst_reg_n),
        .reset_core_n (rst_core_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata)
    );

    dmm_tb_scoreboard u_board (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .hit_valid (hit_valid),
        .hit_ready (hit_ready),
        .hit_tag   (hit_data[15:0]),
        .tri_valid (tri_valid),
        .tri_ready (tri_ready),
        .tri_data  (tri_data)
    );

    // -------------------------------------------------------------------------
    // Errors
    // -------------------------------------------------------------------------

    int bench_errors;

    function automatic void fail(input string message);
        bench_errors++;
        if (bench_errors <= 40)
            $display("ERROR %t: %s", $realtime, message);
    endfunction

    // -------------------------------------------------------------------------
    // Hit driver
    // -------------------------------------------------------------------------
    // An urgent tag goes ahead of the queue. Armed for the acknowledge of a
    // register write, it is offered from the first clk_core edge after it.

    int           send_queue [$];
    logic         hit_valid_register;
    logic [543:0] hit_data_register;
    int           urgent_tag;
    bit           urgent_armed;
    bit           urgent_go;
    int           urgent_ack_cycle;
    int           urgent_offer_cycle;

    assign hit_valid = hit_valid_register && rst_core_n;
    assign hit_data  = hit_data_register;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            hit_valid_register <= 1'b0;
            send_queue.delete();
        end
        else if (!hit_valid_register || hit_ready) begin
            if (urgent_go) begin
                urgent_go = 1'b0;
                urgent_offer_cycle = u_board.cycle;
                hit_valid_register <= 1'b1;
                hit_data_register <= hits[urgent_tag];
            end
            else if (send_queue.size() > 0) begin
                hit_valid_register <= 1'b1;
                hit_data_register <= hits[send_queue.pop_front()];
            end
            else
                hit_valid_register <= 1'b0;
        end
    end

    always @(posedge clk_reg)
        if (reg_ack && urgent_armed) begin
            urgent_armed = 1'b0;
            urgent_go = 1'b1;
            urgent_ack_cycle = u_board.cycle;
        end

    // -------------------------------------------------------------------------
    // Output back-pressure
    // -------------------------------------------------------------------------

    int   tri_ready_percent;
    int   tri_ready_period;
    bit   tri_hold;
    logic tri_ready_register;

    assign tri_ready = tri_ready_register && rst_core_n;

    always @(posedge clk_core)
        if (tri_ready_period > 0)
            tri_ready_register <= !tri_hold && (u_board.cycle % tri_ready_period == 0);
        else
            tri_ready_register <= !tri_hold && (int'($urandom_range(99)) < tri_ready_percent);

    // -------------------------------------------------------------------------
    // Core reset rules at the ports
    // -------------------------------------------------------------------------

    int core_reset_edges;
    int cycles_since_release;
    int first_ready_cycle;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_reset_edges <= core_reset_edges + 1;
            cycles_since_release <= 0;
            first_ready_cycle <= -1;
            if (core_reset_edges >= 1 && (hit_ready || l1_rsp_ready || l1_req_valid))
                fail("hit_ready, l1_rsp_ready or l1_req_valid high during the core reset");
        end
        else begin
            core_reset_edges <= 0;
            cycles_since_release <= cycles_since_release + 1;
            if (cycles_since_release < SCRUB_CYCLES && (hit_ready || l1_rsp_ready))
                fail($sformatf("hit_ready or l1_rsp_ready high %0d cycles after the core reset, inside the scrub",
                               cycles_since_release));
            if (hit_ready && first_ready_cycle < 0)
                first_ready_cycle <= u_board.cycle;
        end
    end

    // Counts since the last core reset
    int accepted_at_reset;
    int outputs_at_reset;
    int requests_at_reset;
    int probes_at_reset;

    always @(negedge rst_core_n) begin
        accepted_at_reset = u_board.accepted_count;
        outputs_at_reset = u_board.output_count;
        requests_at_reset = u_l1.request_count;
        probes_at_reset = probes_accepted;
    end

    // Probes of accepted hits: formats 2 and 3 probe, format 1 does not
    int probes_accepted;

    always @(posedge clk_core)
        if (rst_core_n && hit_valid && hit_ready && hit_data[27:26] >= 2'd2)
            probes_accepted++;

    // Outputs fewer than four cycles after the one before
    int last_output_cycle;
    int close_outputs;

    always @(posedge clk_core)
        if (rst_core_n && tri_valid && tri_ready) begin
            if (last_output_cycle >= 0 && u_board.cycle - last_output_cycle < INTERPOLATOR_SPACING)
                close_outputs++;
            last_output_cycle = u_board.cycle;
        end

    // Last output of each tag, and the outputs taken per tag
    logic [303:0] taken [TAGS];
    int           taken_count [TAGS];

    always @(posedge clk_core)
        if (rst_core_n && tri_valid && tri_ready && int'(tri_data[15:0]) < TAGS) begin
            taken[tri_data[15:0]] <= tri_data;
            taken_count[tri_data[15:0]] <= taken_count[tri_data[15:0]] + 1;
        end

    // Edge after the core reset's release, counted from 1, after which
    // hit_ready and l1_rsp_ready are both high; a level sampled at edge k was
    // set by edge k - 1
    int ready_rise_edge;

    always @(posedge clk_core)
        if (!rst_core_n)
            ready_rise_edge <= -1;
        else if (ready_rise_edge < 0 && hit_ready && l1_rsp_ready)
            ready_rise_edge <= cycles_since_release;

    // Edges with either ready signal low while watched
    bit ready_watch;
    int ready_low_edges;

    always @(posedge clk_core)
        if (ready_watch && !(hit_ready && l1_rsp_ready))
            ready_low_edges++;

    // L1 requests and beats taken at the ports, cleared by the latency cases
    int request_cycles [$];
    int beat_cycles [$];

    always @(posedge clk_core)
        if (rst_core_n) begin
            if (l1_req_valid && l1_req_ready)
                request_cycles.push_back(u_board.cycle);
            if (l1_rsp_valid && l1_rsp_ready)
                beat_cycles.push_back(u_board.cycle);
        end

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------

    function automatic int list_base(input int list);
        return int'(list_table[list][31:16]);
    endfunction

    function automatic int list_count(input int list);
        return int'(list_table[list][15:0]);
    endfunction

    function automatic int list_tag(input int list, input int position);
        return list_base(list) + position;
    endfunction

    function automatic logic [41:0] block_address(input int tag);
        return hits[tag][69:28];
    endfunction

    function automatic int requests_for(input logic [41:0] address, input int since);
        int count;
        count = 0;
        for (int number = since; number < u_l1.request_count; number++)
            if (u_l1.log_address[number % LOG_DEPTH] == address)
                count++;
        return count;
    endfunction

    function automatic int output_cycle(input int tag);
        return u_board.done_cycle[tag];
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic send(input int tag);
        send_queue.push_back(tag);
    endtask

    task automatic send_list(input int list);
        for (int position = 0; position < list_count(list); position++)
            send(list_tag(list, position));
    endtask

    task automatic wait_drained(input int timeout, input string step);
        int waited;
        waited = 0;
        while ((send_queue.size() > 0 || hit_valid_register || u_board.in_flight > 0) && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout)
            fail($sformatf("%0d queued and %0d accepted hits without output %0d cycles %s",
                           send_queue.size(), u_board.in_flight, timeout, step));
        wait_cycles(2);
    endtask

    task automatic wait_accepted(input int count, input int timeout, input string step);
        int waited;
        waited = 0;
        while (u_board.accepted_count < count && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout)
            fail($sformatf("%0d of %0d hits accepted after %0d cycles %s", u_board.accepted_count, count, timeout, step));
    endtask

    task automatic wait_hit_ready(input int timeout);
        int waited;
        waited = 0;
        while (!hit_ready && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout)
            fail($sformatf("hit_ready still low %0d cycles after the core reset", timeout));
    endtask

    task automatic l1_settings(input int latency_min, input int latency_max, input int ready_percent, input int gap_percent);
        l1_latency_min = latency_min;
        l1_latency_max = latency_max;
        l1_ready_percent = ready_percent;
        l1_gap_percent = gap_percent;
    endtask

    // Both resets, then the scrub
    task automatic start();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        wait_cycles(20);
        #(core_period_ns * 0.3);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        wait_hit_ready(2000);
        wait_cycles(4);
    endtask

    task automatic check_counters();
        u_reg.expect_read(REG_HITS,      u_board.accepted_count - accepted_at_reset);
        u_reg.expect_read(REG_TRIANGLES, u_board.output_count - outputs_at_reset);
        u_reg.expect_read(REG_MISSES,    u_l1.request_count - requests_at_reset);
        u_reg.expect_read(REG_ERROR,     32'h0000_0000);
    endtask

    task automatic read_probes(output int probe_hits, output int probe_misses);
        logic [31:0] data;
        u_reg.read(REG_PROBE_HITS, data);
        probe_hits = int'(data);
        u_reg.read(REG_PROBE_MISS, data);
        probe_misses = int'(data);
    endtask

    task automatic expect_probes(input int hits_want, input int misses_want, input string step);
        int probe_hits;
        int probe_misses;
        read_probes(probe_hits, probe_misses);
        if (probe_hits != hits_want || probe_misses != misses_want)
            fail($sformatf("PROBE_HITS %0d and PROBE_MISS %0d %s, expected %0d and %0d",
                           probe_hits, probe_misses, step, hits_want, misses_want));
    endtask

    // Register access beside the running task
    bit          background_busy;
    bit          background_write_flag;
    logic [15:0] background_address;
    logic [31:0] background_data;

    always @(posedge background_busy) begin
        u_reg.access(background_write_flag, background_address, background_data, background_data);
        background_busy = 1'b0;
    end

    task automatic background_access(input bit write, input logic [15:0] address, input logic [31:0] data);
        background_write_flag = write;
        background_address = address;
        background_data = data;
        background_busy = 1'b1;
    endtask

    task automatic wait_background(input int timeout, input string step);
        int waited;
        waited = 0;
        while (background_busy && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (background_busy)
            fail($sformatf("register access not acknowledged %0d cycles %s", timeout, step));
    endtask

    // Two tags sent so that the second is offered once the first is taken,
    // plus a number of idle cycles
    task automatic send_pair(input int first, input int second, input int gap);
        int waited;
        send(first);
        waited = 0;
        while (u_board.state[first] != STATE_ISSUED && waited < 2000) begin
            @(posedge clk_core);
            waited++;
        end
        if (gap > 0)
            wait_cycles(gap);
        send(second);
    endtask

    // Held output with more in flight than one lane and the output stage take
    task automatic hold_until_both_lanes_busy(input string step);
        int waited;
        tri_hold = 1'b1;
        waited = 0;
        while (u_board.in_flight <= ONE_LANE_HOLD + 4 && waited < 3000) begin
            @(posedge clk_core);
            waited++;
        end
        wait_cycles(30);
        if (u_board.in_flight <= ONE_LANE_HOLD)
            fail($sformatf("only %0d hits in flight behind the held output %s", u_board.in_flight, step));
        $display("%s: %0d hits in flight behind the held output", step, u_board.in_flight);
    endtask

    // -------------------------------------------------------------------------
    // D1: back-to-back parent hits on one block-buffer macro
    // -------------------------------------------------------------------------
    // Parent hits whose last step reads block words mostly in the odd macro,
    // first alone, then in pairs two cycles apart. Before each, two format-1
    // hits, one in each lane, displace the lane copies.

    task automatic run_d1_latency();
        int worst;
        int shown_in_two_lanes;

        l1_settings(20, 20, 100, 0);
        start();
        send_list(LIST_D1_PRIME);
        wait_drained(5000, "after the D1 primes");
        send_pair(list_tag(LIST_D1_DISPLACE, 0), list_tag(LIST_D1_DISPLACE, 1), 0);
        wait_drained(3000, "after the first displacing pair");
        worst = 0;
        shown_in_two_lanes = 0;

        for (int pair = 0; pair < list_count(LIST_D1_PAIR) / 2; pair++) begin
            int first;
            int second;
            int first_latency;
            int second_latency;

            // Each hit of the pair alone, with the lane copies displaced
            for (int position = 0; position < 2; position++) begin
                int single;
                int latency;
                send_pair(list_tag(LIST_D1_DISPLACE, 6 * pair + 2 * position + 2),
                          list_tag(LIST_D1_DISPLACE, 6 * pair + 2 * position + 3), 0);
                wait_drained(3000, "after a displacing pair");
                wait_cycles(20);
                single = list_tag(LIST_D1_SINGLE, 2 * pair + position);
                send(single);
                wait_drained(3000, "after a single D1 hit");
                latency = u_board.latency(single);
                $display("d1 pair %0d hit %0d alone latency: %0d", pair, position, latency);
                if (latency > worst)
                    worst = latency;
                if (latency > LATENCY_BOUND || latency < 0)
                    fail($sformatf("D1 pair %0d hit %0d alone latency %0d, bound %0d", pair, position, latency,
                                   LATENCY_BOUND));
            end

            send_pair(list_tag(LIST_D1_DISPLACE, 6 * pair + 6), list_tag(LIST_D1_DISPLACE, 6 * pair + 7), 0);
            wait_drained(3000, "after a displacing pair");
            wait_cycles(20);

            first = list_tag(LIST_D1_PAIR, 2 * pair);
            second = list_tag(LIST_D1_PAIR, 2 * pair + 1);
            send_pair(first, second, 0);
            wait_drained(3000, "after a D1 pair");
            if (u_board.accept_cycle[second] - u_board.accept_cycle[first] != 2)
                fail($sformatf("D1 pair %0d accepted %0d cycles apart, not two", pair,
                               u_board.accept_cycle[second] - u_board.accept_cycle[first]));
            first_latency = u_board.latency(first);
            second_latency = u_board.latency(second);
            $display("d1 pair %0d latency: first %0d, second %0d (outputs %0d cycles apart)", pair,
                     first_latency, second_latency, output_cycle(second) - output_cycle(first));
            if (first_latency > worst)
                worst = first_latency;
            if (second_latency > worst)
                worst = second_latency;
            if (first_latency > LATENCY_BOUND || first_latency < 0 || second_latency > LATENCY_BOUND || second_latency < 0)
                fail($sformatf("D1 pair %0d latencies %0d and %0d, bound %0d", pair, first_latency, second_latency,
                               LATENCY_BOUND));

            // The same parents again with the words in the lane copies
            wait_cycles(20);
            first = list_tag(LIST_D1_CONTROL, 2 * pair);
            second = list_tag(LIST_D1_CONTROL, 2 * pair + 1);
            send_pair(first, second, 0);
            wait_drained(3000, "after a D1 control pair");
            $display("d1 control pair %0d latency: first %0d, second %0d (outputs %0d cycles apart)", pair,
                     u_board.latency(first), u_board.latency(second), output_cycle(second) - output_cycle(first));
            if (output_cycle(second) - output_cycle(first) < INTERPOLATOR_SPACING)
                shown_in_two_lanes++;
        end

        // The dispatch sends the second hit to the lane whose interpolator
        // frees first, whatever the word layout, so a control pair that leaves
        // fewer than four cycles apart shows the pairs use both lanes
        if (shown_in_two_lanes == 0)
            fail("no D1 control pair left fewer than four cycles apart: two lanes not shown");
        $display("FIGURE d1_latency_cycles %0d", worst);
        expect_probes(list_count(LIST_D1_SINGLE) + list_count(LIST_D1_PAIR) + list_count(LIST_D1_CONTROL),
                      list_count(LIST_D1_PRIME), "after the D1 pairs");
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Two lanes unpinning one slot
    // -------------------------------------------------------------------------
    // Hits on block X leave both lanes at nearby cycles. Then every other
    // slot is pinned by hits held behind the output, and a miss must take X's
    // slot, which only a correct pin count leaves free.

    task automatic run_unpin();
        int          since;
        int          waited;
        int          adjacent;
        logic [41:0] x_address;
        logic [41:0] new_address;

        l1_settings(20, 20, 100, 0);
        start();
        x_address = block_address(list_base(LIST_UNPIN_AGAIN));
        new_address = block_address(list_base(LIST_UNPIN_NEW));
        send_list(LIST_UNPIN_LOAD);
        wait_drained(20000, "after loading 32 blocks");
        if (u_l1.request_count - requests_at_reset != 32)
            fail($sformatf("%0d L1 requests for the 32 blocks of the unpin run", u_l1.request_count - requests_at_reset));

        // Hits on X back to back, output free
        close_outputs = 0;
        last_output_cycle = -1;
        send_list(LIST_UNPIN_STREAM);
        wait_drained(5000, "after the hits on X");
        adjacent = 0;
        for (int position = 1; position < list_count(LIST_UNPIN_STREAM); position++) begin
            int apart;
            apart = output_cycle(list_tag(LIST_UNPIN_STREAM, position)) -
                    output_cycle(list_tag(LIST_UNPIN_STREAM, position - 1));
            if (apart == 1 || apart == -1)
                adjacent++;
        end

        // Two hits of one block that leave in adjacent cycles with tri_ready
        // high were ready within a cycle of each other in two lanes, so their
        // last steps, and unpins, fell in one cycle or neighbouring ones
        $display("unpin stream: %0d outputs fewer than four cycles after the one before, %0d pairs one cycle apart",
                 close_outputs, adjacent);
        if (adjacent < 4)
            fail($sformatf("only %0d pairs of hits on X left in adjacent cycles", adjacent));
        if (u_l1.request_count - requests_at_reset != 32)
            fail("a resident block was fetched again during the hits on X");

        // Every slot but X's pinned, then the miss
        tri_hold = 1'b1;
        send_list(LIST_UNPIN_FILLER);
        send_list(LIST_UNPIN_PIN);
        wait_accepted(u_board.accepted_count + list_count(LIST_UNPIN_FILLER) + list_count(LIST_UNPIN_PIN), 3000,
                      "with the output held");
        wait_cycles(20);
        since = u_l1.request_count;
        send_list(LIST_UNPIN_NEW);
        waited = 0;
        while (requests_for(new_address, since) == 0 && waited < 400) begin
            @(posedge clk_core);
            waited++;
        end
        if (requests_for(new_address, since) == 0)
            fail("no slot for a miss with X's slot the only one unpinned");
        else
            $display("miss fetched %0d cycles after its hit was sent, all other slots pinned", waited);
        wait_cycles(50);
        tri_hold = 1'b0;
        wait_drained(5000, "after the pinned hits");

        since = u_l1.request_count;
        send_list(LIST_UNPIN_AGAIN);
        wait_drained(3000, "after the hit on X");
        if (requests_for(x_address, since) != 1)
            fail($sformatf("block X fetched %0d times after its slot was taken, expected once",
                           requests_for(x_address, since)));
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Both lanes filling one ancestor-cache key
    // -------------------------------------------------------------------------
    // Each pair misses on one parent in both lanes, two to four cycles apart,
    // and both walks fill it; a third child must then hit. First, two such
    // keys and two single fills share one set, where a second copy of a key
    // would push the first key out of its four ways.

    task automatic run_fill_key();
        int pairs;
        int set_pairs;
        int close_pairs;

        l1_settings(20, 20, 100, 0);
        start();
        close_pairs = 0;

        // One set, blocks taking slots 0 to 3 in turn
        for (int position = 0; position < list_count(LIST_FILL_SET_LOAD); position++) begin
            send(list_tag(LIST_FILL_SET_LOAD, position));
            wait_drained(3000, "after a set load");
        end
        set_pairs = list_count(LIST_FILL_SET_PAIR) / 2;
        for (int pair = 0; pair < set_pairs; pair++) begin
            int first;
            int second;
            first = list_tag(LIST_FILL_SET_PAIR, 2 * pair);
            second = list_tag(LIST_FILL_SET_PAIR, 2 * pair + 1);
            wait_cycles(10);
            send_pair(first, second, 0);
            wait_drained(3000, "after a set pair");
            if (output_cycle(second) - output_cycle(first) < INTERPOLATOR_SPACING)
                close_pairs++;
        end
        for (int position = 0; position < list_count(LIST_FILL_SET_SINGLE); position++) begin
            send(list_tag(LIST_FILL_SET_SINGLE, position));
            wait_drained(3000, "after a set single");
        end
        for (int position = 0; position < list_count(LIST_FILL_SET_PROBE); position++) begin
            send(list_tag(LIST_FILL_SET_PROBE, position));
            wait_drained(3000, "after a set probe");
        end
        expect_probes(list_count(LIST_FILL_SET_PROBE), list_count(LIST_FILL_SET_LOAD) + 2 * set_pairs +
                      list_count(LIST_FILL_SET_SINGLE), "after four keys of one set");

        // Pairs on parents of two more blocks
        send_list(LIST_FILL_LOAD);
        wait_drained(3000, "after the fill loads");
        pairs = list_count(LIST_FILL_SIBLING);
        for (int pair = 0; pair < pairs; pair++) begin
            int first;
            int second;
            int third;
            first = list_tag(LIST_FILL_PAIR, 2 * pair);
            second = list_tag(LIST_FILL_PAIR, 2 * pair + 1);
            third = list_tag(LIST_FILL_SIBLING, pair);
            wait_cycles(10);
            send_pair(first, second, pair % 3);
            wait_drained(3000, "after a fill pair");
            if (output_cycle(second) - output_cycle(first) < INTERPOLATOR_SPACING)
                close_pairs++;
            wait_cycles(10);
            send(third);
            wait_drained(3000, "after a fill sibling");
        end

        // Outputs fewer than four cycles apart come from two interpolators, so
        // those pairs walked and filled in both lanes together
        $display("fill pairs: %0d of %0d left fewer than four cycles apart", close_pairs, set_pairs + pairs);
        if (close_pairs == 0)
            fail("no fill pair walked in both lanes together");
        expect_probes(list_count(LIST_FILL_SET_PROBE) + pairs,
                      list_count(LIST_FILL_SET_LOAD) + 2 * set_pairs + list_count(LIST_FILL_SET_SINGLE) +
                      list_count(LIST_FILL_LOAD) + 2 * pairs, "after the fill pairs and their siblings");
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Both lanes reading one block-buffer macro
    // -------------------------------------------------------------------------
    // Hits over 48 blocks, more than the slots, so fill beats are written
    // while both lanes read.

    task automatic run_macro_share();
        int probe_hits;
        int probe_misses;

        l1_settings(3, 30, 100, 10);
        tri_ready_percent = 100;
        start();
        close_outputs = 0;
        last_output_cycle = -1;
        send_list(LIST_MACRO_STREAM);
        wait_drained(60000, "after the block-buffer stream");
        $display("block-buffer stream: %0d outputs fewer than four cycles after the one before, %0d L1 requests",
                 close_outputs, u_l1.request_count - requests_at_reset);
        if (close_outputs < list_count(LIST_MACRO_STREAM) / 4)
            fail($sformatf("only %0d outputs close enough to show both lanes working", close_outputs));
        if (u_l1.request_count - requests_at_reset <= 32)
            fail("no slot was refilled during the stream");
        read_probes(probe_hits, probe_misses);
        if (probe_hits + probe_misses != probes_accepted - probes_at_reset)
            fail($sformatf("PROBE_HITS %0d and PROBE_MISS %0d for %0d probes", probe_hits, probe_misses,
                           probes_accepted - probes_at_reset));
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Output round robin under back-pressure
    // -------------------------------------------------------------------------

    task automatic run_round_robin();
        int phase_start;
        int slow_first;
        int slow_last;
        int worst;

        l1_settings(10, 10, 100, 0);
        tri_ready_percent = 100;
        start();
        send_list(LIST_ROBIN_LOAD);
        wait_drained(5000, "after the round-robin loads");
        send_list(LIST_ROBIN_STREAM);

        // Random back-pressure, then long holds with both lanes finishing
        for (int phase = 0; phase < 3; phase++) begin
            int burst;
            tri_ready_percent = 25 + 20 * phase;
            wait_cycles(300);
            hold_until_both_lanes_busy($sformatf("round-robin hold %0d", phase));
            wait_cycles(100 + 150 * phase);
            tri_ready_percent = 100;
            tri_hold = 1'b0;

            // Outputs in consecutive cycles after the release
            @(posedge clk_core);
            burst = 0;
            while (burst < 40) begin
                @(posedge clk_core);
                if (!(tri_valid && tri_ready))
                    break;
                burst++;
            end
            $display("round-robin hold %0d: %0d outputs in consecutive cycles after the release", phase, burst);
        end

        // One output in four cycles, below the intake's rate, so the 64
        // contexts stay in use and both lanes loaded. Served in turn, a hit
        // waits for at most the contexts ahead of it and both lanes' holds,
        // an output every four cycles, plus its own pipeline.
        tri_ready_period = 4;
        phase_start = u_board.cycle;
        slow_first = u_board.accepted_count;
        wait_cycles(SLOW_PHASE_CYCLES);
        slow_last = u_board.accepted_count;
        tri_ready_period = 0;
        tri_ready_percent = 100;
        wait_drained(30000, "after the round-robin stream");
        worst = 0;
        for (int tag = list_base(LIST_ROBIN_STREAM); tag < list_base(LIST_ROBIN_STREAM) + list_count(LIST_ROBIN_STREAM); tag++)
            if (u_board.accept_cycle[tag] >= phase_start &&
                u_board.accept_cycle[tag] < phase_start + SLOW_PHASE_CYCLES - FAIR_WAIT_BOUND &&
                u_board.latency(tag) > worst)
                worst = u_board.latency(tag);
        $display("round robin at one output in four cycles: %0d hits accepted, largest latency %0d, bound %0d",
                 slow_last - slow_first, worst, FAIR_WAIT_BOUND);
        if (worst > FAIR_WAIT_BOUND || slow_last - slow_first < 100)
            fail($sformatf("a hit waited %0d cycles with an output every four cycles, bound %0d", worst,
                           FAIR_WAIT_BOUND));
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Flush with both lanes busy
    // -------------------------------------------------------------------------

    task automatic run_flush();
        int          since;
        int          ack_before;
        int          first_tag;
        logic [41:0] new_address [2];

        l1_settings(20, 20, 100, 0);
        l1_generation = GENERATION_OLD;
        start();
        new_address[0] = block_address(list_base(LIST_FLUSH_NEW));
        new_address[1] = block_address(list_base(LIST_FLUSH_NEW) + 1);
        send_list(LIST_FLUSH_LOAD);
        wait_drained(3000, "after the flush loads");

        // Old-data hits held in both lanes, other blocks behind them
        send_list(LIST_FLUSH_BUSY);
        hold_until_both_lanes_busy("flush");
        send_list(LIST_FLUSH_OTHER);
        wait_accepted(accepted_at_reset + list_count(LIST_FLUSH_LOAD) + list_count(LIST_FLUSH_BUSY) +
                      list_count(LIST_FLUSH_OTHER), 3000, "before the flush");

        // Flush; new data from its acknowledge, and a hit in the cycle after it
        first_tag = list_base(LIST_FLUSH_FIRST);
        urgent_tag = first_tag;
        urgent_armed = 1'b1;
        ack_before = u_reg.ack_count;
        since = u_l1.request_count;
        background_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        while (u_reg.ack_count == ack_before && u_board.cycle < 200000)
            @(posedge clk_core);
        l1_generation = GENERATION_NEW;
        wait_background(1000, "for the flush");
        wait_cycles(4);
        if (u_board.accept_cycle[first_tag] != urgent_offer_cycle + 1 || urgent_offer_cycle != urgent_ack_cycle)
            fail($sformatf("hit after the flush acknowledge (cycle %0d) offered at %0d and accepted at %0d",
                           urgent_ack_cycle, urgent_offer_cycle, u_board.accept_cycle[first_tag]));
        send_list(LIST_FLUSH_NEW);
        wait_cycles(100);
        tri_hold = 1'b0;
        wait_drained(20000, "after the flush");
        for (int block = 0; block < 2; block++)
            if (requests_for(new_address[block], since) != 1)
                fail($sformatf("flushed block %h fetched %0d times after the flush, expected once",
                               new_address[block], requests_for(new_address[block], since)));
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE);
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Ancestor-cache scrub with both lanes busy
    // -------------------------------------------------------------------------
    // After the flush acknowledge the scrub is running: a fill made in it is
    // dropped, so the second child of a parent misses too. After the scrub a
    // fill is kept and the next child hits.

    task automatic run_scrub();
        int          probe_hits;
        int          probe_misses;
        int          waited;
        logic [31:0] status;

        l1_settings(4, 4, 100, 0);
        tri_ready_percent = 60;
        start();
        send_list(LIST_SCRUB_LOAD);
        wait_drained(3000, "after the scrub loads");
        read_probes(probe_hits, probe_misses);

        // Format-1 traffic in both lanes, then the flush
        send_list(LIST_SCRUB_BUSY);
        hold_until_both_lanes_busy("scrub");
        wait_accepted(accepted_at_reset + list_count(LIST_SCRUB_LOAD) + list_count(LIST_SCRUB_BUSY), 3000,
                      "before the flush");
        urgent_tag = list_base(LIST_SCRUB_FIRST);
        urgent_armed = 1'b1;
        background_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        while (urgent_armed)
            @(posedge clk_core);
        tri_ready_percent = 100;
        tri_hold = 1'b0;
        wait_background(3000, "for the flush");
        wait_cycles(2);
        if (u_board.accept_cycle[list_base(LIST_SCRUB_FIRST)] != urgent_offer_cycle + 1 ||
            urgent_offer_cycle != urgent_ack_cycle)
            fail($sformatf("hit after the flush acknowledge (cycle %0d) offered at %0d and accepted at %0d",
                           urgent_ack_cycle, urgent_offer_cycle, u_board.accept_cycle[list_base(LIST_SCRUB_FIRST)]));
        send(list_base(LIST_SCRUB_FIRST) + 1);
        waited = 0;
        while ((u_board.state[list_base(LIST_SCRUB_FIRST)] == STATE_ISSUED ||
                u_board.state[list_base(LIST_SCRUB_FIRST) + 1] == STATE_ISSUED ||
                u_board.accept_cycle[list_base(LIST_SCRUB_FIRST) + 1] < urgent_ack_cycle) && waited < 3000) begin
            @(posedge clk_core);
            waited++;
        end
        send_list(LIST_SCRUB_SECOND);
        waited = 0;
        while ((u_board.state[list_base(LIST_SCRUB_SECOND)] == STATE_ISSUED ||
                u_board.state[list_base(LIST_SCRUB_SECOND) + 1] == STATE_ISSUED ||
                u_board.accept_cycle[list_base(LIST_SCRUB_SECOND) + 1] < urgent_ack_cycle) && waited < 3000) begin
            @(posedge clk_core);
            waited++;
        end
        u_reg.read(REG_STATUS, status);
        $display("scrub: children probed and STATUS read %0d cycles after the flush acknowledge, STATUS %08h",
                 u_board.cycle - urgent_ack_cycle, status);
        if ((status & STATUS_SCRUB) == '0)
            fail("scrub over before the second children were probed: the case did not probe inside it");
        wait_drained(3000, "after the children in the scrub");
        expect_probes(probe_hits, probe_misses + 2 * list_count(LIST_SCRUB_FIRST), "after the children in the scrub");

        // After the scrub
        waited = 0;
        do begin
            u_reg.read(REG_STATUS, status);
            waited++;
        end while ((status & STATUS_SCRUB) != '0 && waited < 100);
        send_list(LIST_SCRUB_AFTER);
        wait_drained(3000, "after the children after the scrub");
        send_list(LIST_SCRUB_AFTER_SIBLING);
        wait_drained(3000, "after the siblings after the scrub");
        expect_probes(probe_hits + list_count(LIST_SCRUB_AFTER_SIBLING),
                      probe_misses + 2 * list_count(LIST_SCRUB_FIRST) + list_count(LIST_SCRUB_AFTER),
                      "after the scrub");
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Core reset alone with both lanes busy
    // -------------------------------------------------------------------------

    task automatic run_reset_core();
        int          ack_before;
        int          first_tag;
        logic [31:0] status;

        l1_settings(10, 40, 80, 10);
        tri_ready_percent = 70;
        start();
        send_list(LIST_CORE_LOAD);
        wait_drained(3000, "after the core loads");

        // Reset with both lanes busy and a write held across it
        send_list(LIST_CORE_BUSY);
        hold_until_both_lanes_busy("first core reset");
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        tri_hold = 1'b0;
        repeat (4) @(posedge clk_reg);
        ack_before = u_reg.ack_count;
        background_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        wait_cycles(40);
        if (u_reg.ack_count != ack_before)
            fail("register write acknowledged during the core reset");
        #(core_period_ns * 0.4);
        rst_core_n = 1'b1;
        wait_background(2000, "for the write held across the core reset");
        if (u_reg.ack_count != ack_before + 1)
            fail($sformatf("write held across the core reset acknowledged %0d times", u_reg.ack_count - ack_before));
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        check_counters();
        wait_hit_ready(2000);

        // Second reset with both lanes busy on the first slot's block, whose
        // slot and epoch the first new block takes; a read and a hit from
        // the release
        send_list(LIST_CORE_LOAD);
        send_list(LIST_CORE_BUSY);
        wait_drained(10000, "before the second core reset");
        send_list(LIST_MALFORMED);
        wait_drained(1000, "after the malformed hit");
        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
        send_list(LIST_CORE_TAIL);
        hold_until_both_lanes_busy("second core reset");
        @(negedge clk_reg);
        rst_core_n = 1'b0;
        tri_hold = 1'b0;
        wait_cycles(12);
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        first_tag = list_base(LIST_CORE_FIRST);
        send(first_tag);
        u_reg.read(REG_STATUS, status);
        if ((status & STATUS_SCRUB) == '0 || status[14:8] != 7'd0)
            fail($sformatf("STATUS %08h in the first access after the core reset, expected the scrub and no context",
                           status));
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE);
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
        u_reg.expect_read(REG_HITS, 32'h0000_0000);
        u_reg.expect_read(REG_PROBE_MISS, 32'h0000_0000);
        if (cycles_since_release >= SCRUB_CYCLES)
            fail("register reads after the core reset outlasted the scrub");
        wait_drained(3000, "after the first hit after the core reset");
        if (u_board.accept_cycle[first_tag] != first_ready_cycle)
            fail($sformatf("first hit after the core reset accepted at cycle %0d, hit_ready first high at %0d",
                           u_board.accept_cycle[first_tag], first_ready_cycle));

        // New blocks into the emptied slots in both lanes, then mixed traffic
        for (int position = 0; position < list_count(LIST_CORE_NEW); position += 2)
            send_pair(list_tag(LIST_CORE_NEW, position), list_tag(LIST_CORE_NEW, position + 1), 0);
        wait_drained(5000, "after the new blocks");
        send_list(LIST_CORE_AFTER);
        wait_drained(10000, "after the core reset traffic");
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Register reset alone with both lanes busy
    // -------------------------------------------------------------------------

    task automatic run_reset_reg();
        int          outputs_before;
        int          restarts_before;
        logic [31:0] data;

        l1_settings(10, 40, 80, 10);
        tri_ready_percent = 80;
        start();
        u_reg.write(REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        send_list(LIST_MALFORMED);
        send_list(LIST_REGISTER_BUSY);
        wait_accepted(accepted_at_reset + 100, 5000, "before the register reset");
        hold_until_both_lanes_busy("register reset");

        // Reset with a read waiting; the output resumes inside it
        @(negedge clk_reg);
        restarts_before = u_reg.restart_count;
        background_access(1'b0, REG_HITS, '0);
        @(posedge clk_reg);
        #(0.7);
        rst_reg_n = 1'b0;
        outputs_before = u_board.output_count;
        tri_hold = 1'b0;
        repeat (6) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        wait_background(2000, "for the read across the register reset");
        data = background_data;
        if (u_reg.restart_count != restarts_before + 1)
            fail("read waiting at the register reset not started again in the first cycle after it");
        if (u_board.output_count == outputs_before)
            fail("no output during the register reset");
        if (data == 0 || data > u_board.accepted_count - accepted_at_reset)
            fail($sformatf("HITS read across the register reset %0d, bench count %0d", data,
                           u_board.accepted_count - accepted_at_reset));
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
        u_reg.write(REG_ERROR, ERROR_MALFORMED);
        wait_drained(30000, "after the register reset");
        expect_probes(0, probes_accepted - probes_at_reset, "with probe_disable kept across the register reset");
        check_counters();
        u_reg.write(REG_CONTROL, CONTROL_ENABLE);
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE);
    endtask

    // -------------------------------------------------------------------------
    // Parent-hit latency against fill beats and ancestor-cache fills
    // -------------------------------------------------------------------------
    // Each step starts from a core reset, so that only the offset changes:
    // the parents of LX cached, both lane copies on format-1 blocks, the
    // block buffer idle.

    task automatic latency_setup(output int prime_probes, output int prime_blocks);
        logic [41:0] addresses [$];

        // Reset away from a clk_core edge; the register reads before it end
        // on clk_reg edges, which can meet a clk_core edge exactly
        @(posedge clk_core);
        #(core_period_ns * 0.3);
        start();
        prime_probes = 0;
        for (int position = 0; position < list_count(LIST_LATENCY_PRIME); position++) begin
            int tag;
            tag = list_tag(LIST_LATENCY_PRIME, position);
            if (hits[tag][27:26] >= 2'd2)
                prime_probes++;
            if (!(block_address(tag) inside {addresses}))
                addresses.push_back(block_address(tag));
            send(tag);
            wait_drained(3000, "after a latency prime");
        end
        prime_blocks = addresses.size();
        send_pair(list_tag(LIST_LATENCY_DISPLACE, 0), list_tag(LIST_LATENCY_DISPLACE, 1), 0);
        wait_drained(3000, "after the latency displacing pair");
        wait_cycles(20);
        request_cycles.delete();
        beat_cycles.delete();
    endtask

    task automatic wait_issued(input int tag);
        int waited;
        waited = 0;
        while (u_board.state[tag] != STATE_ISSUED && waited < 2000) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= 2000)
            fail($sformatf("hit %04h not accepted after %0d cycles", tag, waited));
    endtask

    // Exact probe and request counts of one step, then the counters
    task automatic latency_counts(input int probe_hits, input int probe_misses, input int requests, input string step);
        expect_probes(probe_hits, probe_misses, step);
        if (u_l1.request_count - requests_at_reset != requests)
            fail($sformatf("%0d L1 requests %s, expected %0d", u_l1.request_count - requests_at_reset, step, requests));
        check_counters();
    endtask

    task automatic check_latency(input int tag, input string step);
        int latency;
        latency = u_board.latency(tag);
        if (latency > LATENCY_BOUND || latency < 0)
            fail($sformatf("parent hit %04h latency %0d %s, bound %0d", tag, latency, step, LATENCY_BOUND));
    endtask

    // A parent hit accepted while the beats of another block's fill arrive
    task automatic run_fill_latency();
        int worst;
        int missing;
        int prime_probes;
        int prime_blocks;
        int miss;

        l1_settings(FILL_L1_LATENCY, FILL_L1_LATENCY, 100, 0);
        miss = list_base(LIST_FILL_MISS);
        worst = 0;
        missing = 0;
        for (int position = 0; position < list_count(LIST_FILL_HIT); position++) begin
            int hit;
            int window_end;
            bit reached [int];
            hit = list_tag(LIST_FILL_HIT, position);
            reached.delete();

            // Alone, for reference
            latency_setup(prime_probes, prime_blocks);
            send(hit);
            wait_drained(3000, "after a fill_latency hit alone");
            $display("fill_latency hit %04h alone: latency %0d", hit, u_board.latency(hit));
            check_latency(hit, "alone");
            latency_counts(1, prime_probes, prime_blocks, "after a fill_latency hit alone");

            window_end = FILL_DELAY_MAX;
            for (int delay = 0; delay <= FILL_DELAY_MAX; delay++) begin
                int offset;
                int latency;
                string beats;
                latency_setup(prime_probes, prime_blocks);
                send(miss);
                wait_issued(miss);
                wait_cycles(delay);
                send(hit);
                wait_drained(3000, "after a fill_latency step");
                latency = u_board.latency(hit);
                if (request_cycles.size() != 1 || beat_cycles.size() != FILL_BEATS) begin
                    fail($sformatf("fill_latency delay %0d: %0d requests and %0d beats, expected 1 and %0d", delay,
                                   request_cycles.size(), beat_cycles.size(), FILL_BEATS));
                    break;
                end
                beats = "";
                foreach (beat_cycles[beat])
                    beats = {beats, $sformatf(" %0d", beat_cycles[beat])};
                offset = u_board.accept_cycle[hit] - beat_cycles[0];
                window_end = beat_cycles[FILL_BEATS - 1] - beat_cycles[0] + FILL_TRAIL;
                reached[offset] = 1'b1;
                $display("fill_latency hit %04h: miss accepted at %0d, request at %0d, beats at%s; hit accepted at %0d, %0d cycles from the first beat; latency %0d",
                         hit, u_board.accept_cycle[miss], request_cycles[0], beats, u_board.accept_cycle[hit], offset,
                         latency);
                if (latency > worst)
                    worst = latency;
                check_latency(hit, $sformatf("%0d cycles from the first beat", offset));
                latency_counts(1, prime_probes + 1, prime_blocks + 1, "after a fill_latency step");
                if (offset > window_end)
                    break;
            end

            // Every offset of the window, or the hit could not be taken there
            for (int offset = -FILL_LEAD; offset <= window_end; offset++)
                if (!reached.exists(offset)) begin
                    missing++;
                    $display("fill_latency hit %04h: not accepted %0d cycles from the first beat", hit, offset);
                end
            if (!reached.exists(-FILL_LEAD) || !reached.exists(window_end))
                fail($sformatf("fill_latency hit %04h: the sweep does not span %0d to %0d cycles from the first beat",
                               hit, -FILL_LEAD, window_end));
        end
        $display("fill_latency: %0d offsets of the window not reached", missing);
        $display("FIGURE fill_latency_cycles %0d", worst);
    endtask

    // A parent hit probed just after the cache grants the other lane's fill
    task automatic run_probe_wait_latency();
        int worst;
        int prime_probes;
        int prime_blocks;
        int walk;

        l1_settings(FILL_L1_LATENCY, FILL_L1_LATENCY, 100, 0);
        walk = list_base(LIST_PROBE_MISS);
        worst = 0;
        for (int position = 0; position < list_count(LIST_PROBE_HIT); position++) begin
            int hit;
            bit reached [int];
            hit = list_tag(LIST_PROBE_HIT, position);
            reached.delete();

            // The walk alone, then the parent hit alone
            latency_setup(prime_probes, prime_blocks);
            send(walk);
            wait_drained(3000, "after the missing-parent hit alone");
            $display("probe_wait_latency walk %04h alone: latency %0d, last level step due at cycle %0d after its accept",
                     walk, u_board.latency(walk), u_board.latency(walk) - 9);
            latency_counts(0, prime_probes + 1, prime_blocks, "after the missing-parent hit alone");
            latency_setup(prime_probes, prime_blocks);
            send(hit);
            wait_drained(3000, "after a probe_wait_latency hit alone");
            $display("probe_wait_latency hit %04h alone: latency %0d", hit, u_board.latency(hit));
            check_latency(hit, "alone");
            latency_counts(1, prime_probes, prime_blocks, "after a probe_wait_latency hit alone");

            for (int delay = 0; delay <= PROBE_DELAY_MAX; delay++) begin
                int offset;
                int latency;
                int after_step;
                latency_setup(prime_probes, prime_blocks);
                send(walk);
                wait_issued(walk);
                wait_cycles(delay);
                send(hit);
                wait_drained(3000, "after a probe_wait_latency step");
                latency = u_board.latency(hit);
                offset = u_board.accept_cycle[hit] - u_board.accept_cycle[walk];

                // The hit probes in its cycle 3. The walk's last level step
                // is nine cycles before its tri_valid, and the walk reaches
                // the parent one step earlier, so its fill waits for the
                // cache port from the cycle of the last step.
                after_step = offset + 3 - (u_board.latency(walk) - 9);
                reached[after_step] = 1'b1;
                $display("probe_wait_latency hit %04h: walk accepted at %0d, its tri_valid at %0d (latency %0d); hit accepted at %0d, %0d cycles after the walk, probe due %0d cycles after the walk's last level step; latency %0d",
                         hit, u_board.accept_cycle[walk], u_board.first_valid_cycle[walk] - 1, u_board.latency(walk),
                         u_board.accept_cycle[hit], offset, after_step, latency);
                if (latency > worst)
                    worst = latency;
                check_latency(hit, $sformatf("%0d cycles after the missing-parent hit", offset));
                latency_counts(1, prime_probes + 1, prime_blocks, "after a probe_wait_latency step");
            end
            for (int after_step = -1; after_step <= 3; after_step++)
                if (!reached.exists(after_step))
                    fail($sformatf("probe_wait_latency hit %04h: no probe %0d cycles after the walk's last level step", hit,
                                   after_step));
        end
        $display("FIGURE probe_wait_latency_cycles %0d", worst);
    endtask

    // -------------------------------------------------------------------------
    // Infinite and NaN directions in both lanes
    // -------------------------------------------------------------------------
    // Format-1 hits with one direction of FP16 infinities or NaNs, in pairs
    // two cycles apart on a resident block. Both hits of a pair carry the same
    // directions, so a pair whose outputs leave fewer than four cycles apart
    // has put one of them through the interpolator of lane 1.

    task automatic run_direction_special();
        int pairs;
        int split_pairs;

        l1_settings(20, 20, 100, 0);
        start();
        send_list(LIST_SPECIAL_LOAD);
        wait_drained(3000, "after the special-direction loads");
        pairs = list_count(LIST_SPECIAL_PAIR) / 2;
        split_pairs = 0;
        for (int pair = 0; pair < pairs; pair++) begin
            int first;
            int second;
            int apart;
            first = list_tag(LIST_SPECIAL_PAIR, 2 * pair);
            second = list_tag(LIST_SPECIAL_PAIR, 2 * pair + 1);
            wait_cycles(10);
            send_pair(first, second, 0);
            wait_drained(3000, "after a special-direction pair");
            apart = output_cycle(second) - output_cycle(first);
            $display("special-direction pair %0d: accepted %0d cycles apart, outputs %0d cycles apart", pair,
                     u_board.accept_cycle[second] - u_board.accept_cycle[first], apart);
            if (apart < INTERPOLATOR_SPACING && apart > -INTERPOLATOR_SPACING)
                split_pairs++;
            else
                fail($sformatf("special-direction pair %0d left %0d cycles apart: not shown in two lanes", pair, apart));
        end
        $display("FIGURE direction_special_pairs_in_two_lanes %0d of %0d", split_pairs, pairs);
        if (u_l1.request_count - requests_at_reset != list_count(LIST_SPECIAL_LOAD))
            fail($sformatf("%0d L1 requests for the %0d special-direction blocks", u_l1.request_count - requests_at_reset,
                           list_count(LIST_SPECIAL_LOAD)));
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Standard's vertex and curve order
    // -------------------------------------------------------------------------
    // The counting block is hit with tag 1 at index 0 and then at index 32,
    // with zero positions and directions (1, 0, 0), so each corner's x is its
    // displacement times the reciprocal of 2047. Then more of its indices and
    // blocks of formats 2 and 3 encoded by the generator from the standard's
    // rules; there V1 and V2 sit at (0, 1, 0) and (0, 0, 1), so y and z give
    // the lattice point. Every output is compared with the encoding and, by
    // the scoreboard, with the model.

    function automatic logic [9:0] counting_index(input int position);
        return (position == 0) ? 10'd0 : 10'd32;
    endfunction

    function automatic logic [31:0] counting_x(input int position, input int corner);
        case ({position[0], corner[1:0]})
            3'b000:  return 32'h0000_0000;
            3'b001:  return 32'h3C08_1102;
            3'b010:  return 32'h3BF0_1E04;
            3'b100:  return 32'h3B20_1402;
            3'b101:  return 32'h3C68_1D04;
            default: return 32'h3C58_1B03;
        endcase
    endfunction

    function automatic logic [543:0] counting_hit(input logic [9:0] index);
        logic [543:0] value;
        value = '0;
        value[15:0] = COUNTING_TAG;
        value[25:16] = index;
        value[27:26] = 2'd1;
        value[69:28] = COUNTING_ADDRESS;
        for (int corner = 0; corner < 3; corner++)
            value[368 + 48 * corner +: 16] = FP16_ONE;
        value[543:528] = FP16_ONE;
        return value;
    endfunction

    function automatic logic [511:0] counting_line();
        logic [511:0] value;
        value = '0;
        for (int field = 0; field < 45; field++)
            value[11 * field +: 11] = 11'(field);
        return value;
    endfunction

    // Outputs of a list that differ from the standard's encoding
    function automatic int off_standard(input int list);
        int count;
        count = 0;
        for (int position = 0; position < list_count(list); position++) begin
            int tag;
            tag = list_tag(list, position);
            if (taken_count[tag] != 1 || taken[tag] !== standard[tag]) begin
                count++;
                fail($sformatf("tag %04h index %0d format %0d: output %h, the standard's order gives %h", tag,
                               hits[tag][25:16], hits[tag][27:26], taken[tag], standard[tag]));
            end
        end
        return count;
    endfunction

    task automatic run_api_order();
        int since;
        int lines_found;
        int walk_probes;
        int checked;
        int differing;

        l1_settings(20, 20, 100, 0);
        start();
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE);

        // The L1 line as stated, once in the image
        lines_found = 0;
        for (int line = 0; line < IMAGE_LINES; line++)
            if (image[line][559:556] != 4'd0 && image[line][555:512] == {2'b00, COUNTING_ADDRESS}) begin
                lines_found++;
                if (image[line][559:556] != GENERATION_ANY || image[line][511:0] != counting_line())
                    fail("L1 line 0x1000 is not the counting block");
            end
        if (lines_found != 1)
            fail($sformatf("L1 line 0x1000 found %0d times in the image", lines_found));

        // Tag 1 at index 0, then at index 32
        checked = 0;
        differing = 0;
        for (int position = 0; position < 2; position++) begin
            int           vector;
            int           outputs_before;
            logic [303:0] result;
            vector = list_tag(LIST_API_COUNTING, position);
            if (hits[vector] != counting_hit(counting_index(position)))
                fail($sformatf("vector %04h is not the hit on the counting block at index %0d", vector,
                               counting_index(position)));
            u_board.expected[COUNTING_TAG] = expected[vector];
            outputs_before = taken_count[COUNTING_TAG];
            since = u_l1.request_count;
            send(vector);
            wait_drained(3000, "after a hit on the counting block");
            result = taken[COUNTING_TAG];
            if (taken_count[COUNTING_TAG] != outputs_before + 1)
                fail($sformatf("%0d outputs for the hit at index %0d", taken_count[COUNTING_TAG] - outputs_before,
                               counting_index(position)));
            for (int corner = 0; corner < 3; corner++) begin
                $display("api_order index %0d corner %0d: x %08h, expected %08h", counting_index(position), corner,
                         result[16 + 96 * corner +: 32], counting_x(position, corner));
                if (result[16 + 96 * corner +: 32] != counting_x(position, corner))
                    fail($sformatf("index %0d corner %0d: x %08h, the standard's order gives %08h",
                                   counting_index(position), corner, result[16 + 96 * corner +: 32],
                                   counting_x(position, corner)));
            end
            checked++;
            if (result !== standard[vector]) begin
                differing++;
                fail($sformatf("index %0d: output %h, the standard's order gives %h", counting_index(position), result,
                               standard[vector]));
            end

            // One 64-byte read at 0x1000 for the first hit, none for the second
            if (position == 0 && (u_l1.request_count - since != 1 ||
                                  u_l1.log_address[since % LOG_DEPTH] != COUNTING_ADDRESS ||
                                  u_l1.log_size[since % LOG_DEPTH] != 1'b0))
                fail("the first hit on the counting block did not make one 64-byte request at 0x1000");
            if (position == 1 && u_l1.request_count != since)
                fail("the resident counting block was fetched again");
        end

        // More format-1 indices, then walks and parent hits on the encoded blocks
        send_list(LIST_API_FORMAT1);
        wait_drained(3000, "after the format-1 indices");
        for (int position = 0; position < list_count(LIST_API_WALK); position++) begin
            send(list_tag(LIST_API_WALK, position));
            wait_drained(3000, "after a walk on an encoded block");
        end
        walk_probes = probes_accepted - probes_at_reset;
        expect_probes(0, walk_probes, "after the walks on the encoded blocks");
        send_list(LIST_API_PARENT);
        wait_drained(5000, "after the parent hits on the encoded blocks");
        expect_probes(list_count(LIST_API_PARENT), walk_probes, "after the parent hits on the encoded blocks");
        differing += off_standard(LIST_API_FORMAT1) + off_standard(LIST_API_WALK) + off_standard(LIST_API_PARENT);
        checked += list_count(LIST_API_FORMAT1) + list_count(LIST_API_WALK) + list_count(LIST_API_PARENT);
        $display("FIGURE api_order_outputs_off_standard %0d of %0d", differing, checked);
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Flush inside the scrub after a core reset
    // -------------------------------------------------------------------------
    // Each core reset holds rst_core_n low for 16 clk_core cycles, and a
    // CONTROL write of enable and flush starts at another edge after the
    // release. When it is acknowledged inside the scrub, hit_ready and
    // l1_rsp_ready must still rise at the edge of a reset without a flush,
    // with STATUS.scrub clear by then, and hits after it decode as usual. A
    // flush after the scrub scrubs the cache with both ready signals high.

    task automatic core_reset_pulse();
        @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        wait_cycles(RESET_HOLD_CYCLES);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b1;
    endtask

    // Walks one at a time, so that no fill is dropped behind a probe
    task automatic scrub_flush_hits(input string step);
        int walk_probes;
        for (int position = 0; position < list_count(LIST_SCRUB_FLUSH_WALK); position++) begin
            send(list_tag(LIST_SCRUB_FLUSH_WALK, position));
            wait_drained(3000, {"after a walk ", step});
        end
        walk_probes = probes_accepted - probes_at_reset;
        send_list(LIST_SCRUB_FLUSH_SIBLING);
        wait_drained(3000, {"after the siblings ", step});
        expect_probes(list_count(LIST_SCRUB_FLUSH_SIBLING), walk_probes, step);
        check_counters();
    endtask

    // start_edge < 0: no flush, for reference
    int reference_ready_edge;
    int worst_ready_edge;

    task automatic scrub_flush_step(input int start_edge);
        int          ack_edge;
        int          status_edge;
        string       step;
        logic [31:0] status;

        step = (start_edge < 0) ? "with no flush" : $sformatf("with the flush started at edge %0d", start_edge);
        core_reset_pulse();
        ack_edge = -1;
        if (start_edge >= 0) begin
            int ack_before;
            while (cycles_since_release < start_edge)
                @(posedge clk_core);
            ack_before = u_reg.ack_count;
            background_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
            while (u_reg.ack_count == ack_before && cycles_since_release < 2000)
                @(posedge clk_core);
            ack_edge = cycles_since_release;
            wait_background(100, {"for the flush ", step});
            if (ack_edge > READY_EDGE_BOUND)
                fail($sformatf("flush started at edge %0d acknowledged at edge %0d, after the scrub: the case missed it",
                               start_edge, ack_edge));
        end

        // Both ready signals by the bound, then STATUS from the same edge on
        while (cycles_since_release <= READY_EDGE_BOUND)
            @(posedge clk_core);
        status_edge = cycles_since_release;
        u_reg.read(REG_STATUS, status);
        wait_hit_ready(2000);
        wait_cycles(2);
        if (start_edge < 0)
            $display("scrub_flush %s: ready at edge %0d, STATUS read from edge %0d %08h", step, ready_rise_edge,
                     status_edge, status);
        else
            $display("scrub_flush %s: flush acknowledged at edge %0d, ready at edge %0d, STATUS read from edge %0d %08h",
                     step, ack_edge, ready_rise_edge, status_edge, status);
        if (start_edge < 0)
            reference_ready_edge = ready_rise_edge;
        if (ready_rise_edge > worst_ready_edge)
            worst_ready_edge = ready_rise_edge;
        if (ready_rise_edge < 0 || ready_rise_edge > READY_EDGE_BOUND || ready_rise_edge != reference_ready_edge)
            fail($sformatf("%s: hit_ready and l1_rsp_ready high from edge %0d after the release, %0d with no flush, bound %0d",
                           step, ready_rise_edge, reference_ready_edge, READY_EDGE_BOUND));
        if ((status & STATUS_SCRUB) != '0)
            fail($sformatf("%s: STATUS.scrub still set in a read from edge %0d", step, status_edge));
        u_reg.expect_read(REG_CONTROL, CONTROL_ENABLE);
        scrub_flush_hits(step);
    endtask

    task automatic run_scrub_flush();
        int          ack_before;
        int          ack_cycle;
        int          clear_cycle;
        int          reads;
        logic [31:0] status;

        l1_settings(10, 10, 100, 0);
        start();
        scrub_flush_hits("after the first reset");

        // No flush, then flushes early, about 100 and 200 edges in, and near the end
        worst_ready_edge = -1;
        foreach (FLUSH_START_EDGES[point])
            scrub_flush_step(FLUSH_START_EDGES[point]);
        $display("FIGURE scrub_flush_ready_edge %0d", worst_ready_edge);

        // A flush after the scrub: the cache scrub as before, ready kept high
        wait_cycles(20);
        ready_low_edges = 0;
        ready_watch = 1'b1;
        ack_before = u_reg.ack_count;
        background_access(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        while (u_reg.ack_count == ack_before && u_board.cycle < 400000)
            @(posedge clk_core);
        ack_cycle = u_board.cycle;
        wait_background(100, "for the flush after the scrub");
        u_reg.read(REG_STATUS, status);
        if ((status & STATUS_SCRUB) == '0)
            fail("no cache scrub after a flush outside the reset scrub");
        reads = 0;
        do begin
            u_reg.read(REG_STATUS, status);
            reads++;
        end while ((status & STATUS_SCRUB) != '0 && reads < 200);
        clear_cycle = u_board.cycle;
        ready_watch = 1'b0;
        $display("scrub_flush after the scrub: STATUS.scrub read clear %0d cycles after the flush acknowledge, ready low at %0d edges",
                 clear_cycle - ack_cycle, ready_low_edges);
        if (clear_cycle - ack_cycle < FLUSH_SCRUB_MIN || clear_cycle - ack_cycle > FLUSH_SCRUB_MAX)
            fail($sformatf("cache scrub after the flush read clear after %0d cycles, expected %0d to %0d",
                           clear_cycle - ack_cycle, FLUSH_SCRUB_MIN, FLUSH_SCRUB_MAX));
        if (ready_low_edges != 0)
            fail($sformatf("hit_ready or l1_rsp_ready low at %0d edges of a flush outside the reset scrub",
                           ready_low_edges));
        send_list(LIST_SCRUB_FLUSH_SIBLING);
        wait_drained(3000, "after the siblings after the flush");
        check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    task automatic finish_run();
        int errors;
        errors = bench_errors + u_board.error_count + u_l1.error_count + u_reg.error_count;
        $display("errors: bench %0d, outputs %0d, L1 %0d, register port %0d",
                 bench_errors, u_board.error_count, u_l1.error_count, u_reg.error_count);
        $display("hits accepted %0d, outputs %0d, L1 requests %0d, cycles %0d",
                 u_board.accepted_count, u_board.output_count, u_l1.request_count, u_board.cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        string test;
        string vectors;
        logic [31:0] identification;

        $timeformat(-9, 3, " ns", 0);
        for (int tag = 0; tag < TAGS; tag++) begin
            hits[tag] = '0;
            expected[tag] = '0;
            standard[tag] = '0;
            taken[tag] = '0;
            taken_count[tag] = 0;
        end
        for (int list = 0; list < 64; list++)
            list_table[list] = '0;
        for (int line = 0; line < IMAGE_LINES; line++)
            image[line] = '0;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        $readmemh({vectors, "/two_lane_lists.hex"},    list_table);
        $readmemh({vectors, "/two_lane_hits.hex"},     hits);
        $readmemh({vectors, "/two_lane_expect.hex"},   expected);
        $readmemh({vectors, "/two_lane_l1_image.hex"}, image);
        $readmemh({vectors, "/two_lane_standard.hex"}, standard);

        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        bench_errors = 0;
        hit_valid_register = 1'b0;
        hit_data_register = '0;
        urgent_tag = 0;
        urgent_armed = 1'b0;
        urgent_go = 1'b0;
        urgent_ack_cycle = -1;
        urgent_offer_cycle = -1;
        tri_ready_percent = 100;
        tri_ready_period = 0;
        tri_hold = 1'b0;
        tri_ready_register = 1'b0;
        core_reset_edges = 0;
        cycles_since_release = 0;
        first_ready_cycle = -1;
        accepted_at_reset = 0;
        outputs_at_reset = 0;
        requests_at_reset = 0;
        probes_at_reset = 0;
        probes_accepted = 0;
        last_output_cycle = -1;
        close_outputs = 0;
        background_busy = 1'b0;
        ready_watch = 1'b0;
        ready_low_edges = 0;
        reference_ready_edge = -1;
        l1_settings(20, 20, 100, 0);
        l1_generation = GENERATION_OLD;
        duplicate_check = 1'b1;

        // The shared L1 model and scoreboard load the sign-off vectors at
        // time zero; this bench's image and expected outputs replace them
        #0.01;
        for (int line = 0; line < IMAGE_LINES; line++)
            u_l1.image[line] = image[line];
        for (int tag = 0; tag < TAGS; tag++)
            u_board.expected[tag] = expected[tag];
        if (list_table[LIST_COUNT] == '0 || list_count(LIST_SCRUB_FLUSH_SIBLING) == 0)
            fail({vectors, "/two_lane_lists.hex missing or out of date"});

        if (!$value$plusargs("test=%s", test))
            test = "d1_latency";
        $display("run %s, clk_core period %0.3f ns", test, core_period_ns);
        case (test)
            "d1_latency":         run_d1_latency();
            "unpin":              run_unpin();
            "fill_key":           run_fill_key();
            "macro_share":        run_macro_share();
            "round_robin":        run_round_robin();
            "flush":              run_flush();
            "scrub":              run_scrub();
            "reset_core":         run_reset_core();
            "reset_reg":          run_reset_reg();
            "fill_latency":       run_fill_latency();
            "probe_wait_latency": run_probe_wait_latency();
            "direction_special":  run_direction_special();
            "api_order":          run_api_order();
            "scrub_flush":        run_scrub_flush();
            default:              fail($sformatf("unknown run %s", test));
        endcase
        u_reg.read(REG_ID, identification);
        if (identification[7:0] != 8'd2)
            fail($sformatf("ID reads %0d lanes, the cases need two", identification[7:0]));
        wait_cycles(20);
        if (u_board.in_flight != 0)
            fail($sformatf("%0d accepted hits without output at the end", u_board.in_flight));
        finish_run();
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run still going after %0d ns", WATCHDOG_NS));
        finish_run();
    end

endmodule
