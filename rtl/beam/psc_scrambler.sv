// Physical-layer scramblers and the assembled symbol register
//
// Two DVB-S2 Gold code generators restart at every superframe: the reference
// one with code 0, the payload one from the beam's SCRAMBLE value. Each symbol
// is rotated by j to the power of its own generator's index, and only that
// generator advances.
module psc_scrambler (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic        enable,
  input  logic        restart,
  input  logic [17:0] payload_seed,

  input  logic        symbol_valid,
  input  logic [23:0] symbol,
  input  logic        symbol_reference,
  input  logic        symbol_marker,

  output logic        asm_valid,
  output logic [31:0] asm_data
);

  // Taps of x(i+131072) and y(i+131072) on the present registers, as printed
  // by scripts/gold_masks.py
  localparam logic [17:0] GOLD_X_MASK = 18'h08050;
  localparam logic [17:0] GOLD_Y_MASK = 18'h0ff60;
  localparam logic [17:0] REFERENCE_SEED = 18'h00001;
  localparam logic [17:0] Y_SEED = 18'h3ffff;

  function automatic logic [17:0] x_step(input logic [17:0] x);
    return {x[7] ^ x[0], x[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] y);
    return {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
  endfunction

  function automatic logic [1:0] rotation(input logic [17:0] x, input logic [17:0] y);
    return {^(x & GOLD_X_MASK) ^ ^(y & GOLD_Y_MASK), x[0] ^ y[0]};
  endfunction

  // Two's complement negation that maps -2048 to 2047
  function automatic logic [11:0] negate(input logic [11:0] value);
    return value == 12'h800 ? 12'h7ff : 12'd0 - value;
  endfunction

  // Gold generators
  logic [17:0] reference_x;
  logic [17:0] reference_y;
  logic [17:0] payload_x;
  logic [17:0] payload_y;

  always_ff @(posedge clk) begin
    if (!srst_n || restart) begin
      reference_x <= REFERENCE_SEED;
      reference_y <= Y_SEED;
    end else if (symbol_valid && symbol_reference) begin
      reference_x <= x_step(reference_x);
      reference_y <= y_step(reference_y);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      payload_x <= REFERENCE_SEED;
      payload_y <= Y_SEED;
    end else if (restart) begin
      payload_x <= payload_seed;
      payload_y <= Y_SEED;
    end else if (symbol_valid && !symbol_reference) begin
      payload_x <= x_step(payload_x);
      payload_y <= y_step(payload_y);
    end
  end

  // Rotation
  logic [1:0]  index;
  logic [11:0] in_phase;
  logic [11:0] quadrature;
  logic [11:0] rotated_in_phase;
  logic [11:0] rotated_quadrature;

  assign index = symbol_reference ? rotation(reference_x, reference_y) : rotation(payload_x, payload_y);
  assign in_phase = symbol[11:0];
  assign quadrature = symbol[23:12];

  always_comb begin
    case (index)
      2'd0: begin
        rotated_in_phase = in_phase;
        rotated_quadrature = quadrature;
      end
      2'd1: begin
        rotated_in_phase = negate(quadrature);
        rotated_quadrature = in_phase;
      end
      2'd2: begin
        rotated_in_phase = negate(in_phase);
        rotated_quadrature = negate(quadrature);
      end
      default: begin
        rotated_in_phase = quadrature;
        rotated_quadrature = negate(in_phase);
      end
    endcase
  end

  // Assembled symbol register
  always_ff @(posedge clk) begin
    if (!srst_n || start || !enable) begin
      asm_valid <= 1'b0;
    end else begin
      asm_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      asm_data <= '0;
    end else if (symbol_valid) begin
      asm_data <= {7'd0, symbol_marker, rotated_quadrature, rotated_in_phase};
    end
  end

endmodule
