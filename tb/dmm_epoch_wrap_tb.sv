// =============================================================================
// dmm_epoch_wrap_tb.sv     Slot epoch wrap on the RTL
// =============================================================================

`timescale 1ns/1ps

module dmm_epoch_wrap_tb;

    // -------------------------------------------------------------------------
    // Lists, in the generator's order
    // -------------------------------------------------------------------------

    localparam int LIST_WRAP_FIRST          = 45;
    localparam int LIST_WRAP_WALK           = 46;
    localparam int LIST_WRAP_FILL           = 47;
    localparam int LIST_WRAP_SIBLING        = 48;
    localparam int LIST_WRAP_LANE           = 49;
    localparam int LIST_WRAP_PARENT         = 50;
    localparam int LIST_WRAP_PARENT_SIBLING = 51;
    localparam int LIST_COUNT               = 57;

    localparam logic [15:0] REG_STATUS     = 16'h0008;
    localparam logic [15:0] REG_ERROR      = 16'h000C;
    localparam logic [15:0] REG_HITS       = 16'h0010;
    localparam logic [15:0] REG_TRIANGLES  = 16'h0014;
    localparam logic [15:0] REG_MISSES     = 16'h0018;
    localparam logic [15:0] REG_PROBE_HITS = 16'h001C;
    localparam logic [15:0] REG_PROBE_MISS = 16'h0020;

    localparam int          SLOTS         = 32;
    localparam logic [11:0] EPOCH_LAST    = 12'hFFF;
    localparam int          SCRUB_CYCLES  = 256;
    localparam int          WATCHDOG_NS   = 200_000;

    logic [31:0]  list_table [64];
    logic [543:0] hits [65536];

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
    // Device under test and bench models
    // -------------------------------------------------------------------------

    logic         hit_valid;
    logic         hit_ready;
    logic [543:0] hit_data;
    logic         tri_valid;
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
        .tri_ready    (rst_core_n),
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

    dmm_tb_l1_model u_l1 (
        .clk            (clk_core),
        .reset_n        (rst_core_n),
        .request_valid  (l1_req_valid),
        .request_ready  (l1_req_ready),
        .request_data   (l1_req_data),
        .response_valid (l1_rsp_valid),
        .response_ready (l1_rsp_ready),
        .response_data  (l1_rsp_data),
        .latency_min    (20),
        .latency_max    (20),
        .ready_percent  (100),
        .gap_percent    (0),
        .generation     (4'd2),
        .stray_wanted   (0),
        .duplicate_check(1'b1)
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
        .tri_ready (rst_core_n),
        .tri_data  (tri_data)
    );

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
    logic         hit_valid_register;
    logic [543:0] hit_data_register;

    assign hit_valid = hit_valid_register && rst_core_n;
    assign hit_data  = hit_data_register;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            hit_valid_register <= 1'b0;
            send_queue.delete();
        end
        else if (!hit_valid_register || hit_ready) begin
            if (send_queue.size() > 0) begin
                hit_valid_register <= 1'b1;
                hit_data_register <= hits[send_queue.pop_front()];
            end
            else
                hit_valid_register <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Wrap monitor
    // -------------------------------------------------------------------------

    // Wraps seen inside the block fetch, by slot
    int wrap_count [SLOTS];

    always @(posedge clk_core)
        if (rst_core_n && dut.u_block_fetch.wrap_valid)
            wrap_count[dut.u_block_fetch.wrap_slot]++;

    function automatic int wraps();
        int total;
        total = 0;
        for (int slot = 0; slot < SLOTS; slot++)
            total += wrap_count[slot];
        return total;
    endfunction

    // -------------------------------------------------------------------------
    // Tasks
    // -------------------------------------------------------------------------

    // Counters since the last core reset
    int accepted_at_reset;
    int outputs_at_reset;
    int requests_at_reset;

    always @(negedge rst_core_n) begin
        accepted_at_reset = u_board.accepted_count;
        outputs_at_reset = u_board.output_count;
        requests_at_reset = u_l1.request_count;
    end

    function automatic int list_tag(input int list, input int position);
        return int'(list_table[list][31:16]) + position;
    endfunction

    function automatic int list_count(input int list);
        return int'(list_table[list][15:0]);
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_drained(input int timeout);
        int waited;
        waited = 0;
        while ((send_queue.size() > 0 || hit_valid_register || u_board.in_flight > 0) && waited < timeout) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= timeout)
            fail($sformatf("%0d hits without output after %0d cycles", u_board.in_flight, timeout));
        wait_cycles(2);
    endtask

    task automatic hit(input int list, input int position = 0);
        wait_cycles(20);
        send_queue.push_back(list_tag(list, position));
        wait_drained(3000);
    endtask

    task automatic start();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        wait_cycles(20);
        #(core_period_ns * 0.3);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        wait_cycles(SCRUB_CYCLES + 20);
        if (!hit_ready)
            fail("hit_ready low after the reset's scrub");
    endtask

    // The epoch is set as if the slot had been refilled 4,095 times. It is
    // written between clock edges with the block idle, where no allocation
    // can write it.
    task automatic set_epoch(input int slot, input logic [11:0] epoch);
        if (u_board.in_flight != 0 || dut.u_block_fetch.busy)
            fail($sformatf("epoch of slot %0d set while the block is busy", slot));
        @(negedge clk_core);
        dut.u_block_fetch.slot_epoch[slot] = epoch;
        @(posedge clk_core);
        #0.1;
        if (dut.u_block_fetch.slot_epoch[slot] !== epoch)
            fail($sformatf("epoch of slot %0d reads %03h after setting %03h", slot,
                           dut.u_block_fetch.slot_epoch[slot], epoch));
    endtask

    task automatic expect_scrub(input bit active, input string when);
        logic [31:0] status;
        u_reg.read(REG_STATUS, status);
        if (status[1] != active)
            fail($sformatf("STATUS.scrub %0d %s", status[1], when));
    endtask

    task automatic wait_scrub_end(input string when);
        logic [31:0] status;
        int          reads;
        reads = 0;
        do begin
            u_reg.read(REG_STATUS, status);
            reads++;
        end while (status[1] && reads < 40);
        if (status[1])
            fail($sformatf("scrub still active %0d STATUS reads %s", reads, when));
    endtask

    logic [31:0] probe_hits_seen;
    logic [31:0] probe_misses_seen;

    task automatic expect_probes(input int hits_added, input int misses_added, input string what);
        logic [31:0] probe_hits;
        logic [31:0] probe_misses;
        u_reg.read(REG_PROBE_HITS, probe_hits);
        u_reg.read(REG_PROBE_MISS, probe_misses);
        if (probe_hits != probe_hits_seen + hits_added || probe_misses != probe_misses_seen + misses_added)
            fail($sformatf("%s: %0d probe hits and %0d misses, expected %0d and %0d", what,
                           probe_hits - probe_hits_seen, probe_misses - probe_misses_seen, hits_added, misses_added));
        probe_hits_seen = probe_hits;
        probe_misses_seen = probe_misses;
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    task automatic run_wrap();
        int fill_count;
        int fill_probes;
        int waited;

        // Format 1 requests do not probe the cache
        fill_count = list_count(LIST_WRAP_FILL);
        fill_probes = 0;
        for (int position = 0; position < fill_count; position++)
            if (hits[list_tag(LIST_WRAP_FILL, position)][27:26] != 2'd1)
                fill_probes++;

        // A core reset sets every epoch to 0: slots at their last epoch before
        // the reset take their first block after it without a wrap
        start();
        for (int slot = 0; slot < SLOTS; slot++)
            set_epoch(slot, EPOCH_LAST);
        start();
        for (int slot = 0; slot < SLOTS; slot++)
            if (dut.u_block_fetch.slot_epoch[slot] !== 12'd0)
                fail($sformatf("epoch of slot %0d is %03h after the core reset", slot, dut.u_block_fetch.slot_epoch[slot]));
        for (int position = 0; position < fill_count; position++)
            hit(LIST_WRAP_FILL, position);
        expect_scrub(1'b0, "after first fills that follow a core reset");
        if (wraps() != 0)
            fail($sformatf("%0d epoch wraps in the first fills after a core reset", wraps()));

        // First wrap: block A takes slot 0 at its last epoch and gets epoch 0
        start();
        probe_hits_seen = '0;
        probe_misses_seen = '0;
        set_epoch(0, EPOCH_LAST);
        hit(LIST_WRAP_FIRST);
        if (wrap_count[0] != 1 || wraps() != 1)
            fail($sformatf("block A's fill of slot 0 at epoch FFF: %0d wraps in slot 0, %0d in all", wrap_count[0], wraps()));
        if (dut.u_block_fetch.slot_epoch[0] !== 12'd0)
            fail($sformatf("slot 0 at epoch %03h after its wrap", dut.u_block_fetch.slot_epoch[0]));
        expect_scrub(1'b1, "right after the first wrap");
        wait_scrub_end("after the first wrap");
        expect_probes(0, 1, "block A's first hit");

        // A's parent cached under (slot 0, epoch 0), then the other slots
        // filled without a wrap, and A's parent hit again
        hit(LIST_WRAP_WALK);
        expect_probes(0, 1, "block A's walk");
        for (int position = 0; position < fill_count; position++)
            hit(LIST_WRAP_FILL, position);
        hit(LIST_WRAP_SIBLING);
        expect_probes(1, fill_probes, "the other blocks, then A's parent hit");
        expect_scrub(1'b0, "before the second wrap");
        if (wraps() != 1)
            fail($sformatf("%0d wraps in the fills of the other slots", wraps() - 1));
        if (!dut.g_lane[0].u_decode_lane.copy_valid || dut.g_lane[0].u_decode_lane.copy_slot != 5'd0 ||
            dut.g_lane[0].u_decode_lane.copy_epoch != 12'd0)
            fail("lane 0 does not hold block A's copy (slot 0, epoch 0) before the second wrap");

        // Second wrap: block B refills slot 0, the lowest slot, and gets
        // epoch 0 again. Its first hit has another parent than A's, so only
        // the lane copy can give it A's words; it must be invalidated first.
        set_epoch(0, EPOCH_LAST);
        fork
            begin
                send_queue.push_back(list_tag(LIST_WRAP_LANE, 0));
                wait_drained(3000);
            end
            begin
                waited = 0;
                while (!(rst_core_n && dut.u_block_fetch.wrap_valid) && waited < 3000) begin
                    @(posedge clk_core);
                    waited++;
                end
                @(posedge clk_core);
                #0.1;
                if (dut.g_lane[0].u_decode_lane.copy_valid && dut.g_lane[0].u_decode_lane.copy_slot == 5'd0)
                    fail("lane copy of slot 0 still valid in the cycle after the wrap");
            end
        join
        if (wrap_count[0] != 2 || wraps() != 2)
            fail($sformatf("block B's fill of slot 0: %0d wraps in slot 0, %0d in all", wrap_count[0], wraps()));
        if (u_board.state[list_tag(LIST_WRAP_LANE, 0)] != 2'd2)
            fail("block B's first hit has no output");
        expect_scrub(1'b1, "right after the second wrap");
        wait_scrub_end("after the second wrap");
        expect_probes(0, 1, "block B's first hit");

        // B's hit on the parent that A cached under the same slot and epoch
        // must miss, since the wrap scrubbed the cache; its sibling then hits
        // B's own corners
        hit(LIST_WRAP_PARENT);
        expect_probes(0, 1, "block B's hit on A's cached parent");
        hit(LIST_WRAP_PARENT_SIBLING);
        expect_probes(1, 0, "block B's parent hit");
        u_reg.expect_read(REG_ERROR,     32'h0000_0000);
        u_reg.expect_read(REG_HITS,      u_board.accepted_count - accepted_at_reset);
        u_reg.expect_read(REG_TRIANGLES, u_board.output_count - outputs_at_reset);
        u_reg.expect_read(REG_MISSES,    u_l1.request_count - requests_at_reset);
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    initial begin
        int    errors;
        string vectors;

        $timeformat(-9, 3, " ns", 0);
        for (int tag = 0; tag < 65536; tag++)
            hits[tag] = '0;
        for (int list = 0; list < 64; list++)
            list_table[list] = '0;
        for (int slot = 0; slot < SLOTS; slot++)
            wrap_count[slot] = 0;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        $readmemh({vectors, "/lists.hex"},     list_table);
        $readmemh({vectors, "/hits_wrap.hex"}, hits);

        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        bench_errors = 0;
        accepted_at_reset = 0;
        outputs_at_reset = 0;
        requests_at_reset = 0;
        hit_valid_register = 1'b0;
        hit_data_register = '0;
        if (list_table[LIST_COUNT] == '0 || list_count(LIST_WRAP_FILL) != SLOTS - 1)
            fail({vectors, "/lists.hex missing or out of date"});

        run_wrap();
        wait_cycles(20);
        if (u_board.in_flight != 0)
            fail($sformatf("%0d accepted hits without output at the end", u_board.in_flight));

        errors = bench_errors + u_board.error_count + u_l1.error_count + u_reg.error_count;
        $display("errors: bench %0d, outputs %0d, L1 %0d, register port %0d",
                 bench_errors, u_board.error_count, u_l1.error_count, u_reg.error_count);
        $display("hits accepted %0d, outputs %0d, L1 requests %0d, wraps %0d", u_board.accepted_count,
                 u_board.output_count, u_l1.request_count, wraps());
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog after %0d ns", WATCHDOG_NS);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
