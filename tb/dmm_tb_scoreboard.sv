// =============================================================================
// dmm_tb_scoreboard.sv     Hit and output tracking by tag
// =============================================================================

`timescale 1ns/1ps

module dmm_tb_scoreboard (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         hit_valid,
    input  logic         hit_ready,
    input  logic [15:0]  hit_tag,
    input  logic         tri_valid,
    input  logic         tri_ready,
    input  logic [303:0] tri_data
);

    localparam int TAGS = 65536;

    // Tag states
    localparam logic [1:0] STATE_IDLE    = 2'd0;
    localparam logic [1:0] STATE_ISSUED  = 2'd1;
    localparam logic [1:0] STATE_DONE    = 2'd2;
    localparam logic [1:0] STATE_DROPPED = 2'd3;

    logic [303:0] expected [TAGS];
    logic [1:0]   state [TAGS];
    int           accept_cycle [TAGS];
    int           first_valid_cycle [TAGS];
    int           done_cycle [TAGS];

    int cycle;
    int accepted_count;
    int output_count;
    int in_flight;
    int error_count;
    int reset_edges;

    logic         held_valid;
    logic [303:0] held_data;

    // Expected outputs, one file per group
    initial begin
        string vectors;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";

        for (int tag = 0; tag < TAGS; tag++) begin
            expected[tag] = '0;
            state[tag] = STATE_IDLE;
            accept_cycle[tag] = -1;
            first_valid_cycle[tag] = -1;
            done_cycle[tag] = -1;
        end
        $readmemh({vectors, "/expect_workload.hex"},  expected);
        $readmemh({vectors, "/expect_latency.hex"},   expected);
        $readmemh({vectors, "/expect_mixed.hex"},     expected);
        $readmemh({vectors, "/expect_reset.hex"},     expected);
        $readmemh({vectors, "/expect_registers.hex"}, expected);
        $readmemh({vectors, "/expect_malformed.hex"}, expected);
        $readmemh({vectors, "/expect_storm.hex"},     expected);
        $readmemh({vectors, "/expect_flush.hex"},     expected);
        $readmemh({vectors, "/expect_race.hex"},      expected);
        $readmemh({vectors, "/expect_refill.hex"},    expected);
        $readmemh({vectors, "/expect_wrap.hex"},      expected);
        $readmemh({vectors, "/expect_probe.hex"},     expected);
        cycle = 0;
        accepted_count = 0;
        output_count = 0;
        in_flight = 0;
        error_count = 0;
        reset_edges = 0;
        held_valid = 1'b0;
        held_data = '0;
    end

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= 40)
            $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // Latency from the accept edge to the edge that raises tri_valid, which is
    // one edge before the first edge that samples it high
    function automatic int latency(input int tag);
        if (accept_cycle[tag] < 0 || first_valid_cycle[tag] < 0)
            return -1;
        return first_valid_cycle[tag] - accept_cycle[tag] - 1;
    endfunction

    // Vertex coordinates that differ
    function automatic string difference(input logic [303:0] want, input logic [303:0] got);
        string text;
        text = "";
        for (int k = 0; k < 9; k++)
            if (want[16 + 32 * k +: 32] != got[16 + 32 * k +: 32])
                text = {text, $sformatf(" v%0d.%s %08h/%08h", k / 3, (k % 3 == 0) ? "x" : (k % 3 == 1) ? "y" : "z",
                                        want[16 + 32 * k +: 32], got[16 + 32 * k +: 32])};
        return text;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Core reset drops every request in flight
        if (!reset_n) begin
            reset_edges <= reset_edges + 1;
            if (reset_edges == 0) begin
                for (int tag = 0; tag < TAGS; tag++)
                    if (state[tag] == STATE_ISSUED)
                        state[tag] = STATE_DROPPED;
                in_flight = 0;
            end
            if (reset_edges >= 1 && tri_valid)
                report_error("tri_valid high during core reset");
            held_valid <= 1'b0;
        end
        else begin
            reset_edges <= 0;

            // Hit accepted
            if (hit_valid && hit_ready) begin
                if (state[hit_tag] == STATE_ISSUED)
                    report_error($sformatf("tag %04h accepted while still in flight", hit_tag));
                state[hit_tag] = STATE_ISSUED;
                accept_cycle[hit_tag] = cycle;
                first_valid_cycle[hit_tag] = -1;
                done_cycle[hit_tag] = -1;
                accepted_count++;
                in_flight++;
            end

            // Output offered
            if (tri_valid) begin
                if (held_valid && tri_data != held_data)
                    report_error($sformatf("tri_data changed while stalled: %h then %h", held_data, tri_data));
                if (state[tri_data[15:0]] == STATE_ISSUED && first_valid_cycle[tri_data[15:0]] < 0)
                    first_valid_cycle[tri_data[15:0]] = cycle;
            end
            else if (held_valid)
                report_error($sformatf("tri_valid dropped before the transfer of tag %04h", held_data[15:0]));
            held_valid <= tri_valid && !tri_ready;
            held_data <= tri_data;

            // Output taken
            if (tri_valid && tri_ready) begin
                logic [15:0] tag;
                tag = tri_data[15:0];
                case (state[tag])
                    STATE_ISSUED: begin
                        if (tri_data !== expected[tag])
                            report_error($sformatf("tag %04h mismatch, expected %h got %h;%s", tag, expected[tag], tri_data,
                                                   difference(expected[tag], tri_data)));
                        state[tag] = STATE_DONE;
                        done_cycle[tag] = cycle;
                        output_count++;
                        in_flight--;
                    end
                    STATE_DONE:
                        report_error($sformatf("tag %04h output twice, got %h", tag, tri_data));
                    STATE_DROPPED:
                        report_error($sformatf("tag %04h from before the core reset left after it, got %h", tag, tri_data));
                    default:
                        report_error($sformatf("tag %04h was never accepted, got %h", tag, tri_data));
                endcase
            end
        end
    end

endmodule
