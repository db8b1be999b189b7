--- a/rtl/tq_steer.sv
+++ b/rtl/tq_steer.sv
@@ -32,6 +32,8 @@
   logic [19:0] lead;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [19:0] clamped;
+  logic        lead_far;
+  logic        late_far;
   logic [34:0] head_checked;
   logic [34:0] spare_checked;
   logic        head_valid_next;
@@ -46,15 +48,25 @@
   assign fresh_deadline = head_fresh ? head_data[19:0] : spare_data[19:0];
   assign lead = fresh_deadline - time_now;
 
+  // The window (specification, section Entries and the deadline window):
+  // a lead of 2^17 or more becomes 2^17 - 1, and a lateness of more than
+  // 2^16 becomes 2^16, so that an entry that waits behind others on its way
+  // to the sorter still lies within the compare's span of every entry it
+  // meets there
+  assign lead_far = !lead[19] && (lead[18:17] != 2'b00);
+  assign late_far = lead[19] && (lead[18:16] != 3'b111);
+
   always_comb begin
-    case (lead[19:18])
-      2'b01:   clamped = time_now + 20'h3ffff;
-      2'b10:   clamped = {time_now[19:18] - 2'd1, time_now[17:0]};
-      default: clamped = fresh_deadline;
-    endcase
+    if (lead_far) begin
+      clamped = time_now + 20'h1ffff;
+    end else if (late_far) begin
+      clamped = {time_now[19:16] - 4'd1, time_now[15:0]};
+    end else begin
+      clamped = fresh_deadline;
+    end
   end
 
-  assign window_clamp = (head_fresh || spare_fresh) && (lead[19] != lead[18]);
+  assign window_clamp = (head_fresh || spare_fresh) && (lead_far || late_far);
   assign head_checked = {head_data[34:20], head_fresh ? clamped : head_data[19:0]};
   assign spare_checked = {spare_data[34:20], spare_fresh ? clamped : spare_data[19:0]};
 
