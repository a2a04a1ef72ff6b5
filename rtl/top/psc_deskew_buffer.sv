// Deskew buffer of one beam.
// The receiver takes the partition's assembled symbol, and from the SOSF
// symbol on we pack two symbols to a word and write the word in slot cycle 2
// of the next slot. Every slot the controller reads the word that holds the
// next symbol, and the read register keeps that half as the beam's entry of
// the broadcast vector.
module psc_deskew_buffer (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        active,
  input  logic        arm,
  input  logic        pack_hold,
  input  logic        asm_valid,
  input  logic [24:0] asm_data,
  input  logic        write_next,
  input  logic        read_now,
  input  logic [7:0]  read_word,
  input  logic        read_half,
  input  logic        vector_load,
  output logic        buffered,
  output logic        deep,
  output logic [23:0] vec_symbol,
  output logic        vec_sosf
);

  // The skew limit is 504 symbols, so the flag rises with the write of word 251
  localparam logic [7:0] LIMIT_WORD = 8'd251;

  logic        in_valid;
  logic [24:0] in_data;
  logic        capture;
  logic        seeking;
  logic        odd;
  logic [24:0] pair_low;
  logic [49:0] pair;
  logic        pair_ready;
  logic [7:0]  write_word;
  logic        write_request;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [24:0] read_symbol;

  // Receiver
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= asm_valid && !arm;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= asm_data;
  end

  // Pair packing and write pointer
  assign capture = in_valid && active && !pack_hold && (!seeking || in_data[24]);
  assign write_request = write_next && pair_ready && !arm;

  always_ff @(posedge clk) begin
    if (!srst_n || arm) begin
      seeking <= 1'b1;
      odd <= 1'b0;
      pair_ready <= 1'b0;
      write_word <= 8'd0;
      buffered <= 1'b0;
      deep <= 1'b0;
    end else begin
      if (capture) begin
        seeking <= 1'b0;
        odd <= !odd;
      end
      if (capture && odd) begin
        pair_ready <= 1'b1;
      end else if (write_request) begin
        pair_ready <= 1'b0;
      end
      if (write_request) begin
        write_word <= write_word + 8'd1;
        buffered <= 1'b1;
        if (write_word == LIMIT_WORD) begin
          deep <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !odd) begin
      pair_low <= in_data;
    end
    if (capture && odd) begin
      pair <= {in_data, pair_low};
    end
  end

  // SRAM port
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= (read_now && active) || write_request;
      sram_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      sram_addr <= read_word;
    end else if (write_request) begin
      sram_addr <= write_word;
    end
  end

  assign sram_wdata = {7'd0, pair[49:25], 7'd0, pair[24:0]};

  psc_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read register
  assign read_symbol = read_half ? sram_rdata[56:32] : sram_rdata[24:0];
  assign vec_sosf = active && read_symbol[24];

  always_ff @(posedge clk) begin
    if (vector_load) begin
      vec_symbol <= active ? read_symbol[23:0] : 24'd0;
    end
  end

endmodule
