// Reset synchronizer with two clearing flops and a plain-flop tail.
module bsr_rst_sync #(
  parameter bit LATE = 1'b0                   // add the third plain flop for reset_late
) (
  input  logic clk,
  input  logic enable,                        // clock enable of the plain stages, 1 outside clk_cfg
  input  logic arst_n,
  output logic release_n,                     // asynchronous assert, synchronous release
  output logic reset,                         // second plain flop, active high
  output logic reset_late                     // one flop after reset when LATE is set
);

  logic sync_q1;
  // release_n also clears clock-unit flops while hold_q1 samples it
  /* verilator lint_off SYNCASYNCNET */
  logic sync_q2;
  /* verilator lint_on SYNCASYNCNET */
  logic hold_q1;
  logic hold_q2;

  // CLEARING STAGES
  // These run on every edge. An enable here would make each stage feed
  // itself, which a synchronizer's first stage must not do.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // The plain flops make the assertion synchronous as well, so no
  // synchronous reset or port enable ever sees the asynchronous edge.
  always_ff @(posedge clk) begin
    if (enable) begin
      hold_q1 <= ~sync_q2;
      hold_q2 <= hold_q1;
    end
  end

  assign release_n = sync_q2;
  assign reset = hold_q2;

  generate
    if (LATE) begin : g_late
      logic late_q;

      always_ff @(posedge clk) begin
        if (enable) begin
          late_q <= hold_q2;
        end
      end

      assign reset_late = late_q;
    end else begin : g_same
      assign reset_late = hold_q2;
    end
  endgenerate

endmodule
