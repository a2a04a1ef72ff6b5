// Self-test of the reference model's building blocks against hand-checked figures
module psc_model_selftest;
  import psc_model_pkg::*;

  int errors = 0;

  task automatic expect_int(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  // Rotation indices from tests/cases/gold_reference.py
  task automatic gold_case(bit [17:0] start, string indices);
    psc_gold code;
    code = new();
    code.restart(start);
    for (int i = 0; i < indices.len(); i++) begin
      expect_int($sformatf("gold %05h index %0d", start, i), code.rotation(), indices[i] - "0");
      code.advance();
    end
  endtask

  initial begin
    cplx_t s;
    cplx_t h[8];
    cplx_t x[8];
    cplx_t y;
    int sum;
    psc_slot_counter slots;
    int e0[$];

    // Walsh-Hadamard chips: parity of row AND column
    expect_int("wh 0,255", wh_chip(0, 255), 0);
    expect_int("wh 2,1", wh_chip(2, 1), 0);
    expect_int("wh 2,3", wh_chip(2, 3), 1);
    expect_int("wh 7,7", wh_chip(7, 7), 1);
    expect_int("wh 255,254", wh_chip(255, 254), 1);
    s = chip_symbol(1);
    expect_int("chip 1 I", s.i, -1448);
    expect_int("chip 1 Q", s.q, -1448);

    // any two rows of order 256 are orthogonal over the core
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        sum = 0;
        for (int c = 0; c < 256; c++) sum += (wh_chip(a, c) == wh_chip(b, c)) ? 1 : -1;
        expect_int($sformatf("wh rows %0d,%0d", a, b), sum, (a == b) ? 256 : 0);
      end
    end

    // dummy PLHEADER: SOF 0x18D2E82 = 01 1000 1101 ..., PLS 0x719D... = 0111 0001 ...
    expect_int("sof bit 0", dummy_header_bit(0), 0);
    expect_int("sof bit 1", dummy_header_bit(1), 1);
    expect_int("sof bit 2", dummy_header_bit(2), 1);
    expect_int("sof bit 25", dummy_header_bit(25), 0);
    expect_int("sof bit 24", dummy_header_bit(24), 1);
    expect_int("pls bit 0", dummy_header_bit(26), 0);
    expect_int("pls bit 1", dummy_header_bit(27), 1);
    expect_int("pls bit 4", dummy_header_bit(30), 0);
    expect_int("pls bit 7", dummy_header_bit(33), 1);
    expect_int("pls bit 63", dummy_header_bit(89), 0);
    s = dummy_symbol(0);
    expect_int("dummy 0 I", s.i, 1448);
    expect_int("dummy 0 Q", s.q, 1448);
    s = dummy_symbol(1);
    expect_int("dummy 1 I", s.i, 1448);
    expect_int("dummy 1 Q", s.q, -1448);
    s = dummy_symbol(2);
    expect_int("dummy 2 I", s.i, -1448);
    expect_int("dummy 2 Q", s.q, -1448);
    s = dummy_symbol(3329);
    expect_int("dummy last I", s.i, 1448);
    expect_int("dummy last Q", s.q, 1448);

    // frame lengths
    expect_int("qpsk normal", frame_symbols({6'd0, 1'b0, 5'd4, 1'b0, 1'b0, 1'b1, 1'b1, 48'd0}), 32490);
    expect_int("8psk short", frame_symbols({6'd0, 1'b1, 5'd12, 1'b0, 1'b0, 1'b1, 1'b1, 48'd0}), 5490);
    expect_int("32apsk short", frame_symbols({6'd0, 1'b1, 5'd28, 1'b0, 1'b0, 1'b1, 1'b1, 48'd0}), 3330);
    expect_int("modcod 0", frame_symbols({6'd0, 1'b0, 5'd0, 1'b0, 1'b0, 1'b1, 1'b1, 48'd0}), 0);
    expect_int("modcod 29", frame_symbols({6'd0, 1'b0, 5'd29, 1'b0, 1'b0, 1'b1, 1'b1, 48'd0}), 0);
    expect_int("dummy modcod 0", frame_symbols({6'd0, 1'b0, 5'd0, 1'b1, 1'b0, 1'b1, 1'b1, 48'd0}), 3330);

    // Gold code rotations
    gold_case(18'h00001, "0111131313131333131222200013332333020113323103303122320201013000");
    gold_case(18'h2a5f3, "2031020223233030102001332113302201332330110320211222300213303223");

    // rotation, with -2048 negated to 2047
    s.i = -2048;
    s.q = 5;
    s = rotate(s, 1);
    expect_int("rotate 1 I", s.i, -5);
    expect_int("rotate 1 Q", s.q, -2048);
    s.i = -2048;
    s.q = -2048;
    s = rotate(s, 2);
    expect_int("rotate 2 I", s.i, 2047);
    expect_int("rotate 2 Q", s.q, 2047);
    s.i = 3;
    s.q = 7;
    s = rotate(s, 3);
    expect_int("rotate 3 I", s.i, 7);
    expect_int("rotate 3 Q", s.q, -3);

    // rounding and saturation
    expect_int("round 1023", round_saturate(1023), 0);
    expect_int("round 1024", round_saturate(1024), 1);
    expect_int("round -1024", round_saturate(-1024), 0);
    expect_int("round -1025", round_saturate(-1025), -1);
    expect_int("round -3072", round_saturate(-3072), -1);
    expect_int("round -3073", round_saturate(-3073), -2);
    expect_int("saturate high", round_saturate(64'sd67108864), 32767);
    expect_int("saturate low", round_saturate(-64'sd67110000), -32768);
    expect_int("limit low", round_saturate(-64'sd67108864), -32768);

    // precoder: identity passes 1448 as 1447, full-scale rows reach 32760
    for (int j = 0; j < 8; j++) begin
      h[j].i = (j == 3) ? 2047 : 0;
      h[j].q = 0;
      x[j].i = (j == 3) ? 1448 : 999;
      x[j].q = (j == 3) ? -1448 : -999;
    end
    y = precode(h, x);
    expect_int("identity I", y.i, 1447);
    expect_int("identity Q", y.q, -1447);
    for (int j = 0; j < 8; j++) begin
      h[j].i = -2048;
      h[j].q = -2048;
      x[j].i = -2048;
      x[j].q = 2047;
    end
    y = precode(h, x);
    expect_int("full scale I", y.i, 32760);
    expect_int("full scale Q", y.q, 8);
    for (int j = 0; j < 8; j++) begin
      h[j].i = 2047;
      h[j].q = -2048;
      x[j].i = -2048;
      x[j].q = -2048;
    end
    y = precode(h, x);
    expect_int("full scale low I", y.i, -32760);
    expect_int("full scale low Q", y.q, 8);

    // slot counter: a steady train, one strobe two cycles early, then none
    slots = new();
    slots.reset();
    for (int cycle = 0; cycle < 40; cycle++) begin
      bit strobe;
      strobe = (cycle == 3 || cycle == 7 || cycle == 9 || cycle == 13 || cycle == 17);
      if (slots.tick(strobe, cycle == 0)) e0.push_back(cycle + 1);
    end
    expect_int("read edges", e0.size(), 10);
    expect_int("read edge 0", e0[0], 1);
    expect_int("read edge 1", e0[1], 5);
    expect_int("read edge 2", e0[2], 9);
    expect_int("stretched read", e0[3], 15);
    expect_int("after stretch", e0[4], 19);
    expect_int("free running", e0[5], 23);

    if (errors == 0) $display("model self-test: 1 passed, 0 failed");
    else $display("model self-test: 0 passed, 1 failed (%0d checks)", errors);
    $finish;
  end

endmodule
