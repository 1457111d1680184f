// Two-flop synchronizer for single bits and Gray-coded buses.
module bsr_sync #(
  parameter int WIDTH = 1,
  parameter bit FALLING = 1'b0,               // sample on the falling edge
  parameter bit RESET = 1'b0,                 // use arst_n, for clock-unit chains only
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             arst_n = 1'b1,  // used only when RESET is set
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q1;
  logic [WIDTH-1:0] sync_q2;

  generate
    if (RESET && FALLING) begin : g_reset_fall
      always_ff @(negedge clk or negedge arst_n) begin
        if (!arst_n) begin
          sync_q1 <= RESET_VALUE;
          sync_q2 <= RESET_VALUE;
        end else begin
          sync_q1 <= d;
          sync_q2 <= sync_q1;
        end
      end
    end else if (RESET) begin : g_reset_rise
      always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
          sync_q1 <= RESET_VALUE;
          sync_q2 <= RESET_VALUE;
        end else begin
          sync_q1 <= d;
          sync_q2 <= sync_q1;
        end
      end
    end else if (FALLING) begin : g_fall
      always_ff @(negedge clk) begin
        sync_q1 <= d;
        sync_q2 <= sync_q1;
      end
    end else begin : g_rise
      always_ff @(posedge clk) begin
        sync_q1 <= d;
        sync_q2 <= sync_q1;
      end
    end
  endgenerate

  assign q = sync_q2;

  logic unused_reset;

  assign unused_reset = arst_n;

endmodule
