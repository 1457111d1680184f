// Clock unit with the glitch-free core mux, the clk_cfg divider, test muxes and reset synchronizers.
module bsr_clk (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_fe,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic clk_sel,                       // asynchronous, 1 selects clk_a
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_fe_n,
  output logic clk_core,
  output logic clk_cfg,
  output logic clk_fe_root,
  output logic clk_core_out,
  output logic clk_cfg_out,
  output logic clk_sel_ack,
  output logic cfg_phase,                     // clk_core cycle that ends with a clk_cfg rising edge
  output logic core_por,
  output logic core_off,
  output logic core_rst,
  output logic cfg_por,
  output logic cfg_off,
  output logic cfg_rst,
  output logic axi_open,                      // AXI valids and readies may leave the block
  output logic fe_por,
  output logic fe_off,
  output logic fe_rst
);

  // MUX CONTROL RESET
  logic mux_release_n;
  logic unused_mux_reset;
  logic unused_mux_reset_late;

  bsr_rst_sync u_mux_rst_sync (
    .clk       (clk_b),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (mux_release_n),
    .reset     (unused_mux_reset),
    .reset_late(unused_mux_reset_late)
  );

  // SELECT REQUEST
  logic sel_sync;
  logic a_on;
  logic a_enable;
  logic b_enable;
  logic sel_req;
  logic a_request;
  logic b_request;
  logic ack_q;
  logic idle;
  logic take;
  logic sel_next;

  bsr_sync u_sel_sync (
    .clk(clk_b),
    .d  (clk_sel),
    .q  (sel_sync)
  );

  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_on_sync (
    .clk   (clk_b),
    .arst_n(mux_release_n),
    .d     (a_enable),
    .q     (a_on)
  );

  // The request register moves only when both enables have settled on
  // it, so a reversal of clk_sel waits for the running switch to finish.
  assign idle = sel_req ? (a_on & ~b_enable) : (~a_on & b_enable);
  assign take = idle & (sel_sync != sel_req);
  assign sel_next = take ? sel_sync : sel_req;

  always_ff @(posedge clk_b or negedge mux_release_n) begin
    if (!mux_release_n) begin
      sel_req <= 1'b0;
      a_request <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      sel_req <= sel_next;
      a_request <= sel_next & ~b_enable & ~test_mode;
      if (idle) begin
        ack_q <= sel_req;
      end
    end
  end

  // The clk_b enable register shares the controller's clock, so the request
  // is decoded straight into it.
  assign b_request = ~sel_req & ~a_on & ~test_mode;

  assign clk_sel_ack = ack_q;

  // SOURCE ENABLES
  bsr_sync #(
    .FALLING    (1'b1),
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_enable_sync (
    .clk   (clk_a),
    .arst_n(mux_release_n),
    .d     (a_request),
    .q     (a_enable)
  );

  // The clk_b request is already on clk_b, since a_on has passed its
  // synchronizer, so one falling-edge register holds the clk_b gate's
  // enable steady while clk_b is high. A second stage would only add a
  // clk_b cycle to every switch to clk_b.
  always_ff @(negedge clk_b or negedge mux_release_n) begin
    if (!mux_release_n) begin
      b_enable <= 1'b1;
    end else begin
      b_enable <= b_request;
    end
  end

  // CORE CLOCK ROOT
  logic gated_a;
  logic gated_b;
  logic gated_test;

  bsr_icg u_a_gate (
    .clk        (clk_a),
    .enable     (a_enable),
    .test_enable(1'b0),
    .gclk       (gated_a)
  );

  bsr_icg u_b_gate (
    .clk        (clk_b),
    .enable     (b_enable),
    .test_enable(1'b0),
    .gclk       (gated_b)
  );

  bsr_icg u_test_gate (
    .clk        (scan_clk),
    .enable     (test_mode),
    .test_enable(1'b0),
    .gclk       (gated_test)
  );

  bsr_clk_or3 u_core_or (
    .a(gated_a),
    .b(gated_b),
    .c(gated_test),
    .y(clk_core)
  );

  // CORE RESETS
  logic core_release_n;
  logic unused_core_por_late;
  logic unused_core_release_n;

  bsr_rst_sync u_core_por_sync (
    .clk       (clk_core),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (core_release_n),
    .reset     (core_por),
    .reset_late(unused_core_por_late)
  );

  bsr_rst_sync #(
    .LATE(1'b1)
  ) u_core_rst_sync (
    .clk       (clk_core),
    .enable    (1'b1),
    .arst_n    (rst_n & rst_core_n),
    .release_n (unused_core_release_n),
    .reset     (core_off),
    .reset_late(core_rst)
  );

  // CFG CLOCK DIVIDER
  logic div_qn;
  logic phase_q;

  // Kit cell so the generated clock source keeps its name. SETN holds QN
  // low in reset, and the first clk_core edge after release raises clk_cfg.
  DFFASRHQNx1_ASAP7_75t_SL u_div_q (
    .CLK   (clk_core),
    .D     (div_qn),
    .RESETN(1'b1),
    .SETN  (core_release_n),
    .QN    (div_qn)
  );

  // Copy of the divider phase for logic, to keep data loads off the clock net
  always_ff @(posedge clk_core or negedge core_release_n) begin
    if (!core_release_n) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign cfg_phase = phase_q;

  bsr_clk_mux2 u_cfg_clk_mux (
    .clk0   (div_qn),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_cfg)
  );

  // CFG RESETS
  // These run on clk_core, so they still assert while rst_n holds the
  // divider. Their plain stages step only in cfg_phase, so the resets change
  // on clk_cfg edges.
  logic unused_cfg_por_late;
  logic unused_cfg_por_release_n;
  logic unused_cfg_release_n;

  bsr_rst_sync u_cfg_por_sync (
    .clk       (clk_core),
    .enable    (phase_q),
    .arst_n    (rst_n),
    .release_n (unused_cfg_por_release_n),
    .reset     (cfg_por),
    .reset_late(unused_cfg_por_late)
  );

  bsr_rst_sync #(
    .LATE(1'b1)
  ) u_cfg_rst_sync (
    .clk       (clk_core),
    .enable    (phase_q),
    .arst_n    (rst_n & rst_cfg_n),
    .release_n (unused_cfg_release_n),
    .reset     (cfg_off),
    .reset_late(cfg_rst)
  );

  // AXI PORT GATE
  // rst_n stops clk_cfg, so cfg_por reaches the AXI valid and ready registers only at the
  // first clk_cfg edge after the release. This flop closes their outputs as soon as rst_n
  // falls, with no clock, and follows cfg_por on clk_cfg, so it opens at the edge at which
  // those registers leave reset.
  always_ff @(posedge clk_cfg or negedge core_release_n) begin
    if (!core_release_n) begin
      axi_open <= 1'b0;
    end else begin
      axi_open <= ~cfg_por;
    end
  end

  // FRONT-END CLOCK ROOT
  bsr_clk_mux2 u_fe_clk_mux (
    .clk0   (clk_fe),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_fe_root)
  );

  // FRONT-END RESETS
  logic unused_fe_por_late;
  logic unused_fe_por_release_n;
  logic unused_fe_release_n;

  bsr_rst_sync u_fe_por_sync (
    .clk       (clk_fe_root),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (unused_fe_por_release_n),
    .reset     (fe_por),
    .reset_late(unused_fe_por_late)
  );

  bsr_rst_sync #(
    .LATE(1'b1)
  ) u_fe_rst_sync (
    .clk       (clk_fe_root),
    .enable    (1'b1),
    .arst_n    (rst_n & rst_fe_n),
    .release_n (unused_fe_release_n),
    .reset     (fe_off),
    .reset_late(fe_rst)
  );

  // FORWARDED CLOCKS
  bsr_clk_buf u_core_out_buf (
    .a(clk_core),
    .y(clk_core_out)
  );

  bsr_clk_buf u_cfg_out_buf (
    .a(clk_cfg),
    .y(clk_cfg_out)
  );

endmodule
