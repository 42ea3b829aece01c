--- a/rtl/gpe_core_bridge.sv
+++ b/rtl/gpe_core_bridge.sv
@@ -28,6 +28,7 @@
   input  logic [NUM_LANES-1:0]      short_pulse,
   input  logic [NUM_LANES-1:0]      lost_pulse,
   input  logic [NUM_LANES-1:0]      clip_pulse,
+  input  logic                      input_full_pulse,
 
   output logic [NUM_LANES-1:0]      tcg_req,
   output logic                      tcg_write,
@@ -53,6 +54,7 @@
   localparam logic [4:0] ADDRESS_BANK_SWAP = 5'h02;
   localparam logic [4:0] ADDRESS_STATUS = 5'h03;
   localparam logic [4:0] ADDRESS_LOST_COUNT = 5'h04;
+  localparam logic [4:0] ADDRESS_INPUT_FULL = 5'h05;
   localparam logic [4:0] ADDRESS_TCG_SPACING = 5'h08;
   localparam logic [4:0] ADDRESS_SWEEP_COUNT = 5'h0C;
 
@@ -163,6 +165,7 @@
   logic                 write_bank_swap;
   logic                 write_status;
   logic                 write_lost_count;
+  logic                 write_input_full;
 
   assign register_address = exec_word[4:0];
   assign write_mask = exec_data[NUM_LANES-1:0];
@@ -170,6 +173,7 @@
   assign write_bank_swap = register_write & (register_address == ADDRESS_BANK_SWAP);
   assign write_status = register_write & (register_address == ADDRESS_STATUS);
   assign write_lost_count = register_write & (register_address == ADDRESS_LOST_COUNT);
+  assign write_input_full = register_write & (register_address == ADDRESS_INPUT_FULL);
 
   // Enable lanes
   always_ff @(posedge clk or negedge rst_n) begin
@@ -276,6 +280,18 @@
     end
   end
 
+  // Hold the full-scale input flag
+  // Like the clipping flags, it sits on the free-running clock.
+  logic input_full;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      input_full <= 1'b0;
+    end else begin
+      input_full <= input_full_pulse | (input_full & ~(write_input_full & exec_data[0]));
+    end
+  end
+
   // Count lost records
   logic [15:0] lost_count;
   logic [16:0] lost_sum;
@@ -328,6 +344,7 @@
         register_value[NUM_LANES+11:12] = status_clip;
       end
       ADDRESS_LOST_COUNT:  register_value = lost_count;
+      ADDRESS_INPUT_FULL:  register_value[0] = input_full;
       default: begin
         for (int lane = 0; lane < NUM_LANES; lane++) begin
           if (register_address == ADDRESS_TCG_SPACING + 5'(lane)) begin
--- a/rtl/gpe_lane.sv
+++ b/rtl/gpe_lane.sv
@@ -35,6 +35,7 @@
   output logic        orphan_pulse,
   output logic        short_pulse,
   output logic        clip_pulse,
+  output logic        input_full_pulse,
   output logic        lost_pulse,
 
   input  logic        tcg_req,
@@ -102,6 +103,13 @@
   // Only +32767 and -32768 have bit 15 unlike bit 14 and bits 14:0 all equal.
   assign clip_pulse = tcg_valid & (tcg[15] ^ tcg[14]) & ((&tcg[14:0]) | ~(|tcg[14:0]));
 
+  // Flag a full-scale input sample on lane 1 alone
+  // The IN stage holds 0 in a cycle without a sample, so no valid term is
+  // needed. Only lane 1 reports, because the change uses the spare flops of
+  // its band alone.
+  assign input_full_pulse = (LANE == 1) & (in_sample[15] ^ in_sample[14]) &
+                            ((&in_sample[14:0]) | ~(|in_sample[14:0]));
+
   gpe_lane_input u_input (
     .clk             (clk),
     .rst_n           (rst_n),
--- a/rtl/maitland_gpe.sv
+++ b/rtl/maitland_gpe.sv
@@ -159,6 +159,7 @@
   logic [NUM_LANES-1:0]    orphan_pulse;
   logic [NUM_LANES-1:0]    short_pulse;
   logic [NUM_LANES-1:0]    clip_pulse;
+  logic [NUM_LANES-1:0]    input_full_pulse;
   logic [NUM_LANES-1:0]    lost_pulse;
 
   logic [NUM_LANES-1:0]    tcg_req;
@@ -198,6 +199,7 @@
     .orphan_pulse   (orphan_pulse),
     .short_pulse    (short_pulse),
     .clip_pulse     (clip_pulse),
+    .input_full_pulse (|input_full_pulse),
     .lost_pulse     (lost_pulse),
     .tcg_req        (tcg_req),
     .tcg_write      (tcg_write),
@@ -249,6 +251,7 @@
       .orphan_pulse (orphan_pulse[i]),
       .short_pulse  (short_pulse[i]),
       .clip_pulse   (clip_pulse[i]),
+      .input_full_pulse (input_full_pulse[i]),
       .lost_pulse   (lost_pulse[i]),
       .tcg_req      (tcg_req[i]),
       .tcg_write    (tcg_write),
