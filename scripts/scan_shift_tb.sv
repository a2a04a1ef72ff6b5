`timescale 1ns / 1ps

// Shift-mode testbench of a stitched netlist, every chain at once
//
// Every flop starts unknown and random bits go in on every chain. The length
// of a chain is the number of shift edges after which its scan_out first
// turns known; every later bit must then equal the bit sent that many edges
// before, inverted or not as the first one was.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`include "scan_shift_dut.svh"

  logic [CHAINS-1:0] sent [CYCLES + 1];
  int                length [CHAINS];
  logic              inverted [CHAINS];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                unknown [CHAINS];

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = $urandom % 2;
    end
    return bits;
  endfunction

  initial begin
    logic expected;
    int   seed;

    seed = 20251;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    // A scan_out that is known before the first shift edge follows no flop
    #25;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$isunknown(scan_out[chain])) begin
        length[chain] = 0;
      end
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = random_bits();
      sent[cycle] = scan_in;
      #25 scan_clk = 1'b1;
      #50 scan_clk = 1'b0;
      #25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            inverted[chain] = scan_out[chain] ^ sent[1][chain];
          end
        end else if (length[chain] > 0) begin
          expected = sent[cycle - length[chain] + 1][chain] ^ inverted[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d wrong %0d unknown %0d",
               chain, length[chain], length[chain] > 0 ? inverted[chain] : 0,
               checked[chain], wrong[chain], unknown[chain]);
    end
    $display("SHIFTED %0d edges", CYCLES);
    $finish;
  end

endmodule
