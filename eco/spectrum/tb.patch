diff -ruN a/tb/psc_tb_pkg.sv b/tb/psc_tb_pkg.sv
--- a/tb/psc_tb_pkg.sv
+++ b/tb/psc_tb_pkg.sv
@@ -62,6 +62,8 @@
     bit hold;
     bit short_only;
     int frames_sent;
+    bit constant_data;
+    bit [47:0] constant_symbols;
 
     bit prev_valid;
     bit last_ready;
@@ -80,6 +82,8 @@
       worst = 0;
       auto_fill = 0;
       hold = 0;
+      constant_data = 0;
+      constant_symbols = '0;
       reset();
     endfunction
 
@@ -148,6 +152,7 @@
     function bit [63:0] make_word(psc_frame f, int index);
       bit [63:0] word;
       word = {$urandom, $urandom};
+      if (constant_data) word[47:0] = constant_symbols;
       word[48] = 1'b1;
       if (index == 0) begin
         word[49] = 1'b1;
diff -ruN a/tb/psc_top_tb.sv b/tb/psc_top_tb.sv
--- a/tb/psc_top_tb.sv
+++ b/tb/psc_top_tb.sv
@@ -549,6 +549,23 @@
     return 1;
   endfunction
 
+  // Outputs of the reads checked since the last release, with the values
+  // that the model gives them before inversion
+  localparam int LOG_READS = 8192;
+  longint logged_read [LOG_READS] = '{default: -1};
+  bit [31:0] logged_seen [LOG_READS][8];
+  bit [31:0] logged_plain [LOG_READS][8];
+
+  function automatic void clear_read_log();
+    foreach (logged_read[m]) logged_read[m] = -1;
+  endfunction
+
+  function automatic void log_read(longint read, bit [31:0] seen [8]);
+    logged_read[read % LOG_READS] = read;
+    logged_seen[read % LOG_READS] = seen;
+    logged_plain[read % LOG_READS] = model.last_plain;
+  endfunction
+
   always @(negedge core_clk) begin
     bit [31:0] seen [8];
     bit [31:0] expected [8];
@@ -582,6 +599,8 @@
             check_state = CHECK_OFF;
           end else begin
             check_state = CHECK_RUN;
+            clear_read_log();
+            log_read(0, seen);
             stopped = '0;
             release_outputs = seen;
             releases++;
@@ -618,12 +637,17 @@
             end
             current = expected;
             foreach (seen[k]) if (stopped[k] || !compare[k]) current[k] = seen[k];
+            log_read(next_read, seen);
             next_read++;
             reads_checked++;
             last_read_edge = n;
             if (collect_sosf && sosf_reads[0].size() < 2048) foreach (seen[k]) sosf_reads[k].push_back(seen[k]);
           end else if (n < read_edge + LATENCY_CYCLES + 4) begin
-            if (n == read_edge + LATENCY_CYCLES) fail({text, show(seen, expected)});
+            if (n == read_edge + LATENCY_CYCLES) begin
+              fail({text, show(seen, expected)});
+              // logged as well, so that the spectrum checks can say how it left
+              log_read(next_read, seen);
+            end
           end else begin
             fail($sformatf("read %0d never appeared; stopping the check", next_read));
             check_state = CHECK_OFF;
@@ -1623,6 +1647,386 @@
     print_figures(1);
   endtask
 
+  // Spectral inversion
+
+  localparam int SEEN_MISSING = 0;
+  localparam int SEEN_UNKNOWN = 1;
+  localparam int SEEN_PLAIN = 2;
+  localparam int SEEN_INVERTED = 3;
+  localparam int SEEN_OTHER = 4;
+
+  // Expected SPECTRUM bits
+  bit [7:0] invert_shadow = 0;
+  bit [7:0] invert_in_use = 0;
+
+  function automatic string seen_name(int state);
+    case (state)
+      SEEN_MISSING: return "not checked";
+      SEEN_UNKNOWN: return "Q of 0";
+      SEEN_PLAIN: return "not inverted";
+      SEEN_INVERTED: return "inverted";
+      default: return "neither";
+    endcase
+  endfunction
+
+  // How a logged read left, against its value before inversion. A Q of 0
+  // reads the same either way.
+  function automatic int spectrum_seen(longint read, int beam);
+    bit [31:0] seen;
+    bit [31:0] plain;
+    if (read < 0 || logged_read[read % LOG_READS] != read) return SEEN_MISSING;
+    seen = logged_seen[read % LOG_READS][beam];
+    plain = logged_plain[read % LOG_READS][beam];
+    if (plain[31:16] == 16'd0) return SEEN_UNKNOWN;
+    if (seen == plain) return SEEN_PLAIN;
+    if (seen == {16'd0 - plain[31:16], plain[15:0]}) return SEEN_INVERTED;
+    return SEEN_OTHER;
+  endfunction
+
+  task automatic wait_checked(longint read);
+    longint deadline;
+    deadline = now_edge + (read - next_read) * 8 + 2000;
+    while (next_read <= read && now_edge < deadline && check_state == CHECK_RUN) @(posedge core_clk);
+    if (next_read <= read) fail($sformatf("read %0d was never checked", read));
+  endtask
+
+  // First read of the next superframe
+  function automatic longint next_sosf_read();
+    longint length;
+    length = model.beams[0].sf_blocks * BLOCK_SYMBOLS;
+    return (next_read / length + 1) * length;
+  endfunction
+
+  task automatic check_reads(longint first, longint last, bit [7:0] inverted, string what);
+    for (int b = 0; b < 8; b++) begin
+      for (longint r = first; r <= last; r++) begin
+        int state;
+        int want;
+        state = spectrum_seen(r, b);
+        want = inverted[b] ? SEEN_INVERTED : SEEN_PLAIN;
+        if (state != want && state != SEEN_UNKNOWN)
+          fail($sformatf("%s: beam %0d read %0d left %s, expected %s", what, b, r, seen_name(state), seen_name(want)));
+      end
+    end
+  endtask
+
+  // The swap read is the first one with the new setting. The three reads
+  // before it are still in the precoder when it is taken, and keep the old
+  // one. The swap read itself must show the setting, so its Q must not be 0.
+  task automatic check_swap(longint swap, bit [7:0] old_setting, bit [7:0] new_setting, string what);
+    wait_checked(swap + 3);
+    check_reads(swap - 3, swap - 1, old_setting, what);
+    check_reads(swap, swap + 3, new_setting, what);
+    for (int b = 0; b < 8; b++) begin
+      if (spectrum_seen(swap, b) == SEEN_UNKNOWN)
+        fail($sformatf("%s: beam %0d has Q 0 at the swap read %0d, so the test shows nothing", what, b, swap));
+    end
+    if (model.swap_reads.size() == 0 || model.swap_reads[model.swap_reads.size() - 1] != swap)
+      fail($sformatf("%s: the model took no swap at read %0d", what, swap));
+  endtask
+
+  task automatic expect_spectrum(int beam);
+    bit [31:0] value;
+    bit err;
+    bit [31:0] expected;
+    apb_read(beam_addr(beam, REG_SPECTRUM), value, err);
+    expected = {15'd0, invert_in_use[beam], 15'd0, invert_shadow[beam]};
+    if (err) fail($sformatf("read of SPECTRUM of beam %0d erred", beam));
+    else if (value != expected)
+      fail($sformatf("SPECTRUM of beam %0d reads %08h, expected %08h", beam, value, expected));
+  endtask
+
+  // A SPECTRUM write of one beam, or broadcast for beam -1. Bit 16 is read
+  // only, so it gets a random value.
+  task automatic write_spectrum(int beam, bit invert, bit must_err);
+    bit err;
+    bit [31:0] data;
+    data = $urandom & 32'hFFFF_FFFE;
+    data[0] = invert;
+    apb_write((beam < 0) ? 12'hF24 : beam_addr(beam, REG_SPECTRUM), data, err);
+    if (err != must_err)
+      fail($sformatf("SPECTRUM write %08h to %s: pslverr %0d, expected %0d", data,
+                     (beam < 0) ? "every beam" : $sformatf("beam %0d", beam), err, must_err));
+    if (!err && beam < 0) invert_shadow = {8{invert}};
+    else if (!err) invert_shadow[beam] = invert;
+  endtask
+
+  // An access in the first pclk cycle after a core reset ends. Until the
+  // bridge has seen the core out of reset it completes at once with an
+  // error, and after that it behaves as at any other time.
+  task automatic first_access(bit write, bit [11:0] addr, bit [31:0] data);
+    bit [31:0] rdata;
+    bit err;
+    longint lo;
+    longint hi;
+    bit aborted;
+    int cycles;
+    apb_raw(write, addr, data, rdata, err, lo, hi, aborted, cycles);
+    if (aborted) begin
+      fail($sformatf("access to %03h after the core reset was abandoned", addr));
+      return;
+    end
+    if (write) $display("first access after the core reset: write to %03h, pslverr %0d after %0d cycles", addr, err, cycles);
+    else $display("first access after the core reset: read of %03h, pslverr %0d after %0d cycles", addr, err, cycles);
+    if (err) begin
+      if (cycles > 2) fail($sformatf("access to %03h erred after %0d cycles, not at once", addr, cycles));
+      if (rdata != 0) fail($sformatf("erroring read of %03h returned %08h", addr, rdata));
+      return;
+    end
+    settle(hi + 16);
+    if (write) begin
+      int expected;
+      expected = model.write_error(addr, data, lo, hi);
+      if (expected == 1) fail($sformatf("write %08h to %03h: no pslverr, expected one", data, addr));
+      model.write_apply(addr, data, lo, hi);
+      if (addr[7:0] == REG_SPECTRUM) invert_shadow[addr[11:8] - 1] = data[0];
+    end else begin
+      bit expected_err;
+      bit [31:0] value;
+      bit [31:0] care;
+      bit ranged;
+      longint range_lo;
+      longint range_hi;
+      model.read_expect(addr, lo, hi, expected_err, value, care, ranged, range_lo, range_hi);
+      if (expected_err || ((rdata ^ value) & care) != 0)
+        fail($sformatf("read of %03h after the core reset: %08h, expected %08h", addr, rdata, value));
+    end
+  endtask
+
+  task automatic spectrum_core_reset();
+    core_reset_pulse(4);
+    invert_shadow = 0;
+    invert_in_use = 0;
+  endtask
+
+  task automatic after_bridge_grace();
+    while ($time < bridge_grace_end) @(posedge pclk);
+  endtask
+
+  // Saturated Q of every beam, in the payload of the superframe that begins
+  // at read first. Each beam sees the same input there.
+  task automatic check_saturation(longint first);
+    int highest [8];
+    int lowest [8];
+    wait_checked(first + PILOT_OFFSET - 1);
+    for (int b = 0; b < 8; b++) begin
+      highest[b] = 0;
+      lowest[b] = 0;
+    end
+    for (longint r = first + HEADER_SYMBOLS; r < first + PILOT_OFFSET; r++) begin
+      if (logged_read[r % LOG_READS] != r) begin
+        fail($sformatf("read %0d of the saturation check is missing", r));
+        return;
+      end
+      for (int b = 0; b < 8; b++) begin
+        bit [31:0] seen;
+        bit [31:0] plain;
+        bit [15:0] want;
+        seen = logged_seen[r % LOG_READS][b];
+        plain = logged_plain[r % LOG_READS][b];
+        if (plain[31:16] != 16'h7FFF && plain[31:16] != 16'h8010) continue;
+        if (plain[31:16] == 16'h7FFF) highest[b]++;
+        else lowest[b]++;
+        want = plain[31:16];
+        if (invert_in_use[b]) want = (plain[31:16] == 16'h7FFF) ? 16'h8001 : 16'h7FF0;
+        if (seen != {want, plain[15:0]})
+          fail($sformatf("beam %0d read %0d: Q %0d before inversion leaves as I %0d Q %0d, expected I %0d Q %0d",
+                         b, r, $signed(plain[31:16]), $signed(seen[15:0]), $signed(seen[31:16]),
+                         $signed(plain[15:0]), $signed(want)));
+      end
+    end
+    for (int b = 0; b < 8; b++) begin
+      $display("beam %0d: Q at +32,767 in %0d reads and at -32,752 in %0d", b, highest[b], lowest[b]);
+      if (highest[b] == 0 || lowest[b] == 0) fail($sformatf("beam %0d never reached both saturation extremes", b));
+    end
+  endtask
+
+  // Several beams inverted in mixed traffic, the swap with symbols in flight,
+  // writes without a commit, while armed and broadcast, saturation, and core
+  // resets in mid-traffic and in the swap cycle
+  task automatic run_spectrum();
+    bit [31:0] value;
+    bit err;
+    int delay [8];
+    int kinds [4][3];
+    longint swap;
+    longint first_edge;
+    longint first_reads;
+    set_lane_periods(0);
+    bring_up();
+
+    // revision, reset values and the new addresses
+    for (int b = 0; b < 8; b++) begin
+      read_reg(beam_addr(b, REG_BEAM_ID), value);
+      if (value[19:16] != 4'd1) fail($sformatf("BEAM_ID of beam %0d gives revision %0d", b, value[19:16]));
+      expect_spectrum(b);
+    end
+    apb_read(12'hF24, value, err);
+    if (!err) fail("read of the broadcast SPECTRUM did not err");
+    apb_write(beam_addr(4, 8'h28), 32'h1, err);
+    if (!err) fail("write to beam offset 028 did not err");
+    apb_write(12'hF28, 32'h1, err);
+    if (!err) fail("write to broadcast offset 028 did not err");
+
+    // beams 1, 2, 5 and 7 inverted from the first symbol of the release
+    write_ok(12'hF0C, 1);
+    random_matrix();
+    write_spectrum(1, 1, 0);
+    write_spectrum(2, 1, 0);
+    write_spectrum(5, 1, 0);
+    write_spectrum(7, 1, 0);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    write_ok(12'h010, 0);
+
+    // lanes as in the acceptance run
+    for (int k = 0; k < 8; k++) delay[k] = $urandom_range(0, 1600);
+    delay[$urandom_range(0, 3)] = 0;
+    delay[$urandom_range(4, 7)] = 1600;
+    kinds = '{'{0, 1, 1}, '{20, 1, 0}, '{13, 1, 0}, '{27, 1, 0}};
+    for (int k = 0; k < 8; k++) begin
+      psc_frame f;
+      if (k % 3 == 1) begin
+        int modcod;
+        bit dummy;
+        int words;
+        modcod = kinds[(k + 1) % 4][0];
+        dummy = kinds[(k + 1) % 4][2];
+        words = 300 + k;
+        f = new(modcod, 1, dummy, 0, words);
+        enc[k].add(f);
+      end
+      f = enc[k].add_frame(kinds[k % 4][0], 1, kinds[k % 4][2], 1);
+      f.not_before = now_edge + delay[k];
+      void'(enc[k].add_frame(kinds[(k + 2) % 4][0], 1, kinds[(k + 2) % 4][2], 0));
+      enc[k].auto_fill = 1;
+    end
+    wait_release(30000);
+    $display("FIGURE first_sosf_cycle %0d", first_output_edge - reset_edge);
+    if (first_output_edge - reset_edge > 100000) fail("first SOSF later than 100,000 cycles after reset");
+    invert_in_use = invert_shadow;
+    wait_checked(3);
+    check_reads(0, 3, invert_in_use, "release");
+    if (model.swap_reads.size() != 1 || model.swap_reads[0] != 0) fail("the commit was not taken on the first read");
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    first_edge = last_read_edge;
+    first_reads = reads_checked;
+
+    // beams 1 and 5 back to normal, 0 and 3 inverted, and a new row for beam 3
+    wait_mid_superframe();
+    write_spectrum(1, 0, 0);
+    write_spectrum(5, 0, 0);
+    write_spectrum(0, 1, 0);
+    write_spectrum(3, 1, 0);
+    for (int j = 0; j < 8; j++) write_ok(beam_addr(3, REG_COEF_SHADOW + 4 * j), {4'd0, 12'($urandom), 4'd0, 12'($urandom)});
+    write_ok(12'h010, 0);
+    swap = next_sosf_read();
+    check_swap(swap, invert_in_use, invert_shadow, "swap with three symbols in flight");
+    invert_in_use = invert_shadow;
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+
+    // A shadow write without a commit. From here on every lane carries the
+    // most negative symbol and every beam scrambles alike, for the
+    // saturation check below.
+    for (int k = 0; k < 8; k++) begin
+      enc[k].constant_symbols = {4{12'h800}};
+      enc[k].constant_data = 1;
+    end
+    write_ok(12'hF08, $urandom_range(1, 262143));
+    write_spectrum(6, 1, 0);
+    expect_spectrum(6);
+    swap = next_sosf_read();
+    wait_checked(swap + 3);
+    check_reads(swap - 3, swap + 3, invert_in_use, "superframe after a shadow write without a commit");
+    read_reg(12'h010, value);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+
+    // Broadcast writes reach every beam, and writes while armed err. The
+    // shadow bits differ here, so every beam changes in one of the two writes.
+    wait_mid_superframe();
+    write_spectrum(-1, 0, 0);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    write_spectrum(-1, 1, 0);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    write_ok(12'h010, 0);
+    write_spectrum(2, 0, 1);
+    write_spectrum(-1, 0, 1);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+
+    // writes to beam 6 back to back across the swap: each errs while armed
+    swap = next_sosf_read();
+    while (next_read < swap - 60) @(posedge core_clk);
+    begin
+      int errors_seen;
+      int accepted;
+      errors_seen = 0;
+      accepted = 0;
+      for (int w = 0; w < 40 && accepted < 2; w++) begin
+        apb_write(beam_addr(6, REG_SPECTRUM), 32'h0, err);
+        if (err && accepted > 0) fail("SPECTRUM write erred after one had gone to the shadow");
+        if (err) errors_seen++;
+        else accepted++;
+      end
+      $display("SPECTRUM writes across the swap: %0d erred, then %0d went to the shadow", errors_seen, accepted);
+      if (errors_seen == 0 || accepted == 0)
+        fail($sformatf("writes across the swap: %0d erred and %0d went to the shadow", errors_seen, accepted));
+      invert_shadow[6] = 0;
+    end
+    check_swap(swap, invert_in_use, 8'hFF, "swap after a broadcast write");
+    invert_in_use = 8'hFF;
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+
+    // Every coefficient at -2048 - j2048 on the most negative symbol: Q
+    // saturates at +32,767 and reaches -32,752, and beam 6 returns to normal
+    for (int j = 0; j < 8; j++) write_ok(12'hF40 + 12'(4 * j), 32'h0800_0800);
+    wait_mid_superframe();
+    write_ok(12'h010, 0);
+    swap = next_sosf_read();
+    invert_in_use = invert_shadow;
+    check_saturation(swap);
+
+    // sustained throughput and latency with inversion
+    $display("FIGURE cycles_per_symbol %0.3f", real'(last_read_edge - first_edge) / real'(reads_checked - first_reads));
+    if (last_read_edge - first_edge != 4 * (reads_checked - first_reads))
+      fail($sformatf("%0d reads took %0d cycles", reads_checked - first_reads, last_read_edge - first_edge));
+    if (max_latency != LATENCY_CYCLES || reads_timed != reads_checked - releases)
+      fail($sformatf("latency up to %0d cycles, %0d of %0d reads on time", max_latency, reads_timed, reads_checked - releases));
+    check_release_cycle();
+    print_figures(1);
+
+    // core reset alone in mid-traffic, then a read in the first cycle
+    for (int k = 0; k < 8; k++) enc[k].constant_data = 0;
+    wait_edges($urandom_range(0, 500));
+    spectrum_core_reset();
+    first_access(0, beam_addr(3, REG_SPECTRUM), 0);
+    after_bridge_grace();
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    write_ok(12'hF0C, 1);
+    restart_lanes();
+    wait_release(20000);
+    wait_checked(3);
+    check_reads(0, 3, 8'h00, "release after a core reset");
+
+    // Core reset in the swap cycle, then a write in the first cycle. The
+    // reset is asserted in the cycle after the swap read's read edge, so that
+    // it is low at the earliest edge that can take the swap.
+    write_spectrum(-1, 1, 0);
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    wait_mid_superframe();
+    write_ok(12'h010, 0);
+    swap = next_sosf_read();
+    while (model.slot_count() <= release_slot + swap) @(posedge core_clk);
+    settle(model.slot_edge(release_slot + swap));
+    spectrum_core_reset();
+    first_access(1, beam_addr(5, REG_SPECTRUM), 32'h1);
+    after_bridge_grace();
+    for (int b = 0; b < 8; b++) expect_spectrum(b);
+    restart_lanes();
+    wait_release(20000);
+    wait_checked(3);
+    check_reads(0, 3, 8'h00, "release after a core reset at the swap");
+    check_release_cycle();
+  endtask
+
   // Main
 
   initial begin
@@ -1668,6 +2072,7 @@
       "sync": run_sync();
       "registers": run_registers();
       "superframe": run_superframe();
+      "spectrum": run_spectrum();
       default: fail({"unknown test ", test_name});
     endcase
     if (pad_forbidden) no_pads();
