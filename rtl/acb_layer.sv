// Layer control: ingress tags, start acceptance and beat counting.
// A start is taken while ARMED is set and the core-side CSR flops are out of
// reset, no layer is taking beats (or this cycle holds the active layer's last
// beat) and fewer than eight layers are unfinished. The taken start copies
// the descriptor, and every beat of the layer carries its fold, mode, shift,
// row and last-beat flag into S1.

module acb_layer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        psum_valid,
  input  logic        psum_first,
  input  logic        psum_last,
  input  logic [1:0]  psum_group,
  input  logic        layer_start,
  input  logic        armed,
  input  logic        core_csr_rst_n,
  input  logic [1:0]  cfg_fold,
  input  logic        cfg_mode,
  input  logic [4:0]  cfg_shift,
  input  logic [23:0] cfg_beats_m1,
  input  logic [6:0]  cfg_count0_m1,
  input  logic [6:0]  cfg_count1_m1,
  input  logic [6:0]  cfg_count2_m1,
  input  logic [6:0]  cfg_stride0,
  input  logic [6:0]  cfg_stride1,
  input  logic [6:0]  cfg_stride2,
  input  logic [27:0] cfg_base,
  input  logic        layer_done,
  output logic        start_taken,
  output logic        start_refused,
  output logic        beat_refused,
  output logic        layer_busy,
  output logic        s0_valid,
  output logic        s1_valid,
  output logic        s1_first,
  output logic        s1_last,
  output logic        s1_layer_last,
  output logic [1:0]  s1_group,
  output logic [1:0]  s1_fold,
  output logic [6:0]  s1_row,
  output logic        s1_mode,
  output logic [4:0]  s1_shift
);

  // Ingress tag and start registers
  logic       s0_first;
  logic       s0_last;
  logic [1:0] s0_group;
  logic       s0_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
      s0_group <= '0;
      s0_start <= 1'b0;
    end else begin
      s0_valid <= psum_valid;
      s0_first <= psum_first;
      s0_last <= psum_last;
      s0_group <= psum_group;
      s0_start <= layer_start;
    end
  end

  // Beat and start acceptance
  logic [23:0] beats_left;
  logic [3:0]  unfinished;
  logic        beat_taken;
  logic        final_beat;
  logic        start_allowed;

  assign beat_taken = s0_valid & layer_busy;
  assign final_beat = beat_taken & (beats_left == '0);
  assign beat_refused = s0_valid & ~layer_busy;
  assign start_allowed = armed & core_csr_rst_n & (~layer_busy | final_beat) & ~unfinished[3];
  assign start_taken = s0_start & start_allowed;
  assign start_refused = s0_start & ~start_allowed;

  // Active layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_busy <= 1'b0;
    end else if (start_taken) begin
      layer_busy <= 1'b1;
    end else if (final_beat) begin
      layer_busy <= 1'b0;
    end
  end

  logic count_clk;

  acb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_taken | beat_taken),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start_taken) begin
      beats_left <= cfg_beats_m1;
    end else begin
      beats_left <= beats_left - 24'd1;
    end
  end

  logic       descriptor_clk;
  logic [1:0] fold;
  logic       mode;
  logic [4:0] shift;

  acb_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    fold <= cfg_fold;
    mode <= cfg_mode;
    shift <= cfg_shift;
  end

  // Unfinished layers, at most eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfinished <= '0;
    end else if (start_taken & ~layer_done) begin
      unfinished <= unfinished + 4'd1;
    end else if (layer_done & ~start_taken) begin
      unfinished <= unfinished - 4'd1;
    end
  end

  // Row generation
  logic [6:0] row;

  acb_addrgen u_addrgen (
    .clk           (clk),
    .scan_en       (scan_en),
    .start         (start_taken),
    .cfg_count0_m1 (cfg_count0_m1),
    .cfg_count1_m1 (cfg_count1_m1),
    .cfg_count2_m1 (cfg_count2_m1),
    .cfg_stride0   (cfg_stride0),
    .cfg_stride1   (cfg_stride1),
    .cfg_stride2   (cfg_stride2),
    .cfg_base      (cfg_base),
    .step          (beat_taken),
    .group         (s0_group),
    .row           (row)
  );

  // S1 beat bundle
  logic s1_clk;

  acb_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_taken;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_layer_last <= final_beat;
    s1_group <= s0_group;
    s1_fold <= fold;
    s1_row <= row;
    s1_mode <= mode;
    s1_shift <= shift;
  end

endmodule
