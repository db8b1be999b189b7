--- a/sim/assert/tq_ahb_clear_assert.sv
+++ b/sim/assert/tq_ahb_clear_assert.sv
@@ -0,0 +1,134 @@
+// ERROR clear assertions
+
+module tq_ahb_clear_core_assert (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       take_clear,
+  input logic [8:0] clear_data,
+  input logic [8:0] clear_error,
+  input logic       window_clamp,
+  input logic       window_error
+);
+
+  logic       armed = 1'b0;
+  logic       was_take = 1'b0;
+  logic [8:0] taken = 9'd0;
+  logic       was_clamp = 1'b0;
+  logic       was_clear = 1'b0;
+
+  // Arm on the first edge in reset, because the state is random until then
+  always @(posedge clk) begin
+    if (!rst_n)
+      armed <= 1'b1;
+  end
+
+  // The mask is held for exactly the cycle after the take
+  always @(posedge clk) begin
+    was_take <= rst_n && take_clear;
+    taken <= clear_data;
+    if (armed && rst_n && clear_error != (was_take ? taken : 9'd0))
+      $error("ASSERT FAIL: clear mask %03h after a take of %03h", clear_error, was_take ? taken : 9'd0);
+  end
+
+  // The window error is set by a clamp at the clear's own edge
+  always @(posedge clk) begin
+    was_clamp <= rst_n && window_clamp;
+    was_clear <= rst_n && clear_error[8];
+    if (armed && rst_n && was_clamp && !window_error)
+      $error("ASSERT FAIL: window clamp lost against a clear");
+    if (armed && rst_n && was_clear && !was_clamp && window_error)
+      $error("ASSERT FAIL: window error kept through its clear");
+  end
+
+endmodule
+
+module tq_ahb_clear_counter_assert (
+  input logic clk,
+  input logic rst_n,
+  input logic ev_late,
+  input logic clear_late,
+  input logic late_error
+);
+
+  logic armed = 1'b0;
+  logic was_late = 1'b0;
+  logic was_clear = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      armed <= 1'b1;
+  end
+
+  // The late error is set by an event at the clear's own edge
+  always @(posedge clk) begin
+    was_late <= rst_n && ev_late;
+    was_clear <= rst_n && clear_late;
+    if (armed && rst_n && was_late && !late_error)
+      $error("ASSERT FAIL: late event lost against a clear");
+    if (armed && rst_n && was_clear && !was_late && late_error)
+      $error("ASSERT FAIL: late error kept through its clear");
+  end
+
+endmodule
+
+module tq_ahb_clear_fabric_assert (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       clear_req,
+  input logic [8:0] clear_data,
+  input logic       core_down,
+  input logic       clear_busy
+);
+
+  logic       armed = 1'b0;
+  logic       was_req = 1'b0;
+  logic       was_down = 1'b0;
+  logic [8:0] held = 9'd0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      armed <= 1'b1;
+  end
+
+  // The held mask stays while the request is up, and the request falls at
+  // the first edge at which the core is seen in reset
+  always @(posedge clk) begin
+    was_req <= clear_req;
+    was_down <= core_down;
+    held <= clear_data;
+    if (armed && was_req && clear_req && clear_data != held)
+      $error("ASSERT FAIL: clear mask changed from %03h to %03h under its request", held, clear_data);
+    if (armed && was_down && clear_req)
+      $error("ASSERT FAIL: clear request up while the core is seen in reset");
+    if (armed && clear_req && !clear_busy)
+      $error("ASSERT FAIL: clear request up while the clear reads as not in flight");
+  end
+
+endmodule
+
+bind tq_ahb_core tq_ahb_clear_core_assert u_clear_assert (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .take_clear   (take_clear),
+  .clear_data   (clear_data),
+  .clear_error  (clear_error),
+  .window_clamp (window_clamp),
+  .window_error (window_error)
+);
+
+bind tq_ahb_counters tq_ahb_clear_counter_assert u_clear_assert (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .ev_late    (ev_late),
+  .clear_late (clear_late),
+  .late_error (late_error)
+);
+
+bind tq_ahb tq_ahb_clear_fabric_assert u_clear_assert (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .clear_req  (clear_req),
+  .clear_data (clear_data),
+  .core_down  (core_down),
+  .clear_busy (clear_busy)
+);
--- a/sim/assert/tq_sorter_span_assert.sv
+++ b/sim/assert/tq_sorter_span_assert.sv
@@ -0,0 +1,71 @@
+// Sorter span assertion
+
+module tq_sorter_span_assert
+  import tq_pkg::*;
+#(
+  parameter int DEPTH = SORTER_DEPTH
+) (
+  input logic                          clk,
+  input logic                          rst_n,
+  input logic [DEADLINE_W-1:0]         now,
+  input logic [DEPTH-1:0]              resident_valid,
+  input logic [DEPTH-1:0][ENTRY_W-1:0] resident_entry,
+  input logic [DEPTH-1:0]              travel_valid,
+  input logic [DEPTH-1:0][ENTRY_W-1:0] travel_entry
+);
+
+  localparam int SPAN = 1 << (DEADLINE_W - 1);
+
+  logic armed = 1'b0;
+
+  // Place a deadline on a line through the time base, up to 2^19 ticks either side
+  function automatic int offset(logic [DEADLINE_W-1:0] deadline);
+    logic [DEADLINE_W-1:0] lead;
+    lead = deadline - now;
+    return lead[DEADLINE_W-1] ? int'(lead) - 2 * SPAN : int'(lead);
+  endfunction
+
+  function automatic int apart(logic [ENTRY_W-1:0] a, logic [ENTRY_W-1:0] b);
+    int distance;
+    distance = offset(a[DEADLINE_W-1:0]) - offset(b[DEADLINE_W-1:0]);
+    return (distance < 0) ? -distance : distance;
+  endfunction
+
+  // Arm on the first edge in reset, because the state is random until then
+  always @(posedge clk) begin
+    if (!rst_n)
+      armed <= 1'b1;
+  end
+
+  // The wrapping compare orders two deadlines only while they lie less than 2^19 ticks apart. Check each cell's
+  // pair, and every resident and travelling entry against the head, measured along the time base.
+  always @(posedge clk) begin
+    if (armed && rst_n) begin
+      for (int i = 0; i < DEPTH; i++) begin
+        if (resident_valid[i] && travel_valid[i] && apart(resident_entry[i], travel_entry[i]) >= SPAN)
+          $error("ASSERT FAIL: cell %0d compares deadlines %05h and %05h, %0d ticks apart at time %05h", i,
+                 resident_entry[i][DEADLINE_W-1:0], travel_entry[i][DEADLINE_W-1:0],
+                 apart(resident_entry[i], travel_entry[i]), now);
+        if (resident_valid[0] && resident_valid[i] && apart(resident_entry[i], resident_entry[0]) >= SPAN)
+          $error("ASSERT FAIL: resident %0d at %05h lies %0d ticks from the head at %05h, time %05h", i,
+                 resident_entry[i][DEADLINE_W-1:0], apart(resident_entry[i], resident_entry[0]),
+                 resident_entry[0][DEADLINE_W-1:0], now);
+        if (resident_valid[0] && travel_valid[i] && apart(travel_entry[i], resident_entry[0]) >= SPAN)
+          $error("ASSERT FAIL: entry travelling into cell %0d at %05h lies %0d ticks from the head at %05h, time %05h",
+                 i, travel_entry[i][DEADLINE_W-1:0], apart(travel_entry[i], resident_entry[0]),
+                 resident_entry[0][DEADLINE_W-1:0], now);
+      end
+    end
+  end
+
+endmodule
+
+bind tq_shard tq_sorter_span_assert #(.DEPTH(DEPTH)) u_span_assert (
+  .clk            (clk_phase[0]),
+  .rst_n          (reset_n),
+  .now            (now_q),
+  .resident_valid (u_sorter.resident_valid),
+  .resident_entry (u_sorter.resident_entry),
+  .travel_valid   (u_sorter.travel_valid),
+  .travel_entry   (u_sorter.travel_entry)
+);
