// Bank wrapper: one two-port 128 x 64 macro, lanes 2k and 2k+1 of a bank pair
module acb_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  // Every lane of a writing beat writes its half, so the bit mask is held at all ones.
  fakeregfile_128x64 u_bank (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
