diff -ruN a/rtl/beam/psc_beam.sv b/rtl/beam/psc_beam.sv
--- a/rtl/beam/psc_beam.sv
+++ b/rtl/beam/psc_beam.sv
@@ -212,6 +212,8 @@
   logic [23:0]  coef_data;
   logic [191:0] shadow_bank;
   logic [191:0] active_bank;
+  logic         spectrum_invert;
+  logic         invert_active;
 
   psc_precoder #(
     .MULTIPLIERS (MULTIPLIERS)
@@ -230,6 +232,8 @@
     .armed       (coef_armed),
     .shadow_bank (shadow_bank),
     .active_bank (active_bank),
+    .invert      (spectrum_invert),
+    .invert_active (invert_active),
     .pre_sym     (pre_sym),
     .pre_valid   (pre_valid)
   );
@@ -256,12 +260,14 @@
     .frame_event (frame_event),
     .shadow_bank (shadow_bank),
     .active_bank (active_bank),
+    .invert_active (invert_active),
     .wh_rows     (wh_rows),
     .scramble    (scramble),
     .sf_blocks   (sf_blocks),
     .coef_write  (coef_write),
     .coef_index  (coef_index),
-    .coef_data   (coef_data)
+    .coef_data   (coef_data),
+    .spectrum_invert (spectrum_invert)
   );
 
 endmodule
diff -ruN a/rtl/beam/psc_beam_registers.sv b/rtl/beam/psc_beam_registers.sv
--- a/rtl/beam/psc_beam_registers.sv
+++ b/rtl/beam/psc_beam_registers.sv
@@ -27,16 +27,19 @@
   input  logic         frame_event,
   input  logic [191:0] shadow_bank,
   input  logic [191:0] active_bank,
+  input  logic         invert_active,
 
   output logic [12:0]  wh_rows,
   output logic [17:0]  scramble,
   output logic [8:0]   sf_blocks,
   output logic         coef_write,
   output logic [2:0]   coef_index,
-  output logic [23:0]  coef_data
+  output logic [23:0]  coef_data,
+  output logic         spectrum_invert
 );
 
   localparam logic [8:0] SF_BLOCKS_RESET = 9'd415;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Word offsets
   localparam logic [5:0] BEAM_ID = 6'h00;
@@ -48,6 +51,7 @@
   localparam logic [5:0] DROP_COUNT = 6'h06;
   localparam logic [5:0] DUMMY_COUNT = 6'h07;
   localparam logic [5:0] FRAME_COUNT = 6'h08;
+  localparam logic [5:0] SPECTRUM = 6'h09;
   localparam logic [2:0] COEF_SHADOW = 3'b010;
   localparam logic [2:0] COEF_ACTIVE = 3'b011;
 
@@ -71,10 +75,11 @@
   assign shadow_word = shadow_bank[24*word[2:0] +: 24];
   assign active_word = active_bank[24*word[2:0] +: 24];
 
-  assign mapped = word <= FRAME_COUNT || coef_shadow || coef_active;
-  assign writable = (word >= WH_ROWS && word <= FRAME_COUNT && word != BEAM_STATUS) || coef_shadow;
+  assign mapped = word <= SPECTRUM || coef_shadow || coef_active;
+  assign writable = (word >= WH_ROWS && word <= SPECTRUM && word != BEAM_STATUS) || coef_shadow;
   assign write_refused = ~writable
                        | (coef_shadow & armed)
+                       | (word == SPECTRUM && armed)
                        | (word == SF_BLOCKS && reg_wdata[8:0] == 9'd0);
 
   assign coef_write = write_request & coef_shadow & ~armed;
@@ -101,6 +106,23 @@
     end
   end
 
+  // Spectral inversion, double-buffered like the coefficients
+  // Its write is decoded apart from setting_write, which would put the
+  // SF_BLOCKS zero test of reg_wdata[8:0] in front of this register too:
+  // synthesis kept that term, and the partition's view at reg_wdata[6]
+  // came out 67 ps slower than release 1.1's (spectrum-2).
+  logic spectrum_write;
+
+  assign spectrum_write = write_request & (word == SPECTRUM) & ~armed;
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      spectrum_invert <= 1'b0;
+    end else if (spectrum_write) begin
+      spectrum_invert <= reg_wdata[0];
+    end
+  end
+
   // Event counters, cleared by any write and saturating at 65,535
   logic [15:0] pad_count;
   logic [15:0] drop_count;
@@ -150,7 +172,7 @@
       read_data = {4'd0, active_word[23:12], 4'd0, active_word[11:0]};
     end else begin
       case (word)
-        BEAM_ID: read_data = {20'd0, 4'(MULTIPLIERS), 5'd0, beam_index};
+        BEAM_ID: read_data = {12'd0, REVISION, 4'd0, 4'(MULTIPLIERS), 5'd0, beam_index};
         WH_ROWS: read_data = {19'd0, wh_rows};
         SCRAMBLE: read_data = {14'd0, scramble};
         SF_BLOCKS: read_data = {23'd0, sf_blocks};
@@ -159,6 +181,7 @@
         DROP_COUNT: read_data = {16'd0, drop_count};
         DUMMY_COUNT: read_data = {16'd0, dummy_count};
         FRAME_COUNT: read_data = {16'd0, frame_count};
+        SPECTRUM: read_data = {15'd0, invert_active, 15'd0, spectrum_invert};
         default: ;
       endcase
     end
diff -ruN a/rtl/beam/psc_precoder.sv b/rtl/beam/psc_precoder.sv
--- a/rtl/beam/psc_precoder.sv
+++ b/rtl/beam/psc_precoder.sv
@@ -6,7 +6,9 @@
 // a 28-bit accumulator, then added, rounded and saturated to 16 bits, so the
 // output appears a fixed 10 cycles after vec_valid for either multiplier count.
 // A commit arms a copy of the shadow bank into the active bank, made with the
-// first vector that carries the SOSF marker.
+// first vector that carries the SOSF marker. The spectral inversion bit is
+// taken on the same swap and travels with each symbol to the output, where it
+// negates Q.
 module psc_precoder #(
   parameter int MULTIPLIERS = 3
 ) (
@@ -26,6 +28,8 @@
   output logic         armed,
   output logic [191:0] shadow_bank,
   output logic [191:0] active_bank,
+  input  logic         invert,
+  output logic         invert_active,
 
   output logic [31:0]  pre_sym,
   output logic         pre_valid
@@ -57,6 +61,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      invert_active <= 1'b0;
+    end else if (swap) begin
+      invert_active <= invert;
+    end
+  end
+
   // Coefficient banks, reset to pass the beam's own symbol through
   logic active_clk;
 
@@ -110,6 +122,18 @@
     end
   end
 
+  // Inversion of the symbol in each stage. Up to three symbols are in flight,
+  // so each stage keeps a copy of its own, loaded with that stage's data.
+  logic vector_invert;
+  logic accumulator_invert;
+  logic rounded_invert;
+
+  always_ff @(posedge clk) begin
+    if (vec_valid) begin
+      vector_invert <= swap ? invert : invert_active;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!srst_n) begin
       vector_valid <= 1'b0;
@@ -260,6 +284,12 @@
   end
 
   always_ff @(posedge clk) begin
+    if (accumulate_first) begin
+      accumulator_invert <= vector_invert;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (accumulate) begin
       accumulator_in_phase[0] <= next_in_phase[0];
       accumulator_in_phase[1] <= next_in_phase[1];
@@ -282,6 +312,7 @@
     if (valid_line[6]) begin
       rounded_in_phase <= biased_in_phase[27:11];
       rounded_quadrature <= biased_quadrature[27:11];
+      rounded_invert <= accumulator_invert;
     end
   end
 
@@ -304,11 +335,21 @@
     end
   end
 
+  // The saturated Q lies in -32,752..32,767, so its negation fits in 16 bits
+  logic [15:0] output_quadrature;
+
+  always_comb begin
+    output_quadrature = saturate(rounded_quadrature);
+    if (rounded_invert) begin
+      output_quadrature = -output_quadrature;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!srst_n) begin
       pre_sym <= '0;
     end else if (rounded_valid) begin
-      pre_sym <= {saturate(rounded_quadrature), saturate(rounded_in_phase)};
+      pre_sym <= {output_quadrature, saturate(rounded_in_phase)};
     end
   end
 
