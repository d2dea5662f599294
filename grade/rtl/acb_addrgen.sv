// Row address generator with one loop context per group tag.
// A context holds three nested loop counters, the running row and the start
// rows of loop levels 1 and 2. A beat of group g takes the running row of
// context g and advances that context in the same cycle, so one group can
// send beats back to back. A start copies the loop descriptor and returns
// all four contexts to their base rows.

module acb_addrgen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  cfg_count0_m1,
  input  logic [6:0]  cfg_count1_m1,
  input  logic [6:0]  cfg_count2_m1,
  input  logic [6:0]  cfg_stride0,
  input  logic [6:0]  cfg_stride1,
  input  logic [6:0]  cfg_stride2,
  input  logic [27:0] cfg_base,
  input  logic        step,
  input  logic [1:0]  group,
  output logic [6:0]  row
);

  // Loop descriptor of the active layer
  logic        descriptor_clk;
  logic [6:0]  count0_m1;
  logic [6:0]  count1_m1;
  logic [6:0]  count2_m1;
  logic [6:0]  stride0;
  logic [6:0]  stride1;
  logic [6:0]  stride2;
  logic [27:0] base;

  acb_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    count0_m1 <= cfg_count0_m1;
    count1_m1 <= cfg_count1_m1;
    count2_m1 <= cfg_count2_m1;
    stride0 <= cfg_stride0;
    stride1 <= cfg_stride1;
    stride2 <= cfg_stride2;
    base <= cfg_base;
  end

  // Group contexts
  logic [6:0] index0 [4];
  logic [6:0] index1 [4];
  logic [6:0] index2 [4];
  logic [6:0] row_at [4];
  logic [6:0] start1_at [4];
  logic [6:0] start2_at [4];

  // Selected context
  logic [6:0] index0_now;
  logic [6:0] index1_now;
  logic [6:0] index2_now;
  logic [6:0] start1_now;
  logic [6:0] start2_now;
  logic [6:0] base_now;

  assign index0_now = index0[group];
  assign index1_now = index1[group];
  assign index2_now = index2[group];
  assign row = row_at[group];
  assign start1_now = start1_at[group];
  assign start2_now = start2_at[group];
  assign base_now = base[7*group +: 7];

  // Next state of the selected context
  logic       wrap0;
  logic       wrap1;
  logic       wrap2;
  logic [6:0] row_stepped;
  logic [6:0] start1_stepped;
  logic [6:0] start2_stepped;
  logic [6:0] index0_next;
  logic [6:0] index1_next;
  logic [6:0] index2_next;
  logic [6:0] row_next;
  logic [6:0] start1_next;
  logic [6:0] start2_next;

  assign wrap0 = index0_now == count0_m1;
  assign wrap1 = index1_now == count1_m1;
  assign wrap2 = index2_now == count2_m1;
  assign row_stepped = row + stride0;
  assign start1_stepped = start1_now + stride1;
  assign start2_stepped = start2_now + stride2;

  always_comb begin
    index0_next = index0_now + 7'd1;
    index1_next = index1_now;
    index2_next = index2_now;
    row_next = row_stepped;
    start1_next = start1_now;
    start2_next = start2_now;
    if (wrap0) begin
      index0_next = '0;
      index1_next = index1_now + 7'd1;
      row_next = start1_stepped;
      start1_next = start1_stepped;
      if (wrap1) begin
        index1_next = '0;
        index2_next = index2_now + 7'd1;
        row_next = start2_stepped;
        start1_next = start2_stepped;
        start2_next = start2_stepped;
        if (wrap2) begin
          index2_next = '0;
          row_next = base_now;
          start1_next = base_now;
          start2_next = base_now;
        end
      end
    end
  end

  // Context write-back
  for (genvar g = 0; g < 4; g++) begin : g_context
    logic       context_enable;
    logic       context_clk;
    logic [6:0] index0_q;
    logic [6:0] index1_q;
    logic [6:0] index2_q;
    logic [6:0] row_q;
    logic [6:0] start1_q;
    logic [6:0] start2_q;

    assign context_enable = start | (step & (group == 2'(g)));

    acb_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    // A start wins over a beat in its cycle, which belongs to the old layer.
    always_ff @(posedge context_clk) begin
      if (start) begin
        index0_q <= '0;
        index1_q <= '0;
        index2_q <= '0;
        row_q <= cfg_base[7*g +: 7];
        start1_q <= cfg_base[7*g +: 7];
        start2_q <= cfg_base[7*g +: 7];
      end else begin
        index0_q <= index0_next;
        index1_q <= index1_next;
        index2_q <= index2_next;
        row_q <= row_next;
        start1_q <= start1_next;
        start2_q <= start2_next;
      end
    end

    assign index0[g] = index0_q;
    assign index1[g] = index1_q;
    assign index2[g] = index2_q;
    assign row_at[g] = row_q;
    assign start1_at[g] = start1_q;
    assign start2_at[g] = start2_q;
  end

endmodule
