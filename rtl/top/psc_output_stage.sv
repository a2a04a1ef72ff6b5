// East-edge output registers of the eight precoded beams
module psc_output_stage (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             arm,
  input  logic             vec_valid,
  input  logic [7:0]       active,
  input  logic [7:0]       pre_valid,
  input  logic [7:0][31:0] pre_sym,
  output logic [7:0][31:0] beam_sym
);

  localparam int PRECODER_CYCLES = 10;

  // Vectors sent since the last arm. A symbol that was already in a
  // precoder when we armed finds its bit cleared and is dropped, so the
  // outputs stay 0 after a start.
  logic [PRECODER_CYCLES-1:0] expected;

  always_ff @(posedge clk) begin
    if (!srst_n || arm) begin
      expected <= '0;
    end else begin
      expected <= {expected[PRECODER_CYCLES-2:0], vec_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < 8; beam++) begin
      if (!srst_n || arm) begin
        beam_sym[beam] <= 32'd0;
      end else if (pre_valid[beam] && expected[PRECODER_CYCLES-1] && active[beam]) begin
        beam_sym[beam] <= pre_sym[beam];
      end
    end
  end

endmodule
