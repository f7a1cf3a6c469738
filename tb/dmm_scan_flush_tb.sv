// =============================================================================
// dmm_scan_flush_tb.sv     Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module dmm_scan_flush_tb;

    localparam int CHAINS     = 17;
    localparam int MAX_LENGTH = 4096;
    localparam int MARGIN     = 160;
    localparam int SAMPLE_NS  = 2;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic         clk_core     = 1'b0;
    logic         clk_reg      = 1'b0;
    logic         rst_core_n   = 1'b1;
    logic         rst_reg_n    = 1'b1;
    logic         scan_en      = 1'b1;
    logic         test_mode    = 1'b1;
    logic [16:0]  scan_in      = '0;
    logic [16:0]  scan_out;

    logic         hit_ready;
    logic         tri_valid;
    logic [303:0] tri_data;
    logic         l1_req_valid;
    logic [63:0]  l1_req_data;
    logic         l1_rsp_ready;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    // Shift mode, both clocks at 10 ns
    always #5 clk_core = ~clk_core;
    always #5 clk_reg  = ~clk_reg;

    temuco_dmm dut (
        .hit_valid    (1'b0),
        .hit_ready    (hit_ready),
        .hit_data     (544'd0),
        .tri_valid    (tri_valid),
        .tri_ready    (1'b1),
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
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Chain table
    // -------------------------------------------------------------------------

    int length     [CHAINS];
    int inversions [CHAINS];
    int last_cycle;

    task automatic read_table();
        string table_path;
        int    table_file;
        int    index;
        int    chain_length;
        int    chain_inversions;
        int    rows;

        if (!$value$plusargs("chains=%s", table_path)) begin
            $fatal(1, "scan flush: FAIL, no +chains=FILE");
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $fatal(1, "scan flush: FAIL, cannot open %s", table_path);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        rows = 0;
        while ($fscanf(table_file, "%d %d %d", index, chain_length, chain_inversions) == 3) begin
            if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH - MARGIN) begin
                $fatal(1, "scan flush: FAIL, bad table row %0d %0d %0d", index, chain_length, chain_inversions);
            end
            length[index]     = chain_length;
            inversions[index] = chain_inversions;
            rows++;
        end
        $fclose(table_file);

        last_cycle = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $fatal(1, "scan flush: FAIL, chain %0d missing from the table (%0d rows)", chain, rows);
            end
            if (length[chain] > last_cycle) begin
                last_cycle = length[chain];
            end
        end
        last_cycle += MARGIN;
    endtask

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------

    // A different pseudo-random sequence on each chain, so that a chain that
    // is too short, too long or crossed with another one shows mismatches.
    // Only the first MARGIN bits reach the output; zeros follow them, which
    // keeps the rest of the netlist quiet and the simulation short.
    bit pattern [CHAINS][MAX_LENGTH];

    task automatic make_patterns();
        logic [31:0] state;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
            for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][bit_index] = bit_index < MARGIN ? state[31] : 1'b0;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    int checked    [CHAINS];
    int mismatches [CHAINS];
    int early      [CHAINS];

    task automatic compare(input int cycle);
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            // The unknown start state is still at the output
            if (cycle == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
                early[chain]++;
                if (early[chain] == 1) begin
                    $display("  chain %0d: known value %b after %0d shifts, before the pattern can arrive",
                             chain, scan_out[chain], cycle);
                end
            end
            if (cycle >= length[chain]) begin
                expected = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 3) begin
                        $display("  chain %0d: shift %0d, scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    end
                end
            end
        end
    endtask

    initial begin
        int failed;

        read_table();
        make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain]    = 0;
            mismatches[chain] = 0;
            early[chain]      = 0;
            scan_in[chain]    = pattern[chain][0];
        end

        for (int cycle = 1; cycle <= last_cycle; cycle++) begin
            @(posedge clk_core);
            #(SAMPLE_NS);
            compare(cycle);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("  chain %2d: length %4d, inversions %4d, %4d bits checked, %4d mismatches, %0d early",
                     chain, length[chain], inversions[chain], checked[chain], mismatches[chain], early[chain]);
            if (mismatches[chain] != 0 || early[chain] != 0 || checked[chain] != last_cycle - length[chain] + 1) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("scan flush: FAIL, %0d of %0d chains wrong after %0d shifts", failed, CHAINS, last_cycle);
            $fatal(1);
        end
        $display("scan flush: PASS, %0d chains, %0d shifts", CHAINS, last_cycle);
        $finish;
    end

endmodule
