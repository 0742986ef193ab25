diff --git a/rtl/swa.sv b/rtl/swa.sv
index 1503e88..c025008 100644
--- a/rtl/swa.sv
+++ b/rtl/swa.sv
@@ -143,6 +143,7 @@ module swa #(
 
   logic         saturation_event;
   logic         slot_realign_event;
+  logic         holdoff_event;
 
   logic [7:0]   seg_pending;
   logic [255:0] seg_target;
@@ -313,7 +314,8 @@ module swa #(
     .cordic_saturated  (cordic_saturated),
     .pipe_enable       (pipe_enable),
     .saturation_event  (saturation_event),
-    .slot_realign_event(slot_realign_event)
+    .slot_realign_event(slot_realign_event),
+    .holdoff_event     (holdoff_event)
   );
 
   // schedule and control
@@ -394,6 +396,7 @@ module swa #(
     .consumed_copy     (consumed_copy),
     .saturation_event  (saturation_event),
     .slot_realign_event(slot_realign_event),
+    .holdoff_event     (holdoff_event),
     .beam_enable       (beam_enable),
     .beam_restart      (beam_restart),
     .low_mark          (low_mark),
diff --git a/rtl/swa_output.sv b/rtl/swa_output.sv
index 64d155d..63f921f 100644
--- a/rtl/swa_output.sv
+++ b/rtl/swa_output.sv
@@ -13,7 +13,8 @@ module swa_output (
   input  logic        cordic_saturated,
   output logic        pipe_enable,
   output logic        saturation_event,
-  output logic        slot_realign_event
+  output logic        slot_realign_event,
+  output logic        holdoff_event
 );
 
   logic       holdoff_q;
@@ -31,6 +32,9 @@ module swa_output (
     slot_q <= chn_slot;
   end
 
+  // the hold-off as registered at the pin, for STATUS.HOLD_OFF
+  assign holdoff_event = holdoff_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       chn_valid <= 1'b0;
diff --git a/rtl/swa_regs.sv b/rtl/swa_regs.sv
index fad719e..e463187 100644
--- a/rtl/swa_regs.sv
+++ b/rtl/swa_regs.sv
@@ -34,13 +34,15 @@ module swa_regs (
   input  logic [127:0] consumed_copy,
   input  logic         saturation_event,
   input  logic         slot_realign_event,
+  input  logic         holdoff_event,
   output logic [7:0]   beam_enable,
   output logic [7:0]   beam_restart,
   output logic [8:0]   low_mark,
   output logic [8:0]   high_mark
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5357_4101;
+  // bits 7:0 are the layout's revision: 0x01 for versions 1.0 to 1.4, 0x02 for 1.4.1
+  localparam logic [31:0] IDENTIFIER = 32'h5357_4102;
 
   localparam logic [7:0] ID = 8'h00;
   localparam logic [7:0] ENABLE = 8'h01;
@@ -70,6 +72,8 @@ module swa_regs (
   logic [31:0] register_read;
 
   logic [2:0]  status;
+  logic        beam_flags;
+  logic        hold_off;
   logic [7:0]  overflow;
   logic [7:0]  underflow;
   logic [7:0]  near_empty;
@@ -171,7 +175,7 @@ module swa_regs (
         ID: register_read = IDENTIFIER;
         ENABLE: register_read = {24'd0, beam_enable};
         MARKS: register_read = {7'd0, high_mark, 7'd0, low_mark};
-        STATUS: register_read = {29'd0, status};
+        STATUS: register_read = {27'd0, hold_off, beam_flags, status};
         OVERFLOW: register_read = {24'd0, overflow};
         UNDERFLOW: register_read = {24'd0, underflow};
         NEAR_EMPTY: register_read = {24'd0, near_empty};
@@ -228,6 +232,9 @@ module swa_regs (
     cleared = (offset == address) ? bits & ~write_mask : bits;
   endfunction
 
+  // STATUS.BEAM_FLAGS: any per-beam overflow or underflow bit is set
+  assign beam_flags = |{overflow, underflow};
+
   always_ff @(posedge clk) begin
     if (rst) begin
       status <= '0;
@@ -237,6 +244,7 @@ module swa_regs (
       near_full <= '0;
       start_short <= '0;
       discard <= '0;
+      hold_off <= 1'b0;
     end else begin
       status <= 3'(cleared({5'd0, status}, STATUS)) | {refill_late, slot_realign_event, saturation_event};
       overflow <= cleared(overflow, OVERFLOW) | overflow_event;
@@ -245,6 +253,7 @@ module swa_regs (
       near_full <= cleared(near_full, NEAR_FULL) | (event_near_full ? event_bit : 8'd0);
       start_short <= cleared(start_short, START_SHORT) | (event_start_short ? event_bit : 8'd0);
       discard <= cleared(discard, DISCARD) | discard_event;
+      hold_off <= ((offset == STATUS) ? hold_off & ~write_mask[4] : hold_off) | holdoff_event;
     end
   end
 
