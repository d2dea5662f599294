// Accumulate lane: one 32-bit column of the datapath, next to its bank half.
// The psum passes the ingress and S1 registers, goes through the fold unit and
// comes back as the addend. The operand is picked by a registered one-hot select
// among the read data, the three in-flight writes (S5, S6, S7) and zero (no bit
// set), so the loop from the result register back into the adder has no compare.
module acb_lane (
  input  logic        clk_s0,
  input  logic        clk_s1,
  input  logic        clk_s4,
  input  logic        clk_s5,
  input  logic        clk_s6,
  input  logic        clk_s7,
  input  logic [31:0] psum,
  output logic [31:0] psum_s1,
  input  logic [31:0] folded_psum,
  input  logic [31:0] read_data,
  input  logic        select_read,
  input  logic        select_s5,
  input  logic        select_s6,
  input  logic        select_s7,
  output logic [31:0] result
);

  logic [31:0] ingress_q;
  logic [31:0] psum_s1_q;
  logic [31:0] addend_q;
  logic [31:0] read_q;
  logic [31:0] result_q;
  logic [31:0] forward_s6_q;
  logic [31:0] forward_s7_q;
  logic [31:0] operand;
  logic [31:0] sum;

  // ingress and S1
  always_ff @(posedge clk_s0) begin
    ingress_q <= psum;
  end

  always_ff @(posedge clk_s1) begin
    psum_s1_q <= ingress_q;
  end

  assign psum_s1 = psum_s1_q;

  // S3 read data and folded psum
  always_ff @(posedge clk_s4) begin
    addend_q <= folded_psum;
    read_q   <= read_data;
  end

  // S4 operand select and add
  assign operand = ({32{select_read}} & read_q)
                 | ({32{select_s5}} & result_q)
                 | ({32{select_s6}} & forward_s6_q)
                 | ({32{select_s7}} & forward_s7_q);

  assign sum = operand + addend_q;

  // S5 result, S6 and S7 forwarding
  always_ff @(posedge clk_s5) begin
    result_q <= sum;
  end

  always_ff @(posedge clk_s6) begin
    forward_s6_q <= result_q;
  end

  always_ff @(posedge clk_s7) begin
    forward_s7_q <= forward_s6_q;
  end

  assign result = result_q;

endmodule
