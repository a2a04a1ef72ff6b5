// APB3 slave and bridge from pclk to core_clk.
// An access is latched on the APB side and announced to the core side by a
// request toggle. Its address and data stay put until the acknowledge toggle
// comes back with the response. Until the APB side has seen the core side
// out of reset, every access completes at once with pslverr.
module psc_apb_bridge (
  input  logic        pclk,
  input  logic        apb_srst_n,
  input  logic        apb_bridge_srst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_clk,
  input  logic        core_bridge_srst_n,
  output logic        req_valid,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic        core_seen;
  logic        busy;
  logic        launch;
  logic        req_toggle;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_new;

  logic        link_up;
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        ack_toggle;
  logic [31:0] resp_rdata;
  logic        resp_error;

  // APB side
  psc_sync u_link_sync (
    .clk    (pclk),
    .srst_n (apb_bridge_srst_n),
    .d      (link_up),
    .q      (core_seen)
  );

  psc_sync u_ack_sync (
    .clk    (pclk),
    .srst_n (apb_bridge_srst_n),
    .d      (ack_toggle),
    .q      (ack_sync)
  );

  assign ack_new = (ack_sync != ack_seen);
  assign launch = psel && !pready && !busy && core_seen;

  // Any psel starts an access, so that one whose setup phase fell in the
  // last cycle of a reset is still answered. The response then lasts one
  // access-phase cycle, or ends early if the master drops psel. While either
  // reset holds the bridge, the core reset included, every access phase is
  // answered with an error, and the state is defined even when presetn never
  // came.
  always_ff @(posedge pclk) begin
    if (!apb_srst_n) begin
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (!apb_bridge_srst_n) begin
      busy <= 1'b0;
      pready <= psel && penable;
      pslverr <= psel && penable;
      prdata <= 32'd0;
    end else if (pready) begin
      if (penable || !psel) begin
        pready <= 1'b0;
        pslverr <= 1'b0;
        prdata <= 32'd0;
      end
    end else if (busy) begin
      if (!core_seen) begin
        busy <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (ack_new) begin
        busy <= 1'b0;
        pready <= 1'b1;
        pslverr <= resp_error;
        prdata <= resp_rdata;
      end
    end else if (psel) begin
      if (core_seen) begin
        busy <= 1'b1;
      end else begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_addr <= paddr[11:2];
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_bridge_srst_n) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (launch) begin
        req_toggle <= !req_toggle;
      end
      if (ack_new) begin
        ack_seen <= ack_sync;
      end
    end
  end

  // Core side
  psc_sync u_req_sync (
    .clk    (core_clk),
    .srst_n (core_bridge_srst_n),
    .d      (req_toggle),
    .q      (req_sync)
  );

  assign req_new = (req_sync != req_seen);

  always_ff @(posedge core_clk) begin
    if (!core_bridge_srst_n) begin
      link_up <= 1'b0;
      req_seen <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      link_up <= 1'b1;
      req_seen <= req_sync;
      req_valid <= req_new;
      if (req_new) begin
        req_write <= hold_write;
      end
      if (rsp_valid) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_new) begin
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
    if (rsp_valid) begin
      resp_rdata <= rsp_rdata;
      resp_error <= rsp_error;
    end
  end

endmodule
