// Wrapper of the fakeram_256x128 macro for the delay-profile store.
module bsr_mem_prof (
  input  logic         clk,
  input  logic         ce,                   // access enable
  input  logic         we,                   // write when ce is set
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata                 // valid in the cycle after a read access
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
