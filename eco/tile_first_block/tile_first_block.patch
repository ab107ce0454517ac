--- a/rtl/oic_code_delay.sv
+++ b/rtl/oic_code_delay.sv
@@ -23,6 +23,7 @@
   logic [1:0][17:0] tap_data;
   logic address_live;
   logic output_live;
+  logic output_was_live;
 
   oic_circular_delay #(
     .WIDTH (18),
@@ -48,6 +49,13 @@
   assign address_live = fill >= 5'(ADDRESS_LATENCY + 1);
   assign output_live = fill >= 5'(OUTPUT_LATENCY + 1);
 
+  // The output valid qualifies one cycle after the live bit, so the first block after a
+  // reset is sent with its valid low. The fill count stops at the live threshold, so the
+  // later one comes from a register.
+  always_ff @(posedge clk_core) begin
+    output_was_live <= output_live;
+  end
+
   // coefficient request, edge 18
   always_ff @(posedge clk_core) begin
     lane_coef_addr <= tap_data[0][15:10];
@@ -73,7 +81,7 @@
     if (reset) begin
       lane_out_valid <= 1'b0;
     end else begin
-      lane_out_valid <= tap_data[1][16] & output_live;
+      lane_out_valid <= tap_data[1][16] & output_live & output_was_live;
     end
   end
 
--- a/model/oic_model.py
+++ b/model/oic_model.py
@@ -305,11 +305,17 @@
     def reset(self):
         self.core.reset()
         self.pipeline = deque([(0, None, None)] * LATENCY)
+        self.first_block = True
 
     def clock(self, smp_valid, smp_code, obs_valid=0, obs_data=0):
         """Capture the inputs; return (dac_valid, dac_code, dac_corr) as driven after this edge."""
         valid, codes, corrections = self.core.block(
             smp_valid, split(smp_code, 16), obs_valid, split(obs_data, 12))
+
+        # the first block after a reset is processed but sent with its valid low
+        if self.first_block:
+            valid = False
+            self.first_block = False
         self.pipeline.append((int(valid), join(codes, 16), join(corrections, 8)))
         return self.pipeline.popleft()
 
--- a/tb/oic_tb.sv
+++ b/tb/oic_tb.sv
@@ -201,6 +201,7 @@
   int watch_count;
   bit [63:0] watch_words[4];
   int watch_discriminating;
+  int first_blocks_held;
 
   // register master
   int access_posted;
@@ -392,6 +393,7 @@
     corrections_high = 0;
     watch_count = -1;
     watch_discriminating = 0;
+    first_blocks_held = 0;
     access_posted = 0;
     access_completed = 0;
     access_state = 0;
@@ -541,6 +543,7 @@
         fail($sformatf("dac_valid high %0d cycles after core reset for block %0d, which no valid sample entered",
                        cycle - core_rise_edge, block));
       end
+      if (block >= core_rise_edge) check_first_blocks(block);
     end
     if (cycle < judge_from || block < 0) return;
 
@@ -609,6 +612,46 @@
     observe_outputs(cycle, block);
   endtask
 
+  // Each candidate's first block after the core reset is sent with dac_valid low and its own
+  // code. Valid and code are judged from that block on, ahead of the corrections, so a candidate
+  // with the wrong first block is dropped here. The code tells a first block held back from one
+  // that the reset dropped, which is sent with the held sample.
+  task automatic check_first_blocks(int block);
+    bit alive[$];
+    int survivors;
+    block_result expected;
+    survivors = 0;
+    foreach (candidates[k]) begin
+      block_result result;
+      bit match;
+      result = candidates[k].ring[block % RING];
+      match = !result.judged || dac_valid === result.valid;
+      for (int i = 0; i < 8; i++) begin
+        if (result.judged && dac_code[16 * i +: 16] !== 16'(result.code[i])) match = 0;
+      end
+      alive.push_back(match);
+      if (match) survivors++;
+    end
+    if (survivors == 0) begin
+      expected = candidates[0].ring[block % RING];
+      fail($sformatf("block %0d, %0d cycles after core reset: dac_valid %b, lane 0 dac_code %h, expected %0d and %h",
+                     block, block - core_rise_edge, dac_valid, dac_code[15:0], expected.valid, 16'(expected.code[0])));
+      return;
+    end
+    for (int k = candidates.size() - 1; k >= 0; k--) begin
+      if (!alive[k]) candidates.delete(k);
+    end
+  endtask
+
+  // resets whose first block, as the candidates left agree, carried a valid sample
+  task automatic count_first_block();
+    int first;
+    if (candidates.size() == 0 || candidates[0].in_reset || candidates[0].exit_block < core_rise_edge) return;
+    first = candidates[0].exit_block;
+    foreach (candidates[k]) if (candidates[k].exit_block != first) return;
+    if (history_valid[first % HISTORY]) first_blocks_held++;
+  endtask
+
   // figures, watched word and plant residuals from the first candidate
   task automatic observe_outputs(int cycle, int block);
     block_result result;
@@ -662,6 +705,7 @@
       end
     end else if (core_reset_request > 0) begin
       datapath kept;
+      count_first_block();
       rst_core_n = 0;
       core_fall_edge = cycle + 1;
       core_rise_edge = cycle + 1 + core_reset_request;
@@ -2312,6 +2356,9 @@
     traffic(TRAFFIC_IDLE, 0, 0, 1, 0, 63);
     wait_cycles(40);
     check_limit_registers();
+    count_first_block();
+    $display("core resets whose first block held back a valid sample: %0d", first_blocks_held);
+    if (first_blocks_held == 0) fail("stimulus: no core reset had a valid sample as its first block");
     $display("FIGURE cycles %0d", core_cycle);
   endtask
 
--- a/tb/oic_tb_model.sv
+++ b/tb/oic_tb_model.sv
@@ -214,7 +214,9 @@
 
       // held sample and changes
       result.judged = 1;
-      result.valid = valid;
+
+      // the first block after a reset is sent with its valid low
+      result.valid = valid && block_edge != exit_block;
       for (int i = 0; i < 8; i++) begin
         result.code[i] = valid ? int'(codes[16 * i +: 16]) : held_code;
       end
