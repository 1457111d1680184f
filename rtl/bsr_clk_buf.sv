// Clock buffer on an SLVT kit cell.
module bsr_clk_buf #(
  parameter int DRIVE = 4                     // 4 or 12
) (
  input  logic a,
  output logic y
);

  generate
    if (DRIVE >= 12) begin : g_x12
      BUFx12_ASAP7_75t_SL u_cell (
        .A(a),
        .Y(y)
      );
    end else begin : g_x4
      BUFx4_ASAP7_75t_SL u_cell (
        .A(a),
        .Y(y)
      );
    end
  endgenerate

endmodule
