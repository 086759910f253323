// Detector reference for the testbench

package nprach_reference;

  localparam int CELLS = 6;
  localparam int PREAMBLES = 48;
  localparam int BINS = 12;
  localparam int POINTS = 32;
  localparam int SLOTS = 8;
  localparam int METRIC_FLOOR = -2048;

  typedef struct packed {
    logic [5:0][8:0] cell_id;
    logic [11:0] threshold;
    logic [4:0] tolerance;
    logic [14:0] adjacency;
    logic [5:0] enable;
  } configuration_t;

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sign_extend12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // Hopping offsets g(r) of the four repetitions of one window
  function automatic void window_offsets(input int cell_id, input int window, output int offset[4]);
    bit [30:0] x1;
    bit [30:0] x2;
    bit c[];
    int f;
    int sum;

    x1 = 31'd1;
    x2 = 31'(cell_id);
    repeat (1600) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end

    c = new[40 * (window + 1)];
    foreach (c[n]) begin
      c[n] = x1[0] ^ x2[0];
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end

    f = 0;
    for (int t = 0; t < 4 * window + 4; t++) begin
      sum = 0;
      for (int n = 10 * t + 1; n <= 10 * t + 9; n++)
        sum += int'(c[n]) << (n - 10 * t - 1);
      f = (f + sum % 11 + 1) % 12;
      if (t >= 4 * window)
        offset[t - 4 * window] = (t == 0) ? 0 : f;
    end
  endfunction

  // Subcarrier offset within the band of initial offset n0 in symbol group i
  function automatic int hop_forward(int n0, int group, int offset[4]);
    int n;
    n = (n0 + offset[group / 4]) % 12;
    if (group % 4 >= 1) n = n ^ 1;
    if (group % 4 >= 2) n = (n + 6) % 12;
    if (group % 4 == 3) n = n ^ 1;
    return n;
  endfunction

  function automatic int hop_inverse(int k, int group, int offset[4]);
    int n;
    n = k;
    if (group % 4 == 3) n = n ^ 1;
    if (group % 4 >= 2) n = (n + 6) % 12;
    if (group % 4 >= 1) n = n ^ 1;
    return (n - offset[group / 4] + 12) % 12;
  endfunction

  function automatic int bitrev5(int value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic int twiddle_real(int k);
    return sat16(longint'($floor(32768.0 * $cos(2.0 * 3.141592653589793 * k / POINTS) + 0.5)));
  endfunction

  function automatic int twiddle_imag(int k);
    return sat16(-longint'($floor(32768.0 * $sin(2.0 * 3.141592653589793 * k / POINTS) + 0.5)));
  endfunction

  // Transform one candidate in place, natural-order output
  function automatic void transform(input int bin_i[BINS], input int bin_q[BINS],
                                    output int out_i[POINTS], output int out_q[POINTS]);
    longint ar, ai, br, bi, tr, ti, wr, wi;
    int upper, lower;

    foreach (out_i[n]) begin
      out_i[n] = 0;
      out_q[n] = 0;
    end
    for (int k = 0; k < BINS; k++) begin
      out_i[bitrev5(k)] = bin_i[k];
      out_q[bitrev5(k)] = bin_q[k];
    end

    for (int stage = 0; stage < 5; stage++) begin
      for (int number = 0; number < POINTS / 2; number++) begin
        upper = ((number >> stage) << (stage + 1)) + (number & ((1 << stage) - 1));
        lower = upper + (1 << stage);
        wr = twiddle_real((number & ((1 << stage) - 1)) << (4 - stage));
        wi = twiddle_imag((number & ((1 << stage) - 1)) << (4 - stage));
        ar = out_i[upper];
        ai = out_q[upper];
        br = out_i[lower];
        bi = out_q[lower];
        tr = br * wr - bi * wi;
        ti = br * wi + bi * wr;
        out_i[upper] = sat16((ar * 32768 + tr + 32768) >>> 16);
        out_q[upper] = sat16((ai * 32768 + ti + 32768) >>> 16);
        out_i[lower] = sat16((ar * 32768 - tr + 32768) >>> 16);
        out_q[lower] = sat16((ai * 32768 - ti + 32768) >>> 16);
      end
    end
  endfunction

  // Leading-one position with eight fraction bits
  function automatic int log_linear(longint unsigned value);
    int position;
    longint unsigned fraction;
    position = 63;
    while (position > 0 && value[position] == 1'b0) position--;
    if (position >= 8) fraction = (value >> (position - 8)) & 255;
    else fraction = (value << (8 - position)) & 255;
    return position * 256 + int'(fraction);
  endfunction

  function automatic int circular_distance(int a, int b);
    int distance;
    distance = (a > b) ? a - b : b - a;
    return (distance < POINTS - distance) ? distance : POINTS - distance;
  endfunction

  function automatic int pair_index(int a, int b);
    int low, high, index;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    index = 0;
    for (int x = 0; x < low; x++) index += CELLS - 1 - x;
    return index + high - low - 1;
  endfunction

  function automatic bit [63:0] detection_report(int metric, int advance, int preamble, int cell_number, int window);
    bit [63:0] report;
    report = '0;
    report[11:0] = metric[11:0];
    report[16:12] = advance[4:0];
    report[22:17] = preamble[5:0];
    report[25:23] = cell_number[2:0];
    report[47:32] = window[15:0];
    return report;
  endfunction

  function automatic bit [63:0] window_end_report(int sent, int dropped, int window, bit flushed);
    bit [63:0] report;
    report = '0;
    report[15:0] = sent[15:0];
    report[31:16] = dropped[15:0];
    report[47:32] = window[15:0];
    report[48] = flushed;
    report[63] = 1'b1;
    return report;
  endfunction

  typedef struct packed {
    logic [2:0] cell_number;
    logic [5:0] preamble;
    logic [4:0] delay;
    logic [10:0] amplitude;
  } device_t;

  // Stimulus for the testbench runs
  class Stimulus;
    static function bit [63:0] make_beat(int cell_number, int group, int pair, bit parity, bit start, bit window_end,
                                         int tone0_i = 0, int tone0_q = 0, int tone1_i = 0, int tone1_q = 0);
      bit [63:0] data;
      data[11:0] = tone0_i[11:0];
      data[23:12] = tone0_q[11:0];
      data[35:24] = tone1_i[11:0];
      data[47:36] = tone1_q[11:0];
      data[52:48] = pair[4:0];
      data[56:53] = group[3:0];
      data[59:57] = cell_number[2:0];
      data[60] = window_end;
      data[61] = start;
      data[62] = parity;
      data[63] = $urandom_range(1);
      return data;
    endfunction

    static function int clip12(int value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return value;
    endfunction

    // Beats of one cell's window at its true position in the transmission
    static function void cell_window(input int cell_number, input int cell_id, input int position, input bit start,
                                     input bit parity, input device_t devices[$], input int noise,
                                     input int noise_percent, input bit full, input bit shuffle,
                                     output bit [63:0] beats[$]);
      int tone_i[16][48];
      int tone_q[16][48];
      int offset[4];
      int k, subcarrier, index;
      real angle;
      bit [63:0] data;

      foreach (tone_i[i, s]) begin
        tone_i[i][s] = 0;
        tone_q[i][s] = 0;
      end
      window_offsets(cell_id, position, offset);

      foreach (devices[d]) begin
        if (int'(devices[d].cell_number) != cell_number) continue;
        for (int i = 0; i < 16; i++) begin
          k = hop_forward(devices[d].preamble % 12, i, offset);
          subcarrier = 12 * (devices[d].preamble / 12) + k;
          angle = -2.0 * 3.141592653589793 * k * devices[d].delay / 32.0;
          tone_i[i][subcarrier] += int'($floor(devices[d].amplitude * $cos(angle) + 0.5));
          tone_q[i][subcarrier] += int'($floor(devices[d].amplitude * $sin(angle) + 0.5));
        end
      end

      if (noise > 0)
        foreach (tone_i[i, s])
          if ($urandom_range(99) < noise_percent) begin
            tone_i[i][s] += int'($urandom_range(2 * noise)) - noise;
            tone_q[i][s] += int'($urandom_range(2 * noise)) - noise;
          end

      beats.delete();
      for (int i = 0; i < 16; i++)
        for (int m = 0; m < 24; m++)
          if (full || tone_i[i][2 * m] != 0 || tone_q[i][2 * m] != 0 || tone_i[i][2 * m + 1] != 0 || tone_q[i][2 * m + 1] != 0)
            beats.push_back(make_beat(cell_number, i, m, parity, start, 0, clip12(tone_i[i][2 * m]), clip12(tone_q[i][2 * m]),
                                      clip12(tone_i[i][2 * m + 1]), clip12(tone_q[i][2 * m + 1])));

      if (beats.size() == 0) beats.push_back(make_beat(cell_number, $urandom_range(15), $urandom_range(23), parity, start, 0));
      if (shuffle)
        for (int n = beats.size() - 1; n > 0; n--) begin
          index = $urandom_range(n);
          data = beats[n];
          beats[n] = beats[index];
          beats[index] = data;
        end
      beats[beats.size() - 1][60] = 1;
    endfunction

    // One window of several cells, interleaved so that every hop buffer stays busy
    static function void pool_window(input configuration_t settings, input bit [5:0] cells, input int position[6],
                                     input bit start[6], input bit parity,
                                     input device_t devices[$], input int noise, input int noise_percent,
                                     input bit full, input bit shuffle, output bit [63:0] beats[$]);
      bit [63:0] every[$];
      bit [63:0] one[$];
      int first[6];
      int count[6];
      int longest;
      beats.delete();
      longest = 0;
      for (int c = 0; c < CELLS; c++) begin
        first[c] = every.size();
        count[c] = 0;
        if (!cells[c]) continue;
        cell_window(c, int'(settings.cell_id[c]), position[c], start[c], parity, devices, noise, noise_percent, full, shuffle, one);
        foreach (one[n]) every.push_back(one[n]);
        count[c] = one.size();
        if (count[c] > longest) longest = count[c];
      end
      for (int n = 0; n < longest; n++)
        for (int c = 0; c < CELLS; c++)
          if (n < count[c]) beats.push_back(every[first[c] + n]);
    endfunction

    static function void random_devices(input bit [5:0] cells, input int per_cell, input int low, input int high,
                                        output device_t devices[$]);
      device_t device;
      devices.delete();
      for (int c = 0; c < CELLS; c++) begin
        if (!cells[c]) continue;
        for (int n = 0; n < per_cell; n++) begin
          device.cell_number = 3'(c);
          device.preamble = 6'($urandom_range(47));
          device.delay = 5'($urandom_range(31));
          device.amplitude = 11'($urandom_range(high, low));
          devices.push_back(device);
        end
      end
    endfunction

    static function configuration_t random_settings(bit [5:0] enable);
      configuration_t value;
      value.enable = enable;
      value.adjacency = 15'($urandom);
      value.tolerance = 5'($urandom_range(3));
      value.threshold = 12'(-$urandom_range(1024, 256));
      for (int c = 0; c < CELLS; c++) value.cell_id[c] = 9'($urandom_range(511));
      return value;
    endfunction

    // Configuration with identities 0 and no adjacency
    static function configuration_t plain_settings(bit [5:0] enable, int tolerance, int threshold);
      configuration_t value;
      value = '0;
      value.enable = enable;
      value.tolerance = 5'(tolerance);
      value.threshold = 12'(threshold);
      return value;
    endfunction

    // Devices on distinct preambles of each cell
    static function void spread_devices(input bit [5:0] cells, input int per_cell, input int first_delay,
                                        output device_t devices[$]);
      device_t device;
      int delay;
      bit used[48];
      devices.delete();
      delay = first_delay;
      for (int c = 0; c < CELLS; c++) begin
        if (!cells[c]) continue;
        foreach (used[p]) used[p] = 0;
        for (int n = 0; n < per_cell; n++) begin
          device.cell_number = 3'(c);
          do device.preamble = 6'($urandom_range(47)); while (used[device.preamble]);
          used[device.preamble] = 1;
          device.delay = 5'(delay % 9);
          device.amplitude = 11'($urandom_range(1200, 500));
          devices.push_back(device);
          delay++;
        end
      end
    endfunction

  endclass

  // Beat acceptance, accumulation and transform of the whole block
  class Reference;
    configuration_t applied;
    configuration_t pending;
    bit pending_valid;

    int last_parity;
    bit pool_open;
    int pool_parity;
    bit cell_closed[CELLS];
    bit cell_seen[CELLS];
    bit cell_accumulates[CELLS];
    bit pattern_valid[CELLS];
    int position[CELLS];
    int offsets[CELLS][4];
    int bin_i[CELLS][PREAMBLES][BINS];
    int bin_q[CELLS][PREAMBLES][BINS];
    bit [63:0] waiting[$];

    int window_number;
    int windows;
    int reports;
    int discards;
    int drops;
    int span_candidates;

    bit [63:0] expected[$];

    // Scenario counts, so that a run can prove it reached its case
    int saturated_high;
    int saturated_low;
    int clamped_metrics;
    int windows_flushed;
    int busiest_preamble;

    function new();
      reset();
    endfunction

    function void reset();
      applied = '0;
      pending = '0;
      pending_valid = 0;
      last_parity = -1;
      pool_open = 0;
      pool_parity = 0;
      foreach (cell_closed[c]) begin
        cell_closed[c] = 0;
        cell_seen[c] = 0;
        cell_accumulates[c] = 0;
        pattern_valid[c] = 0;
        position[c] = 0;
      end
      foreach (bin_i[c, p, k]) begin
        bin_i[c][p][k] = 0;
        bin_q[c][p][k] = 0;
      end
      waiting.delete();
      window_number = 0;
      windows = 0;
      reports = 0;
      discards = 0;
      drops = 0;
      span_candidates = 0;
      expected.delete();
    endfunction

    function bit adjacent(int a, int b);
      if (a == b) return 1;
      return applied.adjacency[pair_index(a, b)];
    endfunction

    function void apply(configuration_t copy);
      for (int c = 0; c < CELLS; c++)
        if (copy.cell_id[c] != applied.cell_id[c] || (copy.enable[c] && !applied.enable[c]))
          pattern_valid[c] = 0;
      applied = copy;
    endfunction

    function void commit(configuration_t copy);
      if (pool_open) begin
        pending = copy;
        pending_valid = 1;
      end else begin
        apply(copy);
      end
    endfunction

    function void beat(bit [63:0] data);
      if (waiting.size() > 0) waiting.push_back(data);
      else process(data);
    endfunction

    function void flush();
      if (pool_open) close_window(1);
    endfunction

    function void accumulate(int cell_number, int group, int subcarrier, logic [11:0] tone_i, logic [11:0] tone_q);
      int k, preamble, value;
      k = subcarrier % 12;
      preamble = 12 * (subcarrier / 12) + hop_inverse(k, group, offsets[cell_number]);
      value = bin_i[cell_number][preamble][k] + sign_extend12(tone_i);
      if (value > 32767) saturated_high++;
      if (value < -32768) saturated_low++;
      bin_i[cell_number][preamble][k] = sat16(value);
      value = bin_q[cell_number][preamble][k] + sign_extend12(tone_q);
      if (value > 32767) saturated_high++;
      if (value < -32768) saturated_low++;
      bin_q[cell_number][preamble][k] = sat16(value);
    endfunction

    function void process(bit [63:0] data);
      int cell_number, pair, group, parity;
      bit window_end, start;

      cell_number = int'(data[59:57]);
      pair = int'(data[52:48]);
      group = int'(data[56:53]);
      parity = int'(data[62]);
      window_end = data[60];
      start = data[61];

      if (cell_number >= CELLS || pair > 23 || !applied.enable[cell_number]) begin
        discards++;
        return;
      end

      if (!pool_open) begin
        if (last_parity < 0) begin
          last_parity = parity;
          discards++;
          return;
        end
        if (parity == last_parity) begin
          discards++;
          return;
        end
        pool_open = 1;
        pool_parity = parity;
        foreach (cell_closed[c]) begin
          cell_closed[c] = 0;
          cell_seen[c] = 0;
        end
      end else if (parity != pool_parity) begin
        waiting.push_back(data);
        return;
      end

      if (cell_closed[cell_number]) begin
        discards++;
        return;
      end

      if (!cell_seen[cell_number]) begin
        cell_seen[cell_number] = 1;
        if (start) begin
          pattern_valid[cell_number] = 1;
          position[cell_number] = 0;
        end
        cell_accumulates[cell_number] = pattern_valid[cell_number];
        if (pattern_valid[cell_number])
          window_offsets(int'(applied.cell_id[cell_number]), position[cell_number], offsets[cell_number]);
      end

      if (cell_accumulates[cell_number]) begin
        accumulate(cell_number, group, 2 * pair, data[11:0], data[23:12]);
        accumulate(cell_number, group, 2 * pair + 1, data[35:24], data[47:36]);
      end else begin
        discards++;
      end

      if (window_end) begin
        cell_closed[cell_number] = 1;
        for (int c = 0; c < CELLS; c++)
          if (applied.enable[c] && !cell_closed[c]) return;
        close_window(0);
      end
    endfunction

    function void close_window(bit flushed);
      int out_i[POINTS], out_q[POINTS];
      longint unsigned power[POINTS];
      longint unsigned total;
      int metric, threshold, sent, dropped_window, match_count, lowest, strongest, free_slot, preamble_reports;
      bit greater;
      bit slot_valid[SLOTS];
      int slot_cell[SLOTS], slot_advance[SLOTS], slot_metric[SLOTS];
      bit [63:0] held[$];

      threshold = sign_extend12(applied.threshold);
      sent = 0;
      dropped_window = 0;
      span_candidates = 0;

      for (int preamble = 0; preamble < PREAMBLES; preamble++) begin
        foreach (slot_valid[s]) slot_valid[s] = 0;
        for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
          if (!applied.enable[cell_number]) continue;
          span_candidates++;
          transform(bin_i[cell_number][preamble], bin_q[cell_number][preamble], out_i, out_q);
          for (int k = 0; k < BINS; k++) begin
            bin_i[cell_number][preamble][k] = 0;
            bin_q[cell_number][preamble][k] = 0;
          end

          total = 0;
          foreach (power[b]) begin
            power[b] = longint'(out_i[b]) * out_i[b] + longint'(out_q[b]) * out_q[b];
            total += power[b];
          end
          if (total == 0) continue;

          for (int b = 0; b < POINTS; b++) begin
            if (!(power[b] > power[(b + POINTS - 1) % POINTS] && power[b] >= power[(b + 1) % POINTS]))
              continue;
            metric = log_linear(power[b]) - log_linear(total);
            if (metric < METRIC_FLOOR) begin
              metric = METRIC_FLOOR;
              clamped_metrics++;
            end
            if (metric < threshold) continue;

            // Arbiter update
            match_count = 0;
            lowest = -1;
            greater = 1;
            for (int s = 0; s < SLOTS; s++) begin
              if (!slot_valid[s]) continue;
              if (!adjacent(cell_number, slot_cell[s])) continue;
              if (circular_distance((POINTS - b) % POINTS, slot_advance[s]) > int'(applied.tolerance)) continue;
              match_count++;
              if (lowest < 0) lowest = s;
              if (metric <= slot_metric[s]) greater = 0;
            end
            if (match_count > 0) begin
              if (!greater) continue;
              for (int s = 0; s < SLOTS; s++)
                if (slot_valid[s] && adjacent(cell_number, slot_cell[s]) &&
                    circular_distance((POINTS - b) % POINTS, slot_advance[s]) <= int'(applied.tolerance))
                  slot_valid[s] = 0;
              free_slot = lowest;
            end else begin
              free_slot = -1;
              for (int s = SLOTS - 1; s >= 0; s--)
                if (!slot_valid[s]) free_slot = s;
              if (free_slot < 0) begin
                drops++;
                dropped_window++;
                continue;
              end
            end
            slot_valid[free_slot] = 1;
            slot_cell[free_slot] = cell_number;
            slot_advance[free_slot] = (POINTS - b) % POINTS;
            slot_metric[free_slot] = metric;
          end
        end

        preamble_reports = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (!slot_valid[s]) continue;
          expected.push_back(detection_report(slot_metric[s], slot_advance[s], preamble, slot_cell[s], window_number));
          sent++;
          reports++;
          preamble_reports++;
        end
        if (preamble_reports > busiest_preamble) busiest_preamble = preamble_reports;
      end

      expected.push_back(window_end_report(sent, dropped_window, window_number, flushed));
      window_number = (window_number + 1) & 16'hffff;
      windows++;
      if (flushed) windows_flushed++;
      for (int c = 0; c < CELLS; c++)
        if (pattern_valid[c]) position[c]++;
      last_parity = pool_parity;
      pool_open = 0;

      if (pending_valid) begin
        apply(pending);
        pending_valid = 0;
      end

      held = waiting;
      waiting.delete();
      foreach (held[n]) beat(held[n]);
    endfunction
  endclass

endpackage
