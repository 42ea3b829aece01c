// Testbench reference arithmetic

`timescale 1ns/1ps

package gpe_tb_pkg;

  localparam int LANES = 3;
  localparam int LATENCY = 16;
  localparam int MIN_SWEEP = 48;
  localparam int MAX_SWEEP = 65536;
  localparam int STATION = 8'h21;

  localparam int HILBERT_OFFSET [4] = '{1, 3, 5, 7};
  localparam int HILBERT_COEF [4] = '{20491, 5902, 2590, 1240};
  localparam int GAP_SAMPLES [4] = '{1, 16, 32, 64};

  typedef struct packed {
    logic [1:0]  lane;
    logic [1:0]  gate;
    logic        bank;
    logic [7:0]  sweep;
    logic        found;
    logic        interp;
    logic        cut;
    logic        short_sweep;
    logic        crossing;
    logic [23:0] amplitude;
    logic [21:0] tof;
  } record_t;

  // Record fields that a sweep of fewer than four samples leaves undefined
  localparam logic [63:0] RESULT_FIELDS = {13'd0, 3'b111, 1'b0, 1'b1, 46'h3FFF_FFFF_FFFF};

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int tcg_output(int sample, int gain);
    longint product;
    product = longint'(sample) * longint'(gain) + 128;
    return sat16(product >>> 8);
  endfunction

  function automatic int clamp_acc(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > 64'hFF_FFFF) begin
      return 32'hFF_FFFF;
    end
    return int'(value);
  endfunction

  function automatic int quadrature(longint sum);
    return sat16((sum + 16384) >>> 15);
  endfunction

  function automatic int envelope(int in_phase, int quad);
    longint total;
    total = longint'(in_phase) * longint'(in_phase) + longint'(quad) * longint'(quad);
    return int'(total >> 8);
  endfunction

  // Envelope of one sweep under a law of one gain and no slope, for placing windows and thresholds
  function automatic void flat_envelope(input int samples [$], input int gain, output int env [$]);
    int y [$];
    longint sum;
    int earlier;
    int later;
    env.delete();
    foreach (samples[n]) begin
      y.push_back(tcg_output(samples[n], gain));
    end
    foreach (y[n]) begin
      sum = 0;
      for (int k = 0; k < 4; k++) begin
        earlier = n - HILBERT_OFFSET[k];
        later = n + HILBERT_OFFSET[k];
        sum += longint'(HILBERT_COEF[k]) * (longint'(earlier >= 0 ? y[earlier] : 0) - longint'(later < y.size() ? y[later] : 0));
      end
      env.push_back(envelope(y[n], quadrature(sum)));
    end
  endfunction

  // Floor of a quotient with a positive divisor
  function automatic longint floor_div(longint numerator, longint divisor);
    if (numerator >= 0) begin
      return numerator / divisor;
    end
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  // Time of flight floor(64 (p + d)) for a peak that qualifies
  function automatic int interpolate(int peak_index, int lower, int peak, int upper);
    longint numerator;
    longint denominator;
    longint scaled;
    numerator = longint'(lower) - longint'(upper);
    denominator = 2 * (longint'(lower) - 2 * longint'(peak) + longint'(upper));
    scaled = floor_div(-(64 * longint'(peak_index) * denominator + 64 * numerator), -denominator);
    if (scaled < 0) begin
      return 0;
    end
    return int'(scaled);
  endfunction

  typedef struct packed {
    logic        valid;
    logic        sos;
    logic [5:0]  law;
    logic [15:0] data;
  } bf_item_t;

  localparam real PI = 3.141592653589793;

  // Gate setup words and record text
  class gpe_words;
    static function logic [63:0] gate(int start, int width, int threshold, bit crossing, bit anchor);
      logic [63:0] word;
      word = '0;
      word[15:0] = start[15:0];
      word[31:16] = width[15:0];
      word[55:32] = threshold[23:0];
      word[56] = crossing;
      word[57] = anchor;
      return word;
    endfunction

    static function logic [63:0] first_peak(int start, int width, int threshold, int gap, bit anchor);
      logic [63:0] word;
      word = gate(start, width, threshold, 1'b0, anchor);
      word[58] = 1'b1;
      word[60:59] = gap[1:0];
      return word;
    endfunction

    static function string record(logic [63:0] word);
      record_t r;
      r = word;
      return $sformatf("lane %0d gate %0d bank %0d sweep %0d found %0d interp %0d cut %0d short %0d crossing %0d amp %0d tof %0d",
                       r.lane, r.gate, r.bank, r.sweep, r.found, r.interp, r.cut, r.short_sweep, r.crossing,
                       r.amplitude, r.tof);
    endfunction
  endclass

  typedef class gpe_trace;

  // Number source seeded by the run
  class gpe_random;
    longint unsigned state;

    function new(int unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
      for (int i = 0; i < 8; i++) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function void law_table(int gain_low, int gain_high, int slope_span, output int gains [16], output int slopes [16]);
      for (int k = 0; k < 16; k++) begin
        gains[k] = range(gain_low, gain_high);
        slopes[k] = range(-slope_span, slope_span);
      end
    endfunction

    function int threshold();
      int bits;
      bits = range(6, 22);
      return range(1 << (bits - 1), (1 << bits) - 1);
    endfunction

    // Gate setups that suit sweeps of about the given length
    function void gates(int length, output logic [63:0] words [4]);
      int start;
      int width;
      bit anchor;
      words[0] = gpe_words::gate(range(0, length / 4), range(4, length), threshold(), chance(50), chance(50));
      for (int g = 1; g < 4; g++) begin
        anchor = chance(50);
        if (anchor) begin
          start = chance(30) ? range(0, 5) : range(0, length / 2);
          width = range(0, length / 2);
        end else begin
          start = range(0, length);
          width = range(0, length);
        end
        words[g] = gpe_words::gate(start, width, threshold(), chance(40), anchor);
      end
    endfunction

    // Gate words with random mode bits 63:56, first-peak mode in most peak gates
    function void mode_gates(int length, output logic [63:0] words [4]);
      gates(length, words);
      for (int g = 0; g < 4; g++) begin
        words[g][56] = chance(25);
        words[g][63:58] = {3'(next()), 2'(next()), chance(75)};
      end
    endfunction

    // Echoes at carriers below and within the filter's pass band, whose envelopes ripple below it
    function void carrier_echoes(output int samples [$], input int length, input int amplitude, input int echoes);
      gpe_trace trace;
      real carrier;
      trace = new(length);
      trace.add_noise(this, range(0, 200));
      for (int e = 0; e < echoes; e++) begin
        case (range(0, 4))
          0: carrier = 2.25;
          1: carrier = 3.75;
          2: carrier = 5.0;
          3: carrier = 7.2;
          default: carrier = real'(range(72, 528)) / 10.0;
        endcase
        trace.add_echo(real'(range(0, length - 1)), real'(range(30, 400)) / 10.0, carrier, real'(range(amplitude / 8, amplitude)),
                       real'(range(0, 628)) / 100.0);
      end
      trace.take(samples);
    endfunction

    // Noise with a few tone bursts
    function void echo(output int samples [$], input int length, input int amplitude, input int bursts, input int noise);
      real trace [$];
      real center;
      real spread;
      real frequency;
      real phase;
      real level;
      int low;
      int high;
      samples.delete();
      for (int n = 0; n < length; n++) begin
        trace.push_back(real'(range(-noise, noise)));
      end
      for (int b = 0; b < bursts; b++) begin
        center = real'(range(0, length - 1));
        spread = real'(range(20, 120)) / 10.0;
        frequency = real'(range(60, 440)) / 1000.0;
        phase = real'(range(0, 628)) / 100.0;
        level = real'(range(amplitude / 4, amplitude));
        low = int'(center - 4.0 * spread);
        high = int'(center + 4.0 * spread);
        for (int n = (low < 0 ? 0 : low); n <= high && n < length; n++) begin
          trace[n] += level * $exp(-((real'(n) - center) / spread) ** 2) * $sin(2.0 * PI * frequency * real'(n) + phase);
        end
      end
      foreach (trace[n]) begin
        samples.push_back(clip(trace[n]));
      end
    endfunction

    // One tone burst at a chosen place
    function void burst(output int samples [$], input int length, input int center, input real spread,
                        input real frequency, input int amplitude, input int noise);
      samples.delete();
      for (int n = 0; n < length; n++) begin
        samples.push_back(clip(real'(range(-noise, noise)) + real'(amplitude) * $exp(-((real'(n - center)) / spread) ** 2)
                               * $sin(2.0 * PI * frequency * real'(n) + 0.3)));
      end
    endfunction

    function int clip(real value);
      if (value > 32767.0) begin
        return 32767;
      end
      if (value < -32768.0) begin
        return -32768;
      end
      return int'(value);
    endfunction
  endclass

  // Sweep samples built from echoes and level blocks
  class gpe_trace;
    localparam real SAMPLE_RATE_MHZ = 120.0;
    real value [$];

    function new(int length);
      for (int n = 0; n < length; n++) begin
        value.push_back(0.0);
      end
    endfunction

    function void add_noise(gpe_random random, int level);
      foreach (value[n]) begin
        value[n] += real'(random.range(-level, level));
      end
    endfunction

    // Gaussian burst of a carrier given in MHz
    function void add_echo(real center, real spread, real carrier_mhz, real amplitude, real phase);
      int low;
      int high;
      low = int'(center - 4.0 * spread);
      high = int'(center + 4.0 * spread);
      for (int n = (low < 0 ? 0 : low); n <= high && n < value.size(); n++) begin
        value[n] += amplitude * $exp(-(((real'(n) - center) / spread) ** 2))
                    * $sin(2.0 * PI * carrier_mhz / SAMPLE_RATE_MHZ * real'(n) + phase);
      end
    endfunction

    function void add_block(int first, int length, int level);
      for (int n = first; n < first + length && n < value.size(); n++) begin
        value[n] += real'(level);
      end
    endfunction

    function void take(output int samples [$]);
      samples.delete();
      foreach (value[n]) begin
        if (value[n] > 32767.0) begin
          samples.push_back(32767);
        end else if (value[n] < -32768.0) begin
          samples.push_back(-32768);
        end else begin
          samples.push_back(int'(value[n]));
        end
      end
    endfunction
  endclass

  // Beamformer schedule, one entry per cycle
  class gpe_lane_feed;
    bf_item_t items [$];
    bit consumed;

    function new();
      consumed = 1'b1;
    endfunction

    function int pending();
      return items.size() + (consumed ? 0 : 1);
    endfunction

    function void push(bf_item_t item);
      items.push_back(item);
    endfunction

    function bf_item_t pop();
      return items.pop_front();
    endfunction

    function int count();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class gpe_feed;
    gpe_lane_feed lanes [LANES];
    gpe_random random;

    function new(gpe_random source);
      random = source;
      for (int l = 0; l < LANES; l++) begin
        lanes[l] = new();
      end
    endfunction

    function int pending(int l);
      return lanes[l].pending();
    endfunction

    function int pending_max();
      int most;
      most = 0;
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l].pending() > most) begin
          most = lanes[l].pending();
        end
      end
      return most;
    endfunction

    // Pad lanes from the first given one up to the same length
    function void align(int first);
      int most;
      most = 0;
      for (int l = first; l < LANES; l++) begin
        if (lanes[l].pending() > most) begin
          most = lanes[l].pending();
        end
      end
      for (int l = first; l < LANES; l++) begin
        add_idle(l, most - lanes[l].pending());
      end
    endfunction

    function void add_idle(int l, int cycles);
      bf_item_t item;
      for (int i = 0; i < cycles; i++) begin
        item = '0;
        item.data = 16'(random.next());
        lanes[l].push(item);
      end
    endfunction

    function void add_sample(int l, bit sos, int law, int value);
      bf_item_t item;
      item.valid = 1'b1;
      item.sos = sos;
      item.law = law[5:0];
      item.data = value[15:0];
      lanes[l].push(item);
    endfunction

    function void add_sweep(int l, int law, int samples [$]);
      for (int i = 0; i < samples.size(); i++) begin
        add_sample(l, i == 0, law, samples[i]);
      end
    endfunction
  endclass

  // A queue behind a handle. Use arrays of these instead of arrays of queues, because Verilator 5.046 loses
  // pushes to an indexed queue inside a function.
  class gpe_list #(type T = int);
    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function int count();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Requests to the ring host, taken in order
  localparam int RING_SEND = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  localparam int RING_FETCH = 3;
  localparam int RING_SYNC = 4;
  localparam int RING_QUIET = 5;
  localparam int RING_FENCE = 6;

  typedef struct {
    int kind;
    int address;
    logic [63:0] data;
    logic [7:0] bytes [16];
    int length;
    int idle_after;
    realtime aim;
    int id;
  } ring_command_t;

  class gpe_ring_queue;
    ring_command_t commands [$];
    int issued;
    int gate_bank_words;

    function new(int laws);
      issued = 0;
      gate_bank_words = 4 * laws;
    endfunction

    function int post(int kind, int address, logic [63:0] data, int idle_after, realtime aim);
      ring_command_t command;
      issued++;
      command.kind = kind;
      command.address = address;
      command.data = data;
      command.length = 0;
      command.idle_after = idle_after;
      command.aim = aim;
      command.id = issued;
      commands.push_back(command);
      return issued;
    endfunction

    function int post_bytes(logic [7:0] bytes [$], int idle_after);
      ring_command_t command;
      issued++;
      command.kind = RING_SEND;
      command.length = bytes.size();
      for (int i = 0; i < bytes.size() && i < 16; i++) begin
        command.bytes[i] = bytes[i];
      end
      command.idle_after = idle_after;
      command.aim = 0.0;
      command.id = issued;
      commands.push_back(command);
      return issued;
    endfunction

    function int post_law(int l, int law, int gains [16], int slopes [16]);
      for (int k = 0; k < 16; k++) begin
        void'(post(RING_WRITE, 'h1000 + 'h400 * l + law * 16 + k, {32'd0, gains[k][15:0], slopes[k][15:0]}, 1, 0.0));
      end
      return issued;
    endfunction

    function int post_gates(int l, int bank, int law, logic [63:0] words [4]);
      for (int g = 0; g < 4; g++) begin
        void'(post(RING_WRITE, 'h2000 + 'h400 * l + bank * gate_bank_words + law * 4 + g, words[g], 1, 0.0));
      end
      return issued;
    endfunction

    function ring_command_t take();
      return commands.pop_front();
    endfunction
  endclass

  // March C- in van de Goor's notation: {up-down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up-down(r0)}
  localparam int MARCH_ELEMENTS = 6;
  localparam int MARCH_READ [MARCH_ELEMENTS] = '{-1, 0, 1, 0, 1, 0};
  localparam int MARCH_WRITE [MARCH_ELEMENTS] = '{0, 1, 0, 1, 0, -1};
  localparam bit MARCH_DOWN [MARCH_ELEMENTS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  localparam int MARCH_BACKGROUNDS = 2;

  // Ring requests of a march over one memory
  class gpe_march;
    // Reads in flight between fetches, at most the response FIFO depth
    localparam int READS_PER_FETCH = 4;

    static function logic [63:0] mask(int width);
      return width >= 64 ? '1 : (64'd1 << width) - 1;
    endfunction

    // Data background b as the "0" word; "1" is its complement
    static function logic [63:0] background(int b, int width);
      return (b == 0 ? 64'h0 : 64'h5555_5555_5555_5555) & mask(width);
    endfunction

    static function string background_name(int b);
      return b == 0 ? "solid" : "checkerboard";
    endfunction

    static function int reads(int words);
      int total;
      total = 0;
      for (int e = 0; e < MARCH_ELEMENTS; e++) begin
        total += MARCH_READ[e] >= 0 ? words : 0;
      end
      return total;
    endfunction

    // Queue one element over every word from base, with fetches after every few reads
    static function int post_element(gpe_ring_queue queue, int element, int base, int words, int width,
                                     logic [63:0] zero);
      logic [63:0] one;
      int word;
      int open;
      one = ~zero & mask(width);
      open = 0;
      for (int i = 0; i < words; i++) begin
        word = MARCH_DOWN[element] ? words - 1 - i : i;
        if (MARCH_READ[element] >= 0) begin
          void'(queue.post(RING_READ, base + word, '0, 1, 0.0));
          open++;
        end
        if (MARCH_WRITE[element] >= 0) begin
          void'(queue.post(RING_WRITE, base + word, MARCH_WRITE[element] == 1 ? one : zero, 1, 0.0));
        end
        if (open == READS_PER_FETCH || (open > 0 && i == words - 1)) begin
          void'(queue.post(RING_SYNC, 0, '0, 1, 0.0));
          open = 0;
        end
      end
      return queue.issued;
    endfunction
  endclass


  // What one reading of a sweep gives: breakpoints and gate words as read, and what follows from them
  class gpe_variant;
    bit alive;
    bit bank;
    int gain [16];
    int slope [16];
    logic [63:0] setup [4];
    int y [$];
    int acc;
    int env [$];
    int crossing;
    logic [63:0] records [4];

    function new();
      alive = 1'b1;
      bank = 1'b0;
      acc = 0;
      crossing = -1;
      for (int k = 0; k < 16; k++) begin
        gain[k] = 0;
        slope[k] = 0;
      end
      for (int g = 0; g < 4; g++) begin
        setup[g] = '0;
        records[g] = '0;
      end
    endfunction

    // Peak of the first run at or above the threshold in [low, high), or -1 without a run
    function int first_run_peak(longint low, longint high, int threshold, int gap);
      int peak;
      int below;
      peak = -1;
      below = 0;
      for (longint n = low; n < high; n++) begin
        if (env[n] >= threshold) begin
          below = 0;
          if (peak < 0 || env[n] > env[peak]) begin
            peak = int'(n);
          end
        end else if (peak >= 0) begin
          below++;
          if (below == GAP_SAMPLES[gap]) begin
            break;
          end
        end
      end
      return peak;
    endfunction

    function gpe_variant copy();
      gpe_variant other;
      other = new();
      other.alive = alive;
      other.bank = bank;
      other.gain = gain;
      other.slope = slope;
      other.setup = setup;
      other.y = y;
      other.acc = acc;
      other.env = env;
      other.crossing = crossing;
      return other;
    endfunction
  endclass

  // One sweep of one lane, with a second variant where the testbench cannot tell which of two memory
  // contents or banks the sweep used
  class gpe_sweep;
    int lane;
    int law;
    int count;
    int spacing;
    longint first_edge;
    longint end_edge;
    bit two;
    bit ended;
    int length;
    int delivered;
    string choice;
    int x [$];
    gpe_variant variant [2];

    // Expected first-peak results so far: with a run, interpolated, and without a run
    static int first_peak_runs = 0;
    static int first_peak_interpolated = 0;
    static int first_peak_empty = 0;

    function new(int lane_index, int law_index, int sweep_count, int sweep_spacing);
      lane = lane_index;
      law = law_index;
      count = sweep_count;
      spacing = sweep_spacing < 4 ? 4 : sweep_spacing;
      two = 1'b0;
      ended = 1'b0;
      length = 0;
      end_edge = 0;
      first_edge = 0;
      delivered = 0;
      choice = "";
      variant[0] = new();
      variant[1] = null;
    endfunction

    // Copy variant 0 into variant 1, which then takes the alternative
    function bit split();
      if (two) begin
        return 1'b0;
      end
      two = 1'b1;
      variant[1] = variant[0].copy();
      return 1'b1;
    endfunction

    function int variants();
      return two ? 2 : 1;
    endfunction

    function bit alive(int h);
      return variant[h].alive;
    endfunction

    function void add_sample(int value);
      int n;
      int segment;
      gpe_variant v;
      n = x.size();
      x.push_back(value);
      for (int h = 0; h < variants(); h++) begin
        v = variant[h];
        if (n == 0) begin
          v.acc = v.gain[0] * 256;
        end else if ((n % spacing) == 0 && (n / spacing) <= 15) begin
          v.acc = v.gain[n / spacing] * 256;
        end else begin
          segment = (n - 1) / spacing;
          if (segment > 15) begin
            segment = 15;
          end
          v.acc = clamp_acc(longint'(v.acc) + longint'(v.slope[segment]));
        end
        v.y.push_back(tcg_output(value, v.acc >> 8));
      end
    endfunction

    // Envelope of the next sample, once its seven successors are known
    function void add_envelope();
      int n;
      int available;
      longint sum;
      int quad;
      int value;
      int earlier;
      int later;
      logic [63:0] word;
      gpe_variant v;
      available = ended ? length : x.size();
      for (int h = 0; h < variants(); h++) begin
        v = variant[h];
        n = v.env.size();
        sum = 0;
        for (int k = 0; k < 4; k++) begin
          earlier = n - HILBERT_OFFSET[k];
          later = n + HILBERT_OFFSET[k];
          sum += longint'(HILBERT_COEF[k]) * (longint'(earlier >= 0 ? v.y[earlier] : 0)
                                             - longint'(later < available ? v.y[later] : 0));
        end
        quad = quadrature(sum);
        value = envelope(v.y[n], quad);
        v.env.push_back(value);
        word = v.setup[0];
        if (v.crossing < 0 && n >= int'(word[15:0]) && longint'(n) < longint'(word[15:0]) + longint'(word[31:16])
            && value >= int'(word[55:32])) begin
          v.crossing = n;
        end
      end
    endfunction

    function void window(int h, int g, output longint first, output longint width, output bit opens);
      logic [63:0] word;
      int start;
      word = variant[h].setup[g];
      start = word[15:0];
      width = word[31:16];
      opens = 1'b1;
      first = start;
      if (g != 0 && word[57]) begin
        if (variant[h].crossing < 0) begin
          opens = 1'b0;
        end else begin
          first = longint'(variant[h].crossing) + longint'(start < 4 ? 4 : start);
        end
      end
    endfunction

    function logic [3:0] flags(int h, int n);
      logic [3:0] result;
      longint first;
      longint width;
      bit opens;
      result = '0;
      for (int g = 0; g < 4; g++) begin
        window(h, g, first, width, opens);
        if (opens && n >= first && n < first + width) begin
          result[g] = 1'b1;
        end
      end
      return result;
    endfunction

    function int rf(int h, int n);
      gpe_variant v;
      v = variant[h];
      return v.y[n];
    endfunction

    function int env(int h, int n);
      gpe_variant v;
      v = variant[h];
      return v.env[n];
    endfunction

    function int envelopes();
      gpe_variant v;
      v = variant[0];
      return v.env.size();
    endfunction

    function logic [63:0] record(int h, int g);
      return variant[h].records[g];
    endfunction

    function void finalize();
      record_t r;
      longint first;
      longint width;
      bit opens;
      longint low;
      longint high;
      int threshold;
      int best;
      int peak;
      bit report_crossing;
      gpe_variant v;
      for (int h = 0; h < variants(); h++) begin
        v = variant[h];
        for (int g = 0; g < 4; g++) begin
          r = '0;
          r.lane = lane[1:0];
          r.gate = g[1:0];
          r.bank = v.bank;
          r.sweep = count[7:0];
          r.short_sweep = length < MIN_SWEEP;
          report_crossing = (g == 0) || v.setup[g][56];
          r.crossing = report_crossing;
          threshold = v.setup[g][55:32];
          window(h, g, first, width, opens);
          if (opens) begin
            r.cut = (first + width) > length;
            low = first;
            high = first + width;
            if (high > length) begin
              high = length;
            end
            if (report_crossing) begin
              for (longint n = low; n < high; n++) begin
                if (v.env[n] >= threshold) begin
                  r.found = 1'b1;
                  r.amplitude = v.env[n];
                  r.tof = 22'(64 * n);
                  break;
                end
              end
            end else if (low < high && v.setup[g][58]) begin
              peak = v.first_run_peak(low, high, threshold, v.setup[g][60:59]);
              if (h == 0) begin
                first_peak_runs += peak >= 0;
                first_peak_empty += peak < 0;
              end
              if (peak >= 0) begin
                r.found = 1'b1;
                r.amplitude = v.env[peak];
                r.tof = 22'(64 * peak);
                if (peak >= 1 && peak + 1 < length && length >= MIN_SWEEP
                    && v.env[peak] >= v.env[peak - 1] && v.env[peak] >= v.env[peak + 1]
                    && !(v.env[peak - 1] == v.env[peak] && v.env[peak + 1] == v.env[peak])) begin
                  r.interp = 1'b1;
                  r.tof = 22'(interpolate(peak, v.env[peak - 1], v.env[peak], v.env[peak + 1]));
                  first_peak_interpolated += h == 0;
                end
              end
            end else if (low < high) begin
              best = -1;
              peak = 0;
              for (longint n = low; n < high; n++) begin
                if (v.env[n] > best) begin
                  best = v.env[n];
                  peak = int'(n);
                end
              end
              r.found = best >= threshold;
              r.amplitude = best;
              r.tof = 22'(64 * peak);
              if (peak >= 1 && peak + 1 < length && length >= MIN_SWEEP
                  && best >= v.env[peak - 1] && best >= v.env[peak + 1]
                  && !(v.env[peak - 1] == best && v.env[peak + 1] == best)) begin
                r.interp = 1'b1;
                r.tof = 22'(interpolate(peak, v.env[peak - 1], best, v.env[peak + 1]));
              end
            end
          end
          v.records[g] = r;
        end
      end
    endfunction

    function logic [63:0] record_mask();
      if (length < 4) begin
        return ~RESULT_FIELDS;
      end
      return '1;
    endfunction
  endclass

  // Compressor outputs of one lane and edge, kept until the sample they belong to is known
  class gpe_held_output;
    gpe_sweep sweep;
    int index;
    bit tentative;
    logic valid;
    logic sos;
    logic [23:0] env;
    logic [15:0] rf;
    logic [3:0] gate;
  endclass

endpackage
