// Self-checking testbench of the accumulation buffer

`timescale 1ns/1ps

module acb_tb;
  import acb_tb_ref::*;

  localparam int BUFFER_DEPTH = 4;
  localparam int MAX_UNFINISHED = 8;
  localparam int READY_ALLOWANCE = 3;

  // Beat presented in cycle p: ingress register in p+1, bank write at the end of
  // p+6, drain buffer input in p+8, earliest drain_valid in p+9.
  localparam int WRITE_DELAY = 6;
  localparam int ARRIVE_DELAY = 8;
  localparam int DRAIN_LATENCY = 8;

  // Ready generator modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  // CSR domain reset states
  localparam int CSR_RUN = 0;
  localparam int CSR_IN_RESET = 1;
  localparam int CSR_FIRST = 2;

  // Core actions of a CSR write
  localparam int ACT_ARM = 0;
  localparam int ACT_STATUS = 1;
  localparam int ACT_COUNTER = 2;

  // Clocks and timing points
  real period_ns = 0.666667;
  real drive_delay = 0.13;
  real sample_delay = 0.40;
  logic clk = 1'b0;
  logic csr_clk = 1'b1;
  longint cycle = 0;

  // Design ports
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic psum_valid = 1'b0;
  logic psum_first = 1'b0;
  logic psum_last = 1'b0;
  logic [1:0] psum_group = 2'd0;
  logic [WIDTH-1:0] psum_data = '0;
  logic layer_start = 1'b0;
  logic layer_done;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [6:0] drain_row;
  logic [1:0] drain_group;
  logic [WIDTH-1:0] drain_data;
  logic irq;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  acb dut (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .psum_valid(psum_valid),
    .psum_first(psum_first),
    .psum_last(psum_last),
    .psum_group(psum_group),
    .psum_data(psum_data),
    .layer_start(layer_start),
    .layer_done(layer_done),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_row(drain_row),
    .drain_group(drain_group),
    .drain_data(drain_data),
    .irq(irq),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // csr_clk rises with every other clk edge, in the same time step and
  // process, so that both domains sample the values from before the edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.2;
    sample_delay = period_ns * 0.6;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      csr_clk = ~csr_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic core_drive_point();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic csr_drive_point();
    @(posedge csr_clk);
    #(drive_delay);
  endtask

  task automatic csr_sample_point();
    @(negedge csr_clk);
    #(sample_delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) core_drive_point();
  endtask

  // Lanes of the design, from its ID register
  int lanes = 32;
  bit lanes_known = 1'b0;

  // Failure reporting
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Reference model state

  logic [31:0] bank_value [ROWS][LANES];
  bit bank_known [ROWS][LANES];
  int row_terms [ROWS];

  result_t inflight[$];
  int pending_rows[$];
  longint pending_writes[$];
  result_t buffer[$];
  layer_record layers[$];
  layer_record active = null;
  int next_layer_id = 0;
  longint results_created = 0;
  longint results_left = 0;
  bit track_layers = 1'b1;

  // Descriptor and IRQ_ENABLE registers (CSR domain)
  logic [31:0] shadow_cfg = '0;
  logic [31:0] shadow_beats = '0;
  logic [31:0] shadow_count = '0;
  logic [31:0] shadow_stride = '0;
  logic [31:0] shadow_base = '0;
  logic [31:0] irq_enable = '0;

  // Core-domain state behind the CSR map
  bit armed = 1'b0;
  bit st_done = 1'b0;
  bit st_overflow = 1'b0;
  bit st_error = 1'b0;
  logic [15:0] drop_count = '0;
  logic [15:0] start_errors = '0;
  logic [15:0] beat_errors = '0;
  bit armed_unknown = 1'b1;
  bit [2:0] status_unknown = 3'b111;
  bit [2:0] counter_unknown = 3'b111;

  // CSR write actions in the core domain
  typedef struct {
    longint at;
    int kind;
    logic [31:0] value;
  } action_t;
  action_t actions[$];
  int strobe_offset = 0;
  bit [2:0] ambiguous_status = '0;
  bit [2:0] ambiguous_counter = '0;

  // Per-cycle events
  bit event_done = 1'b0;
  bit event_drop = 1'b0;
  bit event_start_refused = 1'b0;
  bit event_beat_refused = 1'b0;

  // Reset bookkeeping
  bit core_judge = 1'b0;
  bit core_reset_previous = 1'b0;
  longint done_mask_cycle = -1;
  bit csr_judge = 1'b0;
  int csr_state = CSR_IN_RESET;

  // Layer reports
  longint last_done_cycle = -100;
  int done_reports = 0;
  int done_pulses = 0;
  longint last_done_pulse = -1;

  // Drain bookkeeping
  bit head_ok = 1'b0;
  int ready_low_used = 0;
  bit contract_broken = 1'b0;
  longint last_drop_cycle = -1;

  // Statistics
  int results_checked = 0;
  int results_dropped = 0;
  int starts_accepted = 0;
  int starts_refused = 0;
  int beats_refused = 0;
  longint beats_accepted = 0;
  int unknown_results = 0;
  bit measure = 1'b0;
  longint measure_first_s0 = -1;
  longint measure_last_s0 = -1;
  longint verified_terms = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int done_latency_max = 0;
  bit record_rows = 1'b0;
  int recorded_rows[$];

  // Results from a model vector file, compared with every transfer
  bit file_compare = 1'b0;
  logic [RESULT_BITS-1:0] file_results[$];

  // CSR monitor state
  bit aw_have = 1'b0;
  bit w_have = 1'b0;
  logic [11:0] aw_address = '0;
  logic [31:0] w_data = '0;
  logic [3:0] w_strobe = '0;
  bit b_pending = 1'b0;
  logic [1:0] b_expect = '0;
  bit b_hold = 1'b0;
  logic [1:0] b_held = '0;
  bit r_pending = 1'b0;
  logic [11:0] r_address = '0;
  logic [1:0] r_expect_resp = '0;
  bit r_core = 1'b0;
  logic [31:0] r_candidates[$];
  bit r_hold = 1'b0;
  logic [31:0] r_held = '0;
  longint write_hs_cycle = -1;
  longint read_hs_cycle = -1;
  int write_hs_count = 0;
  int reads_checked = 0;

  // Core register history for reads that cross a change
  logic [31:0] core_history [5][8];
  bit [2:0] irq_history [8];
  bit irq_history_known [8];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      row_terms[row] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_value[row][lane] = '0;
        bank_known[row][lane] = 1'b0;
      end
    end
    for (int index = 0; index < 8; index++) begin
      for (int reg_index = 0; reg_index < 5; reg_index++)
        core_history[reg_index][index] = '0;
      irq_history[index] = '0;
      irq_history_known[index] = 1'b0;
    end
  end

  function automatic void forget_banks();
    for (int row = 0; row < ROWS; row++) begin
      row_terms[row] = 0;
      for (int lane = 0; lane < LANES; lane++)
        bank_known[row][lane] = 1'b0;
    end
  endfunction

  // Beats and starts

  function automatic void take_beat(longint n);
    layer_record layer;
    result_t result;
    int group;
    int row;
    int fold;
    int terms;
    logic [31:0] folded;
    logic [31:0] sum;
    bit known;
    layer = active;
    group = int'(psum_group);
    row = layer.contexts[group].take();
    fold = layer.fold;
    terms = psum_first ? 1 : row_terms[row] + 1;
    result.data = '0;
    result.known = '1;
    for (int lane = 0; lane < lanes; lane += fold) begin
      folded = '0;
      for (int k = 0; k < fold; k++)
        folded += psum_data[32 * (lane + k) +: 32];
      sum = (psum_first ? 32'd0 : bank_value[row][lane]) + folded;
      known = psum_first || bank_known[row][lane];
      if (psum_last) begin
        result.data[32 * lane +: 32] = layer.mode ? drain_int8(sum, layer.shift) : sum;
        result.known[lane] = known;
      end else begin
        bank_value[row][lane] = sum;
        bank_known[row][lane] = known;
      end
    end
    if (!psum_last) begin
      row_terms[row] = terms;
      pending_rows.push_back(row);
      pending_writes.push_back(n + WRITE_DELAY);
    end
    if (psum_last) begin
      result.row = 7'(row);
      result.group = 2'(group);
      result.s0 = n + 1;
      result.arrive = n + ARRIVE_DELAY;
      result.layer = layer.id;
      result.terms = terms;
      inflight.push_back(result);
      results_created++;
    end
    layer.beats_seen++;
    beats_accepted++;
    if (measure) begin
      if (measure_first_s0 < 0)
        measure_first_s0 = n + 1;
      if (psum_last)
        measure_last_s0 = n + 1;
    end
    if (layer.beats_seen == layer.beats_total) begin
      layer.last_seen = 1'b1;
      layer.last_s0 = n + 1;
      layer.write_event = psum_last ? -1 : n + WRITE_DELAY;
      layer.results_needed = results_created;
      active = null;
    end
  endfunction

  function automatic bit take_inputs(longint n);
    bit beat;
    bit start;
    layer_record layer;
    beat = (psum_valid === 1'b1);
    start = (layer_start === 1'b1);
    if (!track_layers) begin
      if (beat || start) begin
        counter_unknown[2:1] = 2'b11;
        status_unknown[2] = 1'b1;
      end
      if (start)
        armed_unknown = 1'b1;
      return 1'b0;
    end
    if (beat) begin
      if (active != null) begin
        take_beat(n);
      end else begin
        event_beat_refused = 1'b1;
        beats_refused++;
      end
    end
    if (start) begin
      if (armed_unknown)
        fail("testbench: a start was presented while ARMED is not known");
      if (armed && active == null && layers.size() < MAX_UNFINISHED) begin
        layer = new(next_layer_id, shadow_cfg, shadow_beats, shadow_count, shadow_stride, shadow_base, n);
        next_layer_id++;
        active = layer;
        layers.push_back(layer);
        starts_accepted++;
        return 1'b1;
      end
      event_start_refused = 1'b1;
      starts_refused++;
    end
    return 1'b0;
  endfunction

  function automatic void update_completion(longint n);
    foreach (layers[index]) begin
      if (layers[index].complete_cycle < 0 && layers[index].last_seen &&
          results_left >= layers[index].results_needed &&
          (layers[index].write_event < 0 || n >= layers[index].write_event))
        layers[index].complete_cycle = n;
    end
  endfunction

  // Output checks

  function automatic void note_head(result_t result, longint valid_cycle);
    int latency;
    latency = int'(valid_cycle - result.s0);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void check_drain_outputs(longint n);
    bit expect_valid;
    result_t head;
    logic [RESULT_BITS-1:0] word;
    head_ok = 1'b0;
    expect_valid = (buffer.size() > 0);
    if ($isunknown(drain_valid)) begin
      fail("drain_valid is unknown");
      return;
    end
    if (drain_valid !== expect_valid) begin
      if (expect_valid)
        fail($sformatf("drain_valid low, expected the result of layer %0d row %0d (ingress cycle %0d)",
                       buffer[0].layer, buffer[0].row, buffer[0].s0));
      else
        fail($sformatf("drain_valid high with no result due (row %0d group %0d)", drain_row, drain_group));
    end else if (expect_valid) begin
      head = buffer[0];
      head_ok = 1'b1;
      if (drain_row !== head.row || drain_group !== head.group) begin
        fail($sformatf("drain row/group %0d/%0d, expected %0d/%0d (layer %0d, ingress cycle %0d)",
                       drain_row, drain_group, head.row, head.group, head.layer, head.s0));
        head_ok = 1'b0;
      end
      for (int lane = 0; lane < lanes; lane++) begin
        if (!head.known[lane]) begin
          if (drain_ready === 1'b1)
            unknown_results++;
        end else if (drain_data[32 * lane +: 32] !== head.data[32 * lane +: 32]) begin
          if (head_ok)
            fail($sformatf("drain lane %0d is %h, expected %h (layer %0d row %0d group %0d, ingress cycle %0d)",
                           lane, drain_data[32 * lane +: 32], head.data[32 * lane +: 32],
                           head.layer, head.row, head.group, head.s0));
          head_ok = 1'b0;
        end
      end
    end
    if (file_compare && drain_valid === 1'b1 && drain_ready === 1'b1) begin
      if (file_results.size() == 0) begin
        fail("drain transfer beyond the model's results");
      end else begin
        word = file_results.pop_front();
        if ({1'b0, drain_row} !== word[DATA_BITS + 15 -: 8] || {6'b0, drain_group} !== word[DATA_BITS + 7 -: 8] ||
            drain_data !== word[DATA_BITS - 1:0])
          fail($sformatf("drain transfer differs from the model's result (row %0d, expected row %0d group %0d)",
                         drain_row, word[DATA_BITS + 15 -: 8], word[DATA_BITS + 7 -: 8]));
      end
    end
  endfunction

  function automatic void check_layer_done(longint n);
    longint deadline;
    if ($isunknown(layer_done)) begin
      fail("layer_done is unknown");
      return;
    end
    if (layer_done === 1'b1) begin
      done_pulses++;
      last_done_pulse = n;
    end
    if (!track_layers) begin
      if (layer_done === 1'b1)
        status_unknown[0] = 1'b1;
      return;
    end
    if (layer_done === 1'b1) begin
      if (n == done_mask_cycle) begin
        event_done = 1'b1;
      end else if (layers.size() == 0) begin
        fail("layer_done with no layer open");
      end else if (layers[0].complete_cycle < 0) begin
        fail($sformatf("layer_done, but layer %0d has %0d of %0d beats and %0d of %0d results have left",
                       layers[0].id, layers[0].beats_seen, layers[0].beats_total, results_left,
                       layers[0].results_needed));
      end else if (n < layers[0].complete_cycle + 1) begin
        fail($sformatf("layer_done for layer %0d in the cycle it completed (%0d)", layers[0].id,
                       layers[0].complete_cycle));
      end else begin
        if (layers[0].write_event >= 0 && layers[0].results_needed == results_left) begin
          if (n - layers[0].last_s0 > done_latency_max)
            done_latency_max = int'(n - layers[0].last_s0);
        end
        void'(layers.pop_front());
        last_done_cycle = n;
        event_done = 1'b1;
        done_reports++;
      end
    end else if (layers.size() > 0 && layers[0].complete_cycle >= 0) begin
      deadline = layers[0].complete_cycle + 3;
      if (last_done_cycle + 1 > deadline)
        deadline = last_done_cycle + 1;
      if (n > deadline) begin
        fail($sformatf("no layer_done for layer %0d, complete in cycle %0d", layers[0].id,
                       layers[0].complete_cycle));
        void'(layers.pop_front());
        last_done_cycle = n;
      end
    end
  endfunction

  // Core-domain registers

  function automatic logic [31:0] core_register(int index);
    case (index)
      0: return {31'b0, armed};
      1: return {27'b0, active != null, armed, st_error, st_overflow, st_done};
      2: return {16'b0, drop_count};
      3: return {16'b0, start_errors};
      default: return {16'b0, beat_errors};
    endcase
  endfunction

  function automatic int core_register_index(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_CTRL: return 0;
      REG_STATUS: return 1;
      REG_DROP_COUNT: return 2;
      REG_START_ERR: return 3;
      REG_BEAT_ERR: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] core_known_mask(int index);
    case (index)
      0: return armed_unknown ? 32'h0 : 32'h1;
      1: return {27'b0, track_layers, !armed_unknown, ~status_unknown[2], ~status_unknown[1], ~status_unknown[0]};
      2: return counter_unknown[0] ? 32'h0 : 32'hFFFF_FFFF;
      3: return counter_unknown[1] ? 32'h0 : 32'hFFFF_FFFF;
      default: return counter_unknown[2] ? 32'h0 : 32'hFFFF_FFFF;
    endcase
  endfunction

  // A start presented in the clear's first core cycle already sees ARMED, so
  // the model sets ARMED one cycle ahead of the other actions.
  function automatic void schedule_action(longint handshake, int kind, logic [31:0] value);
    action_t action;
    action.at = handshake + 1 + strobe_offset - (kind == ACT_ARM ? 1 : 0);
    action.kind = kind;
    action.value = value;
    actions.push_back(action);
    actions.sort() with (item.at);
  endfunction

  function automatic void update_status(longint n, bit start_accepted);
    bit arm_set;
    bit [2:0] status_clear;
    bit [2:0] counter_clear;
    action_t action;
    arm_set = 1'b0;
    status_clear = '0;
    counter_clear = '0;
    while (actions.size() > 0 && actions[0].at <= n) begin
      action = actions.pop_front();
      case (action.kind)
        ACT_ARM: arm_set = 1'b1;
        ACT_STATUS: status_clear |= action.value[2:0];
        default: counter_clear |= action.value[2:0];
      endcase
    end
    if (csr_rst_n !== 1'b1) begin
      armed = 1'b0;
      st_done = 1'b0;
      st_overflow = 1'b0;
      st_error = 1'b0;
      drop_count = '0;
      start_errors = '0;
      beat_errors = '0;
      armed_unknown = 1'b0;
      status_unknown = '0;
      counter_unknown = '0;
      actions.delete();
      return;
    end
    if (arm_set)
      armed_unknown = 1'b0;
    armed = (armed && !start_accepted) || arm_set;
    status_unknown &= ~status_clear;
    counter_unknown &= ~counter_clear;
    if (status_clear != 3'b0 || counter_clear != 3'b0) begin
      status_unknown |= ambiguous_status;
      counter_unknown |= ambiguous_counter;
      ambiguous_status = '0;
      ambiguous_counter = '0;
    end
    st_done = (st_done && !status_clear[0]) || event_done;
    st_overflow = (st_overflow && !status_clear[1]) || event_drop;
    st_error = (st_error && !status_clear[2]) || event_start_refused || event_beat_refused;
    drop_count = (counter_clear[0] ? 16'd0 : drop_count) + 16'(event_drop);
    start_errors = (counter_clear[1] ? 16'd0 : start_errors) + 16'(event_start_refused);
    beat_errors = (counter_clear[2] ? 16'd0 : beat_errors) + 16'(event_beat_refused);
  endfunction

  // Core cycle

  function automatic void core_step();
    longint n;
    bit reset_edge;
    bit start_accepted;
    result_t result;
    n = cycle;
    reset_edge = (rst_n !== 1'b1);
    event_done = 1'b0;
    event_drop = 1'b0;
    event_start_refused = 1'b0;
    event_beat_refused = 1'b0;
    start_accepted = 1'b0;

    // outputs of this cycle
    if (core_judge) begin
      check_drain_outputs(n);
      check_layer_done(n);
    end

    // drain contract bookkeeping
    if (drain_valid !== 1'b1) begin
      ready_low_used = 0;
      contract_broken = 1'b0;
    end else if (drain_ready !== 1'b1) begin
      ready_low_used++;
      if (ready_low_used > READY_ALLOWANCE)
        contract_broken = 1'b1;
    end

    // transfer, then arrival at the buffer
    if (buffer.size() > 0 && drain_ready === 1'b1) begin
      result = buffer.pop_front();
      results_left++;
      results_checked++;
      if (head_ok && measure)
        verified_terms += result.terms;
      if (record_rows)
        recorded_rows.push_back(int'(result.row));
      if (buffer.size() > 0)
        note_head(buffer[0], n + 1);
    end
    if (inflight.size() > 0 && inflight[0].arrive == n) begin
      result = inflight.pop_front();
      if (buffer.size() < BUFFER_DEPTH) begin
        buffer.push_back(result);
        if (buffer.size() == 1)
          note_head(result, n + 1);
      end else begin
        event_drop = 1'b1;
        results_dropped++;
        results_left++;
        last_drop_cycle = n;
        // The design may count a drop one cycle late, so a clear acting in
        // the next cycle leaves OVERFLOW and DROP_COUNT undecided.
        foreach (actions[k]) begin
          if (actions[k].at == n + 1 && actions[k].kind == ACT_STATUS && actions[k].value[1])
            ambiguous_status[1] = 1'b1;
          if (actions[k].at == n + 1 && actions[k].kind == ACT_COUNTER && actions[k].value[0])
            ambiguous_counter[0] = 1'b1;
        end
        if (!contract_broken && core_judge)
          fail("a result was dropped although drain_ready kept the contract");
      end
    end

    // bank writes that a reset edge may cut leave their rows undecided
    while (pending_writes.size() > 0 && pending_writes[0] < n) begin
      void'(pending_writes.pop_front());
      void'(pending_rows.pop_front());
    end
    if (reset_edge) begin
      inflight.delete();
      buffer.delete();
      results_left = results_created;
      layers.delete();
      active = null;
      foreach (pending_rows[k])
        for (int lane = 0; lane < LANES; lane++)
          bank_known[pending_rows[k]][lane] = 1'b0;
      pending_rows.delete();
      pending_writes.delete();
      if (!core_reset_previous)
        done_mask_cycle = n + 1;
      core_judge = 1'b1;
    end else begin
      start_accepted = take_inputs(n);
      update_completion(n);
    end
    core_reset_previous = reset_edge;

    update_status(n, start_accepted);
  endfunction

  // CSR cycle, at the core cycles whose closing edge is a CSR edge

  function automatic logic [31:0] csr_register(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID: return {24'hACB001, 8'(lanes)};
      REG_IRQ_ENABLE: return irq_enable;
      REG_LAYER_CFG: return shadow_cfg;
      REG_LAYER_BEATS: return shadow_beats;
      REG_LOOP_COUNT: return shadow_count;
      REG_LOOP_STRIDE: return shadow_stride;
      REG_BASE: return shadow_base;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void apply_write(longint n);
    logic [11:0] address;
    logic [31:0] mask;
    address = {aw_address[11:2], 2'b00};
    b_expect = register_mapped(address) ? RESP_OKAY : RESP_DECERR;
    mask = register_mask(address) & strobe_mask(w_strobe);
    case (address)
      REG_IRQ_ENABLE: irq_enable = (irq_enable & ~mask) | (w_data & mask);
      REG_LAYER_CFG: shadow_cfg = (shadow_cfg & ~mask) | (w_data & mask);
      REG_LAYER_BEATS: shadow_beats = (shadow_beats & ~mask) | (w_data & mask);
      REG_LOOP_COUNT: shadow_count = (shadow_count & ~mask) | (w_data & mask);
      REG_LOOP_STRIDE: shadow_stride = (shadow_stride & ~mask) | (w_data & mask);
      REG_BASE: shadow_base = (shadow_base & ~mask) | (w_data & mask);
      REG_CTRL: if (w_strobe[0] && w_data[0]) schedule_action(n, ACT_ARM, 32'h1);
      REG_STATUS: if (w_strobe[0] && w_data[2:0] != 3'b0) schedule_action(n, ACT_STATUS, {29'b0, w_data[2:0]});
      REG_DROP_COUNT: schedule_action(n, ACT_COUNTER, 32'h1);
      REG_START_ERR: schedule_action(n, ACT_COUNTER, 32'h2);
      REG_BEAT_ERR: schedule_action(n, ACT_COUNTER, 32'h4);
      default: ;
    endcase
    write_hs_cycle = n;
    write_hs_count++;
  endfunction

  function automatic void start_read(longint n);
    int index;
    r_address = {axil_araddr[11:2], 2'b00};
    r_expect_resp = register_mapped(r_address) ? RESP_OKAY : RESP_DECERR;
    r_candidates.delete();
    index = core_register_index(r_address);
    r_core = (index >= 0);
    if (r_core) begin
      for (longint back = 5; back >= 0; back--)
        if (n - back >= 0)
          r_candidates.push_back(core_history[index][(n - back) % 8]);
    end else begin
      r_candidates.push_back(csr_register(r_address));
    end
    r_pending = 1'b1;
    read_hs_cycle = n;
  endfunction

  function automatic void check_read();
    int index;
    logic [31:0] mask;
    bit found;
    reads_checked++;
    if (axil_rresp !== r_expect_resp)
      fail($sformatf("read of %h: RRESP %b, expected %b", r_address, axil_rresp, r_expect_resp));
    if ($isunknown(axil_rdata)) begin
      fail($sformatf("read of %h: RDATA unknown", r_address));
      return;
    end
    index = core_register_index(r_address);
    mask = r_core ? core_known_mask(index) : 32'hFFFF_FFFF;
    if (r_address == REG_ID && !lanes_known)
      mask = 32'hFFFF_FF00;
    found = 1'b0;
    foreach (r_candidates[k])
      if ((axil_rdata & mask) == (r_candidates[k] & mask))
        found = 1'b1;
    if (!found)
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", r_address, axil_rdata,
                     r_candidates[r_candidates.size() - 1], mask));
  endfunction

  function automatic void csr_step();
    longint n;
    n = cycle;
    if (csr_judge) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("an AXI4-Lite ready or valid is unknown");
      if (csr_state == CSR_IN_RESET) begin
        if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)
          fail("an AXI4-Lite ready is high during the CSR reset");
        if (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)
          fail("an AXI4-Lite response is valid during the CSR reset");
      end else begin
        if (csr_state == CSR_FIRST) begin
          if ((axil_awvalid && !axil_awready) || (axil_wvalid && !axil_wready) ||
              (axil_arvalid && !axil_arready))
            fail("a request in the first CSR cycle after reset was not accepted");
        end

        // write response
        if (axil_bvalid === 1'b1) begin
          if (!b_pending)
            fail("BVALID with no write outstanding");
          else if (axil_bresp !== b_expect)
            fail($sformatf("BRESP %b, expected %b", axil_bresp, b_expect));
          if (b_hold && axil_bresp !== b_held)
            fail("BRESP changed while BVALID waited");
          b_hold = (axil_bready !== 1'b1);
          b_held = axil_bresp;
          if (axil_bready === 1'b1)
            b_pending = 1'b0;
        end else if (b_hold) begin
          fail("BVALID fell before BREADY");
          b_hold = 1'b0;
        end

        // read response
        if (axil_rvalid === 1'b1) begin
          if (!r_pending) begin
            fail("RVALID with no read outstanding");
          end else if (!r_hold) begin
            check_read();
          end else if (axil_rdata !== r_held) begin
            fail("RDATA changed while RVALID waited");
          end
          r_hold = (axil_rready !== 1'b1);
          r_held = axil_rdata;
          if (axil_rready === 1'b1)
            r_pending = 1'b0;
        end else if (r_hold) begin
          fail("RVALID fell before RREADY");
          r_hold = 1'b0;
        end

        // requests: the read samples before a write of the same edge
        if (axil_arvalid === 1'b1 && axil_arready === 1'b1)
          start_read(n);
        if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
          aw_have = 1'b1;
          aw_address = axil_awaddr;
        end
        if (axil_wvalid === 1'b1 && axil_wready === 1'b1) begin
          w_have = 1'b1;
          w_data = axil_wdata;
          w_strobe = axil_wstrb;
        end
        if (aw_have && w_have) begin
          apply_write(n);
          aw_have = 1'b0;
          w_have = 1'b0;
          b_pending = 1'b1;
        end
      end
    end

    if (csr_rst_n !== 1'b1) begin
      csr_state = CSR_IN_RESET;
      csr_judge = 1'b1;
      shadow_cfg = '0;
      shadow_beats = '0;
      shadow_count = '0;
      shadow_stride = '0;
      shadow_base = '0;
      irq_enable = '0;
      aw_have = 1'b0;
      w_have = 1'b0;
      b_pending = 1'b0;
      b_hold = 1'b0;
      r_pending = 1'b0;
      r_hold = 1'b0;
    end else if (csr_state == CSR_IN_RESET) begin
      csr_state = CSR_FIRST;
    end else begin
      csr_state = CSR_RUN;
    end
  endfunction

  // irq follows STATUS and IRQ_ENABLE within a few cycles
  function automatic void check_irq(longint n);
    bit seen_zero;
    bit seen_one;
    bit all_known;
    irq_history[n % 8] = {st_error, st_overflow, st_done} & irq_enable[2:0];
    irq_history_known[n % 8] = ((status_unknown & irq_enable[2:0]) == 3'b0) && csr_judge;
    if (!csr_judge || n < 8)
      return;
    if ($isunknown(irq)) begin
      fail("irq is unknown");
      return;
    end
    seen_zero = 1'b0;
    seen_one = 1'b0;
    all_known = 1'b1;
    for (longint back = 0; back < 6; back++) begin
      all_known &= irq_history_known[(n - back) % 8];
      if (irq_history[(n - back) % 8] != 3'b0)
        seen_one = 1'b1;
      else
        seen_zero = 1'b1;
    end
    if (all_known && ((irq === 1'b1 && !seen_one) || (irq === 1'b0 && !seen_zero)))
      fail($sformatf("irq is %b, STATUS %b and IRQ_ENABLE %b", irq, {st_error, st_overflow, st_done},
                     irq_enable[2:0]));
  endfunction

  bit verbose = 1'b0;
  longint trace_from = -1;
  longint trace_to = -1;

  // Monitor: every core cycle, after the design has settled
  initial begin
    forever begin
      @(posedge clk);
      #(sample_delay);
      for (int index = 0; index < 5; index++)
        core_history[index][cycle % 8] = core_register(index);
      if (r_pending && r_core)
        r_candidates.push_back(core_register(core_register_index(r_address)));
      if (csr_clk == 1'b0)
        csr_step();
      core_step();
      check_irq(cycle);
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: rst %b/%b beat %b%b%b g%0d start %b | done %b valid %b ready %b row %0d | irq %b | model done %b ovf %b err %b armed %b layers %0d | aw %b%b w %b%b b %b%b ar %b%b r %b%b",
                 cycle, rst_n, csr_rst_n, psum_valid, psum_first, psum_last, psum_group, layer_start, layer_done,
                 drain_valid, drain_ready, drain_row, irq, st_done, st_overflow, st_error, armed, layers.size(),
                 axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_arvalid,
                 axil_arready, axil_rvalid, axil_rready);
      cycle++;
    end
  end

  // AXI4-Lite master

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int response_delay_max = 0;

  // Callers queue on the busy flags and hand the transfer to one process per
  // channel, because the simulator copies a timed task into every caller.
  bit write_request = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_order = 0;
  logic [1:0] write_response = '0;
  bit write_aborted = 1'b0;
  bit read_request = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_aborted = 1'b0;
  realtime write_finished = -1.0;
  realtime read_finished = -1.0;
  bit write_posted = 1'b0;
  bit read_posted = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit aborted);
    while (write_busy)
      @(posedge clk);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    aborted = write_aborted;
    write_busy = 1'b0;
  endtask

  // A posted write or read returns at once; the monitor still checks its response
  task automatic post_write(input logic [11:0] address, input logic [31:0] data);
    while (write_busy)
      @(posedge clk);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = 4'hF;
    write_order = 0;
    write_posted = 1'b1;
    write_request = 1'b1;
  endtask

  task automatic post_read(input logic [11:0] address);
    while (read_busy)
      @(posedge clk);
    read_busy = 1'b1;
    read_address = address;
    read_posted = 1'b1;
    read_request = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    while (read_busy)
      @(posedge clk);
    read_busy = 1'b1;
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
    read_busy = 1'b0;
  endtask

  // Write channel
  initial begin
    bit aw_done;
    bit w_done;
    int waited;
    forever begin
      wait (write_request);
      if ($realtime != write_finished)
        csr_drive_point();
      aw_done = 1'b0;
      w_done = 1'b0;
      write_aborted = 1'b0;
      write_response = 2'bxx;
      axil_awaddr = write_address;
      axil_wdata = write_data;
      axil_wstrb = write_strobe;
      axil_awvalid = (write_order != 2);
      axil_wvalid = (write_order != 1);
      waited = 0;
      while (!(aw_done && w_done) && !write_aborted) begin
        csr_sample_point();
        if (csr_rst_n !== 1'b1) begin
          write_aborted = 1'b1;
        end else begin
          if (axil_awvalid && axil_awready === 1'b1)
            aw_done = 1'b1;
          if (axil_wvalid && axil_wready === 1'b1)
            w_done = 1'b1;
        end
        csr_drive_point();
        axil_awvalid = !write_aborted && !aw_done && (write_order != 2 || w_done);
        axil_wvalid = !write_aborted && !w_done && (write_order != 1 || aw_done);
        waited++;
        if (waited > 40) begin
          fail($sformatf("AXI4-Lite write to %h was not accepted", write_address));
          write_aborted = 1'b1;
        end
      end
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      if (!write_aborted) begin
        repeat ($urandom_range(0, response_delay_max))
          csr_drive_point();
        axil_bready = 1'b1;
        waited = 0;
        forever begin
          csr_sample_point();
          if (csr_rst_n !== 1'b1) begin
            write_aborted = 1'b1;
            break;
          end
          if (axil_bvalid === 1'b1) begin
            write_response = axil_bresp;
            break;
          end
          csr_drive_point();
          waited++;
          if (waited > 40) begin
            fail($sformatf("no write response for %h", write_address));
            write_aborted = 1'b1;
            break;
          end
        end
        csr_drive_point();
        axil_bready = 1'b0;
      end
      write_finished = $realtime;
      write_request = 1'b0;
      if (write_posted) begin
        write_posted = 1'b0;
        write_busy = 1'b0;
      end
    end
  end

  // Read channel
  initial begin
    int waited;
    forever begin
      wait (read_request);
      if ($realtime != read_finished)
        csr_drive_point();
      read_aborted = 1'b0;
      read_data = 'x;
      read_response = 2'bxx;
      axil_araddr = read_address;
      axil_arvalid = 1'b1;
      waited = 0;
      forever begin
        csr_sample_point();
        if (csr_rst_n !== 1'b1) begin
          read_aborted = 1'b1;
          break;
        end
        if (axil_arready === 1'b1)
          break;
        csr_drive_point();
        waited++;
        if (waited > 40) begin
          fail($sformatf("AXI4-Lite read of %h was not accepted", read_address));
          read_aborted = 1'b1;
          break;
        end
      end
      csr_drive_point();
      axil_arvalid = 1'b0;
      if (!read_aborted) begin
        repeat ($urandom_range(0, response_delay_max))
          csr_drive_point();
        axil_rready = 1'b1;
        waited = 0;
        forever begin
          csr_sample_point();
          if (csr_rst_n !== 1'b1) begin
            read_aborted = 1'b1;
            break;
          end
          if (axil_rvalid === 1'b1) begin
            read_data = axil_rdata;
            read_response = axil_rresp;
            break;
          end
          csr_drive_point();
          waited++;
          if (waited > 40) begin
            fail($sformatf("no read response for %h", read_address));
            read_aborted = 1'b1;
            break;
          end
        end
        csr_drive_point();
        axil_rready = 1'b0;
      end
      read_finished = $realtime;
      read_request = 1'b0;
      if (read_posted) begin
        read_posted = 1'b0;
        read_busy = 1'b0;
      end
    end
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, 4'hF, 0, response, aborted);
    if (!aborted && response !== (register_mapped(address) ? RESP_OKAY : RESP_DECERR))
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
  endtask

  // A read whose value the monitor checks against the model
  task automatic csr_check(input logic [11:0] address);
    logic [31:0] data;
    csr_read(address, data);
  endtask

  task automatic check_all_registers();
    csr_check(REG_CTRL);
    csr_check(REG_STATUS);
    csr_check(REG_DROP_COUNT);
    csr_check(REG_START_ERR);
    csr_check(REG_BEAT_ERR);
  endtask

  task automatic clear_status_and_counters();
    csr_write(REG_STATUS, 32'h7);
    csr_write(REG_DROP_COUNT, 32'h0);
    csr_write(REG_START_ERR, 32'h0);
    csr_write(REG_BEAT_ERR, 32'h0);
  endtask

  // Resets

  // Called at a core drive point; length counts edges that sample rst_n low
  task automatic core_reset(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // Called at a CSR drive point; length counts CSR edges that sample csr_rst_n low
  task automatic csr_reset(int length);
    csr_rst_n = 1'b0;
    repeat (length)
      csr_drive_point();
    csr_rst_n = 1'b1;
  endtask

  // Traffic: layer programming, beats and drain_ready

  job jobs[$];
  int program_next = 0;
  int start_next = 0;
  int current_job = -1;
  int beat_index = 0;
  int idle_left = 0;
  bit traffic_enable = 1'b0;
  bit programming = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_low_percent = 0;
  bit ready_contract = 1'b1;
  longint ready_base = -1;
  int ready_schedule[$];
  int traffic_stalls = 0;

  function automatic bit traffic_done();
    return start_next >= jobs.size() && (current_job < 0 || beat_index >= jobs[current_job].total);
  endfunction

  function automatic void clear_jobs();
    jobs.delete();
    program_next = 0;
    start_next = 0;
    current_job = -1;
    beat_index = 0;
    idle_left = 0;
  endfunction

  // Descriptor writes and ARM for each job once the previous start has taken ARMED
  initial begin
    job next;
    forever begin
      core_drive_point();
      if (program_next >= jobs.size())
        continue;
      if (program_next > 0 && !jobs[program_next - 1].started)
        continue;
      if (armed || armed_unknown)
        continue;
      next = jobs[program_next];
      programming = 1'b1;
      csr_write(REG_LAYER_CFG, next.cfg);
      csr_write(REG_LAYER_BEATS, next.beats_m1);
      csr_write(REG_LOOP_COUNT, next.count);
      csr_write(REG_LOOP_STRIDE, next.stride);
      csr_write(REG_BASE, next.base);
      csr_write(REG_CTRL, 32'h1);
      wait_cycles(2);
      next.armed = 1'b1;
      if (verbose)
        $display("cycle %0d: job %0d armed", cycle, program_next);
      program_next++;
      programming = 1'b0;
    end
  end

  // Beats and starts
  initial begin
    job now;
    job next;
    bit last_sent;
    bit go;
    forever begin
      core_drive_point();
      if (!traffic_enable)
        continue;
      psum_valid = 1'b0;
      psum_first = 1'b0;
      psum_last = 1'b0;
      layer_start = 1'b0;
      last_sent = 1'b0;
      if (current_job >= 0 && beat_index < jobs[current_job].total) begin
        now = jobs[current_job];
        if (idle_left > 0) begin
          idle_left--;
        end else if (beat_index == now.total - 1 && start_next < jobs.size() &&
                     jobs[start_next].start_gap < 0 && !jobs[start_next].armed) begin
          // hold the last beat so that the next start can share its cycle
          traffic_stalls++;
        end else begin
          psum_valid = 1'b1;
          psum_first = now.first[beat_index];
          psum_last = now.last[beat_index];
          psum_group = now.group[beat_index];
          psum_data = now.data[beat_index];
          if (beat_index == 0) begin
            now.first_beat_cycle = cycle;
            if (now.ready_low.size() > 0) begin
              ready_base = cycle + ARRIVE_DELAY + 1;
              ready_schedule = now.ready_low;
            end
          end
          beat_index++;
          if (beat_index == now.total) begin
            last_sent = 1'b1;
            now.last_beat_cycle = cycle;
          end else begin
            idle_left = now.idle[beat_index];
          end
        end
      end
      if (start_next < jobs.size() && jobs[start_next].armed) begin
        next = jobs[start_next];
        if (current_job < 0)
          go = 1'b1;
        else if (beat_index < jobs[current_job].total)
          go = 1'b0;
        else if (last_sent)
          go = (next.start_gap < 0);
        else
          go = (next.start_gap < 0) || (cycle >= jobs[current_job].last_beat_cycle + next.start_gap);
        if (go) begin
          if (verbose)
            $display("cycle %0d: start of job %0d, previous last beat in cycle %0d", cycle, start_next,
                     (current_job >= 0) ? jobs[current_job].last_beat_cycle : -1);
          layer_start = 1'b1;
          next.started = 1'b1;
          next.start_cycle = cycle;
          current_job = start_next;
          start_next++;
          beat_index = 0;
          idle_left = next.idle[0];
        end
      end
    end
  end

  // drain_ready
  initial begin
    int used;
    bit low;
    used = 0;
    forever begin
      core_drive_point();
      if (drain_valid !== 1'b1)
        used = 0;
      case (ready_mode)
        READY_HIGH: low = 1'b0;
        READY_RANDOM: low = ($urandom_range(0, 99) < ready_low_percent) &&
                            (!ready_contract || drain_valid !== 1'b1 || used < READY_ALLOWANCE);
        default: low = (drain_ready !== 1'b1);
      endcase
      if (ready_base >= 0 && ready_mode != READY_MANUAL) begin
        foreach (ready_schedule[k])
          if (cycle == ready_base + ready_schedule[k])
            low = 1'b1;
      end
      if (ready_mode != READY_MANUAL)
        drain_ready = !low;
      if (drain_valid === 1'b1 && low)
        used++;
    end
  end

  function automatic bit model_quiet();
    return inflight.size() == 0 && buffer.size() == 0 && layers.size() == 0 && active == null;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(traffic_done() && !programming && model_quiet() && !write_busy && !read_busy)) begin
      core_drive_point();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not finish (%0d of %0d jobs started, %0d layers open, %0d results queued)",
                       start_next, jobs.size(), layers.size(), inflight.size() + buffer.size()));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic run_jobs(int limit);
    traffic_enable = 1'b1;
    wait_quiet(limit);
  endtask

  // Drive one core cycle by hand (called at a drive point, returns at the next one)
  task automatic manual_cycle(bit valid, bit first, bit last, logic [1:0] group, logic [WIDTH-1:0] data,
                              bit start);
    psum_valid = valid;
    psum_first = first;
    psum_last = last;
    psum_group = group;
    psum_data = data;
    layer_start = start;
    core_drive_point();
    psum_valid = 1'b0;
    psum_first = 1'b0;
    psum_last = 1'b0;
    layer_start = 1'b0;
  endtask

  task automatic manual_idle(int count);
    repeat (count)
      manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b0);
  endtask

  // Starts in every cycle until one is accepted, then the layer's beats
  job persistent_job = null;
  bit persistent_busy = 1'b0;

  initial begin
    int accepted;
    int tries;
    forever begin
      core_drive_point();
      if (persistent_job == null)
        continue;
      persistent_busy = 1'b1;
      accepted = starts_accepted;
      tries = 0;
      while (starts_accepted == accepted && tries < 400) begin
        layer_start = 1'b1;
        core_drive_point();
        tries++;
      end
      layer_start = 1'b0;
      if (starts_accepted != accepted) begin
        for (int k = 0; k < persistent_job.total; k++)
          manual_cycle(1'b1, persistent_job.first[k], persistent_job.last[k], persistent_job.group[k],
                       persistent_job.data[k], 1'b0);
      end
      persistent_job = null;
      persistent_busy = 1'b0;
    end
  end

  // Background activity of the random run: register reads, stretches of
  // drain_ready past the contract and, when asked, resets of either domain
  bit random_helpers = 1'b0;
  bit random_resets = 1'b0;
  int resets_applied = 0;
  logic [11:0] core_registers[5] = '{REG_CTRL, REG_STATUS, REG_DROP_COUNT, REG_START_ERR, REG_BEAT_ERR};

  initial begin
    forever begin
      core_drive_point();
      if (!random_helpers)
        continue;
      wait_cycles($urandom_range(10, 60));
      if (random_helpers)
        csr_check(core_registers[$urandom_range(0, 4)]);
    end
  end

  initial begin
    forever begin
      core_drive_point();
      if (!random_helpers)
        continue;
      wait_cycles($urandom_range(100, 300));
      ready_contract = !random_helpers || ($urandom_range(0, 3) != 0);
      ready_low_percent = $urandom_range(5, 50);
    end
  end

  initial begin
    forever begin
      core_drive_point();
      if (!random_helpers || !random_resets)
        continue;
      wait_cycles($urandom_range(200, 600));
      if (!random_helpers)
        continue;
      if ($urandom_range(0, 2) != 0) begin
        core_reset($urandom_range(4, 6));
      end else begin
        if (csr_clk == 1'b0)
          core_drive_point();
        csr_reset($urandom_range(2, 3));
      end
      resets_applied++;
    end
  end

  // Descriptor plus ARM, then wait until ARM has acted
  task automatic program_layer(job work);
    csr_write(REG_LAYER_CFG, work.cfg);
    csr_write(REG_LAYER_BEATS, work.beats_m1);
    csr_write(REG_LOOP_COUNT, work.count);
    csr_write(REG_LOOP_STRIDE, work.stride);
    csr_write(REG_BASE, work.base);
    csr_write(REG_CTRL, 32'h1);
    wait_cycles(4);
  endtask

  // Start an armed layer by hand and present all its beats
  task automatic manual_layer(job work);
    core_drive_point();
    manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
    for (int k = 0; k < work.total; k++) begin
      manual_idle(work.idle[k]);
      manual_cycle(1'b1, work.first[k], work.last[k], work.group[k], work.data[k], 1'b0);
    end
  endtask

  task automatic wait_model_quiet(int limit);
    int waited;
    waited = 0;
    while (!model_quiet()) begin
      core_drive_point();
      waited++;
      if (waited > limit) begin
        fail("the model did not go quiet");
        break;
      end
    end
  endtask

  // Tests

  `include "acb_tb_tests.svh"

  // One process per test keeps each test's code in its own routine, which
  // shortens the simulator's build.
  int test_index = 0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_index == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 2);
    test_formats();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 3);
    test_layers();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 4);
    test_drain();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 5);
    test_stale();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 6);
    test_csr();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 7);
    test_resets();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 8);
    test_model();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_index == 9);
    test_random();
    test_finished = 1'b1;
  end

  // Run control

  longint watchdog_cycles = 60000;

  initial begin
    int seed;
    logic [31:0] id_value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    verbose = $test$plusargs("verbose");

    // both resets at their minimum length from an unknown start
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait (cycle == 3);
    core_drive_point();
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_cycles(4);

    // the testbench sets no parameter of the design, so it learns the lane count
    csr_read(REG_ID, id_value);
    if (id_value[31:8] !== 24'hACB001 || id_value[7:0] < 8'd4 || id_value[7:0] > 8'(LANES) ||
        id_value[1:0] != 2'b0)
      fail($sformatf("ID reads %h, no lane count between 4 and %0d", id_value, LANES));
    else
      lanes = int'(id_value[7:0]);
    lanes_known = 1'b1;

    case (test_name)
      "workload": test_index = 1;
      "formats": test_index = 2;
      "layers": test_index = 3;
      "drain": test_index = 4;
      "stale": test_index = 5;
      "csr": test_index = 6;
      "resets": test_index = 7;
      "model": test_index = 8;
      "random": test_index = 9;
      default: fail({"unknown test ", test_name});
    endcase
    if (test_index > 0)
      wait (test_finished);

    wait_quiet(4000);
    check_all_registers();
    wait_cycles(4);
    require(unknown_results == 0, $sformatf("%0d result lanes depended on rows never written", unknown_results));
    require(inflight.size() == 0 && buffer.size() == 0, "results left in the model at the end");
    $display("results checked %0d, dropped %0d, layers reported %0d, starts %0d accepted and %0d refused, beats %0d accepted and %0d refused, reads checked %0d",
             results_checked, results_dropped, done_reports, starts_accepted, starts_refused, beats_accepted,
             beats_refused, reads_checked);
    $display("beat stream stalled %0d cycles waiting for a descriptor", traffic_stalls);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    wait (cycle >= 10);
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

endmodule
