// Fractional-delay interpolation of the rotated stream with a per-chain phase.
module bsr_interp
  import bsr_pkg::*;
#(
  parameter int INTERP_TAPS = 6
) (
  input  logic                            clk_core,
  input  logic                            core_rst,

  input  logic                            y_valid,
  input  logic                            y_chain,
  input  logic                            y_tag,
  input  logic                            y_swap,
  input  logic                            y_fold,
  input  logic [2*ROT_BITS-1:0]           y_data,

  input  logic [1:0]                      load_valid,
  input  logic [1:0][CTX_BITS-1:0]        load_word,

  input  logic [1:0]                      fold_mu_valid,
  input  logic [1:0][MU_BITS-1:0]         fold_mu_step,

  output logic                            z_valid,
  output logic                            z_chain,
  output logic                            z_tag,
  output logic                            z_swap,
  output logic                            z_fold,
  output logic [2*INTERP_BITS-1:0]        z_data,

  output logic [1:0][MU_BITS-1:0]         wb_mu,
  output logic [1:0]                      mu_sat
);

  localparam int COEF_BITS = 13;
  localparam int SUM_BITS = 32;
  localparam int SHIFT = 8;
  localparam int LOW_BITS = 12;
  localparam int MU_SUM_BITS = MU_BITS + 2;

  // PHASE STATE
  logic [1:0][MU_BITS-1:0] act_mu;
  logic [1:0][MU_BITS-1:0] shd_mu;
  logic [1:0]              sym_swapped;

  // BANK AND CHAIN SELECT
  logic                    chain;
  logic                    swap_now;
  logic                    bank_step;
  logic                    fold_now;
  logic                    fold_to_wb;
  logic                    fold_to_act;
  logic [MU_BITS-1:0]      cur_mu;
  logic [MU_BITS-1:0]      out_mu;
  logic [MU_BITS-1:0]      step;
  logic [MU_BITS-1:0]      fold_base;
  logic [MU_SUM_BITS-1:0]  mu_sum;
  logic [MU_BITS-1:0]      mu_new;
  logic                    mu_clamped;
  logic [MU_BITS-1:0]      mu_used;

  assign chain = y_chain;
  assign swap_now = y_tag & y_swap;
  assign bank_step = y_valid | swap_now;    // a swap of a disabled chain comes without a sample
  assign fold_now = y_fold & fold_mu_valid[chain];
  assign fold_to_wb = fold_now & sym_swapped[chain];
  assign fold_to_act = fold_now & ~sym_swapped[chain];

  assign cur_mu = swap_now ? shd_mu[chain] : act_mu[chain];
  assign out_mu = swap_now ? act_mu[chain] : wb_mu[chain];
  assign step = fold_mu_step[chain];
  assign fold_base = sym_swapped[chain] ? out_mu : cur_mu;

  // PHASE FOLD
  assign mu_sum = {2'b00, fold_base} + {{2{step[MU_BITS-1]}}, step};
  assign mu_clamped = mu_sum[MU_SUM_BITS-1] | mu_sum[MU_BITS];

  always_comb begin
    if (mu_sum[MU_SUM_BITS-1]) begin
      mu_new = '0;
    end else if (mu_sum[MU_BITS]) begin
      mu_new = '1;
    end else begin
      mu_new = mu_sum[MU_BITS-1:0];
    end
  end

  assign mu_used = fold_to_act ? mu_new : cur_mu;

  // PHASE REGISTERS
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      act_mu <= '0;
      wb_mu <= '0;
      sym_swapped <= '0;
      mu_sat <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        mu_sat[k] <= y_valid && chain == k[0] && fold_now && mu_clamped;
        if (bank_step && chain == k[0]) begin
          act_mu[k] <= mu_used;
          if (swap_now | fold_to_wb) begin
            wb_mu[k] <= fold_to_wb ? mu_new : act_mu[k];
          end
          if (y_tag) begin
            sym_swapped[k] <= y_swap;
          end
        end
      end
    end
  end

  logic [1:0][MU_BITS-1:0] load_mu;

  assign load_mu = {load_word[1][CTX_MU_LSB +: MU_BITS], load_word[0][CTX_MU_LSB +: MU_BITS]};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      shd_mu <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (load_valid[k]) begin
          shd_mu[k] <= load_mu[k];
        end
      end
    end
  end

  // PHASE AND SAMPLE REGISTERS
  logic [MU_INDEX_BITS-1:0] phase_q;
  logic [2*ROT_BITS-1:0]    sample_q;

  always_ff @(posedge clk_core) begin
    phase_q <= mu_used[MU_BITS-1 -: MU_INDEX_BITS];
    sample_q <= y_data;
  end

  // FLAGS
  logic [3:0] pipe_valid;
  logic [3:0] pipe_chain;
  logic [3:0] pipe_tag;
  logic [3:0] pipe_swap;
  logic [3:0] pipe_fold;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pipe_valid <= '0;
      pipe_chain <= '0;
      pipe_tag <= '0;
      pipe_swap <= '0;
      pipe_fold <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], y_valid};
      pipe_chain <= {pipe_chain[2:0], y_chain};
      pipe_tag <= {pipe_tag[2:0], y_tag};
      pipe_swap <= {pipe_swap[2:0], y_swap};
      pipe_fold <= {pipe_fold[2:0], y_fold};
    end
  end

  assign z_valid = pipe_valid[3];
  assign z_chain = pipe_chain[3];
  assign z_tag = pipe_tag[3];
  assign z_swap = pipe_swap[3];
  assign z_fold = pipe_fold[3];

  // DELAY LINES
  // Cleared on reset because samples before the first one after reset count as zero.
  logic [2*ROT_BITS-1:0] line [2][INTERP_TAPS-1];
  logic [2*ROT_BITS-1:0] tap [INTERP_TAPS];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < INTERP_TAPS - 1; j++) begin
          line[k][j] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (pipe_valid[0] && pipe_chain[0] == k[0]) begin
          line[k][0] <= sample_q;
          for (int j = 1; j < INTERP_TAPS - 1; j++) begin
            line[k][j] <= line[k][j-1];
          end
        end
      end
    end
  end

  always_comb begin
    tap[0] = sample_q;
    for (int j = 1; j < INTERP_TAPS; j++) begin
      tap[j] = line[pipe_chain[0]][j-1];
    end
  end

  // PARTIAL PRODUCTS
  // Each tap is a radix-4 Booth multiply (the package's booth_rows and booth_compress)
  // whose rows are compressed to two and registered,
  // because a whole 13x16 multiply does not fit one cycle at the slow corner. The next
  // stage compresses all taps to two rows, and the final add is split over the last two.
  localparam int COEF_DIGITS = (COEF_BITS + 1) / 2;

  // COEFFICIENT LOOKUP
  logic [INTERP_TAPS-1:0][COEF_BITS-1:0] coef;

  bsr_interp_coef #(
    .TAPS (INTERP_TAPS)
  ) u_interp_coef (
    .phase (phase_q),
    .coef  (coef)
  );

  // TAP PRODUCTS
  logic [INTERP_TAPS-1:0][1:0][SUM_BITS-1:0] tap_re;
  logic [INTERP_TAPS-1:0][1:0][SUM_BITS-1:0] tap_im;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < INTERP_TAPS; j++) begin
      tap_re[j] <= booth_compress(booth_rows(SUM_BITS'($signed(coef[j])), SUM_BITS'($signed(tap[j][0 +: ROT_BITS])), COEF_DIGITS), COEF_DIGITS + 1);
      tap_im[j] <= booth_compress(booth_rows(SUM_BITS'($signed(coef[j])), SUM_BITS'($signed(tap[j][ROT_BITS +: ROT_BITS])), COEF_DIGITS), COEF_DIGITS + 1);
    end
  end

  // TAP SUM
  booth_rows_t sum_rows_re;
  booth_rows_t sum_rows_im;

  always_comb begin
    sum_rows_re = '0;
    sum_rows_im = '0;
    sum_rows_re[2*INTERP_TAPS-1:0] = tap_re;
    sum_rows_im[2*INTERP_TAPS-1:0] = tap_im;
  end

  // LOW PART OF THE FINAL ADD
  // The low bits are added here, so the last stage adds only the upper part and the
  // carry before saturation.
  logic [1:0][SUM_BITS-1:0]          tree_re;
  logic [1:0][SUM_BITS-1:0]          tree_im;
  logic [LOW_BITS:0]                 low_re;
  logic [LOW_BITS:0]                 low_im;
  logic [1:0][SUM_BITS-LOW_BITS-1:0] high_re;
  logic [1:0][SUM_BITS-LOW_BITS-1:0] high_im;

  assign tree_re = booth_compress(sum_rows_re, 2 * INTERP_TAPS);
  assign tree_im = booth_compress(sum_rows_im, 2 * INTERP_TAPS);

  always_ff @(posedge clk_core) begin
    low_re <= (LOW_BITS+1)'(tree_re[0][LOW_BITS-1:0]) + (LOW_BITS+1)'(tree_re[1][LOW_BITS-1:0]);
    low_im <= (LOW_BITS+1)'(tree_im[0][LOW_BITS-1:0]) + (LOW_BITS+1)'(tree_im[1][LOW_BITS-1:0]);
    high_re <= {tree_re[1][SUM_BITS-1:LOW_BITS], tree_re[0][SUM_BITS-1:LOW_BITS]};
    high_im <= {tree_im[1][SUM_BITS-1:LOW_BITS], tree_im[0][SUM_BITS-1:LOW_BITS]};
  end

  // FINAL SUM AND SATURATION
  // The scaled sum fits INTERP_BITS exactly when its top bits all equal the sign.
  function automatic logic [INTERP_BITS-1:0] sum_sat(input logic [1:0][SUM_BITS-LOW_BITS-1:0] high,
                                                     input logic [LOW_BITS:0] low);
    logic [SUM_BITS-SHIFT-1:0]           scaled;
    logic [SUM_BITS-SHIFT-INTERP_BITS:0] top;
    scaled = {high[0] + high[1] + (SUM_BITS-LOW_BITS)'(low[LOW_BITS]), low[LOW_BITS-1:SHIFT]};
    top = scaled[SUM_BITS-SHIFT-1:INTERP_BITS-1];
    if (&top | ~|top) begin
      sum_sat = scaled[INTERP_BITS-1:0];
    end else begin
      sum_sat = {top[SUM_BITS-SHIFT-INTERP_BITS], {(INTERP_BITS-1){~top[SUM_BITS-SHIFT-INTERP_BITS]}}};
    end
  endfunction

  always_ff @(posedge clk_core) begin
    z_data <= {sum_sat(high_im, low_im), sum_sat(high_re, low_re)};
  end

endmodule
