// PLFRAME parser at the head of the elastic buffer
//
// A head register takes one buffer word at a time and classifies it, with the
// frame's last symbol index looked up from its MODCOD. In seek, a usable frame
// start waits in the head until the assembler takes it, and every other word is
// discarded. In frame, the assembler takes the words, and a frame start met
// there came at the wrong count, so it is discarded and the parser seeks again.
module psc_parser (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic        enable,
  input  logic        seeking,
  input  logic        running,

  input  logic        buffer_valid,
  input  logic [56:0] buffer_word,
  output logic        buffer_pop,

  output logic        frame_ready,
  output logic        word_ready,
  output logic [47:0] head_symbols,
  output logic [14:0] head_last_index,
  input  logic        take_frame,
  input  logic        take_word,
  input  logic        frame_closing,

  output logic        drop_event
);

  // Frame lengths in symbols
  localparam logic [14:0] QPSK_NORMAL = 15'd32490;
  localparam logic [14:0] QPSK_SHORT = 15'd8190;
  localparam logic [14:0] PSK8_NORMAL = 15'd21690;
  localparam logic [14:0] PSK8_SHORT = 15'd5490;
  localparam logic [14:0] APSK16_NORMAL = 15'd16290;
  localparam logic [14:0] APSK16_SHORT = 15'd4140;
  localparam logic [14:0] APSK32_NORMAL = 15'd13050;
  localparam logic [14:0] APSK32_SHORT = 15'd3330;
  localparam logic [14:0] DUMMY_LENGTH = 15'd3330;

  // Buffer word fields
  logic       word_sof;
  logic       word_sosf;
  logic       word_dummy;
  logic [4:0] word_modcod;
  logic       word_short;

  assign word_sof = buffer_word[48];
  assign word_sosf = buffer_word[49];
  assign word_dummy = buffer_word[50];
  assign word_modcod = buffer_word[55:51];
  assign word_short = buffer_word[56];

  // MODCOD length table, as the index of the frame's last symbol
  logic [14:0] word_last;
  logic        word_usable;

  always_comb begin
    word_usable = 1'b1;
    if (word_dummy) begin
      word_last = DUMMY_LENGTH - 15'd1;
    end else if (word_modcod >= 5'd1 && word_modcod <= 5'd11) begin
      word_last = word_short ? QPSK_SHORT - 15'd1 : QPSK_NORMAL - 15'd1;
    end else if (word_modcod >= 5'd12 && word_modcod <= 5'd17) begin
      word_last = word_short ? PSK8_SHORT - 15'd1 : PSK8_NORMAL - 15'd1;
    end else if (word_modcod >= 5'd18 && word_modcod <= 5'd23) begin
      word_last = word_short ? APSK16_SHORT - 15'd1 : APSK16_NORMAL - 15'd1;
    end else if (word_modcod >= 5'd24 && word_modcod <= 5'd28) begin
      word_last = word_short ? APSK32_SHORT - 15'd1 : APSK32_NORMAL - 15'd1;
    end else begin
      word_last = DUMMY_LENGTH - 15'd1;
      word_usable = 1'b0;
    end
  end

  // Head register
  logic head_valid;
  logic head_sof;
  logic head_sosf;
  logic head_usable;
  logic in_frame;
  logic frame_start;
  logic discard;
  logic consume;

  assign frame_start = head_sof & head_usable & (head_sosf | ~seeking);
  assign frame_ready = enable & ~in_frame & head_valid & frame_start;
  assign word_ready = enable & in_frame & head_valid & ~head_sof;

  assign discard = head_valid & (~enable | (in_frame ? head_sof : ~frame_start));
  assign consume = discard | take_frame | take_word;
  assign buffer_pop = buffer_valid & (~head_valid | consume);
  assign drop_event = discard & running;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
    end else if (buffer_pop) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      head_sof <= word_sof;
      head_sosf <= word_sosf;
      head_usable <= word_usable;
      head_last_index <= word_last;
      head_symbols <= buffer_word[47:0];
    end
  end

  // Seek and frame
  always_ff @(posedge clk) begin
    if (!srst_n || start || !enable || frame_closing) begin
      in_frame <= 1'b0;
    end else if (take_frame) begin
      in_frame <= 1'b1;
    end else if (in_frame && head_valid && head_sof) begin
      in_frame <= 1'b0;
    end
  end

endmodule
