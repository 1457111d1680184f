// Wrapper of the fakeram_256x64 macro for the CP buffer and schedule store.
module bsr_mem_sp64 (
  input  logic         clk,
  input  logic         ce,                   // access enable
  input  logic         we,                   // write when ce is set
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata                 // valid in the cycle after a read access
);

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
