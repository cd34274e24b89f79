package clu_ref_pkg;

  localparam int BUCKETS = 32;
  localparam int SLOTS = 64;
  localparam int MAX_ENTRIES = 16;
  localparam int MAX_SIZE = 31;
  localparam int COUNTERS = 14;

  // counter numbers of the register map
  localparam int HITS_IN = 0;
  localparam int FIFO_LOST = 1;
  localparam int FRAMING_ERRORS = 2;
  localparam int LATE_DROPS = 3;
  localparam int BUCKET_FULL_DROPS = 4;
  localparam int WINDOW_OVERFLOW_DROPS = 5;
  localparam int JUMPS = 6;
  localparam int FLUSHES = 7;
  localparam int MERGES = 8;
  localparam int FORCED_CLOSES = 9;
  localparam int CLUSTERS_CLOSED = 10;
  localparam int QUEUE_DROPS = 11;
  localparam int RECORDS_SENT = 12;
  localparam int FIFO_DISCARDS = 13;

  // reset values of the configuration registers
  localparam int WINDOW_RESET = 16;
  localparam int DELAY_RESET = 2;

  // Hits closer than these to a release or a freed entry depend on the
  // RTL's timing, so the model counts them as ambiguous.
  localparam int LATE_GUARD = 16;
  localparam int JUMP_GUARD = 64;
  localparam int FREE_GUARD = 16;

  function automatic string counter_name(int n);
    case (n)
      HITS_IN: return "hits_in";
      FIFO_LOST: return "fifo_lost";
      FRAMING_ERRORS: return "framing_errors";
      LATE_DROPS: return "late_drops";
      BUCKET_FULL_DROPS: return "bucket_full_drops";
      WINDOW_OVERFLOW_DROPS: return "window_overflow_drops";
      JUMPS: return "jumps";
      FLUSHES: return "flushes";
      MERGES: return "merges";
      FORCED_CLOSES: return "forced_closes";
      CLUSTERS_CLOSED: return "clusters_closed";
      QUEUE_DROPS: return "queue_drops";
      RECORDS_SENT: return "records_sent";
      FIFO_DISCARDS: return "fifo_discards";
      default: return "unknown";
    endcase
  endfunction

  function automatic bit [47:0] make_hit(bit [1:0] sensor, bit [7:0] x, bit [7:0] y, bit [9:0] tot, bit [19:0] stamp);
    return {sensor, x, y, tot, stamp};
  endfunction

  function automatic string hit_text(bit [47:0] h);
    return $sformatf("hit s%0d (%0d,%0d) tot %0d t 0x%05h", h[47:46], h[45:38], h[37:30], h[29:20], h[19:0]);
  endfunction

  // signed difference a - b of two 20-bit times
  function automatic int time_diff(bit [19:0] a, bit [19:0] b);
    bit [19:0] d;
    int value;
    d = a - b;
    value = {{12{d[19]}}, d};
    return value;
  endfunction

  // centroid unit: sums word and metadata word to the 64-bit record
  function automatic bit [63:0] make_record(bit [1:0] sensor, bit [63:0] sums, bit [63:0] meta);
    bit [15:0] charge;
    longint unsigned x;
    longint unsigned y;
    charge = sums[63:48];
    if (charge == 0) begin
      x = {meta[28:21], 3'b000};
      y = {meta[20:13], 3'b000};
    end else begin
      x = (longint'(sums[47:24]) * 8) / charge;
      y = (longint'(sums[23:0]) * 8) / charge;
    end
    return {sensor, x[10:0], y[10:0], charge[14:0], meta[43:39], meta[63:44]};
  endfunction

  // record of a cluster of one hit
  function automatic bit [63:0] single_record(bit [47:0] h);
    bit [23:0] sum_x;
    bit [23:0] sum_y;
    sum_x = 24'(h[29:20]) * 24'(h[45:38]);
    sum_y = 24'(h[29:20]) * 24'(h[37:30]);
    return make_record(h[47:46], {6'h0, h[29:20], sum_x, sum_y}, {h[19:0], 5'd1, h[29:20], h[45:30], 13'h0});
  endfunction

  function automatic string record_text(bit [63:0] r);
    return $sformatf("%016h (s%0d x %0d.%0d y %0d.%0d charge %0d size %0d first 0x%05h)", r, r[63:62],
                     r[61:54], r[53:51] * 125, r[50:43], r[42:40] * 125, r[39:25], r[24:20], r[19:0]);
  endfunction

  class clu_ref_model;

    // configuration
    int entries;
    int window;
    int delay;

    // results
    longint unsigned counter[COUNTERS];
    bit [63:0] records[$];
    int unsigned ambiguous;
    int unsigned index_events;
    string notes[$];

    // time sorter
    bit [47:0] bucket[BUCKETS][$];
    int base_index;
    bit [15:0] base_tag;
    int newest;
    bit window_set;
    bit active_any;
    bit release_hold;
    int unsigned hits_since_flush;
    int unsigned serial;
    int unsigned last_release_serial;
    bit [15:0] released_tag[$];
    int unsigned released_serial[$];

    // release stream; bit 48 marks a flush marker
    bit [48:0] stream[$];

    // bank entries
    bit valid[4][MAX_ENTRIES];
    int xmin[4][MAX_ENTRIES];
    int xmax[4][MAX_ENTRIES];
    int ymin[4][MAX_ENTRIES];
    int ymax[4][MAX_ENTRIES];
    bit [19:0] last_time[4][MAX_ENTRIES];
    bit [19:0] first_time[4][MAX_ENTRIES];
    int count[4][MAX_ENTRIES];
    longint unsigned sum_tot[4][MAX_ENTRIES];
    longint unsigned sum_x[4][MAX_ENTRIES];
    longint unsigned sum_y[4][MAX_ENTRIES];
    bit [9:0] peak_tot[4][MAX_ENTRIES];
    bit [15:0] peak_pixel[4][MAX_ENTRIES];
    int unsigned freed_at[4][MAX_ENTRIES];
    int unsigned issued;

    function new(int clusters_per_bank);
      entries = clusters_per_bank;
      reset_all();
    endfunction

    // rst_n: configuration and counters to their reset values
    function void reset_all();
      window = WINDOW_RESET;
      delay = DELAY_RESET;
      foreach (counter[n]) counter[n] = 0;
      ambiguous = 0;
      index_events = 0;
      notes.delete();
      reset_datapath();
    endfunction

    // datapath soft reset: configuration and counters are kept
    function void reset_datapath();
      foreach (bucket[b]) bucket[b].delete();
      base_index = 0;
      base_tag = 0;
      newest = 0;
      window_set = 0;
      active_any = 0;
      release_hold = 0;
      hits_since_flush = 0;
      serial = 0;
      last_release_serial = 0;
      released_tag.delete();
      released_serial.delete();
      stream.delete();
      records.delete();
      issued = 0;
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < MAX_ENTRIES; e++) begin
          valid[s][e] = 0;
          freed_at[s][e] = 0;
        end
      end
    endfunction

    // a fresh model with the same configuration and counters
    function clu_ref_model fork_empty();
      clu_ref_model other;
      other = new(entries);
      other.window = window;
      other.delay = delay;
      foreach (counter[n]) other.counter[n] = counter[n];
      return other;
    endfunction

    // The link has been idle long enough for the RTL to catch up.
    function void settle();
      last_release_serial = 0;
      released_tag.delete();
      released_serial.delete();
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < MAX_ENTRIES; e++)
          freed_at[s][e] = 0;
    endfunction

    function void set_window(int value);
      window = value & 255;
    endfunction

    function void set_delay(int value);
      delay = value & 31;
    endfunction

    function void note(string text);
      ambiguous++;
      if (notes.size() < 16) notes.push_back(text);
    endfunction

    // a hit taken from the link FIFO
    function void hit_in(bit [47:0] h);
      bit [19:0] stamp;
      bit [15:0] tag;
      bit [19:0] d;
      int k;
      stamp = h[19:0];
      tag = stamp[19:4];
      counter[HITS_IN]++;
      hits_since_flush++;
      serial++;

      if (!window_set) begin
        base_tag = tag - 16'(delay);
        window_set = 1;
      end

      // classify against the oldest unreleased bucket
      d = stamp - {base_tag, 4'h0};
      if (d[19]) begin
        counter[LATE_DROPS]++;
        check_recent_release(tag, h);
        return;
      end
      k = int'(d >> 4);

      // jump, or drop while the head waits for the release path
      if (k >= BUCKETS) begin
        if (release_hold && active_any && newest >= delay + 1) begin
          counter[WINDOW_OVERFLOW_DROPS]++;
          return;
        end
        if (!release_hold && serial - last_release_serial <= JUMP_GUARD && last_release_serial != 0)
          note({"jump soon after a release: ", hit_text(h)});
        drain();
        // the new window starts after the drained buckets, so its margin is at most 31 - delay
        k = delay < 16 ? delay : 31 - delay;
        base_tag = tag - 16'(k);
        counter[JUMPS]++;
      end

      file_hit(k, h);
      release_ready();
      run_stream();
    endfunction

    function void check_recent_release(bit [15:0] tag, bit [47:0] h);
      while (released_serial.size() > 0 && serial - released_serial[0] > LATE_GUARD) begin
        void'(released_serial.pop_front());
        void'(released_tag.pop_front());
      end
      foreach (released_tag[i])
        if (released_tag[i] == tag)
          note({"late hit in a bucket released just before: ", hit_text(h)});
    endfunction

    function void file_hit(int k, bit [47:0] h);
      int index;
      index = (base_index + k) % BUCKETS;
      if (bucket[index].size() >= SLOTS) begin
        counter[BUCKET_FULL_DROPS]++;
        return;
      end
      bucket[index].push_back(h);
      if (!active_any || k > newest) newest = k;
      active_any = 1;
    endfunction

    // every active bucket moves to the release stream
    function void drain();
      if (active_any) begin
        for (int i = 0; i <= newest; i++) begin
          int index;
          index = (base_index + i) % BUCKETS;
          move_bucket(index);
        end
        base_index = (base_index + newest + 1) % BUCKETS;
      end
      active_any = 0;
      newest = 0;
    endfunction

    function void move_bucket(int index);
      while (bucket[index].size() > 0) stream.push_back({1'b0, bucket[index].pop_front()});
    endfunction

    function void release_ready();
      if (release_hold) return;
      while (active_any && newest >= delay + 1) begin
        move_bucket(base_index);
        released_tag.push_back(base_tag);
        released_serial.push_back(serial);
        last_release_serial = serial;
        base_index = (base_index + 1) % BUCKETS;
        base_tag++;
        newest--;
      end
    endfunction

    // Hold the release path, as when a long drain keeps it busy; the bench
    // uses this only where the traffic makes the RTL's state certain.
    function void set_release_hold(bit on);
      release_hold = on;
      if (!on) begin
        run_stream();
        release_ready();
        run_stream();
      end
    endfunction

    function void flush();
      drain();
      window_set = 0;
      stream.push_back({1'b1, 48'h0});
      counter[FLUSHES]++;
      hits_since_flush = 0;
      run_stream();
    endfunction

    function void idle_flush();
      if (hits_since_flush != 0) flush();
    endfunction

    function void run_stream();
      if (release_hold) return;
      while (stream.size() > 0) begin
        bit [48:0] item;
        item = stream.pop_front();
        if (item[48]) close_all();
        else issue(item[47:0]);
      end
    endfunction

    // cluster pipeline, one released hit
    function void issue(bit [47:0] h);
      int sensor;
      int x;
      int y;
      bit [9:0] tot;
      bit [19:0] stamp;
      bit [19:0] rt;
      int matched[$];
      int survivor;
      sensor = h[47:46];
      x = h[45:38];
      y = h[37:30];
      tot = h[29:20];
      stamp = h[19:0];
      issued++;

      // lapse against the start of the issued hit's bucket
      rt = {stamp[19:4], 4'h0};
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < entries; e++)
          if (valid[s][e] && time_diff(rt, last_time[s][e]) > window) close(s, e);

      // match in the hit's bank
      for (int e = 0; e < entries; e++) begin
        int dt;
        if (!valid[sensor][e] || count[sensor][e] >= MAX_SIZE) continue;
        if (x < xmin[sensor][e] - 1 || x > xmax[sensor][e] + 1) continue;
        if (y < ymin[sensor][e] - 1 || y > ymax[sensor][e] + 1) continue;
        dt = time_diff(stamp, last_time[sensor][e]);
        if (dt < -window || dt > window) continue;
        matched.push_back(e);
      end

      if (matched.size() == 0) begin
        allocate(sensor, h);
        return;
      end

      // join the lowest entry, then merge the others into it
      survivor = matched[0];
      add_hit(sensor, survivor, h);
      for (int m = 1; m < matched.size(); m++) begin
        int other;
        other = matched[m];
        if (count[sensor][survivor] + count[sensor][other] <= MAX_SIZE) begin
          merge(sensor, survivor, other);
        end else begin
          index_events++;
        end
      end
      if (count[sensor][survivor] == MAX_SIZE) close(sensor, survivor);
    endfunction

    function void allocate(int sensor, bit [47:0] h);
      int free_entry;
      int busy;
      free_entry = -1;
      busy = 0;
      for (int e = 0; e < entries; e++) begin
        if (!valid[sensor][e] && free_entry < 0) free_entry = e;
        if (valid[sensor][e] || (freed_at[sensor][e] != 0 && issued - freed_at[sensor][e] <= FREE_GUARD)) busy++;
      end
      if (free_entry >= 0 && busy >= entries)
        note({"allocation while entries were still being freed: ", hit_text(h)});

      // forced close of the oldest entry, lowest index on a tie
      if (free_entry < 0) begin
        int victim;
        victim = 0;
        for (int e = 1; e < entries; e++)
          if (time_diff(last_time[sensor][e], last_time[sensor][victim]) < 0) victim = e;
        counter[FORCED_CLOSES]++;
        index_events++;
        close(sensor, victim);
        free_entry = victim;
      end

      valid[sensor][free_entry] = 1;
      xmin[sensor][free_entry] = h[45:38];
      xmax[sensor][free_entry] = h[45:38];
      ymin[sensor][free_entry] = h[37:30];
      ymax[sensor][free_entry] = h[37:30];
      last_time[sensor][free_entry] = h[19:0];
      first_time[sensor][free_entry] = h[19:0];
      count[sensor][free_entry] = 1;
      sum_tot[sensor][free_entry] = h[29:20];
      sum_x[sensor][free_entry] = longint'(h[29:20]) * h[45:38];
      sum_y[sensor][free_entry] = longint'(h[29:20]) * h[37:30];
      peak_tot[sensor][free_entry] = h[29:20];
      peak_pixel[sensor][free_entry] = h[45:30];
    endfunction

    function void add_hit(int s, int e, bit [47:0] h);
      int x;
      int y;
      x = h[45:38];
      y = h[37:30];
      if (x < xmin[s][e]) xmin[s][e] = x;
      if (x > xmax[s][e]) xmax[s][e] = x;
      if (y < ymin[s][e]) ymin[s][e] = y;
      if (y > ymax[s][e]) ymax[s][e] = y;
      if (time_diff(h[19:0], last_time[s][e]) > 0) last_time[s][e] = h[19:0];
      if (time_diff(h[19:0], first_time[s][e]) < 0) first_time[s][e] = h[19:0];
      count[s][e]++;
      sum_tot[s][e] += h[29:20];
      sum_x[s][e] += longint'(h[29:20]) * x;
      sum_y[s][e] += longint'(h[29:20]) * y;
      update_peak(s, e, h[29:20], h[45:30]);
    endfunction

    function void update_peak(int s, int e, bit [9:0] tot, bit [15:0] pixel);
      if (tot > peak_tot[s][e] || (tot == peak_tot[s][e] && pixel < peak_pixel[s][e])) begin
        peak_tot[s][e] = tot;
        peak_pixel[s][e] = pixel;
      end
    endfunction

    function void merge(int s, int keep, int other);
      if (xmin[s][other] < xmin[s][keep]) xmin[s][keep] = xmin[s][other];
      if (xmax[s][other] > xmax[s][keep]) xmax[s][keep] = xmax[s][other];
      if (ymin[s][other] < ymin[s][keep]) ymin[s][keep] = ymin[s][other];
      if (ymax[s][other] > ymax[s][keep]) ymax[s][keep] = ymax[s][other];
      if (time_diff(last_time[s][other], last_time[s][keep]) > 0) last_time[s][keep] = last_time[s][other];
      if (time_diff(first_time[s][other], first_time[s][keep]) < 0) first_time[s][keep] = first_time[s][other];
      count[s][keep] += count[s][other];
      sum_tot[s][keep] += sum_tot[s][other];
      sum_x[s][keep] += sum_x[s][other];
      sum_y[s][keep] += sum_y[s][other];
      update_peak(s, keep, peak_tot[s][other], peak_pixel[s][other]);
      valid[s][other] = 0;
      freed_at[s][other] = issued;
      counter[MERGES]++;
    endfunction

    function bit [63:0] sums_word(int s, int e);
      return {sum_tot[s][e][15:0], sum_x[s][e][23:0], sum_y[s][e][23:0]};
    endfunction

    function bit [63:0] meta_word(int s, int e);
      bit [4:0] size;
      size = 5'(count[s][e]);
      return {first_time[s][e], size, peak_tot[s][e], peak_pixel[s][e], 13'h0};
    endfunction

    function void close(int s, int e);
      records.push_back(make_record(2'(s), sums_word(s, e), meta_word(s, e)));
      counter[CLUSTERS_CLOSED]++;
      counter[RECORDS_SENT]++;
      valid[s][e] = 0;
      freed_at[s][e] = issued;
    endfunction

    function void close_all();
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < entries; e++)
          if (valid[s][e]) close(s, e);
    endfunction

    function int open_clusters();
      int n;
      n = 0;
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < entries; e++)
          if (valid[s][e]) n++;
      return n;
    endfunction

    // records closed since the last call
    function void take_records(ref bit [63:0] out[$]);
      out = records;
      records.delete();
    endfunction

  endclass

endpackage
