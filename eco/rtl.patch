--- a/rtl/mic_ahb_config.sv
+++ b/rtl/mic_ahb_config.sv
@@ -4,6 +4,9 @@
 // place, and quadrant accesses go out on the cfg_ ports. Every access, whatever its
 // target, takes its read word CFG_READ_CYCLES + 1 cycles after it starts, when a quadrant's
 // answer is valid, and flips acknowledge_toggle one cycle later.
+// A cycle counter and the conflict time stamp also live here. The quadrants' conflict bits are
+// registered once on arrival, and the stamp, the first-conflict word and the CONFLICT read word
+// all take that copy.
 module mic_ahb_config
   import mic_pkg::*;
 (
@@ -42,8 +45,19 @@
   localparam logic [WORD_W-1:0] WORD_ID = WORD_W'(12'h000 >> 2);
   localparam logic [WORD_W-1:0] WORD_BANKMAP = WORD_W'(12'h010 >> 2);
   localparam logic [WORD_W-1:0] WORD_CONFLICT = WORD_W'(12'h030 >> 2);
+  localparam logic [WORD_W-1:0] WORD_CONFLICTCYCLE = WORD_W'(12'h034 >> 2);
+  localparam logic [WORD_W-1:0] WORD_CONFLICTFIRST = WORD_W'(12'h038 >> 2);
+  localparam logic [WORD_W-1:0] WORD_CYCLE = WORD_W'(12'h03C >> 2);
   localparam logic [DATA_W-1:0] ID_VALUE = {24'h4D4943, 8'(STREAMS_PER_SLOT)};
 
+  // A fire sampled at edge e sets its bank's bit at e+5 and reaches conflict_seen at e+6, so the
+  // stamp, taken one edge later, is the count of the fire cycle plus this offset. stamp_count runs
+  // this far behind cycle_count, so that the stamp needs no subtractor.
+  localparam logic [DATA_W-1:0] STAMP_OFFSET = DATA_W'(7);
+
+  // The arrival register shows a clearing write's result while the response wait is at this value
+  localparam logic [WAIT_W-1:0] ARM_WAIT = WAIT_W'(2);
+
   logic                      request_sync;
   logic                      request_seen;
   logic                      start;
@@ -57,6 +71,9 @@
   logic                      hit_id;
   logic [BANK_W-1:0]         hit_map;
   logic                      hit_conflict;
+  logic                      hit_stamp_cycle;
+  logic                      hit_stamp_first;
+  logic                      hit_cycle;
   logic [NUM_QUADS-1:0]      hit_quad;
   logic                      broadcast;
   logic [CFG_ADDR_W-1:0]     local_addr;
@@ -66,6 +83,17 @@
   logic [NUM_QUADS-1:0]      read_quad;
   logic [DATA_W-1:0]         read_value;
 
+  logic [DATA_W-1:0]         cycle_count;
+  logic [3:1]                cycle_carry;
+  logic [DATA_W-1:0]         stamp_count;
+  logic [3:1]                stamp_carry;
+  logic [NUM_BANKS-1:0]      conflict_seen;
+  logic                      stamp_armed;
+  logic                      stamp_capture;
+  logic                      stamp_arm;
+  logic [DATA_W-1:0]         stamp_cycle;
+  logic [NUM_BANKS-1:0]      stamp_first;
+
   // Request synchronizer
   mic_sync #(
     .WIDTH (1),
@@ -121,6 +149,9 @@
   // Address decode
   assign hit_id = access_word == WORD_ID;
   assign hit_conflict = access_word == WORD_CONFLICT;
+  assign hit_stamp_cycle = access_word == WORD_CONFLICTCYCLE;
+  assign hit_stamp_first = access_word == WORD_CONFLICTFIRST;
+  assign hit_cycle = access_word == WORD_CYCLE;
 
   always_comb begin
     for (int row = 0; row < BANK_W; row++) begin
@@ -180,10 +211,67 @@
     end
   end
 
+  // Byte k of a counter steps when every byte below it wraps. carry[k] is registered one cycle
+  // ahead of that, so that no carry runs through the whole word in one cycle.
+  function automatic logic [DATA_W-1:0] count_step(logic [DATA_W-1:0] count, logic [3:1] carry);
+    count_step[7:0] = count[7:0] + 8'd1;
+    for (int byte_index = 1; byte_index < 4; byte_index++) begin
+      count_step[8*byte_index +: 8] = count[8*byte_index +: 8] + 8'(carry[byte_index]);
+    end
+  endfunction
+
+  function automatic logic [3:1] carry_step(logic [DATA_W-1:0] count);
+    carry_step[1] = count[7:0] == 8'hFE;
+    carry_step[2] = count[15:0] == 16'hFFFE;
+    carry_step[3] = count[23:0] == 24'hFFFFFE;
+  endfunction
+
+  // Cycle counters and conflict arrival
+  always_ff @(posedge array_clk) begin
+    if (!array_reset_n) begin
+      cycle_count <= '0;
+      cycle_carry <= '0;
+      stamp_count <= -STAMP_OFFSET;
+      stamp_carry <= '0;
+      conflict_seen <= '0;
+    end else begin
+      cycle_count <= count_step(cycle_count, cycle_carry);
+      cycle_carry <= carry_step(cycle_count);
+      stamp_count <= count_step(stamp_count, stamp_carry);
+      stamp_carry <= carry_step(stamp_count);
+      conflict_seen <= cfg_conflict;
+    end
+  end
+
+  // Conflict time stamp. While armed every bit was clear when it armed, so any set bit is a
+  // new conflict. A write to CONFLICT arms it only if no bit is left set once the write has
+  // reached the banks, and arming clears the stamp and the first-conflict word.
+  assign stamp_capture = stamp_armed & (|conflict_seen);
+  assign stamp_arm = (wait_count == ARM_WAIT) & access_write & hit_conflict & ~(|conflict_seen);
+
+  always_ff @(posedge array_clk) begin
+    if (!array_reset_n) begin
+      stamp_armed <= 1'b1;
+      stamp_cycle <= '0;
+      stamp_first <= '0;
+    end else if (stamp_capture) begin
+      stamp_armed <= 1'b0;
+      stamp_cycle <= stamp_count;
+      stamp_first <= conflict_seen;
+    end else if (stamp_arm) begin
+      stamp_armed <= 1'b1;
+      stamp_cycle <= '0;
+      stamp_first <= '0;
+    end
+  end
+
   // Spine read word, taken as the access starts
   always_comb begin
     spine_value = {DATA_W{hit_id}} & ID_VALUE;
-    spine_value = spine_value | ({DATA_W{hit_conflict}} & cfg_conflict);
+    spine_value = spine_value | ({DATA_W{hit_conflict}} & conflict_seen);
+    spine_value = spine_value | ({DATA_W{hit_stamp_cycle}} & stamp_cycle);
+    spine_value = spine_value | ({DATA_W{hit_stamp_first}} & stamp_first);
+    spine_value = spine_value | ({DATA_W{hit_cycle}} & cycle_count);
     for (int row = 0; row < BANK_W; row++) begin
       spine_value = spine_value | ({DATA_W{hit_map[row]}} & DATA_W'(bank_map[row*ROW_W +: ROW_W]));
     end
