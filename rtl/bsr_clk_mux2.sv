// Static two-to-one clock mux built from SLVT kit cells.
module bsr_clk_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,                           // static, 1 selects clk1
  output logic clk_out
);

  logic sel_n;

  // The kit has no mux cell, so an AO22 takes both clocks and the
  // inverter sits on the static select only.
  INVx1_ASAP7_75t_SL u_sel_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y (clk_out)
  );

endmodule
