// Simulation model of the fakeregfile_64x64 two-port register file.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Times and rows of the last edge on each port, so that a read and a write
  // of one row at one edge get unknown data whichever process runs first. They
  // are blocking assignments on purpose, to be seen within the same time step.
  // The model reports nothing, because gate-level runs start from random
  // pointers before reset; the testbench's own checks flag a collision.
  /* verilator lint_off BLKSEQ */
  realtime    read_time;
  realtime    write_time;
  logic [5:0] read_row;
  logic [5:0] write_row;
  logic       read_seen;
  logic       write_seen;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_row = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_row == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_row == raddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  /* verilator lint_on BLKSEQ */

endmodule
