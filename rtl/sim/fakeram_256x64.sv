// Behavioural model of the 256 x 64 SRAM macro
// A write stores the word and the read port returns the old contents in the
// same cycle. The output is unknown after a cycle without ce_in, so that a
// read register that samples it at the wrong time shows up in simulation.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
