// Vectoring CORDIC that gives the angle of a complex pair in turns, one step per cycle.
module bsr_cordic (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        start,
  input  logic [15:0] in_r,
  input  logic [15:0] in_q,
  output logic        busy,
  output logic        done,
  output logic [15:0] angle   // turns * 2^16
);

  localparam int STEPS = 14;
  localparam int WIDTH = 20;
  localparam logic [15:0] HALF_TURN = 16'h8000;

  // ARCTANGENT TABLE
  function automatic logic [15:0] atan_step(input logic [3:0] index);
    case (index)
      4'd0:    atan_step = 16'd8192;
      4'd1:    atan_step = 16'd4836;
      4'd2:    atan_step = 16'd2555;
      4'd3:    atan_step = 16'd1297;
      4'd4:    atan_step = 16'd651;
      4'd5:    atan_step = 16'd326;
      4'd6:    atan_step = 16'd163;
      4'd7:    atan_step = 16'd81;
      4'd8:    atan_step = 16'd41;
      4'd9:    atan_step = 16'd20;
      4'd10:   atan_step = 16'd10;
      4'd11:   atan_step = 16'd5;
      4'd12:   atan_step = 16'd3;
      4'd13:   atan_step = 16'd1;
      default: atan_step = 16'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0] z;
  logic [3:0] step;
  logic zero;   // input was the zero vector

  // START VECTOR
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;

  assign start_x = {{(WIDTH-18){in_r[15]}}, in_r, 2'b00};
  assign start_y = {{(WIDTH-18){in_q[15]}}, in_q, 2'b00};

  // ITERATION
  logic signed [WIDTH-1:0] x_shift;
  logic signed [WIDTH-1:0] y_shift;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [15:0] z_next;
  logic last;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;
  assign x_next = y[WIDTH-1] ? x - y_shift : x + y_shift;
  assign y_next = y[WIDTH-1] ? y + x_shift : y - x_shift;
  assign z_next = y[WIDTH-1] ? z - atan_step(step) : z + atan_step(step);
  assign last = step == 4'(STEPS - 1);

  // CONTROL
  // A start while busy abandons the running job without a done pulse
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      done <= busy && last && !start;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= !last;
        step <= step + 4'd1;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk_core) begin
    if (start) begin
      zero <= in_r == 16'd0 && in_q == 16'd0;
      x <= in_r[15] ? -start_x : start_x;
      y <= in_r[15] ? -start_y : start_y;
      z <= in_r[15] ? HALF_TURN : 16'd0;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (busy && last && !start) begin
      angle <= zero ? 16'd0 : z_next;
    end
  end

endmodule
