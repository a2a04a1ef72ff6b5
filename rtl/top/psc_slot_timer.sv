// Symbol slot counter locked to the up-converter strobe.
// A slot runs for at least four cycles. A strobe in the last cycle or in an
// idle cycle of a stretched slot starts the next slot in the following cycle.
// A strobe earlier in the slot would shorten it, so we stretch the slot
// instead to end four cycles after that strobe, and flag the slip.
module psc_slot_timer (
  input  logic clk,
  input  logic srst_n,
  input  logic uc_sync,
  output logic slot_start,
  output logic slot_next,
  output logic write_next,
  output logic sync_slip
);

  logic       strobe;
  logic [2:0] count;
  logic [2:0] last;

  // Strobe position in the running slot
  assign sync_slip = strobe && (count < 3'd3);
  assign slot_next = (strobe && (count >= 3'd3)) || (!strobe && (count == last));
  assign write_next = (count == 3'd1);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      strobe <= 1'b0;
      count <= 3'd0;
      last <= 3'd3;
      slot_start <= 1'b1;
    end else begin
      strobe <= uc_sync;
      slot_start <= slot_next;
      if (slot_next) begin
        count <= 3'd0;
        last <= 3'd3;
      end else begin
        count <= count + 3'd1;
        if (sync_slip) begin
          last <= count + 3'd4;
        end
      end
    end
  end

endmodule
