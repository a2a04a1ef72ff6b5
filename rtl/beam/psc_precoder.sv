// Precoder row: one beam's output as the sum of eight weighted symbols
//
// The vector register takes the broadcast vector, and MULTIPLIERS complex
// multipliers work through its eight symbols against the active coefficient
// bank, one group a cycle. The exact products are summed in carry-save form in
// a 28-bit accumulator, then added, rounded and saturated to 16 bits, so the
// output appears a fixed 10 cycles after vec_valid for either multiplier count.
// A commit arms a copy of the shadow bank into the active bank, made with the
// first vector that carries the SOSF marker. The spectral inversion bit is
// taken on the same swap and travels with each symbol to the output, where it
// negates Q.
module psc_precoder #(
  parameter int MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic [2:0]   beam_index,

  input  logic [191:0] vec_data,
  input  logic         vec_mark,
  input  logic         vec_valid,

  input  logic         coef_commit,
  input  logic         coef_write,
  input  logic [2:0]   coef_index,
  input  logic [23:0]  coef_data,
  output logic         armed,
  output logic [191:0] shadow_bank,
  output logic [191:0] active_bank,
  input  logic         invert,
  output logic         invert_active,

  output logic [31:0]  pre_sym,
  output logic         pre_valid
);

  localparam int BEATS = (8 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam logic [23:0] UNITY = 24'd2047;

  typedef logic [27:0] row_t;

  function automatic logic [55:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Swap control
  logic swap;

  assign swap = vec_valid & vec_mark & armed;

  always_ff @(posedge clk) begin
    if (!srst_n || swap) begin
      armed <= 1'b0;
    end else if (coef_commit) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      invert_active <= 1'b0;
    end else if (swap) begin
      invert_active <= invert;
    end
  end

  // Coefficient banks, reset to pass the beam's own symbol through
  logic active_clk;

  for (genvar column = 0; column < 8; column++) begin : g_shadow
    logic        shadow_clk;
    logic [23:0] coefficient;

    psc_clock_gate u_gate (
      .clk     (clk),
      .enable  (!srst_n || (coef_write && !armed && coef_index == 3'(column))),
      .scan_en (scan_en),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!srst_n) begin
        coefficient <= beam_index == 3'(column) ? UNITY : 24'd0;
      end else begin
        coefficient <= coef_data;
      end
    end

    assign shadow_bank[24*column +: 24] = coefficient;
  end

  psc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (!srst_n || swap),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!srst_n) begin
      for (int column = 0; column < 8; column++) begin
        active_bank[24*column +: 24] <= beam_index == 3'(column) ? UNITY : 24'd0;
      end
    end else begin
      active_bank <= shadow_bank;
    end
  end

  // Vector register
  logic [191:0] vector;
  logic         vector_valid;
  logic [6:0]   valid_line;

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      vector <= vec_data;
    end
  end

  // Inversion of the symbol in each stage. Up to three symbols are in flight,
  // so each stage keeps a copy of its own, loaded with that stage's data.
  logic vector_invert;
  logic accumulator_invert;
  logic rounded_invert;

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      vector_invert <= swap ? invert : invert_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      vector_valid <= 1'b0;
      valid_line <= '0;
    end else begin
      vector_valid <= vec_valid;
      valid_line <= {valid_line[5:0], vector_valid};
    end
  end

  // Operand select, one group of MULTIPLIERS symbols per cycle
  logic [BEATS-1:0] beat_select;
  logic [23:0]      operand_x [MULTIPLIERS];
  logic [23:0]      operand_h [MULTIPLIERS];

  assign beat_select = {valid_line[BEATS-2:0], vector_valid};

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      operand_x[unit] = '0;
      operand_h[unit] = '0;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat_select[beat] && MULTIPLIERS * beat + unit < 8) begin
          operand_x[unit] = vector[24*(MULTIPLIERS*beat + unit) +: 24];
          operand_h[unit] = active_bank[24*(MULTIPLIERS*beat + unit) +: 24];
        end
      end
    end
  end

  // Complex multipliers
  row_t product_in_phase [2*MULTIPLIERS];
  row_t product_quadrature [2*MULTIPLIERS];

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
    logic [25:0] in_phase_sum;
    logic [25:0] in_phase_carry;
    logic [25:0] quadrature_sum;
    logic [25:0] quadrature_carry;

    psc_complex_multiplier u_multiplier (
      .clk              (clk),
      .x                (operand_x[unit]),
      .h                (operand_h[unit]),
      .in_phase_sum     (in_phase_sum),
      .in_phase_carry   (in_phase_carry),
      .quadrature_sum   (quadrature_sum),
      .quadrature_carry (quadrature_carry)
    );

    assign product_in_phase[2*unit] = row_t'(in_phase_sum);
    assign product_in_phase[2*unit + 1] = row_t'(in_phase_carry);
    assign product_quadrature[2*unit] = row_t'(quadrature_sum);
    assign product_quadrature[2*unit + 1] = row_t'(quadrature_carry);
  end

  // Accumulation in carry-save form
  row_t accumulator_in_phase [2];
  row_t accumulator_quadrature [2];
  row_t previous_in_phase [2];
  row_t previous_quadrature [2];
  row_t next_in_phase [2];
  row_t next_quadrature [2];
  logic accumulate_first;
  logic accumulate;

  assign accumulate_first = valid_line[2];
  assign accumulate = |valid_line[2 +: BEATS];

  // The first group of a vector starts from a constant that holds the
  // rounding half and removes the offsets of every Booth row in the sum
  localparam int SET_OFFSET = 5591040;
  localparam row_t START = row_t'(1024 - 2 * MULTIPLIERS * BEATS * SET_OFFSET);

  assign previous_in_phase[0] = accumulate_first ? START : accumulator_in_phase[0];
  assign previous_in_phase[1] = accumulate_first ? '0 : accumulator_in_phase[1];
  assign previous_quadrature[0] = accumulate_first ? START : accumulator_quadrature[0];
  assign previous_quadrature[1] = accumulate_first ? '0 : accumulator_quadrature[1];

  if (MULTIPLIERS == 2) begin : g_sum_of_two
    // Six rows to two: 6, 4, 3, 2
    row_t in_phase_level1 [4];
    row_t in_phase_level2 [3];
    row_t quadrature_level1 [4];
    row_t quadrature_level2 [3];

    always_comb begin
      {in_phase_level1[1], in_phase_level1[0]} = compress(product_in_phase[0], product_in_phase[1],
                                                          product_in_phase[2]);
      {in_phase_level1[3], in_phase_level1[2]} = compress(product_in_phase[3], previous_in_phase[0],
                                                          previous_in_phase[1]);
      {in_phase_level2[1], in_phase_level2[0]} = compress(in_phase_level1[0], in_phase_level1[1],
                                                          in_phase_level1[2]);
      in_phase_level2[2] = in_phase_level1[3];
      {next_in_phase[1], next_in_phase[0]} = compress(in_phase_level2[0], in_phase_level2[1], in_phase_level2[2]);

      {quadrature_level1[1], quadrature_level1[0]} = compress(product_quadrature[0], product_quadrature[1],
                                                              product_quadrature[2]);
      {quadrature_level1[3], quadrature_level1[2]} = compress(product_quadrature[3], previous_quadrature[0],
                                                              previous_quadrature[1]);
      {quadrature_level2[1], quadrature_level2[0]} = compress(quadrature_level1[0], quadrature_level1[1],
                                                              quadrature_level1[2]);
      quadrature_level2[2] = quadrature_level1[3];
      {next_quadrature[1], next_quadrature[0]} = compress(quadrature_level2[0], quadrature_level2[1],
                                                          quadrature_level2[2]);
    end
  end else begin : g_sum_of_three
    // Eight rows to two: 8, 6, 4, 3, 2
    row_t in_phase_level1 [6];
    row_t in_phase_level2 [4];
    row_t in_phase_level3 [3];
    row_t quadrature_level1 [6];
    row_t quadrature_level2 [4];
    row_t quadrature_level3 [3];

    always_comb begin
      {in_phase_level1[1], in_phase_level1[0]} = compress(product_in_phase[0], product_in_phase[1],
                                                          product_in_phase[2]);
      {in_phase_level1[3], in_phase_level1[2]} = compress(product_in_phase[3], product_in_phase[4],
                                                          product_in_phase[5]);
      in_phase_level1[4] = previous_in_phase[0];
      in_phase_level1[5] = previous_in_phase[1];
      {in_phase_level2[1], in_phase_level2[0]} = compress(in_phase_level1[0], in_phase_level1[1],
                                                          in_phase_level1[2]);
      {in_phase_level2[3], in_phase_level2[2]} = compress(in_phase_level1[3], in_phase_level1[4],
                                                          in_phase_level1[5]);
      {in_phase_level3[1], in_phase_level3[0]} = compress(in_phase_level2[0], in_phase_level2[1],
                                                          in_phase_level2[2]);
      in_phase_level3[2] = in_phase_level2[3];
      {next_in_phase[1], next_in_phase[0]} = compress(in_phase_level3[0], in_phase_level3[1], in_phase_level3[2]);

      {quadrature_level1[1], quadrature_level1[0]} = compress(product_quadrature[0], product_quadrature[1],
                                                              product_quadrature[2]);
      {quadrature_level1[3], quadrature_level1[2]} = compress(product_quadrature[3], product_quadrature[4],
                                                              product_quadrature[5]);
      quadrature_level1[4] = previous_quadrature[0];
      quadrature_level1[5] = previous_quadrature[1];
      {quadrature_level2[1], quadrature_level2[0]} = compress(quadrature_level1[0], quadrature_level1[1],
                                                              quadrature_level1[2]);
      {quadrature_level2[3], quadrature_level2[2]} = compress(quadrature_level1[3], quadrature_level1[4],
                                                              quadrature_level1[5]);
      {quadrature_level3[1], quadrature_level3[0]} = compress(quadrature_level2[0], quadrature_level2[1],
                                                              quadrature_level2[2]);
      quadrature_level3[2] = quadrature_level2[3];
      {next_quadrature[1], next_quadrature[0]} = compress(quadrature_level3[0], quadrature_level3[1],
                                                          quadrature_level3[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator_invert <= vector_invert;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator_in_phase[0] <= next_in_phase[0];
      accumulator_in_phase[1] <= next_in_phase[1];
      accumulator_quadrature[0] <= next_quadrature[0];
      accumulator_quadrature[1] <= next_quadrature[1];
    end
  end

  // Rounding
  row_t               biased_in_phase;
  row_t               biased_quadrature;
  logic signed [16:0] rounded_in_phase;
  logic signed [16:0] rounded_quadrature;
  logic               rounded_valid;

  assign biased_in_phase = accumulator_in_phase[0] + accumulator_in_phase[1];
  assign biased_quadrature = accumulator_quadrature[0] + accumulator_quadrature[1];

  always_ff @(posedge clk) begin
    if (valid_line[6]) begin
      rounded_in_phase <= biased_in_phase[27:11];
      rounded_quadrature <= biased_quadrature[27:11];
      rounded_invert <= accumulator_invert;
    end
  end

  // Only the positive limit can be reached: eight products of -2048 by -2048
  // in Q round to 32,768, while the most negative sum rounds to -32,752.
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rounded_valid <= 1'b0;
      pre_valid <= 1'b0;
    end else begin
      rounded_valid <= valid_line[6];
      pre_valid <= rounded_valid;
    end
  end

  // The saturated Q lies in -32,752..32,767, so its negation fits in 16 bits
  logic [15:0] output_quadrature;

  always_comb begin
    output_quadrature = saturate(rounded_quadrature);
    if (rounded_invert) begin
      output_quadrature = -output_quadrature;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pre_sym <= '0;
    end else if (rounded_valid) begin
      pre_sym <= {output_quadrature, saturate(rounded_in_phase)};
    end
  end

endmodule
