// Top registers and the register port to the beam partitions.
// A request from the bridge is decoded in the cycle after it arrives. Top
// registers are read and written on that edge, and a beam request goes out on
// reg_sel for one cycle. The response returns to the bridge two cycles
// later in every case, once the selected beams have answered.
module psc_regs (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             bridge_srst_n,
  input  logic             req_valid,
  input  logic [11:2]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,
  output logic [7:0]       reg_sel,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [7:0][31:0] reg_rdata,
  input  logic [7:0]       reg_error,
  output logic             coef_commit,
  input  logic [7:0]       coef_armed,
  output logic             start_cmd,
  output logic [7:0]       active,
  input  logic             released,
  input  logic             waiting,
  input  logic [7:0]       buffered,
  input  logic             skew_flush,
  input  logic             sync_slip,
  input  logic             first_read
);

  localparam logic [31:0] BLOCK_ID = 32'h5053_4301;

  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CTRL = 6'h01;
  localparam logic [5:0] OFFSET_START = 6'h02;
  localparam logic [5:0] OFFSET_STATUS = 6'h03;
  localparam logic [5:0] OFFSET_COMMIT = 6'h04;
  localparam logic [5:0] OFFSET_CYCLE = 6'h05;
  localparam logic [5:0] OFFSET_RELEASE_CYCLE = 6'h06;

  logic [3:0]  region;
  logic [5:0]  offset;
  logic        top_hit;
  logic        beam_hit;
  logic        broadcast_write;
  logic [2:0]  beam_number;
  logic        top_write;
  logic        armed_any;
  logic [31:0] status;
  logic [31:0] top_rdata;
  logic        top_error;
  logic        local_error;

  logic [7:0]  enable;
  logic        skew_error;
  logic        sync_error;
  logic [31:0] cycle_count;
  logic [31:0] release_cycle;

  logic        issue_valid;
  logic        issue_local;
  logic        issue_broadcast;
  logic [2:0]  issue_beam;
  logic [31:0] local_rdata;
  logic        local_fault;
  logic        respond_valid;

  // Address decode
  assign region = req_addr[11:8];
  assign offset = req_addr[7:2];
  assign top_hit = (region == 4'h0);
  assign beam_hit = (region >= 4'h1) && (region <= 4'h8);
  assign broadcast_write = (region == 4'hF) && req_write;
  assign beam_number = 3'(region - 4'h1);
  assign top_write = req_valid && req_write && top_hit;

  assign armed_any = |coef_armed;
  assign status = {8'd0, buffered, active, 3'd0, armed_any, sync_error, skew_error, waiting, released};

  // Top register read data and access errors
  always_comb begin
    top_rdata = 32'd0;
    top_error = 1'b0;
    case (offset)
      OFFSET_ID: begin
        top_rdata = BLOCK_ID;
        top_error = req_write;
      end
      OFFSET_CTRL: begin
        top_rdata = {24'd0, enable};
      end
      OFFSET_START: begin
        top_rdata = 32'd0;
      end
      OFFSET_STATUS: begin
        top_rdata = status;
      end
      OFFSET_COMMIT: begin
        top_rdata = {31'd0, armed_any};
      end
      OFFSET_CYCLE: begin
        top_rdata = cycle_count;
        top_error = req_write;
      end
      OFFSET_RELEASE_CYCLE: begin
        top_rdata = release_cycle;
        top_error = req_write;
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // Broadcast reads and unmapped addresses are answered here
  assign local_error = top_hit ? top_error : !(beam_hit || broadcast_write);

  // Request to the partitions
  assign reg_write = req_write;
  assign reg_addr = {req_addr[7:2], 2'b00};
  assign reg_wdata = req_wdata;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_sel <= 8'd0;
    end else if (req_valid && broadcast_write) begin
      reg_sel <= 8'hFF;
    end else if (req_valid && beam_hit) begin
      reg_sel <= 8'd1 << beam_number;
    end else begin
      reg_sel <= 8'd0;
    end
  end

  // Response pipeline
  always_ff @(posedge clk) begin
    if (!bridge_srst_n) begin
      issue_valid <= 1'b0;
      respond_valid <= 1'b0;
    end else begin
      issue_valid <= req_valid;
      respond_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      issue_local <= !(beam_hit || broadcast_write);
      issue_broadcast <= broadcast_write;
      issue_beam <= beam_number;
      local_rdata <= local_error ? 32'd0 : top_rdata;
      local_fault <= local_error;
    end
  end

  assign rsp_valid = respond_valid;

  always_comb begin
    if (issue_local) begin
      rsp_rdata = local_rdata;
      rsp_error = local_fault;
    end else if (issue_broadcast) begin
      rsp_rdata = 32'd0;
      rsp_error = |reg_error;
    end else begin
      rsp_rdata = reg_error[issue_beam] ? 32'd0 : reg_rdata[issue_beam];
      rsp_error = reg_error[issue_beam];
    end
  end

  // Control and status
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable <= 8'hFF;
      active <= 8'hFF;
      start_cmd <= 1'b0;
      coef_commit <= 1'b0;
    end else begin
      start_cmd <= top_write && (offset == OFFSET_START);
      coef_commit <= top_write && (offset == OFFSET_COMMIT);
      if (top_write && (offset == OFFSET_CTRL)) begin
        enable <= req_wdata[7:0];
      end
      if (top_write && (offset == OFFSET_START)) begin
        active <= enable;
      end
    end
  end

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      skew_error <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      skew_error <= skew_flush || (skew_error && !(top_write && (offset == OFFSET_STATUS) && req_wdata[2]));
      sync_error <= sync_slip || (sync_error && !(top_write && (offset == OFFSET_STATUS) && req_wdata[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cycle_count <= 32'd0;
      release_cycle <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (first_read) begin
        release_cycle <= cycle_count;
      end
    end
  end

endmodule
