// Drain lane: INT32 pass-through, or INT8 by arithmetic shift, round half to even
// and saturation. D1 shifts and decides the rounding from guard and sticky masks
// that are decoded once for all lanes. D2 adds the rounding step, saturates and
// sign-extends the byte into the lane's slot. INT32 results come with a shift of
// zero and empty masks, so they pass unchanged and never round.
module acb_drain_lane (
  input  logic        clk_d1,
  input  logic        clk_d2,
  input  logic [31:0] result,
  input  logic        keep,
  input  logic [4:0]  shift,
  input  logic [30:0] guard_mask,
  input  logic [29:0] sticky_mask,
  input  logic        d1_int8,
  output logic [31:0] data
);

  logic signed [31:0] signed_result;
  logic [31:0] shifted;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [31:0] shifted_q;
  logic        round_up_q;
  logic [7:0]  low_byte;
  logic        above;
  logic        below;
  logic [31:0] saturated;
  logic [31:0] data_q;

  // D1 shift and rounding decision
  assign signed_result = result;
  assign shifted  = signed_result >>> shift;
  assign guard    = |(result[30:0] & guard_mask);
  assign sticky   = |(result[29:0] & sticky_mask);
  assign round_up = guard && (sticky || shifted[0]);

  always_ff @(posedge clk_d1) begin
    shifted_q  <= {32{keep}} & shifted;
    round_up_q <= keep && round_up;
  end

  // D2 round, saturate and format
  // Only INT8 results round, and their rounding step reaches no further than the
  // low byte once saturation is decided, so the step is added to eight bits.
  assign low_byte = shifted_q[7:0] + {7'd0, round_up_q};
  assign above    = !shifted_q[31] && ((shifted_q[30:7] != 24'h000000) || (round_up_q && (shifted_q[6:0] == 7'h7f)));
  assign below    = shifted_q[31] && (shifted_q[30:7] != 24'hffffff);

  always_comb begin
    saturated = {{24{low_byte[7]}}, low_byte};
    if (above) begin
      saturated = 32'd127;
    end
    if (below) begin
      saturated = -32'sd128;
    end
  end

  always_ff @(posedge clk_d2) begin
    data_q <= d1_int8 ? saturated : shifted_q;
  end

  assign data = data_q;

endmodule
