// Reset synchronizer: asynchronous assertion, release on the second edge
module psc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic srst_n
);

  logic stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      srst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      srst_n <= stage;
    end
  end

endmodule
