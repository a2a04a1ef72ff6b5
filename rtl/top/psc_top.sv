// Eight-beam precoded superframe combiner: partitions, deskew SRAMs and top control
module psc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         uc_sync,
  output logic [31:0]  beam_sym0,
  output logic [31:0]  beam_sym1,
  output logic [31:0]  beam_sym2,
  output logic [31:0]  beam_sym3,
  output logic [31:0]  beam_sym4,
  output logic [31:0]  beam_sym5,
  output logic [31:0]  beam_sym6,
  output logic [31:0]  beam_sym7,
  input  logic         lane_rclk0,
  input  logic         lane_rclk1,
  input  logic         lane_rclk2,
  input  logic         lane_rclk3,
  input  logic         lane_rclk4,
  input  logic         lane_rclk5,
  input  logic         lane_rclk6,
  input  logic         lane_rclk7,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic         lane_rst_n4,
  input  logic         lane_rst_n5,
  input  logic         lane_rst_n6,
  input  logic         lane_rst_n7,
  input  logic [63:0]  lane_word0,
  input  logic [63:0]  lane_word1,
  input  logic [63:0]  lane_word2,
  input  logic [63:0]  lane_word3,
  input  logic [63:0]  lane_word4,
  input  logic [63:0]  lane_word5,
  input  logic [63:0]  lane_word6,
  input  logic [63:0]  lane_word7,
  output logic         lane_ready0,
  output logic         lane_ready1,
  output logic         lane_ready2,
  output logic         lane_ready3,
  output logic         lane_ready4,
  output logic         lane_ready5,
  output logic         lane_ready6,
  output logic         lane_ready7,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  logic                core_clk_root;
  logic                pclk_root;
  logic                bridge_rst_n;
  logic                core_srst_n;
  logic                core_bridge_srst_n;
  logic                apb_srst_n;
  logic                apb_bridge_srst_n;

  logic                slot_start;
  logic                slot_next;
  logic                write_next;
  logic                sync_slip;

  logic                req_valid;
  logic [11:2]         req_addr;
  logic                req_write;
  logic [31:0]         req_wdata;
  logic                rsp_valid;
  logic [31:0]         rsp_rdata;
  logic                rsp_error;

  logic [7:0]          reg_sel;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [7:0][31:0]    reg_rdata;
  logic [7:0]          reg_error;
  logic                coef_commit;
  logic [7:0]          coef_armed;
  logic                start_cmd;
  logic [7:0]          active;

  logic                arm;
  logic                skew_flush;
  logic                pack_hold;
  logic                read_now;
  logic [7:0]          read_word;
  logic                read_half;
  logic                vector_load;
  logic                released;
  logic                waiting;
  logic                first_read;
  logic [7:0]          buffered;
  logic [7:0]          deep;
  logic [7:0]          vec_sosf;
  logic [191:0]        vec_data;
  logic                vec_mark;
  logic                vec_valid;

  logic [7:0]          asm_valid;
  logic [7:0][31:0]    asm_data;
  logic [7:0]          pre_valid;
  logic [7:0][31:0]    pre_sym;
  logic [7:0][31:0]    beam_sym;

  // Root clock multiplexers
  psc_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  psc_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  // Reset synchronizers
  // Either reset clears both sides of the APB bridge.
  assign bridge_rst_n = presetn && core_rst_n;

  psc_reset_sync u_core_reset_sync (
    .clk    (core_clk_root),
    .arst_n (core_rst_n),
    .srst_n (core_srst_n)
  );

  psc_reset_sync u_core_bridge_reset_sync (
    .clk    (core_clk_root),
    .arst_n (bridge_rst_n),
    .srst_n (core_bridge_srst_n)
  );

  psc_reset_sync u_apb_reset_sync (
    .clk    (pclk_root),
    .arst_n (presetn),
    .srst_n (apb_srst_n)
  );

  psc_reset_sync u_apb_bridge_reset_sync (
    .clk    (pclk_root),
    .arst_n (bridge_rst_n),
    .srst_n (apb_bridge_srst_n)
  );

  // Slot timing
  psc_slot_timer u_slot_timer (
    .clk        (core_clk_root),
    .srst_n     (core_srst_n),
    .uc_sync    (uc_sync),
    .slot_start (slot_start),
    .slot_next  (slot_next),
    .write_next (write_next),
    .sync_slip  (sync_slip)
  );

  // Register access
  psc_apb_bridge u_apb_bridge (
    .pclk               (pclk_root),
    .apb_srst_n         (apb_srst_n),
    .apb_bridge_srst_n  (apb_bridge_srst_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .core_clk           (core_clk_root),
    .core_bridge_srst_n (core_bridge_srst_n),
    .req_valid          (req_valid),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error)
  );

  psc_regs u_regs (
    .clk           (core_clk_root),
    .srst_n        (core_srst_n),
    .bridge_srst_n (core_bridge_srst_n),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .coef_commit   (coef_commit),
    .coef_armed    (coef_armed),
    .start_cmd     (start_cmd),
    .active        (active),
    .released      (released),
    .waiting       (waiting),
    .buffered      (buffered),
    .skew_flush    (skew_flush),
    .sync_slip     (sync_slip),
    .first_read    (first_read)
  );

  // Alignment
  psc_align_ctrl u_align_ctrl (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .slot_start  (slot_start),
    .slot_next   (slot_next),
    .start_cmd   (start_cmd),
    .active      (active),
    .buffered    (buffered),
    .deep        (deep),
    .vec_sosf    (vec_sosf),
    .arm         (arm),
    .skew_flush  (skew_flush),
    .pack_hold   (pack_hold),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .released    (released),
    .waiting     (waiting),
    .first_read  (first_read)
  );

  // Deskew buffers
  psc_deskew_buffer u_deskew_buffer0 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[0]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[0]),
    .asm_data    (asm_data[0][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[0]),
    .deep        (deep[0]),
    .vec_symbol  (vec_data[23:0]),
    .vec_sosf    (vec_sosf[0])
  );

  psc_deskew_buffer u_deskew_buffer1 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[1]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[1]),
    .asm_data    (asm_data[1][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[1]),
    .deep        (deep[1]),
    .vec_symbol  (vec_data[47:24]),
    .vec_sosf    (vec_sosf[1])
  );

  psc_deskew_buffer u_deskew_buffer2 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[2]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[2]),
    .asm_data    (asm_data[2][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[2]),
    .deep        (deep[2]),
    .vec_symbol  (vec_data[71:48]),
    .vec_sosf    (vec_sosf[2])
  );

  psc_deskew_buffer u_deskew_buffer3 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[3]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[3]),
    .asm_data    (asm_data[3][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[3]),
    .deep        (deep[3]),
    .vec_symbol  (vec_data[95:72]),
    .vec_sosf    (vec_sosf[3])
  );

  psc_deskew_buffer u_deskew_buffer4 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[4]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[4]),
    .asm_data    (asm_data[4][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[4]),
    .deep        (deep[4]),
    .vec_symbol  (vec_data[119:96]),
    .vec_sosf    (vec_sosf[4])
  );

  psc_deskew_buffer u_deskew_buffer5 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[5]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[5]),
    .asm_data    (asm_data[5][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[5]),
    .deep        (deep[5]),
    .vec_symbol  (vec_data[143:120]),
    .vec_sosf    (vec_sosf[5])
  );

  psc_deskew_buffer u_deskew_buffer6 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[6]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[6]),
    .asm_data    (asm_data[6][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[6]),
    .deep        (deep[6]),
    .vec_symbol  (vec_data[167:144]),
    .vec_sosf    (vec_sosf[6])
  );

  psc_deskew_buffer u_deskew_buffer7 (
    .clk         (core_clk_root),
    .srst_n      (core_srst_n),
    .active      (active[7]),
    .arm         (arm),
    .pack_hold   (pack_hold),
    .asm_valid   (asm_valid[7]),
    .asm_data    (asm_data[7][24:0]),
    .write_next  (write_next),
    .read_now    (read_now),
    .read_word   (read_word),
    .read_half   (read_half),
    .vector_load (vector_load),
    .buffered    (buffered[7]),
    .deep        (deep[7]),
    .vec_symbol  (vec_data[191:168]),
    .vec_sosf    (vec_sosf[7])
  );

  // Output registers
  psc_output_stage u_output_stage (
    .clk       (core_clk_root),
    .srst_n    (core_srst_n),
    .arm       (arm),
    .vec_valid (vec_valid),
    .active    (active),
    .pre_valid (pre_valid),
    .pre_sym   (pre_sym),
    .beam_sym  (beam_sym)
  );

  assign beam_sym0 = beam_sym[0];
  assign beam_sym1 = beam_sym[1];
  assign beam_sym2 = beam_sym[2];
  assign beam_sym3 = beam_sym[3];
  assign beam_sym4 = beam_sym[4];
  assign beam_sym5 = beam_sym[5];
  assign beam_sym6 = beam_sym[6];
  assign beam_sym7 = beam_sym[7];

  // Beam partitions
  psc_beam u_beam0 (
    .lane_rclk   (lane_rclk0),
    .lane_rst_n  (lane_rst_n0),
    .lane_word   (lane_word0),
    .lane_ready  (lane_ready0),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd0),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[0]),
    .asm_data    (asm_data[0]),
    .asm_valid   (asm_valid[0]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[0]),
    .pre_valid   (pre_valid[0]),
    .reg_sel     (reg_sel[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[0]),
    .reg_error   (reg_error[0]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[0]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );

  psc_beam u_beam1 (
    .lane_rclk   (lane_rclk1),
    .lane_rst_n  (lane_rst_n1),
    .lane_word   (lane_word1),
    .lane_ready  (lane_ready1),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd1),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[1]),
    .asm_data    (asm_data[1]),
    .asm_valid   (asm_valid[1]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[1]),
    .pre_valid   (pre_valid[1]),
    .reg_sel     (reg_sel[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[1]),
    .reg_error   (reg_error[1]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[1]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  psc_beam u_beam2 (
    .lane_rclk   (lane_rclk2),
    .lane_rst_n  (lane_rst_n2),
    .lane_word   (lane_word2),
    .lane_ready  (lane_ready2),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd2),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[2]),
    .asm_data    (asm_data[2]),
    .asm_valid   (asm_valid[2]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[2]),
    .pre_valid   (pre_valid[2]),
    .reg_sel     (reg_sel[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[2]),
    .reg_error   (reg_error[2]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[2]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  psc_beam u_beam3 (
    .lane_rclk   (lane_rclk3),
    .lane_rst_n  (lane_rst_n3),
    .lane_word   (lane_word3),
    .lane_ready  (lane_ready3),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd3),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[3]),
    .asm_data    (asm_data[3]),
    .asm_valid   (asm_valid[3]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[3]),
    .pre_valid   (pre_valid[3]),
    .reg_sel     (reg_sel[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[3]),
    .reg_error   (reg_error[3]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[3]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  psc_beam u_beam4 (
    .lane_rclk   (lane_rclk4),
    .lane_rst_n  (lane_rst_n4),
    .lane_word   (lane_word4),
    .lane_ready  (lane_ready4),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd4),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[4]),
    .asm_data    (asm_data[4]),
    .asm_valid   (asm_valid[4]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[4]),
    .pre_valid   (pre_valid[4]),
    .reg_sel     (reg_sel[4]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[4]),
    .reg_error   (reg_error[4]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[4]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:64]),
    .scan_out    (scan_out[79:64])
  );

  psc_beam u_beam5 (
    .lane_rclk   (lane_rclk5),
    .lane_rst_n  (lane_rst_n5),
    .lane_word   (lane_word5),
    .lane_ready  (lane_ready5),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd5),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[5]),
    .asm_data    (asm_data[5]),
    .asm_valid   (asm_valid[5]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[5]),
    .pre_valid   (pre_valid[5]),
    .reg_sel     (reg_sel[5]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[5]),
    .reg_error   (reg_error[5]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[5]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[95:80]),
    .scan_out    (scan_out[95:80])
  );

  psc_beam u_beam6 (
    .lane_rclk   (lane_rclk6),
    .lane_rst_n  (lane_rst_n6),
    .lane_word   (lane_word6),
    .lane_ready  (lane_ready6),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd6),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[6]),
    .asm_data    (asm_data[6]),
    .asm_valid   (asm_valid[6]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[6]),
    .pre_valid   (pre_valid[6]),
    .reg_sel     (reg_sel[6]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[6]),
    .reg_error   (reg_error[6]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[6]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[111:96]),
    .scan_out    (scan_out[111:96])
  );

  psc_beam u_beam7 (
    .lane_rclk   (lane_rclk7),
    .lane_rst_n  (lane_rst_n7),
    .lane_word   (lane_word7),
    .lane_ready  (lane_ready7),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .beam_index  (3'd7),
    .slot_start  (slot_start),
    .asm_start   (start_cmd),
    .asm_enable  (active[7]),
    .asm_data    (asm_data[7]),
    .asm_valid   (asm_valid[7]),
    .vec_data    (vec_data),
    .vec_mark    (vec_mark),
    .vec_valid   (vec_valid),
    .pre_sym     (pre_sym[7]),
    .pre_valid   (pre_valid[7]),
    .reg_sel     (reg_sel[7]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[7]),
    .reg_error   (reg_error[7]),
    .coef_commit (coef_commit),
    .coef_armed  (coef_armed[7]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[127:112]),
    .scan_out    (scan_out[127:112])
  );

  // The top's own chains are stitched after synthesis, so their outputs are
  // tied low here.
  assign scan_out[135:128] = 8'd0;

endmodule
