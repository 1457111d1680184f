// Three-input clock combining gate on the SLVT kit cell.
module bsr_clk_or3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  OR3x2_ASAP7_75t_SL u_cell (
    .A(a),
    .B(b),
    .C(c),
    .Y(y)
  );

endmodule
