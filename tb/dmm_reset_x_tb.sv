// =============================================================================
// dmm_reset_x_tb.sv     Known control outputs after reset from unknown
// =============================================================================

`timescale 1ns/1ps

module dmm_reset_x_tb;

    localparam real CORE_HIGH_NS     = 0.471;
    localparam real CORE_LOW_NS      = 0.472;
    localparam real REG_HALF_NS      = 2.0;
    localparam real ASSERT_NS        = 0.5;
    localparam real RELEASE_SKEW_NS  = 0.3;
    localparam int  RESET_REG_CYCLES = 8;
    localparam int  ACT_REG_CYCLES   = 3;
    localparam int  SCRUB_CYCLES     = 256;
    localparam int  RUN_CYCLES       = 400;
    localparam int  REPORT_LIMIT     = 5;

    // -------------------------------------------------------------------------
    // Clocks and ports
    // -------------------------------------------------------------------------

    logic         clk_core   = 1'b0;
    logic         clk_reg    = 1'b0;
    logic         rst_core_n;
    logic         rst_reg_n;

    logic         hit_ready;
    logic         tri_valid;
    logic [303:0] tri_data;
    logic         l1_req_valid;
    logic [63:0]  l1_req_data;
    logic         l1_rsp_ready;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [16:0]  scan_out;

    always begin
        #(CORE_LOW_NS);
        clk_core = 1'b1;
        #(CORE_HIGH_NS);
        clk_core = 1'b0;
    end

    always #(REG_HALF_NS) clk_reg = ~clk_reg;

    // Sinks not ready, so that an unknown valid would be held, not consumed
    temuco_dmm dut (
        .hit_valid    (1'b0),
        .hit_ready    (hit_ready),
        .hit_data     (544'd0),
        .tri_valid    (tri_valid),
        .tri_ready    (1'b0),
        .tri_data     (tri_data),
        .l1_req_valid (l1_req_valid),
        .l1_req_ready (1'b0),
        .l1_req_data  (l1_req_data),
        .l1_rsp_valid (1'b0),
        .l1_rsp_ready (l1_rsp_ready),
        .l1_rsp_data  (256'd0),
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (16'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .clk_reg      (clk_reg),
        .rst_core_n   (rst_core_n),
        .rst_reg_n    (rst_reg_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (17'd0),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Unknown control outputs, on every falling edge of either clock
    // -------------------------------------------------------------------------

    bit checking = 1'b0;
    int unknown  = 0;
    int wrong    = 0;

    task automatic check_known(input string clock_name);
        logic [21:0] controls;

`ifdef GATE_NETLIST
        // In a routed netlist each scan output is the last flip-flop of its
        // chain, which no reset reaches; functional mode does not read it
        controls = {hit_ready, tri_valid, l1_req_valid, l1_rsp_ready, reg_ack, 17'd0};
`else
        controls = {hit_ready, tri_valid, l1_req_valid, l1_rsp_ready, reg_ack, scan_out};
`endif
        if ($isunknown(controls)) begin
            unknown++;
            if (unknown <= REPORT_LIMIT) begin
                $display("  %0.3f ns, %s: hit_ready %b tri_valid %b l1_req_valid %b l1_rsp_ready %b reg_ack %b scan_out %b",
                         $realtime, clock_name, hit_ready, tri_valid, l1_req_valid, l1_rsp_ready, reg_ack, scan_out);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            check_known("clk_core");
        end
    end

    always @(negedge clk_reg) begin
        if (checking) begin
            check_known("clk_reg");
        end
    end

    task automatic expect_value(input string name, input logic actual, input logic expected, input string when);
        if (actual !== expected) begin
            wrong++;
            $display("  %0.3f ns, %s: %s is %b, expected %b", $realtime, when, name, actual, expected);
        end
    endtask

    // -------------------------------------------------------------------------
    // Reset, release and scrub
    // -------------------------------------------------------------------------

    initial begin
        int first_ready;

        // Resets unknown at the start, like everything else
        #(ASSERT_NS);
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;

        // Interface, section 7: reg_ack is low from at most three clk_reg
        // cycles after the assertion
        repeat (ACT_REG_CYCLES + 1) @(posedge clk_reg);
        @(negedge clk_reg);
        checking = 1'b1;
        check_known("in reset");
        expect_value("hit_ready",    hit_ready,    1'b0, "in reset");
        expect_value("tri_valid",    tri_valid,    1'b0, "in reset");
        expect_value("l1_req_valid", l1_req_valid, 1'b0, "in reset");
        expect_value("l1_rsp_ready", l1_rsp_ready, 1'b0, "in reset");
        expect_value("reg_ack",      reg_ack,      1'b0, "in reset");

        repeat (RESET_REG_CYCLES - ACT_REG_CYCLES - 1) @(posedge clk_reg);
        #(RELEASE_SKEW_NS);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        $display("reset x: resets released at %0.3f ns", $realtime);

        // Specification, section 10.2: hit_ready and l1_rsp_ready stay low
        // until the scrub has ended
        first_ready = 0;
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge clk_core);
            if (cycle <= SCRUB_CYCLES) begin
                expect_value("hit_ready",    hit_ready,    1'b0, "scrub");
                expect_value("l1_rsp_ready", l1_rsp_ready, 1'b0, "scrub");
            end
            if (first_ready == 0 && hit_ready === 1'b1) begin
                first_ready = cycle;
            end
        end

        check_known("end");
        expect_value("hit_ready",    hit_ready,    1'b1, "after the scrub");
        expect_value("tri_valid",    tri_valid,    1'b0, "after the scrub");
        expect_value("l1_req_valid", l1_req_valid, 1'b0, "after the scrub");
        expect_value("reg_ack",      reg_ack,      1'b0, "after the scrub");
        $display("reset x: hit_ready rose %0d clk_core cycles after the release", first_ready);

        if (unknown != 0 || wrong != 0) begin
            $display("reset x: FAIL, %0d samples with an unknown control output, %0d wrong values", unknown, wrong);
            $fatal(1);
        end
        $display("reset x: PASS, control outputs known from %0d clk_reg cycles into the reset to %0d clk_core cycles after it",
                 ACT_REG_CYCLES + 1, RUN_CYCLES);
        $finish;
    end

endmodule
