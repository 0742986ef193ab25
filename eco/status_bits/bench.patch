--- a/tb/swa_tb_pkg.sv
+++ b/tb/swa_tb_pkg.sv
@@ -20,12 +20,14 @@
   localparam int unsigned REG_UNDERFLOW_COUNT = 'h118;
   localparam int unsigned REG_SEGMENT_INDEX = 'h120;
 
-  localparam logic [31:0] ID_VALUE = 32'h5357_4101;
+  localparam logic [31:0] ID_VALUE = 32'h5357_4102;
   localparam logic [31:0] MARKS_RESET = 32'h01F0_0010;
 
   localparam int unsigned STATUS_SATURATION = 0;
   localparam int unsigned STATUS_SLOT_REALIGN = 1;
   localparam int unsigned STATUS_REFILL_LATE = 2;
+  localparam int unsigned STATUS_BEAM_FLAGS = 3;
+  localparam int unsigned STATUS_HOLD_OFF = 4;
 
   // block figures
   localparam int unsigned NODE_ID = 1;
@@ -34,6 +36,9 @@
   localparam int unsigned STROBE_SPACING = 48;
   localparam int unsigned FIFO_WORDS = 8;
 
+  // cycles of clk_smp from a request's opening to its register access, at most (3 to cross and 6 to access)
+  localparam int unsigned ACCESS_LATEST = 9;
+
   // edges through which a port still works after its reset falls at the pin
   localparam int unsigned RESET_PORT_CYCLES = 2;
   localparam int unsigned RESET_ING_EDGES = 2;
--- a/tb/swa_tb_board.sv
+++ b/tb/swa_tb_board.sv
@@ -146,6 +146,7 @@
     longint sticky_may[56];
     longint sticky_must[56];
     longint sticky_last[56];
+    longint holdoff_sure;
     int unsigned underflow_issued[8];
     int unsigned underflow_shown[8];
     bit underflow_count_known[8];
@@ -278,9 +279,11 @@
         sticky_must[i] = NEVER;
         sticky_last[i] = -1;
       end
+      holdoff_sure = -1000;
     endfunction
 
-    // sticky flags, STATUS bits 0 to 2 and then one register of eight beam bits each
+    // sticky flags, STATUS bits 0 to 4 and then one register of eight beam bits each. STATUS.BEAM_FLAGS has no
+    // entry of its own, because it reads the OVERFLOW and UNDERFLOW entries.
     function int unsigned sticky_index(int unsigned address, int unsigned bit_index);
       return (address - REG_STATUS) * 8 + bit_index;
     endfunction
@@ -304,6 +307,9 @@
         i = sticky_index(address, k);
         sticky_must[i] = NEVER;
         sticky_may[i] = (sticky_last[i] >= open_cycle - 4) ? open_cycle : NEVER;
+        // a hold-off after the write's latest access cycle sets the bit again
+        if (address == REG_STATUS && k == STATUS_HOLD_OFF && holdoff_sure >= open_cycle + longint'(ACCESS_LATEST))
+          sticky_must[i] = holdoff_sure + 2;
       end
     endfunction
 
@@ -536,12 +542,18 @@
           e.known = 0;
       end else if (address >= REG_STATUS && address <= REG_DISCARD) begin
         for (int k = 0; k < 8; k++) begin
-          if (address == REG_STATUS && k > 2)
+          if (address == REG_STATUS && (k == STATUS_BEAM_FLAGS || k > STATUS_HOLD_OFF))
             continue;
           i = sticky_index(address, k);
           e.must[k] = sticky_must[i] <= t;
           e.may[k] = sticky_may[i] <= t;
         end
+        if (address == REG_STATUS)
+          for (int k = 0; k < 16; k++) begin
+            i = sticky_index(k < 8 ? REG_OVERFLOW : REG_UNDERFLOW, k % 8);
+            e.must[STATUS_BEAM_FLAGS] |= sticky_must[i] <= t;
+            e.may[STATUS_BEAM_FLAGS] |= sticky_may[i] <= t;
+          end
       end else if (address == REG_BEAM_STATE) begin
         for (int b = 0; b < 8; b++) begin
           bit run;
@@ -633,6 +645,13 @@
                  slot_now.beam, slot_now.valid, slot_now.sample, realign_left);
       check_output(out_valid, out_beam, out_sample, grace);
 
+      // STATUS.HOLD_OFF, which the logic can miss in the first cycles after its reset
+      if (holdoff) begin
+        sticky_event(REG_STATUS, STATUS_HOLD_OFF, cycle + 2, cycle >= reset_release + 3 ? cycle + 2 : NEVER);
+        if (cycle >= reset_release + 3)
+          holdoff_sure = cycle;
+      end
+
       if (slot_request) begin
         if (!phase_known) begin
           if (align_cycle == NEVER) begin
--- a/tb/swa_tb.sv
+++ b/tb/swa_tb.sv
@@ -157,6 +157,23 @@
     return board.cycle + longint'($floor((time_ns - smp_edge_ns) / smp_period));
   endfunction
 
+  // nearest approach of a rising edge of clk_ring to one of clk_smp. The edges of clk_ring fall into four phases of
+  // clk_smp, which drift by about 5 ps in 200 ns.
+  function automatic real ring_clearance();
+    real phase;
+    real clearance;
+    clearance = smp_period;
+    for (int k = 0; k < 4; k++) begin
+      phase = ring_fall_ns + (real'(k) + 0.5) * ring_period - smp_edge_ns;
+      phase = phase - smp_period * $floor(phase / smp_period);
+      if (phase < clearance)
+        clearance = phase;
+      if (smp_period - phase < clearance)
+        clearance = smp_period - phase;
+    end
+    return clearance;
+  endfunction
+
   // shared state of the sequences
   logic [31:0] epoch_now;
   logic [31:0] epoch_past;
@@ -869,6 +886,84 @@
       chan.holdoff(at, length);
       chan.wait_until(at + length);
     end
+    holdoff_status();
+  endtask
+
+  // STATUS.HOLD_OFF set by a hold-off and cleared by its write or by rst_smp_n
+  task automatic holdoff_status();
+    int unsigned write_id;
+    int unsigned kept_id;
+    int unsigned clear_id;
+    int unsigned read_id;
+    longint write_open;
+    longint read_open;
+    real start_ns;
+    bit kept;
+    bit seen;
+    string kept_pattern;
+    string seen_pattern;
+    int unsigned waits;
+
+    ring.wait_idle();
+    chan.wait_cycles(20);
+    ring.write(REG_STATUS, 32'h10);
+    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after its clearing write");
+    chan.holdoff(board.cycle + 2, 1);
+    chan.wait_cycles(8);
+    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after a hold-off of one cycle");
+    ring.write(REG_STATUS, 32'hF);
+    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after a write of 1 to bits 3:0");
+    ring.write(REG_STATUS, 32'h10);
+    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after its clearing write");
+
+    // A clearing write and a read whose requests open at the same phase of clk_smp reach the register in the same
+    // cycle, so a hold-off of one cycle at the same offset from both openings must either reach the read or outlast
+    // the write, never both. The frames start only while no edge of clk_ring lies near one of clk_smp, because
+    // otherwise the drift between the two frames could move one crossing by a cycle.
+    kept_pattern = "";
+    seen_pattern = "";
+    for (int offset = -3; offset <= 8; offset++) begin
+      waits = 0;
+      while (ring_clearance() < 0.3 && waits < 200) begin
+        chan.wait_cycles(20);
+        waits++;
+      end
+      check(waits < 200, "bench: an edge of clk_ring stayed within 0.3 ns of one of clk_smp");
+      start_ns = ring_fall_ns + 4.0 * ring_period;
+      write_open = cycle_at(start_ns + 6.5 * ring_period);
+      read_open = cycle_at(start_ns + 50.5 * ring_period);
+      write_id = ring.post_access(0, REG_STATUS, 32'h10, 0, start_ns - 1.0);
+      kept_id = ring.post_access(1, REG_STATUS, 0, 0, start_ns + 16.0 * ring_period - 1.0);
+      clear_id = ring.post_access(0, REG_STATUS, 32'h10, 0, start_ns + 32.0 * ring_period - 1.0);
+      read_id = ring.post_access(1, REG_STATUS, 0, 0, start_ns + 48.0 * ring_period - 1.0);
+      chan.holdoff(write_open + offset, 1);
+      chan.holdoff(read_open + offset, 1);
+      ring.wait_frame(read_id);
+      check(ring.frames[write_id].open_cycle == write_open && ring.frames[read_id].open_cycle == read_open,
+            $sformatf("bench: HOLD_OFF frames opened in cycles %0d and %0d, planned %0d and %0d", ring.frames[write_id].open_cycle,
+                      ring.frames[read_id].open_cycle, write_open, read_open));
+      check(ring.frames[write_id].served && ring.frames[kept_id].served && ring.frames[clear_id].served
+            && ring.frames[read_id].served, "HOLD_OFF frames not served");
+      kept = ring.frames[kept_id].read_data[STATUS_HOLD_OFF];
+      seen = ring.frames[read_id].read_data[STATUS_HOLD_OFF];
+      check(kept != seen, $sformatf("cycle %0d: HOLD_OFF %s a hold-off %0d cycles after its clearing write opened, and %s one at the same offset from a read",
+                                    write_open, kept ? "kept" : "did not keep", offset, seen ? "showed" : "did not show"));
+      kept_pattern = {kept_pattern, kept ? "1" : "0"};
+      seen_pattern = {seen_pattern, seen ? "1" : "0"};
+    end
+    note($sformatf("HOLD_OFF at offsets -3 to 8: kept by the write %s, shown by the read %s", kept_pattern, seen_pattern));
+    check(kept_pattern != "000000000000" && kept_pattern != "111111111111",
+          "bench: the hold-off offsets did not reach both sides of the clearing write's access");
+
+    // kept by rst_ring_n, cleared by rst_smp_n
+    chan.holdoff(board.cycle + 2, 1);
+    chan.wait_cycles(8);
+    pulse_reset(0, 0, 1);
+    chan.wait_cycles(20);
+    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after rst_ring_n");
+    pulse_reset(1, 0, 0);
+    recover_smp();
+    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after rst_smp_n");
   endtask
 
   // strobes at every cycle offset around a stop, during hold-off and during realignment
@@ -1003,6 +1098,7 @@
     int unsigned ids[$];
     start_up();
     read_registers(1);
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     for (int a = REG_BEAM_STATE + 1; a < REG_FILL; a++)
       expect_register(a, 32'hFFFF_FFFF, 32'h0, "reserved address");
     expect_register(REG_SEGMENT_INDEX + 8, 32'hFFFF_FFFF, 32'h0, "reserved address");
@@ -1387,10 +1483,13 @@
     framer.feed(0, FEED_COUNT, 30);
     chan.wait_until(at + 250);
     framer.feed(0, FEED_TARGET, 40);
+    expect_register(REG_OVERFLOW, 32'hFF, 32'h00, "OVERFLOW before any overflow");
+    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS set by an underflow");
     chan.wait_cycles(1500);
     ring.write(REG_UNDERFLOW_COUNT, 32'h0);
     ring.write(REG_UNDERFLOW, 32'hFF);
     read_registers(1);
+    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS once UNDERFLOW is cleared");
 
     // marks
     ring.write(REG_MARKS, {7'd0, 9'd100, 7'd0, 9'd30});
@@ -1431,6 +1530,8 @@
     check(framer.stalled_cycles - value > 150, "ingress did not stall on a full buffer");
     expect_register(REG_FILL + 6, 32'hFFFF, BUFFER_SYMBOLS, "FILL of the full beam");
     expect_register(REG_OVERFLOW, 32'hFF, 32'h40, "OVERFLOW");
+    expect_register(REG_UNDERFLOW, 32'hFF, 32'h00, "UNDERFLOW before the overflow");
+    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS set by an overflow");
     expect_register(REG_NEAR_FULL, 32'h40, 32'h40, "NEAR_FULL of the full beam");
     strobe(epoch_now + 1, 2);
     chan.wait_cycles(200);
@@ -1443,6 +1544,9 @@
     strobe(epoch_now + 1, 5);
     chan.wait_cycles(1500);
     read_registers(1);
+    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS before OVERFLOW is cleared");
+    ring.write(REG_OVERFLOW, 32'hFF);
+    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS once OVERFLOW is cleared");
   endtask
 
   // passes that move by none or by two symbols next to the preroll, underflow at a start and in mid-run, and every
@@ -1538,13 +1642,20 @@
     expect_register(REG_STATUS, 32'h7, 32'h2, "SLOT_REALIGN after clearing the other bits");
     ring.write(REG_STATUS, 32'h2);
     expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS after clearing SLOT_REALIGN");
+    ring.write(REG_STATUS, 32'h8);
+    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS after a write of 1 to it");
     for (address = REG_OVERFLOW; address <= REG_DISCARD; address++) begin
       expect_register(address, 32'hFF, 32'hFF, "sticky bits before they are cleared");
       for (int k = 0; k < 8; k++) begin
         ring.write(address, 32'h1 << k);
         expect_register(address, 32'hFF, 32'hFF << (k + 1), $sformatf("sticky bits after clearing bit %0d", k));
+        if (address <= REG_UNDERFLOW)
+          expect_register(REG_STATUS, 32'h8, address == REG_UNDERFLOW && k == 7 ? 32'h0 : 32'h8,
+                          $sformatf("BEAM_FLAGS after clearing bit %0d of register %h", k, address));
       end
     end
+    ring.write(REG_STATUS, 32'h8);
+    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS after a write of 1 to it");
 
     // a beam enabled during a hold-off stays in restart until its pass through the apply stage, so words for it
     // are discarded until then
