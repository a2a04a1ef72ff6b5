// Lane port register
module psc_lane_port (
  input  logic        clk,
  input  logic        srst_n,
  input  logic [63:0] lane_word,
  output logic        word_valid,
  output logic [56:0] word
);

  // Reserved bits [63:58] are not kept, and the valid bit travels apart
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_word[48];
    end
  end

  always_ff @(posedge clk) begin
    word <= {lane_word[57:49], lane_word[47:0]};
  end

endmodule
