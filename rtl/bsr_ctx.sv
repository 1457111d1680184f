// Context engine with its five stores, the channel-estimator ports and the register-bus window.
module bsr_ctx
  import bsr_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_por,
  input  logic                          core_rst,
  input  logic                          core_off,

  input  logic                          run,
  input  logic [1:0]                    chain_en,
  input  logic [8:0]                    sched_len,
  input  logic                          sched_set_toggle,
  input  logic [7:0]                    sched_set_index,
  output logic [7:0]                    sched_ptr,
  output logic                          sched_set_pending,
  output logic [15:0]                   refused_count,
  output logic                          refused_event,
  input  logic                          refused_clear,

  input  logic                          win_req,
  input  logic [14:2]                   win_addr,
  input  logic                          win_write,
  input  logic [31:0]                   win_wdata,
  input  logic [3:0]                    win_wstrb,
  output logic                          win_ack,
  output logic [31:0]                   win_rdata,
  output logic                          win_err,

  input  logic                          tag_event,
  input  logic                          tag_swap,
  input  logic                          tag_refused,
  output logic                          shadow_ready,
  output logic                          shadow_same,

  input  logic                          o_valid,
  input  logic                          o_chain,
  input  logic                          o_tag,
  input  logic                          o_swap,
  input  logic                          o_fold,
  input  logic [1:0]                    old_deltas,

  output logic [1:0]                    load_valid,
  output logic [1:0][CTX_BITS-1:0]      load_word,

  input  logic [1:0][GAIN_BITS-1:0]     wb_g,
  input  logic [1:0][PHASE_BITS-1:0]    wb_p,
  input  logic [1:0][FREQ_BITS-1:0]     wb_fq,
  input  logic [1:0][FREQ_BITS-1:0]     wb_fi,
  input  logic [1:0][MU_BITS-1:0]       wb_mu,
  input  logic [1:0][FREQ_BITS-1:0]     wb_ti,

  output logic                          ce_prior_valid,
  input  logic                          ce_prior_ready,
  output logic [127:0]                  ce_prior_data,
  output logic                          ce_prior_chain,
  output logic [5:0]                    ce_prior_state,
  output logic [1:0]                    ce_prior_index,

  input  logic                          ce_upd_valid,
  output logic                          ce_upd_ready,
  input  logic [127:0]                  ce_upd_data,
  input  logic                          ce_upd_chain,
  input  logic [5:0]                    ce_upd_state,
  input  logic [1:0]                    ce_upd_index
);

  // STORE CAPTURE REGISTERS
  // Every macro output is registered before any logic. The registers load every cycle
  // and hold the word read two cycles earlier.
  logic [63:0]               sched_out;
  logic [1:0][CTX_BITS-1:0]  ctx_out;
  logic [1:0][127:0]         prof_out;
  logic [63:0]               sched_capture;
  logic [1:0][CTX_BITS-1:0]  ctx_capture;
  logic [1:0][127:0]         prof_capture;

  always_ff @(posedge clk_core) begin
    sched_capture <= sched_out;
    ctx_capture <= ctx_out;
    prof_capture <= prof_out;
  end

  assign load_word = ctx_capture;

  // ENGINE
  logic       eng_sched_read;
  logic       eng_ctx_read;
  logic [5:0] eng_read_state;
  logic [1:0] eng_ctx_write;
  logic [5:0] eng_write_state;
  logic       prior_start;
  logic [5:0] prior_state;

  bsr_ctx_engine u_engine (
    .clk_core          (clk_core),
    .core_por          (core_por),
    .core_rst          (core_rst),
    .run               (run),
    .chain_en          (chain_en),
    .sched_len         (sched_len),
    .sched_set_toggle     (sched_set_toggle),
    .sched_set_index   (sched_set_index),
    .sched_ptr         (sched_ptr),
    .sched_set_pending (sched_set_pending),
    .refused_count      (refused_count),
    .refused_event      (refused_event),
    .refused_clear      (refused_clear),
    .tag_event         (tag_event),
    .tag_swap          (tag_swap),
    .tag_refused       (tag_refused),
    .shadow_ready      (shadow_ready),
    .shadow_same       (shadow_same),
    .o_valid           (o_valid),
    .o_chain           (o_chain),
    .o_tag             (o_tag),
    .o_swap            (o_swap),
    .o_fold            (o_fold),
    .old_deltas        (old_deltas),
    .sched_read        (eng_sched_read),
    .sched_entry       (sched_capture),
    .ctx_read          (eng_ctx_read),
    .ctx_read_state    (eng_read_state),
    .ctx_write         (eng_ctx_write),
    .ctx_write_state   (eng_write_state),
    .load_valid        (load_valid),
    .prior_start       (prior_start),
    .prior_state       (prior_state)
  );

  // ESTIMATOR PORTS
  logic [1:0]       port_prof_enable;
  logic [1:0]       port_prof_write;
  logic [1:0][7:0]  port_prof_row;
  logic [127:0]     port_prof_data;

  bsr_ctx_ports u_ports (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .core_off       (core_off),
    .prior_start    (prior_start),
    .prior_state    (prior_state),
    .ce_prior_valid (ce_prior_valid),
    .ce_prior_ready (ce_prior_ready),
    .ce_prior_data  (ce_prior_data),
    .ce_prior_chain (ce_prior_chain),
    .ce_prior_state (ce_prior_state),
    .ce_prior_index (ce_prior_index),
    .ce_upd_valid   (ce_upd_valid),
    .ce_upd_ready   (ce_upd_ready),
    .ce_upd_data    (ce_upd_data),
    .ce_upd_chain   (ce_upd_chain),
    .ce_upd_state   (ce_upd_state),
    .ce_upd_index   (ce_upd_index),
    .prof_enable    (port_prof_enable),
    .prof_write     (port_prof_write),
    .prof_row       (port_prof_row),
    .prof_data      (port_prof_data),
    .prof_capture   (prof_capture)
  );

  // WINDOW
  logic [1:0]                ctx_engine_use;
  logic                      win_sched_enable;
  logic                      win_sched_write;
  logic [7:0]                win_sched_entry;
  logic [63:0]               win_sched_data;
  logic [1:0]                win_ctx_enable;
  logic                      win_ctx_write;
  logic [5:0]                win_ctx_state;
  logic [1:0][CTX_BITS-1:0]  win_ctx_data;
  logic [1:0]                win_prof_enable;
  logic                      win_prof_write;
  logic [7:0]                win_prof_row;
  logic [1:0][127:0]         win_prof_data;

  assign ctx_engine_use = eng_ctx_write | {2{eng_ctx_read}};

  bsr_ctx_win u_win (
    .clk_core        (clk_core),
    .core_por        (core_por),
    .core_rst        (core_rst),
    .core_off        (core_off),
    .win_req  (win_req),
    .win_addr        (win_addr),
    .win_write       (win_write),
    .win_wdata       (win_wdata),
    .win_wstrb       (win_wstrb),
    .win_ack  (win_ack),
    .win_rdata       (win_rdata),
    .win_err         (win_err),
    .sched_busy      (eng_sched_read),
    .ctx_busy        (ctx_engine_use),
    .ctx_busy_write  (eng_ctx_write),
    .prof_busy       (port_prof_enable),
    .prof_busy_write (port_prof_write),
    .sched_capture   (sched_capture),
    .ctx_capture     (ctx_capture),
    .prof_capture    (prof_capture),
    .sched_enable    (win_sched_enable),
    .sched_write     (win_sched_write),
    .sched_entry     (win_sched_entry),
    .sched_data      (win_sched_data),
    .ctx_enable      (win_ctx_enable),
    .ctx_write       (win_ctx_write),
    .ctx_state       (win_ctx_state),
    .ctx_data        (win_ctx_data),
    .prof_enable     (win_prof_enable),
    .prof_write      (win_prof_write),
    .prof_row        (win_prof_row),
    .prof_data       (win_prof_data)
  );

  // SCHEDULE STORE
  // Engine reads outrank the window.
  logic       sched_enable;
  logic       sched_write;
  logic [7:0] sched_addr;

  assign sched_enable = eng_sched_read | win_sched_enable;
  assign sched_write = ~eng_sched_read & win_sched_enable & win_sched_write;
  assign sched_addr = eng_sched_read ? sched_ptr : win_sched_entry;

  bsr_mem_sp64 u_sched_mem (
    .clk   (clk_core),
    .ce    (sched_enable),
    .we    (sched_write),
    .addr  (sched_addr),
    .wdata (win_sched_data),
    .rdata (sched_out)
  );

  // CONTEXT STORES
  // Write-backs and loads outrank the window. A write-back carries zeros in the reserved half.
  logic [1:0]                ctx_enable;
  logic [1:0]                ctx_write;
  logic [1:0][5:0]           ctx_addr;
  logic [1:0][CTX_BITS-1:0]  ctx_data;
  logic [1:0][127:0]         wb_word;

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    assign wb_word[c] = {wb_ti[c], wb_mu[c], wb_fi[c], wb_fq[c], wb_p[c], wb_g[c]};
    assign ctx_enable[c] = ctx_engine_use[c] | win_ctx_enable[c];
    assign ctx_write[c] = eng_ctx_write[c] | (~ctx_engine_use[c] & win_ctx_enable[c] & win_ctx_write);

    always_comb begin
      if (eng_ctx_write[c]) begin
        ctx_addr[c] = eng_write_state;
        ctx_data[c] = {128'd0, wb_word[c]};
      end else if (eng_ctx_read) begin
        ctx_addr[c] = eng_read_state;
        ctx_data[c] = win_ctx_data[c];
      end else begin
        ctx_addr[c] = win_ctx_state;
        ctx_data[c] = win_ctx_data[c];
      end
    end

    bsr_mem_ctx u_ctx_mem (
      .clk   (clk_core),
      .ce    (ctx_enable[c]),
      .we    (ctx_write[c]),
      .addr  (ctx_addr[c]),
      .wdata (ctx_data[c]),
      .rdata (ctx_out[c])
    );
  end

  // DELAY-PROFILE STORES
  // Update writes and prior reads outrank the window.
  logic [1:0]        prof_enable;
  logic [1:0]        prof_write;
  logic [1:0][7:0]   prof_addr;
  logic [1:0][127:0] prof_data;

  for (genvar c = 0; c < 2; c++) begin : g_prof
    assign prof_enable[c] = port_prof_enable[c] | win_prof_enable[c];
    assign prof_write[c] = port_prof_enable[c] ? port_prof_write[c] : win_prof_write;
    assign prof_addr[c] = port_prof_enable[c] ? port_prof_row[c] : win_prof_row;
    assign prof_data[c] = port_prof_write[c] ? port_prof_data : win_prof_data[c];

    bsr_mem_prof u_prof_mem (
      .clk   (clk_core),
      .ce    (prof_enable[c]),
      .we    (prof_write[c]),
      .addr  (prof_addr[c]),
      .wdata (prof_data[c]),
      .rdata (prof_out[c])
    );
  end

endmodule
