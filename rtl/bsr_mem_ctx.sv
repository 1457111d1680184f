// Wrapper of the fakeram7_64x256 macro for the context store.
module bsr_mem_ctx (
  input  logic         clk,
  input  logic         ce,                   // access enable
  input  logic         we,                   // write when ce is set
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata                 // valid in the cycle after a read access
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
