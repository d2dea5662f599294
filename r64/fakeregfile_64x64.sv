// Simulation model of the two-port 64 x 64 register file macro.
// A write at wclk overwrites the bits whose mask bit is 1, and a read at rclk
// registers the row on rdata_out, which holds between reads. A read at the same
// edge as a write to its row returns X in every bit, whichever edge is seen first.
// Contents start unknown.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  realtime     read_time;
  realtime     write_time;
  logic [5:0]  read_row;
  logic [5:0]  write_row;

  initial begin
    read_time  = -1.0;
    write_time = -1.0;
    for (int row = 0; row < 64; row++) begin
      memory[row] = 'x;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_row  = waddr_in;
      if (read_time == $realtime && read_row == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row  = raddr_in;
      if (write_time == $realtime && write_row == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
