// =============================================================================
// temuco_dmm_tb.sv     Temuco-DMM self-checking testbench
// =============================================================================

`timescale 1ns/1ps

module temuco_dmm_tb;

    // -------------------------------------------------------------------------
    // Lists, in the generator's order
    // -------------------------------------------------------------------------

    localparam int LIST_WARMUP                 = 0;
    localparam int LIST_WORKLOAD               = 1;
    localparam int LIST_LATENCY_PRIME          = 2;
    localparam int LIST_LATENCY_SIBLING        = 3;
    localparam int LIST_LATENCY_FORMAT1_LOAD   = 4;
    localparam int LIST_LATENCY_FORMAT1        = 5;
    localparam int LIST_LATENCY_MISS           = 6;
    localparam int LIST_LATENCY_AFTER_MISS     = 7;
    localparam int LIST_LATENCY_BURST          = 8;
    localparam int LIST_MIXED                  = 9;
    localparam int LIST_RESET_BEFORE           = 10;
    localparam int LIST_RESET_FIRST            = 11;
    localparam int LIST_RESET_P                = 12;
    localparam int LIST_RESET_Q                = 13;
    localparam int LIST_RESET_AFTER            = 14;
    localparam int LIST_REGISTER_RESET_TRAFFIC = 15;
    localparam int LIST_REGISTER_HITS          = 16;
    localparam int LIST_REGISTER_PROBE         = 17;
    localparam int LIST_MALFORMED              = 18;
    localparam int LIST_SIZE_FILL              = 19;
    localparam int LIST_SIZE_FORMAT1           = 20;
    localparam int LIST_SIZE_FORMAT3           = 21;
    localparam int LIST_STORM_PRIME            = 22;
    localparam int LIST_STORM_MISSES           = 23;
    localparam int LIST_STORM_PARENT           = 24;
    localparam int LIST_STORM_PINNED           = 25;
    localparam int LIST_STORM_MORE             = 26;
    localparam int LIST_FLUSH_WARM             = 27;
    localparam int LIST_FLUSH_PINNED_OLD       = 28;
    localparam int LIST_FLUSH_FILLING_OLD      = 29;
    localparam int LIST_FLUSH_OTHER            = 30;
    localparam int LIST_FLUSH_NEW              = 31;
    localparam int LIST_FLUSH_AFTER            = 32;
    localparam int LIST_RACE                   = 33;
    localparam int LIST_SET_FILL               = 34;
    localparam int LIST_SET_PROBE              = 35;
    localparam int LIST_FAIR_PRIME             = 36;
    localparam int LIST_FAIR_HIT               = 37;
    localparam int LIST_FAIR_MALFORMED         = 38;
    localparam int LIST_REFILL_LOAD            = 39;
    localparam int LIST_REFILL_SIBLING         = 40;
    localparam int LIST_REFILL_FILLER          = 41;
    localparam int LIST_REFILL_FILLER_LAST     = 42;
    localparam int LIST_REFILL_PIN             = 43;
    localparam int LIST_REFILL_NEW             = 44;
    localparam int LIST_PROBE_WORKLOAD         = 52;
    localparam int LIST_PROBE_TOGGLE           = 53;
    localparam int LIST_PROBE_PARENT           = 54;
    localparam int LIST_PROBE_SIBLING          = 55;
    localparam int LIST_PROBE_FLUSH_SIBLING    = 56;
    localparam int LIST_COUNT                  = 57;

    // Register addresses
    localparam logic [15:0] REG_ID         = 16'h0000;
    localparam logic [15:0] REG_CONTROL    = 16'h0004;
    localparam logic [15:0] REG_STATUS     = 16'h0008;
    localparam logic [15:0] REG_ERROR      = 16'h000C;
    localparam logic [15:0] REG_HITS       = 16'h0010;
    localparam logic [15:0] REG_TRIANGLES  = 16'h0014;
    localparam logic [15:0] REG_MISSES     = 16'h0018;
    localparam logic [15:0] REG_PROBE_HITS = 16'h001C;
    localparam logic [15:0] REG_PROBE_MISS = 16'h0020;

    // CONTROL fields
    localparam logic [31:0] CONTROL_ENABLE        = 32'h0000_0001;
    localparam logic [31:0] CONTROL_FLUSH         = 32'h0000_0002;
    localparam logic [31:0] CONTROL_PROBE_DISABLE = 32'h0000_0004;
    localparam logic [31:0] CONTROL_HALT_ON_ERROR = 32'h0000_0008;

    // ERROR fields
    localparam logic [31:0] ERROR_STRAY_BEAT = 32'h0000_0001;
    localparam logic [31:0] ERROR_MALFORMED  = 32'h0000_0002;

    localparam logic [1:0] STATE_ISSUED = 2'd1;
    localparam logic [1:0] STATE_DONE   = 2'd2;
    localparam int         LOG_DEPTH    = 4096;

    localparam logic [3:0] GENERATION_OLD = 4'd2;
    localparam logic [3:0] GENERATION_NEW = 4'd3;

    localparam int  LATENCY_BOUND  = 18;
    localparam int  SCRUB_CYCLES   = 256;
    localparam int  WATCHDOG_NS    = 600_000;
    localparam int  ACK_ALLOWANCE  = 3;
    localparam int  FAIR_PERIOD    = 3;
    localparam int  SWEEP_STEPS    = 60;
    localparam real SWEEP_FIRST_NS = 0.1;
    localparam real SWEEP_STEP_NS  = 0.4;
    localparam real REG_PERIOD_NS  = 4.0;

    logic [31:0]  list_table [64];
    logic [543:0] hits [65536];
    logic [15:0]  probe_table [64];
    logic [23:0]  register_values [17];

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    real  core_period_ns;
    real  core_high_ns;
    real  core_low_ns;
    logic clk_core;
    logic clk_reg;
    logic rst_core_n;
    logic rst_reg_n;

    initial begin
        core_period_ns = 0.943;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.943;
        core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
        core_low_ns = core_period_ns - core_high_ns;
        clk_core = 1'b0;
        forever begin
            #(core_low_ns);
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
    // Helpers
    // -------------------------------------------------------------------------

    int          l1_latency_min;
    int          l1_latency_max;
    int          l1_ready_percent;
    int          l1_gap_percent;
    logic [3:0]  l1_generation;
    int          stray_wanted;
    logic        duplicate_check;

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
        .stray_wanted   (stray_wanted),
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
    // Bench errors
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

    int           send_queue [$];
    int           hit_gap_percent;
    bit           hit_pause;
    logic         hit_valid_register;
    logic [543:0] hit_data_register;
    int           present_cycle [65536];

    // Traversal shares rst_core_n, so the hit port is quiet during it
    assign hit_valid = hit_valid_register && rst_core_n;
    assign hit_data  = hit_data_register;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            hit_valid_register <= 1'b0;
            send_queue.delete();
        end
        else if (!hit_valid_register || hit_ready) begin
            if (send_queue.size() > 0 && !hit_pause && int'($urandom_range(99)) >= hit_gap_percent) begin
                int tag;
                tag = send_queue.pop_front();
                hit_valid_register <= 1'b1;
                hit_data_register <= hits[tag];
                present_cycle[tag] = u_board.cycle;
            end
            else
                hit_valid_register <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Output and L1 back-pressure
    // -------------------------------------------------------------------------

    int   tri_ready_percent;
    int   tri_ready_period;
    bit   tri_hold;
    logic tri_ready_register;

    assign tri_ready = tri_ready_register && rst_core_n;

    // A period above zero gives tri_ready one cycle in that many
    always @(posedge clk_core)
        if (tri_ready_period > 0)
            tri_ready_register <= !tri_hold && (u_board.cycle % tri_ready_period == 0);
        else
            tri_ready_register <= !tri_hold && (int'($urandom_range(99)) < tri_ready_percent);

    // -------------------------------------------------------------------------
    // Reset rules on the ports
    // -------------------------------------------------------------------------

    int core_reset_edges;
    int cycles_since_release;
    int first_ready_cycle;
    bit expect_hit_ready_low;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_reset_edges <= core_reset_edges + 1;
            cycles_since_release <= 0;
            first_ready_cycle <= -1;
            if (core_reset_edges >= 1) begin
                if (hit_ready)
                    fail("hit_ready high during core reset");
                if (l1_rsp_ready)
                    fail("l1_rsp_ready high during core reset");
                if (l1_req_valid)
                    fail("l1_req_valid high during core reset");
            end
        end
        else begin
            core_reset_edges <= 0;
            cycles_since_release <= cycles_since_release + 1;
            if (cycles_since_release < SCRUB_CYCLES) begin
                if (hit_ready)
                    fail($sformatf("hit_ready high %0d cycles after the core reset, inside the scrub", cycles_since_release));
                if (l1_rsp_ready)
                    fail($sformatf("l1_rsp_ready high %0d cycles after the core reset, inside the scrub", cycles_since_release));
            end
            if (hit_ready && first_ready_cycle < 0)
                first_ready_cycle <= u_board.cycle;
            if (hit_ready && expect_hit_ready_low)
                fail("hit_ready high while CONTROL.enable is low");
        end
    end

    // Request stable while stalled
    logic        l1_request_held;
    logic [63:0] l1_request_data_held;

    always @(posedge clk_core) begin
        if (rst_core_n && l1_request_held && (!l1_req_valid || l1_req_data != l1_request_data_held))
            fail("l1_req_valid or l1_req_data changed before the request was taken");
        l1_request_held <= rst_core_n && l1_req_valid && !l1_req_ready;
        l1_request_data_held <= l1_req_data;
    end

    // -------------------------------------------------------------------------
    // Halt on error
    // -------------------------------------------------------------------------
    // The bench keeps its own view of CONTROL.halt_on_error and of the ERROR
    // bits from the ports. A register write is open from the clk_reg edge that
    // first samples it to its acknowledge, because the core performs it at an
    // unknown edge in between; nothing that it changes is checked meanwhile.

    localparam logic [255:0] STRAY_DATA   = {8{32'h5A5A_0F0F}};
    localparam int           EDGE_UNKNOWN = -2;
    localparam logic [1:0]   CLEAR_NONE   = 2'd0;
    localparam logic [1:0]   CLEAR_OPEN   = 2'd1;
    localparam logic [1:0]   CLEAR_DONE   = 2'd2;

    int         halt_setting;
    int         error_edge [2];
    bit         error_known [2];
    logic [1:0] clear_state [2];
    bit         clear_event [2];
    bit         clear_halted [2];
    int         count_start;
    int         count_hits;
    int         halt_events;
    int         malformed_in_flight;

    // Malformed by the rules of the hit request
    function automatic bit malformed(input logic [543:0] hit);
        logic [1:0] hit_format;
        hit_format = hit[27:26];
        if (hit_format == 2'd0 || hit[79:70] != '0)
            return 1'b1;
        if (hit_format == 2'd1 && hit[25:22] != '0)
            return 1'b1;
        if (hit_format == 2'd2 && hit[25:24] != '0)
            return 1'b1;
        return hit_format != 2'd1 && hit[28];
    endfunction

    // Halted for certain: the setting known to be 1 and an ERROR bit known to
    // have been 1 since two edges or more
    function automatic bit halt_certain(input int now);
        if (halt_setting != 1)
            return 1'b0;
        for (int flag = 0; flag < 2; flag++)
            if (error_known[flag] && clear_state[flag] == CLEAR_NONE && error_edge[flag] >= 0 && now >= error_edge[flag] + 2)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit any_error_possible();
        for (int flag = 0; flag < 2; flag++)
            if (!error_known[flag] || error_edge[flag] != -1)
                return 1'b1;
        return 1'b0;
    endfunction

    // An error event: the bit rises at edge rise. One that starts a halt
    // lets at most one more hit in.
    function automatic void error_event(input int flag, input int rise, input int now);
        if (halt_setting == 1 && !any_error_possible()) begin
            count_start = now;
            count_hits = 0;
            halt_events++;
        end
        if (clear_state[flag] == CLEAR_OPEN)
            clear_event[flag] = 1'b1;
        if (!error_known[flag] || error_edge[flag] == -1) begin
            error_edge[flag] = rise;
            error_known[flag] = 1'b1;
        end
    endfunction

    // Writes of CONTROL and ERROR seen at the register port
    always @(posedge clk_reg) begin
        if (rst_reg_n && reg_req && reg_write && reg_addr == REG_CONTROL) begin
            if (reg_ack)
                halt_setting = rst_core_n ? int'(reg_wdata[3]) : 0;
            else if (halt_setting != -1) begin
                halt_setting = -1;
                count_start = -1;
            end
        end
        if (rst_reg_n && reg_req && reg_write && reg_addr == REG_ERROR)
            for (int flag = 0; flag < 2; flag++)
                if (reg_wdata[flag]) begin
                    if (reg_ack) begin
                        if (clear_state[flag] == CLEAR_OPEN && clear_event[flag])
                            error_known[flag] = 1'b0;
                        else if (clear_state[flag] == CLEAR_OPEN)
                            error_edge[flag] = -1;
                        clear_state[flag] = CLEAR_NONE;
                    end
                    else if (clear_state[flag] == CLEAR_NONE) begin
                        clear_halted[flag] = halt_certain(u_board.cycle);
                        clear_state[flag] = CLEAR_OPEN;
                        clear_event[flag] = 1'b0;
                        count_start = -1;
                    end
                end
    end

    // Hit port against that view
    always @(posedge clk_core) begin
        int now;
        now = u_board.cycle;
        if (!rst_core_n) begin
            if (halt_setting != -1)
                halt_setting = 0;
            for (int flag = 0; flag < 2; flag++) begin
                error_edge[flag] = -1;
                error_known[flag] = 1'b1;
                clear_event[flag] = 1'b0;
                clear_halted[flag] = 1'b0;
            end
            count_start = -1;
            malformed_in_flight = 0;
        end
        else begin
            if (hit_ready && halt_certain(now))
                fail($sformatf("hit_ready high at edge %0d with halt_on_error set, ERROR.malformed from edge %0d, ERROR.stray_beat from edge %0d",
                               now, error_edge[1], error_edge[0]));

            // A hit taken during a W1C that began while halted shows that the
            // write has been performed
            if (hit_valid && hit_ready) begin
                for (int flag = 0; flag < 2; flag++)
                    if (clear_state[flag] == CLEAR_OPEN && clear_halted[flag]) begin
                        clear_state[flag] = CLEAR_DONE;
                        error_edge[flag] = -1;
                        error_known[flag] = 1'b1;
                    end
                if (count_start >= 0) begin
                    count_hits++;
                    if (count_hits > 1)
                        fail($sformatf("hit %04h taken as hit %0d after the error event of edge %0d with halt_on_error set",
                                       hit_data[15:0], count_hits, count_start));
                end
                if (malformed(hit_data)) begin
                    error_event(1, (malformed_in_flight > 0) ? EDGE_UNKNOWN : now + 1, now);
                    malformed_in_flight++;
                end
            end
            if (tri_valid && tri_ready && malformed(hits[tri_data[15:0]]) && malformed_in_flight > 0)
                malformed_in_flight--;
            if (l1_rsp_valid && l1_rsp_ready && l1_rsp_data == STRAY_DATA)
                error_event(0, now + 1, now);
        end
    end

    // -------------------------------------------------------------------------
    // Tasks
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

    function automatic int list_probes(input int list);
        return int'(probe_table[list]);
    endfunction

    // CONTROL read after a write of its four low bits
    function automatic logic [31:0] control_after(input logic [31:0] written);
        return {8'h00, register_values[1 + int'(written[3:0])]};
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

    task automatic wait_drained(input int timeout);
        int waited;
        waited = 0;
        while ((send_queue.size() > 0 || hit_valid_register || u_board.in_flight > 0) && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout) begin
            int shown;
            fail($sformatf("%0d queued and %0d accepted hits still without output after %0d cycles",
                           send_queue.size(), u_board.in_flight, timeout));
            shown = 0;
            for (int tag = 0; tag < 65536 && shown < 8; tag++)
                if (u_board.state[tag] == STATE_ISSUED) begin
                    $display("  tag %04h accepted at cycle %0d has no output", tag, u_board.accept_cycle[tag]);
                    shown++;
                end
        end
        wait_cycles(2);
    endtask

    task automatic wait_accepted(input int count, input int timeout);
        int waited;
        waited = 0;
        while (u_board.accepted_count < count && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout)
            fail($sformatf("only %0d of %0d hits accepted after %0d cycles", u_board.accepted_count, count, timeout));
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

    task automatic traffic_settings(input int gap_percent, input int ready_percent);
        hit_gap_percent = gap_percent;
        tri_ready_percent = ready_percent;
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

    // Counters against the bench's own counts since the core reset
    int accepted_at_reset;
    int outputs_at_reset;
    int requests_at_reset;

    always @(negedge rst_core_n) begin
        accepted_at_reset = u_board.accepted_count;
        outputs_at_reset = u_board.output_count;
        requests_at_reset = u_l1.request_count;
    end

    task automatic check_counters();
        u_reg.expect_read(REG_HITS,      u_board.accepted_count - accepted_at_reset);
        u_reg.expect_read(REG_TRIANGLES, u_board.output_count - outputs_at_reset);
        u_reg.expect_read(REG_MISSES,    u_l1.request_count - requests_at_reset);
        u_reg.expect_read(REG_ERROR,     32'h0000_0000, 32'h0000_0001);
    endtask

    task automatic stray_beat();
        int waited;
        stray_wanted = stray_wanted + 1;
        waited = 0;
        while (u_l1.stray_sent < stray_wanted && waited < 2000) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_l1.stray_sent < stray_wanted)
            fail("stray L1 beat never taken");
        wait_cycles(10);
    endtask

    // Requests to one block address since a given request number
    function automatic int requests_for(input logic [41:0] address, input bit size, input int since);
        int count;
        count = 0;
        for (int number = since; number < u_l1.request_count; number++)
            if (u_l1.log_address[number % LOG_DEPTH] == address && u_l1.log_size[number % LOG_DEPTH] == size)
                count++;
        return count;
    endfunction

    function automatic logic [41:0] block_address(input int tag);
        return hits[tag][69:28];
    endfunction

    // Register access beside the running task
    bit          background_busy;
    bit          background_write_flag;
    logic [15:0] background_address;
    logic [31:0] background_data;

    always @(posedge background_busy) begin
        u_reg.access(background_write_flag, background_address, background_data, background_data);
        background_busy = 1'b0;
    end

    task automatic background_write(input logic [15:0] address, input logic [31:0] data);
        background_write_flag = 1'b1;
        background_address = address;
        background_data = data;
        background_busy = 1'b1;
    endtask

    task automatic background_read(input logic [15:0] address);
        background_write_flag = 1'b0;
        background_address = address;
        background_data = '0;
        background_busy = 1'b1;
    endtask

    task automatic wait_background();
        while (background_busy)
            @(posedge clk_core);
    endtask

    // Tag of the n-th malformed or good hit of a list, -1 past the last
    function automatic int pick_tag(input int list, input bit want_malformed, input int n);
        int seen;
        seen = 0;
        for (int position = 0; position < list_count(list); position++)
            if (malformed(hits[list_tag(list, position)]) == want_malformed) begin
                if (seen == n)
                    return list_tag(list, position);
                seen++;
            end
        return -1;
    endfunction

    task automatic wait_in_flight(input int timeout, input string step);
        int waited;
        waited = 0;
        while (u_board.in_flight > 0 && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_board.in_flight > 0)
            fail($sformatf("%0d accepted hits still without output %0d cycles %s", u_board.in_flight, timeout, step));
    endtask

    task automatic wait_halt(input int halts, input int timeout, input string step);
        int waited;
        waited = 0;
        while (halt_events == halts && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (halt_events == halts)
            fail($sformatf("no error event with halt_on_error set %s", step));
    endtask

    // A write that ends a halt: hit_ready has risen by its acknowledge,
    // unless a hit has been taken already
    bit hit_ready_at_ack;
    int accepted_at_ack;

    always @(posedge clk_reg)
        if (reg_ack) begin
            hit_ready_at_ack = hit_ready;
            accepted_at_ack = u_board.accepted_count;
        end

    task automatic release_halt(input logic [15:0] address, input logic [31:0] value, input string step);
        int accepted;
        accepted = u_board.accepted_count;
        u_reg.write(address, value);
        if (!hit_ready_at_ack && accepted_at_ack == accepted)
            fail($sformatf("hit_ready still low at the acknowledge of %s", step));
    endtask

    // Single hit on an idle block
    task automatic isolated_hit(input int tag, output int latency);
        wait_cycles(20);
        send(tag);
        wait_drained(3000);
        latency = u_board.latency(tag);
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    task automatic run_workload();
        int   first_tag;
        int   last_cycle;
        int   latency;
        int   latency_max;
        real  latency_sum;
        real  cycles_per_triangle;
        logic [31:0] identification;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();
        u_reg.read(REG_ID, identification);
        $display("NUM_LANES %0d", identification[7:0]);

        // Warm-up, not timed
        send_list(LIST_WARMUP);
        wait_drained(20000);
        wait_cycles(50);

        // Timed hits, hit_valid and tri_ready always high
        first_tag = list_base(LIST_WORKLOAD);
        send_list(LIST_WORKLOAD);
        wait_drained(100000);
        last_cycle = 0;
        latency_max = 0;
        latency_sum = 0.0;
        for (int position = 0; position < list_count(LIST_WORKLOAD); position++) begin
            int tag;
            tag = first_tag + position;
            if (u_board.done_cycle[tag] > last_cycle)
                last_cycle = u_board.done_cycle[tag];
            latency = u_board.latency(tag);
            latency_sum += latency;
            if (latency > latency_max)
                latency_max = latency;
        end
        cycles_per_triangle = real'(last_cycle - u_board.accept_cycle[first_tag]) / real'(list_count(LIST_WORKLOAD));
        $display("FIGURE cycles_per_triangle %0.3f", cycles_per_triangle);
        $display("workload loaded latency cycles: mean %0.2f max %0d", latency_sum / list_count(LIST_WORKLOAD), latency_max);
        if (u_l1.request_count - requests_at_reset != 32)
            fail($sformatf("%0d L1 requests for 32 resident blocks", u_l1.request_count - requests_at_reset));
        check_counters();
    endtask

    task automatic run_latency();
        int latency;
        int worst;
        int prime_count;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();
        worst = 0;

        // Parent hits after a prime of the same parent
        prime_count = list_count(LIST_LATENCY_PRIME);
        for (int prime = 0; prime < prime_count; prime++) begin
            isolated_hit(list_tag(LIST_LATENCY_PRIME, prime), latency);
            for (int child = 0; child < 3; child++) begin
                int tag;
                tag = list_tag(LIST_LATENCY_SIBLING, 3 * prime + child);
                isolated_hit(tag, latency);
                $display("parent hit tag %04h latency %0d", tag, latency);
                if (latency > worst)
                    worst = latency;
                if (latency > LATENCY_BOUND || latency < 0)
                    fail($sformatf("parent hit tag %04h latency %0d, bound %0d", tag, latency, LATENCY_BOUND));
            end
        end

        // The same parent hits again, each on another block than the one before
        for (int child = 0; child < 3; child++)
            for (int prime = 0; prime < prime_count; prime++) begin
                int tag;
                tag = list_tag(LIST_LATENCY_SIBLING, 3 * prime + child);
                isolated_hit(tag, latency);
                $display("parent hit after another block tag %04h latency %0d", tag, latency);
                if (latency > worst)
                    worst = latency;
                if (latency > LATENCY_BOUND || latency < 0)
                    fail($sformatf("parent hit after another block tag %04h latency %0d, bound %0d", tag, latency, LATENCY_BOUND));
            end

        // Format 1 resident hits, reported only
        for (int block = 0; block < list_count(LIST_LATENCY_FORMAT1); block++) begin
            isolated_hit(list_tag(LIST_LATENCY_FORMAT1_LOAD, block), latency);
            isolated_hit(list_tag(LIST_LATENCY_FORMAT1, block), latency);
            $display("format 1 resident hit tag %04h latency %0d", list_tag(LIST_LATENCY_FORMAT1, block), latency);
        end

        // Parent hit right behind a miss, slow L1
        l1_settings(300, 300, 100, 0);
        for (int pair = 0; pair < list_count(LIST_LATENCY_MISS); pair++) begin
            int tag;
            tag = list_tag(LIST_LATENCY_AFTER_MISS, pair);
            wait_cycles(20);
            send(list_tag(LIST_LATENCY_MISS, pair));
            send(tag);
            wait_drained(3000);
            latency = u_board.latency(tag);
            $display("parent hit behind a miss tag %04h latency %0d", tag, latency);
            if (latency > worst)
                worst = latency;
            if (latency > LATENCY_BOUND || latency < 0)
                fail($sformatf("parent hit behind a miss tag %04h latency %0d, bound %0d", tag, latency, LATENCY_BOUND));
        end

        // 64 back-to-back hits after idle
        l1_settings(20, 20, 100, 0);
        wait_cycles(100);
        send_list(LIST_LATENCY_BURST);
        wait_drained(5000);
        latency = u_board.latency(list_base(LIST_LATENCY_BURST));
        $display("first of 64 back-to-back hits tag %04h latency %0d", list_base(LIST_LATENCY_BURST), latency);
        if (latency > worst)
            worst = latency;
        if (latency > LATENCY_BOUND || latency < 0)
            fail($sformatf("first back-to-back hit latency %0d, bound %0d", latency, LATENCY_BOUND));
        begin
            int loaded;
            loaded = 0;
            for (int position = 0; position < list_count(LIST_LATENCY_BURST); position++)
                if (u_board.latency(list_tag(LIST_LATENCY_BURST, position)) > loaded)
                    loaded = u_board.latency(list_tag(LIST_LATENCY_BURST, position));
            $display("back-to-back loaded latency max %0d", loaded);
        end
        $display("FIGURE parent_hit_latency_cycles %0d", worst);
    endtask

    task automatic run_backpressure();
        l1_settings(5, 60, 50, 30);
        traffic_settings(30, 60);
        start();
        send_list(LIST_MIXED);

        // Long stalls on the output between random phases
        for (int phase = 0; phase < 6; phase++) begin
            wait_cycles(400);
            tri_hold = 1'b1;
            wait_cycles(150 + phase * 40);
            tri_hold = 1'b0;
            l1_ready_percent = 20 + phase * 15;
            tri_ready_percent = 30 + phase * 12;
        end
        wait_drained(60000);
        check_counters();
    endtask

    task automatic run_reset_core();
        int ack_before;
        int outputs_before;
        int first_tag;
        int done_before;
        int held_across;
        int accepted;
        int halts;
        int bad;

        l1_settings(10, 80, 80, 20);
        traffic_settings(10, 85);
        start();
        send_list(LIST_RESET_BEFORE);
        wait_accepted(accepted_at_reset + 300, 20000);
        while (u_l1.queue_count == 0 && send_queue.size() > 0)
            @(posedge clk_core);
        outputs_before = u_board.output_count;

        // Reset in mid-traffic, then a register write held across it
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        ack_before = u_reg.ack_count;
        background_write(REG_CONTROL, 32'h0000_0000);
        wait_cycles(40);
        if (u_reg.ack_count != ack_before)
            fail("register write acknowledged during the core reset");
        #(core_period_ns * 0.4);
        rst_core_n = 1'b1;
        while (u_reg.ack_count == ack_before && cycles_since_release < 2000)
            @(posedge clk_core);
        if (u_reg.ack_count == ack_before)
            fail("register write held across the core reset never acknowledged");
        wait_cycles(4);
        expect_hit_ready_low = 1'b1;
        $display("outputs before the core reset %0d, write acknowledged %0d cycles after it",
                 outputs_before, cycles_since_release);
        wait_background();
        u_reg.expect_read(REG_CONTROL, 32'h0000_0000);
        check_counters();
        wait_cycles(SCRUB_CYCLES + 200);

        // Stray beat with no request outstanding
        stray_beat();
        u_reg.expect_read(REG_ERROR, 32'h0000_0001, 32'h0000_0001);
        u_reg.write(REG_ERROR, 32'h0000_0001);
        u_reg.expect_read(REG_ERROR, 32'h0000_0000, 32'h0000_0001);
        expect_hit_ready_low = 1'b0;
        u_reg.write(REG_CONTROL, 32'h0000_0001);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);

        // Blocks P one at a time, then idle lanes
        for (int position = 0; position < list_count(LIST_RESET_P); position++) begin
            send(list_tag(LIST_RESET_P, position));
            wait_drained(3000);
        end
        wait_cycles(60);
        stray_beat();
        u_reg.expect_read(REG_ERROR, 32'h0000_0001);

        // Reset with idle lanes, access and hit in the first cycles after it
        @(posedge clk_reg);
        #(1.1);
        rst_core_n = 1'b0;
        wait_cycles(12);
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        first_tag = list_base(LIST_RESET_FIRST);
        send(first_tag);
        u_reg.expect_read(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
        if (cycles_since_release >= SCRUB_CYCLES)
            fail("STATUS read after the core reset took longer than the scrub");
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
        wait_drained(3000);
        if (u_board.accept_cycle[first_tag] != first_ready_cycle)
            fail($sformatf("first hit after the core reset accepted at cycle %0d, hit_ready first high at %0d",
                           u_board.accept_cycle[first_tag], first_ready_cycle));

        // Blocks Q into the refilled slots
        for (int position = 0; position < list_count(LIST_RESET_Q); position++) begin
            send(list_tag(LIST_RESET_Q, position));
            wait_drained(3000);
        end

        // Traffic after the resets
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
        l1_settings(5, 60, 70, 20);
        traffic_settings(20, 70);
        send_list(LIST_RESET_AFTER);
        wait_drained(20000);
        check_counters();
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);

        // Core reset alone in mid-traffic while halted by a malformed hit,
        // with hits in flight and waiting. It clears halt_on_error and ERROR,
        // so a malformed hit after it halts nothing.
        bad = pick_tag(LIST_MALFORMED, 1'b1, 0);
        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
        accepted = u_board.accepted_count;
        halts = halt_events;
        send_list(LIST_RESET_AFTER);
        wait_accepted(accepted + 60, 5000);
        send_queue.push_front(bad);
        wait_halt(halts, 2000, "before the core reset");
        wait_cycles(3);
        if (u_board.in_flight == 0 || send_queue.size() == 0)
            fail($sformatf("%0d hits in flight and %0d waiting at the core reset of a halted block",
                           u_board.in_flight, send_queue.size()));
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        wait_cycles(12);
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        send(first_tag);
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));
        if (cycles_since_release >= SCRUB_CYCLES)
            fail("CONTROL read after the core reset of a halted block took longer than the scrub");
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
        wait_drained(3000);
        if (u_board.accept_cycle[first_tag] != first_ready_cycle)
            fail($sformatf("first hit after the core reset of a halted block accepted at cycle %0d, hit_ready first high at %0d",
                           u_board.accept_cycle[first_tag], first_ready_cycle));
        send(bad);
        send_list(LIST_RESET_P);
        wait_drained(3000);
        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
        u_reg.write(REG_ERROR, ERROR_MALFORMED);
        check_counters();

        // Core reset at each point of a register write. An acknowledge before
        // the release means the write was done before the reset, which then
        // restores CONTROL; one after it means the write was done after it.
        // The reset never falls on a clk_reg edge, whose cycle count would
        // then depend on the order of events.
        done_before = 0;
        held_across = 0;
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            int          waited;
            real         reset_time;
            real         release_time;
            real         ack_time;
            logic [31:0] control;

            @(negedge clk_reg);
            ack_before = u_reg.ack_count;
            background_write(REG_CONTROL, 32'h0000_0000);
            #(SWEEP_FIRST_NS + SWEEP_STEP_NS * step);
            rst_core_n = 1'b0;
            reset_time = $realtime;
            wait_cycles(40);
            #(core_period_ns * 0.3);
            rst_core_n = 1'b1;
            release_time = $realtime;

            // Acknowledge, once
            waited = 0;
            while (background_busy && waited < 2000) begin
                @(posedge clk_core);
                waited++;
            end
            if (background_busy) begin
                fail($sformatf("register write with a core reset %0.1f ns after its request never acknowledged",
                               SWEEP_FIRST_NS + SWEEP_STEP_NS * step));
                return;
            end
            if (u_reg.ack_count != ack_before + 1)
                fail($sformatf("register write with a core reset %0.1f ns after its request acknowledged %0d times",
                               SWEEP_FIRST_NS + SWEEP_STEP_NS * step, u_reg.ack_count - ack_before));
            ack_time = u_reg.ack_time;

            // Done before or after the reset
            u_reg.read(REG_CONTROL, control);
            if (ack_time < release_time) begin
                done_before++;
                if (ack_time > reset_time + ACK_ALLOWANCE * REG_PERIOD_NS)
                    fail($sformatf("register write acknowledged %0.1f ns into the core reset", ack_time - reset_time));
                if (control != 32'h0000_0001)
                    fail($sformatf("CONTROL %08h after a core reset that followed the write's acknowledge", control));
            end
            else begin
                held_across++;
                if (control != 32'h0000_0000)
                    fail($sformatf("CONTROL %08h after a write held across a core reset %0.1f ns after its request",
                                   control, SWEEP_FIRST_NS + SWEEP_STEP_NS * step));
            end
        end
        $display("core reset during a register write: %0d writes done before it, %0d held across it",
                 done_before, held_across);
        u_reg.write(REG_CONTROL, 32'h0000_0001);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
    endtask

    task automatic run_reset_reg();
        logic [31:0] data;
        int outputs_before;
        int malformed_tag;
        int accepted;
        int halts;

        l1_settings(10, 60, 80, 20);
        traffic_settings(15, 80);
        start();
        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
        halts = halt_events;
        send_list(LIST_REGISTER_RESET_TRAFFIC);
        malformed_tag = list_tag(LIST_REGISTER_RESET_TRAFFIC, 5);
        if (!malformed(hits[malformed_tag]))
            fail("hit 5 of the register reset traffic is not malformed");

        // Halted by the malformed hit, then a register reset alone keeps the
        // setting, ERROR and the halt. A read starts in the first cycle after it.
        wait_halt(halts, 2000, "in the register reset traffic");
        wait_in_flight(3000, "after a malformed hit with halt_on_error set");
        accepted = u_board.accepted_count;
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR));
        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
        wait_cycles(50);
        if (u_board.accepted_count != accepted)
            fail($sformatf("%0d hits taken across a register reset while halted", u_board.accepted_count - accepted));
        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed after a register reset");
        wait_accepted(accepted_at_reset + 200, 20000);
        if (u_board.state[malformed_tag] != STATE_DONE)
            fail("malformed hit of the register reset run has no output yet");

        // Register reset in mid-traffic, with a read waiting across it
        @(negedge clk_reg);
        background_read(REG_HITS);
        @(posedge clk_reg);
        #(0.7);
        rst_reg_n = 1'b0;
        outputs_before = u_board.output_count;
        repeat (6) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        wait_background();
        data = background_data;
        if (u_reg.restart_count == 0)
            fail("register access waiting across the register reset was not started again");
        if (u_board.output_count == outputs_before)
            fail("no output during the register reset");
        if (data == 0 || data > u_board.accepted_count - accepted_at_reset)
            fail($sformatf("HITS read across the register reset gave %0d, bench count %0d",
                           data, u_board.accepted_count - accepted_at_reset));
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR));
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);

        // Enable low, then a register reset must keep it low
        wait_accepted(accepted_at_reset + 450, 20000);
        u_reg.write(REG_CONTROL, 32'h0000_0000);
        wait_cycles(30);
        expect_hit_ready_low = 1'b1;
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        u_reg.expect_read(REG_CONTROL, 32'h0000_0000);
        begin
            int waited;
            waited = 0;
            while (u_board.in_flight > 0 && waited < 20000) begin
                @(posedge clk_core);
                waited++;
            end
            if (u_board.in_flight > 0)
                fail("requests in flight did not complete with CONTROL.enable low");
        end
        wait_cycles(200);
        if (send_queue.size() == 0)
            fail("register reset run ran out of hits before the enable test");
        expect_hit_ready_low = 1'b0;
        u_reg.write(REG_CONTROL, 32'h0000_0001);
        wait_drained(30000);
        check_counters();
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
    endtask

    task automatic run_registers();
        logic [31:0] data;
        int          latency;
        logic [31:0] probe_hits;
        logic [31:0] probe_misses;
        logic [15:0] unknown [8];

        l1_settings(10, 30, 100, 0);
        traffic_settings(0, 100);
        start();

        // Identification and reset values
        u_reg.read(REG_ID, data);
        $display("ID %08h, NUM_LANES %0d", data, data[7:0]);
        if (data[31:8] != register_values[0] || data[7:0] < 1 || data[7:0] > 3)
            fail($sformatf("ID reads %08h", data));
        u_reg.expect_read(REG_CONTROL,    32'h0000_0001);
        u_reg.expect_read(REG_STATUS,     32'h0000_0000);
        u_reg.expect_read(REG_ERROR,      32'h0000_0000);
        u_reg.expect_read(REG_HITS,       32'h0000_0000);
        u_reg.expect_read(REG_TRIANGLES,  32'h0000_0000);
        u_reg.expect_read(REG_MISSES,     32'h0000_0000);
        u_reg.expect_read(REG_PROBE_HITS, 32'h0000_0000);
        u_reg.expect_read(REG_PROBE_MISS, 32'h0000_0000);

        // Unknown addresses read zero and ignore writes
        unknown = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h8000, 16'hFFFC, 16'h0006, 16'h0011};
        foreach (unknown[k]) begin
            u_reg.write(unknown[k], 32'hFFFF_FFFF);
            u_reg.expect_read(unknown[k], 32'h0000_0000);
        end
        u_reg.write(REG_ID, 32'h0000_0000);
        u_reg.write(REG_STATUS, 32'hFFFF_FFFF);
        u_reg.write(REG_HITS, 32'h1234_5678);
        u_reg.write(REG_PROBE_MISS, 32'h1234_5678);
        u_reg.expect_read(REG_ID, data);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
        u_reg.expect_read(REG_HITS, 32'h0000_0000);
        u_reg.expect_read(REG_PROBE_MISS, 32'h0000_0000);

        // CONTROL after a write of every value of bits 3:0, in an order in
        // which every flush write changes bit 3. A write of bit 1 starts a
        // flush, whose scrub ends before the traffic below.
        for (int step = 0; step < 16; step++)
            write_control(32'(step ^ ((step % 2) * 8)));
        write_control(CONTROL_ENABLE);
        wait_cycles(SCRUB_CYCLES + 50);

        // Status while requests wait on a stalled output
        tri_hold = 1'b1;
        send_list(LIST_REGISTER_HITS);
        wait_accepted(accepted_at_reset + 30, 5000);
        wait_cycles(100);
        u_reg.read(REG_STATUS, data);
        $display("STATUS with the output stalled: %08h, %0d hits in flight", data, u_board.in_flight);
        if (!data[0])
            fail("STATUS.busy low with requests in flight");
        if (data[14:8] == 0 || int'(data[14:8]) > u_board.in_flight || data[14:8] > 64)
            fail($sformatf("STATUS contexts in use %0d with %0d hits in flight", data[14:8], u_board.in_flight));

        // Enable low stops the hit port, requests in flight complete
        u_reg.write(REG_CONTROL, 32'h0000_0000);
        wait_cycles(10);
        expect_hit_ready_low = 1'b1;
        tri_hold = 1'b0;
        begin
            int waited;
            waited = 0;
            while (u_board.in_flight > 0 && waited < 10000) begin
                @(posedge clk_core);
                waited++;
            end
            if (u_board.in_flight > 0)
                fail("requests in flight did not complete with CONTROL.enable low");
        end
        wait_cycles(100);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0000);
        expect_hit_ready_low = 1'b0;
        u_reg.write(REG_CONTROL, 32'h0000_0001);
        wait_drained(20000);
        wait_cycles(20);

        // Counters and errors
        check_counters();
        u_reg.expect_read(REG_STATUS, 32'h0000_0000, 32'h0000_7F01);
        u_reg.expect_read(REG_ERROR, 32'h0000_0002);
        u_reg.write(REG_ERROR, 32'h0000_0001);
        u_reg.expect_read(REG_ERROR, 32'h0000_0002);
        u_reg.write(REG_ERROR, 32'h0000_0002);
        u_reg.expect_read(REG_ERROR, 32'h0000_0000);

        // Flush bit reads zero
        u_reg.write(REG_CONTROL, 32'h0000_0003);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
        wait_cycles(SCRUB_CYCLES + 50);

        // Probe counters: a load, a parent miss, then a parent hit
        isolated_hit(list_tag(LIST_REGISTER_PROBE, 0), latency);
        u_reg.read(REG_PROBE_HITS, probe_hits);
        u_reg.read(REG_PROBE_MISS, probe_misses);
        isolated_hit(list_tag(LIST_REGISTER_PROBE, 1), latency);
        u_reg.expect_read(REG_PROBE_HITS, probe_hits);
        u_reg.expect_read(REG_PROBE_MISS, probe_misses + 1);
        isolated_hit(list_tag(LIST_REGISTER_PROBE, 2), latency);
        u_reg.expect_read(REG_PROBE_HITS, probe_hits + 1);
        u_reg.expect_read(REG_PROBE_MISS, probe_misses + 1);
        check_counters();
    endtask

    task automatic run_malformed();
        int since;
        int latency;
        int fair_tag;
        int overtaken;
        int accepted;
        int beats;
        int halts;
        int handled;
        int malformed_count;
        int bad;
        int good_first;
        int good_next;
        int good_last;
        logic [41:0] address;

        l1_settings(10, 30, 90, 10);
        traffic_settings(0, 100);
        start();
        bad = pick_tag(LIST_MALFORMED, 1'b1, 0);
        good_first = pick_tag(LIST_MALFORMED, 1'b0, 0);
        good_next = pick_tag(LIST_MALFORMED, 1'b0, 1);
        good_last = pick_tag(LIST_MALFORMED, 1'b0, 2);
        malformed_count = 0;
        while (pick_tag(LIST_MALFORMED, 1'b1, malformed_count) >= 0)
            malformed_count++;
        if (malformed_count == 0 || good_last < 0)
            fail("malformed list without malformed or good hits");

        // A malformed hit between good ones, every block a miss. The good
        // hit right behind it is the last one taken, two edges after it, and
        // the hits taken complete while the block is halted.
        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
        accepted = u_board.accepted_count;
        send(good_first);
        send(bad);
        send(good_next);
        send(good_last);
        wait_accepted(accepted + 3, 200);
        beats = u_l1.beat_count;
        wait_in_flight(3000, "after a malformed hit with halt_on_error set");
        wait_cycles(20);
        if (u_board.accept_cycle[good_next] != u_board.accept_cycle[bad] + 2)
            fail($sformatf("hit behind a malformed one taken at edge %0d, the malformed one at %0d",
                           u_board.accept_cycle[good_next], u_board.accept_cycle[bad]));
        if (u_board.accepted_count != accepted + 3)
            fail($sformatf("%0d hits taken around a malformed one with halt_on_error set, expected 3",
                           u_board.accepted_count - accepted));
        if (u_l1.beat_count == beats)
            fail("no L1 beat taken while the block was halted");
        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
        check_counters();
        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
        wait_drained(3000);

        // A malformed hit alone, so that no hit is taken at the edge after
        // the flag rises: hit_ready is low from the next edge on
        bad = pick_tag(LIST_MALFORMED, 1'b1, 1);
        accepted = u_board.accepted_count;
        send(bad);
        wait_accepted(accepted + 1, 200);
        wait_cycles(30);
        send(good_last);
        wait_cycles(30);
        if (u_board.accepted_count != accepted + 1)
            fail("hit taken after a malformed hit alone with halt_on_error set");
        wait_in_flight(3000, "after a malformed hit alone with halt_on_error set");
        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
        wait_drained(3000);

        // Every malformed kind halts the intake, ended in turn by the W1C of
        // ERROR and by clearing halt_on_error. In the second case the setting
        // is written again with ERROR still 1, which halts it again.
        traffic_settings(10, 90);
        halts = halt_events;
        handled = 0;
        send_list(LIST_MALFORMED);
        forever begin
            int waited;
            waited = 0;
            while (halt_events == halts && (send_queue.size() > 0 || hit_valid_register || u_board.in_flight > 0) &&
                   waited < 5000) begin
                @(posedge clk_core);
                waited++;
            end
            if (halt_events == halts)
                break;
            halts = halt_events;
            handled++;
            wait_in_flight(3000, "after a malformed hit with halt_on_error set");
            wait_cycles(10);
            u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
            check_counters();
            if (handled % 2 == 1)
                release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
            else begin
                hit_pause = 1'b1;
                release_halt(REG_CONTROL, CONTROL_ENABLE, "a CONTROL write that clears halt_on_error");
                write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
                wait_cycles(20);
                u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
                release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed after halt_on_error was set again");
                hit_pause = 1'b0;
            end
        end
        wait_drained(20000);
        $display("malformed list with halt_on_error: %0d halts for %0d malformed hits", handled, malformed_count);
        if (handled < malformed_count / 3)
            fail($sformatf("%0d halts for %0d malformed hits", handled, malformed_count));

        // Stray beat while the good hits of the malformed list run again on
        // resident blocks, so that no L1 request is outstanding
        traffic_settings(0, 100);
        accepted = u_board.accepted_count;
        for (int position = 0; pick_tag(LIST_MALFORMED, 1'b0, position) >= 0; position++)
            send(pick_tag(LIST_MALFORMED, 1'b0, position));
        wait_accepted(accepted + 4, 2000);
        halts = halt_events;
        stray_beat();
        if (send_queue.size() == 0)
            fail("good hits ran out before the stray beat");
        wait_halt(halts, 10, "at the stray beat");
        wait_in_flight(3000, "after a stray beat with halt_on_error set");
        u_reg.expect_read(REG_ERROR, ERROR_STRAY_BEAT);

        // Flushes while halted: bit 3 at 1 keeps the halt, at 0 ends it
        write_control(CONTROL_ENABLE | CONTROL_FLUSH | CONTROL_HALT_ON_ERROR);
        wait_cycles(SCRUB_CYCLES + 50);
        release_halt(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH, "a flush that clears halt_on_error");
        wait_drained(5000);
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));
        u_reg.expect_read(REG_ERROR, ERROR_STRAY_BEAT);
        u_reg.write(REG_ERROR, ERROR_STRAY_BEAT);
        check_counters();
        traffic_settings(10, 90);

        // The block tag holds the size
        send_list(LIST_SIZE_FILL);
        wait_drained(20000);
        address = block_address(list_base(LIST_SIZE_FORMAT1));
        since = u_l1.request_count;
        send_list(LIST_SIZE_FORMAT1);
        wait_drained(3000);
        if (requests_for(address, 1'b0, since) != 1)
            fail($sformatf("64-byte block %h fetched %0d times", address, requests_for(address, 1'b0, since)));
        since = u_l1.request_count;
        send_list(LIST_SIZE_FORMAT3);
        wait_drained(3000);
        if (requests_for(address, 1'b1, since) != 1)
            fail($sformatf("128-byte block %h after a 64-byte one at its address fetched %0d times, expected 1",
                           address, requests_for(address, 1'b1, since)));

        // Both sizes at one address in flight together, after a flush
        u_reg.write(REG_CONTROL, 32'h0000_0003);
        since = u_l1.request_count;
        send_list(LIST_SIZE_FORMAT3);
        send_list(LIST_SIZE_FORMAT1);
        wait_drained(3000);
        if (requests_for(address, 1'b0, since) != 1 || requests_for(address, 1'b1, since) != 1)
            fail($sformatf("block %h fetched %0d times with 64 bytes and %0d times with 128 bytes, expected once each",
                           address, requests_for(address, 1'b0, since), requests_for(address, 1'b1, since)));
        check_counters();

        // Round robin between the lane and malformed requests. Once its lane
        // has the result, the parent hit waits at most for the two outputs
        // held and one malformed transfer, each one output period long.
        isolated_hit(list_tag(LIST_FAIR_PRIME, 0), latency);
        traffic_settings(0, 100);
        tri_ready_period = FAIR_PERIOD;
        fair_tag = list_base(LIST_FAIR_HIT);
        send(fair_tag);
        send_list(LIST_FAIR_MALFORMED);
        wait_drained(5000);
        tri_ready_period = 0;
        latency = u_board.done_cycle[fair_tag] - u_board.accept_cycle[fair_tag];
        overtaken = 0;
        for (int position = 0; position < list_count(LIST_FAIR_MALFORMED); position++)
            if (u_board.done_cycle[list_tag(LIST_FAIR_MALFORMED, position)] < u_board.done_cycle[fair_tag])
                overtaken++;
        $display("parent hit among %0d malformed requests, output one cycle in %0d: taken %0d cycles after accept, %0d malformed before it",
                 list_count(LIST_FAIR_MALFORMED), FAIR_PERIOD, latency, overtaken);
        if (latency > LATENCY_BOUND + 4 * FAIR_PERIOD)
            fail($sformatf("parent hit tag %04h taken %0d cycles after accept behind malformed requests, bound %0d",
                           fair_tag, latency, LATENCY_BOUND + 4 * FAIR_PERIOD));
        check_counters();
    endtask

    task automatic run_miss_storm();
        int parent_tag;
        int waited;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();

        // Resident parent hit behind a full miss queue, slow L1
        send_list(LIST_STORM_PRIME);
        wait_drained(3000);
        wait_cycles(20);
        l1_settings(400, 400, 100, 0);
        send_list(LIST_STORM_MISSES);
        send_list(LIST_STORM_PARENT);
        parent_tag = list_base(LIST_STORM_PARENT);
        wait_drained(20000);
        $display("parent hit behind 12 misses: presented cycle %0d, accepted %0d, tri_valid %0d",
                 present_cycle[parent_tag], u_board.accept_cycle[parent_tag], u_board.first_valid_cycle[parent_tag]);
        if (u_board.first_valid_cycle[parent_tag] - present_cycle[parent_tag] > 60)
            fail($sformatf("resident parent hit tag %04h waited %0d cycles behind misses on a 400-cycle L1",
                           parent_tag, u_board.first_valid_cycle[parent_tag] - present_cycle[parent_tag]));

        // More blocks than slots, all pinned behind a stalled output
        l1_settings(100, 200, 80, 20);
        tri_hold = 1'b1;
        send_list(LIST_STORM_PINNED);
        waited = 0;
        while (!tri_valid && waited < 5000) begin
            @(posedge clk_core);
            waited++;
        end
        if (!tri_valid)
            fail("no output offered with every slot pinned");
        wait_cycles(3000);
        tri_hold = 1'b0;
        traffic_settings(20, 50);
        wait_drained(40000);

        // Random traffic over every block
        l1_settings(50, 200, 70, 20);
        traffic_settings(10, 70);
        send_list(LIST_STORM_MORE);
        wait_drained(60000);
        check_counters();
    endtask

    task automatic run_flush();
        int since;
        int ack_before;
        logic [41:0] pinned_address;
        logic [41:0] filling_address;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        l1_generation = GENERATION_OLD;
        duplicate_check = 1'b0;
        start();
        pinned_address = block_address(list_base(LIST_FLUSH_PINNED_OLD));
        filling_address = block_address(list_base(LIST_FLUSH_FILLING_OLD));

        // Resident block pinned by a stalled output
        send_list(LIST_FLUSH_WARM);
        wait_drained(3000);
        tri_hold = 1'b1;
        send_list(LIST_FLUSH_PINNED_OLD);

        // Second block filling from a slow L1
        l1_settings(300, 300, 100, 0);
        since = u_l1.request_count;
        send_list(LIST_FLUSH_FILLING_OLD);
        while (requests_for(filling_address, 1'b1, since) == 0 && u_board.cycle < 100000)
            @(posedge clk_core);
        wait_cycles(30);

        // Flush, other blocks meanwhile
        ack_before = u_reg.ack_count;
        background_write(REG_CONTROL, 32'h0000_0003);
        l1_settings(20, 20, 100, 0);
        send_list(LIST_FLUSH_OTHER);
        begin
            int waited;
            waited = 0;
            while (u_reg.ack_count == ack_before && waited < 5000) begin
                @(posedge clk_core);
                waited++;
            end
            if (u_reg.ack_count == ack_before)
                fail("flush not acknowledged within 5000 cycles with the output stalled");
        end
        wait_background();

        // New data from the acknowledge on
        l1_generation = GENERATION_NEW;
        since = u_l1.request_count;
        send_list(LIST_FLUSH_NEW);
        wait_cycles(200);
        tri_hold = 1'b0;
        wait_drained(20000);
        if (requests_for(pinned_address, 1'b1, since) != 1 || requests_for(filling_address, 1'b1, since) != 1)
            fail($sformatf("after the flush block %h fetched %0d times and block %h %0d times, expected once each",
                           pinned_address, requests_for(pinned_address, 1'b1, since),
                           filling_address, requests_for(filling_address, 1'b1, since)));
        send_list(LIST_FLUSH_AFTER);
        wait_drained(5000);

        // Idle flush, then the same blocks again
        u_reg.write(REG_CONTROL, 32'h0000_0003);
        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
        since = u_l1.request_count;
        traffic_settings(20, 70);
        send_list(LIST_FLUSH_NEW);
        wait_drained(5000);
        if (requests_for(pinned_address, 1'b1, since) != 1 || requests_for(filling_address, 1'b1, since) != 1)
            fail("blocks not fetched again after an idle flush");
        check_counters();
    endtask

    task automatic run_cache_race();
        logic [31:0] probe_hits;
        logic [31:0] probe_misses;
        int          latency;
        int          parents;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();

        // Four parents after the reset, then their siblings. The cache is
        // empty after the scrub and has four ways, so four keys all stay.
        parents = list_count(LIST_SET_FILL);
        for (int position = 0; position < parents; position++)
            isolated_hit(list_tag(LIST_SET_FILL, position), latency);
        u_reg.expect_read(REG_PROBE_HITS, 32'd0);
        u_reg.expect_read(REG_PROBE_MISS, parents);
        for (int position = 0; position < parents; position++)
            isolated_hit(list_tag(LIST_SET_PROBE, position), latency);
        u_reg.read(REG_PROBE_HITS, probe_hits);
        u_reg.read(REG_PROBE_MISS, probe_misses);
        $display("four parents probed again: %0d hits, %0d misses", probe_hits, probe_misses - parents);
        if (probe_hits != parents || probe_misses != parents)
            fail($sformatf("%0d parents filled after the reset probed again with %0d hits and %0d misses",
                           parents, probe_hits, probe_misses - parents));

        // Sibling parents back to back
        send_list(LIST_RACE);
        wait_drained(40000);

        // The second touch of each parent must find some entries
        u_reg.read(REG_PROBE_HITS, probe_hits);
        u_reg.read(REG_PROBE_MISS, probe_misses);
        probe_hits = probe_hits - parents;
        probe_misses = probe_misses - parents;
        $display("cache race probes: %0d hits, %0d misses", probe_hits, probe_misses);
        if (probe_hits == 0)
            fail("no ancestor-cache probe hit in the sibling run");

        // Again with gaps, from a warm cache
        traffic_settings(10, 60);
        l1_settings(5, 40, 60, 20);
        send_list(LIST_RACE);
        wait_drained(40000);
        check_counters();
    endtask

    task automatic run_refill();
        logic [31:0] status;
        int          latency;
        int          since;
        int          slots;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();
        slots = list_count(LIST_REFILL_LOAD);

        // One block a slot, each followed by a hit on its parent. Nothing
        // after the reset's scrub may start another: no flush, reset or wrap.
        for (int block = 0; block < slots; block++) begin
            isolated_hit(list_tag(LIST_REFILL_LOAD, block), latency);
            u_reg.read(REG_STATUS, status);
            if (status[1])
                fail($sformatf("ancestor-cache scrub active after the fill of block %0d since the core reset", block));
            isolated_hit(list_tag(LIST_REFILL_SIBLING, block), latency);
        end
        u_reg.expect_read(REG_PROBE_HITS, slots);
        u_reg.expect_read(REG_PROBE_MISS, slots);

        // Each slot in turn refilled with a block whose hit has the parent
        // sub-triangle of the slot's first block, so a refill that kept the
        // old epoch would decode from the old block's corners. Hits held
        // behind the stalled output pin the slots already refilled, so that
        // the lowest unpinned slot is the next one.
        since = u_l1.request_count;
        for (int slot = 0; slot < slots; slot++) begin
            int filler;
            int accepted;

            filler = (slot == slots - 1) ? LIST_REFILL_FILLER_LAST : LIST_REFILL_FILLER;
            tri_hold = 1'b1;
            accepted = u_board.accepted_count;
            send_list(filler);
            wait_accepted(accepted + list_count(filler), 2000);
            wait_cycles(60);
            accepted = u_board.accepted_count;
            for (int pinned = 0; pinned < slot; pinned++)
                send(list_tag(LIST_REFILL_PIN, pinned));
            send(list_tag(LIST_REFILL_NEW, slot));
            wait_accepted(accepted + slot + 1, 2000);
            wait_cycles(60);
            tri_hold = 1'b0;
            wait_drained(5000);
        end
        for (int slot = 0; slot < slots; slot++) begin
            int fetched;
            fetched = requests_for(block_address(list_tag(LIST_REFILL_NEW, slot)), 1'b1, since);
            if (fetched != 1)
                fail($sformatf("refill block %0d fetched %0d times", slot, fetched));
        end

        // Only the refills missed the cache
        u_reg.expect_read(REG_PROBE_MISS, 2 * slots);
        check_counters();
    endtask

    // Probe counters against a count taken before
    task automatic read_probe_counters(output int probe_hits, output int probe_misses);
        logic [31:0] data;
        u_reg.read(REG_PROBE_HITS, data);
        probe_hits = int'(data);
        u_reg.read(REG_PROBE_MISS, data);
        probe_misses = int'(data);
    endtask

    task automatic expect_probes(input int hits_before, input int misses_before, input int hits_added,
                                 input int misses_added, input string step);
        int probe_hits;
        int probe_misses;
        read_probe_counters(probe_hits, probe_misses);
        $display("%s: %0d probe hits, %0d probe misses", step, probe_hits - hits_before, probe_misses - misses_before);
        if (probe_hits - hits_before != hits_added || probe_misses - misses_before != misses_added)
            fail($sformatf("%s: %0d probe hits and %0d probe misses, expected %0d and %0d", step,
                           probe_hits - hits_before, probe_misses - misses_before, hits_added, misses_added));
    endtask

    task automatic write_control(input logic [31:0] value);
        u_reg.write(REG_CONTROL, value);
        u_reg.expect_read(REG_CONTROL, control_after(value));
    endtask

    task automatic isolated_list(input int list);
        int latency;
        for (int position = 0; position < list_count(list); position++)
            isolated_hit(list_tag(list, position), latency);
    endtask

    task automatic run_probe_disable();
        int          hits_before;
        int          misses_before;
        int          probe_hits;
        int          probe_misses;
        int          hits_set;
        int          hits_cleared;
        int          accepted;
        int          since;
        int          first_tag;
        int          ack_before;
        int          pairs;
        logic [31:0] status;
        logic [41:0] flushed_address;

        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        start();
        pairs = list_count(LIST_PROBE_PARENT);

        // Workload with every probe a miss
        write_control(CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        send_list(LIST_WARMUP);
        wait_drained(20000);
        accepted = u_board.accepted_count;
        send_list(LIST_PROBE_WORKLOAD);
        wait_drained(40000);
        $display("workload with probe_disable: %0d hits in %0d cycles", u_board.accepted_count - accepted,
                 u_board.done_cycle[list_tag(LIST_PROBE_WORKLOAD, list_count(LIST_PROBE_WORKLOAD) - 1)]
                 - u_board.accept_cycle[list_base(LIST_PROBE_WORKLOAD)]);
        expect_probes(0, 0, 0, list_probes(LIST_WARMUP) + list_probes(LIST_PROBE_WORKLOAD), "workload with probe_disable");
        check_counters();

        // Fills go on, so siblings hit as soon as the bit is cleared
        read_probe_counters(hits_before, misses_before);
        isolated_list(LIST_PROBE_PARENT);
        expect_probes(hits_before, misses_before, 0, pairs, "new parents with probe_disable");
        write_control(CONTROL_ENABLE);
        isolated_list(LIST_PROBE_SIBLING);
        expect_probes(hits_before, misses_before, pairs, pairs, "their siblings after clearing probe_disable");

        // A stray beat after a CONTROL write stays in ERROR until it is
        // written 1. No read follows the write, so the crossing still holds
        // its data when the beat arrives.
        u_reg.write(REG_CONTROL, CONTROL_ENABLE);
        stray_beat();
        u_reg.expect_read(REG_ERROR, 32'h0000_0001, 32'h0000_0001);
        u_reg.write(REG_ERROR, 32'h0000_0001);
        u_reg.expect_read(REG_ERROR, 32'h0000_0000, 32'h0000_0001);

        // Set and cleared in mid-traffic. No hit is counted while the bit is
        // set, and every probe is counted once either way.
        l1_settings(10, 40, 80, 20);
        traffic_settings(10, 80);
        read_probe_counters(hits_before, misses_before);
        accepted = u_board.accepted_count;
        hits_cleared = hits_before;
        send_list(LIST_PROBE_TOGGLE);
        for (int toggle = 0; toggle < 3; toggle++) begin
            wait_accepted(accepted + 20 + 100 * toggle, 5000);
            u_reg.write(REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
            read_probe_counters(hits_set, probe_misses);
            if (toggle > 0 && hits_set <= hits_cleared)
                fail($sformatf("no probe hit while probe_disable was clear, toggle %0d", toggle));
            wait_accepted(accepted + 70 + 100 * toggle, 5000);
            u_reg.expect_read(REG_PROBE_HITS, hits_set);
            u_reg.write(REG_CONTROL, CONTROL_ENABLE);
            read_probe_counters(hits_cleared, probe_misses);
        end

        // Back-to-back writes with probes in flight
        for (int toggle = 0; toggle < 6; toggle++)
            u_reg.write(REG_CONTROL, (toggle % 2 == 0) ? (CONTROL_ENABLE | CONTROL_PROBE_DISABLE) : CONTROL_ENABLE);
        wait_drained(20000);
        read_probe_counters(probe_hits, probe_misses);
        $display("toggled traffic: %0d probe hits, %0d probe misses", probe_hits - hits_before, probe_misses - misses_before);
        if (probe_hits <= hits_cleared)
            fail("no probe hit after probe_disable was cleared in mid-traffic");
        if ((probe_hits - hits_before) + (probe_misses - misses_before) != list_probes(LIST_PROBE_TOGGLE))
            fail($sformatf("toggled traffic counted %0d probes, the model %0d",
                           (probe_hits - hits_before) + (probe_misses - misses_before), list_probes(LIST_PROBE_TOGGLE)));
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));

        // Register reset alone in mid-traffic keeps the bit. The parents of
        // this traffic are cached, so a lost bit would count hits.
        write_control(CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        read_probe_counters(hits_before, misses_before);
        accepted = u_board.accepted_count;
        send_list(LIST_PROBE_TOGGLE);
        wait_accepted(accepted + 60, 5000);
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_PROBE_DISABLE));
        wait_drained(20000);
        expect_probes(hits_before, misses_before, 0, list_probes(LIST_PROBE_TOGGLE), "traffic across a register reset with probe_disable");
        check_counters();

        // Flush with the bit set, new data after it
        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        l1_generation = GENERATION_OLD;
        duplicate_check = 1'b0;
        flushed_address = block_address(list_base(LIST_FLUSH_WARM));
        read_probe_counters(hits_before, misses_before);
        send_list(LIST_FLUSH_WARM);
        wait_drained(3000);
        write_control(CONTROL_ENABLE | CONTROL_FLUSH | CONTROL_PROBE_DISABLE);
        l1_generation = GENERATION_NEW;
        wait_cycles(SCRUB_CYCLES + 50);
        u_reg.read(REG_STATUS, status);
        if (status[1])
            fail("ancestor-cache scrub still active after a flush");
        since = u_l1.request_count;
        send_list(LIST_FLUSH_NEW);
        wait_drained(5000);
        if (requests_for(flushed_address, 1'b1, since) != 1)
            fail($sformatf("block %h fetched %0d times after a flush with probe_disable, expected once",
                           flushed_address, requests_for(flushed_address, 1'b1, since)));
        expect_probes(hits_before, misses_before, 0, list_probes(LIST_FLUSH_WARM) + list_probes(LIST_FLUSH_NEW),
                      "flush with probe_disable");
        read_probe_counters(hits_before, misses_before);
        write_control(CONTROL_ENABLE);
        isolated_list(LIST_PROBE_FLUSH_SIBLING);
        expect_probes(hits_before, misses_before, list_probes(LIST_PROBE_FLUSH_SIBLING), 0,
                      "siblings of parents filled after the flush");

        // A flush write carries bit 2 like any other write
        write_control(CONTROL_ENABLE | CONTROL_FLUSH | CONTROL_PROBE_DISABLE);
        write_control(CONTROL_ENABLE | CONTROL_FLUSH);
        wait_cycles(SCRUB_CYCLES + 50);
        duplicate_check = 1'b1;

        // Core reset alone in mid-traffic clears the bit. A hit and a
        // register read start in the first cycle after the release.
        write_control(CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        l1_settings(10, 80, 80, 20);
        traffic_settings(10, 85);
        accepted = u_board.accepted_count;
        send_list(LIST_PROBE_TOGGLE);
        wait_accepted(accepted + 100, 5000);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        wait_cycles(12);
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        first_tag = list_base(LIST_RESET_FIRST);
        send(first_tag);
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));
        if (cycles_since_release >= SCRUB_CYCLES)
            fail("CONTROL read after the core reset took longer than the scrub");
        wait_drained(3000);
        if (u_board.accept_cycle[first_tag] != first_ready_cycle)
            fail($sformatf("first hit after the core reset accepted at cycle %0d, hit_ready first high at %0d",
                           u_board.accept_cycle[first_tag], first_ready_cycle));
        l1_settings(20, 20, 100, 0);
        traffic_settings(0, 100);
        read_probe_counters(hits_before, misses_before);
        if (hits_before != 0 || misses_before != list_probes(LIST_RESET_FIRST))
            fail($sformatf("after the core reset %0d probe hits and %0d probe misses, expected 0 and %0d",
                           hits_before, misses_before, list_probes(LIST_RESET_FIRST)));
        isolated_list(LIST_PROBE_PARENT);
        isolated_list(LIST_PROBE_SIBLING);
        expect_probes(hits_before, misses_before, pairs, pairs, "parents and siblings after the core reset");
        check_counters();

        // A write of the bit held across a core reset is performed after it
        @(posedge clk_reg);
        #(1.1);
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        ack_before = u_reg.ack_count;
        background_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_PROBE_DISABLE);
        wait_cycles(40);
        if (u_reg.ack_count != ack_before)
            fail("CONTROL write acknowledged during the core reset");
        #(core_period_ns * 0.4);
        rst_core_n = 1'b1;
        wait_background();
        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_PROBE_DISABLE));
        wait_hit_ready(2000);
        isolated_list(LIST_PROBE_PARENT);
        isolated_list(LIST_PROBE_SIBLING);
        expect_probes(0, 0, 0, 2 * pairs, "parents and siblings after a write held across the core reset");
        write_control(CONTROL_ENABLE);
        isolated_list(LIST_PROBE_SIBLING);
        expect_probes(0, 0, pairs, 2 * pairs, "siblings again after clearing probe_disable");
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

        $timeformat(-9, 3, " ns", 0);
        for (int tag = 0; tag < 65536; tag++) begin
            hits[tag] = '0;
            present_cycle[tag] = -1;
        end
        for (int list = 0; list < 64; list++) begin
            list_table[list] = '0;
            probe_table[list] = '0;
        end
        for (int position = 0; position < 17; position++)
            register_values[position] = '0;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        $readmemh({vectors, "/lists.hex"},          list_table);
        $readmemh({vectors, "/hits_workload.hex"},  hits);
        $readmemh({vectors, "/hits_latency.hex"},   hits);
        $readmemh({vectors, "/hits_mixed.hex"},     hits);
        $readmemh({vectors, "/hits_reset.hex"},     hits);
        $readmemh({vectors, "/hits_registers.hex"}, hits);
        $readmemh({vectors, "/hits_malformed.hex"}, hits);
        $readmemh({vectors, "/hits_storm.hex"},     hits);
        $readmemh({vectors, "/hits_flush.hex"},     hits);
        $readmemh({vectors, "/hits_race.hex"},      hits);
        $readmemh({vectors, "/hits_refill.hex"},    hits);
        $readmemh({vectors, "/hits_probe.hex"},     hits);
        $readmemh({vectors, "/probes.hex"},         probe_table);
        $readmemh({vectors, "/registers.hex"},      register_values);

        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        bench_errors = 0;
        hit_gap_percent = 0;
        hit_valid_register = 1'b0;
        hit_data_register = '0;
        tri_ready_percent = 100;
        tri_ready_period = 0;
        tri_hold = 1'b0;
        tri_ready_register = 1'b0;
        hit_pause = 1'b0;
        hit_ready_at_ack = 1'b0;
        accepted_at_ack = 0;
        halt_setting = 0;
        for (int flag = 0; flag < 2; flag++) begin
            error_edge[flag] = -1;
            error_known[flag] = 1'b1;
            clear_state[flag] = CLEAR_NONE;
            clear_event[flag] = 1'b0;
            clear_halted[flag] = 1'b0;
        end
        count_start = -1;
        count_hits = 0;
        halt_events = 0;
        malformed_in_flight = 0;
        core_reset_edges = 0;
        cycles_since_release = 0;
        first_ready_cycle = -1;
        expect_hit_ready_low = 1'b0;
        l1_request_held = 1'b0;
        l1_request_data_held = '0;
        l1_settings(20, 20, 100, 0);
        l1_generation = GENERATION_OLD;
        stray_wanted = 0;
        duplicate_check = 1'b1;
        background_busy = 1'b0;
        accepted_at_reset = 0;
        outputs_at_reset = 0;
        requests_at_reset = 0;

        if (list_table[LIST_COUNT] == '0 || list_count(LIST_WORKLOAD) != 4096)
            fail({vectors, "/lists.hex missing or out of date"});
        if (probe_table[LIST_WORKLOAD] == '0 || register_values[0] == '0 || register_values[16] == '0)
            fail({vectors, "/probes.hex or registers.hex missing or out of date"});

        if (!$value$plusargs("test=%s", test))
            test = "workload";
        $display("run %s, clk_core period %0.3f ns", test, core_period_ns);
        case (test)
            "workload":      run_workload();
            "latency":       run_latency();
            "backpressure":  run_backpressure();
            "reset_core":    run_reset_core();
            "reset_reg":     run_reset_reg();
            "registers":     run_registers();
            "malformed":     run_malformed();
            "miss_storm":    run_miss_storm();
            "flush":         run_flush();
            "cache_race":    run_cache_race();
            "refill":        run_refill();
            "probe_disable": run_probe_disable();
            default:         fail($sformatf("unknown run %s", test));
        endcase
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
