diff -ruN a/tb/gpe_tb_base.svh b/tb/gpe_tb_base.svh
--- a/tb/gpe_tb_base.svh	2026-12-26 03:10:04.186106351 +0000
+++ b/tb/gpe_tb_base.svh	2026-12-26 03:12:45.590875904 +0000
@@ -63,10 +63,15 @@
     if ($value$plusargs("period_ns=%f", value)) begin
       period_ns = value;
     end
-    // Allow for the memory march, which keeps the ring busy for about 29 ms
+    // Allow for the memory march, which keeps the ring busy for about 29 ms, and for each test of a list
     if ($value$plusargs("test=%s", name) && name == "memory_march") begin
       watchdog_us = 60000.0;
     end
+    for (int i = 0; i < name.len(); i++) begin
+      if (name.getc(i) == ",") begin
+        watchdog_us += 1200.0;
+      end
+    end
     if ($value$plusargs("watchdog_us=%f", value)) begin
       watchdog_us = value;
     end
diff -ruN a/tb/gpe_tb_pkg.sv b/tb/gpe_tb_pkg.sv
--- a/tb/gpe_tb_pkg.sv	2026-12-26 03:10:04.186166593 +0000
+++ b/tb/gpe_tb_pkg.sv	2026-12-26 03:17:57.290056647 +0000
@@ -12,6 +12,7 @@
 
   localparam int HILBERT_OFFSET [4] = '{1, 3, 5, 7};
   localparam int HILBERT_COEF [4] = '{20491, 5902, 2590, 1240};
+  localparam int GAP_SAMPLES [4] = '{1, 16, 32, 64};
 
   typedef struct packed {
     logic [1:0]  lane;
@@ -66,6 +67,27 @@
     return int'(total >> 8);
   endfunction
 
+  // Envelope of one sweep under a law of one gain and no slope, for placing windows and thresholds
+  function automatic void flat_envelope(input int samples [$], input int gain, output int env [$]);
+    int y [$];
+    longint sum;
+    int earlier;
+    int later;
+    env.delete();
+    foreach (samples[n]) begin
+      y.push_back(tcg_output(samples[n], gain));
+    end
+    foreach (y[n]) begin
+      sum = 0;
+      for (int k = 0; k < 4; k++) begin
+        earlier = n - HILBERT_OFFSET[k];
+        later = n + HILBERT_OFFSET[k];
+        sum += longint'(HILBERT_COEF[k]) * (longint'(earlier >= 0 ? y[earlier] : 0) - longint'(later < y.size() ? y[later] : 0));
+      end
+      env.push_back(envelope(y[n], quadrature(sum)));
+    end
+  endfunction
+
   // Floor of a quotient with a positive divisor
   function automatic longint floor_div(longint numerator, longint divisor);
     if (numerator >= 0) begin
@@ -110,6 +132,14 @@
       return word;
     endfunction
 
+    static function logic [63:0] first_peak(int start, int width, int threshold, int gap, bit anchor);
+      logic [63:0] word;
+      word = gate(start, width, threshold, 1'b0, anchor);
+      word[58] = 1'b1;
+      word[60:59] = gap[1:0];
+      return word;
+    endfunction
+
     static function string record(logic [63:0] word);
       record_t r;
       r = word;
@@ -119,11 +149,17 @@
     endfunction
   endclass
 
+  typedef class gpe_trace;
+
   // Number source seeded by the run
   class gpe_random;
     longint unsigned state;
 
     function new(int unsigned seed);
+      reseed(seed);
+    endfunction
+
+    function void reseed(int unsigned seed);
       state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
       for (int i = 0; i < 8; i++) begin
         void'(next());
@@ -180,6 +216,35 @@
       end
     endfunction
 
+    // Gate words with random mode bits 63:56, first-peak mode in most peak gates
+    function void mode_gates(int length, output logic [63:0] words [4]);
+      gates(length, words);
+      for (int g = 0; g < 4; g++) begin
+        words[g][56] = chance(25);
+        words[g][63:58] = {3'(next()), 2'(next()), chance(75)};
+      end
+    endfunction
+
+    // Echoes at carriers below and within the filter's pass band, whose envelopes ripple below it
+    function void carrier_echoes(output int samples [$], input int length, input int amplitude, input int echoes);
+      gpe_trace trace;
+      real carrier;
+      trace = new(length);
+      trace.add_noise(this, range(0, 200));
+      for (int e = 0; e < echoes; e++) begin
+        case (range(0, 4))
+          0: carrier = 2.25;
+          1: carrier = 3.75;
+          2: carrier = 5.0;
+          3: carrier = 7.2;
+          default: carrier = real'(range(72, 528)) / 10.0;
+        endcase
+        trace.add_echo(real'(range(0, length - 1)), real'(range(30, 400)) / 10.0, carrier, real'(range(amplitude / 8, amplitude)),
+                       real'(range(0, 628)) / 100.0);
+      end
+      trace.take(samples);
+    endfunction
+
     // Noise with a few tone bursts
     function void echo(output int samples [$], input int length, input int amplitude, input int bursts, input int noise);
       real trace [$];
@@ -232,6 +297,55 @@
     endfunction
   endclass
 
+  // Sweep samples built from echoes and level blocks
+  class gpe_trace;
+    localparam real SAMPLE_RATE_MHZ = 120.0;
+    real value [$];
+
+    function new(int length);
+      for (int n = 0; n < length; n++) begin
+        value.push_back(0.0);
+      end
+    endfunction
+
+    function void add_noise(gpe_random random, int level);
+      foreach (value[n]) begin
+        value[n] += real'(random.range(-level, level));
+      end
+    endfunction
+
+    // Gaussian burst of a carrier given in MHz
+    function void add_echo(real center, real spread, real carrier_mhz, real amplitude, real phase);
+      int low;
+      int high;
+      low = int'(center - 4.0 * spread);
+      high = int'(center + 4.0 * spread);
+      for (int n = (low < 0 ? 0 : low); n <= high && n < value.size(); n++) begin
+        value[n] += amplitude * $exp(-(((real'(n) - center) / spread) ** 2))
+                    * $sin(2.0 * PI * carrier_mhz / SAMPLE_RATE_MHZ * real'(n) + phase);
+      end
+    endfunction
+
+    function void add_block(int first, int length, int level);
+      for (int n = first; n < first + length && n < value.size(); n++) begin
+        value[n] += real'(level);
+      end
+    endfunction
+
+    function void take(output int samples [$]);
+      samples.delete();
+      foreach (value[n]) begin
+        if (value[n] > 32767.0) begin
+          samples.push_back(32767);
+        end else if (value[n] < -32768.0) begin
+          samples.push_back(-32768);
+        end else begin
+          samples.push_back(int'(value[n]));
+        end
+      end
+    endfunction
+  endclass
+
   // Beamformer schedule, one entry per cycle
   class gpe_lane_feed;
     bf_item_t items [$];
@@ -518,6 +632,28 @@
       end
     endfunction
 
+    // Peak of the first run at or above the threshold in [low, high), or -1 without a run
+    function int first_run_peak(longint low, longint high, int threshold, int gap);
+      int peak;
+      int below;
+      peak = -1;
+      below = 0;
+      for (longint n = low; n < high; n++) begin
+        if (env[n] >= threshold) begin
+          below = 0;
+          if (peak < 0 || env[n] > env[peak]) begin
+            peak = int'(n);
+          end
+        end else if (peak >= 0) begin
+          below++;
+          if (below == GAP_SAMPLES[gap]) begin
+            break;
+          end
+        end
+      end
+      return peak;
+    endfunction
+
     function gpe_variant copy();
       gpe_variant other;
       other = new();
@@ -551,6 +687,11 @@
     int x [$];
     gpe_variant variant [2];
 
+    // Expected first-peak results so far: with a run, interpolated, and without a run
+    static int first_peak_runs = 0;
+    static int first_peak_interpolated = 0;
+    static int first_peak_empty = 0;
+
     function new(int lane_index, int law_index, int sweep_count, int sweep_spacing);
       lane = lane_index;
       law = law_index;
@@ -736,6 +877,24 @@
                   break;
                 end
               end
+            end else if (low < high && v.setup[g][58]) begin
+              peak = v.first_run_peak(low, high, threshold, v.setup[g][60:59]);
+              if (h == 0) begin
+                first_peak_runs += peak >= 0;
+                first_peak_empty += peak < 0;
+              end
+              if (peak >= 0) begin
+                r.found = 1'b1;
+                r.amplitude = v.env[peak];
+                r.tof = 22'(64 * peak);
+                if (peak >= 1 && peak + 1 < length && length >= MIN_SWEEP
+                    && v.env[peak] >= v.env[peak - 1] && v.env[peak] >= v.env[peak + 1]
+                    && !(v.env[peak - 1] == v.env[peak] && v.env[peak + 1] == v.env[peak])) begin
+                  r.interp = 1'b1;
+                  r.tof = 22'(interpolate(peak, v.env[peak - 1], v.env[peak], v.env[peak + 1]));
+                  first_peak_interpolated += h == 0;
+                end
+              end
             end else if (low < high) begin
               best = -1;
               peak = 0;
diff -ruN a/tb/gpe_tb_tests.svh b/tb/gpe_tb_tests.svh
--- a/tb/gpe_tb_tests.svh	2026-12-26 03:10:04.186390783 +0000
+++ b/tb/gpe_tb_tests.svh	2026-12-26 03:52:10.857377737 +0000
@@ -1207,3 +1207,543 @@
     progress($sformatf("March C- %s: %0d reads checked, %0d mismatched", memory_mismatches == 0 ? "passed" : "failed",
                        memory_reads_checked + memory_mismatches, memory_mismatches));
   endtask
+
+  // First-peak mode
+
+  localparam int UNITY_GAIN = 'h0100;
+  localparam int BLOCK_THRESHOLD = 4000;
+
+  // Lengths of the low stretches between two samples at or above the threshold, from the first such sample on
+  function automatic void low_stretches(int env [$], int threshold, output int stretches [$]);
+    int run;
+    bit started;
+    stretches.delete();
+    started = 1'b0;
+    run = 0;
+    foreach (env[n]) begin
+      if (env[n] >= threshold) begin
+        if (started && run > 0) begin
+          stretches.push_back(run);
+        end
+        started = 1'b1;
+        run = 0;
+      end else if (started) begin
+        run++;
+      end
+    end
+  endfunction
+
+  // Level blocks of 1500 and 2000 apart by a dip, which a blip of 1500 splits in two where second_dip is not negative
+  function automatic void dip_samples(int dip, int second_dip, output int samples [$]);
+    gpe_trace trace;
+    int second;
+    second = second_dip < 0 ? 0 : 3 + second_dip;
+    trace = new(30 + 20 + dip + second + 20 + 40);
+    trace.add_block(30, 20, 1500);
+    if (second_dip >= 0) begin
+      trace.add_block(50 + dip, 3, 1500);
+    end
+    trace.add_block(50 + dip + second, 20, 2000);
+    trace.take(samples);
+  endfunction
+
+  // Search dips whose low stretches are exactly low samples long
+  function automatic bit place_dips(int low, bit blip, output int samples [$]);
+    int env [$];
+    int stretches [$];
+    int dip;
+    int second;
+    second = blip ? low : -1;
+    for (int step = 0; step < 2; step++) begin
+      for (int trial = (low > 6 ? low - 6 : 0); trial < low + 16; trial++) begin
+        dip_samples(step == 0 ? trial : dip, step == 0 ? second : trial, samples);
+        flat_envelope(samples, UNITY_GAIN, env);
+        low_stretches(env, BLOCK_THRESHOLD, stretches);
+        if (step == 0 && (low == 0 ? stretches.size() == 0 : stretches.size() > 0 && stretches[0] == low)) begin
+          dip = trial;
+          break;
+        end
+        if (step == 1 && stretches.size() == 2 && stretches[1] == low) begin
+          second = trial;
+          break;
+        end
+      end
+      if (!blip) begin
+        break;
+      end
+    end
+    dip_samples(dip, second, samples);
+    flat_envelope(samples, UNITY_GAIN, env);
+    low_stretches(env, BLOCK_THRESHOLD, stretches);
+    if (low == 0) begin
+      return stretches.size() == 0;
+    end
+    foreach (stretches[i]) begin
+      if (stretches[i] != low) begin
+        return 1'b0;
+      end
+    end
+    return stretches.size() == (blip ? 2 : 1);
+  endfunction
+
+  // Levels against the last ripple crest before the envelope's maximum in [first, last): halfway down to the dip
+  // after it, and just below the crest, where the low stretch after it is longest
+  function automatic void ripple_levels(int env [$], int first, int last, output int halfway, output int below_crest);
+    int top;
+    int crest;
+    int dip;
+    top = first;
+    for (int n = first; n < last; n++) begin
+      if (env[n] > env[top]) begin
+        top = n;
+      end
+    end
+    crest = -1;
+    for (int n = first + 1; n < top; n++) begin
+      if (env[n - 1] < env[n] && env[n] >= env[n + 1]) begin
+        crest = n;
+      end
+    end
+    if (crest < 0) begin
+      bench_error("no ripple crest before the envelope's maximum");
+      crest = top;
+    end
+    dip = env[crest];
+    for (int n = crest; n < top; n++) begin
+      if (env[n] < dip) begin
+        dip = env[n];
+      end
+    end
+    halfway = (env[crest] + dip) / 2;
+    below_crest = int'(longint'(env[crest]) * 97 / 100);
+  endfunction
+
+  function automatic int envelope_max(int env [$], int first, int last);
+    int top;
+    top = 0;
+    for (int n = first; n < last; n++) begin
+      if (env[n] > top) begin
+        top = env[n];
+      end
+    end
+    return top;
+  endfunction
+
+  // First-peak outcome that the planned envelope gives, for checking that a case tests what it should
+  function automatic int planned_peak(int env [$], int first, int last, int threshold, int gap);
+    gpe_variant plan;
+    int peak;
+    plan = new();
+    plan.env = env;
+    peak = plan.first_run_peak(first, last, threshold, gap);
+    return peak < 0 ? 0 : env[peak];
+  endfunction
+
+  function automatic void push_on_lanes(int law, int samples [$], int idle);
+    for (int l = 0; l < LANES; l++) begin
+      push_idle(l, l);
+      push_sweep(l, law, samples);
+      push_idle(l, idle);
+    end
+    align_lanes();
+  endfunction
+
+  function automatic void write_all_gates(int bank, int law, logic [63:0] words [4]);
+    for (int l = 0; l < LANES; l++) begin
+      write_gates(l, bank, law, words);
+    end
+  endfunction
+
+  // Gate words written with every lane idle, so that the next sweeps take them
+  task automatic quiet_gates(int bank, int law, logic [63:0] words [4]);
+    write_all_gates(bank, law, words);
+    ring_fence();
+  endtask
+
+  function automatic void report_first_peak(string what);
+    progress($sformatf("%s: first-peak records so far %0d with a run (%0d interpolated) and %0d without, %0d errors so far",
+                       what, gpe_sweep::first_peak_runs, gpe_sweep::first_peak_interpolated, gpe_sweep::first_peak_empty,
+                       error_count));
+  endfunction
+
+  // Close a group of first-peak sweeps once its records are in
+  task automatic first_peak_group(string what);
+    drain_with_progress(what);
+    settle_records();
+    report_first_peak(what);
+  endtask
+
+  // Directed first-peak cases, each against the reference. Laws 20 to 23 have unity gain and law 19 a gain of 40.0;
+  // their gate words change between groups of sweeps while the lanes are idle.
+  task automatic test_first_peak();
+    logic [63:0] words [4];
+    gpe_trace trace;
+    int samples [$];
+    int env [$];
+    int gap_sweeps [4][3][$];
+    int carrier_sweeps [LANES][$];
+    int stale [$];
+    int split_first [$];
+    int split_second [$];
+    int quiet [$];
+    int high_at_start [$];
+    int edges [$];
+    int late [$];
+    int ties [$];
+    int top;
+    int halfway;
+    int below_crest;
+    int low;
+    int equal;
+
+    progress("planning level blocks with low stretches of exactly G - 1 and G samples");
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int c = 0; c < 3; c++) begin
+        low = c == 1 ? GAP_SAMPLES[gap] : GAP_SAMPLES[gap] - 1;
+        if (!place_dips(low, c == 2 && gap > 0, samples)) begin
+          bench_error($sformatf("no dip of exactly %0d low samples for gap %0d", low, gap));
+        end
+        gap_sweeps[gap][c] = samples;
+      end
+    end
+
+    progress("configuring laws 19 to 23");
+    for (int l = 0; l < LANES; l++) begin
+      set_spacing(l, 16);
+      write_flat_law(l, 19, 'h2800);
+      for (int law = 20; law < 24; law++) begin
+        write_flat_law(l, law, UNITY_GAIN);
+      end
+    end
+
+    // One gap on gate 1, the opposite one on gate 3, and peak mode on gate 2
+    for (int gap = 0; gap < 4; gap++) begin
+      words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+      words[1] = gpe_words::first_peak(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, gap, 1'b0);
+      words[2] = gpe_words::gate(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, 1'b0, 1'b0);
+      words[3] = gpe_words::first_peak(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, 3 - gap, 1'b0);
+      write_all_gates(0, 20 + gap, words);
+    end
+
+    // Saturated blocks: the first one's edges give two equal maxima, and the second one's swing from full scale
+    // negative gives a larger one
+    trace = new(200);
+    trace.add_block(30, 40, 2000);
+    trace.add_block(125, 10, -2000);
+    trace.add_block(135, 30, 2000);
+    trace.take(ties);
+    flat_envelope(ties, 'h2800, env);
+    top = envelope_max(env, 10, 100);
+    equal = 0;
+    for (int n = 10; n < 100; n++) begin
+      equal += env[n] == top;
+    end
+    if (equal != 2 || envelope_max(env, 100, 190) <= top) begin
+      bench_error($sformatf("the saturated blocks give %0d equal maxima, not 2, before a larger one", equal));
+    end
+    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+    words[1] = gpe_words::first_peak(10, 180, 1000000, 0, 1'b0);
+    words[2] = gpe_words::first_peak(10, 180, 1000000, 3, 1'b0);
+    words[3] = gpe_words::first_peak(50, 130, 1000000, 1, 1'b0);
+    write_all_gates(0, 19, words);
+    enable_lanes((1 << LANES) - 1);
+
+    progress("gap lengths: runs split by exactly G - 1 and G low samples, and a high sample inside a gap");
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int c = 0; c < 3; c++) begin
+        push_on_lanes(20 + gap, gap_sweeps[gap][c], 2);
+      end
+    end
+    first_peak_group("gap lengths");
+    progress("equal maxima in saturated blocks");
+    for (int i = 0; i < 3; i++) begin
+      push_on_lanes(19, ties, i);
+    end
+    first_peak_group("ties");
+
+    // Window [200, 400) at threshold 100,000 after a stale peak, without a run, and high at its first sample
+    for (int variant = 0; variant < 5; variant++) begin
+      trace = new(420);
+      trace.add_noise(source, 60);
+      case (variant)
+        0: begin
+          trace.add_echo(300.0, 4.0, 30.0, 20000.0, 0.4);
+        end
+        1, 2: begin
+          trace.add_echo(232.0, 2.5, 30.0, 8158.0, 0.2);
+          trace.add_echo(241.0, 2.5, 30.0, variant == 1 ? 7505.0 : 9500.0, 1.9);
+          trace.add_echo(320.0, 4.0, 30.0, 11314.0, 0.7);
+        end
+        3: begin
+          trace.add_echo(150.0, 3.0, 30.0, 20000.0, 1.1);
+          trace.add_echo(412.0, 3.0, 30.0, 20000.0, 2.3);
+        end
+        default: begin
+          trace.add_echo(199.0, 4.0, 30.0, 16000.0, 0.9);
+          trace.add_echo(300.0, 4.0, 30.0, 20000.0, 0.1);
+        end
+      endcase
+      trace.take(samples);
+      case (variant)
+        0: stale = samples;
+        1: split_first = samples;
+        2: split_second = samples;
+        3: quiet = samples;
+        default: high_at_start = samples;
+      endcase
+    end
+    flat_envelope(quiet, UNITY_GAIN, env);
+    if (envelope_max(env, 200, 400) >= 100000) begin
+      bench_error("the quiet sweep reaches the threshold in its window");
+    end
+    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+    words[1] = gpe_words::first_peak(200, 200, 100000, 1, 1'b0);
+    words[2] = gpe_words::first_peak(200, 200, 100000, 0, 1'b0);
+    words[3] = gpe_words::gate(200, 200, 100000, 1'b0, 1'b0);
+    write_all_gates(0, 20, words);
+    words[1] = gpe_words::first_peak(200, 200, 100000, 3, 1'b0);
+    words[2] = gpe_words::first_peak(200, 200, 100000, 2, 1'b0);
+    words[3] = gpe_words::first_peak(200, 200, 100000, 0, 1'b0);
+    write_all_gates(0, 21, words);
+
+    // Runs high at the window's end and at the sweep's end, thresholds at the peak and one above it
+    trace = new(180);
+    trace.add_noise(source, 40);
+    trace.add_echo(100.0, 4.0, 30.0, 12000.0, 0.3);
+    trace.add_echo(181.0, 4.0, 30.0, 12000.0, 1.3);
+    trace.take(edges);
+
+    // A run of one sample at the sweep's end, between the thresholds of this sweep and of the next one
+    trace = new(180);
+    trace.add_noise(source, 20);
+    trace.add_echo(183.0, 4.0, 30.0, 11000.0, 0.0);
+    trace.take(late);
+    flat_envelope(late, UNITY_GAIN, env);
+    if (env[179] < 50000 || env[179] >= 100000 || envelope_max(env, 150, 179) >= 50000) begin
+      bench_error($sformatf("the late run is not one sample between 50,000 and 100,000: %0d", env[179]));
+    end
+    flat_envelope(edges, UNITY_GAIN, env);
+    top = envelope_max(env, 60, 140);
+    words[1] = gpe_words::first_peak(60, 38, 50000, 3, 1'b0);
+    words[2] = gpe_words::first_peak(150, 100, 50000, 1, 1'b0);
+    words[3] = gpe_words::first_peak(60, 80, top, 0, 1'b0);
+    write_all_gates(0, 22, words);
+    words[1] = gpe_words::first_peak(60, 80, top + 1, 0, 1'b0);
+    words[2] = gpe_words::gate(60, 80, top + 1, 1'b0, 1'b0);
+    words[3] = gpe_words::first_peak(60, 80, top, 3, 1'b0);
+    quiet_gates(0, 23, words);
+
+    progress("stale peak from the last sweep, and small echoes before a larger one beyond the gap");
+    push_on_lanes(20, stale, 0);
+    push_on_lanes(20, split_first, 1);
+    push_on_lanes(20, stale, 2);
+    push_on_lanes(20, split_second, 0);
+    push_on_lanes(21, stale, 0);
+    push_on_lanes(21, split_first, 1);
+    push_on_lanes(21, split_second, 1);
+    first_peak_group("stale peaks");
+    progress("windows without a sample at the threshold, after a stale peak");
+    push_on_lanes(20, stale, 0);
+    push_on_lanes(20, quiet, 1);
+    push_on_lanes(21, stale, 0);
+    push_on_lanes(21, quiet, 0);
+    first_peak_group("no run");
+    progress("runs already high at the window's first sample");
+    push_on_lanes(20, high_at_start, 1);
+    push_on_lanes(21, high_at_start, 3);
+    first_peak_group("high at the first sample");
+    progress("runs high at the window's end and the sweep's end, thresholds at and one above the peak");
+    for (int i = 0; i < 4; i++) begin
+      push_on_lanes(22 + i % 2, edges, 1);
+    end
+    first_peak_group("window and sweep ends");
+    progress("first-peak and peak modes in back-to-back sweeps, with the threshold raised at the next sweep");
+    for (int l = 0; l < LANES; l++) begin
+      push_sweep(l, 22, edges);
+      push_sweep(l, 20, split_second);
+      push_sweep(l, 23, edges);
+      push_sweep(l, 21, split_first);
+      push_sweep(l, 22, late);
+      push_sweep(l, 20, split_first);
+      push_sweep(l, 22, edges);
+    end
+    first_peak_group("back-to-back sweeps");
+
+    // Echoes at 5 MHz and 2.25 MHz under each gap, with thresholds against their ripple
+    for (int l = 0; l < LANES; l++) begin
+      trace = new(230);
+      trace.add_noise(source, 30);
+      case (l)
+        0: trace.add_echo(110.0, 26.0, 5.0, 9000.0, 1.0);
+        1: trace.add_echo(115.0, 80.0, 2.25, 9000.0, 2.0);
+        default: begin
+          trace.add_echo(55.0, 9.0, 5.0, 4000.0, 0.5);
+          trace.add_echo(125.0, 14.0, 5.0, 9000.0, 2.5);
+        end
+      endcase
+      trace.take(samples);
+      carrier_sweeps[l] = samples;
+      flat_envelope(samples, UNITY_GAIN, env);
+      ripple_levels(env, 12, 212, halfway, below_crest);
+      if (l == 2) begin
+        halfway = envelope_max(env, 0, 85) / 2;
+      end
+      if (planned_peak(env, 12, 212, halfway, 0) >= planned_peak(env, 12, 212, halfway, 3)
+          || planned_peak(env, 12, 212, below_crest, 0) >= planned_peak(env, 12, 212, below_crest, 3)) begin
+        bench_error($sformatf("lane %0d: the echo gives the same first peak under gaps 0 and 3", l));
+      end
+      for (int gap = 0; gap < 4; gap++) begin
+        words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+        words[1] = gpe_words::first_peak(12, 200, halfway, gap, 1'b0);
+        words[2] = gpe_words::first_peak(12, 200, below_crest, gap, 1'b0);
+        words[3] = gpe_words::gate(12, 200, halfway, 1'b0, 1'b0);
+        write_gates(l, 0, 20 + gap, words);
+      end
+    end
+    ring_fence();
+    progress("echoes at 5 MHz and 2.25 MHz under each gap");
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int l = 0; l < LANES; l++) begin
+        push_sweep(l, 20 + gap, carrier_sweeps[l]);
+        push_idle(l, 1);
+        trace = new(230);
+        trace.add_noise(source, 30);
+        trace.add_echo(real'(rand_range(90, 130)), l == 1 ? 80.0 : 26.0, l == 1 ? 2.25 : 5.0, 9000.0,
+                       real'(rand_range(0, 628)) / 100.0);
+        trace.take(samples);
+        push_sweep(l, 20 + gap, samples);
+        push_idle(l, 1);
+      end
+    end
+    first_peak_group("carriers");
+
+    // Echo pairs, short sweeps, ignored bits and re-anchored gates
+    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+    words[1] = gpe_words::first_peak(10, 300, 50000, 0, 1'b0);
+    words[2] = gpe_words::first_peak(10, 300, 50000, 2, 1'b0);
+    words[3] = gpe_words::first_peak(10, 300, 50000, 3, 1'b0);
+    write_all_gates(0, 20, words);
+    words[1] = gpe_words::first_peak(2, 40, 50000, 0, 1'b0);
+    words[2] = gpe_words::first_peak(2, 30, 50000, 1, 1'b0);
+    words[3] = gpe_words::first_peak(60, 10, 50000, 2, 1'b0);
+    write_all_gates(0, 21, words);
+    words[0] = gpe_words::gate(20, 150, 100000, 1'b1, 1'b0) | {6'h3F, 58'd0};
+    words[1] = gpe_words::first_peak(20, 150, 300000, 2, 1'b0) | (64'd1 << 56);
+    words[2] = gpe_words::first_peak(10, 150, 300000, 1, 1'b1) | (64'd1 << 56);
+    words[3] = gpe_words::gate(20, 150, 100000, 1'b0, 1'b0) | {3'h7, 2'h3, 59'd0};
+    write_all_gates(0, 22, words);
+    words[0] = gpe_words::gate(10, 100, 300000, 1'b1, 1'b0);
+    words[1] = gpe_words::first_peak(4, 60, 200000, 0, 1'b1);
+    words[2] = gpe_words::first_peak(3, 100, 200000, 3, 1'b1);
+    words[3] = gpe_words::first_peak(5, 120, 200000, 1, 1'b1);
+    quiet_gates(0, 23, words);
+
+    progress("a small echo before a larger one, spaced 8 to 98 samples");
+    for (int spacing = 8; spacing < 100; spacing += 6) begin
+      trace = new(320);
+      trace.add_noise(source, 50);
+      trace.add_echo(50.0, 3.0, 30.0, 6000.0, 0.2);
+      trace.add_echo(50.0 + real'(spacing), 3.0, 30.0, 12000.0, 1.7);
+      trace.take(samples);
+      push_on_lanes(20, samples, 0);
+    end
+    first_peak_group("echo pairs");
+    progress("short sweeps and a window beyond the sweep");
+    for (int length = 30; length < MIN_SWEEP; length += 4) begin
+      trace = new(length);
+      trace.add_noise(source, 40);
+      trace.add_echo(12.0, 2.5, 30.0, 8000.0, 0.4);
+      trace.add_echo(real'(length - 8), 3.0, 30.0, 12000.0, 2.0);
+      trace.take(samples);
+      push_on_lanes(21, samples, MIN_SWEEP);
+    end
+    first_peak_group("short sweeps");
+    progress("gate 0 and crossing gates with the first-peak bits set");
+    for (int i = 0; i < 3; i++) begin
+      trace = new(200);
+      trace.add_noise(source, 50);
+      trace.add_echo(real'(40 + 5 * i), 3.0, 30.0, 7000.0, 0.2);
+      trace.add_echo(real'(120 + 5 * i), 4.0, 30.0, 12000.0, 1.2);
+      trace.take(samples);
+      push_on_lanes(22, samples, 1);
+    end
+    first_peak_group("ignored bits");
+    progress("re-anchored gates at starts 3, 4 and 5 on the interface echo's tail, and sweeps without a crossing");
+    for (int i = 0; i < 8; i++) begin
+      trace = new(200);
+      trace.add_noise(source, 50);
+      trace.add_echo(real'(30 + 4 * i), 5.0, 30.0, i == 5 ? 8000.0 : 16000.0, real'(i));
+      trace.add_echo(real'(95 + 3 * i), 4.0, 30.0, 24000.0, 0.6);
+      trace.take(samples);
+      push_on_lanes(23, samples, i % 3);
+    end
+    first_peak_group("re-anchor");
+
+    // Peak and crossing modes in bank 0, first-peak mode in bank 1
+    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
+    words[1] = gpe_words::gate(10, 300, 50000, 1'b0, 1'b0);
+    words[2] = gpe_words::gate(10, 300, 50000, 1'b1, 1'b0);
+    words[3] = gpe_words::first_peak(10, 300, 50000, 0, 1'b0);
+    write_all_gates(0, 20, words);
+    words[1] = gpe_words::first_peak(10, 300, 50000, 1, 1'b0);
+    words[2] = gpe_words::first_peak(10, 300, 50000, 3, 1'b0);
+    words[3] = gpe_words::gate(10, 300, 50000, 1'b0, 1'b0);
+    quiet_gates(1, 20, words);
+    progress("bank swaps between peak and first-peak modes");
+    for (int swap = 0; swap < 3; swap++) begin
+      for (int i = 0; i < 3; i++) begin
+        trace = new(320);
+        trace.add_noise(source, 50);
+        trace.add_echo(50.0, 3.0, 30.0, 6000.0, 0.2);
+        trace.add_echo(real'(70 + 25 * i), 3.0, 30.0, 12000.0, 1.7);
+        trace.take(samples);
+        push_on_lanes(20, samples, 2);
+      end
+      first_peak_group($sformatf("bank %0d", swap % 2));
+      if (swap < 2) begin
+        ring_write(REG_BANK_SWAP, 64'((1 << LANES) - 1));
+        ring_fence();
+      end
+    end
+    check_quiet_registers();
+  endtask
+
+  // Random gate words with bits 63:56 at random, and echoes whose envelopes ripple, under several seeds
+  task automatic test_first_peak_random();
+    logic [63:0] words [4];
+    int samples [$];
+    int laws [LANES];
+    for (int round = 0; round < 3; round++) begin
+      source.reseed(seed + round);
+      progress($sformatf("seed %0d: random laws and gate words", seed + round));
+      enable_lanes(0);
+      for (int l = 0; l < LANES; l++) begin
+        set_spacing(l, rand_range(4, 40));
+        for (int law = 0; law < 4; law++) begin
+          write_random_law(l, law, 'h0080, 'h0300, 60);
+          source.mode_gates(220, words);
+          write_gates(l, 0, law, words);
+        end
+      end
+      enable_lanes((1 << LANES) - 1);
+      ready_mode = round == 1 ? READY_BOUNDED : READY_HIGH;
+      progress($sformatf("seed %0d: 30 firings of echoes at 2.25 to 44 MHz", seed + round));
+      for (int i = 0; i < 30; i++) begin
+        for (int l = 0; l < LANES; l++) begin
+          laws[l] = rand_range(0, 3);
+          push_idle(l, rand_range(0, 3));
+          source.carrier_echoes(samples, rand_range(MIN_SWEEP, 260), rand_range(2000, 30000), rand_range(0, 4));
+          push_sweep(l, laws[l], samples);
+        end
+        align_lanes();
+        for (int l = 0; l < LANES; l++) begin
+          push_idle(l, rand_range(0, 8));
+        end
+      end
+      drain_with_progress($sformatf("seed %0d", seed + round));
+      settle_records();
+      ready_mode = READY_HIGH;
+      check_quiet_registers();
+      report_first_peak($sformatf("seed %0d", seed + round));
+    end
+  endtask
diff -ruN a/tb/maitland_gpe_tb.sv b/tb/maitland_gpe_tb.sv
--- a/tb/maitland_gpe_tb.sv	2026-12-26 03:10:04.186603832 +0000
+++ b/tb/maitland_gpe_tb.sv	2026-12-26 04:15:27.282669046 +0000
@@ -68,32 +68,54 @@
   `include "gpe_tb_tests.svh"
   `include "gpe_tb_vectors.svh"
 
-  // Select and run one test
+  task automatic run_test(string name);
+    case (name)
+      "workload":          test_workload();
+      "review":            test_review();
+      "gates":             test_gates();
+      "long_sweep":        test_long_sweep();
+      "short_sweeps":      test_short_sweeps();
+      "ring":              test_ring();
+      "bank_swap":         test_bank_swap();
+      "resets":            test_resets();
+      "stall":             test_stall();
+      "random":            test_random();
+      "vectors":           test_vectors();
+      "memory_march":      test_memory_march();
+      "first_peak":        test_first_peak();
+      "first_peak_random": test_first_peak_random();
+      default:             report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Run the tests of a comma-separated list. Each later test starts from both resets and from the run's seed.
   initial begin
-    string name;
+    string list;
+    string names [$];
+    int from;
     bench_setup();
-    if (!$value$plusargs("test=%s", name)) begin
-      name = "workload";
+    if (!$value$plusargs("test=%s", list)) begin
+      list = "workload";
     end
-    test_name = name;
-    $display("[%9.3f us] test %s, seed %0d, clk_core period %0.3f ns, ring_clk phase %0.3f ns",
-             now_us(), name, seed, period_ns, ring_phase_ns);
-    power_up();
-    case (name)
-      "workload":     test_workload();
-      "review":       test_review();
-      "gates":        test_gates();
-      "long_sweep":   test_long_sweep();
-      "short_sweeps": test_short_sweeps();
-      "ring":         test_ring();
-      "bank_swap":    test_bank_swap();
-      "resets":       test_resets();
-      "stall":        test_stall();
-      "random":       test_random();
-      "vectors":      test_vectors();
-      "memory_march": test_memory_march();
-      default:        report_error($sformatf("unknown test %s", name));
-    endcase
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      test_name = names[i];
+      if (i > 0) begin
+        settle_all();
+        source.reseed(seed);
+      end
+      $display("[%9.3f us] test %s, seed %0d, clk_core period %0.3f ns, ring_clk phase %0.3f ns",
+               now_us(), names[i], seed, period_ns, ring_phase_ns);
+      power_up();
+      run_test(names[i]);
+    end
+    test_name = list;
     bench_finish();
   end
 
