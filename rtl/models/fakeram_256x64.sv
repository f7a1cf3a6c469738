// =============================================================================
// fakeram_256x64.sv     Simulation model of the kit macro fakeram_256x64
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Unknown read data
  // A two-state simulator has no unknown value, so there the output takes the
  // complement of what a design might wrongly expect: the word held from the
  // last read, or the word just written.
`ifdef VERILATOR
  wire  [63:0] idle_word  = ~rd_out;
  wire  [63:0] write_word = ~wd_in;
`else
  wire  [63:0] idle_word  = 'x;
  wire  [63:0] write_word = 'x;
`endif

  // Writes, and corruption by unknown controls
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

  // Read port
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rd_out <= write_word;
    end else begin
      rd_out <= idle_word;
    end
  end

endmodule
