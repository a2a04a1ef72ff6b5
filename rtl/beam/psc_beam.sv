// Beam partition: lane receiver, superframe assembler and precoder row
module psc_beam #(
  parameter int MULTIPLIERS = 3
) (
  // Lane
  input  logic         lane_rclk,
  input  logic         lane_rst_n,
  input  logic [63:0]  lane_word,
  output logic         lane_ready,

  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   beam_index,
  input  logic         slot_start,
  input  logic         asm_start,
  input  logic         asm_enable,
  output logic [31:0]  asm_data,
  output logic         asm_valid,
  input  logic [191:0] vec_data,
  input  logic         vec_mark,
  input  logic         vec_valid,
  output logic [31:0]  pre_sym,
  output logic         pre_valid,

  // Register port
  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic         coef_commit,
  output logic         coef_armed,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched by the flow after synthesis
  assign scan_out = '0;

  // Root clocks
  logic core_clock;
  logic lane_clock;

  psc_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  psc_clock_mux u_lane_clock_mux (
    .clk_func  (lane_rclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  // Resets. Either reset clears both sides of the elastic buffer.
  logic link_rst_n;
  logic core_srst_n;
  logic link_lane_srst_n;
  logic link_core_srst_n;

  assign link_rst_n = lane_rst_n & core_rst_n;

  psc_reset_sync u_core_reset_sync (
    .clk    (core_clock),
    .arst_n (core_rst_n),
    .srst_n (core_srst_n)
  );

  psc_reset_sync u_link_lane_reset_sync (
    .clk    (lane_clock),
    .arst_n (link_rst_n),
    .srst_n (link_lane_srst_n)
  );

  psc_reset_sync u_link_core_reset_sync (
    .clk    (core_clock),
    .arst_n (link_rst_n),
    .srst_n (link_core_srst_n)
  );

  // Lane front end
  logic        port_valid;
  logic [56:0] port_word;
  logic        buffer_valid;
  logic [56:0] buffer_word;
  logic        buffer_pop;

  psc_lane_port u_lane_port (
    .clk        (lane_clock),
    .srst_n     (link_lane_srst_n),
    .lane_word  (lane_word),
    .word_valid (port_valid),
    .word       (port_word)
  );

  psc_elastic_buffer #(
    .WIDTH (57)
  ) u_elastic_buffer (
    .lane_clk       (lane_clock),
    .lane_srst_n    (link_lane_srst_n),
    .scan_en        (scan_en),
    .arriving_valid (lane_word[48]),
    .write_valid    (port_valid),
    .write_word     (port_word),
    .lane_ready     (lane_ready),
    .core_clk       (core_clock),
    .core_srst_n    (link_core_srst_n),
    .read_valid     (buffer_valid),
    .read_word      (buffer_word),
    .read_pop       (buffer_pop)
  );

  // Parser and assembler
  logic        running;
  logic        seeking;
  logic        frame_ready;
  logic        word_ready;
  logic [47:0] head_symbols;
  logic [14:0] head_last_index;
  logic        take_frame;
  logic        take_word;
  logic        frame_closing;
  logic        drop_event;
  logic        pad_event;
  logic        dummy_event;
  logic        frame_event;
  logic [12:0] wh_rows;
  logic [17:0] scramble;
  logic [8:0]  sf_blocks;
  logic [8:0]  sf_blocks_taken;

  psc_parser u_parser (
    .clk             (core_clock),
    .srst_n          (link_core_srst_n),
    .start           (asm_start),
    .enable          (asm_enable),
    .seeking         (seeking),
    .running         (running),
    .buffer_valid    (buffer_valid),
    .buffer_word     (buffer_word),
    .buffer_pop      (buffer_pop),
    .frame_ready     (frame_ready),
    .word_ready      (word_ready),
    .head_symbols    (head_symbols),
    .head_last_index (head_last_index),
    .take_frame      (take_frame),
    .take_word       (take_word),
    .frame_closing   (frame_closing),
    .drop_event      (drop_event)
  );

  logic        restart;
  logic        symbol_valid;
  logic [23:0] symbol;
  logic        symbol_reference;
  logic        symbol_marker;

  psc_assembler u_assembler (
    .clk              (core_clock),
    .srst_n           (core_srst_n),
    .slot_start       (slot_start),
    .start            (asm_start),
    .enable           (asm_enable),
    .wh_rows          (wh_rows),
    .sf_blocks        (sf_blocks_taken),
    .frame_ready      (frame_ready),
    .word_ready       (word_ready),
    .head_symbols     (head_symbols),
    .head_last_index  (head_last_index),
    .take_frame       (take_frame),
    .take_word        (take_word),
    .frame_closing    (frame_closing),
    .restart          (restart),
    .symbol_valid     (symbol_valid),
    .symbol           (symbol),
    .symbol_reference (symbol_reference),
    .symbol_marker    (symbol_marker),
    .running          (running),
    .seeking          (seeking),
    .pad_event        (pad_event),
    .dummy_event      (dummy_event),
    .frame_event      (frame_event)
  );

  psc_scrambler u_scrambler (
    .clk              (core_clock),
    .srst_n           (core_srst_n),
    .start            (asm_start),
    .enable           (asm_enable),
    .restart          (restart),
    .payload_seed     (scramble),
    .symbol_valid     (symbol_valid),
    .symbol           (symbol),
    .symbol_reference (symbol_reference),
    .symbol_marker    (symbol_marker),
    .asm_valid        (asm_valid),
    .asm_data         (asm_data)
  );

  // Precoder
  logic         coef_write;
  logic [2:0]   coef_index;
  logic [23:0]  coef_data;
  logic [191:0] shadow_bank;
  logic [191:0] active_bank;
  logic         spectrum_invert;
  logic         invert_active;

  psc_precoder #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_precoder (
    .clk         (core_clock),
    .srst_n      (core_srst_n),
    .scan_en     (scan_en),
    .beam_index  (beam_index),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .coef_commit (coef_commit),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .armed       (coef_armed),
    .shadow_bank (shadow_bank),
    .active_bank (active_bank),
    .invert      (spectrum_invert),
    .invert_active (invert_active),
    .pre_sym     (pre_sym),
    .pre_valid   (pre_valid)
  );

  // Beam registers
  psc_beam_registers #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_registers (
    .clk         (core_clock),
    .srst_n      (core_srst_n),
    .beam_index  (beam_index),
    .reg_sel     (reg_sel),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .running     (running),
    .seeking     (seeking),
    .armed       (coef_armed),
    .pad_event   (pad_event),
    .drop_event  (drop_event),
    .dummy_event (dummy_event),
    .frame_event (frame_event),
    .shadow_bank (shadow_bank),
    .active_bank (active_bank),
    .invert_active (invert_active),
    .start       (asm_start),
    .sosf_vector (vec_valid & vec_mark),
    .wh_rows     (wh_rows),
    .scramble    (scramble),
    .sf_blocks   (sf_blocks),
    .sf_blocks_taken (sf_blocks_taken),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .spectrum_invert (spectrum_invert)
  );

endmodule
