// Alignment controller and deskew read schedule.
// After an arm every enabled beam buffers from its own SOSF symbol. Once all
// of them have written their SOSF word we release, reading symbol 0 of every
// beam in slot cycle 0 of the next slot and one symbol a slot after that. If
// an enabled beam fills to the skew limit before the last one arrives, we
// flush and re-arm, and a start command does the same.
module psc_align_ctrl (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       slot_start,
  input  logic       slot_next,
  input  logic       start_cmd,
  input  logic [7:0] active,
  input  logic [7:0] buffered,
  input  logic [7:0] deep,
  input  logic [7:0] vec_sosf,
  output logic       arm,
  output logic       skew_flush,
  output logic       pack_hold,
  output logic       read_now,
  output logic [7:0] read_word,
  output logic       read_half,
  output logic       vector_load,
  output logic       vec_mark,
  output logic       vec_valid,
  output logic       released,
  output logic       waiting,
  output logic       first_read
);

  logic       all_buffered;
  logic       overdue;
  logic       reading;
  logic [8:0] next_symbol;
  logic [8:0] read_symbol;

  // Release and skew decisions
  assign all_buffered = (|active) && ((buffered | ~active) == 8'hFF);
  assign overdue = |(deep & active);
  assign skew_flush = !released && overdue && !all_buffered;
  assign arm = start_cmd || skew_flush;
  assign waiting = !released && (|active);

  // Deskew read of the next symbol
  assign read_now = slot_next && !start_cmd && (released || all_buffered);
  assign read_symbol = released ? next_symbol : 9'd0;
  assign read_word = read_symbol[8:1];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      released <= 1'b0;
      next_symbol <= 9'd0;
      read_half <= 1'b0;
    end else if (arm) begin
      released <= 1'b0;
      next_symbol <= 9'd0;
    end else if (read_now) begin
      released <= 1'b1;
      next_symbol <= read_symbol + 9'd1;
      read_half <= read_symbol[0];
    end
  end

  // Read pipeline to the vector registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reading <= 1'b0;
      first_read <= 1'b0;
      vector_load <= 1'b0;
      vec_valid <= 1'b0;
      vec_mark <= 1'b0;
    end else begin
      reading <= read_now;
      first_read <= read_now && !released;
      vector_load <= reading && !arm;
      vec_valid <= vector_load && !arm;
      vec_mark <= vector_load && (|vec_sosf);
    end
  end

  // Symbols still in the partitions' pipelines when we arm belong to the old
  // run, so the receivers ignore everything up to the end of the next slot
  // cycle 0.
  always_ff @(posedge clk) begin
    if (!srst_n || arm) begin
      pack_hold <= 1'b1;
    end else if (slot_start) begin
      pack_hold <= 1'b0;
    end
  end

endmodule
