// Wrapper of the fakeregfile_64x64 two-clock macro for the ingress FIFO.
module bsr_mem_fifo (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,                  // 1 writes the bit
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata                   // valid in the cycle after a read, then held
);

  fakeregfile_64x64 u_macro (
    .wclk     (wclk),
    .wen_in   (we),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .rclk     (rclk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
