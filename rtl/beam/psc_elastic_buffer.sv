// Lane-to-core elastic buffer, 16 entries with Gray pointers
//
// The lane side writes every valid word into the entry at its write pointer
// once the link is up, and the core side reads the entry at its read pointer.
// Each pointer crosses to the other side as a five-bit Gray count through a
// two-flop synchronizer. lane_ready follows the fill as the lane side counts
// it, against a copy of the read pointer that never runs ahead of the true one.
// Both sides are reset together, and the link comes up once the lane side has
// seen the core side out of reset.
module psc_elastic_buffer #(
  parameter int WIDTH = 57
) (
  input  logic             lane_clk,
  input  logic             lane_srst_n,
  input  logic             scan_en,
  input  logic             arriving_valid,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_word,
  output logic             lane_ready,

  input  logic             core_clk,
  input  logic             core_srst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word,
  input  logic             read_pop
);

  localparam logic [4:0] READY_LIMIT = 5'd8;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic       core_up;

  // Lane side
  logic [4:0] read_gray_lane;
  logic [4:0] read_count_lane;
  logic       link_up;
  logic [4:0] fill;
  logic       write_enable;
  logic [4:0] write_count_next;
  logic [4:0] fill_next;
  logic       ready;

  psc_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk    (lane_clk),
    .srst_n (lane_srst_n),
    .d      (read_gray),
    .q      (read_gray_lane)
  );

  psc_sync #(
    .WIDTH (1)
  ) u_link_sync (
    .clk    (lane_clk),
    .srst_n (lane_srst_n),
    .d      (core_up),
    .q      (link_up)
  );

  assign read_count_lane = gray_to_binary(read_gray_lane);
  assign fill = write_count - read_count_lane;

  // A word that finds all 16 entries taken is dropped, which only an
  // encoder beyond its skid limit can cause
  assign write_enable = write_valid & link_up & ~fill[4];
  assign write_count_next = write_count + {4'd0, write_enable};

  // The word entering the port register counts toward the fill already, so
  // the 7 words of skid after lane_ready falls leave one entry spare
  assign fill_next = write_count_next + {4'd0, arriving_valid & link_up} - read_count_lane;

  always_ff @(posedge lane_clk) begin
    if (!lane_srst_n) begin
      write_count <= '0;
      write_gray <= '0;
      ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
      ready <= link_up & (fill_next < READY_LIMIT);
    end
  end

  // The reset synchronizer clears at once, so lane_ready falls as either
  // reset is asserted rather than at the next lane clock edge
  assign lane_ready = ready & lane_srst_n;

  // Entries, each on its own gated clock
  logic [WIDTH-1:0] entries [16];

  for (genvar entry_index = 0; entry_index < 16; entry_index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    psc_clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (write_enable && write_count[3:0] == 4'(entry_index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_word;
    end

    assign entries[entry_index] = data;
  end

  // Core side. A one-hot copy of the read pointer selects the entry, which
  // keeps the fanout of each select bit to one entry's width.
  logic [4:0]       write_gray_core;
  logic [4:0]       read_count_next;
  logic [15:0]      read_select;
  logic [WIDTH-1:0] selected;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  psc_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk    (core_clk),
    .srst_n (core_srst_n),
    .d      (write_gray),
    .q      (write_gray_core)
  );

  assign read_valid = read_gray != write_gray_core;

  always_comb begin
    selected = '0;
    for (int entry_index = 0; entry_index < 16; entry_index++) begin
      selected = selected | (entries[entry_index] & {WIDTH{read_select[entry_index]}});
    end
  end

  assign read_word = selected;
  assign read_count_next = read_count + {4'd0, read_pop & read_valid};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      read_count <= '0;
      read_gray <= '0;
      read_select <= 16'd1;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      read_select <= 16'd1 << read_count_next[3:0];
    end
  end

endmodule
