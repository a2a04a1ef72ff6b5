`timescale 1ps / 1fs

// Four-state reset harness of psc_top: no control output is unknown after reset
module fourstate_tb;

  localparam real CORE_PERIOD = 909.0;
  localparam real PCLK_PERIOD = 10000.0;
  localparam real LANE_NOMINAL = 3200.0;
  localparam int SETTLE_CYCLES = 300;
  localparam int MAX_REPORTS = 20;


  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         uc_sync = 1'b0;
  wire  [31:0]  beam_sym [8];
  logic [7:0]   lane_rclk = '0;
  logic [7:0]   lane_rst_n = '0;
  logic [63:0]  lane_word [8];
  wire  [7:0]   lane_ready;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = 'x;
  logic [31:0]  pwdata = 'x;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [135:0] scan_in = 'x;
  wire  [135:0] scan_out;

  psc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .uc_sync     (uc_sync),
    .beam_sym0   (beam_sym[0]),
    .beam_sym1   (beam_sym[1]),
    .beam_sym2   (beam_sym[2]),
    .beam_sym3   (beam_sym[3]),
    .beam_sym4   (beam_sym[4]),
    .beam_sym5   (beam_sym[5]),
    .beam_sym6   (beam_sym[6]),
    .beam_sym7   (beam_sym[7]),
    .lane_rclk0  (lane_rclk[0]),
    .lane_rclk1  (lane_rclk[1]),
    .lane_rclk2  (lane_rclk[2]),
    .lane_rclk3  (lane_rclk[3]),
    .lane_rclk4  (lane_rclk[4]),
    .lane_rclk5  (lane_rclk[5]),
    .lane_rclk6  (lane_rclk[6]),
    .lane_rclk7  (lane_rclk[7]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_rst_n4 (lane_rst_n[4]),
    .lane_rst_n5 (lane_rst_n[5]),
    .lane_rst_n6 (lane_rst_n[6]),
    .lane_rst_n7 (lane_rst_n[7]),
    .lane_word0  (lane_word[0]),
    .lane_word1  (lane_word[1]),
    .lane_word2  (lane_word[2]),
    .lane_word3  (lane_word[3]),
    .lane_word4  (lane_word[4]),
    .lane_word5  (lane_word[5]),
    .lane_word6  (lane_word[6]),
    .lane_word7  (lane_word[7]),
    .lane_ready0 (lane_ready[0]),
    .lane_ready1 (lane_ready[1]),
    .lane_ready2 (lane_ready[2]),
    .lane_ready3 (lane_ready[3]),
    .lane_ready4 (lane_ready[4]),
    .lane_ready5 (lane_ready[5]),
    .lane_ready6 (lane_ready[6]),
    .lane_ready7 (lane_ready[7]),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, each starting at its own phase
  initial begin
    #(117.0);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(3271.0);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // Lane frequency offsets, all within the encoder's 100 ppm
  function automatic real lane_period(input int lane);
    real ppm;
    case (lane)
      0: ppm = 100.0;
      1: ppm = -100.0;
      2: ppm = 37.0;
      3: ppm = -61.0;
      4: ppm = 84.0;
      5: ppm = -12.0;
      6: ppm = 0.0;
      default: ppm = -95.0;
    endcase
    return LANE_NOMINAL / (1.0 + ppm * 1.0e-6);
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #(211.0 * lane + 53.0);
      forever #(lane_period(lane) / 2.0) lane_rclk[lane] = !lane_rclk[lane];
    end
  end

  // Lane words while lane_ready is high: sof low and everything else but
  // the valid bit unknown, so the words carry no frame start
  logic lane_traffic = 1'b0;
  int   words_sent = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_word
    initial begin
      lane_word[lane] = 'x;
      lane_word[lane][48] = 1'b0;
      forever begin
        @(posedge lane_rclk[lane]);
        #(lane_period(lane) / 4.0);
        lane_word[lane] = 'x;
        lane_word[lane][48] = lane_traffic && lane_ready[lane] === 1'b1;
        lane_word[lane][49] = 1'b0;
        if (lane_word[lane][48]) begin
          words_sent++;
        end
      end
    end
  end

  // In-phase strobe train from the up-converter
  initial begin
    @(posedge core_clk);
    forever begin
      repeat (3) @(posedge core_clk);
      #(100.0) uc_sync = 1'b1;
      @(posedge core_clk);
      #(100.0) uc_sync = 1'b0;
    end
  end

  // Output monitor, every core cycle once checking has begun
  localparam int OUTPUTS = 20;

  logic    checking = 1'b0;
  string   phase = "power-up";
  int      samples = 0;
  int      reads_checked = 0;
  int      faults = 0;
  int      fault_count [OUTPUTS];
  realtime first_fault [OUTPUTS];
  string   first_phase [OUTPUTS];

  function automatic string output_name(input int index);
    if (index < 8) begin
      return $sformatf("lane_ready%0d", index);
    end else if (index == 8) begin
      return "pready";
    end else if (index == 9) begin
      return "pslverr";
    end else if (index == 10) begin
      return "prdata";
    end else if (index < 19) begin
      return $sformatf("beam_sym%0d", index - 11);
    end
    return "scan_out";
  endfunction

  task automatic fault(input int index, input string what);
    if (fault_count[index] == 0) begin
      first_fault[index] = $realtime;
      first_phase[index] = phase;
    end
    fault_count[index]++;
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("FAULT %0t [%s] %s %s", $time, phase, output_name(index), what);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      fault_count[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(lane_ready[lane])) begin
          fault(lane, $sformatf("is %b", lane_ready[lane]));
        end
      end
      if ($isunknown(pready)) begin
        fault(8, $sformatf("is %b", pready));
      end
      if ($isunknown(pslverr)) begin
        fault(9, $sformatf("is %b", pslverr));
      end
      if (pready === 1'b1) begin
        reads_checked++;
        if ($isunknown(prdata)) begin
          fault(10, $sformatf("is %h with pready high", prdata));
        end
      end
      for (int beam = 0; beam < 8; beam++) begin
        if ($isunknown(beam_sym[beam])) begin
          fault(11 + beam, $sformatf("is %h", beam_sym[beam]));
        end else if (beam_sym[beam] !== 32'd0) begin
          fault(11 + beam, $sformatf("is %h with no superframe released", beam_sym[beam]));
        end
      end
      // scan_out carries chain data only in shift mode; in functional mode it
      // follows the last flop of each chain, which may be an unreset data
      // register, so it is not held to a defined value here.
    end
  end

  // APB read; the address is unknown outside the access
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    #(500.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #(500.0);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    if (pready !== 1'b1) begin
      fault(8, $sformatf("stays low for 64 pclk cycles in a read of 0x%03h", address));
    end else begin
      $display("READ  %0t [%s] 0x%03h -> %h pslverr %b", $time, phase, address, prdata, pslverr);
    end
    #(500.0);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
  endtask

  task automatic read_registers();
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h00C);
    apb_read(12'h014);
    apb_read(12'h018);
    apb_read(12'h100);
    apb_read(12'h310);
    apb_read(12'h850);
    apb_read(12'h46C);
    apb_read(12'h900);
    apb_read(12'hF04);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Resets at their minimum lengths
  task automatic lane_reset(input int lane);
    phase = $sformatf("lane_rst_n%0d", lane);
    @(negedge lane_rclk[lane]);
    #(lane_period(lane) / 3.0);
    lane_rst_n[lane] = 1'b0;
    #(4.0 * lane_period(lane));
    lane_rst_n[lane] = 1'b1;
    core_cycles(SETTLE_CYCLES / 2);
  endtask

  task automatic apb_reset();
    phase = "presetn";
    @(posedge pclk);
    #(1700.0);
    presetn = 1'b0;
    #(4.0 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_read(12'h004);
    core_cycles(SETTLE_CYCLES);
    apb_read(12'h000);
    apb_read(12'h310);
  endtask

  task automatic core_reset();
    phase = "core_rst_n";
    @(posedge core_clk);
    #(300.0);
    core_rst_n = 1'b0;
    fork
      apb_read(12'h00C);
      #(4.0 * PCLK_PERIOD) core_rst_n = 1'b1;
    join
    apb_read(12'h014);
    core_cycles(SETTLE_CYCLES);
    read_registers();
  endtask

  // Scenarios
  // all:  every reset asserted from power-up for its own minimum length,
  //       then each reset alone in turn
  // core: power-up with core_rst_n alone, which clears both sides of every
  //       crossing and of the APB bridge
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "all";
    end
    if (scenario == "core") begin
      presetn = 1'b1;
      lane_rst_n = 8'hFF;
    end
    $display("SCENARIO %s", scenario);

    fork
      #(4.0 * PCLK_PERIOD) core_rst_n = 1'b1;
      if (scenario == "all") begin
        #(4.0 * PCLK_PERIOD) presetn = 1'b1;
      end
    join
    wait (core_rst_n && presetn && &lane_rst_n);
    checking = 1'b1;
    lane_traffic = 1'b1;
    phase = "after power-up reset";
    $display("CHECK from %0t", $time);

    apb_read(12'h000);
    core_cycles(SETTLE_CYCLES);
    read_registers();

    if (scenario == "all") begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_reset(lane);
      end
      apb_reset();
      core_reset();
    end

    core_cycles(SETTLE_CYCLES);
    $display("SAMPLES %0d core cycles, %0d with pready high, %0d lane words sent", samples, reads_checked, words_sent);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (fault_count[index] > 0) begin
        $display("UNKNOWN %-12s %6d samples, first at %0t [%s]", output_name(index), fault_count[index], first_fault[index], first_phase[index]);
      end
    end
    if (faults == 0 && samples > 0) begin
      $display("RESULT pass %s", scenario);
    end else begin
      $display("RESULT fail %s: %0d unknown or wrong output samples", scenario, faults);
    end
    $finish;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    initial begin
      #(1.0);
      if (scenario == "all") begin
        #(4.0 * lane_period(lane) - 1.0) lane_rst_n[lane] = 1'b1;
      end
    end
  end

  // Runaway guard
  initial begin
    #(2.0e9);
    $display("RESULT fail %s: time-out", scenario);
    $finish;
  end

endmodule
