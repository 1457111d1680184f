// Integrated clock gate on the SLVT kit cell.
module bsr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_SL u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
