// Accumulation buffer top: ingress, fold, accumulate lanes, banks and drain.
// Every group of four lanes forms a bank pair with its fold unit, forwarding
// controls and clock gates, and lane i sits beside bank i/2. Layer control and
// the register file run beside the datapath and hand each beat its row and layer
// fields at S1.
module acb #(
  parameter int LANES = 40
) (
  input  logic                clk,
  input  logic                csr_clk,
  input  logic                rst_n,
  input  logic                csr_rst_n,
  input  logic                psum_valid,
  input  logic                psum_first,
  input  logic                psum_last,
  input  logic [1:0]          psum_group,
  input  logic [32*LANES-1:0] psum_data,
  input  logic                layer_start,
  output logic                layer_done,
  output logic                drain_valid,
  input  logic                drain_ready,
  output logic [6:0]          drain_row,
  output logic [1:0]          drain_group,
  output logic [32*LANES-1:0] drain_data,
  output logic                irq,
  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [11:0]         axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [11:0]         axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,
  input  logic                scan_en,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out
);

  localparam int BANKS = LANES / 2;
  localparam int PAIRS = LANES / 4;

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = 12'd0;

  // register file and layer control
  logic        start_taken;
  logic        start_refused;
  logic        beat_refused;
  logic        layer_busy;
  logic        armed;
  logic        core_csr_rst_n;
  logic        result_dropped;
  logic [1:0]  cfg_fold;
  logic        cfg_mode;
  logic [4:0]  cfg_shift;
  logic [23:0] cfg_beats_m1;
  logic [6:0]  cfg_count0_m1;
  logic [6:0]  cfg_count1_m1;
  logic [6:0]  cfg_count2_m1;
  logic [6:0]  cfg_stride0;
  logic [6:0]  cfg_stride1;
  logic [6:0]  cfg_stride2;
  logic [27:0] cfg_base;
  logic        s0_valid;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_layer_last;
  logic [1:0]  s1_group;
  logic [1:0]  s1_fold;
  logic [6:0]  s1_row;
  logic        s1_mode;
  logic [4:0]  s1_shift;

  acb_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .scan_en        (scan_en),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .start_taken    (start_taken),
    .layer_done     (layer_done),
    .result_dropped (result_dropped),
    .start_refused  (start_refused),
    .beat_refused   (beat_refused),
    .layer_busy     (layer_busy),
    .armed          (armed),
    .core_csr_rst_n (core_csr_rst_n),
    .cfg_fold       (cfg_fold),
    .cfg_mode       (cfg_mode),
    .cfg_shift      (cfg_shift),
    .cfg_beats_m1   (cfg_beats_m1),
    .cfg_count0_m1  (cfg_count0_m1),
    .cfg_count1_m1  (cfg_count1_m1),
    .cfg_count2_m1  (cfg_count2_m1),
    .cfg_stride0    (cfg_stride0),
    .cfg_stride1    (cfg_stride1),
    .cfg_stride2    (cfg_stride2),
    .cfg_base       (cfg_base),
    .irq            (irq)
  );

  acb_layer u_layer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .psum_valid    (psum_valid),
    .psum_first    (psum_first),
    .psum_last     (psum_last),
    .psum_group    (psum_group),
    .layer_start   (layer_start),
    .armed         (armed),
    .core_csr_rst_n (core_csr_rst_n),
    .cfg_fold      (cfg_fold),
    .cfg_mode      (cfg_mode),
    .cfg_shift     (cfg_shift),
    .cfg_beats_m1  (cfg_beats_m1),
    .cfg_count0_m1 (cfg_count0_m1),
    .cfg_count1_m1 (cfg_count1_m1),
    .cfg_count2_m1 (cfg_count2_m1),
    .cfg_stride0   (cfg_stride0),
    .cfg_stride1   (cfg_stride1),
    .cfg_stride2   (cfg_stride2),
    .cfg_base      (cfg_base),
    .layer_done    (layer_done),
    .start_taken   (start_taken),
    .start_refused (start_refused),
    .beat_refused  (beat_refused),
    .layer_busy    (layer_busy),
    .s0_valid      (s0_valid),
    .s1_valid      (s1_valid),
    .s1_first      (s1_first),
    .s1_last       (s1_last),
    .s1_layer_last (s1_layer_last),
    .s1_group      (s1_group),
    .s1_fold       (s1_fold),
    .s1_row        (s1_row),
    .s1_mode       (s1_mode),
    .s1_shift      (s1_shift)
  );

  // Stage valids from S2 on take the core reset one cycle late, which is
  // earlier than any beat that enters after the reset can reach them.
  logic pipe_rst_n_q;

  always_ff @(posedge clk) begin
    pipe_rst_n_q <= rst_n;
  end

  // bank pairs: clock gates, forwarding controls and fold
  logic [LANES-1:0]       clk_s0;
  logic [PAIRS-1:0]       clk_s1;
  logic [PAIRS-1:0]       clk_s2;
  logic [PAIRS-1:0]       clk_s3;
  logic [PAIRS-1:0]       clk_s4;
  logic [PAIRS-1:0]       clk_s5;
  logic [PAIRS-1:0]       clk_s6;
  logic [PAIRS-1:0]       clk_s7;
  logic [PAIRS-1:0]       s2_valid;
  logic [PAIRS-1:0]       s3_valid;
  logic [PAIRS-1:0]       s4_valid;
  logic [PAIRS-1:0]       s5_write;
  logic [PAIRS-1:0]       s6_write;
  logic [PAIRS-1:0]       read_enable;
  logic [6:0]             read_row [PAIRS];
  logic [PAIRS-1:0]       write_enable;
  logic [6:0]             write_row [PAIRS];
  logic [LANES-1:0]       select_read;
  logic [LANES-1:0]       select_s5;
  logic [LANES-1:0]       select_s6;
  logic [LANES-1:0]       select_s7;
  logic [32*LANES-1:0]    psum_s1;
  logic [32*LANES-1:0]    folded_psum;
  logic [32*LANES-1:0]    read_data;
  logic [32*LANES-1:0]    result;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    acb_clock_gate u_gate_s1 (
      .clk         (clk),
      .enable      (s0_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_s1[k])
    );

    acb_clock_gate u_gate_s2 (
      .clk         (clk),
      .enable      (s1_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_s2[k])
    );

    acb_clock_gate u_gate_s3 (
      .clk         (clk),
      .enable      (s2_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_s3[k])
    );

    acb_clock_gate u_gate_s4 (
      .clk         (clk),
      .enable      (s3_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_s4[k])
    );

    acb_clock_gate u_gate_s5 (
      .clk         (clk),
      .enable      (s4_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_s5[k])
    );

    acb_clock_gate u_gate_s6 (
      .clk         (clk),
      .enable      (s5_write[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_s6[k])
    );

    acb_clock_gate u_gate_s7 (
      .clk         (clk),
      .enable      (s6_write[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_s7[k])
    );

    acb_forward u_forward (
      .clk          (clk),
      .clk_s4       (clk_s4[k]),
      .pipe_rst_n   (pipe_rst_n_q),
      .s1_valid     (s1_valid),
      .s1_first     (s1_first),
      .s1_last      (s1_last),
      .s1_fold      (s1_fold),
      .s1_row       (s1_row),
      .s2_valid     (s2_valid[k]),
      .s3_valid     (s3_valid[k]),
      .s4_valid     (s4_valid[k]),
      .s5_write     (s5_write[k]),
      .s6_write     (s6_write[k]),
      .read_enable  (read_enable[k]),
      .read_row     (read_row[k]),
      .write_enable (write_enable[k]),
      .write_row    (write_row[k]),
      .select_read  (select_read[4*k +: 4]),
      .select_s5    (select_s5[4*k +: 4]),
      .select_s6    (select_s6[4*k +: 4]),
      .select_s7    (select_s7[4*k +: 4])
    );

    acb_fold u_fold (
      .clk_s2      (clk_s2[k]),
      .clk_s3      (clk_s3[k]),
      .s1_fold     (s1_fold),
      .psum        (psum_s1[128*k +: 128]),
      .folded_psum (folded_psum[128*k +: 128])
    );

    // A bank write lands exactly six edges after its beat's ingress edge.
    assert property (@(posedge clk) disable iff (!rst_n)
      write_enable[k] |-> $past(s0_valid, 5) && $past(s1_valid && !s1_last, 4) && (write_row[k] == $past(s1_row, 4)));
  end

  // banks, two per pair
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acb_bank u_bank (
      .clk          (clk),
      .read_enable  (read_enable[b/2]),
      .read_row     (read_row[b/2]),
      .read_data    (read_data[64*b +: 64]),
      .write_enable (write_enable[b/2]),
      .write_row    (write_row[b/2]),
      .write_data   (result[64*b +: 64])
    );
  end

  // accumulate lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    // Each lane's ingress has a gate of its own, which drives one leaf of the tree, so the gate
    // sees the clock late enough for psum_valid to reach its enable.
    acb_clock_gate u_gate_s0 (
      .clk         (clk),
      .enable      (psum_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_s0[i])
    );

    acb_lane u_lane (
      .clk_s0      (clk_s0[i]),
      .clk_s1      (clk_s1[i/4]),
      .clk_s4      (clk_s4[i/4]),
      .clk_s5      (clk_s5[i/4]),
      .clk_s6      (clk_s6[i/4]),
      .clk_s7      (clk_s7[i/4]),
      .psum        (psum_data[32*i +: 32]),
      .psum_s1     (psum_s1[32*i +: 32]),
      .folded_psum (folded_psum[32*i +: 32]),
      .read_data   (read_data[32*i +: 32]),
      .select_read (select_read[i]),
      .select_s5   (select_s5[i]),
      .select_s6   (select_s6[i]),
      .select_s7   (select_s7[i]),
      .result      (result[32*i +: 32])
    );
  end

  acb_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_rst_n     (pipe_rst_n_q),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_last        (s1_last),
    .s1_layer_last  (s1_layer_last),
    .s1_group       (s1_group),
    .s1_fold        (s1_fold),
    .s1_row         (s1_row),
    .s1_mode        (s1_mode),
    .s1_shift       (s1_shift),
    .result         (result),
    .drain_ready    (drain_ready),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .drain_group    (drain_group),
    .drain_data     (drain_data),
    .layer_done     (layer_done),
    .result_dropped (result_dropped)
  );

endmodule
