// Spatial fold of one group of four lanes, across the slices of two banks.
// S2 registers the psums beside the fold with local copies of the fold flags,
// S3 forms the pair sums (folds 2 and 4), and the sums of four (fold 4) are added
// on the way into the lanes' S4 addend registers. A lane that carries no result
// of its group leaves the fold as zero.
module acb_fold (
  input  logic         clk_s2,
  input  logic         clk_s3,
  input  logic [1:0]   s1_fold,
  input  logic [127:0] psum,
  output logic [127:0] folded_psum
);

  logic [31:0] psum_q [4];
  logic [1:0]  pair_fold_q;
  logic        quad_fold_q;
  logic [31:0] pair_q [4];
  logic [1:0]  pair_quad_fold_q;

  // The beat's fold comes from one register that feeds every fold unit, so each
  // unit takes its own copies of the flags a stage ahead of their use, one copy
  // for each adder's half of the loads.
  always_ff @(posedge clk_s2) begin
    psum_q[0]   <= psum[31:0];
    psum_q[1]   <= psum[63:32];
    psum_q[2]   <= psum[95:64];
    psum_q[3]   <= psum[127:96];
    pair_fold_q <= {2{s1_fold != 2'd0}};
    quad_fold_q <= s1_fold[1];
  end

  // pair sums
  always_ff @(posedge clk_s3) begin
    pair_q[0]        <= psum_q[0] + (pair_fold_q[0] ? psum_q[1] : 32'd0);
    pair_q[1]        <= pair_fold_q[0] ? 32'd0 : psum_q[1];
    pair_q[2]        <= psum_q[2] + (pair_fold_q[1] ? psum_q[3] : 32'd0);
    pair_q[3]        <= pair_fold_q[1] ? 32'd0 : psum_q[3];
    pair_quad_fold_q <= {2{quad_fold_q}};
  end

  // sums of four
  assign folded_psum[31:0]   = pair_q[0] + (pair_quad_fold_q[0] ? pair_q[2] : 32'd0);
  assign folded_psum[63:32]  = pair_q[1];
  assign folded_psum[95:64]  = pair_quad_fold_q[1] ? 32'd0 : pair_q[2];
  assign folded_psum[127:96] = pair_q[3];

endmodule
