`timescale 1ns/1ps

module hakodate_clu_tb;

  import clu_ref_pkg::*;
  import clu_traffic_pkg::*;
  import clu_score_pkg::*;

  // register map
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] COMMAND = 7'h02;
  localparam bit [6:0] STATUS = 7'h03;
  localparam bit [6:0] BIST_RESULT = 7'h04;
  localparam bit [6:0] WINDOW = 7'h08;
  localparam bit [6:0] RELEASE_DELAY = 7'h09;
  localparam bit [6:0] IDLE_FLUSH = 7'h0a;
  localparam bit [6:0] COUNTER_BASE = 7'h20;
  localparam bit [15:0] ID_VALUE = 16'h4843;
  localparam bit [15:0] STATUS_IDLE = 16'h00f0;

  // bits 3:0 of every beat, the scan outputs in test mode
  localparam bit [63:0] SCAN_BEAT_BITS = 64'h000f_000f_000f_000f;

  localparam int FLUSH_COMMAND = 0;
  localparam int FLUSH_IDLE = 1;

  localparam real RX_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 4_000_000.0;

  // pads
  logic clk = 0;
  logic rst_n = 0;
  logic rx_clk = 0;
  logic rx_frame;
  logic [23:0] rx_data;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic test_mode = 0;
  logic scan_en = 0;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;

  // test mode puts the link receiver on clk
  wire link_clock = test_mode ? clk : rx_clk;

  hakodate_clu dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  spi_master u_spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .test_clock(clk)
  );

  link_driver u_link (
    .rx_clk(link_clock),
    .rx_frame(rx_frame),
    .rx_data(rx_data)
  );

  tx_monitor u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_miso(spi_miso),
    .test_mode(test_mode)
  );

  real clk_period_ns = 8.695;
  real reset_ns = 160.0;
  string run_tests = "";
  string test_name = "";
  int errors = 0;
  int entries = 0;
  bit [31:0] seed = 32'h1;
  int idle_flush_setting = 256;
  clu_ref_model model;
  traffic_source traffic;

  // totals over the run
  longint unsigned records_seen = 0;
  longint unsigned hits_sent = 0;
  longint unsigned hits_recorded = 0;

  // first beats at the link pins while watched
  bit watch_link = 0;
  realtime link_hit_times[$];

  always @(posedge rx_clk) if (watch_link && rx_frame) link_hit_times.push_back($realtime);

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      $display("clk period %0.3f ns", clk_period_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // common tasks

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int pick(int low, int high);
    return traffic.pick(low, high);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link_idle();
    while (!u_link.idle()) @(posedge rx_clk);
  endtask

  // give the RTL time to catch up with the link
  task automatic settle(real ns = 3000.0);
    wait_link_idle();
    #(ns);
    model.settle();
  endtask

  task automatic pulse_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  // registers over spi

  task automatic write_register(bit [6:0] address, bit [15:0] value);
    bit [15:0] unused;
    u_spi.transfer(0, address, value, 32, unused);
  endtask

  task automatic read_register(bit [6:0] address, output bit [15:0] value);
    u_spi.transfer(1, address, 16'h0, 32, value);
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] expected, string label);
    bit [15:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h", label, address, value, expected));
  endtask

  task automatic read_counter(int number, output longint unsigned value);
    bit [15:0] low;
    bit [15:0] high;
    read_register(COUNTER_BASE + 7'(2 * number), low);
    read_register(COUNTER_BASE + 7'(2 * number + 1), high);
    value = {high, low};
  endtask

  // records_sent is held to the records seen on the link, not to the model
  task automatic check_counters(string label, bit [COUNTERS-1:0] skip = '0);
    longint unsigned value;
    model.counter[RECORDS_SENT] = u_tx.since_reset;
    for (int n = 0; n < COUNTERS; n++) begin
      if (skip[n]) continue;
      read_counter(n, value);
      if (value != model.counter[n])
        fail($sformatf("%s: counter %s is %0d, expected %0d", label, counter_name(n), value, model.counter[n]));
    end
  endtask

  task automatic read_counter_low(int number, output longint unsigned value);
    bit [15:0] low;
    read_register(COUNTER_BASE + 7'(2 * number), low);
    value = low;
  endtask

  // take counters from the chip after a step whose counts the model can't tell
  task automatic adopt_counters(bit [COUNTERS-1:0] which);
    for (int n = 0; n < COUNTERS; n++) if (which[n]) read_counter(n, model.counter[n]);
  endtask

  task automatic configure(int window, int delay, int idle);
    write_register(WINDOW, 16'(window));
    write_register(RELEASE_DELAY, 16'(delay));
    write_register(IDLE_FLUSH, 16'(idle));
    model.set_window(window);
    model.set_delay(delay);
    idle_flush_setting = idle;
  endtask

  // traffic

  function automatic void send(bit [47:0] h);
    u_link.hit(h);
    model.hit_in(h);
    hits_sent++;
  endfunction

  function automatic void pool_send(int gap_max = 0);
    bit [47:0] hits[$];
    traffic.take(hits);
    foreach (hits[i]) begin
      send(hits[i]);
      if (gap_max > 0) u_link.gap(pick(0, gap_max));
    end
  endfunction

  // scoreboard

  // time of the rising spi_sck edge that samples a bit of a frame started at start
  function automatic realtime spi_edge(realtime start, int bit_number);
    return start + u_spi.half_ns * (1 + 2 * bit_number);
  endfunction

  function automatic void record_difference(bit [63:0] a[$], bit [63:0] b[$], ref bit [63:0] extra[$]);
    record_check::difference(a, b, extra);
  endfunction

  function automatic void report_difference(string label, bit [63:0] expected[$], bit [63:0] got[$]);
    string lines[$];
    string summary;
    summary = record_check::compare(label, expected, got, lines);
    if (summary == "") return;
    fail(summary);
    foreach (lines[i]) $display("%s", lines[i]);
  endfunction

  task automatic collect(ref bit [63:0] got[$], ref longint unsigned stamps[$]);
    u_tx.take(got, stamps);
    records_seen += got.size();
    hits_recorded += record_check::hits(got);
  endtask

  // wait for count records, then long enough to catch any beyond them
  task automatic wait_records(int count, real quiet_ns = 3000.0);
    realtime limit;
    limit = $realtime + 30000.0 + count * 200.0;
    while (u_tx.records.size() < count && $realtime < limit) #(100.0);
    #(quiet_ns);
  endtask

  // wait until the output link has been quiet for a while
  task automatic wait_output_quiet(real quiet_ns = 4000.0);
    int seen;
    realtime since;
    seen = u_tx.records.size();
    since = $realtime;
    while ($realtime - since < quiet_ns) begin
      #(200.0);
      if (u_tx.records.size() != seen || u_tx.beat != 0) begin
        seen = u_tx.records.size();
        since = $realtime;
      end
    end
  endtask

  task automatic check_records(string label, bit [63:0] expected[$]);
    bit [63:0] got[$];
    longint unsigned stamps[$];
    wait_records(expected.size());
    collect(got, stamps);
    report_difference(label, expected, got);
  endtask

  task automatic flush_model_records(int how, ref bit [63:0] expected[$]);
    wait_link_idle();
    wait_cycles(64);
    if (how == FLUSH_COMMAND) begin
      write_register(COMMAND, 16'h0001);
      model.flush();
    end else begin
      wait_cycles(idle_flush_setting * 16 + 64);
      model.idle_flush();
    end
    model.settle();
    model.take_records(expected);
  endtask

  task automatic end_interval(string label, int how);
    bit [63:0] expected[$];
    flush_model_records(how, expected);
    check_records(label, expected);
  endtask

  // a short checked interval closed by the idle flush, as every run ends
  task automatic final_interval(string label);
    configure(6, 2, 4);
    traffic.add_square_traffic(20'h7_0000, 4, 1, 8);
    pool_send();
    end_interval({label, ": final traffic"}, FLUSH_IDLE);
  endtask

  // Each test of a run starts as it would in a run of its own: its own
  // seed, a fresh model and rst_n at its minimum.
  task automatic start_test(string name);
    test_name = name;
    seed = 32'h1;
    foreach (name[i]) seed = seed * 33 + name[i];
    traffic = new(seed);
    // The smallest bank the design may have: traffic that fills none of
    // these fills none of a larger one. The cluster test measures it.
    entries = 8;
    model = new(entries);
    idle_flush_setting = 256;
    hits_sent = 0;
    records_seen = 0;
    hits_recorded = 0;
    $display("test %s", name);

    // minimum reset from whatever state the chip is in
    rst_n = 0;
    #(reset_ns);
    rst_n = 1;
    wait_cycles(8);
  endtask

  task automatic end_test();
    string line;
    bit [63:0] left[$];
    longint unsigned left_stamps[$];
    errors += u_tx.errors;
    u_tx.errors = 0;
    line = "";
    for (int n = 0; n < COUNTERS; n++) line = {line, $sformatf(" %s %0d", counter_name(n), model.counter[n])};
    $display("hits sent %0d, records %0d, counters since the last reset:%s", hits_sent, records_seen, line);
    if (u_tx.records.size() != 0) fail($sformatf("%s: %0d records left unchecked", test_name, u_tx.records.size()));
    u_tx.take(left, left_stamps);
    if (model.ambiguous != 0) begin
      fail($sformatf("%s: traffic left %0d outcomes open in the model", test_name, model.ambiguous));
      foreach (model.notes[i]) $display("    %s", model.notes[i]);
    end
  endtask

  task automatic finish_run();
    if (rule_check_bound) begin
      $display("counter rule: %0d datapath reset starts, %0d with a merge step in their first cycle, %0d violations",
               datapath_reset_starts, first_cycle_merge_steps, rule_violations);
      if (rule_violations != 0) fail($sformatf("counter rule: %0d counter pulses after a cycle of datapath reset", rule_violations));
    end else begin
      $display("counter rule: not checked, counter_reset_check is not in this build or has no clu_core to bind to");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", run_tests, errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // tests

  // peak workload: 50 Mhit/s of four-hit clusters on all four sensors
  task automatic test_workload();
    bit [63:0] expected[$];
    bit [63:0] marker_closes[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    longint unsigned flush_cycle;
    longint unsigned first_stamp;
    longint unsigned end_stamp;
    longint unsigned last_stamp;
    longint unsigned burst_hits;
    longint unsigned from_cycle;
    longint unsigned to_cycle;
    realtime start;
    realtime stop;
    realtime steady_from;
    realtime bucket_ns;
    int first_index;
    int end_index;
    int back_to_back;
    longint unsigned widest_gap;
    string gaps;
    int delay;
    int open_bucket;
    int peak_gap;
    delay = 24;
    back_to_back = 0;
    widest_gap = 0;

    configure(6, delay, 2);
    traffic.add_square_traffic(20'h0_1000, 100, 2, 40);

    // The first records leave about delay + 1 buckets into the traffic, and
    // the output link streams from two buckets later. +open_bucket=N moves
    // the window's start and +peak_gap=N puts up to N idle beats after each
    // hit, to see the window's checks fail.
    open_bucket = delay + 4;
    peak_gap = 0;
    void'($value$plusargs("open_bucket=%d", open_bucket));
    void'($value$plusargs("peak_gap=%d", peak_gap));

    // 32 hits a bucket, two beats each
    bucket_ns = 32 * 2 * RX_PERIOD_NS;
    start = $realtime;
    steady_from = start + open_bucket * bucket_ns;
    fork
      begin
        #(steady_from - $realtime);
        from_cycle = u_tx.cycle;
      end
    join_none
    link_hit_times.delete();
    watch_link = 1;
    pool_send(peak_gap);
    wait_link_idle();
    stop = $realtime;
    to_cycle = u_tx.cycle;
    watch_link = 0;

    // the idle flush releases the held buckets as one saturated burst
    wait_cycles(2 * 16 + 16);
    flush_cycle = u_tx.cycle;
    wait_cycles(48);

    // Issue the held hits in the model ahead of its flush, to tell apart the
    // clusters that only the flush marker closes.
    model.drain();
    model.run_stream();
    model.take_records(expected);
    model.idle_flush();
    model.take_records(marker_closes);
    expected = {expected, marker_closes};
    wait_records(expected.size());
    collect(got, stamps);
    report_difference("workload", expected, got);
    peak_window(steady_from, stop, from_cycle, to_cycle, stamps);

    // The link sends a four-hit record every 8 clk, the issue time of its
    // hits, so this burst is bounded by the output link and shows only how
    // close the core comes to it.
    first_index = -1;
    foreach (stamps[i]) begin
      if (stamps[i] >= flush_cycle) begin
        first_index = i;
        break;
      end
    end
    end_index = stamps.size() - marker_closes.size() - 1;
    if (first_index < 0 || end_index <= first_index) begin
      fail("workload: no records closed before the flush marker");
    end else begin
      first_stamp = stamps[first_index];
      end_stamp = stamps[end_index];
      last_stamp = stamps[stamps.size() - 1];
      burst_hits = 0;
      for (int i = first_index + 1; i <= end_index; i++) burst_hits += got[i][24:20];
      for (int i = first_index + 1; i < stamps.size(); i++) begin
        if (stamps[i] - stamps[i - 1] == 8) back_to_back++;
        else if (gaps.len() < 300) gaps = {gaps, $sformatf(" %0d:%0d", i - first_index, stamps[i] - stamps[i - 1])};
        if (stamps[i] - stamps[i - 1] > widest_gap) widest_gap = stamps[i] - stamps[i - 1];
      end
      $display("flush burst: %0d records, the last %0d closed at the flush marker", stamps.size() - first_index,
               marker_closes.size());
      $display("flush burst: %0d hits in %0d clk cycles up to the last record before the marker, %0.3f clk per hit",
               burst_hits, end_stamp - first_stamp, real'(end_stamp - first_stamp) / real'(burst_hits));
      $display("flush burst: %0d records 8 clk after the one before, widest spacing %0d clk", back_to_back, widest_gap);
      $display("flush burst: record number and spacing where not 8 clk:%s", gaps);
      $display("FIGURE flush_delay_cycles %0d", longint'(last_stamp - end_stamp) - 8 * marker_closes.size());
    end

    saturated_issue(delay);

    $display("FIGURE lost_hits %0d", longint'(hits_sent) - longint'(hits_recorded));
    if (hits_recorded != hits_sent) fail($sformatf("workload: %0d hits sent, %0d in records", hits_sent, hits_recorded));
    $display("FIGURE steady_from_ns %0.0f", steady_from);
    $display("FIGURE steady_to_ns %0.0f", stop);
    check_counters("workload");
  endtask

  // Hits at the link pins and records on the output link over the power
  // window. The input link must run at its full rate throughout, the first
  // record must have left a bucket's time before the window opens, and the
  // records must keep pace with the clusters sent, with no pause as long as
  // a bucket from one edge of the window to the other.
  task automatic peak_window(realtime from, realtime to, longint unsigned from_cycle, longint unsigned to_cycle,
                             longint unsigned stamps[$]);
    int hits;
    int records;
    longint unsigned previous;
    longint unsigned spacing;
    longint unsigned widest;
    longint unsigned first;
    real per_us;
    real mean;
    real cluster_cycles;
    hits = 0;
    foreach (link_hit_times[i]) if (link_hit_times[i] >= from && link_hit_times[i] < to) hits++;
    per_us = 1000.0 * hits / (to - from);
    records = 0;
    widest = 0;
    first = 0;
    previous = from_cycle;
    foreach (stamps[i]) begin
      if (stamps[i] < from_cycle || stamps[i] >= to_cycle) continue;
      if (records == 0) first = stamps[i];
      spacing = stamps[i] - previous;
      if (spacing > widest) widest = spacing;
      previous = stamps[i];
      records++;
    end
    if (to_cycle - previous > widest) widest = to_cycle - previous;
    mean = records > 1 ? real'(previous - first) / (records - 1) : 0.0;

    // four-hit clusters at 50 Mhit/s, eight to a bucket
    cluster_cycles = 4.0 * 2.0 * RX_PERIOD_NS / clk_period_ns;
    $display("peak window: %0.0f to %0.0f ns, clk cycles %0d to %0d", from, to, from_cycle, to_cycle);
    $display("peak window: %0d hits at the link pins, %0.2f per us", hits, per_us);
    $display("peak window: %0d records, spacing %0.2f clk on average and %0d clk at most, window edges included",
             records, mean, widest);
    $display("peak window: first record of the run at clk cycle %0d", stamps.size() > 0 ? stamps[0] : 0);
    if (from >= to) fail("peak window: opens after the traffic has ended");
    if (per_us < 49.9) fail($sformatf("peak window: %0.2f hits per us at the link pins, below the full rate", per_us));
    if (stamps.size() == 0 || stamps[0] + 8 * cluster_cycles > from_cycle)
      fail("peak window: opens less than a bucket's time after the first record");
    if (records < 2 || mean > 1.05 * cluster_cycles)
      fail($sformatf("peak window: %0d records %0.2f clk apart, slower than the %0.2f clk of the clusters sent",
                     records, mean, cluster_cycles));
    if (widest > 8 * cluster_cycles) fail($sformatf("peak window: output link idle for %0d clk", widest));
  endtask

  // Full clusters held by the release delay and let go by the idle flush,
  // two a bucket one after the other, 62 hits of its 64 slots. A full entry
  // is closed in the free read slot of a later allocation, two clusters on,
  // so every record leaves a fixed time after a cluster's first issue and the
  // record rate in the middle of the burst is the core's own issue rate.
  // Clusters that close by lapse wait for a free read slot in any order, so
  // their records would measure the close order more than the issue.
  task automatic saturated_issue(int delay);
    bit [63:0] expected[$];
    bit [63:0] marker_closes[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    longint unsigned flush_cycle;
    longint unsigned hits;
    longint unsigned cycles;
    longint base;
    int closed;
    int first_index;
    int last_index;
    bit bridged;

    // +bridged_blocks costs each cluster a merge slot, to see the rate check fail
    bridged = $test$plusargs("bridged_blocks");
    base = 20'h4_0000;
    for (int b = 0; b <= delay; b++)
      for (int c = 0; c < 2; c++) begin
        int sensor;
        int slot;
        sensor = (2 * b + c) % 4;
        slot = traffic.pick_slot(sensor, 1024);
        traffic.add_block(sensor, 8 * (slot % 32), 8 * (slot / 32), 8, MAX_SIZE, 4, base + 16 * b + 8 * c, base,
                          bridged);
      end
    pool_send();
    wait_link_idle();
    wait_cycles(2 * 16 + 16);
    flush_cycle = u_tx.cycle;
    wait_cycles(48);

    model.drain();
    model.run_stream();
    model.take_records(expected);
    model.idle_flush();
    model.take_records(marker_closes);
    expected = {expected, marker_closes};
    wait_records(expected.size());
    collect(got, stamps);
    report_difference("saturated burst", expected, got);

    foreach (stamps[i])
      if (stamps[i] < flush_cycle) fail($sformatf("saturated burst: record %s before the flush", record_text(got[i])));
    closed = stamps.size() - marker_closes.size();
    first_index = closed / 4;
    last_index = 3 * closed / 4;
    if (closed < 16) begin
      fail($sformatf("saturated burst: %0d records closed before the flush marker", closed));
    end else begin
      hits = 0;
      for (int i = first_index + 1; i <= last_index; i++) hits += got[i][24:20];
      cycles = stamps[last_index] - stamps[first_index];
      $display("saturated burst: %0d records, the last %0d closed at the flush marker", stamps.size(),
               marker_closes.size());
      $display("saturated burst: %0d hits in %0d clk cycles between records %0d and %0d", hits, cycles, first_index,
               last_index);
      $display("FIGURE cycles_per_hit %0.3f", real'(cycles) / real'(hits));
      if (cycles > 2 * hits)
        fail($sformatf("saturated burst: %0d clk cycles for %0d hits, slower than one hit every two cycles", cycles,
                       hits));
    end
  endtask

  // wait for count records, or until the output link has been quiet for quiet_ns
  task automatic wait_records_or_quiet(int count, real quiet_ns = 10000.0);
    int seen;
    realtime since;
    seen = u_tx.records.size();
    since = $realtime;
    while (u_tx.records.size() < count && $realtime - since < quiet_ns) begin
      #(200.0);
      if (u_tx.records.size() != seen || u_tx.beat != 0) begin
        seen = u_tx.records.size();
        since = $realtime;
      end
    end
    #(3000.0);
  endtask

  // Buckets T - 28 to T hold 15 four-hit clusters each, none touching
  // another, and are let go by a commanded flush. A hit of bucket T goes
  // first, so nothing is released before the flush. With a window of 255
  // ticks no entry lapses, so once each bank holds eight open entries every
  // allocation forces a close. A four-hit record takes 8 clk on the output
  // link, two cycles a hit, so the figure reads 2.000 at best, and a core
  // that keeps pace with the link only on average reads above it.
  task automatic full_bank_burst();
    localparam int DELAY = 28;
    localparam int CLUSTERS = 15;
    bit [63:0] expected[$];
    bit [63:0] marker_closes[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    longint unsigned flush_cycle;
    longint unsigned forced_before;
    longint unsigned hits;
    longint unsigned cycles;
    longint first;
    int order[$];
    int closed;
    int first_index;
    int last_index;

    configure(255, DELAY, 0);
    forced_before = model.counter[FORCED_CLOSES];

    // bucket T, then T - 28 onwards
    first = 20'h5_0000;
    order.push_back(0);
    for (int j = DELAY; j > 0; j--) order.push_back(j);
    foreach (order[n])
      for (int c = 0; c < CLUSTERS; c++) begin
        int j;
        int k;
        int x;
        int y;
        longint t;
        j = order[n];
        k = CLUSTERS * j + c;
        x = 16 * (k % 16) + 7;
        y = 16 * ((k / 16) % 16) + 7;
        t = first + 16 * (DELAY - j) + c;
        for (int i = 0; i < 4; i++)
          send(make_hit(2'(c % 4), 8'(x + i % 2), 8'(y + i / 2), 10'(pick(1, 1023)), 20'(t)));
      end
    wait_link_idle();
    wait_cycles(64);

    model.drain();
    model.run_stream();
    model.take_records(expected);
    flush_cycle = u_tx.cycle;
    write_register(COMMAND, 16'h0001);
    model.flush();
    model.settle();
    model.take_records(marker_closes);
    expected = {expected, marker_closes};
    wait_records_or_quiet(expected.size());
    collect(got, stamps);
    report_difference("full bank burst", expected, got);

    foreach (stamps[i])
      if (stamps[i] < flush_cycle) fail($sformatf("full bank burst: record %s before the flush", record_text(got[i])));
    closed = stamps.size() - marker_closes.size();
    first_index = closed / 4;
    last_index = 3 * closed / 4;
    $display("full bank burst: %0d records, %0d forced closes in the model, the last %0d closed at the flush marker",
             stamps.size(), model.counter[FORCED_CLOSES] - forced_before, marker_closes.size());
    if (closed < 16) begin
      fail($sformatf("full bank burst: %0d records closed before the flush marker", closed));
    end else begin
      hits = 0;
      for (int i = first_index + 1; i <= last_index; i++) hits += got[i][24:20];
      cycles = stamps[last_index] - stamps[first_index];
      $display("full bank burst: %0d hits in %0d clk cycles between records %0d and %0d", hits, cycles, first_index,
               last_index);
      $display("FIGURE full_bank_cycles_per_hit %0.3f", real'(cycles) / real'(hits));
      if (cycles > 2 * hits)
        fail($sformatf("full bank burst: %0d clk cycles for %0d hits, slower than one hit every two cycles", cycles,
                       hits));
    end
    check_counters("full bank burst");
  endtask

  // 2,500 four-hit clusters, sensor after sensor, each 1 to 3 ticks after the
  // one before, sent back to back at the input link's full rate. About 25
  // clusters of a sensor lie within the window, so every cluster after a
  // bank's first eight forces a close. Each lies in a 4x4 grid cell not used
  // by the sensor's last 48, because a cluster that touched an open one could
  // merge two entries, and an allocation soon after a merge depends on the
  // RTL's timing. +full_bank_gap=N puts up to N idle beats after each hit, to
  // see the rate check fail.
  task automatic full_bank_stream();
    localparam int EVENTS = 2500;
    bit [63:0] expected[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    longint unsigned sent_before;
    longint unsigned recorded_before;
    longint unsigned forced_before;
    longint unsigned fifo_lost_before;
    longint unsigned fifo_lost_after;
    longint unsigned overflow_before;
    longint unsigned overflow_after;
    longint lost;
    longint t;
    real per_us;
    int gap_max;
    int errors_before;

    gap_max = 0;
    void'($value$plusargs("full_bank_gap=%d", gap_max));
    configure(200, 3, 0);
    read_counter(FIFO_LOST, fifo_lost_before);
    read_counter(WINDOW_OVERFLOW_DROPS, overflow_before);
    forced_before = model.counter[FORCED_CLOSES];
    sent_before = hits_sent;
    recorded_before = hits_recorded;

    t = 20'h6_0000;
    for (int e = 0; e < EVENTS; e++) begin
      int slot;
      int x;
      int y;
      t += pick(1, 3);
      slot = traffic.pick_slot(e % 4, 4096);
      x = 4 * (slot % 64) + pick(0, 1);
      y = 4 * (slot / 64) + pick(0, 1);
      for (int i = 0; i < 4; i++) begin
        send(make_hit(2'(e % 4), 8'(x + i % 2), 8'(y + i / 2), 10'(pick(1, 1023)), 20'(t)));
        if (gap_max > 0) u_link.gap(pick(0, gap_max));
      end
    end
    link_hit_times.delete();
    watch_link = 1;
    wait_link_idle();
    watch_link = 0;

    flush_model_records(FLUSH_COMMAND, expected);
    wait_records_or_quiet(expected.size());
    collect(got, stamps);
    report_difference("full bank stream", expected, got);
    read_counter(FIFO_LOST, fifo_lost_after);
    read_counter(WINDOW_OVERFLOW_DROPS, overflow_after);

    per_us = 0.0;
    if (link_hit_times.size() > 1)
      per_us = 1000.0 * (link_hit_times.size() - 1) / (link_hit_times[$] - link_hit_times[0]);
    lost = longint'(hits_sent - sent_before) - longint'(hits_recorded - recorded_before);
    $display("full bank stream: %0d hits at the link pins, %0.2f per us, %0d forced closes in the model",
             link_hit_times.size(), per_us, model.counter[FORCED_CLOSES] - forced_before);
    $display("full bank stream: fifo_lost rose by %0d and window_overflow_drops by %0d",
             fifo_lost_after - fifo_lost_before, overflow_after - overflow_before);
    $display("FIGURE full_bank_lost_hits %0d", lost);
    if (per_us < 49.9)
      fail($sformatf("full bank stream: %0.2f hits per us at the link pins, below the full rate", per_us));
    if (lost != 0) fail($sformatf("full bank stream: %0d hits sent, %0d in records", hits_sent - sent_before,
                                  hits_recorded - recorded_before));
    if (fifo_lost_after != fifo_lost_before || overflow_after != overflow_before)
      fail($sformatf("full bank stream: %0d hits lost at the link FIFO and %0d dropped by window overflow",
                     fifo_lost_after - fifo_lost_before, overflow_after - overflow_before));

    // counts that went wrong are taken from the chip, so the final interval is judged on its own
    errors_before = errors;
    check_counters("full bank stream");
    if (errors != errors_before) adopt_counters('1);
  endtask

  // Single-hit clusters fill every bank in bucket T, and in bucket T + 1 later hits join the
  // first entries allocated, so their last times become the newest. A new cluster then forces a
  // close, and in bucket T + 2 a probe beside each first hit joins its entry if it is still open.
  // A victim taken by allocation order closes a joined entry, so the records change. The release
  // delay holds every hit until the flush, so each join and its forced close issue back to back.
  // The tot values are fixed, so the draws after this phase are those of the test without it.
  task automatic full_bank_victim();
    int alloc_time[4][$];
    int joined[4];
    longint unsigned forced_before;
    longint t;

    configure(255, 28, 0);
    forced_before = model.counter[FORCED_CLOSES];
    t = 20'h9_0000;
    for (int e = 0; e < entries; e++) begin
      alloc_time[0].push_back(e < 2 ? e : e - 1);
      alloc_time[1].push_back(e);
      alloc_time[2].push_back(e);
      alloc_time[3].push_back(e == 0 ? 5 : (e == 1 ? 2 : e + 4));
    end
    joined = '{1, 3, entries - 1, 0};

    // fill the banks
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < entries; e++)
        send(make_hit(2'(s), 8'(10 + 20 * e), 30, 10'(100 + 10 * e + s), 20'(t + alloc_time[s][e])));

    // sensor 0 ties two untouched entries, sensor 3 ties entry 1 to entry 0 by a join
    send(make_hit(3, 30, 31, 250, 20'(t + 5)));

    // joins, then the forced close on the same sensor
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < joined[s]; e++)
        send(make_hit(2'(s), 8'(10 + 20 * e), 31, 10'(300 + 10 * e + s), 20'(t + 16 + e)));
      send(make_hit(2'(s), 200, 200, 10'(700 + s), 20'(t + 31)));
    end

    // probes beside the first hits
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < entries; e++)
        send(make_hit(2'(s), 8'(11 + 20 * e), 30, 10'(500 + 10 * e + s), 20'(t + 32 + e)));

    end_interval("full bank victim", FLUSH_COMMAND);
    $display("full bank victim: %0d forced closes in the model", model.counter[FORCED_CLOSES] - forced_before);
    check_counters("full bank victim");
  endtask

  // Each sensor has a bucket of its own from start, so the order within it is the order sent.
  // Entry e is allocated at start, or a tick later where late[e] is set, and joined again at the
  // same time from the highest entry down, so every pair is written from both sides. Allocations
  // at later times then force a close each, and after every close a probe at its own entry's
  // time joins each entry that must still be open. An entry closed out of turn shows as a probe
  // that opens a cluster of its own. A bucket takes 52 hits of its 64 slots.
  task automatic full_bank_tie_case(string label, longint start, bit [MAX_ENTRIES-1:0] late);
    for (int s = 0; s < 4; s++) begin
      longint t;
      int order[$];
      t = start + 16 * s;

      // oldest last time first, lowest index on a tie
      for (int e = 0; e < entries; e++) if (!late[e]) order.push_back(e);
      for (int e = 0; e < entries; e++) if (late[e]) order.push_back(e);

      for (int e = 0; e < entries; e++)
        send(make_hit(2'(s), 8'(10 + 20 * e), 40, 10'(100 + 10 * e + s), 20'(t + late[e])));
      for (int e = entries - 1; e >= 0; e--)
        send(make_hit(2'(s), 8'(10 + 20 * e), 41, 10'(200 + 10 * e + s), 20'(t + late[e])));

      // forced closes and probes
      for (int n = 0; n < entries; n++) begin
        send(make_hit(2'(s), 8'(10 + 20 * n), 200, 10'(600 + 10 * n + s), 20'(t + 2 + n)));
        for (int k = n + 1; k < entries; k++)
          send(make_hit(2'(s), 8'(11 + 20 * order[k]), 40, 10'(400 + 10 * order[k] + s), 20'(t + late[order[k]])));
      end
    end
    end_interval(label, FLUSH_COMMAND);
  endtask

  // Full banks whose forced closes are decided on ties of the last time and on a tick's
  // difference, at an even and at an odd tick. One case ties all entries, and two put alternate
  // entries a tick later, the odd ones and then the even ones.
  task automatic full_bank_ties();
    longint unsigned forced_before;

    configure(255, 28, 0);
    forced_before = model.counter[FORCED_CLOSES];
    for (int parity = 0; parity < 2; parity++) begin
      longint start;
      string tick;
      start = 20'hA_0000 + 20'h400 * parity + parity;
      tick = parity == 0 ? "even" : "odd";
      full_bank_tie_case({"full bank ties: one ", tick, " tick"}, start, '0);
      full_bank_tie_case({"full bank ties: odd entries a tick after an ", tick, " one"}, start + 20'h100, 16'h00aa);
      full_bank_tie_case({"full bank ties: even entries a tick after an ", tick, " one"}, start + 20'h200, 16'h0055);
    end
    $display("full bank ties: %0d forced closes in the model", model.counter[FORCED_CLOSES] - forced_before);
    check_counters("full bank ties");
  endtask

  // every bank full, in a saturated burst and at the input link's full rate
  task automatic test_full_bank();
    full_bank_burst();
    full_bank_stream();
    full_bank_victim();
    full_bank_ties();
    final_interval("full bank");
    check_counters("full bank");
  endtask

  // scored random traffic over several flush intervals
  task automatic test_random();
    longint base;
    longint high_bases[2] = '{'h1_fe80, 'h7_fd00};

    // four-hit clusters at full rate, equal clusters on sensors 0 and 2
    configure(4, 2, 0);
    base = 20'h0_2000;
    traffic.add_square_traffic(base, 40, 2, 24);
    for (int b = 0; b < 40; b += 5) begin
      int slot;
      slot = traffic.pick_slot(0, 4096);
      traffic.reserve_slot(2, slot);
      for (int i = 0; i < 4; i++) begin
        bit [47:0] h;
        h = make_hit(0, 8'(4 * (slot % 64) + i % 2), 8'(4 * (slot / 64) + i / 2), 10'(pick(1, 1023)),
                     20'(base + 16 * b + 3 + i / 2));
        traffic.add(h, (16 * b + 3) * 4 + i);
        traffic.add({2'd2, h[45:0]}, (16 * b + 3) * 4 + i);
      end
    end
    pool_send();
    end_interval("random squares", FLUSH_COMMAND);

    // groups that merge, with idle gaps on the link
    configure(12, 5, 6);
    base = 20'h2_0000;
    for (int b = 0; b < 36; b++)
      for (int s = 0; s < 4; s++) begin
        int slot;
        int compact;
        slot = traffic.pick_slot(s, 1024);
        compact = pick(0, 9) < 6;
        traffic.add_group(s, 8 * (slot % 32), 8 * (slot / 32), base + 16 * b + pick(0, 8), base, pick(1, 14),
                  pick(0, 6), compact ? 2 : 3, pick(0, 9) == 0, 32);
      end
    pool_send(4);
    end_interval("random groups", FLUSH_IDLE);

    // across the time wrap, with zero-charge groups
    configure(20, 3, 0);
    base = 20'hf_fe00;
    for (int b = 0; b < 48; b++) begin
      int s;
      int slot;
      s = b % 4;
      slot = traffic.pick_slot(s, 1024);
      traffic.add_group(s, 8 * (slot % 32), 8 * (slot / 32), base + 16 * b + pick(0, 4), base, pick(2, 20), pick(0, 10),
                3, pick(0, 3) == 0, 20);
    end
    pool_send(2);
    end_interval("random groups across the time wrap", FLUSH_COMMAND);

    // across time bits 17 and 19, with a window wide enough to cross 512-tick boundaries
    configure(40, 3, 0);
    foreach (high_bases[i]) begin
      base = high_bases[i];
      for (int b = 0; b < 40; b++) begin
        int s;
        int slot;
        s = (b + i) % 4;
        slot = traffic.pick_slot(s, 1024);
        traffic.add_group(s, 8 * (slot % 32), 8 * (slot / 32), base + 16 * b + pick(0, 8), base, pick(2, 16),
                  pick(0, 40), 3, 0, 20);
      end
      pool_send(2);
      end_interval($sformatf("random groups from 0x%05h", 20'(base)), FLUSH_COMMAND);
    end

    // a short window and delay
    configure(2, 1, 3);
    base = 20'h5_5550;
    traffic.add_square_traffic(base, 30, 1, 6);
    pool_send();
    end_interval("random squares, window 2, delay 1", FLUSH_IDLE);

    final_interval("random");
    check_counters("random");
  endtask

  // A commanded flush drains a backlog of two 16-hit blocks per bucket, held
  // by the release delay, while the next hits are filed. They lie beside
  // three held blocks and within the window of their hits, so they would
  // join those clusters if they passed the marker. The last pair takes a
  // jump while the marker is still due.
  task automatic hits_during_flush(string label, longint first_bucket);
    bit [63:0] backlog[$];
    bit [63:0] later[$];
    bit [63:0] got[$];
    bit [63:0] got_backlog[$];
    bit [63:0] got_later[$];
    longint unsigned stamps[$];
    longint unsigned sent_cycle;
    longint last_start;
    int delay;
    int halfway;

    delay = 8;
    configure(8, delay, 0);
    last_start = 16 * (first_bucket + delay);

    // backlog, newest bucket first so that the window starts at first_bucket
    for (int n = 0; n <= delay; n++) begin
      int offset;
      offset = n == 0 ? delay : n - 1;
      for (int i = 0; i < 32; i++)
        send(make_hit(2'((offset + 2 * (i / 16)) % 4), 8'(10 + 20 * offset + i % 4),
                      8'(40 + 80 * (i / 16) + (i % 16) / 4), 10'(pick(20, 700)),
                      20'(16 * (first_bucket + offset) + (i % 16) / 4)));
    end
    settle();

    write_register(COMMAND, 16'h0001);
    model.flush();
    model.take_records(backlog);

    // beside the blocks of the last, middle and first buckets, then the jump
    send(make_hit(0, 8'(10 + 20 * delay + 4), 40, 310, 20'(last_start + 5)));
    send(make_hit(0, 8'(10 + 20 * delay + 4), 41, 320, 20'(last_start + 6)));
    send(make_hit(2, 89, 122, 330, 20'(16 * (first_bucket + 4) + 6)));
    send(make_hit(2, 89, 123, 340, 20'(16 * (first_bucket + 4) + 7)));
    send(make_hit(0, 14, 43, 350, 20'(16 * first_bucket + 4)));
    send(make_hit(1, 200, 200, 360, 20'(last_start + 700)));
    send(make_hit(1, 201, 200, 370, 20'(last_start + 701)));
    wait_link_idle();
    sent_cycle = u_tx.cycle;

    flush_model_records(FLUSH_COMMAND, later);
    wait_records(backlog.size() + later.size());
    collect(got, stamps);
    foreach (got[i])
      if (i < backlog.size()) got_backlog.push_back(got[i]);
      else got_later.push_back(got[i]);
    report_difference({label, ": records of the flushed backlog"}, backlog, got_backlog);
    report_difference({label, ": records of the hits after the flush"}, later, got_later);

    // The case tests nothing unless those hits met the drain. Half of the
    // flush's records must still be ahead when they have left the link.
    halfway = backlog.size() / 2;
    if (stamps.size() <= halfway) begin
      fail($sformatf("%s: %0d records, too few to tell whether the hits met the drain", label, stamps.size()));
    end else begin
      $display("%s: hits after the flush sent by cycle %0d, record %0d of the flush's %0d left at cycle %0d",
               label, sent_cycle, halfway, backlog.size(), stamps[halfway]);
      if (sent_cycle >= stamps[halfway])
        fail($sformatf("%s: the hits after the flush left the link at cycle %0d, after record %0d of %0d (cycle %0d), %s",
                       label, sent_cycle, halfway, backlog.size(), stamps[halfway], "so they missed the drain"));
    end
  endtask

  // the time sorter's directed cases
  task automatic test_sorter();
    bit [63:0] expected[$];
    bit [63:0] fixed[$];
    bit [63:0] optional[$];
    bit [63:0] got[$];
    bit [63:0] missing[$];
    bit [63:0] unexpected[$];
    longint unsigned stamps[$];
    longint unsigned lost_before;
    longint unsigned lost_after;
    longint t;
    int seen;

    configure(8, 2, 0);

    // the first hit after reset and after a flush sets the window a delay back
    send(make_hit(1, 10, 20, 100, 1603));
    send(make_hit(1, 11, 20, 200, 1597));
    send(make_hit(1, 10, 21, 300, 1598));
    send(make_hit(1, 11, 21, 400, 1601));
    end_interval("first hits after reset", FLUSH_COMMAND);
    t = 20'h8_6433;
    send(make_hit(3, 200, 20, 10, 20'(t)));
    send(make_hit(3, 201, 20, 20, 20'(t - 6)));
    send(make_hit(3, 200, 21, 30, 20'(t - 5)));
    send(make_hit(3, 201, 21, 40, 20'(t - 2)));
    end_interval("first hits after a flush", FLUSH_COMMAND);

    // A first beat where a second is expected is a framing error, and the
    // new beat starts a hit. The count rides in with the next written hit.
    u_link.beat(1, 24'h12_3456);
    send(make_hit(2, 100, 100, 321, 20'h0_0400));
    u_link.beat(0, 24'hab_cdef);
    u_link.gap(3);
    u_link.beat(1, 24'h65_4321);
    u_link.beat(1, 24'h65_4321);
    send(make_hit(2, 110, 100, 123, 20'h0_0401));
    model.counter[FRAMING_ERRORS] += 3;
    end_interval("framing errors", FLUSH_COMMAND);

    // late hits, a jump and gaps that read as late
    for (int i = 0; i < 4; i++) send(make_hit(0, 8'(40 + i % 2), 8'(40 + i / 2), 10'(50 + i), 20'(5000 + i / 2)));
    for (int i = 0; i < 4; i++) send(make_hit(0, 8'(60 + i % 2), 8'(40 + i / 2), 10'(60 + i), 20'(5100 + i / 2)));
    settle();
    send(make_hit(0, 80, 40, 70, 20'(5100 - 600)));
    settle();
    for (int i = 0; i < 4; i++) send(make_hit(1, 8'(40 + i % 2), 8'(40 + i / 2), 10'(80 + i), 20'(5700 + i / 2)));
    settle();
    send(make_hit(1, 90, 90, 90, 20'(5701 + (1 << 19) + 100)));
    send(make_hit(1, 92, 90, 91, 20'(5701 + (1 << 20) - 100)));
    for (int i = 0; i < 4; i++) send(make_hit(1, 8'(100 + i % 2), 8'(100 + i / 2), 10'(90 + i), 20'(5710 + i)));
    end_interval("late hits and a jump", FLUSH_COMMAND);

    // out-of-order hits inside one bucket
    t = 20'h0_2340;
    send(make_hit(2, 10, 10, 11, 20'(t + 8)));
    send(make_hit(2, 20, 10, 12, 20'(t + 15)));
    send(make_hit(2, 11, 10, 13, 20'(t + 1)));
    send(make_hit(2, 21, 10, 14, 20'(t + 7)));
    send(make_hit(2, 10, 11, 15, 20'(t + 7)));
    send(make_hit(2, 20, 11, 16, 20'(t + 11)));
    send(make_hit(2, 11, 11, 17, 20'(t + 5)));
    send(make_hit(2, 21, 11, 18, 20'(t + 9)));
    send(make_hit(3, 50, 50, 19, 20'(t + 18)));
    send(make_hit(3, 60, 50, 20, 20'(t + 4)));
    send(make_hit(3, 61, 50, 21, 20'(t + 3)));
    end_interval("out-of-order hits in a bucket", FLUSH_COMMAND);

    // release running ahead of hits still buffered for the banks
    configure(20, 2, 0);
    t = 20'h0_3000;
    send(make_hit(3, 50, 50, 300, 20'(t + 15)));
    send(make_hit(3, 51, 50, 310, 20'(t + 15)));
    for (int c = 0; c < 9; c++) traffic.add_square(c % 3, 8 * c, 100, t + 16 + c, t, 0);
    pool_send();
    send(make_hit(3, 50, 51, 320, 20'(t + 33)));
    send(make_hit(3, 51, 51, 330, 20'(t + 33)));
    send(make_hit(0, 200, 200, 5, 20'(t + 9 * 16 + 3)));
    send(make_hit(1, 200, 200, 6, 20'(t + 9 * 16 + 4)));
    end_interval("release ahead of buffered hits", FLUSH_COMMAND);
    configure(8, 2, 0);

    // a full bucket drops its 65th hit
    t = 20'h0_4000;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < 8; i++)
          send(make_hit(2'(s), 8'(20 + 10 * c + i % 2), 8'(20 + i / 2), 10'(pick(1, 1023)), 20'(t + 2 * c + i)));
    send(make_hit(0, 21, 24, 99, 20'(t + 8)));
    end_interval("bucket full", FLUSH_COMMAND);

    // a flush with nothing held still counts
    end_interval("flush with nothing held", FLUSH_COMMAND);

    // traffic across the time wrap
    t = 20'hf_ff80;
    for (int b = 0; b < 16; b++) traffic.add_square(b % 4, 8 * b, 8 * b, t + 16 * b + 6, t, 8);
    traffic.add(make_hit(1, 200, 70, 10, 20'hf_fffe), 4 * (20'hf_fffe - t));
    traffic.add(make_hit(1, 201, 70, 20, 20'h0_0001), 4 * (20'hf_fffe - t) + 1);
    traffic.add(make_hit(1, 200, 71, 30, 20'hf_ffff), 4 * (20'hf_fffe - t) + 2);
    traffic.add(make_hit(1, 201, 71, 40, 20'h0_0002), 4 * (20'hf_fffe - t) + 3);
    pool_send();
    end_interval("time wrap", FLUSH_COMMAND);

    // a jump with 20 buckets held: what follows must fit the link FIFO
    configure(8, 20, 0);
    t = 20'h0_6000;
    for (int b = 0; b < 20; b++)
      for (int i = 0; i < 3; i++)
        send(make_hit(0, 8'(10 * (b % 20) + i % 2), 8'(60 + i / 2), 10'(pick(1, 1023)), 20'(t + 16 * b + 5 + i)));
    settle();
    t = t + 16 * 19 + 2000;
    for (int i = 0; i < 8; i++)
      send(make_hit(2'(1 + i / 4), 8'(30 + i % 2), 8'(30 + (i / 2) % 2), 10'(pick(1, 1023)), 20'(t + i / 3)));
    settle();
    end_interval("jump with buckets held", FLUSH_COMMAND);

    // the same with more than the FIFO holds: losses are whole hits and counted
    t = 20'h0_9000;
    for (int i = 0; i < 48; i++)
      send(make_hit(2'(1 + i % 3), 8'(20 * (i / 12) + (i / 3) % 2), 8'(200 + (i / 6) % 2), 10'(100 + i), 20'(t - 16 + i / 4)));
    for (int b = 0; b < 20; b++)
      for (int i = 0; i < 3; i++)
        send(make_hit(0, 8'(10 * (b % 20) + i % 2), 8'(60 + i / 2), 10'(pick(1, 1023)), 20'(t + 16 * b + 5 + i)));
    settle();
    read_counter(FIFO_LOST, lost_before);
    t = t + 16 * 19 + 2000;
    send(make_hit(0, 30, 30, 10'(pick(1, 1023)), 20'(t)));
    optional.delete();
    for (int i = 0; i < 15; i++) begin
      bit [47:0] h;
      h = make_hit(2'(1 + i % 3), 8'(12 * (i / 3)), 8'(100), 10'(pick(1, 1023)), 20'(t + 1));
      optional.push_back(single_record(h));
      u_link.hit(h);
      hits_sent++;
    end
    settle();

    // the lost count crosses with the next written hit
    send(make_hit(0, 60, 30, 10'(pick(1, 1023)), 20'(t + 2)));
    settle();
    flush_model_records(FLUSH_COMMAND, fixed);
    wait_output_quiet();
    collect(got, stamps);
    read_counter(FIFO_LOST, lost_after);
    record_difference(fixed, got, missing);
    record_difference(got, fixed, unexpected);
    if (missing.size() != 0) report_difference("fifo overflow: records of held hits", fixed, got);
    record_difference(unexpected, optional, missing);
    if (missing.size() != 0) report_difference("fifo overflow: records of hits after the jump", optional, unexpected);
    seen = unexpected.size();
    if (seen + (lost_after - lost_before) != 15)
      fail($sformatf("fifo overflow: %0d hits after the jump recorded and %0d counted lost, of 15 sent", seen,
                     lost_after - lost_before));
    $display("fifo overflow: %0d of 15 hits after the jump lost and counted", lost_after - lost_before);
    if (lost_after == lost_before) fail("fifo overflow: no hit after the jump was lost");
    model.counter[HITS_IN] += seen;
    model.counter[FIFO_LOST] += lost_after - lost_before;
    model.counter[CLUSTERS_CLOSED] += seen;
    hits_recorded += lost_after - lost_before;

    // a jump while the head bucket waits for a long drain is dropped, not taken
    configure(8, 2, 0);
    t = 20'h0_b000;
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 30; i++)
          send(make_hit(2'((b + k) % 4), 8'(10 + i), 8'(10 + 40 * k + 8 * b), 10'(pick(1, 1023)), 20'(t + 16 * b + i / 2)));
    settle();
    model.set_release_hold(1);
    send(make_hit(0, 200, 200, 1, 20'(t + 32 + 1000)));
    send(make_hit(0, 210, 200, 2, 20'(t + 32 + 1000 + 16)));
    send(make_hit(0, 220, 200, 3, 20'(t + 32 + 2000)));
    settle(8000.0);
    model.set_release_hold(0);
    end_interval("window overflow while a release waits", FLUSH_COMMAND);

    hits_during_flush("hits during a flush", 'hd00);

    final_interval("sorter");
    check_counters("sorter");
  endtask

  // The first hit, at first_bucket, takes delay buckets of margin, and the
  // next hit jumps by the least it can, twice where jumps is 2. A hit five
  // buckets before the first is then late, as is one just before the new
  // window's start, while one just after it is filed. With a window of 0
  // every cluster is one hit and closes as a later bucket is issued, so the
  // records leave in release order.
  task automatic jump_margin_case(int delay, int jumps, bit edges, longint first_bucket);
    bit [63:0] expected[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    string label;
    string probe;
    longint jump_bucket;
    longint start;
    int margin;
    int errors_before;

    probe = edges ? "window start" : "hit before the drained bucket";
    label = $sformatf("jump margin, delay %0d, jumps %0d, %s", delay, jumps, probe);
    margin = delay < 16 ? delay : 31 - delay;
    configure(0, delay, 0);
    send(make_hit(0, 20, 20, 100, 20'(16 * first_bucket + 8)));
    jump_bucket = first_bucket + 32 - delay;
    send(make_hit(0, 40, 20, 200, 20'(16 * jump_bucket + 8)));
    if (jumps > 1) begin
      jump_bucket = jump_bucket - margin + 32;
      send(make_hit(0, 60, 20, 300, 20'(16 * jump_bucket + 8)));
    end
    start = jump_bucket - margin;
    if (edges) begin
      send(make_hit(0, 80, 80, 400, 20'(16 * start - 2)));
      send(make_hit(0, 100, 80, 500, 20'(16 * start + 2)));
    end else begin
      send(make_hit(0, 80, 80, 400, 20'(16 * (first_bucket - 5) + 8)));
    end

    flush_model_records(FLUSH_COMMAND, expected);
    wait_records(expected.size());
    collect(got, stamps);
    report_difference(label, expected, got);
    for (int i = 1; i < got.size(); i++)
      if (time_diff({got[i][19:4], 4'h0}, {got[i - 1][19:4], 4'h0}) < 0)
        fail($sformatf("%s: record %s leaves after one of bucket 0x%04h", label, record_text(got[i]),
                       got[i - 1][19:4]));

    // counts that went wrong are taken from the chip, so the next case is judged on its own
    errors_before = errors;
    check_counters(label);
    if (errors != errors_before) adopt_counters('1);
  endtask

  // jumps at and above a delay of 16, where the margin shrinks to 31 - delay
  task automatic test_jump_margin();
    int delays[4] = '{20, 31, 16, 15};
    longint bucket;

    bucket = 'h1000;
    foreach (delays[i])
      for (int edges = 0; edges < 2; edges++) begin
        jump_margin_case(delays[i], 1, edges, bucket);
        bucket += 'h100;
      end
    for (int edges = 0; edges < 2; edges++) begin
      jump_margin_case(20, 2, edges, bucket);
      bucket += 'h100;
    end

    final_interval("jump margin");
    check_counters("jump margin");
  endtask

  // a hit placed along one axis and across the other
  function automatic bit [47:0] axis_hit(int sensor, bit vertical, int along, int across, int tot, longint stamp);
    if (vertical) return make_hit(2'(sensor), 8'(across), 8'(along), 10'(tot), 20'(stamp));
    return make_hit(2'(sensor), 8'(along), 8'(across), 10'(tot), 20'(stamp));
  endfunction

  // One box per bank entry, each a line of four pixels, three pixels apart
  // along one axis. A probe in each gap joins one neighbour and misses the
  // other by two pixels. Then one gap is bridged into a merge, and one between
  // two heavy boxes into a refused merge. Over eight rounds the row is rotated,
  // mirrored and its probes swapped, so every entry meets each edge bit set
  // and clear on both of its sides.
  task automatic box_row(int sensor, bit vertical, int round, longint t);
    int start;
    int across;
    int position[MAX_ENTRIES];
    int column[MAX_ENTRIES];
    bit join_left[MAX_ENTRIES];
    bit mirror;
    bit upward;
    int merged_gap;
    int refused_gap;
    int hit_number;

    mirror = round % 2;
    start = round % 8 < 4 ? 2 : 70;
    if (mirror) start = 255 - 3 * (entries - 1) - start;
    for (int e = 0; e < entries; e++) begin
      position[e] = (e + (round % 8 < 4 ? 0 : entries / 2)) % entries;
      if (mirror) position[e] = entries - 1 - position[e];
    end
    for (int q = 0; q < entries; q++) column[q] = start + 3 * q;
    for (int g = 0; g < entries - 1; g++) join_left[g] = ((g % 2) ^ ((round % 4) / 2)) == 0;
    across = pick(1, 251);
    upward = (sensor + round) % 2;
    merged_gap = (5 * round + sensor + 1) % (entries - 1);
    refused_gap = (merged_gap + (entries - 1) / 2) % (entries - 1);

    // first hits in entry order, then the rest of each line
    for (int e = 0; e < entries; e++)
      send(axis_hit(sensor, vertical, column[position[e]], upward ? across : across + 3, pick(1, 1023), t + e));
    hit_number = 0;
    for (int e = 0; e < entries; e++)
      for (int i = 1; i < 4; i++) begin
        send(axis_hit(sensor, vertical, column[position[e]], upward ? across + i : across + 3 - i, pick(1, 1023),
                      t + 16 + hit_number * 48 / (3 * entries)));
        hit_number++;
      end

    // heavy boxes on both sides of the refused gap
    for (int i = 0; i < 28; i++)
      send(axis_hit(sensor, vertical, column[refused_gap + i % 2], across + (i / 2) % 4, pick(1, 1023), t + 64 + i));

    // gap probes
    for (int g = 0; g < entries - 1; g++)
      send(axis_hit(sensor, vertical, column[g] + (join_left[g] ? 1 : 2), g % 2 ? across + 3 : across, pick(1, 1023),
                    t + 96 + 2 * g));

    // bridges through the column each gap has left
    send(axis_hit(sensor, vertical, column[merged_gap] + (join_left[merged_gap] ? 2 : 1), across + 1, pick(1, 1023),
                  t + 128));
    send(axis_hit(sensor, vertical, column[refused_gap] + (join_left[refused_gap] ? 2 : 1), across + 2, pick(1, 1023),
                  t + 129));
  endtask

  // Rows on every sensor and both axes, in four intervals that each cross
  // one of the time bits 17, 18, 19 and the wrap. Slots 320 ticks apart put
  // some rows across a 512-tick boundary and keep each sensor's rows apart
  // by more than the window.
  task automatic box_rows();
    longint base;
    configure(120, 2, 0);
    for (int i = 0; i < 4; i++) begin
      base = (longint'(1) << (17 + i)) - 2560;
      for (int z = 0; z < 16; z++) box_row(z % 4, (z / 4) % 2, 2 * i + z / 8, base + 320 * z);
      end_interval($sformatf("box rows across 0x%05h", 20'(base + 2560)), FLUSH_COMMAND);
    end
  endtask

  // pairs that meet across a 512-tick boundary, at and beyond the window, on every sensor
  task automatic boundary_pairs(longint boundary);
    longint first_time[6] = '{-3, -4, 4, 5, 6, -1};
    longint second_time[6] = '{2, 2, 0, 0, 0, -3};
    configure(5, 2, 0);

    // the bucket before the boundary, then the one after it
    for (int s = 0; s < 4; s++)
      foreach (first_time[p])
        if (first_time[p] < 0) begin
          send(make_hit(2'(s), 8'(20 + 10 * p + 40 * s), 50, 10'(pick(1, 1023)), 20'(boundary + first_time[p])));
          if (second_time[p] < 0)
            send(make_hit(2'(s), 8'(21 + 10 * p + 40 * s), 50, 10'(pick(1, 1023)), 20'(boundary + second_time[p])));
        end
    for (int s = 0; s < 4; s++)
      foreach (first_time[p])
        if (first_time[p] >= 0)
          send(make_hit(2'(s), 8'(20 + 10 * p + 40 * s), 50, 10'(pick(1, 1023)), 20'(boundary + first_time[p])));
    for (int s = 0; s < 4; s++)
      foreach (second_time[p])
        if (second_time[p] >= 0)
          send(make_hit(2'(s), 8'(21 + 10 * p + 40 * s), 50, 10'(pick(1, 1023)), 20'(boundary + second_time[p])));
    end_interval($sformatf("pairs across 0x%05h", 20'(boundary)), FLUSH_COMMAND);
  endtask

  // Lapses and forced closes with the high time bits set. Only hits on
  // sensor 0 move on, so the other sensors' clusters close by lapse alone,
  // and their records must leave before the flush.
  task automatic lapse_at(longint base);
    bit [63:0] expected[$];
    configure(8, 2, 0);
    for (int s = 1; s < 4; s++)
      for (int i = 0; i < 4; i++)
        send(make_hit(2'(s), 8'(50 * s + i % 2), 8'(50 + i / 2), 10'(pick(1, 1023)), 20'(base + i / 2)));
    for (int c = 0; c < entries + 2; c++)
      send(make_hit(3, 8'(8 * c), 200, 10'(pick(1, 1023)), 20'(base + c / 2)));
    for (int i = 1; i <= 5; i++) send(make_hit(0, 8'(20 * i), 20, 10'(pick(1, 1023)), 20'(base + 64 * i)));
    settle();
    model.take_records(expected);
    check_records($sformatf("lapse at 0x%05h, before the flush", 20'(base)), expected);
    end_interval($sformatf("lapse at 0x%05h", 20'(base)), FLUSH_COMMAND);
  endtask

  // A hit that waits in E1 for a forced close has not been issued, so no
  // entry lapses against its bucket before the forced close is read. One hit
  // on each of sensors 1 to 3 lapses against the waiting hit's bucket but not
  // against the bucket before, so their records must leave after the forced
  // close's record. The tot values are fixed, so that the random cases after
  // this one keep their draws.
  task automatic forced_close_order(longint t);
    bit [63:0] expected[$];
    bit [63:0] got[$];
    bit [63:0] lapsing[$];
    bit [63:0] victim;
    longint unsigned stamps[$];
    longint unsigned victim_stamp;
    bit [47:0] h;

    configure(10, 2, 0);
    for (int s = 1; s < 4; s++) begin
      h = make_hit(2'(s), 200, 8'(40 * s), 10'(100 * s), 20'(t));
      send(h);
      lapsing.push_back(single_record(h));
    end
    for (int c = 0; c < entries; c++) begin
      h = make_hit(0, 8'(10 * c), 10, 10'(500 + c), 20'(t + 8 + c * 8 / entries));
      send(h);
      if (c == 0) victim = single_record(h);
    end
    send(make_hit(0, 200, 10, 600, 20'(t + 17)));
    flush_model_records(FLUSH_COMMAND, expected);
    wait_records(expected.size());
    collect(got, stamps);
    report_difference("forced close behind a waiting hit", expected, got);

    victim_stamp = 0;
    foreach (got[i]) if (got[i] == victim) victim_stamp = stamps[i];
    foreach (got[i])
      foreach (lapsing[j])
        if (got[i] == lapsing[j] && stamps[i] <= victim_stamp)
          fail($sformatf("forced close behind a waiting hit: lapsed record %s left before the forced close",
                         record_text(got[i])));
  endtask

  // A cluster on sensor 0, then a track on sensor 1 whose hits after the
  // first all join its entry, 4 ticks apart for 116 ticks. No hit on sensor 0
  // follows, so the sensor-0 cluster lapses only against the bucket of a
  // joining hit, and its record must leave before the flush. The last three
  // buckets of the track stay in the sorter until the flush.
  task automatic lapse_by_joins(longint t);
    bit [63:0] expected[$];
    configure(8, 2, 0);
    send(make_hit(0, 30, 30, 300, 20'(t)));
    send(make_hit(0, 31, 30, 301, 20'(t + 1)));
    for (int i = 0; i < 30; i++) send(make_hit(1, 8'(100 + i), 100, 10'(200 + i), 20'(t + 2 + 4 * i)));
    settle();
    model.take_records(expected);
    if (expected.size() == 0) fail("lapse by joins: the model closes nothing before the flush");
    check_records($sformatf("lapse by joins at 0x%05h, before the flush", 20'(t)), expected);
    end_interval($sformatf("lapse by joins at 0x%05h", 20'(t)), FLUSH_COMMAND);
  endtask

  // the cluster pipeline's directed cases
  task automatic test_cluster();
    longint t;
    longint unsigned forced;
    longint unsigned forced_before;
    longint boundaries[5] = '{'h0_3200, 'h2_0000, 'h4_0000, 'h8_0000, 'h10_0000};
    longint lapse_bases[5] = '{'h2_0100, 'h4_0100, 'h8_0100, 'he_0100, 'h1_ffc0};

    configure(10, 2, 0);

    // equal clusters on two sensors differ only in the sensor field
    t = 20'h0_1100;
    for (int i = 0; i < 4; i++) begin
      bit [47:0] h;
      h = make_hit(0, 8'(30 + i % 2), 8'(30 + i / 2), 10'(100 * (i + 1)), 20'(t + i));
      send(h);
      send({2'd2, h[45:0]});
      send({2'd1, h[45:0]});
      send({2'd3, h[45:0]});
    end
    end_interval("equal clusters on four sensors", FLUSH_COMMAND);

    // a merge of 10 and 12 hits
    t = 20'h0_1200;
    for (int i = 0; i < 10; i++) send(make_hit(1, 40, 8'(50 + i), 10'(pick(1, 1023)), 20'(t + i / 3)));
    for (int i = 0; i < 12; i++) send(make_hit(1, 42, 8'(50 + i), 10'(pick(1, 1023)), 20'(t + i / 3)));
    send(make_hit(1, 41, 55, 500, 20'(t + 4)));
    end_interval("merge of 10 and 12 hits", FLUSH_COMMAND);

    // 20 and 20 hits: the merge would pass 31, so the hit joins the lower entry
    t = 20'h0_1300;
    for (int i = 0; i < 20; i++) send(make_hit(2, 80, 8'(10 + i), 10'(pick(1, 1023)), 20'(t + i / 6)));
    for (int i = 0; i < 20; i++) send(make_hit(2, 82, 8'(10 + i), 10'(pick(1, 1023)), 20'(t + i / 6)));
    send(make_hit(2, 81, 15, 700, 20'(t + 4)));
    for (int i = 0; i < 10; i++) send(make_hit(2, 79, 8'(10 + i), 10'(pick(1, 1023)), 20'(t + 5 + i / 6)));
    send(make_hit(2, 81, 20, 600, 20'(t + 7)));
    send(make_hit(2, 81, 25, 650, 20'(t + 8)));
    end_interval("refused merge of 20 and 20 hits", FLUSH_COMMAND);

    // one hit that touches three clusters
    t = 20'h0_1400;
    send(make_hit(3, 120, 120, 10, 20'(t)));
    send(make_hit(3, 120, 119, 20, 20'(t + 1)));
    send(make_hit(3, 122, 120, 30, 20'(t + 1)));
    send(make_hit(3, 122, 119, 40, 20'(t + 2)));
    send(make_hit(3, 121, 122, 50, 20'(t + 2)));
    send(make_hit(3, 120, 122, 60, 20'(t + 3)));
    send(make_hit(3, 121, 121, 70, 20'(t + 3)));
    end_interval("merge of three clusters", FLUSH_COMMAND);

    // a 40-hit track closes at 31 and goes on in a new cluster
    t = 20'h0_1500;
    for (int i = 0; i < 40; i++) send(make_hit(3, 8'(100 + i), 200, 10'(pick(1, 1023)), 20'(t + i / 4)));
    end_interval("40-hit track", FLUSH_COMMAND);

    // zero charge: the peak pixel, lowest pixel on a tie, gives the position
    t = 20'h0_1600;
    send(make_hit(0, 30, 30, 0, 20'(t)));
    send(make_hit(0, 29, 31, 0, 20'(t + 1)));
    send(make_hit(0, 29, 30, 0, 20'(t + 1)));
    send(make_hit(0, 30, 29, 0, 20'(t + 2)));
    send(make_hit(1, 60, 60, 0, 20'(t)));
    send(make_hit(1, 60, 61, 0, 20'(t)));
    send(make_hit(1, 62, 58, 0, 20'(t + 1)));
    send(make_hit(1, 62, 59, 0, 20'(t + 1)));
    send(make_hit(1, 61, 60, 0, 20'(t + 2)));
    send(make_hit(2, 90, 90, 500, 20'(t)));
    send(make_hit(2, 91, 90, 500, 20'(t)));
    send(make_hit(2, 90, 91, 0, 20'(t + 1)));
    end_interval("zero charge and the peak pixel", FLUSH_COMMAND);

    // edges of the match: box plus one pixel, time within the window
    t = 20'h0_1700;
    send(make_hit(1, 150, 150, 10, 20'(t)));
    send(make_hit(1, 151, 151, 11, 20'(t + 10)));
    send(make_hit(1, 153, 150, 12, 20'(t + 10)));
    send(make_hit(1, 150, 149, 13, 20'(t + 0)));
    send(make_hit(1, 149, 152, 14, 20'(t + 3)));
    send(make_hit(2, 10, 10, 15, 20'(t + 5)));
    send(make_hit(2, 11, 10, 16, 20'(t + 16)));
    send(make_hit(2, 12, 10, 17, 20'(t + 5)));
    send(make_hit(0, 0, 0, 18, 20'(t + 2)));
    send(make_hit(0, 255, 0, 19, 20'(t + 2)));
    send(make_hit(0, 255, 255, 20, 20'(t + 2)));
    send(make_hit(0, 0, 255, 21, 20'(t + 2)));
    end_interval("match edges", FLUSH_COMMAND);

    // full charge: 31 hits of 1023 at the far corner
    t = 20'h0_1800;
    for (int i = 0; i < 31; i++) send(make_hit(3, 8'(254 + i % 2), 8'(255 - i / 2), 1023, 20'(t + i / 4)));
    end_interval("31 hits of full charge", FLUSH_COMMAND);

    // forced close: more clusters than a bank holds, all within the window;
    // the records do not depend on the bank size, which the count gives
    configure(200, 2, 0);
    forced_before = model.counter[FORCED_CLOSES];
    t = 20'h0_1900;
    for (int c = 0; c < 17; c++)
      for (int i = 0; i < 4; i++)
        send(make_hit(3, 8'(10 * c + i % 2), 8'(40 + i / 2), 10'(pick(1, 1023)), 20'(t + 3 * c + i / 2)));
    end_interval("forced close", FLUSH_COMMAND);
    read_counter(FORCED_CLOSES, forced);
    entries = 17 - int'(forced - forced_before);
    $display("%0d clusters per bank", entries);
    if (entries < 8 || entries > 16) begin
      fail($sformatf("forced close: %0d forced closes for 17 clusters, a bank of %0d", forced - forced_before, entries));
      entries = 8;
    end
    model.entries = entries;
    model.counter[FORCED_CLOSES] = forced_before + 17 - entries;

    // forced close with a tie on the oldest time: the lowest entry goes
    t = 20'h0_1a00;
    send(make_hit(2, 10, 10, 100, 20'(t)));
    send(make_hit(2, 20, 10, 200, 20'(t)));
    for (int c = 2; c < entries; c++) send(make_hit(2, 8'(10 + 10 * c), 10, 10'(100 + c), 20'(t + c)));
    send(make_hit(2, 10, 100, 300, 20'(t + entries)));
    send(make_hit(2, 11, 10, 400, 20'(t + entries + 1)));
    send(make_hit(2, 21, 10, 500, 20'(t + entries + 1)));
    end_interval("forced close on a tie", FLUSH_COMMAND);
    forced_close_order(20'h0_1b00);

    // every entry of every bank, at box and window edges
    box_rows();
    foreach (boundaries[i]) boundary_pairs(boundaries[i]);
    foreach (lapse_bases[i]) lapse_at(lapse_bases[i]);
    lapse_by_joins(20'h0_1c00);

    final_interval("cluster");
    check_counters("cluster");
  endtask

  // records beyond the output queue are dropped and counted
  task automatic test_queue_full();
    bit [63:0] expected[$];
    bit [63:0] got[$];
    bit [63:0] unexpected[$];
    longint unsigned stamps[$];
    longint unsigned dropped;
    longint unsigned sent;
    longint base;

    // single-hit clusters at 20 Mhit/s, above the output link's 14.4 M records/s
    configure(0, 2, 0);
    base = 20'h0_4000;
    for (int i = 0; i < 3600; i++) begin
      int n;
      n = i / 4;
      send(make_hit(2'(i % 4), 8'(2 * (n % 128)), 8'(2 * ((n / 128) % 128)), 10'(pick(1, 1023)), 20'(base + 2 * i)));
      u_link.gap(3);
    end
    flush_model_records(FLUSH_COMMAND, expected);
    wait_output_quiet();
    collect(got, stamps);
    record_difference(got, expected, unexpected);
    if (unexpected.size() != 0) report_difference("queue full: records not sent as hits", expected, got);
    read_counter(QUEUE_DROPS, dropped);
    read_counter(RECORDS_SENT, sent);
    $display("queue full: %0d records received, %0d dropped", got.size(), dropped);
    if (got.size() > 1) begin
      int back_to_back;
      back_to_back = 0;
      for (int i = 1; i < stamps.size(); i++) if (stamps[i] - stamps[i - 1] == 8) back_to_back++;
      $display("queue full: records from clk cycle %0d to %0d, %0d of them 8 clk after the one before", stamps[0],
               stamps[stamps.size() - 1], back_to_back);
    end
    if (dropped == 0) fail("queue full: no record was dropped");
    if (got.size() + dropped != expected.size())
      fail($sformatf("queue full: %0d received and %0d dropped of %0d closed", got.size(), dropped, expected.size()));
    if (sent != got.size()) fail($sformatf("queue full: records_sent %0d, %0d received", sent, got.size()));
    model.counter[QUEUE_DROPS] = dropped;
    model.counter[RECORDS_SENT] = sent;
    hits_recorded += dropped;
    final_interval("queue full");
    check_counters("queue full");
  endtask

  // one isolated hit at the edge of a reset: taken whole or not at all
  function automatic bit [47:0] probe_hit(int number, bit [19:0] stamp = 20'h0_0ff8);
    return make_hit(3, 8'(250 - 4 * (number % 8)), 8'(250 - 4 * (number / 8)), 10'(100 + number), stamp);
  endfunction

  // Probes sent at reset edges are taken whole or not at all. Under the
  // datapath reset a probe may also be taken and then cleared, or discarded
  // and counted by the FIFO read side.
  task automatic check_probes(string label, bit [47:0] probes[$], bit cleared_allowed);
    bit [63:0] candidates[$];
    bit [63:0] got[$];
    bit [63:0] extra[$];
    longint unsigned stamps[$];
    longint unsigned taken;
    longint unsigned discarded;
    longint unsigned framing;
    longint taken_delta;
    longint discarded_delta;
    int recorded;
    wait_cycles(64);
    write_register(COMMAND, 16'h0001);
    model.counter[FLUSHES]++;
    wait_output_quiet(2000.0);
    collect(got, stamps);
    foreach (probes[i]) candidates.push_back(single_record(probes[i]));
    record_difference(got, candidates, extra);
    if (extra.size() != 0) report_difference({label, ": records besides the probes"}, candidates, got);
    recorded = got.size() - extra.size();
    read_counter_low(HITS_IN, taken);
    read_counter_low(FIFO_DISCARDS, discarded);
    read_counter_low(FRAMING_ERRORS, framing);
    taken_delta = longint'(taken) - longint'(model.counter[HITS_IN] & 16'hffff);
    discarded_delta = longint'(discarded) - longint'(model.counter[FIFO_DISCARDS] & 16'hffff);
    if (framing != (model.counter[FRAMING_ERRORS] & 16'hffff))
      fail($sformatf("%s: framing_errors %0d, expected %0d", label, framing, model.counter[FRAMING_ERRORS]));
    if (taken_delta < recorded)
      fail($sformatf("%s: %0d probe records but hits_in rose by %0d", label, recorded, taken_delta));
    if (taken_delta > recorded && !cleared_allowed)
      fail($sformatf("%s: hits_in rose by %0d but %0d probe records came out", label, taken_delta, recorded));
    if (discarded_delta != 0 && !cleared_allowed)
      fail($sformatf("%s: fifo_discards rose by %0d outside a datapath reset", label, discarded_delta));
    if (taken_delta + discarded_delta > probes.size() || discarded_delta < 0)
      fail($sformatf("%s: hits_in rose by %0d and fifo_discards by %0d for %0d probes", label, taken_delta,
                     discarded_delta, probes.size()));
    model.counter[HITS_IN] += taken_delta;
    model.counter[FIFO_DISCARDS] += discarded_delta;
    model.counter[CLUSTERS_CLOSED] += recorded;
  endtask

  // soft resets in mid-traffic and at their edges
  // The CONTROL write that starts the datapath soft reset, swept in clk periods across a stream
  // of merging clusters. Each of the 48 triples is two clusters one pixel apart and a hit that
  // bridges them, so merge steps come about every seven clk cycles while the buckets are
  // released. Where the bench is built with counter_reset_check (the simulator runs of tb/*.sv),
  // that checker asserts the counters' rule in every cycle and tallies the offsets whose merge
  // step falls in the reset's first cycle. The sign-off bench keeps to the pins and leaves it out.
  localparam int SWEEP_OFFSETS = 24;
  localparam real SWEEP_LEAD_NS = 100.0;

  task automatic soft_reset_merge_sweep();
    bit [63:0] expected[$];
    bit [63:0] got[$];
    bit [63:0] unexpected[$];
    longint unsigned stamps[$];
    longint unsigned merges_before;
    longint unsigned merges_after;
    int unsigned steps_before;
    int unsigned hit_offsets;
    string hit_list;
    string count_list;
    clu_ref_model full;
    longint t;

    configure(8, 2, 0);
    hit_offsets = 0;
    hit_list = "";
    count_list = "";
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      read_counter_low(MERGES, merges_before);
      steps_before = first_cycle_merge_steps;
      full = model.fork_empty();
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 6; j++) begin
          bit [1:0] sensor;
          bit [7:0] x;
          bit [7:0] y;
          sensor = 2'(j % 4);
          x = 8'(20 + 8 * (j / 4) + 24 * (b % 4));
          y = 8'(60 + 4 * b);
          t = 20'h3_0000 + 16 * b + 2 * j;
          begin
            bit [47:0] triple[3];
            triple[0] = make_hit(sensor, x, y, 10'(100 + j), 20'(t));
            triple[1] = make_hit(sensor, 8'(x + 2), y, 10'(200 + j), 20'(t));
            triple[2] = make_hit(sensor, 8'(x + 1), y, 10'(300 + j), 20'(t + 1));
            foreach (triple[i]) begin
              full.hit_in(triple[i]);
              u_link.hit(triple[i]);
            end
          end
        end
      end
      #(SWEEP_LEAD_NS + k * clk_period_ns);
      write_register(CONTROL, 16'h0002);
      wait_link_idle();
      #(1000.0);
      read_counter_low(MERGES, merges_after);
      full.flush();
      full.take_records(expected);
      collect(got, stamps);
      record_difference(got, expected, unexpected);
      if (unexpected.size() != 0) report_difference($sformatf("merge sweep offset %0d: records before the reset", k), expected, got);
      if (((merges_after - merges_before) & 16'hffff) > full.counter[MERGES] - model.counter[MERGES])
        fail($sformatf("merge sweep offset %0d: MERGES rose by %0d, the stream makes %0d", k,
                       (merges_after - merges_before) & 16'hffff, full.counter[MERGES] - model.counter[MERGES]));
      if (first_cycle_merge_steps != steps_before) begin
        hit_offsets++;
        hit_list = {hit_list, $sformatf(" %0d", k)};
      end
      count_list = {count_list, $sformatf(" %0d", (merges_after - merges_before) & 16'hffff)};
      write_register(CONTROL, 16'h0000);
      #(16 * RX_PERIOD_NS + 100.0);
      model.reset_datapath();
    end
    $display("merge sweep: merges counted before the reset at offsets 0 to %0d, of %0d in the stream:%s", SWEEP_OFFSETS - 1,
             full.counter[MERGES] - model.counter[MERGES], count_list);
    adopt_counters(14'((1 << HITS_IN) | (1 << MERGES) | (1 << FORCED_CLOSES) | (1 << CLUSTERS_CLOSED) | (1 << FIFO_DISCARDS)));
    if (rule_check_bound) begin
      $display("merge sweep: %0d of %0d offsets put a merge step in the first cycle of the datapath reset:%s", hit_offsets,
               SWEEP_OFFSETS, hit_list);
      if (hit_offsets == 0) fail("merge sweep: no offset put a merge step in the first cycle of the datapath reset");
    end else begin
      $display("merge sweep: counter_reset_check is not in this build or has no clu_core to bind to, first cycles not seen");
    end
  endtask

  task automatic test_reset_soft();
    bit [63:0] expected[$];
    bit [63:0] got[$];
    bit [63:0] unexpected[$];
    longint unsigned stamps[$];
    longint unsigned count_before;
    longint unsigned count_after;
    longint unsigned discards_before;
    longint unsigned discards_after;
    longint unsigned reset_cycle;
    bit [15:0] value;
    clu_ref_model full;
    clu_ref_model with_probe;
    clu_ref_model without_probe;
    bit [47:0] probe;
    bit [47:0] probes[$];
    bit [47:0] post[$];
    bit [47:0] hits[$];
    longint base;
    realtime start;

    configure(8, 3, 0);

    // datapath reset with clusters open and closes pending
    base = 20'h1_0000;
    full = model.fork_empty();
    traffic.add_square_traffic(base, 18, 2, 16);
    traffic.take(hits);
    foreach (hits[i]) begin
      full.hit_in(hits[i]);
      if (i < 200) post.push_back(hits[i]);
      u_link.hit(hits[i]);
    end
    #(5000.0);
    start = $realtime;
    fork
      write_register(CONTROL, 16'h0002);
      begin
        #(spi_edge(start, 31) - start);
        reset_cycle = u_tx.cycle;
      end
    join
    wait_link_idle();
    #(2000.0);
    expect_register(STATUS, 16'h01f0, "datapath reset: status");
    full.flush();
    full.take_records(expected);
    collect(got, stamps);
    record_difference(got, expected, unexpected);
    if (unexpected.size() != 0) report_difference("datapath reset: records before it", expected, got);
    foreach (stamps[i])
      if (stamps[i] > reset_cycle + 8)
        fail($sformatf("datapath reset: record %s started %0d cycles after the request", record_text(got[i]),
                       stamps[i] - reset_cycle));
    $display("datapath reset: %0d of %0d records out before it", got.size(), expected.size());
    model.reset_datapath();

    // hits are ignored while the datapath is in reset
    read_counter_low(HITS_IN, count_before);
    read_counter_low(FIFO_DISCARDS, discards_before);
    for (int i = 0; i < 20; i++) u_link.hit(probe_hit(i));
    wait_link_idle();
    #(1000.0);
    read_counter_low(HITS_IN, count_after);
    read_counter_low(FIFO_DISCARDS, discards_after);
    if (count_after != count_before || discards_after != discards_before)
      fail($sformatf("datapath reset: hits_in rose by %0d and fifo_discards by %0d while in reset", count_after - count_before,
                     discards_after - discards_before));
    adopt_counters(14'((1 << HITS_IN) | (1 << CLUSTERS_CLOSED) | (1 << FIFO_DISCARDS)));

    // a hit in the first cycles after the reset ends, then the same times again
    probe = probe_hit(40, 20'h0_ffd8);
    start = $realtime;
    fork
      write_register(CONTROL, 16'h0000);
      begin
        #(spi_edge(start, 31) - start + 2.0 * clk_period_ns);
        u_link.hit(probe);
      end
    join
    with_probe = model.fork_empty();
    without_probe = model.fork_empty();
    with_probe.hit_in(probe);
    #(1000.0);
    foreach (post[i]) begin
      u_link.hit(post[i]);
      with_probe.hit_in(post[i]);
      without_probe.hit_in(post[i]);
    end
    wait_link_idle();
    wait_cycles(64);
    write_register(COMMAND, 16'h0001);
    with_probe.flush();
    without_probe.flush();
    begin
      bit [63:0] records_with[$];
      bit [63:0] records_without[$];
      with_probe.take_records(records_with);
      without_probe.take_records(records_without);
      wait_records(records_without.size());
      collect(got, stamps);
      read_counter_low(HITS_IN, count_after);
      if (count_after == (with_probe.counter[HITS_IN] & 16'hffff)) begin
        report_difference("after the datapath reset, probe taken", records_with, got);
        model = with_probe;
      end else begin
        report_difference("after the datapath reset, probe not taken", records_without, got);
        model = without_probe;
      end
    end

    // link reset in mid-traffic: what got in is whole
    configure(0, 2, 0);
    base = 20'h2_0000;
    full = model.fork_empty();
    for (int i = 0; i < 300; i++) begin
      bit [47:0] h;
      h = make_hit(2'(i % 4), 8'(2 * ((i / 4) % 128)), 8'(100 + 2 * ((i / 512) % 64)), 10'(pick(1, 1023)),
                   20'(base + 2 * i));
      full.hit_in(h);
      u_link.hit(h);
    end
    #(2500.0);
    write_register(CONTROL, 16'h0001);
    wait_link_idle();
    #(1000.0);
    read_counter_low(HITS_IN, count_before);
    for (int i = 0; i < 20; i++) u_link.hit(probe_hit(i));
    wait_link_idle();
    #(1000.0);
    read_counter_low(HITS_IN, count_after);
    if (count_after != count_before) fail($sformatf("link reset: %0d hits taken while in reset", count_after - count_before));
    read_register(STATUS, value);
    if (value[9:8] != 2'b10 || !value[4]) fail($sformatf("link reset: status 0x%04h", value));
    write_register(CONTROL, 16'h0000);
    write_register(COMMAND, 16'h0001);
    full.flush();
    full.take_records(expected);
    wait_output_quiet();
    collect(got, stamps);
    record_difference(got, expected, unexpected);
    if (unexpected.size() != 0) report_difference("link reset: records of hits before it", expected, got);
    if (got.size() != count_after - (model.counter[HITS_IN] & 16'hffff))
      fail($sformatf("link reset: %0d hits taken, %0d records", count_after - (model.counter[HITS_IN] & 16'hffff),
                     got.size()));
    $display("link reset: %0d of 300 hits taken before it", got.size());
    model.reset_datapath();
    model.counter[FLUSHES]++;
    adopt_counters(14'((1 << HITS_IN) | (1 << CLUSTERS_CLOSED)));

    // each soft reset at its minimum, one write, with a hit at each edge
    for (int k = 0; k < 16; k++) begin
      bit [15:0] control;
      int offset;
      control = k < 8 ? 16'h0003 : (k < 12 ? 16'h0001 : 16'h0002);
      offset = k < 8 ? k : 2 * (k % 4);
      probes.delete();
      probes.push_back(probe_hit(2 * (k % 8)));
      probes.push_back(probe_hit(2 * (k % 8) + 1));
      start = $realtime;
      fork
        write_register(CONTROL, control);
        begin
          #(spi_edge(start, 31) - start + offset * RX_PERIOD_NS);
          u_link.hit(probes[0]);
        end
      join
      start = $realtime;
      fork
        write_register(CONTROL, 16'h0000);
        begin
          #(spi_edge(start, 31) - start + offset * RX_PERIOD_NS);
          u_link.hit(probes[1]);
        end
      join
      check_probes($sformatf("soft reset 0x%0h, hits %0d rx cycles after each request", control, offset), probes,
                   control[1]);
    end
    soft_reset_merge_sweep();
    expect_register(CONTROL, 16'h0000, "soft resets: control");
    final_interval("soft resets");
    check_counters("soft resets");
  endtask

  // rst_n in mid-traffic, at its minimum length, against transfers between clocks
  task automatic test_reset_rst();
    bit [63:0] expected[$];
    bit [63:0] got[$];
    bit [63:0] unexpected[$];
    longint unsigned stamps[$];
    longint unsigned reset_cycle;
    longint unsigned value;
    bit [15:0] data;
    bit [47:0] probes[$];
    bit [47:0] hits[$];
    clu_ref_model full;
    realtime start;

    configure(8, 3, 0);

    // in mid-traffic, with an access on each port in the first cycle after
    full = model.fork_empty();
    traffic.add_square_traffic(20'h3_0000, 12, 2, 16);
    traffic.take(hits);
    foreach (hits[i]) begin
      full.hit_in(hits[i]);
      u_link.hit(hits[i]);
    end
    #(4000.0);
    reset_cycle = u_tx.cycle;
    rst_n = 0;
    u_link.clear();
    #(reset_ns);
    probes.push_back(probe_hit(0));
    fork
      rst_n = 1;
      u_spi.transfer(1, ID, 16'h0, 32, data);
      begin
        @(posedge rx_clk);
        u_link.hit(probes[0]);
      end
    join
    if (data !== ID_VALUE) fail($sformatf("read right after rst_n: ID 0x%04h", data));
    write_register(IDLE_FLUSH, 16'h0000);
    model.reset_all();
    idle_flush_setting = 0;
    full.flush();
    full.take_records(expected);
    collect(got, stamps);
    record_difference(got, expected, unexpected);
    if (unexpected.size() != 0) report_difference("rst_n: records before it", expected, got);
    foreach (stamps[i])
      if (stamps[i] > reset_cycle) fail($sformatf("rst_n: record %s completed across the reset", record_text(got[i])));
    expect_register(CONTROL, 16'h0000, "rst_n: control");
    expect_register(WINDOW, 16'h0010, "rst_n: window");
    expect_register(RELEASE_DELAY, 16'h0002, "rst_n: release delay");
    check_probes("rst_n in mid-traffic", probes, 0);

    // a write whose request meets rst_n is discarded or reset
    write_register(WINDOW, 16'h0055);
    expect_register(WINDOW, 16'h0055, "write without reset");
    for (int k = 0; k < 16; k++) begin
      start = $realtime;
      fork
        write_register(WINDOW, 16'h0066);
        begin
          #(spi_edge(start, 31) - start + (4 + k) * clk_period_ns - reset_ns);
          pulse_reset(reset_ns);
        end
      join
      expect_register(WINDOW, 16'h0010, $sformatf("write with rst_n ending %0d cycles after its request", 4 + k));
    end

    // a read whose acknowledge meets rst_n gives the value or zeros, and the next read is clean
    for (int k = 0; k < 10; k++) begin
      write_register(WINDOW, 16'h0055);
      start = $realtime;
      fork
        u_spi.transfer(1, ID, 16'h0, 32, data);
        begin
          #(spi_edge(start, 7) - start + k * clk_period_ns - reset_ns / 2.0);
          pulse_reset(reset_ns);
        end
      join
      if (data !== ID_VALUE && data !== 16'h0000)
        fail($sformatf("read with rst_n at offset %0d: 0x%04h", k, data));
      expect_register(ID, ID_VALUE, $sformatf("read after a read cut by rst_n at offset %0d", k));
      expect_register(WINDOW, 16'h0010, "window after rst_n");
    end

    // a hit crossing the link FIFO as rst_n falls leaves nothing behind
    for (int k = 0; k < 12; k++) begin
      @(posedge rx_clk);
      u_link.hit(probe_hit(k));
      #(RX_PERIOD_NS * (1 + k));
      pulse_reset(reset_ns);
      write_register(IDLE_FLUSH, 16'h0000);
      read_counter_low(HITS_IN, value);
      if (value != 0) fail($sformatf("rst_n %0d rx cycles after a hit: hits_in %0d after the reset", 1 + k, value));
      write_register(COMMAND, 16'h0001);
      wait_output_quiet(2000.0);
      collect(got, stamps);
      foreach (got[i]) fail($sformatf("rst_n %0d rx cycles after a hit: record %s", 1 + k, record_text(got[i])));
    end
    model.reset_all();
    model.counter[FLUSHES] = 1;

    // rst_n over both soft resets clears them too
    write_register(CONTROL, 16'h0003);
    pulse_reset(reset_ns);
    model.reset_all();
    expect_register(CONTROL, 16'h0000, "rst_n over soft resets");
    expect_register(STATUS, STATUS_IDLE, "rst_n over soft resets: status");
    configure(8, 3, 0);
    traffic.add_square_traffic(20'h3_8000, 10, 2, 16);
    pool_send();
    end_interval("traffic after rst_n", FLUSH_COMMAND);
    final_interval("rst_n");
    check_counters("rst_n");
  endtask

  task automatic test_spi();
    bit [15:0] data;
    bit [15:0] low;
    bit [15:0] high;
    realtime start;
    bit [6:0] unmapped[8] = '{7'h05, 7'h06, 7'h07, 7'h0b, 7'h1f, 7'h3c, 7'h40, 7'h7f};

    // every register after reset
    expect_register(ID, ID_VALUE, "reset value");
    expect_register(CONTROL, 16'h0000, "reset value");
    expect_register(COMMAND, 16'h0000, "reset value");
    expect_register(STATUS, STATUS_IDLE, "reset value");
    expect_register(BIST_RESULT, 16'h0000, "reset value");
    expect_register(WINDOW, 16'h0010, "reset value");
    expect_register(RELEASE_DELAY, 16'h0002, "reset value");
    expect_register(IDLE_FLUSH, 16'h0100, "reset value");
    for (int a = 0; a < 2 * COUNTERS; a++) expect_register(COUNTER_BASE + 7'(a), 16'h0000, "counter reset value");
    foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "unmapped");

    // writes and reads back
    write_register(WINDOW, 16'hffff);
    expect_register(WINDOW, 16'h00ff, "window field");
    write_register(WINDOW, 16'h00a5);
    expect_register(WINDOW, 16'h00a5, "window");
    write_register(RELEASE_DELAY, 16'hffff);
    expect_register(RELEASE_DELAY, 16'h001f, "release delay field");
    write_register(RELEASE_DELAY, 16'h0007);
    expect_register(RELEASE_DELAY, 16'h0007, "release delay");
    write_register(IDLE_FLUSH, 16'hbeef);
    expect_register(IDLE_FLUSH, 16'hbeef, "idle flush");
    write_register(IDLE_FLUSH, 16'h0000);
    write_register(CONTROL, 16'hffff);
    expect_register(CONTROL, 16'h0003, "control field");
    expect_register(STATUS, 16'h03f0, "status with both soft resets");
    write_register(CONTROL, 16'h0000);
    write_register(ID, 16'h0000);
    expect_register(ID, ID_VALUE, "write to a read-only register");
    foreach (unmapped[i]) write_register(unmapped[i], 16'h1234);
    foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "write to an unmapped address");
    expect_register(WINDOW, 16'h00a5, "window after unmapped writes");

    // a write cut short by cs_n is discarded
    u_spi.transfer(0, WINDOW, 16'h0077, 31, data);
    expect_register(WINDOW, 16'h00a5, "write of 31 bits");
    u_spi.transfer(0, WINDOW, 16'h0077, 12, data);
    expect_register(WINDOW, 16'h00a5, "write of 12 bits");

    // an aborted read followed by a read
    u_spi.transfer(1, ID, 16'h0, 12, data);
    expect_register(WINDOW, 16'h00a5, "read after a read aborted at bit 12");
    u_spi.transfer(1, ID, 16'h0, 20, data);
    expect_register(RELEASE_DELAY, 16'h0007, "read after a read aborted at bit 20");
    u_spi.transfer(1, IDLE_FLUSH, 16'h0, 8, data);
    expect_register(ID, ID_VALUE, "read after a read aborted at bit 8");

    // rst_n between frames, then a read in the first cycle after
    pulse_reset(reset_ns);
    model.reset_all();
    expect_register(ID, ID_VALUE, "read right after rst_n");
    expect_register(WINDOW, 16'h0010, "window after rst_n between frames");

    // rst_n early in a write frame: the request comes after it, so the write lands
    start = $realtime;
    fork
      write_register(WINDOW, 16'h0033);
      begin
        #(spi_edge(start, 4) - start);
        pulse_reset(reset_ns);
      end
    join
    expect_register(WINDOW, 16'h0033, "write with rst_n in its address bits");

    // rst_n during a read's turnaround
    start = $realtime;
    fork
      u_spi.transfer(1, ID, 16'h0, 32, data);
      begin
        #(spi_edge(start, 8) - start);
        pulse_reset(reset_ns);
      end
    join
    if (data !== ID_VALUE && data !== 16'h0000) fail($sformatf("read with rst_n in its turnaround: 0x%04h", data));
    expect_register(ID, ID_VALUE, "read after a read cut by rst_n");
    model.reset_all();

    // counters count, read in halves, and clear on command
    configure(6, 2, 0);
    traffic.add_square_traffic(20'h0_0500, 4, 1, 0);
    pool_send();
    end_interval("traffic for the counters", FLUSH_COMMAND);
    check_counters("spi");

    // Late hits take two counters past 16 bits. A high half read returns
    // what the last low-half read of any counter took.
    send(make_hit(1, 10, 10, 10, 20'h8_0000));
    for (int i = 0; i < 65600; i++) send(make_hit(2, 8'(i), 8'(i >> 8), 10'(i), 20'h0_0000));
    end_interval("late hits past 16 bits of the counters", FLUSH_COMMAND);
    read_register(COUNTER_BASE + 7'(2 * LATE_DROPS), low);
    read_register(COUNTER_BASE + 7'(2 * FLUSHES + 1), high);
    if ({high, low} != 32'(model.counter[LATE_DROPS]))
      fail($sformatf("late_drops low half and a flushes high half read 0x%04h_%04h, expected 0x%08h", high, low,
                     model.counter[LATE_DROPS]));
    read_register(COUNTER_BASE + 7'(2 * FLUSHES), low);
    read_register(COUNTER_BASE + 7'(2 * HITS_IN + 1), high);
    if (high != 16'(model.counter[FLUSHES] >> 16) || low != 16'(model.counter[FLUSHES]))
      fail($sformatf("flushes low half and a hits_in high half read 0x%04h_%04h, expected 0x%08h", high, low,
                     model.counter[FLUSHES]));
    check_counters("counters past 16 bits");
    write_register(COMMAND, 16'h0004);
    for (int n = 0; n < COUNTERS; n++) model.counter[n] = 0;
    u_tx.since_reset = 0;
    check_counters("after clear_counters");
    expect_register(COMMAND, 16'h0000, "command reads 0");
    final_interval("spi");
    check_counters("spi");
  endtask

  // memory BIST
  task automatic test_bist();
    bit [15:0] status;
    bit [63:0] got[$];
    longint unsigned stamps[$];
    realtime limit;

    configure(6, 2, 0);

    // a start during traffic is refused and leaves the traffic alone
    traffic.add_square_traffic(20'h0_a000, 12, 2, 16);
    pool_send();
    #(1000.0);
    write_register(COMMAND, 16'h0002);
    end_interval("traffic with a refused BIST start", FLUSH_COMMAND);
    expect_register(STATUS, STATUS_IDLE | 16'h0008, "BIST start during traffic");
    write_register(CONTROL, 16'h0002);
    write_register(COMMAND, 16'h0002);
    expect_register(STATUS, 16'h01f8, "BIST start with the datapath reset alone");

    // reset, BIST, release and traffic in sequence
    write_register(CONTROL, 16'h0003);
    write_register(COMMAND, 16'h0002);
    for (int i = 0; i < 20; i++) u_link.hit(probe_hit(i));
    limit = $realtime + 400000.0;
    do read_register(STATUS, status);
    while (!status[1] && $realtime < limit);
    if (!status[1]) fail($sformatf("BIST not done after 400 us, status 0x%04h", status));
    if (status !== 16'h03f6) fail($sformatf("BIST status 0x%04h, expected 0x03f6", status));
    expect_register(BIST_RESULT, 16'hff00, "BIST result");
    wait_output_quiet(1000.0);
    collect(got, stamps);
    foreach (got[i]) fail($sformatf("record %s during BIST", record_text(got[i])));
    write_register(CONTROL, 16'h0000);
    model.reset_datapath();
    configure(6, 2, 0);
    traffic.add_square_traffic(20'h0_c000, 12, 2, 16);
    pool_send();
    end_interval("traffic after BIST", FLUSH_COMMAND);
    final_interval("bist");
    check_counters("bist");
  endtask

  // Switch while clk and rx_clk are both low, so the clock muxes make no
  // extra edge. Leaving test mode with spi_cs_n high clears the SPI frame.
  task automatic set_test_mode(bit value);
    do @(negedge clk);
    while (rx_clk);
    test_mode = value;
  endtask

  // test_mode with scan_en low: the link and SPI domains run on clk
  task automatic test_test_mode();
    bit [63:0] expected[$];
    bit [63:0] got[$];
    longint unsigned stamps[$];
    bit [15:0] data;

    configure(6, 2, 4);

    // one frame for each entry into test mode, as nothing clears it there
    set_test_mode(1);
    u_spi.clocked_transfer(1, ID, 16'h0, data);
    set_test_mode(0);
    wait_cycles(4);
    if (data !== ID_VALUE) fail($sformatf("test mode: read of ID clocked by clk gave 0x%04h", data));
    expect_register(WINDOW, 16'h0006, "test mode: window after a clocked read");

    set_test_mode(1);
    u_spi.clocked_transfer(0, WINDOW, 16'h0021, data);
    model.set_window(16'h0021);

    // hits sent on clk, records closed by the idle flush
    wait_cycles(16);
    traffic.add_square_traffic(20'h0_6000, 8, 1, 8);
    pool_send();
    flush_model_records(FLUSH_IDLE, expected);
    wait_records(expected.size());
    collect(got, stamps);
    foreach (expected[i]) expected[i] &= ~SCAN_BEAT_BITS;
    foreach (got[i]) got[i] &= ~SCAN_BEAT_BITS;
    report_difference("test mode: records of hits sent on clk, bits 3:0 of each beat aside", expected, got);
    set_test_mode(0);
    wait_cycles(4);

    expect_register(WINDOW, 16'h0021, "test mode: window written by a frame clocked by clk");
    check_counters("test mode");
    final_interval("test mode");
    check_counters("test mode");
  endtask

  // +test=NAME, or several names separated by commas, run in that order in one simulation
  initial begin
    string names[$];
    int from;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", run_tests)) run_tests = "workload";
    from = 0;
    for (int i = 0; i <= run_tests.len(); i++)
      if (i == run_tests.len() || run_tests[i] == ",") begin
        names.push_back(run_tests.substr(from, i - 1));
        from = i + 1;
      end
    u_spi.hold_ns = 3.0 * clk_period_ns + 0.5;
    u_spi.gap_ns = 3.0 * clk_period_ns + 0.5;
    reset_ns = 16.0 * (clk_period_ns > RX_PERIOD_NS ? clk_period_ns : RX_PERIOD_NS);

    foreach (names[n]) begin
      start_test(names[n]);
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "sorter": test_sorter();
        "jump_margin": test_jump_margin();
        "cluster": test_cluster();
        "queue_full": test_queue_full();
        "reset_soft": test_reset_soft();
        "reset_rst": test_reset_rst();
        "spi": test_spi();
        "bist": test_bist();
        "test_mode": test_test_mode();
        "full_bank": test_full_bank();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      end_test();
    end
    finish_run();
  end

endmodule
