diff -ruN a/model/psc_model_pkg.sv b/model/psc_model_pkg.sv
--- a/model/psc_model_pkg.sv
+++ b/model/psc_model_pkg.sv
@@ -60,9 +60,11 @@
   localparam logic [7:0] REG_DROP_COUNT = 8'h18;
   localparam logic [7:0] REG_DUMMY_COUNT = 8'h1C;
   localparam logic [7:0] REG_FRAME_COUNT = 8'h20;
+  localparam logic [7:0] REG_SPECTRUM = 8'h24;
   localparam logic [7:0] REG_COEF_SHADOW = 8'h40;
   localparam logic [7:0] REG_COEF_ACTIVE = 8'h60;
   localparam logic [31:0] ID_VALUE = 32'h50534301;
+  localparam logic [3:0] BEAM_REVISION = 4'd1;
 
   typedef struct packed {
     int i;
@@ -213,6 +215,14 @@
     return {y.q[15:0], y.i[15:0]};
   endfunction
 
+  // Q is negated after saturation, which leaves it in -32,752 to 32,767, so
+  // the negation always fits
+  function automatic bit [31:0] invert_output(bit [31:0] value);
+    bit [15:0] q;
+    q = -value[31:16];
+    return {q, value[15:0]};
+  endfunction
+
   function automatic cplx_t coef_from_register(bit [31:0] value);
     cplx_t c;
     c.i = sign12(value[11:0]);
@@ -640,6 +650,9 @@
     int sf_blocks;
     cplx_t shadow[8];
     cplx_t active[8];
+    bit invert;
+    bit invert_active;
+    psc_timeline invert_line;
 
     // lane words in arrival order
     lane_word_t words[$];
@@ -665,6 +678,7 @@
       index = beam;
       running_line = new(0);
       seeking_line = new(0);
+      invert_line = new(0);
       snapshot = new();
       reset_registers();
     endfunction
@@ -674,6 +688,9 @@
       pilot_row = index;
       scramble = 18'd1;
       sf_blocks = 415;
+      invert = 0;
+      invert_active = 0;
+      invert_line.reset(0);
       for (int j = 0; j < 8; j++) begin
         shadow[j].i = (j == index) ? 2047 : 0;
         shadow[j].q = 0;
@@ -1257,6 +1274,11 @@
     string failure_log[$];
     int multipliers_seen;
 
+    // outputs of the last checked read as they would leave without
+    // inversion, and the reads that took a swap
+    bit [31:0] last_plain[8];
+    longint swap_reads[$];
+
     function new();
       released_line = new(0);
       waiting_line = new(1);
@@ -1607,7 +1629,14 @@
         if (commit_hi + 4 < swap_edge) begin
           armed = 0;
           armed_line.set(0, swap_edge - 1, swap_edge + 1);
-          for (int b = 0; b < 8; b++) beams[b].active = beams[b].shadow;
+          swap_reads.push_back(read);
+          for (int b = 0; b < 8; b++) begin
+            beams[b].active = beams[b].shadow;
+            if (beams[b].invert_active != beams[b].invert) begin
+              beams[b].invert_active = beams[b].invert;
+              beams[b].invert_line.set(beams[b].invert, swap_edge - 1, swap_edge + 1);
+            end
+          end
         end else if (commit_lo <= swap_edge) begin
           fail_model("stimulus: a commit lands on the SOSF read");
         end
@@ -1632,6 +1661,7 @@
         int rest;
         cplx_t x[8];
         bit [31:0] outputs[8];
+        bit [31:0] plain[8];
         bit match;
         rest = c;
         for (int b = 0; b < 8; b++) begin
@@ -1645,10 +1675,14 @@
         end
         match = 1;
         for (int k = 0; k < 8; k++) begin
-          outputs[k] = active[k] ? pack_output(precode(coefs[k], x)) : 32'd0;
+          plain[k] = active[k] ? pack_output(precode(coefs[k], x)) : 32'd0;
+          outputs[k] = beams[k].invert_active ? invert_output(plain[k]) : plain[k];
           if (compare[k] && outputs[k] != seen[k]) match = 0;
         end
-        if (c == 0 || match) expected = outputs;
+        if (c == 0 || match) begin
+          expected = outputs;
+          last_plain = plain;
+        end
         if (match) begin
           any_match = 1;
           for (int b = 0; b < 8; b++) if (active[b]) used[b][choice[b]] = 1;
@@ -1711,7 +1745,7 @@
     endfunction
 
     function bit beam_offset_mapped(bit [7:0] offset);
-      if (offset <= REG_FRAME_COUNT) return 1;
+      if (offset <= REG_SPECTRUM) return 1;
       if (offset >= REG_COEF_SHADOW && offset < REG_COEF_ACTIVE + 8'h20) return 1;
       return 0;
     endfunction
@@ -1742,7 +1776,7 @@
         2, 3: begin
           if (!beam_offset_mapped(offset) || !beam_offset_writable(offset)) return 1;
           if (offset == REG_SF_BLOCKS && data[8:0] == 9'd0) return 1;
-          if (offset >= REG_COEF_SHADOW && offset < REG_COEF_ACTIVE) begin
+          if (offset == REG_SPECTRUM || (offset >= REG_COEF_SHADOW && offset < REG_COEF_ACTIVE)) begin
             int unsigned value;
             int unsigned care;
             armed_line.sample(lo, hi, value, care);
@@ -1799,6 +1833,7 @@
         REG_DROP_COUNT: beams[b].clear_counter(DROP, lo, hi);
         REG_DUMMY_COUNT: beams[b].clear_counter(DUMMY, lo, hi);
         REG_FRAME_COUNT: beams[b].clear_counter(FRAME, lo, hi);
+        REG_SPECTRUM: beams[b].invert = data[0];
         default: begin
           if (offset >= REG_COEF_SHADOW && offset < REG_COEF_ACTIVE)
             beams[b].shadow[(offset - REG_COEF_SHADOW) / 4] = coef_from_register(data);
@@ -1882,9 +1917,15 @@
       end
       case (offset)
         REG_BEAM_ID: begin
-          value = {20'd0, 4'd0, 5'd0, beam[2:0]};
+          value = {12'd0, BEAM_REVISION, 4'd0, 4'd0, 5'd0, beam[2:0]};
           care = 32'hFFFF_F0FF;
         end
+        REG_SPECTRUM: begin
+          value[0] = beams[beam].invert;
+          beams[beam].invert_line.sample(lo, hi, v, c);
+          value[16] = v[0];
+          care[16] = c[0];
+        end
         REG_WH_ROWS: value = {19'd0, beams[beam].pilot_row[4:0], beams[beam].sosf_row[7:0]};
         REG_SCRAMBLE: value = {14'd0, beams[beam].scramble};
         REG_SF_BLOCKS: value = {23'd0, beams[beam].sf_blocks[8:0]};
