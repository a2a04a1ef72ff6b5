// Beam registers on the core-domain register port
//
// A request is one cycle of reg_sel with its address, direction and data. It is
// carried out in that cycle, and its read data and error flag are registered
// for the next cycle. Writes that the register table does not allow change
// nothing and set reg_error, and so does an unmapped read.
module psc_beam_registers #(
  parameter int MULTIPLIERS = 2
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic [2:0]   beam_index,

  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         running,
  input  logic         seeking,
  input  logic         armed,
  input  logic         pad_event,
  input  logic         drop_event,
  input  logic         dummy_event,
  input  logic         frame_event,
  input  logic [191:0] shadow_bank,
  input  logic [191:0] active_bank,
  input  logic         invert_active,
  input  logic         start,
  input  logic         sosf_vector,

  output logic [12:0]  wh_rows,
  output logic [17:0]  scramble,
  output logic [8:0]   sf_blocks,
  output logic [8:0]   sf_blocks_taken,
  output logic         coef_write,
  output logic [2:0]   coef_index,
  output logic [23:0]  coef_data,
  output logic         spectrum_invert
);

  localparam logic [8:0] SF_BLOCKS_RESET = 9'd415;
  localparam logic [3:0] REVISION = 4'd1;

  // Word offsets
  localparam logic [5:0] BEAM_ID = 6'h00;
  localparam logic [5:0] WH_ROWS = 6'h01;
  localparam logic [5:0] SCRAMBLE = 6'h02;
  localparam logic [5:0] SF_BLOCKS = 6'h03;
  localparam logic [5:0] BEAM_STATUS = 6'h04;
  localparam logic [5:0] PAD_COUNT = 6'h05;
  localparam logic [5:0] DROP_COUNT = 6'h06;
  localparam logic [5:0] DUMMY_COUNT = 6'h07;
  localparam logic [5:0] FRAME_COUNT = 6'h08;
  localparam logic [5:0] SPECTRUM = 6'h09;
  localparam logic [2:0] COEF_SHADOW = 3'b010;
  localparam logic [2:0] COEF_ACTIVE = 3'b011;

  // Request decode
  logic [5:0]  word;
  logic        read_request;
  logic        write_request;
  logic        coef_shadow;
  logic        coef_active;
  logic [23:0] shadow_word;
  logic [23:0] active_word;
  logic        mapped;
  logic        writable;
  logic        write_refused;

  assign word = reg_addr[7:2];
  assign read_request = reg_sel & ~reg_write;
  assign write_request = reg_sel & reg_write;
  assign coef_shadow = word[5:3] == COEF_SHADOW;
  assign coef_active = word[5:3] == COEF_ACTIVE;
  assign shadow_word = shadow_bank[24*word[2:0] +: 24];
  assign active_word = active_bank[24*word[2:0] +: 24];

  assign mapped = word <= SPECTRUM || coef_shadow || coef_active;
  assign writable = (word >= WH_ROWS && word <= SPECTRUM && word != BEAM_STATUS) || coef_shadow;
  assign write_refused = ~writable
                       | (coef_shadow & armed)
                       | (word == SPECTRUM && armed)
                       | (word == SF_BLOCKS && reg_wdata[8:0] == 9'd0);

  assign coef_write = write_request & coef_shadow & ~armed;
  assign coef_index = word[2:0];
  assign coef_data = {reg_wdata[27:16], reg_wdata[11:0]};

  // Settings
  logic setting_write;

  assign setting_write = write_request & ~write_refused;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wh_rows <= {2'd0, beam_index, 5'd0, beam_index};
      scramble <= 18'd1;
      sf_blocks <= SF_BLOCKS_RESET;
    end else if (setting_write) begin
      case (word)
        WH_ROWS: wh_rows <= reg_wdata[12:0];
        SCRAMBLE: scramble <= reg_wdata[17:0];
        SF_BLOCKS: sf_blocks <= reg_wdata[8:0];
        default: ;
      endcase
    end
  end

  // The length that the assembler's next superframe takes. Every partition
  // copies SF_BLOCKS at a start and with each vector that carries an SOSF
  // marker, and all partitions take that vector in the same cycle. Each
  // assembler is then less than a superframe past its own superframe start,
  // so every beam takes a written length with the same superframe.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sf_blocks_taken <= SF_BLOCKS_RESET;
    end else if (start || sosf_vector) begin
      sf_blocks_taken <= sf_blocks;
    end
  end

  // Spectral inversion, double-buffered like the coefficients
  // The write is decoded apart from setting_write, so that the SF_BLOCKS
  // zero test of reg_wdata[8:0] stays off the path from the register port.
  logic spectrum_write;

  assign spectrum_write = write_request & (word == SPECTRUM) & ~armed;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      spectrum_invert <= 1'b0;
    end else if (spectrum_write) begin
      spectrum_invert <= reg_wdata[0];
    end
  end

  // Event counters, cleared by any write and saturating at 65,535
  logic [15:0] pad_count;
  logic [15:0] drop_count;
  logic [15:0] dummy_count;
  logic [15:0] frame_count;

  always_ff @(posedge clk) begin
    if (!srst_n || (write_request && word == PAD_COUNT)) begin
      pad_count <= '0;
    end else if (pad_event && pad_count != 16'hffff) begin
      pad_count <= pad_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (write_request && word == DROP_COUNT)) begin
      drop_count <= '0;
    end else if (drop_event && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (write_request && word == DUMMY_COUNT)) begin
      dummy_count <= '0;
    end else if (dummy_event && dummy_count != 16'hffff) begin
      dummy_count <= dummy_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || (write_request && word == FRAME_COUNT)) begin
      frame_count <= '0;
    end else if (frame_event && frame_count != 16'hffff) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (coef_shadow) begin
      read_data = {4'd0, shadow_word[23:12], 4'd0, shadow_word[11:0]};
    end else if (coef_active) begin
      read_data = {4'd0, active_word[23:12], 4'd0, active_word[11:0]};
    end else begin
      case (word)
        BEAM_ID: read_data = {12'd0, REVISION, 4'd0, 4'(MULTIPLIERS), 5'd0, beam_index};
        WH_ROWS: read_data = {19'd0, wh_rows};
        SCRAMBLE: read_data = {14'd0, scramble};
        SF_BLOCKS: read_data = {23'd0, sf_blocks};
        BEAM_STATUS: read_data = {29'd0, armed, seeking, running};
        PAD_COUNT: read_data = {16'd0, pad_count};
        DROP_COUNT: read_data = {16'd0, drop_count};
        DUMMY_COUNT: read_data = {16'd0, dummy_count};
        FRAME_COUNT: read_data = {16'd0, frame_count};
        SPECTRUM: read_data = {15'd0, invert_active, 15'd0, spectrum_invert};
        default: ;
      endcase
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_rdata <= read_request && mapped ? read_data : 32'd0;
      reg_error <= (read_request & ~mapped) | (write_request & write_refused);
    end
  end

endmodule
