// =============================================================================
// sram_256x64.sv     Single-port SRAM, 256 words of 64 bits, gated clock
// =============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro draws its clock energy on every edge it receives, enabled or
  // not, so its clock passes a gate that opens only on the cycles of an
  // access, and in scan shift
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // An access on an edge that the gate stops would be lost: the gate's
  // enable must be high wherever CE is
  always @(posedge clk) begin
    if (enable === 1'b1 && test_enable !== 1'b1) begin
      assert (clock_enable === 1'b1)
        else $error("%m: CE high on a clock edge that the gate stops");
    end
  end

  fakeram_256x64 macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
