// Drain: per-lane formatting and the four-result output buffer, with layer completion.
// Results of last-pass beats enter D1 from the lanes' result registers, are formatted
// in D1 and D2 and reach the buffer, whose output register drives the link and whose
// three entries are written and read round-robin. Layer completion counts the results
// that the buffer keeps and those that transfer: each layer's last beat leaves a
// threshold in a queue, and the layer is reported once that many results have
// transferred, one report per cycle in layer order.
module acb_drain #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pipe_rst_n,
  input  logic               scan_en,
  input  logic               s1_valid,
  input  logic               s1_last,
  input  logic               s1_layer_last,
  input  logic [1:0]         s1_group,
  input  logic [1:0]         s1_fold,
  input  logic [6:0]         s1_row,
  input  logic               s1_mode,
  input  logic [4:0]         s1_shift,
  input  logic [32*LANES-1:0] result,
  input  logic               drain_ready,
  output logic               drain_valid,
  output logic [6:0]         drain_row,
  output logic [1:0]         drain_group,
  output logic [32*LANES-1:0] drain_data,
  output logic               layer_done,
  output logic               result_dropped
);

  localparam int PAIRS = LANES / 4;

  // beat controls from S2 to S4
  logic       s2_valid_q;
  logic       s2_last_q;
  logic       s2_layer_last_q;
  logic [1:0] s2_group_q;
  logic [1:0] s2_fold_q;
  logic [6:0] s2_row_q;
  logic       s2_mode_q;
  logic [4:0] s2_shift_q;
  logic       s3_valid_q;
  logic       s3_last_q;
  logic       s3_layer_last_q;
  logic [1:0] s3_group_q;
  logic [1:0] s3_fold_q;
  logic [6:0] s3_row_q;
  logic       s3_mode_q;
  logic [4:0] s3_shift_q;
  logic       s4_valid_q;
  logic       s4_last_q;
  logic       s4_layer_last_q;
  logic [1:0] s4_group_q;
  logic [1:0] s4_fold_q;
  logic [6:0] s4_row_q;
  logic       s4_mode_q;
  logic [4:0] s4_shift_q;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_last_q       <= s1_last;
    s2_layer_last_q <= s1_layer_last;
    s2_group_q      <= s1_group;
    s2_fold_q       <= s1_fold;
    s2_row_q        <= s1_row;
    s2_mode_q       <= s1_mode;
    s2_shift_q      <= s1_shift;
    s3_last_q       <= s2_last_q;
    s3_layer_last_q <= s2_layer_last_q;
    s3_group_q      <= s2_group_q;
    s3_fold_q       <= s2_fold_q;
    s3_row_q        <= s2_row_q;
    s3_mode_q       <= s2_mode_q;
    s3_shift_q      <= s2_shift_q;
    s4_last_q       <= s3_last_q;
    s4_layer_last_q <= s3_layer_last_q;
    s4_group_q      <= s3_group_q;
    s4_fold_q       <= s3_fold_q;
    s4_row_q        <= s3_row_q;
    s4_mode_q       <= s3_mode_q;
    s4_shift_q      <= s3_shift_q;
  end

  // S5 controls, with the shift decoded for the lanes
  logic [4:0]  shift_amount;
  logic [30:0] low_mask;
  logic        s5_valid_q;
  logic        s5_last_q;
  logic        s5_layer_last_q;
  logic [1:0]  s5_group_q;
  logic [6:0]  s5_row_q;
  logic        s5_int8_q;
  logic [30:0] s5_guard_mask_q;
  logic [29:0] s5_sticky_mask_q;
  logic        s5_keep_odd_q;
  logic        s5_keep_two_q;
  logic [3:0]  keep;
  logic        s5_drain;
  logic        s5_clk;

  assign shift_amount = s4_mode_q ? s4_shift_q : 5'd0;
  assign low_mask     = 31'((32'd1 << shift_amount) - 32'd1);

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  acb_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_last_q        <= s4_last_q;
    s5_layer_last_q  <= s4_layer_last_q;
    s5_group_q       <= s4_group_q;
    s5_row_q         <= s4_row_q;
    s5_int8_q        <= s4_mode_q;
    s5_guard_mask_q  <= low_mask & ~(low_mask >> 1);
    s5_sticky_mask_q <= low_mask[30:1];
    s5_keep_odd_q    <= (s4_fold_q == 2'd0);
    s5_keep_two_q    <= !s4_fold_q[1];
  end

  assign s5_drain = s5_valid_q && s5_last_q;
  assign keep     = {s5_keep_odd_q, s5_keep_two_q, s5_keep_odd_q, 1'b1};

  // D1 and D2 controls
  logic       d1_valid_q;
  logic       d1_int8_q;
  logic [1:0] d1_group_q;
  logic [6:0] d1_row_q;
  logic       d2_valid_q;
  logic [1:0] d2_group_q;
  logic [6:0] d2_row_q;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      d1_valid_q <= 1'b0;
      d2_valid_q <= 1'b0;
    end else begin
      d1_valid_q <= s5_drain;
      d2_valid_q <= d1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    d1_int8_q  <= s5_int8_q;
    d1_group_q <= s5_group_q;
    d1_row_q   <= s5_row_q;
    d2_group_q <= d1_group_q;
    d2_row_q   <= d1_row_q;
  end

  // output buffer control
  logic       out_valid_q;
  logic [1:0] queue_count_q;
  logic [2:0] write_slot_q;
  logic [2:0] read_slot_q;
  logic       queue_empty;
  logic       queue_full;
  logic       out_load;
  logic       queue_push;
  logic       queue_pop;
  logic       drop;
  logic [2:0] entry_load;

  assign queue_empty = (queue_count_q == 2'd0);
  assign queue_full  = (queue_count_q == 2'd3);
  assign out_load    = (!out_valid_q || drain_ready) && (d2_valid_q || !queue_empty);
  assign queue_pop   = out_valid_q && drain_ready && !queue_empty;
  assign queue_push  = d2_valid_q && out_valid_q && (drain_ready ? !queue_empty : !queue_full);
  assign drop        = d2_valid_q && out_valid_q && queue_full && !drain_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q     <= 1'b0;
      queue_count_q   <= 2'd0;
      write_slot_q    <= 3'b001;
      read_slot_q     <= 3'b001;
    end else begin
      out_valid_q   <= (out_valid_q && !drain_ready) || !queue_empty || d2_valid_q;
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        write_slot_q <= {write_slot_q[1:0], write_slot_q[2]};
      end
      if (queue_pop) begin
        read_slot_q <= {read_slot_q[1:0], read_slot_q[2]};
      end
    end
  end

  assign entry_load = {3{queue_push}} & write_slot_q;

  // result tags
  logic       out_tag_clk;
  logic [2:0] entry_tag_clk;
  logic [8:0] out_tag_q;
  logic [8:0] entry_tag [3];
  logic [8:0] head_tag;

  acb_clock_gate u_gate_out_tag (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_tag_clk)
  );

  for (genvar e = 0; e < 3; e++) begin : g_entry_tag
    acb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_tag_clk[e])
    );

    logic [8:0] tag_q;

    always_ff @(posedge entry_tag_clk[e]) begin
      tag_q <= {d2_group_q, d2_row_q};
    end

    assign entry_tag[e] = tag_q;
  end

  assign head_tag = ({9{read_slot_q[0]}} & entry_tag[0])
                  | ({9{read_slot_q[1]}} & entry_tag[1])
                  | ({9{read_slot_q[2]}} & entry_tag[2]);

  always_ff @(posedge out_tag_clk) begin
    out_tag_q <= queue_empty ? {d2_group_q, d2_row_q} : head_tag;
  end

  assign drain_valid = out_valid_q;
  assign drain_row   = out_tag_q[6:0];
  assign drain_group = out_tag_q[8:7];

  // lane data, gated per bank pair
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic          d1_clk;
    logic          d2_clk;
    logic          out_clk;
    logic [2:0]    entry_clk;
    logic [127:0]  formatted;
    logic [127:0]  entry [3];
    logic [127:0]  head;
    logic [127:0]  out_q;
    logic [4:0]    shift_q;

    // Each bank pair has its own copy of the shift, which sets every stage of its lanes' shifters.
    always_ff @(posedge s5_clk) begin
      shift_q <= shift_amount;
    end

    acb_clock_gate u_gate_d1 (
      .clk         (clk),
      .enable      (s5_drain),
      .test_enable (scan_en),
      .gated_clk   (d1_clk)
    );

    acb_clock_gate u_gate_d2 (
      .clk         (clk),
      .enable      (d1_valid_q),
      .test_enable (scan_en),
      .gated_clk   (d2_clk)
    );

    acb_clock_gate u_gate_out (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_lane
      acb_drain_lane u_drain_lane (
        .clk_d1      (d1_clk),
        .clk_d2      (d2_clk),
        .result      (result[128*k+32*j +: 32]),
        .keep        (keep[j]),
        .shift       (shift_q),
        .guard_mask  (s5_guard_mask_q),
        .sticky_mask (s5_sticky_mask_q),
        .d1_int8     (d1_int8_q),
        .data        (formatted[32*j +: 32])
      );
    end

    for (genvar e = 0; e < 3; e++) begin : g_entry
      acb_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      logic [127:0] data_q;

      always_ff @(posedge entry_clk[e]) begin
        data_q <= formatted;
      end

      assign entry[e] = data_q;
    end

    assign head = ({128{read_slot_q[0]}} & entry[0])
                | ({128{read_slot_q[1]}} & entry[1])
                | ({128{read_slot_q[2]}} & entry[2]);

    always_ff @(posedge out_clk) begin
      out_q <= queue_empty ? formatted : head;
    end

    assign drain_data[128*k +: 128] = out_q;
  end

  // layer completion
  //
  // kept_q counts the results that entered the buffer, and sent_q those that
  // transferred. A dropped result is younger than the four in the buffer, so
  // it takes no place in either count, and a layer is complete once every
  // result kept ahead of its last beat, and that beat's own, has transferred.
  // At S5 the last beat leaves a threshold in the queue that counts the
  // results in D1 and D2 and the beat's own as kept. A marker follows the beat
  // and, in the cycle after its D2 cycle, when every result up to the beat has
  // been kept or dropped, writes the exact count over it. The early value is
  // never below the exact one and differs from it only after a drop, when the
  // layer still waits on four results in the buffer. kept_q takes a drop off
  // one cycle late, from result_dropped_q, so that no threshold waits on
  // drain_ready, which arrives late and already drives the buffer's gates.
  logic [4:0] kept_q;
  logic [4:0] sent_q;
  logic [4:0] threshold;
  logic [4:0] threshold_q [8];
  logic [3:0] push_pointer_q;
  logic [3:0] pop_pointer_q;
  logic       layer_push;
  logic       mark_d1_q;
  logic       mark_d2_q;
  logic       mark_d3_q;
  logic [2:0] mark_d1_slot_q;
  logic [2:0] mark_d2_slot_q;
  logic [2:0] mark_d3_slot_q;
  logic [4:0] head_distance;
  logic       head_reached;
  logic       layer_done_q;
  logic       result_dropped_q;

  // Before the head is reached, its threshold is at most eight results ahead of
  // those that have transferred, and once reached it is reported within eight
  // cycles, so the five-bit distance is below 16 exactly when the head is reached.
  assign layer_push    = s5_valid_q && s5_layer_last_q;
  assign threshold     = kept_q + {4'd0, d2_valid_q} + {4'd0, d1_valid_q} + {4'd0, s5_drain};
  assign head_distance = sent_q - threshold_q[pop_pointer_q[2:0]];
  assign head_reached  = (push_pointer_q != pop_pointer_q) && (head_distance < 5'd16);

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      kept_q           <= 5'd0;
      sent_q           <= 5'd0;
      push_pointer_q   <= 4'd0;
      pop_pointer_q    <= 4'd0;
      mark_d1_q        <= 1'b0;
      mark_d2_q        <= 1'b0;
      mark_d3_q        <= 1'b0;
      result_dropped_q <= 1'b0;
    end else begin
      kept_q           <= kept_q + {4'd0, d2_valid_q} - {4'd0, result_dropped_q};
      sent_q           <= sent_q + {4'd0, out_valid_q && drain_ready};
      push_pointer_q   <= push_pointer_q + {3'd0, layer_push};
      pop_pointer_q    <= pop_pointer_q + {3'd0, head_reached};
      mark_d1_q        <= layer_push;
      mark_d2_q        <= mark_d1_q;
      mark_d3_q        <= mark_d2_q;
      result_dropped_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    mark_d1_slot_q <= push_pointer_q[2:0];
    mark_d2_slot_q <= mark_d1_slot_q;
    mark_d3_slot_q <= mark_d2_slot_q;
  end

  // The marker's slot was pushed three cycles earlier, so it is never the slot
  // that a push writes in the same cycle.
  for (genvar q = 0; q < 8; q++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (layer_push && push_pointer_q[2:0] == 3'(q)) begin
        threshold_q[q] <= threshold;
      end else if (mark_d3_q && mark_d3_slot_q == 3'(q)) begin
        threshold_q[q] <= kept_q - {4'd0, result_dropped_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_done_q <= 1'b0;
    end else begin
      layer_done_q <= head_reached;
    end
  end

  // The queue holds at most eight layers, because an unfinished ninth start is refused.
  assert property (@(posedge clk) disable iff (!rst_n) layer_push |-> (push_pointer_q - pop_pointer_q) != 4'd8);

  assign layer_done     = layer_done_q;
  assign result_dropped = result_dropped_q;

endmodule
