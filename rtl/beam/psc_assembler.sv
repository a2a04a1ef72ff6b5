// Format-2 superframe assembler
//
// At every slot start while the beam runs, we decide the symbol for the
// present superframe position (SOSF, SFFI, pilot or payload) and advance the
// position. Payload positions carry a frame stream: a lane frame when its
// start word waits at the parser's head at a frame boundary, else our own dummy
// PLFRAME, with pad words wherever a lane frame runs dry. The symbol is formed
// in the next cycle and handed to the scrambler with its marker.
module psc_assembler (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        slot_start,
  input  logic        start,
  input  logic        enable,
  input  logic [12:0] wh_rows,
  input  logic [8:0]  sf_blocks,

  input  logic        frame_ready,
  input  logic        word_ready,
  input  logic [47:0] head_symbols,
  input  logic [14:0] head_last_index,
  output logic        take_frame,
  output logic        take_word,
  output logic        frame_closing,

  output logic        restart,
  output logic        symbol_valid,
  output logic [23:0] symbol,
  output logic        symbol_reference,
  output logic        symbol_marker,

  output logic        running,
  output logic        seeking,
  output logic        pad_event,
  output logic        dummy_event,
  output logic        frame_event
);

  // Chip amplitude, 2048 divided by the square root of 2
  localparam logic [11:0] AMPLITUDE = 12'd1448;
  localparam logic [11:0] AMPLITUDE_NEGATIVE = -AMPLITUDE;
  localparam logic [10:0] SOSF_END = 11'd270;
  localparam logic [10:0] SFFI_END = 11'd720;
  localparam logic [10:0] PILOT_START = 11'd1440;
  localparam logic [10:0] BLOCK_LAST = 11'd1475;
  localparam logic [14:0] DUMMY_LAST = 15'd3329;
  localparam logic [6:0]  HEADER_LENGTH = 7'd90;

  // SOF then the dummy PLS code, sent from the most significant bit
  localparam logic [89:0] DUMMY_HEADER = {26'h18D2E82, 64'h719D83C953422DFA};

  // Symbol classes
  localparam logic [2:0] CLASS_SOSF = 3'd0;
  localparam logic [2:0] CLASS_SFFI = 3'd1;
  localparam logic [2:0] CLASS_PILOT = 3'd2;
  localparam logic [2:0] CLASS_HEADER = 3'd3;
  localparam logic [2:0] CLASS_BODY = 3'd4;
  localparam logic [2:0] CLASS_DATA = 3'd5;

  // Superframe position
  logic [8:0]  block;
  logic [10:0] offset;
  logic [8:0]  last_block;

  logic first_block;
  logic in_sosf;
  logic in_sffi;
  logic in_pilot;
  logic in_payload;
  logic block_end;
  logic superframe_end;
  logic superframe_begin;

  assign first_block = block == 9'd0;
  assign in_sosf = first_block & (offset < SOSF_END);
  assign in_sffi = first_block & ~in_sosf & (offset < SFFI_END);
  assign in_pilot = offset >= PILOT_START;
  assign in_payload = ~in_sosf & ~in_sffi & ~in_pilot;
  assign block_end = offset == BLOCK_LAST;
  assign superframe_end = block_end & (block == last_block);
  assign superframe_begin = first_block & (offset == 11'd0);

  // Slot step
  logic step;

  assign seeking = enable & ~running;
  assign step = slot_start & enable & ~start & (running | frame_ready);
  assign restart = step & superframe_begin;

  // Frame stream
  logic        frame_active;
  logic        frame_lane;
  logic        frame_padded;
  logic [14:0] frame_index;
  logic [14:0] frame_last;
  logic [23:0] held;

  logic new_frame;
  logic lane_pair;
  logic start_dummy;
  logic pad;
  logic in_header;

  assign new_frame = in_payload & ~frame_active;
  assign lane_pair = in_payload & frame_active & frame_lane & ~frame_index[0];
  assign take_frame = step & new_frame & frame_ready;
  assign start_dummy = step & new_frame & ~frame_ready;
  assign take_word = step & lane_pair & word_ready;
  assign pad = step & lane_pair & ~word_ready;
  assign frame_closing = step & lane_pair & (frame_index[14:1] == frame_last[14:1]);
  assign in_header = frame_index < 15'(HEADER_LENGTH);

  assign pad_event = pad & ~frame_padded;
  assign dummy_event = start_dummy;
  assign frame_event = take_frame;

  always_ff @(posedge clk) begin
    if (!srst_n || start || !enable) begin
      running <= 1'b0;
      block <= '0;
      offset <= '0;
      frame_active <= 1'b0;
    end else if (step) begin
      running <= 1'b1;
      offset <= block_end ? 11'd0 : offset + 11'd1;
      if (block_end) begin
        block <= superframe_end ? 9'd0 : block + 9'd1;
      end
      if (in_payload) begin
        if (new_frame) begin
          frame_active <= 1'b1;
        end else if (frame_index == frame_last) begin
          frame_active <= 1'b0;
        end
      end
    end
  end

  // Superframe length, taken with its first symbol
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_block <= '0;
    end else if (restart) begin
      last_block <= sf_blocks - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step && in_payload) begin
      if (new_frame) begin
        frame_lane <= frame_ready;
        frame_padded <= 1'b0;
        frame_index <= 15'd1;
        frame_last <= frame_ready ? head_last_index : DUMMY_LAST;
      end else begin
        frame_index <= frame_index + 15'd1;
        if (pad) begin
          frame_padded <= 1'b1;
        end
      end
      if (take_frame || take_word) begin
        held <= head_symbols[47:24];
      end else if (pad) begin
        held <= '0;
      end
    end
  end

  // Symbol selection
  logic [2:0]  select_class;
  logic [7:0]  select_column;
  logic [23:0] select_data;

  always_comb begin
    select_class = CLASS_DATA;
    select_column = offset[7:0];
    select_data = '0;
    if (in_sosf) begin
      select_class = CLASS_SOSF;
    end else if (in_sffi) begin
      // Column (p - 270) mod 32
      select_class = CLASS_SFFI;
      select_column = {3'd0, offset[4:0] + 5'd18};
    end else if (in_pilot) begin
      select_class = CLASS_PILOT;
    end else if (new_frame) begin
      if (frame_ready) begin
        select_data = head_symbols[23:0];
      end else begin
        select_class = CLASS_HEADER;
        select_column = 8'd0;
      end
    end else if (!frame_lane) begin
      select_class = in_header ? CLASS_HEADER : CLASS_BODY;
      select_column = {1'b0, frame_index[6:0]};
    end else if (frame_index[0]) begin
      select_data = held;
    end else if (word_ready) begin
      select_data = head_symbols[23:0];
    end
  end

  // Symbol stage
  logic [2:0]  symbol_class;
  logic [7:0]  column;
  logic [23:0] data;
  logic        class_valid;
  logic        marker;

  always_ff @(posedge clk) begin
    if (!srst_n || start || !enable) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      symbol_class <= select_class;
      column <= select_column;
      data <= select_data;
      marker <= superframe_begin;
    end
  end

  logic        chip;
  logic        header_bit;
  logic [11:0] chip_level;
  logic [23:0] symbol_next;

  assign header_bit = DUMMY_HEADER[7'd89 - column[6:0]];

  always_comb begin
    case (symbol_class)
      CLASS_SOSF: chip = ^(wh_rows[7:0] & column);
      CLASS_SFFI: chip = column[1];
      CLASS_PILOT: chip = ^(wh_rows[12:8] & column[4:0]);
      default: chip = header_bit;
    endcase
  end

  assign chip_level = chip ? AMPLITUDE_NEGATIVE : AMPLITUDE;

  // Odd header symbols are (-A, A) before the bit is applied
  always_comb begin
    case (symbol_class)
      CLASS_HEADER: begin
        if (column[0]) begin
          symbol_next = {chip_level, chip ? AMPLITUDE : AMPLITUDE_NEGATIVE};
        end else begin
          symbol_next = {chip_level, chip_level};
        end
      end
      CLASS_BODY: symbol_next = {AMPLITUDE, AMPLITUDE};
      CLASS_DATA: symbol_next = data;
      default: symbol_next = {chip_level, chip_level};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n || start || !enable) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      symbol <= symbol_next;
      symbol_reference <= symbol_class == CLASS_SOSF || symbol_class == CLASS_PILOT;
      symbol_marker <= marker;
    end
  end

endmodule
