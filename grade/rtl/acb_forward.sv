// Row and write controls of one bank pair, and the forwarding selects of its four lanes.
// A copy of the beat's controls runs beside each bank pair from S2 to S6 and
// addresses both banks. In S3 the beat's row is compared with the writing beats
// in S4, S5 and S6, and the youngest match is registered as a one-hot select for
// the S4 add. A result lane of a first-pass beat selects nothing, which adds zero.
module acb_forward (
  input  logic       clk,
  input  logic       clk_s4,
  input  logic       pipe_rst_n,
  input  logic       s1_valid,
  input  logic       s1_first,
  input  logic       s1_last,
  input  logic [1:0] s1_fold,
  input  logic [6:0] s1_row,
  output logic       s2_valid,
  output logic       s3_valid,
  output logic       s4_valid,
  output logic       s5_write,
  output logic       s6_write,
  output logic       read_enable,
  output logic [6:0] read_row,
  output logic       write_enable,
  output logic [6:0] write_row,
  output logic [3:0] select_read,
  output logic [3:0] select_s5,
  output logic [3:0] select_s6,
  output logic [3:0] select_s7
);

  logic       s2_valid_q;
  logic       s2_first_q;
  logic       s2_last_q;
  logic [1:0] s2_fold_q;
  logic [6:0] s2_row_q;
  logic       s3_valid_q;
  logic       s3_first_q;
  logic       s3_last_q;
  logic [1:0] s3_fold_q;
  logic [6:0] s3_row_q;
  logic       s4_valid_q;
  logic       s4_write_q;
  logic [6:0] s4_row_q;
  logic       s5_write_q;
  logic [6:0] s5_row_q;
  logic       s6_write_q;
  logic [6:0] s6_row_q;
  logic       hit_s5;
  logic       hit_s6;
  logic       hit_s7;
  logic       hit_read;
  logic [3:0] result_lane;
  logic [3:0] operand_zero;
  logic [3:0] select_read_q;
  logic [3:0] select_s5_q;
  logic [3:0] select_s6_q;
  logic [3:0] select_s7_q;

  // stage valids
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s4_write_q <= 1'b0;
      s5_write_q <= 1'b0;
      s6_write_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s4_write_q <= s3_valid_q && !s3_last_q;
      s5_write_q <= s4_write_q;
      s6_write_q <= s5_write_q;
    end
  end

  // beat fields
  always_ff @(posedge clk) begin
    s2_first_q <= s1_first;
    s2_last_q  <= s1_last;
    s2_fold_q  <= s1_fold;
    s2_row_q   <= s1_row;
    s3_first_q <= s2_first_q;
    s3_last_q  <= s2_last_q;
    s3_fold_q  <= s2_fold_q;
    s3_row_q   <= s2_row_q;
    s4_row_q   <= s3_row_q;
    s5_row_q   <= s4_row_q;
    s6_row_q   <= s5_row_q;
  end

  // row compares, youngest write first
  assign hit_s5   = s4_write_q && (s4_row_q == s3_row_q);
  assign hit_s6   = s5_write_q && (s5_row_q == s3_row_q) && !hit_s5;
  assign hit_s7   = s6_write_q && (s6_row_q == s3_row_q) && !hit_s5 && !hit_s6;
  assign hit_read = !hit_s5 && !hit_s6 && !hit_s7;

  // result lanes: lane 0 always, lane 2 in groups of one or two, odd lanes in groups of one
  assign result_lane[0] = 1'b1;
  assign result_lane[1] = (s3_fold_q == 2'd0);
  assign result_lane[2] = !s3_fold_q[1];
  assign result_lane[3] = (s3_fold_q == 2'd0);

  assign operand_zero = {4{s3_first_q}} & result_lane;

  always_ff @(posedge clk_s4) begin
    select_read_q <= ~operand_zero & {4{hit_read}};
    select_s5_q   <= ~operand_zero & {4{hit_s5}};
    select_s6_q   <= ~operand_zero & {4{hit_s6}};
    select_s7_q   <= ~operand_zero & {4{hit_s7}};
  end

  assign s2_valid     = s2_valid_q;
  assign s3_valid     = s3_valid_q;
  assign s4_valid     = s4_valid_q;
  assign s5_write     = s5_write_q;
  assign s6_write     = s6_write_q;
  assign read_enable  = s2_valid_q;
  assign read_row     = s2_row_q;
  assign write_enable = s5_write_q;
  assign write_row    = s5_row_q;
  assign select_read  = select_read_q;
  assign select_s5    = select_s5_q;
  assign select_s6    = select_s6_q;
  assign select_s7    = select_s7_q;

endmodule
