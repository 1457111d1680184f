// Rounding of the interpolated stream and the FFT port registers.
module bsr_out
  import bsr_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            core_rst,
  input  logic                            core_off,

  input  logic                            z_valid,
  input  logic                            z_chain,
  input  logic                            z_tag,
  input  logic                            z_swap,
  input  logic                            z_fold,
  input  logic [2*INTERP_BITS-1:0]        z_data,

  output logic                            fft_valid,
  output logic                            fft_chain,
  output logic                            fft_sym_start,
  output logic [2*FFT_BITS-1:0]           fft_data,

  output logic                            o_valid,
  output logic                            o_chain,
  output logic                            o_tag,
  output logic                            o_swap,
  output logic                            o_fold,
  output logic [2*FFT_BITS-1:0]           o_data
);

  localparam int SHIFT = 4;

  // ROUNDING
  // A 20-bit value shifted down by four always fits in 18 bits, so no clamp is needed.
  function automatic logic [FFT_BITS-1:0] round_half(input logic [INTERP_BITS-1:0] value);
    logic signed [INTERP_BITS:0] sum;
    sum = $signed({value[INTERP_BITS-1], value}) + (INTERP_BITS+1)'(1 << (SHIFT - 1));
    round_half = FFT_BITS'(sum >>> SHIFT);
  endfunction

  logic                    round_valid;
  logic                    round_chain;
  logic                    round_tag;
  logic                    round_swap;
  logic                    round_fold;
  logic [2*FFT_BITS-1:0]   round_data;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      round_valid <= 1'b0;
      round_chain <= 1'b0;
      round_tag <= 1'b0;
      round_swap <= 1'b0;
      round_fold <= 1'b0;
    end else begin
      round_valid <= z_valid;
      round_chain <= z_chain;
      round_tag <= z_tag;
      round_swap <= z_swap;
      round_fold <= z_fold;
    end
  end

  always_ff @(posedge clk_core) begin
    round_data <= {round_half(z_data[INTERP_BITS +: INTERP_BITS]), round_half(z_data[0 +: INTERP_BITS])};
  end

  // FFT PORT
  // Valid and symbol start are gated after the register so that the port is quiet in
  // the first cycle of core_off, one cycle before the logic enters reset.
  logic port_valid;
  logic port_start;
  logic port_open;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      fft_chain <= 1'b0;
    end else begin
      port_valid <= round_valid;
      port_start <= round_valid & round_tag;
      fft_chain <= round_chain;
    end
  end

  always_ff @(posedge clk_core) begin
    fft_data <= round_data;
  end

  assign port_open = ~(core_off | core_rst);
  assign fft_valid = port_valid & port_open;
  assign fft_sym_start = port_start & port_open;

  // LOOP AND ESTIMATOR COPY
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      o_valid <= 1'b0;
      o_chain <= 1'b0;
      o_tag <= 1'b0;
      o_swap <= 1'b0;
      o_fold <= 1'b0;
    end else begin
      o_valid <= round_valid;
      o_chain <= round_chain;
      o_tag <= round_tag;
      o_swap <= round_swap;
      o_fold <= round_fold;
    end
  end

  always_ff @(posedge clk_core) begin
    o_data <= round_data;
  end

endmodule
