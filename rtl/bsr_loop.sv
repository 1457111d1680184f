// AGC, frequency and timing loop filters with the per-chain integrator banks.
module bsr_loop
  import bsr_pkg::*;
(
  input  logic              clk_core,
  input  logic              core_rst,

  // POWER
  input  logic              pwr_valid,
  input  logic              pwr_chain,
  input  logic [15:0]       pwr,

  // SYMBOL ESTIMATES
  input  logic [1:0]        cp_done,
  input  logic [1:0][15:0]  cp_r,
  input  logic [1:0][15:0]  cp_q,
  input  logic [1:0]        cp_has,
  input  logic [1:0]        te_done,
  input  logic [1:0][31:0]  te,
  input  logic [1:0]        te_has,

  // STREAM MARKERS
  input  logic              y_valid,
  input  logic              y_chain,
  input  logic              y_tag,
  input  logic              y_swap,
  input  logic              o_valid,
  input  logic              o_chain,
  input  logic              o_fold,

  // SHADOW LOAD
  input  logic [1:0]        load_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][CTX_BITS-1:0] load_word,  // only FI and TI are kept here
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION
  input  logic              agc_en,
  input  logic [15:0]       agc_target,
  input  logic [3:0]        agc_shift,
  input  logic              freq_en,
  input  logic [4:0]        freq_kp,
  input  logic [4:0]        freq_ki,
  input  logic              time_en,
  input  logic [4:0]        time_kp,
  input  logic [4:0]        time_ki,
  input  logic [1:0]        log2n_code,   // LOG2N - 10, 3 acts as 2

  // AGC DELTA TO THE ROTATOR
  output logic              agc_valid,
  output logic              agc_chain,
  output logic [DELTA_BITS-1:0] agc_delta,

  // FOLD VALUES
  output logic [1:0]        fold_fq_valid,
  output logic [1:0][23:0]  fold_fq,
  output logic [1:0]        fold_mu_valid,
  output logic [1:0][15:0]  fold_mu_step,

  // WRITE-BACK BANK
  output logic [1:0][23:0]  wb_fi,
  output logic [1:0][23:0]  wb_ti
);

  localparam logic [1:0] DEST_ACTIVE = 2'd0;
  localparam logic [1:0] DEST_WB = 2'd1;
  localparam logic [1:0] DEST_NONE = 2'd2;

  // AGC

  logic signed [16:0] agc_error;
  logic signed [16:0] agc_step;

  assign agc_error = {1'b0, agc_target} - {1'b0, pwr};
  assign agc_step = agc_error >>> agc_shift;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      agc_valid <= 1'b0;
    end else begin
      agc_valid <= pwr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    agc_chain <= pwr_chain;
    agc_delta <= agc_en ? agc_step : '0;
  end

  // STREAM EVENTS

  logic [1:0] swap_event;
  logic [1:0] tag_event;
  logic [1:0] fold_exit;
  logic [1:0] symbol_to_wb;   // the current symbol's tag swapped

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      tag_event[c] = y_valid && y_tag && y_chain == c[0];
      swap_event[c] = y_tag && y_swap && y_chain == c[0];   // with or without a sample
      fold_exit[c] = o_valid && o_fold && o_chain == c[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      symbol_to_wb <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (tag_event[c] || swap_event[c]) begin
          symbol_to_wb[c] <= y_swap;
        end
      end
    end
  end

  // FREQUENCY ANGLE

  logic [1:0] angle_pending;
  logic       angle_turn;     // chain served on a tie
  logic       cordic_start;
  logic       cordic_chain;
  logic       cordic_busy;
  logic       cordic_done;
  logic [15:0] cordic_angle;
  logic       job_chain;
  logic       job_live;

  // A stale job is abandoned rather than finished
  assign cordic_start = (!cordic_busy || !job_live) && angle_pending != 2'b00;
  assign cordic_chain = angle_pending == 2'b11 ? angle_turn : angle_pending[1];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      angle_pending <= 2'b00;
      angle_turn <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (cp_done[c]) begin
          angle_pending[c] <= cp_has[c] && freq_en;
        end else if (cordic_start && cordic_chain == c[0]) begin
          angle_pending[c] <= 1'b0;
        end
      end
      if (cordic_start) begin
        angle_turn <= !cordic_chain;
      end
    end
  end

  // A new tag of the same chain makes the job in flight stale
  logic [1:0] angle_stale;

  assign angle_stale = cp_done | tag_event;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      job_live <= 1'b0;
    end else if (cordic_start) begin
      job_live <= 1'b1;
    end else if (angle_stale[job_chain]) begin
      job_live <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cordic_start) begin
      job_chain <= cordic_chain;
    end
  end

  bsr_cordic u_cordic (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .start    (cordic_start),
    .in_r     (cp_r[cordic_chain]),
    .in_q     (cp_q[cordic_chain]),
    .busy     (cordic_busy),
    .done     (cordic_done),
    .angle    (cordic_angle)
  );

  // FREQUENCY FOLD

  logic signed [15:0] angle_signed;
  logic signed [15:0] freq_error;

  assign angle_signed = cordic_angle;
  assign freq_error = log2n_code == 2'd0 ? angle_signed >>> 2 : log2n_code == 2'd1 ? angle_signed >>> 3 : angle_signed >>> 4;

  // Error terms
  logic               fe_valid;
  logic               fe_chain;
  logic signed [15:0] fe_int;
  logic signed [15:0] fe_prop;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= cordic_done && job_live && !angle_stale[job_chain];
    end
  end

  always_ff @(posedge clk_core) begin
    fe_chain <= job_chain;
    fe_int <= freq_error >>> freq_ki;
    fe_prop <= freq_error >>> freq_kp;
  end

  // Integrator
  logic               fi_valid;
  logic               fi_chain;
  logic               fi_to_wb;
  logic signed [23:0] fi_sum;
  logic signed [15:0] fi_prop;
  logic signed [23:0] fi_base;
  logic signed [24:0] fi_wide;

  logic [1:0][23:0] fi_active;
  logic [1:0][23:0] fi_shadow;

  assign fi_base = symbol_to_wb[fe_chain] ? wb_fi[fe_chain] : fi_active[fe_chain];
  assign fi_wide = 25'(fi_base) - 25'(fe_int);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fi_valid <= 1'b0;
    end else begin
      fi_valid <= fe_valid && !angle_stale[fe_chain];
    end
  end

  always_ff @(posedge clk_core) begin
    fi_chain <= fe_chain;
    fi_to_wb <= symbol_to_wb[fe_chain];
    fi_sum <= sat24(fi_wide);
    fi_prop <= fe_prop;
  end

  // Frequency word
  logic signed [24:0] fq_wide;

  assign fq_wide = 25'(fi_sum) - 25'(fi_prop);

  // TIMING FOLD

  logic [1:0] time_pending;
  logic       time_start;
  logic       time_chain;

  assign time_start = time_pending != 2'b00;
  assign time_chain = !time_pending[0];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      time_pending <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (te_done[c]) begin
          time_pending[c] <= te_has[c] && time_en;
        end else if (time_start && time_chain == c[0]) begin
          time_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Error
  logic               ts_valid;
  logic               ts_chain;
  logic signed [15:0] ts_error;
  logic signed [25:0] te_scaled;

  assign te_scaled = 26'($signed(te[time_chain]) >>> 6);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ts_valid <= 1'b0;
    end else begin
      ts_valid <= time_start && !te_done[time_chain];
    end
  end

  always_ff @(posedge clk_core) begin
    ts_chain <= time_chain;
    ts_error <= sat16(te_scaled);
  end

  // Error terms
  logic               tk_valid;
  logic               tk_chain;
  logic signed [15:0] tk_int;
  logic signed [15:0] tk_prop;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tk_valid <= 1'b0;
    end else begin
      tk_valid <= ts_valid && !te_done[ts_chain];
    end
  end

  always_ff @(posedge clk_core) begin
    tk_chain <= ts_chain;
    tk_int <= ts_error >>> time_ki;
    tk_prop <= ts_error >>> time_kp;
  end

  // Integrator
  logic               ti_valid;
  logic               ti_chain;
  logic               ti_to_wb;
  logic signed [23:0] ti_sum;
  logic signed [15:0] ti_prop;
  logic signed [23:0] ti_base;
  logic signed [24:0] ti_wide;

  logic [1:0][23:0] ti_active;
  logic [1:0][23:0] ti_shadow;

  assign ti_base = symbol_to_wb[tk_chain] ? wb_ti[tk_chain] : ti_active[tk_chain];
  assign ti_wide = 25'(ti_base) + 25'(tk_int);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ti_valid <= 1'b0;
    end else begin
      ti_valid <= tk_valid && !te_done[tk_chain];
    end
  end

  always_ff @(posedge clk_core) begin
    ti_chain <= tk_chain;
    ti_to_wb <= symbol_to_wb[tk_chain];
    ti_sum <= sat24(ti_wide);
    ti_prop <= tk_prop;
  end

  // Step
  logic signed [16:0] step_wide;

  assign step_wide = 17'(ti_sum >>> 8) + 17'(ti_prop);

  // FOLD SLOTS

  // A slot is presented from its computation until its fold sample leaves the
  // output stage, where the own integrator takes its value. A swap seen on the
  // y stream before that moves the pending update from the active bank to the
  // write-back bank, or drops it when it was already aimed at the write-back
  // bank, to keep the per-sample order of fold and swap. A new estimate clears
  // a slot whose symbol ended without a fold sample. It arrives at least three
  // cycles after the previous fold sample has left the output stage.
  logic [1:0][23:0] fi_next;
  logic [1:0][1:0]  fq_dest;
  logic [1:0][23:0] ti_next;
  logic [1:0][1:0]  mu_dest;
  logic [1:0]       fq_write;
  logic [1:0]       mu_write;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      fq_write[c] = fi_valid && fi_chain == c[0] && !angle_stale[c];
      mu_write[c] = ti_valid && ti_chain == c[0] && !te_done[c];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fold_fq_valid <= 2'b00;
      fold_mu_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (fq_write[c]) begin
          fold_fq_valid[c] <= 1'b1;
        end else if (fold_exit[c] || cp_done[c]) begin
          fold_fq_valid[c] <= 1'b0;
        end
        if (mu_write[c]) begin
          fold_mu_valid[c] <= 1'b1;
        end else if (fold_exit[c] || te_done[c]) begin
          fold_mu_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (fq_write[c]) begin
        fold_fq[c] <= sat24(fq_wide);
        fi_next[c] <= fi_sum;
        fq_dest[c] <= fi_to_wb ? DEST_WB : DEST_ACTIVE;
      end else if (swap_event[c]) begin
        fq_dest[c] <= fq_dest[c] == DEST_ACTIVE ? DEST_WB : DEST_NONE;
      end
      if (mu_write[c]) begin
        fold_mu_step[c] <= sat16(26'(step_wide));
        ti_next[c] <= ti_sum;
        mu_dest[c] <= ti_to_wb ? DEST_WB : DEST_ACTIVE;
      end else if (swap_event[c]) begin
        mu_dest[c] <= mu_dest[c] == DEST_ACTIVE ? DEST_WB : DEST_NONE;
      end
    end
  end

  // INTEGRATOR BANKS

  // The fold is applied before a swap in the same cycle, which keeps sample order
  logic [1:0][23:0] fi_folded;
  logic [1:0][23:0] ti_folded;
  logic [1:0][23:0] fi_wb_folded;
  logic [1:0][23:0] ti_wb_folded;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      fi_folded[c] = fi_active[c];
      fi_wb_folded[c] = wb_fi[c];
      ti_folded[c] = ti_active[c];
      ti_wb_folded[c] = wb_ti[c];
      if (fold_exit[c] && fold_fq_valid[c] && fq_dest[c] == DEST_ACTIVE) begin
        fi_folded[c] = fi_next[c];
      end
      if (fold_exit[c] && fold_fq_valid[c] && fq_dest[c] == DEST_WB) begin
        fi_wb_folded[c] = fi_next[c];
      end
      if (fold_exit[c] && fold_mu_valid[c] && mu_dest[c] == DEST_ACTIVE) begin
        ti_folded[c] = ti_next[c];
      end
      if (fold_exit[c] && fold_mu_valid[c] && mu_dest[c] == DEST_WB) begin
        ti_wb_folded[c] = ti_next[c];
      end
    end
  end

  // Active bank, reset to the invalid-bank values
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fi_active <= '0;
      ti_active <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        fi_active[c] <= swap_event[c] ? fi_shadow[c] : fi_folded[c];
        ti_active[c] <= swap_event[c] ? ti_shadow[c] : ti_folded[c];
      end
    end
  end

  // Write-back and shadow banks
  logic [1:0][FREQ_BITS-1:0] load_fi;
  logic [1:0][FREQ_BITS-1:0] load_ti;

  assign load_fi = {load_word[1][CTX_FI_LSB +: FREQ_BITS], load_word[0][CTX_FI_LSB +: FREQ_BITS]};
  assign load_ti = {load_word[1][CTX_TI_LSB +: FREQ_BITS], load_word[0][CTX_TI_LSB +: FREQ_BITS]};

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      wb_fi[c] <= swap_event[c] ? fi_folded[c] : fi_wb_folded[c];
      wb_ti[c] <= swap_event[c] ? ti_folded[c] : ti_wb_folded[c];
      if (load_valid[c]) begin
        fi_shadow[c] <= load_fi[c];
        ti_shadow[c] <= load_ti[c];
      end
    end
  end

  // SATURATION

  function automatic logic [23:0] sat24(input logic signed [24:0] value);
    if (value > 25'sh7FFFFF) begin
      sat24 = 24'h7FFFFF;
    end else if (value < -25'sh800000) begin
      sat24 = 24'h800000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sh7FFF) begin
      sat16 = 16'h7FFF;
    end else if (value < -26'sh8000) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

endmodule
