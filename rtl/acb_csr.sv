// AXI4-Lite register block: descriptor shadow registers, status and counters.
// The slave runs on csr_clk and holds one read and one write. Status bits,
// counters and ARMED are core-domain flops reset by csr_rst_n, and the CSR
// side reads them as levels over timed synchronous paths.

module acb_csr #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        scan_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        start_taken,
  input  logic        layer_done,
  input  logic        result_dropped,
  input  logic        start_refused,
  input  logic        beat_refused,
  input  logic        layer_busy,
  output logic        armed,
  output logic        core_csr_rst_n,
  output logic [1:0]  cfg_fold,
  output logic        cfg_mode,
  output logic [4:0]  cfg_shift,
  output logic [23:0] cfg_beats_m1,
  output logic [6:0]  cfg_count0_m1,
  output logic [6:0]  cfg_count1_m1,
  output logic [6:0]  cfg_count2_m1,
  output logic [6:0]  cfg_stride0,
  output logic [6:0]  cfg_stride1,
  output logic [6:0]  cfg_stride2,
  output logic [27:0] cfg_base,
  output logic        irq
);

  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_CTRL         = 10'd1;
  localparam logic [9:0] WORD_STATUS       = 10'd2;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'd3;
  localparam logic [9:0] WORD_DROP_COUNT   = 10'd4;
  localparam logic [9:0] WORD_START_ERRORS = 10'd5;
  localparam logic [9:0] WORD_BEAT_ERRORS  = 10'd6;
  localparam logic [9:0] WORD_LAYER_CFG    = 10'd8;
  localparam logic [9:0] WORD_LAYER_BEATS  = 10'd9;
  localparam logic [9:0] WORD_LOOP_COUNT   = 10'd10;
  localparam logic [9:0] WORD_LOOP_STRIDE  = 10'd11;
  localparam logic [9:0] WORD_BASE         = 10'd12;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Write address and data slots
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        write_go;
  logic        address_clk;
  logic        data_clk;
  logic [9:0]  write_word;
  logic [30:0] write_data;
  logic [3:0]  write_strobes;

  assign write_go = aw_full & w_full;
  assign aw_full_next = (axil_awvalid & axil_awready) | (aw_full & ~write_go);
  assign w_full_next = (axil_wvalid & axil_wready) | (w_full & ~write_go);
  assign bvalid_next = write_go | (axil_bvalid & ~axil_bready);

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axil_awready <= ~aw_full_next & ~bvalid_next;
      axil_wready <= ~w_full_next & ~bvalid_next;
      axil_bvalid <= bvalid_next;
    end
  end

  // The slot registers load in every cycle that their ready is high, so the
  // enables come from flops and the handshake cycle loads the real request.
  acb_clock_gate u_address_gate (
    .clk         (csr_clk),
    .enable      (axil_awready),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_word <= axil_awaddr[11:2];
  end

  acb_clock_gate u_data_gate (
    .clk         (csr_clk),
    .enable      (axil_wready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= axil_wdata[30:0];
    write_strobes <= axil_wstrb;
  end

  // Write decode
  logic write_mapped;
  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_drop_count;
  logic write_start_errors;
  logic write_beat_errors;
  logic write_layer_cfg;
  logic write_layer_beats;
  logic write_loop_count;
  logic write_loop_stride;
  logic write_base;

  assign write_ctrl = write_word == WORD_CTRL;
  assign write_status = write_word == WORD_STATUS;
  assign write_irq_enable = write_word == WORD_IRQ_ENABLE;
  assign write_drop_count = write_word == WORD_DROP_COUNT;
  assign write_start_errors = write_word == WORD_START_ERRORS;
  assign write_beat_errors = write_word == WORD_BEAT_ERRORS;
  assign write_layer_cfg = write_word == WORD_LAYER_CFG;
  assign write_layer_beats = write_word == WORD_LAYER_BEATS;
  assign write_loop_count = write_word == WORD_LOOP_COUNT;
  assign write_loop_stride = write_word == WORD_LOOP_STRIDE;
  assign write_base = write_word == WORD_BASE;
  assign write_mapped = (write_word <= WORD_BASE) & (write_word != 10'd7);

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axil_bresp <= write_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  // Descriptor shadow registers, one clock gate per byte lane
  logic [6:0] loop_count [3];
  logic [6:0] loop_stride [3];

  for (genvar b = 0; b < 2; b++) begin : g_layer_cfg_byte
    logic byte_clk;

    acb_clock_gate u_gate (
      .clk         (csr_clk),
      .enable      ((write_go & write_layer_cfg & write_strobes[b]) | ~csr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    if (b == 0) begin : g_fold_mode
      always_ff @(posedge byte_clk) begin
        if (!csr_rst_n) begin
          cfg_fold <= '0;
          cfg_mode <= 1'b0;
        end else begin
          cfg_fold <= write_data[1:0];
          cfg_mode <= write_data[4];
        end
      end
    end else begin : g_shift
      always_ff @(posedge byte_clk) begin
        if (!csr_rst_n) begin
          cfg_shift <= '0;
        end else begin
          cfg_shift <= write_data[12:8];
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_beats_byte
    logic       byte_clk;
    logic [7:0] value;

    acb_clock_gate u_gate (
      .clk         (csr_clk),
      .enable      ((write_go & write_layer_beats & write_strobes[b]) | ~csr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!csr_rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[8*b +: 8];
      end
    end

    assign cfg_beats_m1[8*b +: 8] = value;
  end

  for (genvar b = 0; b < 3; b++) begin : g_loop_byte
    logic       count_clk;
    logic       stride_clk;
    logic [6:0] count_value;
    logic [6:0] stride_value;

    acb_clock_gate u_count_gate (
      .clk         (csr_clk),
      .enable      ((write_go & write_loop_count & write_strobes[b]) | ~csr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!csr_rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= write_data[8*b +: 7];
      end
    end

    assign loop_count[b] = count_value;

    acb_clock_gate u_stride_gate (
      .clk         (csr_clk),
      .enable      ((write_go & write_loop_stride & write_strobes[b]) | ~csr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stride_clk)
    );

    always_ff @(posedge stride_clk) begin
      if (!csr_rst_n) begin
        stride_value <= '0;
      end else begin
        stride_value <= write_data[8*b +: 7];
      end
    end

    assign loop_stride[b] = stride_value;
  end

  assign cfg_count0_m1 = loop_count[0];
  assign cfg_count1_m1 = loop_count[1];
  assign cfg_count2_m1 = loop_count[2];
  assign cfg_stride0 = loop_stride[0];
  assign cfg_stride1 = loop_stride[1];
  assign cfg_stride2 = loop_stride[2];

  for (genvar b = 0; b < 4; b++) begin : g_base_byte
    logic       byte_clk;
    logic [6:0] value;

    acb_clock_gate u_gate (
      .clk         (csr_clk),
      .enable      ((write_go & write_base & write_strobes[b]) | ~csr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!csr_rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[8*b +: 7];
      end
    end

    assign cfg_base[7*b +: 7] = value;
  end

  // Interrupt enables
  logic [2:0] irq_enable;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      irq_enable <= '0;
    end else if (write_go & write_irq_enable & write_strobes[0]) begin
      irq_enable <= write_data[2:0];
    end
  end

  // Core copy of the CSR reset
  //
  // csr_rst_n has only half a core cycle left at the core edge between
  // two CSR edges, too little for its fan-out, so the core-side flops take it
  // through one core register. Because csr_rst_n changes only after a CSR
  // edge, they still enter and leave reset at the same CSR edges as the CSR
  // flops. The layer control refuses a start while the copy is low, because
  // ARMED and the descriptor are in reset at the edge that would take it.

  always_ff @(posedge clk) begin
    core_csr_rst_n <= csr_rst_n;
  end

  // Core-domain write actions
  //
  // write_pulse rises at the CSR edge that performs the write and is seen by
  // the core domain in the two core cycles that follow. Only the first of
  // them acts, at the core edge halfway through the CSR cycle, so a W1C,
  // counter clear or ARM lands half a CSR cycle after the write and before
  // the B response can complete. An event in that core cycle wins over the
  // clear. The decode reads the write slot registers, which hold through the
  // pulse because the readies stay low until the B response completes.
  logic write_pulse;
  logic write_seen;
  logic write_act;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      write_pulse <= 1'b0;
    end else begin
      write_pulse <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_csr_rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_pulse;
    end
  end

  assign write_act = write_pulse & ~write_seen;

  logic arm_set;
  logic clear_done;
  logic clear_overflow;
  logic clear_error;
  logic clear_drop_count;
  logic clear_start_errors;
  logic clear_beat_errors;

  assign arm_set = write_act & write_ctrl & write_strobes[0] & write_data[0];
  assign clear_done = write_act & write_status & write_strobes[0] & write_data[0];
  assign clear_overflow = write_act & write_status & write_strobes[0] & write_data[1];
  assign clear_error = write_act & write_status & write_strobes[0] & write_data[2];
  assign clear_drop_count = write_act & write_drop_count;
  assign clear_start_errors = write_act & write_start_errors;
  assign clear_beat_errors = write_act & write_beat_errors;

  // ARMED and sticky status
  logic done;
  logic overflow;
  logic error;
  logic error_event;

  assign error_event = start_refused | beat_refused;

  always_ff @(posedge clk) begin
    if (!core_csr_rst_n) begin
      armed <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      error <= 1'b0;
    end else begin
      armed <= arm_set | (armed & ~start_taken);
      done <= layer_done | (done & ~clear_done);
      overflow <= result_dropped | (overflow & ~clear_overflow);
      error <= error_event | (error & ~clear_error);
    end
  end

  // Event counters
  logic [15:0] drop_count;
  logic [15:0] start_errors;
  logic [15:0] beat_errors;
  logic        drop_clk;
  logic        start_errors_clk;
  logic        beat_errors_clk;

  acb_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (result_dropped | clear_drop_count | ~core_csr_rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!core_csr_rst_n) begin
      drop_count <= '0;
    end else if (clear_drop_count) begin
      drop_count <= {15'd0, result_dropped};
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  acb_clock_gate u_start_errors_gate (
    .clk         (clk),
    .enable      (start_refused | clear_start_errors | ~core_csr_rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_errors_clk)
  );

  always_ff @(posedge start_errors_clk) begin
    if (!core_csr_rst_n) begin
      start_errors <= '0;
    end else if (clear_start_errors) begin
      start_errors <= {15'd0, start_refused};
    end else begin
      start_errors <= start_errors + 16'd1;
    end
  end

  acb_clock_gate u_beat_errors_gate (
    .clk         (clk),
    .enable      (beat_refused | clear_beat_errors | ~core_csr_rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_errors_clk)
  );

  always_ff @(posedge beat_errors_clk) begin
    if (!core_csr_rst_n) begin
      beat_errors <= '0;
    end else if (clear_beat_errors) begin
      beat_errors <= {15'd0, beat_refused};
    end else begin
      beat_errors <= beat_errors + 16'd1;
    end
  end

  // Interrupt
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({error, overflow, done} & irq_enable);
    end
  end

  // Read slot
  logic        ar_full;
  logic        ar_full_next;
  logic        rvalid_next;
  logic        read_address_clk;
  logic        read_data_clk;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_full_next = axil_arvalid & axil_arready;
  assign rvalid_next = ar_full | (axil_rvalid & ~axil_rready);

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      ar_full <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      axil_arready <= ~ar_full_next & ~rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  acb_clock_gate u_read_address_gate (
    .clk         (csr_clk),
    .enable      (axil_arready),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word <= axil_araddr[11:2];
  end

  // Read mux
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:           read_value = {24'hacb001, 8'(LANES)};
      WORD_CTRL:         read_value[0] = armed;
      WORD_STATUS:       read_value[4:0] = {layer_busy, armed, error, overflow, done};
      WORD_IRQ_ENABLE:   read_value[2:0] = irq_enable;
      WORD_DROP_COUNT:   read_value[15:0] = drop_count;
      WORD_START_ERRORS: read_value[15:0] = start_errors;
      WORD_BEAT_ERRORS:  read_value[15:0] = beat_errors;
      WORD_LAYER_CFG:    read_value[12:0] = {cfg_shift, 3'd0, cfg_mode, 2'd0, cfg_fold};
      WORD_LAYER_BEATS:  read_value[23:0] = cfg_beats_m1;
      WORD_LOOP_COUNT:   read_value[22:0] = {loop_count[2], 1'b0, loop_count[1], 1'b0, loop_count[0]};
      WORD_LOOP_STRIDE:  read_value[22:0] = {loop_stride[2], 1'b0, loop_stride[1], 1'b0, loop_stride[0]};
      WORD_BASE:         read_value[30:0] = {cfg_base[27:21], 1'b0, cfg_base[20:14], 1'b0, cfg_base[13:7], 1'b0, cfg_base[6:0]};
      default:           read_mapped = 1'b0;
    endcase
  end

  acb_clock_gate u_read_data_gate (
    .clk         (csr_clk),
    .enable      (ar_full),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axil_rdata <= read_value;
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      axil_rresp <= RESP_OKAY;
    end else if (ar_full) begin
      axil_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

endmodule
