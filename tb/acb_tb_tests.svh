// Test sequences of acb_tb, included inside the module

// Sustained same-row workload

task automatic test_workload();
  job work;
  longint window;
  real rate;
  ready_mode = READY_HIGH;
  measure = 1'b1;

  // one row, a result every few beats, in three output formats, back to back
  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 37);
  traffic::fill_stream(work, 2048, 16, 0);
  jobs.push_back(work);
  work = new(1, 1, 9, 1, 1, 1, 0, 0, 0, 37);
  traffic::fill_stream(work, 768, 8, 2);
  jobs.push_back(work);
  work = new(2, 1, 4, 1, 1, 1, 0, 0, 0, 37);
  traffic::fill_stream(work, 512, 32, 1);
  jobs.push_back(work);

  // accumulate-only tail, for the write latency through layer_done
  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 37);
  for (int k = 0; k < 48; k++)
    work.add_beat(2'd0, k == 0, 1'b0, traffic::random_beat(0));
  jobs.push_back(work);

  run_jobs(8000);
  measure = 1'b0;

  window = measure_last_s0 - measure_first_s0 + 1;
  rate = (window > 0) ? real'(verified_terms) / real'(window) : 0.0;
  $display("FIGURE lane_rate %.4f", rate);
  $display("FIGURE latency_cycles %0d", latency_max);
  $display("FIGURE done_latency_cycles %0d", done_latency_max);
  require(window == 2048 + 768 + 512, $sformatf("measured window of %0d cycles", window));
  require(verified_terms == window, $sformatf("%0d psums per lane verified in %0d cycles", verified_terms, window));
  require(traffic_stalls == 0, "the beat stream stalled between layers");
  require(latency_min == DRAIN_LATENCY && latency_max == DRAIN_LATENCY,
          $sformatf("ingress to drain latency %0d to %0d cycles", latency_min, latency_max));
  require(done_latency_max > 0 && done_latency_max <= 8,
          $sformatf("layer_done %0d cycles after the last written beat", done_latency_max));
  require(results_checked == 128 + 96 + 16, $sformatf("%0d results checked", results_checked));
  require(done_reports == 4, "not every layer reported");
endtask

// Address loops, folds and drain formats

task automatic test_formats();
  job work;
  int expected_rows[$];
  int shifts[6] = '{0, 1, 7, 16, 30, 31};
  ready_mode = READY_HIGH;

  // two-level loop, rows 0, 5, 10, 1, 6, 11
  work = new(0, 0, 0, 3, 2, 1, 5, 1, 0, 0);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 0, 0);
  jobs.push_back(work);
  record_rows = 1'b1;
  run_jobs(2000);
  record_rows = 1'b0;
  expected_rows = '{0, 5, 10, 1, 6, 11};
  require(recorded_rows == expected_rows, "rows of COUNT0=3 STRIDE0=5 COUNT1=2 STRIDE1=1 are not 0, 5, 10, 1, 6, 11");
  recorded_rows.delete();

  // three levels wrapping past row 127, two passes
  work = new(0, 0, 0, 3, 2, 2, 50, 7, 100, 120);
  traffic::fill_passes(work, 2, 0, 0, 0, 0, 0, 0);
  jobs.push_back(work);
  record_rows = 1'b1;
  run_jobs(2000);
  record_rows = 1'b0;
  expected_rows.delete();
  for (int i2 = 0; i2 < 2; i2++)
    for (int i1 = 0; i1 < 2; i1++)
      for (int i0 = 0; i0 < 3; i0++)
        expected_rows.push_back((120 + 50 * i0 + 7 * i1 + 100 * i2) % 128);
  require(recorded_rows == expected_rows, "three-level loop rows differ from the closed form");
  recorded_rows.delete();

  // four interleaved groups, each with its own base and passes
  work = new(0, 0, 0, 4, 2, 1, 3, 16, 0, 0, 40, 80, 122);
  traffic::fill_passes(work, 3, 2, 4, 1, 2, 0, 10);
  jobs.push_back(work);
  work = new(1, 0, 0, 2, 3, 2, 1, 9, 64, 5, 37, 69, 101);
  traffic::fill_passes(work, 2, 3, 1, 2, 1, 3, 0);
  jobs.push_back(work);

  // INT8 on ties and limits, one pass
  foreach (shifts[k]) begin
    work = new(0, 1, shifts[k], 4, 1, 1, 1, 0, 0, 8 * k);
    for (int beat = 0; beat < 4; beat++)
      work.add_beat(2'd0, 1'b1, 1'b1, traffic::edge_beat(shifts[k]));
    jobs.push_back(work);
  end

  // folds of 2 and 4 (and the reserved 3) in both formats, accumulating with wrap-around
  work = new(1, 0, 0, 8, 1, 1, 1, 0, 0, 60);
  traffic::fill_passes(work, 3, 0, 0, 0, 0, 3, 0);
  jobs.push_back(work);
  work = new(1, 1, 3, 8, 1, 1, 1, 0, 0, 70);
  traffic::fill_passes(work, 2, 2, 0, 0, 2, 2, 0);
  jobs.push_back(work);
  work = new(2, 0, 0, 4, 2, 1, 2, 1, 0, 90, 100);
  traffic::fill_passes(work, 3, 1, 0, 0, 2, 3, 0);
  jobs.push_back(work);
  work = new(2, 1, 0, 4, 1, 1, 1, 0, 0, 110);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 3, 0);
  jobs.push_back(work);
  work = new(3, 1, 12, 4, 1, 1, 1, 0, 0, 20);
  traffic::fill_passes(work, 2, 0, 0, 0, 0, 2, 0);
  jobs.push_back(work);
  work = new(2, 1, 31, 2, 1, 1, 1, 0, 0, 30, 0, 0, 0);
  for (int beat = 0; beat < 2; beat++)
    work.add_beat(2'd0, 1'b1, 1'b1, traffic::edge_beat(31));
  jobs.push_back(work);
  work = new(1, 1, 1, 2, 1, 1, 1, 0, 0, 34);
  for (int beat = 0; beat < 2; beat++)
    work.add_beat(2'd0, 1'b1, 1'b1, traffic::edge_beat(2));
  jobs.push_back(work);

  // INT8 saturation from a single bit above the byte, in every position of
  // every lane and with both signs
  work = new(0, 1, 0, 1, 1, 1, 0, 0, 0, 26);
  for (int beat = 0; beat < 48; beat++)
    work.add_beat(2'd0, 1'b1, 1'b1, traffic::saturation_beat(beat / 2, beat % 2));
  jobs.push_back(work);
  run_jobs(20000);
  require(results_dropped == 0, "results were dropped with drain_ready high");
endtask

// Layers back to back

task automatic test_layers();
  job work[7];
  ready_mode = READY_HIGH;

  work[0] = new(0, 0, 0, 8, 1, 1, 1, 0, 0, 10);
  traffic::fill_passes(work[0], 8, 0, 0, 0, 0, 0, 0);
  work[1] = new(2, 1, 5, 4, 2, 1, 1, 20, 0, 50);
  traffic::fill_passes(work[1], 8, 0, 0, 0, 0, 2, 0);
  work[1].start_gap = -1;
  work[2] = new(1, 0, 0, 6, 1, 1, 2, 0, 0, 70, 90);
  traffic::fill_passes(work[2], 6, 6, 0, 0, 1, 0, 0);
  work[2].start_gap = 2;
  work[3] = new(0, 1, 31, 4, 1, 1, 1, 0, 0, 90);
  traffic::fill_passes(work[3], 2, 0, 0, 0, 0, 3, 0);
  work[3].start_gap = 1;

  // E opens on middle passes over the sums that D leaves, with another fold
  work[4] = new(0, 0, 0, 4, 1, 1, 1, 0, 0, 100);
  traffic::fill_passes(work[4], 12, 0, 0, 0, 0, 2, 0);
  foreach (work[4].last[k])
    work[4].last[k] = 1'b0;
  work[4].start_gap = 3;
  work[5] = new(3, 1, 0, 4, 1, 1, 1, 0, 0, 100);
  traffic::fill_passes(work[5], 12, 0, 0, 0, 0, 1, 0);
  foreach (work[5].first[k])
    work[5].first[k] = 1'b0;
  work[5].start_gap = -1;
  work[6] = new(1, 0, 0, 16, 1, 1, 1, 0, 0, 0);
  traffic::fill_passes(work[6], 3, 0, 0, 0, 0, 0, 0);
  work[6].start_gap = -1;
  foreach (work[k])
    jobs.push_back(work[k]);
  run_jobs(20000);

  require(work[1].start_cycle == work[0].last_beat_cycle, "second layer did not start with the last beat");
  require(work[1].first_beat_cycle == work[0].last_beat_cycle + 1, "gap between the first two layers");
  require(work[2].start_cycle == work[1].last_beat_cycle + 2, "start during the tail was not two cycles late");
  require(work[3].start_cycle == work[2].last_beat_cycle + 1, "start one cycle after the last beat missing");
  require(work[5].start_cycle == work[4].last_beat_cycle, "sixth layer did not start with the last beat");
  require(done_reports == 7, $sformatf("%0d of 7 layers reported", done_reports));
  require(results_dropped == 0, "results were dropped with drain_ready high");
endtask

// drain_ready limits, drops and layer_done behind held results

task automatic drain_case(string name, int lows[$], int gap_beat, int gap, int expect_drops);
  job work;
  int dropped_before;
  dropped_before = results_dropped;
  work = new(0, 0, 0, 64, 1, 1, 1, 0, 0, 0);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 0, 0);
  if (gap_beat >= 0)
    work.idle[gap_beat] = gap;
  work.ready_low = lows;
  jobs.push_back(work);
  run_jobs(3000);
  ready_base = -1;
  require(results_dropped - dropped_before == expect_drops,
          $sformatf("%s: %0d results dropped, expected %0d", name, results_dropped - dropped_before, expect_drops));
  check_all_registers();
endtask

task automatic test_drain();
  job work;
  job hold;
  int reports;
  int refused;
  ready_mode = READY_HIGH;

  // at the limit, and one past it
  drain_case("three low cycles together", '{4, 5, 6}, -1, 0, 0);
  drain_case("three low cycles apart", '{4, 10, 20}, -1, 0, 0);
  drain_case("four low cycles", '{4, 5, 6, 7}, -1, 0, 1);
  clear_status_and_counters();

  // a gap in arrivals while drain_valid stays high restores nothing
  drain_case("three, a one-cycle gap, three more", '{4, 5, 6, 30, 31, 32}, 20, 1, 2);

  // a gap long enough to empty the buffer restores the allowance
  drain_case("three, an empty buffer, three more", '{4, 5, 6, 40, 41, 42}, 20, 14, 0);

  // the layer's last result is dropped and layer_done still follows
  reports = done_reports;
  work = new(0, 0, 0, 8, 1, 1, 1, 0, 0, 0);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 0, 0);
  for (int k = -1; k < 24; k++)
    work.ready_low.push_back(k);
  jobs.push_back(work);
  run_jobs(3000);
  ready_base = -1;
  require(done_reports == reports + 1, "no layer_done after the last result was dropped");
  clear_status_and_counters();

  // accumulate-only layers behind a held result report one per cycle
  reports = done_reports;
  ready_mode = READY_MANUAL;
  drain_ready = 1'b0;
  hold = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 3);
  hold.add_beat(2'd0, 1'b1, 1'b1, traffic::random_beat(0));
  jobs.push_back(hold);
  for (int layer = 0; layer < 4; layer++) begin
    work = new(layer % 3, 0, 0, 4, 1, 1, 1, 0, 0, 10 + 4 * layer);
    traffic::fill_passes(work, 2, 0, 0, 0, 0, 0, 0);
    foreach (work.last[k])
      work.last[k] = 1'b0;
    jobs.push_back(work);
  end
  traffic_enable = 1'b1;
  while (!traffic_done())
    core_drive_point();
  wait_cycles(20);
  require(done_reports == reports, "layer_done before the held result left");
  require(layers.size() == 5, $sformatf("%0d unfinished layers, expected 5", layers.size()));
  drain_ready = 1'b1;
  wait_quiet(500);
  require(done_reports == reports + 5, "layers behind the held result were not all reported");

  // eight unfinished layers, then a ninth start is refused
  reports = done_reports;
  drain_ready = 1'b0;
  hold = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 5);
  hold.add_beat(2'd0, 1'b1, 1'b1, traffic::random_beat(0));
  jobs.push_back(hold);
  for (int layer = 0; layer < 7; layer++) begin
    work = new(0, 0, 0, 2, 1, 1, 1, 0, 0, 40 + 2 * layer);
    traffic::fill_passes(work, 1, 0, 0, 0, 0, 0, 0);
    foreach (work.last[k])
      work.last[k] = 1'b0;
    jobs.push_back(work);
  end
  while (!traffic_done())
    core_drive_point();
  wait_cycles(20);
  traffic_enable = 1'b0;
  require(layers.size() == MAX_UNFINISHED, $sformatf("%0d unfinished layers, expected 8", layers.size()));
  work = new(1, 1, 2, 2, 1, 1, 1, 0, 0, 60);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 0, 0);
  program_layer(work);
  refused = starts_refused;
  core_drive_point();
  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  wait_cycles(4);
  require(starts_refused == refused + 1, "a ninth unfinished layer was not refused");
  check_all_registers();
  drain_ready = 1'b1;
  wait_model_quiet(200);
  require(done_reports == reports + MAX_UNFINISHED, "the eight layers were not all reported");
  manual_layer(work);
  wait_model_quiet(200);
  ready_mode = READY_HIGH;
  require(done_reports == reports + MAX_UNFINISHED + 1, "the layer after the limit was not reported");
  check_all_registers();
endtask

// Stale rows and the same-row, same-edge case

task automatic test_stale();
  job first_layer;
  job folded;
  job reader;
  int row;
  ready_mode = READY_HIGH;
  for (int distance = 1; distance <= 5; distance++) begin
    for (int fold = 1; fold <= 2; fold++) begin
      row = 8 * distance + 4 * fold;

      // fold 1 leaves sums in the row
      first_layer = new(0, 0, 0, 1, 1, 1, 0, 0, 0, row);
      first_layer.start_gap = 1;
      for (int k = 0; k < 3; k++)
        first_layer.add_beat(2'd0, k == 0, 1'b0, traffic::random_beat(0));
      jobs.push_back(first_layer);

      // a folded first pass over it, ending with a write to the row
      folded = new(fold, 0, 0, 1, 1, 1, 0, 0, 0, row);
      for (int k = 0; k < 40; k++)
        folded.add_beat(2'd0, k == 0, 1'b0, traffic::random_beat(0));
      jobs.push_back(folded);

      // fold 1 adds to the row `distance` cycles after that write's beat
      reader = new(0, 0, 0, 1, 1, 1, 0, 0, 0, row);
      reader.add_beat(2'd0, 1'b0, 1'b1, traffic::random_beat(0), distance - 1);
      reader.start_gap = -1;
      jobs.push_back(reader);
    end
  end
  run_jobs(20000);
  foreach (jobs[k])
    if (k % 3 == 2)
      require(jobs[k].first_beat_cycle == jobs[k - 1].last_beat_cycle + (k / 6) + 1,
              $sformatf("reader %0d: first beat in cycle %0d, the folded layer ended in cycle %0d", k / 3, jobs[k].first_beat_cycle, jobs[k - 1].last_beat_cycle));
  require(results_checked == 10, $sformatf("%0d results checked, expected 10", results_checked));

  // A second read of a row comes `distance` cycles behind a last pass to it,
  // while the newest write went to another row. From three cycles on, the
  // stage ahead holds the row without a write and must not forward.
  clear_jobs();
  for (int distance = 1; distance <= 5; distance++) begin
    row = 60 + 2 * distance;
    reader = new(0, 0, 0, 1, 1, 1, 0, 0, 0, row, row + 1);
    reader.add_beat(2'd0, 1'b1, 1'b0, traffic::random_beat(0));
    reader.add_beat(2'd1, 1'b1, 1'b0, traffic::random_beat(0));
    reader.add_beat(2'd1, 1'b0, 1'b0, traffic::random_beat(0));
    reader.add_beat(2'd0, 1'b0, 1'b1, traffic::random_beat(0));
    reader.add_beat(2'd0, 1'b0, 1'b1, traffic::random_beat(0), distance - 1);
    jobs.push_back(reader);
  end
  run_jobs(2000);
  require(results_checked == 20, $sformatf("%0d results checked, expected 20", results_checked));
endtask

// CSR map, errors and clears

task automatic calibrate_strobe();
  job work;
  int accepted_at;
  int count;
  logic [31:0] value;
  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 3);
  work.add_beat(2'd0, 1'b1, 1'b0, traffic::random_beat(0));
  csr_write(REG_LAYER_CFG, work.cfg);
  csr_write(REG_LAYER_BEATS, work.beats_m1);
  csr_write(REG_LOOP_COUNT, work.count);
  csr_write(REG_LOOP_STRIDE, work.stride);
  csr_write(REG_BASE, work.base);
  wait_cycles(4);
  track_layers = 1'b0;
  forget_banks();
  accepted_at = -1;

  // a start k cycles after the ARM handshake, for growing k
  for (int k = 1; k <= 6 && accepted_at < 0; k++) begin
    csr_write(REG_START_ERR, 32'h0);
    wait_cycles(6);
    count = write_hs_count;
    post_write(REG_CTRL, 32'h1);
    while (write_hs_count == count)
      core_drive_point();
    while (cycle < write_hs_cycle + k)
      core_drive_point();
    manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
    while (write_busy)
      core_drive_point();
    wait_cycles(6);
    csr_read(REG_START_ERR, value);
    count = done_pulses;
    core_drive_point();
    if (value[15:0] == 16'd0) begin
      accepted_at = k;
    end else begin
      require(value[15:0] == 16'd1, "calibration start counted more than once");
      manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
    end
    manual_cycle(1'b1, work.first[0], work.last[0], 2'd0, work.data[0], 1'b0);
    wait_cycles(20);
    require(done_pulses == count + 1, "calibration layer reported no layer_done");
  end
  require(accepted_at > 0, "no start was accepted within six cycles of the ARM handshake");
  strobe_offset = (accepted_at > 0) ? accepted_at - 1 : 0;
  $display("a start is accepted from %0d core cycles after the ARM handshake", accepted_at);

  // take the model back on known state
  clear_status_and_counters();
  wait_cycles(8);
  armed = 1'b0;
  armed_unknown = 1'b0;
  track_layers = 1'b1;
  check_all_registers();
endtask

// Clear STATUS against an event at a chosen distance from the clear's first core cycle
int done_event_delay = 0;
int write_handshake_delay = 0;
int covered_done[int];
int covered_overflow[int];

task automatic clear_race(bit overflow, int target);
  job work;
  longint base;
  longint event_cycle;
  longint strobe;
  int offset;
  int write_delay;
  int event_delay;
  int handshake_delay;
  int count;
  int last;

  // beat to event: a written one-beat layer reports in a few cycles, the
  // fifth single-beat result drops when the buffer is held full
  event_delay = overflow ? 12 : done_event_delay;
  handshake_delay = write_handshake_delay;
  write_delay = 0;
  offset = target - event_delay + handshake_delay + strobe_offset;
  while (offset < 0) begin
    write_delay++;
    offset += 2;
  end

  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, overflow ? 9 : 7);
  for (int k = 0; k < (overflow ? 5 : 1); k++)
    work.add_beat(2'd0, 1'b1, overflow, traffic::random_beat(0));
  csr_write(REG_LAYER_BEATS, work.beats_m1);
  csr_write(REG_BASE, work.base);
  csr_write(REG_CTRL, 32'h1);
  wait_cycles(4);
  if (overflow) begin
    ready_mode = READY_MANUAL;
    drain_ready = 1'b0;
  end
  csr_drive_point();
  base = cycle;
  count = write_hs_count;
  last = offset + work.total;
  if (2 * write_delay > last)
    last = 2 * write_delay;
  for (int t = 0; t <= last; t++) begin
    if (t == 2 * write_delay)
      post_write(REG_STATUS, overflow ? 32'h2 : 32'h1);
    if (t == offset)
      manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
    else if (t > offset && t - offset - 1 < work.total)
      manual_cycle(1'b1, 1'b1, overflow, 2'd0, work.data[t - offset - 1], 1'b0);
    else
      core_drive_point();
  end
  while (write_busy)
    core_drive_point();
  wait_cycles(20);
  event_cycle = overflow ? last_drop_cycle : last_done_pulse;
  strobe = write_hs_cycle + 1 + strobe_offset;
  if (event_cycle > base && write_hs_count == count + 1) begin
    if (overflow)
      covered_overflow[int'(event_cycle - strobe)] = 1;
    else
      covered_done[int'(event_cycle - strobe)] = 1;
  end
  if (overflow) begin
    drain_ready = 1'b1;
    ready_mode = READY_HIGH;
  end
  wait_model_quiet(200);
  csr_check(REG_STATUS);
  wait_cycles(4);
endtask

// Event counters through a full 16-bit wrap

// Reads after 2^k - 1 and 2^k events show every bit clear and set and every carry
function automatic void wrap_points(ref int points[$]);
  points.delete();
  points.push_back(0);
  for (int k = 0; k <= 16; k++) begin
    if (k > 1)
      points.push_back((1 << k) - 1);
    points.push_back(1 << k);
  end
  points.push_back(65537);
endfunction

task automatic check_counter(logic [11:0] address, string name, int events);
  logic [31:0] value;
  csr_read(address, value);
  require(value === {16'b0, 16'(events)},
          $sformatf("%s reads %h after %0d events, expected %h", name, value, events, 16'(events)));
endtask

task automatic counter_wrap();
  int points[$];
  int events;
  int sent;
  job work;
  logic [WIDTH-1:0] data;

  // The two walks take about 135,000 cycles beyond the rest of the run.
  watchdog_cycles += 150000;
  ready_mode = READY_HIGH;
  wrap_points(points);
  clear_status_and_counters();
  wait_cycles(8);
  require(!armed && !armed_unknown && active == null, "counter walk: ARMED set or a layer open");

  // a refused start and a beat outside a layer in every cycle
  events = 0;
  foreach (points[k]) begin
    core_drive_point();
    while (events < points[k]) begin
      manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b1);
      events++;
    end
    wait_cycles(4);
    check_counter(REG_START_ERR, "START_ERRORS", events);
    check_counter(REG_BEAT_ERR, "BEAT_ERRORS", events);
  end
  require(beats_refused >= 65537 && starts_refused >= 65537, "counter walk: events missing from the model");

  // one long layer of single-beat results against a full buffer, so that
  // every beat after the first four drops its result
  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 45);
  work.beats_m1 = 32'(65537 + BUFFER_DEPTH - 1);
  program_layer(work);
  data = traffic::random_beat(0);
  ready_mode = READY_MANUAL;
  drain_ready = 1'b0;
  core_drive_point();
  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  sent = 0;
  foreach (points[k]) begin
    core_drive_point();
    while (sent < points[k] + BUFFER_DEPTH) begin
      manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b0);
      sent++;
    end
    wait_cycles(ARRIVE_DELAY + 4);
    check_counter(REG_DROP_COUNT, "DROP_COUNT", points[k]);
  end
  require(active == null, "counter walk: the long layer did not take all its beats");
  drain_ready = 1'b1;
  ready_mode = READY_HIGH;
  wait_model_quiet(200);
  check_all_registers();
  clear_status_and_counters();
  wait_cycles(8);
  check_all_registers();
endtask

task automatic test_csr();
  logic [31:0] value;
  logic [31:0] data;
  logic [1:0] response;
  bit aborted;
  int refused;
  int count;
  longint base;
  job work;
  logic [11:0] unmapped[4] = '{12'h01C, 12'h034, 12'h400, 12'hFFC};
  logic [11:0] descriptor[6] = '{REG_IRQ_ENABLE, REG_LAYER_CFG, REG_LAYER_BEATS, REG_LOOP_COUNT,
                                 REG_LOOP_STRIDE, REG_BASE};
  ready_mode = READY_HIGH;

  // identity and reset values
  csr_read(REG_ID, value);
  require(value == {24'hACB001, 8'(lanes)}, $sformatf("ID reads %h", value));
  foreach (descriptor[k])
    csr_check(descriptor[k]);
  check_all_registers();

  // descriptor registers in every channel order, with response delays
  response_delay_max = 3;
  foreach (descriptor[k]) begin
    for (int order = 0; order < 3; order++) begin
      axi_write(descriptor[k], $urandom(), 4'hF, order, response, aborted);
      require(response == RESP_OKAY, $sformatf("write to %h answered %b", descriptor[k], response));
      csr_check(descriptor[k]);
    end
  end
  axi_write(REG_LOOP_STRIDE, 32'hFFFF_FFFF, 4'b0101, 0, response, aborted);
  csr_check(REG_LOOP_STRIDE);
  axi_write(REG_BASE, 32'h1234_5678, 4'b1000, 1, response, aborted);
  csr_check(REG_BASE);
  axi_write(REG_LAYER_BEATS, 32'hFFFF_FFFF, 4'b0010, 2, response, aborted);
  csr_check(REG_LAYER_BEATS);
  csr_check(12'h021);
  response_delay_max = 0;

  // unmapped offsets and the read-only ID
  foreach (unmapped[k]) begin
    axi_read(unmapped[k], value, response, aborted);
    require(response == RESP_DECERR && value == 32'h0, $sformatf("read of %h: %b %h", unmapped[k], response, value));
    axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, 0, response, aborted);
    require(response == RESP_DECERR, $sformatf("write to %h answered %b", unmapped[k], response));
  end
  axi_write(REG_ID, 32'h0, 4'hF, 0, response, aborted);
  require(response == RESP_OKAY, "write to ID not answered OKAY");
  csr_read(REG_ID, value);
  require(value == {24'hACB001, 8'(lanes)}, "ID changed by a write");
  foreach (descriptor[k])
    csr_check(descriptor[k]);

  // a read and a write of one register in the same cycle
  for (int k = 0; k < 4; k++) begin
    csr_drive_point();
    post_write(descriptor[(k == 3) ? 1 : k + 2], $urandom());
    csr_check((k == 3) ? REG_STATUS : descriptor[k + 2]);
    while (write_busy)
      core_drive_point();
    require(read_hs_cycle == write_hs_cycle, "the read and the write were not accepted in the same cycle");
    csr_check(descriptor[(k == 3) ? 1 : k + 2]);
  end

  // timing of ARM against a start, measured once
  calibrate_strobe();

  // a start without ARMED and beats outside a layer
  csr_write(REG_IRQ_ENABLE, 32'h4);
  refused = starts_refused;
  core_drive_point();
  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  manual_cycle(1'b1, 1'b1, 1'b1, 2'd1, traffic::random_beat(0), 1'b0);
  manual_cycle(1'b1, 1'b0, 1'b0, 2'd2, traffic::random_beat(0), 1'b0);
  manual_idle(1);
  manual_cycle(1'b1, 1'b0, 1'b1, 2'd3, traffic::random_beat(0), 1'b1);
  wait_cycles(10);
  require(starts_refused == refused + 2, "starts without ARMED were not refused");
  require(beats_refused == 3, "beats outside a layer were not refused");
  require(st_error && irq === 1'b1, "ERROR or its irq missing");
  check_all_registers();
  csr_write(REG_STATUS, 32'h4);
  wait_cycles(8);
  require(irq === 1'b0, "irq stayed high after ERROR was cleared");
  csr_write(REG_START_ERR, 32'h0);
  csr_write(REG_BEAT_ERR, 32'h0);
  check_all_registers();

  // DONE raises irq
  csr_write(REG_IRQ_ENABLE, 32'h3);
  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 7);
  work.add_beat(2'd0, 1'b1, 1'b0, traffic::random_beat(0));
  program_layer(work);
  base = cycle;
  manual_layer(work);
  wait_model_quiet(100);
  done_event_delay = int'(last_done_pulse - base - 3);
  wait_cycles(6);
  require(irq === 1'b1, "irq did not follow DONE");
  check_all_registers();

  // W1C bits sit in byte 0, so a write without that strobe clears nothing
  axi_write(REG_STATUS, 32'h7, 4'b1110, 0, response, aborted);
  wait_cycles(6);
  require(st_done, "DONE cleared by a write without byte 0");
  check_all_registers();

  // handshake delay of a write issued at a CSR drive point
  csr_drive_point();
  base = cycle;
  csr_write(REG_IRQ_ENABLE, 32'h3);
  write_handshake_delay = int'(write_hs_cycle - base);

  // W1C against an event in each of the clear's two core cycles
  for (int target = -2; target <= 2; target++) begin
    clear_race(1'b0, target);
    clear_race(1'b1, target);
  end
  require(covered_done.exists(0) && covered_done.exists(1), "done events did not meet both cycles of a clear");
  require(covered_overflow.exists(0) && covered_overflow.exists(1),
          "overflow events did not meet both cycles of a clear");
  clear_status_and_counters();

  // a start in every cycle of a descriptor write sequence
  work = new(2, 1, 6, 4, 1, 1, 3, 0, 0, 17);
  traffic::fill_passes(work, 1, 0, 0, 0, 0, 3, 0);
  refused = starts_refused;
  count = starts_accepted;
  persistent_job = work;
  program_layer(work);
  while (persistent_job != null || persistent_busy)
    core_drive_point();
  wait_model_quiet(200);
  require(starts_accepted == count + 1, "no start accepted after the descriptor was armed");
  require(starts_refused > refused + 20, "too few starts during the descriptor writes");
  check_all_registers();

  // CSR reset alone between descriptor writes
  csr_write(REG_LAYER_CFG, 32'h0000_0312);
  csr_write(REG_LAYER_BEATS, 32'h3);
  csr_drive_point();
  csr_reset(2);
  csr_write(REG_LOOP_COUNT, 32'h0);
  csr_write(REG_LOOP_STRIDE, 32'h0);
  csr_write(REG_BASE, 32'h0000_0015);
  refused = starts_refused;
  core_drive_point();
  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  wait_cycles(4);
  require(starts_refused == refused + 1, "start after a CSR reset without ARM was accepted");
  csr_write(REG_CTRL, 32'h1);
  wait_cycles(4);
  work = new(0, 0, 0);
  work.add_beat(2'd0, 1'b1, 1'b1, traffic::random_beat(0));
  manual_layer(work);
  wait_model_quiet(100);
  csr_check(REG_LAYER_CFG);
  csr_check(REG_LAYER_BEATS);
  check_all_registers();

  // every counter bit through a wrap
  counter_wrap();
endtask

// Resets

// Stop the job driver at a drive point, leaving the model to judge the tail
task automatic stop_traffic();
  while (programming)
    core_drive_point();
  traffic_enable = 1'b0;
  psum_valid = 1'b0;
  layer_start = 1'b0;
endtask

task automatic run_after_reset(int base);
  clear_jobs();
  jobs.push_back(traffic::reset_job(base, 2));
  run_jobs(4000);
endtask

task automatic test_resets();
  int core_delay;
  int checked;
  int unknown;
  job kept;
  job sums;
  job folded;
  job reader;
  job running;
  job next;
  int refused;
  int accepted;
  int count;
  logic [31:0] value;
  bit aborted;
  logic [1:0] response;
  ready_mode = READY_RANDOM;
  ready_low_percent = 15;

  // core reset alone in mid-traffic, with the next layer armed; rows that
  // no write was pending for keep their sums through the reset
  kept = new(0, 0, 0, 4, 1, 1, 1, 0, 0, 100);
  traffic::fill_passes(kept, 2, 0, 0, 0, 0, 0, 0);
  foreach (kept.last[k])
    kept.last[k] = 1'b0;
  jobs.push_back(kept);
  running = traffic::reset_job(0, 6);
  running.start_gap = 1;
  next = traffic::reset_job(64, 2);
  next.start_gap = 1000000;
  jobs.push_back(running);
  jobs.push_back(next);
  traffic_enable = 1'b1;
  while (!next.armed || beat_index < running.total / 2)
    core_drive_point();
  stop_traffic();
  refused = beats_refused;
  rst_n = 1'b0;
  for (int k = 0; k < 4; k++)
    manual_cycle(1'b1, 1'b1, 1'b0, 2'd0, traffic::random_beat(0), 1'b1);
  rst_n = 1'b1;

  // the first cycle after the reset takes a start, and the beat beside it is outside a layer
  accepted = starts_accepted;
  manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, traffic::random_beat(0), 1'b1);
  for (int k = 0; k < next.total; k++)
    manual_cycle(1'b1, next.first[k], next.last[k], next.group[k], next.data[k], 1'b0);
  wait_model_quiet(400);
  require(starts_accepted == accepted + 1, "the start in the first cycle after a core reset was lost");
  require(beats_refused == refused + 1, "beats during the core reset were counted, or the one after it was not");
  check_all_registers();

  // the rows written before the reset still hold their sums
  checked = results_checked;
  kept = new(0, 0, 0, 4, 1, 1, 1, 0, 0, 100);
  traffic::fill_passes(kept, 1, 0, 0, 0, 0, 0, 0);
  foreach (kept.first[k])
    kept.first[k] = 1'b0;
  program_layer(kept);
  manual_layer(kept);
  wait_model_quiet(400);
  require(results_checked == checked + 4, "rows kept through the core reset were not read back");

  // A row whose last beat only drained keeps its sum through a core reset. The
  // row begins again with a folded first pass, which writes the other lanes
  // back as they were, and an unfolded pass then reads every lane.
  sums = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 110);
  sums.add_beat(2'd0, 1'b1, 1'b0, traffic::random_beat(0));
  sums.add_beat(2'd0, 1'b0, 1'b1, traffic::random_beat(0));
  program_layer(sums);
  manual_layer(sums);
  wait_model_quiet(400);
  wait_cycles(8);
  core_reset(4);
  wait_cycles(4);
  checked = results_checked;
  unknown = unknown_results;
  folded = new(2, 0, 0, 1, 1, 1, 0, 0, 0, 110);
  folded.add_beat(2'd0, 1'b1, 1'b0, traffic::random_beat(0));
  program_layer(folded);
  manual_layer(folded);
  wait_model_quiet(400);
  reader = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 110);
  reader.add_beat(2'd0, 1'b0, 1'b1, traffic::random_beat(0));
  program_layer(reader);
  manual_layer(reader);
  wait_model_quiet(400);
  require(results_checked == checked + 1 && unknown_results == unknown,
          "the row that only drained before the core reset was not read back in every lane");

  // core reset alone after an overflow keeps OVERFLOW and DROP_COUNT
  clear_jobs();
  ready_mode = READY_MANUAL;
  drain_ready = 1'b0;
  running = new(0, 0, 0, 6, 1, 1, 1, 0, 0, 20);
  traffic::fill_passes(running, 1, 0, 0, 0, 0, 0, 0);
  jobs.push_back(running);
  traffic_enable = 1'b1;
  while (!traffic_done())
    core_drive_point();
  wait_cycles(12);
  require(st_overflow && drop_count == 2, "overflow setup failed");
  core_drive_point();
  core_reset(4);
  drain_ready = 1'b1;
  ready_mode = READY_RANDOM;
  wait_cycles(4);
  check_all_registers();

  // CSR reset alone while a layer runs, with DONE and OVERFLOW set
  csr_write(REG_IRQ_ENABLE, 32'h7);
  clear_jobs();
  running = traffic::reset_job(30, 6);
  jobs.push_back(running);
  traffic_enable = 1'b1;
  while (beat_index < running.total / 3)
    core_drive_point();
  require(st_done && st_overflow && irq === 1'b1, "DONE, OVERFLOW or irq not set before the CSR reset");
  post_read(REG_STATUS);
  csr_drive_point();
  csr_drive_point();
  csr_reset(2);
  while (read_busy)
    core_drive_point();

  // a write and a read in the first CSR cycle after the reset
  if (csr_clk == 1'b0)
    core_drive_point();
  post_write(REG_IRQ_ENABLE, 32'h1);
  csr_check(REG_LAYER_CFG);
  while (write_busy)
    core_drive_point();
  wait_quiet(4000);
  require(st_done, "the running layer's layer_done did not set DONE after the CSR reset");
  check_all_registers();
  csr_check(REG_IRQ_ENABLE);

  // ARM against a core reset or a CSR reset in each core cycle of its transfer
  for (int phase = 0; phase < 4; phase++) begin
    for (int which = 0; which < 2; which++) begin
      clear_jobs();
      running = traffic::reset_job(40 + 8 * phase, 1);
      csr_write(REG_LAYER_CFG, running.cfg);
      csr_write(REG_LAYER_BEATS, running.beats_m1);
      csr_write(REG_LOOP_COUNT, running.count);
      csr_write(REG_LOOP_STRIDE, running.stride);
      csr_write(REG_BASE, running.base);
      count = write_hs_count;
      post_write(REG_CTRL, 32'h1);
      while (write_hs_count == count)
        core_drive_point();
      while (cycle < write_hs_cycle + 1 + phase)
        core_drive_point();
      if (which == 0) begin
        core_reset(4);
      end else begin
        if (csr_clk == 1'b0)
          core_drive_point();
        csr_reset(2);
      end
      while (write_busy)
        core_drive_point();
      csr_check(REG_CTRL);
      wait_cycles(2);
      if (!armed) begin
        csr_write(REG_LAYER_CFG, running.cfg);
        csr_write(REG_LAYER_BEATS, running.beats_m1);
        csr_write(REG_LOOP_COUNT, running.count);
        csr_write(REG_LOOP_STRIDE, running.stride);
        csr_write(REG_BASE, running.base);
        csr_write(REG_CTRL, 32'h1);
        wait_cycles(4);
      end
      manual_layer(running);
      wait_model_quiet(400);
    end
  end
  check_all_registers();

  // both resets at their minimum length, alone and together, at both CSR phases, in mid-traffic
  for (int variant = 0; variant < 6; variant++) begin
    clear_jobs();
    jobs.push_back(traffic::reset_job(8 * variant, 4));
    traffic_enable = 1'b1;
    while (!jobs[0].started || beat_index < 20 + variant)
      core_drive_point();
    case (variant % 3)
      0: begin
        stop_traffic();
        core_reset(4);
      end
      1: begin
        // the running layer goes on through a CSR reset alone
        if (csr_clk == 1'b0)
          core_drive_point();
        csr_reset(2);
        wait_quiet(4000);
      end
      default: begin
        stop_traffic();
        if (csr_clk == 1'b0)
          core_drive_point();
        core_delay = (variant >= 3) ? 1 : 0;
        csr_rst_n = 1'b0;
        for (int t = 0; t <= 4 + core_delay; t++) begin
          if (t == core_delay)
            rst_n = 1'b0;
          if (t == 4)
            csr_rst_n = 1'b1;
          if (t == 4 + core_delay)
            rst_n = 1'b1;
          else
            core_drive_point();
        end
      end
    endcase
    wait_cycles(4);
    clear_status_and_counters();
    run_after_reset(64 + 8 * variant);
    check_all_registers();
  end

  // rst_n released before csr_rst_n, and starts while the CSR side is still in reset
  if (csr_clk == 1'b0)
    core_drive_point();
  refused = starts_refused;
  rst_n = 1'b0;
  csr_rst_n = 1'b0;
  wait_cycles(4);
  rst_n = 1'b1;
  for (int k = 0; k < 4; k++)
    manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  csr_rst_n = 1'b1;
  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
  wait_cycles(4);
  require(starts_refused == refused + 5, "starts without ARMED after a reset were accepted");
  check_all_registers();
  clear_status_and_counters();
  run_after_reset(100);
endtask

// Model vectors

logic [31:0] case_layers [0:1023];
logic [BEAT_BITS-1:0] case_beats [0:8191];
logic [RESULT_BITS-1:0] case_results [0:8191];

function automatic bit file_exists(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

task automatic load_case(string name, output int layer_count, output int result_count);
  string folder;
  string line;
  string key;
  int value;
  int handle;
  int beat_count;
  int beat;
  job work;
  folder = {"tests/cases/", name, "/"};

  // the vectors hold 32 lanes; further lanes of the design get zero psums and
  // are judged by the testbench's own model alone
  if (lanes < 32) begin
    fail($sformatf("model case %s holds 32 lanes, the design has %0d", name, lanes));
    layer_count = -1;
    return;
  end
  layer_count = -1;
  beat_count = -1;
  result_count = -1;
  if (!file_exists({folder, "counts.txt"}) || !file_exists({folder, "layers.hex"}) ||
      !file_exists({folder, "beats.hex"}) || !file_exists({folder, "results.hex"})) begin
    fail({"model case ", name, " is missing or incomplete"});
    return;
  end
  handle = $fopen({folder, "counts.txt"}, "r");
  while (!$feof(handle)) begin
    line = "";
    void'($fgets(line, handle));
    if (line.len() < 2 || line.substr(0, 1) == "//")
      continue;
    if ($sscanf(line, "%s %d", key, value) == 2) begin
      if (key == "layers")
        layer_count = value;
      else if (key == "beats")
        beat_count = value;
      else if (key == "results")
        result_count = value;
    end
  end
  $fclose(handle);
  if (layer_count <= 0 || beat_count <= 0 || result_count < 0 || 5 * layer_count > 1024 ||
      beat_count > 8192 || result_count > 8192) begin
    fail({"model case ", name, ": counts.txt is unreadable or too large"});
    layer_count = -1;
    return;
  end
  $readmemh({folder, "layers.hex"}, case_layers, 0, 5 * layer_count - 1);
  $readmemh({folder, "beats.hex"}, case_beats, 0, beat_count - 1);
  if (result_count > 0)
    $readmemh({folder, "results.hex"}, case_results, 0, result_count - 1);

  beat = 0;
  for (int layer = 0; layer < layer_count; layer++) begin
    work = new(0, 0, 0);
    work.cfg = case_layers[5 * layer];
    work.count = case_layers[5 * layer + 2];
    work.stride = case_layers[5 * layer + 3];
    work.base = case_layers[5 * layer + 4];
    for (int k = 0; k <= int'(case_layers[5 * layer + 1][23:0]); k++) begin
      if (beat >= beat_count) begin
        fail({"model case ", name, ": fewer beats than its layers need"});
        return;
      end
      if ($isunknown(case_beats[beat])) begin
        fail({"model case ", name, ": unreadable beat"});
        return;
      end
      work.add_beat(case_beats[beat][DATA_BITS + 3 -: 2], case_beats[beat][DATA_BITS], case_beats[beat][DATA_BITS + 1],
                    case_beats[beat][DATA_BITS - 1:0], int'(case_beats[beat][DATA_BITS + 4]));
      beat++;
    end
    require(work.beats_m1 == case_layers[5 * layer + 1], "layer beat count does not match its descriptor");
    jobs.push_back(work);
  end
  require(beat == beat_count, {"model case ", name, ": beats left over after the last layer"});
  for (int k = 0; k < result_count; k++) begin
    if ($isunknown(case_results[k]))
      fail({"model case ", name, ": unreadable result"});
    file_results.push_back(case_results[k]);
  end
endtask

task automatic test_model();
  string list;
  string names[$];
  int start;
  int layer_count;
  int result_count;
  int reports;
  int checked;
  if (!$value$plusargs("cases=%s", list)) begin
    fail("no +cases=NAME,... given");
    return;
  end
  start = 0;
  for (int k = 0; k <= list.len(); k++) begin
    if (k == list.len() || list[k] == ",") begin
      if (k > start)
        names.push_back(list.substr(start, k - 1));
      start = k + 1;
    end
  end
  ready_mode = READY_RANDOM;
  ready_low_percent = 25;
  ready_contract = 1'b1;
  file_compare = 1'b1;
  foreach (names[k]) begin
    clear_jobs();
    reports = done_reports;
    checked = results_checked;
    load_case(names[k], layer_count, result_count);
    if (layer_count < 0)
      continue;
    run_jobs(40000);
    require(file_results.size() == 0, {"model case ", names[k], ": expected results never drained"});
    file_results.delete();
    require(done_reports - reports == layer_count, {"model case ", names[k], ": not every layer reported"});
    require(results_checked - checked == result_count, {"model case ", names[k], ": result count differs"});
    require(start_errors == 0 && beat_errors == 0 && drop_count == 0, {"model case ", names[k], ": errors counted"});
    $display("model case %s: %0d layers, %0d results", names[k], layer_count, result_count);
  end
  file_compare = 1'b0;
endtask

// Constrained-random traffic

task automatic test_random();
  job work;
  int layer_count;
  bit with_resets;
  int passes[4];
  // with resets, rows lose their sums, so results that read them are not judged
  with_resets = $test$plusargs("resets");
  ready_mode = READY_RANDOM;
  ready_low_percent = $urandom_range(5, 40);
  ready_contract = 1'b1;
  response_delay_max = 2;
  layer_count = 28;
  for (int layer = 0; layer < layer_count; layer++) begin
    work = new($urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(0, 31),
              ($urandom_range(0, 3) == 0) ? $urandom_range(1, 24) : $urandom_range(1, 4),
              $urandom_range(1, 3), $urandom_range(1, 2),
              $urandom_range(0, 127), $urandom_range(0, 127), $urandom_range(0, 127),
              $urandom_range(0, 127), $urandom_range(0, 127), $urandom_range(0, 127), $urandom_range(0, 127));
    for (int g = 0; g < 4; g++)
      passes[g] = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 4);
    if (passes[0] + passes[1] + passes[2] + passes[3] == 0)
      passes[0] = 2;
    while ((passes[0] + passes[1] + passes[2] + passes[3]) * work.rows_per_pass() > 160) begin
      for (int g = 0; g < 4; g++)
        if (passes[g] > 1)
          passes[g]--;
      if ((passes[0] + passes[1] + passes[2] + passes[3]) * work.rows_per_pass() > 160)
        passes = '{1, 0, 0, 0};
      if (work.rows_per_pass() > 160)
        work = new(0, 0, 0, 8, 1, 1, 1, 0, 0, $urandom_range(0, 127));
    end
    traffic::fill_passes(work, passes[0], passes[1], passes[2], passes[3], $urandom_range(0, 2), $urandom_range(0, 3),
                $urandom_range(0, 15));
    case ($urandom_range(0, 5))
      0: work.start_gap = 1;
      1: work.start_gap = $urandom_range(2, 6);
      default: work.start_gap = -1;
    endcase
    jobs.push_back(work);
  end

  random_resets = with_resets;
  random_helpers = 1'b1;
  run_jobs(40000);
  random_helpers = 1'b0;
  wait_cycles(10);
  ready_contract = 1'b1;
  wait_quiet(4000);
  clear_status_and_counters();
  if (with_resets) begin
    require(resets_applied > 0, "no reset was applied");
    unknown_results = 0;
  end else begin
    require(done_reports == layer_count, $sformatf("%0d of %0d layers reported", done_reports, layer_count));
  end
endtask
