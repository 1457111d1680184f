// Beam-switch receiver front end for both polarizations of the antenna module.
module bsr
  import bsr_pkg::*;
#(
  parameter int INTERP_TAPS = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_sel,
  output logic         clk_sel_ack,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_fe_n,
  input  logic         clk_fe,

  // FRONT END
  input  logic         fe0_valid,
  input  logic [95:0]  fe0_data,
  input  logic         fe1_valid,
  input  logic [95:0]  fe1_data,

  // FFT
  output logic         fft_valid,
  output logic         fft_chain,
  output logic         fft_sym_start,
  output logic [35:0]  fft_data,
  output logic         clk_core_out,

  // CHANNEL ESTIMATOR
  output logic         ce_prior_valid,
  input  logic         ce_prior_ready,
  output logic [127:0] ce_prior_data,
  output logic         ce_prior_chain,
  output logic [5:0]   ce_prior_state,
  output logic [1:0]   ce_prior_index,
  input  logic         ce_upd_valid,
  output logic         ce_upd_ready,
  input  logic [127:0] ce_upd_data,
  input  logic         ce_upd_chain,
  input  logic [5:0]   ce_upd_state,
  input  logic [1:0]   ce_upd_index,

  // SLOT TIMER
  input  logic         sym_strobe,

  // REGISTER BUS
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         clk_cfg_out,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // SCAN PORTS
  // Chains are stitched after synthesis, so the RTL leaves them open. Register addresses
  // are word aligned and their two low bits are ignored.
  logic [12:0] unused_inputs;

  assign unused_inputs = {scan_en, scan_in, axi_awaddr[1:0], axi_araddr[1:0]};
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_cfg;
  logic clk_fe_root;
  logic cfg_phase;
  logic core_por;
  logic core_off;
  logic core_rst;
  logic cfg_por;
  logic cfg_off;
  logic cfg_rst;
  logic axi_open;
  logic fe_por;
  logic fe_off;
  logic fe_rst;

  bsr_clk u_clk (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_fe       (clk_fe),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .clk_sel      (clk_sel),
    .rst_n        (rst_n),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_fe_n     (rst_fe_n),
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_fe_root  (clk_fe_root),
    .clk_core_out (clk_core_out),
    .clk_cfg_out  (clk_cfg_out),
    .clk_sel_ack  (clk_sel_ack),
    .cfg_phase    (cfg_phase),
    .core_por     (core_por),
    .core_off     (core_off),
    .core_rst     (core_rst),
    .cfg_por      (cfg_por),
    .cfg_off      (cfg_off),
    .cfg_rst      (cfg_rst),
    .axi_open     (axi_open),
    .fe_por       (fe_por),
    .fe_off       (fe_off),
    .fe_rst       (fe_rst)
  );

  // CONFIGURATION FIELDS
  logic        run;
  logic        agc_en;
  logic        freq_en;
  logic        time_en;
  logic [1:0]  chain_en;
  logic [8:0]  sched_len;
  logic [1:0]  log2n_code;
  logic [9:0]  cp_len;
  logic [15:0] agc_target;
  logic [3:0]  agc_shift;
  logic [4:0]  freq_kp;
  logic [4:0]  freq_ki;
  logic [4:0]  time_kp;
  logic [4:0]  time_ki;
  logic [14:0] cp_thresh;

  // INGRESS
  logic [1:0]                          rd_en;
  logic [1:0]                          rd_avail;
  logic [1:0][4*SAMPLE_BITS-1:0]       rd_data;
  logic [1:0][15:0]                    ovf_count;
  logic [1:0]                          ovf_clear;
  logic [1:0]                          flush_busy;
  logic [1:0]                          fe_hold;
  logic [1:0]                          fe_running;
  logic [1:0]                          fe_writing;
  logic [1:0][6:0]                     fe_write_next;
  logic [1:0][7:0]                     rd_next;
  logic [1:0]                          rd_steady;
  logic [1:0]                          chain_on;     // enabled and aligned to the other chain

  bsr_ingress #(.CHAIN(0)) u_ingress0 (
    .clk_fe          (clk_fe_root),
    .fe_por          (fe_por),
    .fe_off          (fe_off),
    .fe_rst          (fe_rst),
    .fe_valid        (fe0_valid),
    .fe_data         (fe0_data),
    .chain_en        (chain_en),
    .fe_hold         (fe_hold[0]),
    .fe_running      (fe_running[0]),
    .fe_writing      (fe_writing[0]),
    .fe_write_next   (fe_write_next[0]),
    .peer_hold       (fe_hold[1]),
    .peer_running    (fe_running[1]),
    .peer_writing    (fe_writing[1]),
    .peer_write_next (fe_write_next[1]),
    .clk_core        (clk_core),
    .core_por        (core_por),
    .core_off        (core_off),
    .core_rst        (core_rst),
    .rd_en           (rd_en[0]),
    .rd_avail        (rd_avail[0]),
    .rd_data         (rd_data[0]),
    .ovf_count       (ovf_count[0]),
    .ovf_clear       (ovf_clear[0]),
    .flush_busy      (flush_busy[0]),
    .rd_next         (rd_next[0]),
    .rd_steady       (rd_steady[0]),
    .peer_rd_next    (rd_next[1]),
    .peer_steady     (rd_steady[1]),
    .chain_on        (chain_on[0])
  );

  bsr_ingress #(.CHAIN(1)) u_ingress1 (
    .clk_fe          (clk_fe_root),
    .fe_por          (fe_por),
    .fe_off          (fe_off),
    .fe_rst          (fe_rst),
    .fe_valid        (fe1_valid),
    .fe_data         (fe1_data),
    .chain_en        (chain_en),
    .fe_hold         (fe_hold[1]),
    .fe_running      (fe_running[1]),
    .fe_writing      (fe_writing[1]),
    .fe_write_next   (fe_write_next[1]),
    .peer_hold       (fe_hold[0]),
    .peer_running    (fe_running[0]),
    .peer_writing    (fe_writing[0]),
    .peer_write_next (fe_write_next[0]),
    .clk_core        (clk_core),
    .core_por        (core_por),
    .core_off        (core_off),
    .core_rst        (core_rst),
    .rd_en           (rd_en[1]),
    .rd_avail        (rd_avail[1]),
    .rd_data         (rd_data[1]),
    .ovf_count       (ovf_count[1]),
    .ovf_clear       (ovf_clear[1]),
    .flush_busy      (flush_busy[1]),
    .rd_next         (rd_next[1]),
    .rd_steady       (rd_steady[1]),
    .peer_rd_next    (rd_next[0]),
    .peer_steady     (rd_steady[0]),
    .chain_on        (chain_on[1])
  );

  // ISSUE
  logic                      shadow_ready;
  logic                      shadow_same;
  logic                      tag_event;
  logic                      tag_swap;
  logic                      tag_refused;
  logic                      e_valid;
  logic                      e_chain;
  logic                      e_tag;
  logic                      e_swap;
  logic [1:0]                e_swap_chain;
  logic [1:0]                e_update;
  logic                      e_fold;
  logic                      s_valid;
  logic                      s_chain;
  logic                      s_tag;
  logic                      s_swap;
  logic                      s_fold;
  logic [2*SAMPLE_BITS-1:0]  s_data;

  bsr_issue u_issue (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .core_off     (core_off),
    .chain_en     (chain_on),
    .rd_avail     (rd_avail),
    .rd_en        (rd_en),
    .rd_data      (rd_data),
    .sym_strobe   (sym_strobe),
    .shadow_ready (shadow_ready),
    .shadow_same  (shadow_same),
    .tag_event    (tag_event),
    .tag_swap     (tag_swap),
    .tag_refused  (tag_refused),
    .e_valid      (e_valid),
    .e_chain      (e_chain),
    .e_tag        (e_tag),
    .e_swap       (e_swap),
    .e_fold       (e_fold),
    .e_swap_chain (e_swap_chain),
    .e_update     (e_update),
    .s_valid      (s_valid),
    .s_chain      (s_chain),
    .s_tag        (s_tag),
    .s_swap       (s_swap),
    .s_fold       (s_fold),
    .s_data       (s_data)
  );

  // ROTATOR
  logic [1:0]                   load_valid;
  logic [1:0][CTX_BITS-1:0]     load_word;
  logic [1:0]                   fold_fq_valid;
  logic [1:0][FREQ_BITS-1:0]    fold_fq;
  logic                         agc_valid;
  logic                         agc_chain;
  logic [DELTA_BITS-1:0]        agc_delta;
  logic                         y_valid;
  logic                         y_chain;
  logic                         y_tag;
  logic                         y_swap;
  logic                         y_fold;
  logic [2*ROT_BITS-1:0]        y_data;
  logic [1:0][GAIN_BITS-1:0]    wb_g;
  logic [1:0][PHASE_BITS-1:0]   wb_p;
  logic [1:0][FREQ_BITS-1:0]    wb_fq;
  logic [1:0]                   old_deltas;

  bsr_rotator u_rotator (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .e_valid       (e_valid),
    .e_chain       (e_chain),
    .e_tag         (e_tag),
    .e_swap        (e_swap),
    .e_fold        (e_fold),
    .e_swap_chain  (e_swap_chain),
    .e_update      (e_update),
    .s_valid       (s_valid),
    .s_chain       (s_chain),
    .s_tag         (s_tag),
    .s_swap        (s_swap),
    .s_fold        (s_fold),
    .s_data        (s_data),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .fold_fq_valid (fold_fq_valid),
    .fold_fq       (fold_fq),
    .agc_valid     (agc_valid),
    .agc_chain     (agc_chain),
    .agc_delta     (agc_delta),
    .y_valid       (y_valid),
    .y_chain       (y_chain),
    .y_tag         (y_tag),
    .y_swap        (y_swap),
    .y_fold        (y_fold),
    .y_data        (y_data),
    .wb_g          (wb_g),
    .wb_p          (wb_p),
    .wb_fq         (wb_fq),
    .old_deltas    (old_deltas)
  );

  // INTERPOLATOR
  logic [1:0]                 fold_mu_valid;
  logic [1:0][MU_BITS-1:0]    fold_mu_step;
  logic                       z_valid;
  logic                       z_chain;
  logic                       z_tag;
  logic                       z_swap;
  logic                       z_fold;
  logic [2*INTERP_BITS-1:0]   z_data;
  logic [1:0][MU_BITS-1:0]    wb_mu;
  logic [1:0]                 mu_sat;

  bsr_interp #(.INTERP_TAPS(INTERP_TAPS)) u_interp (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .y_valid       (y_valid),
    .y_chain       (y_chain),
    .y_tag         (y_tag),
    .y_swap        (y_swap),
    .y_fold        (y_fold),
    .y_data        (y_data),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .fold_mu_valid (fold_mu_valid),
    .fold_mu_step  (fold_mu_step),
    .z_valid       (z_valid),
    .z_chain       (z_chain),
    .z_tag         (z_tag),
    .z_swap        (z_swap),
    .z_fold        (z_fold),
    .z_data        (z_data),
    .wb_mu         (wb_mu),
    .mu_sat        (mu_sat)
  );

  // OUTPUT STAGE
  logic                   o_valid;
  logic                   o_chain;
  logic                   o_tag;
  logic                   o_swap;
  logic                   o_fold;
  logic [2*FFT_BITS-1:0]  o_data;

  bsr_out u_out (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .core_off      (core_off),
    .z_valid       (z_valid),
    .z_chain       (z_chain),
    .z_tag         (z_tag),
    .z_swap        (z_swap),
    .z_fold        (z_fold),
    .z_data        (z_data),
    .fft_valid     (fft_valid),
    .fft_chain     (fft_chain),
    .fft_sym_start (fft_sym_start),
    .fft_data      (fft_data),
    .o_valid       (o_valid),
    .o_chain       (o_chain),
    .o_tag         (o_tag),
    .o_swap        (o_swap),
    .o_fold        (o_fold),
    .o_data        (o_data)
  );

  // ESTIMATORS
  logic                pwr_valid;
  logic                pwr_chain;
  logic [15:0]         pwr;
  logic [1:0]          cp_done;
  logic [1:0][15:0]    cp_r;
  logic [1:0][15:0]    cp_q;
  logic [1:0]          cp_has;
  logic [1:0]          te_done;
  logic [1:0][31:0]    te;
  logic [1:0]          te_has;

  bsr_est u_est (
    .clk_core   (clk_core),
    .core_rst   (core_rst),
    .chain_en   (chain_on),
    .y_valid    (y_valid),
    .y_chain    (y_chain),
    .y_tag      (y_tag),
    .y_data     (y_data),
    .o_valid    (o_valid),
    .o_chain    (o_chain),
    .o_tag      (o_tag),
    .o_data     (o_data),
    .log2n_code (log2n_code),
    .cp_len     (cp_len),
    .cp_thresh  (cp_thresh),
    .pwr_valid  (pwr_valid),
    .pwr_chain  (pwr_chain),
    .pwr        (pwr),
    .cp_done    (cp_done),
    .cp_r       (cp_r),
    .cp_q       (cp_q),
    .cp_has     (cp_has),
    .te_done    (te_done),
    .te         (te),
    .te_has     (te_has)
  );

  // LOOPS
  logic [1:0][FREQ_BITS-1:0] wb_fi;
  logic [1:0][FREQ_BITS-1:0] wb_ti;

  bsr_loop u_loop (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .pwr_valid     (pwr_valid),
    .pwr_chain     (pwr_chain),
    .pwr           (pwr),
    .cp_done       (cp_done),
    .cp_r          (cp_r),
    .cp_q          (cp_q),
    .cp_has        (cp_has),
    .te_done       (te_done),
    .te            (te),
    .te_has        (te_has),
    .y_valid       (y_valid),
    .y_chain       (y_chain),
    .y_tag         (y_tag),
    .y_swap        (y_swap),
    .o_valid       (o_valid),
    .o_chain       (o_chain),
    .o_fold        (o_fold),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .agc_en        (agc_en),
    .agc_target    (agc_target),
    .agc_shift     (agc_shift),
    .freq_en       (freq_en),
    .freq_kp       (freq_kp),
    .freq_ki       (freq_ki),
    .time_en       (time_en),
    .time_kp       (time_kp),
    .time_ki       (time_ki),
    .log2n_code    (log2n_code),
    .agc_valid     (agc_valid),
    .agc_chain     (agc_chain),
    .agc_delta     (agc_delta),
    .fold_fq_valid (fold_fq_valid),
    .fold_fq       (fold_fq),
    .fold_mu_valid (fold_mu_valid),
    .fold_mu_step  (fold_mu_step),
    .wb_fi         (wb_fi),
    .wb_ti         (wb_ti)
  );

  // CONTEXT ENGINE
  logic         sched_set_toggle;
  logic [7:0]   sched_set_index;
  logic [7:0]   sched_ptr;
  logic         sched_set_pending;
  logic [15:0]  refused_count;
  logic         refused_event;
  logic         refused_clear;
  logic         win_req;
  logic [14:2]  win_addr;
  logic         win_write;
  logic [31:0]  win_wdata;
  logic [3:0]   win_wstrb;
  logic         win_ack;
  logic [31:0]  win_rdata;
  logic         win_err;

  bsr_ctx u_ctx (
    .clk_core          (clk_core),
    .core_por          (core_por),
    .core_rst          (core_rst),
    .core_off          (core_off),
    .run               (run),
    .chain_en          (chain_on),
    .sched_len         (sched_len),
    .sched_set_toggle  (sched_set_toggle),
    .sched_set_index   (sched_set_index),
    .sched_ptr         (sched_ptr),
    .sched_set_pending (sched_set_pending),
    .refused_count     (refused_count),
    .refused_event     (refused_event),
    .refused_clear     (refused_clear),
    .win_req           (win_req),
    .win_addr          (win_addr),
    .win_write         (win_write),
    .win_wdata         (win_wdata),
    .win_wstrb         (win_wstrb),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .win_err           (win_err),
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
    .load_valid        (load_valid),
    .load_word         (load_word),
    .wb_g              (wb_g),
    .wb_p              (wb_p),
    .wb_fq             (wb_fq),
    .wb_fi             (wb_fi),
    .wb_mu             (wb_mu),
    .wb_ti             (wb_ti),
    .ce_prior_valid    (ce_prior_valid),
    .ce_prior_ready    (ce_prior_ready),
    .ce_prior_data     (ce_prior_data),
    .ce_prior_chain    (ce_prior_chain),
    .ce_prior_state    (ce_prior_state),
    .ce_prior_index    (ce_prior_index),
    .ce_upd_valid      (ce_upd_valid),
    .ce_upd_ready      (ce_upd_ready),
    .ce_upd_data       (ce_upd_data),
    .ce_upd_chain      (ce_upd_chain),
    .ce_upd_state      (ce_upd_state),
    .ce_upd_index      (ce_upd_index)
  );

  // CONFIGURATION
  bsr_cfg u_cfg (
    .clk_cfg           (clk_cfg),
    .cfg_por           (cfg_por),
    .cfg_off           (cfg_off),
    .cfg_rst           (cfg_rst),
    .axi_open          (axi_open),
    .clk_core          (clk_core),
    .cfg_phase         (cfg_phase),
    .core_off          (core_off),
    .core_rst          (core_rst),
    .fe_rst            (fe_rst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr[15:2]),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr[15:2]),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .run               (run),
    .agc_en            (agc_en),
    .freq_en           (freq_en),
    .time_en           (time_en),
    .chain_en          (chain_en),
    .sched_len         (sched_len),
    .log2n_code        (log2n_code),
    .cp_len            (cp_len),
    .agc_target        (agc_target),
    .agc_shift         (agc_shift),
    .freq_kp           (freq_kp),
    .freq_ki           (freq_ki),
    .time_kp           (time_kp),
    .time_ki           (time_ki),
    .cp_thresh         (cp_thresh),
    .sched_set_toggle  (sched_set_toggle),
    .sched_set_index   (sched_set_index),
    .sched_set_pending (sched_set_pending),
    .sched_ptr         (sched_ptr),
    .refused_event     (refused_event),
    .refused_count     (refused_count),
    .mu_sat            (mu_sat),
    .flush_busy        (flush_busy),
    .ovf_count         (ovf_count),
    .ovf_clear         (ovf_clear),
    .refused_clear     (refused_clear),
    .win_req           (win_req),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_wstrb         (win_wstrb),
    .win_write         (win_write),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .win_err           (win_err)
  );

endmodule
