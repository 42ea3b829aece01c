--- a/rtl/gpe_gate_unit.sv	2026-12-26 03:04:30.801164822 +0000
+++ c/rtl/gpe_gate_unit.sv	2026-12-26 03:23:13.590418675 +0000
@@ -144,6 +144,8 @@
   logic [23:0] staging_threshold [NUM_GATES];
   logic        staging_crossing [NUM_GATES];
   logic        staging_anchor [NUM_GATES];
+  logic        staging_first_peak [NUM_GATES];
+  logic [1:0]  staging_gap [NUM_GATES];
   logic        staging_bank;
   logic [7:0]  staging_count;
 
@@ -152,6 +154,8 @@
   logic [23:0] active_threshold [NUM_GATES];
   logic        active_crossing [NUM_GATES];
   logic        active_anchor [NUM_GATES];
+  logic        active_first_peak [NUM_GATES];
+  logic [1:0]  active_gap [NUM_GATES];
   logic        active_bank;
   logic [7:0]  active_count;
 
@@ -164,6 +168,7 @@
   logic [15:0] sample_index;
   logic [23:0] previous_env;
   logic        crossed;
+  logic        count_clk;
 
   assign sweep_start = env_valid & env_sos;
   assign sweep_end = sweep_running & (~env_valid | env_sos);
@@ -239,8 +244,12 @@
     if (gi == 0) begin : g_interface_mode
       assign staging_crossing[gi] = 1'b1;
       assign staging_anchor[gi] = 1'b0;
+      assign staging_first_peak[gi] = 1'b0;
+      assign staging_gap[gi] = 2'd0;
       assign active_crossing[gi] = 1'b1;
       assign active_anchor[gi] = 1'b0;
+      assign active_first_peak[gi] = 1'b0;
+      assign active_gap[gi] = 2'd0;
 
       // Take the sweep's bank and count with the first word
       always_ff @(posedge staging_clk or negedge rst_n) begin
@@ -253,21 +262,29 @@
         end
       end
     end else begin : g_measure_mode
-      logic crossing;
-      logic anchor;
+      logic       crossing;
+      logic       anchor;
+      logic       first_peak;
+      logic [1:0] gap;
 
       always_ff @(posedge staging_clk or negedge rst_n) begin
         if (!rst_n) begin
           crossing <= 1'b0;
           anchor <= 1'b0;
+          first_peak <= 1'b0;
+          gap <= 2'd0;
         end else begin
           crossing <= memory_read_data[56];
           anchor <= memory_read_data[57];
+          first_peak <= memory_read_data[58];
+          gap <= memory_read_data[60:59];
         end
       end
 
       assign staging_crossing[gi] = crossing;
       assign staging_anchor[gi] = anchor;
+      assign staging_first_peak[gi] = first_peak;
+      assign staging_gap[gi] = gap;
     end
 
     // Window bounds, relative to the crossing for an anchored gate
@@ -294,9 +311,13 @@
         if (!rst_n) begin
           active_crossing[gi] <= 1'b0;
           active_anchor[gi] <= 1'b0;
+          active_first_peak[gi] <= 1'b0;
+          active_gap[gi] <= 2'd0;
         end else begin
           active_crossing[gi] <= staging_crossing[gi];
           active_anchor[gi] <= staging_anchor[gi];
+          active_first_peak[gi] <= staging_first_peak[gi];
+          active_gap[gi] <= staging_gap[gi];
         end
       end
     end
@@ -365,14 +386,41 @@
       logic        seen;
       logic        seen_before;
       logic        larger;
+      logic        peak_step;
+      logic        run_ended;
+      logic        run_ended_before;
       logic [23:0] earlier;
       logic [23:0] later;
 
       assign crossing_mode = env_sos ? staging_crossing[gi] : active_crossing[gi];
       assign seen_before = seen & ~env_sos;
       assign larger = env > peak_amplitude[gi];
-      assign update[gi] = window_open[gi] & (crossing_mode ? (reached & ~hit_before) : (~seen_before | larger));
-      assign result_valid[gi] = active_crossing[gi] ? hit[gi] : seen;
+      assign run_ended_before = run_ended & ~env_sos;
+      assign peak_step = (~seen_before | larger) & ~run_ended_before;
+      assign update[gi] = window_open[gi] & (crossing_mode ? (reached & ~hit_before) : peak_step);
+      assign result_valid[gi] = (active_crossing[gi] | active_first_peak[gi]) ? hit[gi] : seen;
+
+      // First-peak run
+      // The run starts where hit is set. It ends after 1, 16, 32 or 64 low window samples in a row, and only
+      // in first-peak mode, so the flag stays low in every other mode.
+      logic       first_peak_mode;
+      logic       low_in_run;
+      logic [5:0] below_count;
+      logic [5:0] gap_last;
+
+      assign first_peak_mode = active_first_peak[gi] & ~active_crossing[gi];
+      assign low_in_run = window_open[gi] & hit_before & ~reached;
+      assign gap_last = {active_gap[gi] == 2'd3, active_gap[gi][1], {4{active_gap[gi] != 2'd0}}};
+
+      always_ff @(posedge count_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          below_count <= '0;
+          run_ended <= 1'b0;
+        end else begin
+          below_count <= low_in_run ? below_count + 6'd1 : 6'd0;
+          run_ended <= run_ended_before | (first_peak_mode & low_in_run & (below_count == gap_last));
+        end
+      end
 
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -445,8 +493,6 @@
   end
 
   // Sample and anchor counters
-  logic count_clk;
-
   gpe_clock_gate u_count_gate (
     .clk       (clk),
     .rst_n     (rst_n),
