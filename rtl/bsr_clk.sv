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
  logic mux_reset;
  logic mux_reset_late;
  logic [3:0] mux_clear_q;                    // active low, one stage per clk_b cycle
  logic mux_clear_n;
  logic mux_ready;

  bsr_rst_sync #(
    .LATE(1'b1)
  ) u_mux_rst_sync (
    .clk       (clk_b),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (mux_release_n),
    .reset     (mux_reset),
    .reset_late(mux_reset_late)
  );

  // rst_n first hands clk_core to clk_b through the request path below. The
  // clear that sets the controller to clk_b comes seven clk_b edges after
  // rst_n falls, by which time a running clk_a has given up the mux, so it
  // changes no gate enable unless clk_a has stopped while selected.
  always_ff @(posedge clk_b) begin
    mux_clear_q <= {mux_clear_q[2:0], ~mux_reset_late};
  end

  assign mux_clear_n = mux_clear_q[3];

  // Requests and clk_sel_ack wait until every stage above has let go, so no
  // handover starts before the clear or in its release.
  assign mux_ready = mux_release_n & ~mux_reset & ~mux_reset_late & (&mux_clear_q);

  // SELECT REQUEST
  // Each source's controller samples the request on its own clock. rst_n and
  // test_mode request clk_b, and mux_ready holds that request for at least
  // eight clk_b cycles, so clk_a sees even a short rst_n pulse.
  logic select_request;
  logic a_select;
  logic b_select;

  assign select_request = clk_sel & mux_ready & ~test_mode;

  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_select_sync (
    .clk   (clk_a),
    .arst_n(mux_clear_n),
    .d     (select_request),
    .q     (a_select)
  );

  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_b_select_sync (
    .clk   (clk_b),
    .arst_n(mux_clear_n),
    .d     (select_request),
    .q     (b_select)
  );

  // HANDOVER
  // a_grant passes the mux from the clk_b controller to the clk_a one, and
  // a_done passes it back. A handover once started always completes, so a
  // request that changes in the meantime is taken afterwards by the source
  // that then holds the mux. a_grant is set only after a_done of the last
  // handover has returned to 0 and clk_sel_ack has fallen, so clk_sel_ack
  // reports every finished switch.
  logic a_grant;
  logic a_granted;
  logic a_done;
  logic a_released;
  logic a_enable;
  logic b_enable;
  logic grant_next;
  logic a_on;
  logic ack_q;

  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_grant_sync (
    .clk   (clk_a),
    .arst_n(mux_clear_n),
    .d     (a_grant),
    .q     (a_granted)
  );

  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_done_sync (
    .clk   (clk_b),
    .arst_n(mux_clear_n),
    .d     (a_done),
    .q     (a_released)
  );

  // CLK_A CONTROLLER
  // The falling-edge registers hold the gate enable steady while clk_a is
  // high. clk_a takes the mux when granted, whatever its request, and gives
  // it back at the first edge at which the request is 0.
  always_ff @(negedge clk_a or negedge mux_clear_n) begin
    if (!mux_clear_n) begin
      a_enable <= 1'b0;
      a_done <= 1'b0;
    end else begin
      a_enable <= a_granted & ~a_done & (a_select | ~a_enable);
      a_done <= a_granted & (a_done | (a_enable & ~a_select));
    end
  end

  // CLK_B CONTROLLER
  assign grant_next = a_grant ? ~a_released : (b_select & ~a_released & ~ack_q);

  always_ff @(negedge clk_b or negedge mux_clear_n) begin
    if (!mux_clear_n) begin
      a_grant <= 1'b0;
      b_enable <= 1'b1;
    end else begin
      a_grant <= grant_next;
      b_enable <= ~grant_next & ~test_mode;
    end
  end

  // SELECTION REPORT
  // clk_sel_ack rises once the clk_a gate is seen open and falls once clk_a's
  // controller has finished the handover back, after which clk_a may stop.
  // It holds while granted, because a_on may fall an edge before a_released
  // rises, and a grant that clk_a gives back at once raises it through
  // a_released.
  bsr_sync #(
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_a_on_sync (
    .clk   (clk_b),
    .arst_n(mux_clear_n),
    .d     (a_enable),
    .q     (a_on)
  );

  always_ff @(posedge clk_b or negedge mux_release_n) begin
    if (!mux_release_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= mux_ready & ((a_grant & (ack_q | a_on)) | a_released);
    end
  end

  assign clk_sel_ack = ack_q;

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
  logic div_d;
  logic div_hold_q;
  logic div_hold;
  logic phase_q;

  // The divider is held from the first clk_core edge after rst_n falls, so
  // a clk_cfg phase is never cut, and let go with the release of the core
  // synchronizer, so the first clk_core edge after that raises clk_cfg.
  always_ff @(posedge clk_core) begin
    div_hold_q <= ~core_release_n;
  end

  assign div_hold = div_hold_q & ~core_release_n;
  assign div_d = div_qn | div_hold;

  // Kit cell so the generated clock source keeps its name
  DFFASRHQNx1_ASAP7_75t_SL u_div_q (
    .CLK   (clk_core),
    .D     (div_d),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (div_qn)
  );

  // Copy of the divider phase for logic, to keep data loads off the clock net
  always_ff @(posedge clk_core) begin
    phase_q <= ~phase_q | div_hold;
  end

  assign cfg_phase = phase_q;

  bsr_clk_mux2 u_cfg_clk_mux (
    .clk0   (div_qn),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_cfg)
  );

  // CFG RESETS
  // These run on clk_core, so they still assert while div_hold holds the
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
