--- a/model/oic_model.py
+++ b/model/oic_model.py
@@ -319,6 +319,7 @@
 LIMIT_EVENTS = 0x0003
 LIMIT_COUNT = 0x000A
 LIMIT_EVENTS_RESET = 0x80000000
+LIMIT_SATURATED = 0x40000000
 COUNT_MAX = 0xFFFF
 
 
@@ -341,11 +342,12 @@
     def reset(self):
         self.events = 0
         self.count = 0
+        self.saturated = 0
         self.hits = 0
 
     def read(self, address):
         if address == LIMIT_EVENTS:
-            return LIMIT_EVENTS_RESET | self.events
+            return LIMIT_EVENTS_RESET | (LIMIT_SATURATED if self.saturated else 0) | self.events
         if address == LIMIT_COUNT:
             return self.count
         return 0
@@ -366,7 +368,11 @@
         # a set wins over a clear at the same edge, and a loaded count loses that edge's increment
         if address == LIMIT_EVENTS:
             self.events &= ~data & 0xFF
+            if data & LIMIT_SATURATED:
+                self.saturated = 0
         self.events |= hits
+        if self.count == COUNT_MAX:
+            self.saturated = 1
         if address == LIMIT_COUNT:
             self.count = data & COUNT_MAX
         elif hits:
--- a/rtl/oic_limit_monitor.sv
+++ b/rtl/oic_limit_monitor.sv
@@ -11,17 +11,19 @@
   // access from the bridge
   input  logic                         register_write,
   input  logic [15:0]                  access_addr,
-  input  logic [15:0]                  access_wdata,
+  input  logic [31:0]                  access_wdata,
   output logic [31:0]                  read_data
 );
 
   localparam logic [15:0] EVENTS_ADDRESS = 16'h0003;
   localparam logic [15:0] COUNT_ADDRESS = 16'h000A;
   localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
+  localparam int SATURATED_BIT = 30;
 
   logic [LANES-1:0] lane_hit;
   logic [LANES-1:0] limit_events;
   logic [15:0]      limit_count;
+  logic             limit_saturated;
   logic             events_write;
   logic             count_write;
   logic             count_step;
@@ -45,6 +47,7 @@
     if (core_reset) begin
       limit_events <= '0;
       limit_count <= '0;
+      limit_saturated <= 1'b0;
     end else begin
       if (events_write) begin
         limit_events <= (limit_events & ~access_wdata[LANES-1:0]) | lane_hit;
@@ -52,10 +55,12 @@
         limit_events <= limit_events | lane_hit;
       end
       if (count_write) begin
-        limit_count <= access_wdata;
+        limit_count <= access_wdata[15:0];
       end else if (count_step) begin
         limit_count <= limit_count + 16'd1;
       end
+      // set while the count stands at its limit, so a clear holds only once a write has moved the count
+      limit_saturated <= (limit_saturated & ~(events_write & access_wdata[SATURATED_BIT])) | (limit_count == COUNT_LIMIT);
     end
   end
 
@@ -63,7 +68,7 @@
   always_comb begin
     case (access_addr)
       EVENTS_ADDRESS: begin
-        read_data = {1'b1, 23'b0, limit_events};
+        read_data = {1'b1, limit_saturated, 22'b0, limit_events};
       end
       COUNT_ADDRESS: begin
         read_data = {16'b0, limit_count};
--- a/rtl/oic_top.sv
+++ b/rtl/oic_top.sv
@@ -711,7 +711,7 @@
     .dac_corr       (dac_corr),
     .register_write (register_write),
     .access_addr    (access_addr),
-    .access_wdata   (access_wdata[15:0]),
+    .access_wdata   (access_wdata),
     .read_data      (monitor_rdata)
   );
 
--- a/tb/oic_tb.sv
+++ b/tb/oic_tb.sv
@@ -2488,7 +2488,7 @@
   endtask
 
   task automatic expect_limits(bit [31:0] events, bit [31:0] count, string what);
-    if (limit_now(ADDRESS_LIMIT_EVENTS) !== events || limit_now(ADDRESS_LIMIT_COUNT) !== count) begin
+    if ((limit_now(ADDRESS_LIMIT_EVENTS) & ~LIMIT_SATURATED) !== events || limit_now(ADDRESS_LIMIT_COUNT) !== count) begin
       fail($sformatf("stimulus %s: the model holds LIMIT_EVENTS %h and LIMIT_COUNT %h, meant %h and %h", what,
                      limit_now(ADDRESS_LIMIT_EVENTS), limit_now(ADDRESS_LIMIT_COUNT), events, count));
     end
@@ -2564,7 +2564,7 @@
         counts[lane] = ends[e];
         limit_burst(counts, random_range(1, 4));
         read_limits();
-        if (limit_now(ADDRESS_LIMIT_EVENTS) !== (LIMIT_EVENTS_RESET | (32'h1 << lane))) begin
+        if ((limit_now(ADDRESS_LIMIT_EVENTS) & ~LIMIT_SATURATED) !== (LIMIT_EVENTS_RESET | (32'h1 << lane))) begin
           fail($sformatf("stimulus: lane %0d alone at on-count %0d left LIMIT_EVENTS %h in the model", lane, ends[e],
                          limit_now(ADDRESS_LIMIT_EVENTS)));
         end
@@ -2651,6 +2651,33 @@
     wait_cycles(32);
     if (limit_candidates[0].saturated_blocks == 0) fail("stimulus: no limit block found LIMIT_COUNT saturated");
 
+    // bit 30 is set while the count stands at its limit and stays set until a one is written to it
+    limit_section = "saturation flag";
+    counts = '{default: COUNT_HIGH_SATURATED};
+    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_fffe);
+    reg_write(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED);
+    expect_read(ADDRESS_LIMIT_EVENTS, 0, "LIMIT_EVENTS[30] one below the limit", LIMIT_SATURATED);
+    limit_burst(counts, 1);
+    expect_read(ADDRESS_LIMIT_COUNT, 32'h0000_ffff, "LIMIT_COUNT after 1 limit block from fffe");
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED, "LIMIT_EVENTS[30] at the limit", LIMIT_SATURATED);
+    reg_write(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED, "LIMIT_EVENTS[30] cleared while the count stands at the limit",
+                LIMIT_SATURATED);
+    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_0000);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED, "LIMIT_EVENTS[30] after a count write below the limit",
+                LIMIT_SATURATED);
+    reg_write(ADDRESS_LIMIT_EVENTS, ~LIMIT_SATURATED);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET | LIMIT_SATURATED, "LIMIT_EVENTS after writing zero to bit 30");
+    reg_write(ADDRESS_LIMIT_EVENTS, LIMIT_SATURATED);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS after clearing bit 30");
+    wait_cycles(40);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS 40 cycles after clearing bit 30");
+    reg_write(ADDRESS_LIMIT_COUNT, 32'h0000_ffff);
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET | LIMIT_SATURATED, "LIMIT_EVENTS after loading the limit");
+    core_reset();
+    expect_read(ADDRESS_LIMIT_EVENTS, LIMIT_EVENTS_RESET, "LIMIT_EVENTS after a core reset at the limit");
+    expect_read(ADDRESS_LIMIT_COUNT, 0, "LIMIT_COUNT after a core reset at the limit");
+
     // writes to the read-only and reserved bits
     limit_section = "read-only and reserved bits";
     counts = '{COUNT_HIGH_SATURATED, COUNT_LOW_EXACT, COUNT_HIGH_EXACT, COUNT_LOW_SATURATED,
--- a/tb/oic_tb_model.sv
+++ b/tb/oic_tb_model.sv
@@ -506,6 +506,7 @@
   localparam int LIMIT_EVENTS_ADDRESS = 'h0003;
   localparam int LIMIT_COUNT_ADDRESS = 'h000a;
   localparam bit [31:0] LIMIT_EVENTS_RESET = 32'h8000_0000;
+  localparam bit [31:0] LIMIT_SATURATED = 32'h4000_0000;
   localparam int LIMIT_HISTORY = 512;
 
   // lanes of one sent block at 0x00 or 0xFF, and lanes whose valid or correction is unknown
@@ -517,6 +518,8 @@
   // both registers as a read finds them in one cycle
   typedef struct packed {
     bit in_reset;
+    bit saturated_unknown;
+    bit saturated;
     bit count_unknown;
     bit [15:0] count;
     bit [7:0] events_unknown;
@@ -540,12 +543,12 @@
   endfunction
 
   function automatic bit [31:0] limit_value(limit_state state, int address);
-    if (address == LIMIT_EVENTS_ADDRESS) return LIMIT_EVENTS_RESET | 32'(state.events);
+    if (address == LIMIT_EVENTS_ADDRESS) return LIMIT_EVENTS_RESET | (state.saturated ? LIMIT_SATURATED : 0) | 32'(state.events);
     return 32'(state.count);
   endfunction
 
   function automatic bit [31:0] limit_known(limit_state state, int address);
-    if (address == LIMIT_EVENTS_ADDRESS) return ~32'(state.events_unknown);
+    if (address == LIMIT_EVENTS_ADDRESS) return ~(32'(state.events_unknown) | (state.saturated_unknown ? LIMIT_SATURATED : 0));
     return state.count_unknown ? 32'hffff_0000 : 32'hffff_ffff;
   endfunction
 
@@ -600,6 +603,17 @@
         next.events |= sent.lanes;
         next.events_unknown = (next.events_unknown | sent.unknown) & ~next.events;
 
+        // the saturation flag is set by the count as it stands before this edge
+        next.saturated = now.saturated;
+        next.saturated_unknown = now.saturated_unknown;
+        if (performed && write_address == LIMIT_EVENTS_ADDRESS && (write_data & LIMIT_SATURATED) != 0) begin
+          next.saturated = 0;
+          next.saturated_unknown = 0;
+        end
+        if (now.count_unknown) next.saturated_unknown = 1;
+        else if (now.count == 16'hffff) next.saturated = 1;
+        if (next.saturated) next.saturated_unknown = 0;
+
         next.count = now.count;
         next.count_unknown = now.count_unknown;
         if (performed && write_address == LIMIT_COUNT_ADDRESS) begin
