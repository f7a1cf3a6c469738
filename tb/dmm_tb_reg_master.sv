// =============================================================================
// dmm_tb_reg_master.sv     Register port master on clk_reg
// =============================================================================

`timescale 1ns/1ps

module dmm_tb_reg_master (
    input  logic        clk_reg,
    input  logic        reset_reg_n,
    input  logic        reset_core_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    int   ack_count;
    real  ack_time;
    int   error_count;
    int   restart_count;
    int   core_reset_edges;
    int   register_reset_edges;
    logic started;
    logic ack_previous;

    initial begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        ack_count = 0;
        ack_time = 0.0;
        error_count = 0;
        restart_count = 0;
        core_reset_edges = 0;
        register_reset_edges = 0;
        started = 1'b0;
        ack_previous = 1'b0;
    end

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= 20)
            $display("ERROR %t register port: %s", $realtime, message);
    endfunction

    // Request from now, held to the acknowledge edge
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
        bit done;
        done = 1'b0;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        while (!done) begin

            // A register reset drops the waiting access, which starts again after it
            if (!reset_reg_n) begin
                reg_req = 1'b0;
                wait (reset_reg_n);
                restart_count++;
            end
            reg_req = 1'b1;
            do
                @(posedge clk_reg or negedge reset_reg_n);
            while (reset_reg_n && !reg_ack);
            done = reset_reg_n;
        end
        read_data = reg_rdata;
        if (write && reg_rdata != '0)
            report_error($sformatf("write to %04h acknowledged with data %08h", address, reg_rdata));

        // Request drops half a cycle after the acknowledge edge
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data);
        access(1'b0, address, '0, data);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
        logic [31:0] data;
        access(1'b0, address, '0, data);
        if ((data & mask) != (want & mask))
            report_error($sformatf("read of %04h expected %08h (mask %08h) got %08h", address, want, mask, data));
    endtask

    // Acknowledge rules, three cycles allowed for the core reset to cross
    always @(posedge clk_reg) begin
        ack_previous <= reg_ack;
        core_reset_edges <= reset_core_n ? 0 : core_reset_edges + 1;
        register_reset_edges <= reset_reg_n ? 0 : register_reset_edges + 1;
        if (reset_reg_n)
            started <= 1'b1;

        // The first edge of the first reset sees the power-up state
        if (reg_ack && (started || register_reset_edges > 0)) begin
            ack_count++;
            ack_time = $realtime;
            if (!reg_req)
                report_error("reg_ack without a request");
            if (ack_previous)
                report_error("reg_ack high for two cycles");
            if (!reset_reg_n)
                report_error("reg_ack during the register reset");
            if (core_reset_edges >= 3)
                report_error($sformatf("reg_ack %0d clk_reg cycles into the core reset", core_reset_edges + 1));
        end
    end

endmodule
