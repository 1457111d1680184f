// AXI4-Lite register slave with memory access windows into the core domain.
module bsr_cfg
  import bsr_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_por,
  input  logic        cfg_off,
  input  logic        cfg_rst,
  input  logic        axi_open,

  input  logic        clk_core,
  input  logic        cfg_phase,
  input  logic        core_off,
  input  logic        core_rst,
  input  logic        fe_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        run,
  output logic        agc_en,
  output logic        freq_en,
  output logic        time_en,
  output logic [1:0]  chain_en,
  output logic [8:0]  sched_len,
  output logic [1:0]  log2n_code,
  output logic [9:0]  cp_len,
  output logic [15:0] agc_target,
  output logic [3:0]  agc_shift,
  output logic [4:0]  freq_kp,
  output logic [4:0]  freq_ki,
  output logic [4:0]  time_kp,
  output logic [4:0]  time_ki,
  output logic [14:0] cp_thresh,

  output logic        sched_set_toggle,
  output logic [7:0]  sched_set_index,
  input  logic        sched_set_pending,
  input  logic [7:0]  sched_ptr,

  input  logic        refused_event,
  input  logic [15:0] refused_count,
  input  logic [1:0]  mu_sat,
  input  logic [1:0]  flush_busy,
  input  logic [1:0][15:0] ovf_count,
  output logic [1:0]  ovf_clear,
  output logic        refused_clear,

  output logic        win_req,
  output logic [14:2] win_addr,
  output logic [31:0] win_wdata,
  output logic [3:0]  win_wstrb,
  output logic        win_write,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,
  input  logic        win_err
);

  localparam int REG_COUNT = 13;

  // CORE EVENT CAPTURE
  // Core pulses can be one core cycle long. They are gathered and handed over only on the
  // core edges between clk_cfg edges, so the register that clk_cfg samples never changes
  // at a clk_cfg edge and shows each event to exactly one of them.
  logic [2:0] event_gather;
  logic [2:0] event_hold;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      event_gather <= 3'b000;
      event_hold <= 3'b000;
    end else if (cfg_phase) begin
      event_gather <= event_gather | {mu_sat, refused_event};
    end else begin
      event_gather <= 3'b000;
      event_hold <= event_gather | {mu_sat, refused_event};
    end
  end

  // FRONT-END RESET STATUS
  logic fe_in_reset;

  bsr_sync #(.WIDTH(1)) u_fe_rst_sync (
    .clk (clk_cfg),
    .d   (fe_rst),
    .q   (fe_in_reset)
  );

  // DOMAIN STATE
  logic cfg_busy;
  logic core_busy;

  assign cfg_busy = cfg_off | cfg_rst;
  assign core_busy = core_off | core_rst;

  // DROPPED FRONT-END WORDS
  // Set while either overflow counter is non-zero. The counters keep their values for two
  // core edges after core_off rises, so the bit is gated by the core-in-reset bit.
  logic dropped;

  assign dropped = ((|ovf_count[0]) | (|ovf_count[1])) & ~core_busy;

  // PORT GATE
  // The clock unit closes the valids and readies asynchronously while rst_n is low.
  logic aw_ready;
  logic w_ready;
  logic b_valid;
  logic ar_ready;
  logic r_valid;

  assign axi_awready = aw_ready & axi_open;
  assign axi_wready = w_ready & axi_open;
  assign axi_bvalid = b_valid & axi_open;
  assign axi_arready = ar_ready & axi_open;
  assign axi_rvalid = r_valid & axi_open;

  // WRITE ADDRESS AND DATA CHANNELS
  logic        aw_held;
  logic [15:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_done;

  assign b_done = axi_bvalid & axi_bready;

  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      aw_held <= 1'b0;
      aw_ready <= 1'b0;
    end else if (axi_awvalid & axi_awready) begin
      aw_held <= 1'b1;
      aw_ready <= 1'b0;
    end else if (b_done) begin
      aw_held <= 1'b0;
      aw_ready <= 1'b1;
    end else begin
      aw_ready <= ~aw_held;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_awvalid & axi_awready) begin
      aw_addr <= axi_awaddr;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      w_held <= 1'b0;
      w_ready <= 1'b0;
    end else if (axi_wvalid & axi_wready) begin
      w_held <= 1'b1;
      w_ready <= 1'b0;
    end else if (b_done) begin
      w_held <= 1'b0;
      w_ready <= 1'b1;
    end else begin
      w_ready <= ~w_held;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_wvalid & axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // READ ADDRESS CHANNEL
  logic        ar_held;
  logic [15:2] ar_addr;
  logic        r_done;

  assign r_done = axi_rvalid & axi_rready;

  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      ar_held <= 1'b0;
      ar_ready <= 1'b0;
    end else if (axi_arvalid & axi_arready) begin
      ar_held <= 1'b1;
      ar_ready <= 1'b0;
    end else if (r_done) begin
      ar_held <= 1'b0;
      ar_ready <= 1'b1;
    end else begin
      ar_ready <= ~ar_held;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_arvalid & axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // ADDRESS DECODE
  logic       w_is_reg;
  logic       w_is_win;
  logic [3:0] w_index;
  logic       w_core_side;
  logic       r_is_reg;
  logic       r_is_win;
  logic [3:0] r_index;
  logic       r_core_side;

  assign w_index = aw_addr[5:2];
  assign w_is_reg = (aw_addr[15:6] == 10'd0) & (w_index < 4'(REG_COUNT));
  assign w_is_win = (aw_addr[15:11] == WIN_SCHED[15:11])
                  | (aw_addr[15:12] == WIN_CTX[15:12])
                  | (aw_addr[15:13] == WIN_PROF[15:13]);
  assign w_core_side = w_is_win
                     | (w_index == REG_SCHED_SET[5:2])
                     | (w_index == REG_OVF0[5:2])
                     | (w_index == REG_OVF1[5:2])
                     | (w_index == REG_REFUSE_COUNT[5:2]);

  assign r_index = ar_addr[5:2];
  assign r_is_reg = (ar_addr[15:6] == 10'd0) & (r_index < 4'(REG_COUNT));
  assign r_is_win = (ar_addr[15:11] == WIN_SCHED[15:11])
                  | (ar_addr[15:12] == WIN_CTX[15:12])
                  | (ar_addr[15:13] == WIN_PROF[15:13]);
  assign r_core_side = r_is_win
                     | (r_index == REG_SCHED_SET[5:2])
                     | (r_index == REG_OVF0[5:2])
                     | (r_index == REG_OVF1[5:2])
                     | (r_index == REG_REFUSE_COUNT[5:2]);

  // TRANSFER STEPS
  // A transfer is answered in its first step unless it goes through a window.
  logic w_wait;
  logic r_wait;
  logic w_step;
  logic r_step;
  logic w_refuse;
  logic r_refuse;
  logic w_local;
  logic r_local;
  logic w_wants_win;
  logic r_wants_win;

  assign w_step = aw_held & w_held & ~b_valid & ~w_wait;
  assign r_step = ar_held & ~r_valid & ~r_wait;
  assign w_refuse = cfg_busy | (w_core_side & core_busy);
  assign r_refuse = cfg_busy | (r_core_side & core_busy);
  assign w_local = w_step & w_is_reg & ~w_refuse;
  assign r_local = r_step & r_is_reg & ~r_refuse;
  assign w_wants_win = w_step & w_is_win & ~w_refuse;
  assign r_wants_win = r_step & r_is_win & ~r_refuse;

  // WINDOW HANDSHAKE
  // The core side answers every request and flags an error when its ports close before
  // the access is done, so the wait always ends on the acknowledge toggle and SLVERR means
  // that the store was not touched. A write goes first when both sides ask in one cycle,
  // and the read cannot be passed twice because the next write is at least two cycles away.
  logic win_busy;
  logic grant_write;
  logic grant_read;
  logic win_end;

  assign win_busy = w_wait | r_wait;
  assign grant_write = ~win_busy & w_wants_win;
  assign grant_read = ~win_busy & r_wants_win & ~grant_write;
  assign win_end = win_busy & (win_ack == win_req);

  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      win_req <= 1'b0;
    end else if (grant_write | grant_read) begin
      win_req <= ~win_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (grant_write) begin
      win_addr <= aw_addr[14:2];
      win_wdata <= w_data;
      win_wstrb <= w_strb;
      win_write <= 1'b1;
    end else if (grant_read) begin
      win_addr <= ar_addr[14:2];
      win_write <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      w_wait <= 1'b0;
      r_wait <= 1'b0;
    end else begin
      w_wait <= grant_write | (w_wait & ~win_end);
      r_wait <= grant_read | (r_wait & ~win_end);
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      b_valid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (b_done) begin
      b_valid <= 1'b0;
    end else if (w_step & ~w_is_reg & ~w_is_win) begin
      b_valid <= 1'b1;
      axi_bresp <= RESP_DECERR;
    end else if (w_step & w_refuse) begin
      b_valid <= 1'b1;
      axi_bresp <= RESP_SLVERR;
    end else if (w_local) begin
      b_valid <= 1'b1;
      axi_bresp <= RESP_OKAY;
    end else if (w_wait & win_end) begin
      b_valid <= 1'b1;
      axi_bresp <= win_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // REGISTER WRITES
  logic       write_ctrl;
  logic       write_status;
  logic       write_sched_len;
  logic       write_sched_set;
  logic       write_fft;
  logic       write_agc;
  logic       write_freq;
  logic       write_time;
  logic       write_thresh;
  logic [2:0] sticky;

  assign write_ctrl = w_local & (w_index == REG_CTRL[5:2]);
  assign write_status = w_local & (w_index == REG_STATUS[5:2]);
  assign write_sched_len = w_local & (w_index == REG_SCHED_LEN[5:2]);
  assign write_sched_set = w_local & (w_index == REG_SCHED_SET[5:2]);
  assign write_fft = w_local & (w_index == REG_FFT_CFG[5:2]);
  assign write_agc = w_local & (w_index == REG_AGC_CFG[5:2]);
  assign write_freq = w_local & (w_index == REG_FREQ_CFG[5:2]);
  assign write_time = w_local & (w_index == REG_TIME_CFG[5:2]);
  assign write_thresh = w_local & (w_index == REG_CP_THRESH[5:2]);

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      run <= 1'b0;
      agc_en <= 1'b1;
      freq_en <= 1'b1;
      time_en <= 1'b1;
      chain_en <= 2'b11;
    end else if (write_ctrl & w_strb[0]) begin
      run <= w_data[0];
      agc_en <= w_data[1];
      freq_en <= w_data[2];
      time_en <= w_data[3];
      chain_en <= w_data[5:4];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      sched_len <= 9'd1;
    end else if (write_sched_len) begin
      if (w_strb[0]) begin
        sched_len[7:0] <= w_data[7:0];
      end
      if (w_strb[1]) begin
        sched_len[8] <= w_data[8];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      log2n_code <= 2'd2;
      cp_len <= 10'h120;
    end else if (write_fft) begin
      if (w_strb[0]) begin
        log2n_code <= w_data[1:0];
      end
      if (w_strb[2]) begin
        cp_len[7:0] <= w_data[23:16];
      end
      if (w_strb[3]) begin
        cp_len[9:8] <= w_data[25:24];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      agc_target <= 16'h2000;
      agc_shift <= 4'd8;
    end else if (write_agc) begin
      if (w_strb[0]) begin
        agc_target[7:0] <= w_data[7:0];
      end
      if (w_strb[1]) begin
        agc_target[15:8] <= w_data[15:8];
      end
      if (w_strb[2]) begin
        agc_shift <= w_data[19:16];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      freq_kp <= 5'd4;
      freq_ki <= 5'd6;
    end else if (write_freq) begin
      if (w_strb[0]) begin
        freq_kp <= w_data[4:0];
      end
      if (w_strb[1]) begin
        freq_ki <= w_data[12:8];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      time_kp <= 5'd4;
      time_ki <= 5'd6;
    end else if (write_time) begin
      if (w_strb[0]) begin
        time_kp <= w_data[4:0];
      end
      if (w_strb[1]) begin
        time_ki <= w_data[12:8];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cp_thresh <= 15'h0400;
    end else if (write_thresh) begin
      if (w_strb[0]) begin
        cp_thresh[7:0] <= w_data[7:0];
      end
      if (w_strb[1]) begin
        cp_thresh[14:8] <= w_data[14:8];
      end
    end
  end

  // STICKY STATUS
  // Bit order is refused, mu_sat0, mu_sat1. A new event wins over a clear in the same cycle.
  logic [2:0] sticky_clear;

  assign sticky_clear = {3{write_status & w_strb[0]}} & {w_data[5], w_data[4], w_data[0]};

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      sticky <= 3'b000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | event_hold;
    end
  end

  // COUNTER CLEAR
  // A write step lasts one clk_cfg cycle, which spans two clk_core edges. The clear is
  // passed only in the first core cycle, so each write clears its counter at one edge.
  logic clear_step;

  assign clear_step = w_local & ~cfg_phase;
  assign ovf_clear[0] = clear_step & (w_index == REG_OVF0[5:2]);
  assign ovf_clear[1] = clear_step & (w_index == REG_OVF1[5:2]);
  assign refused_clear = clear_step & (w_index == REG_REFUSE_COUNT[5:2]);

  // SCHEDULE POINTER REQUEST
  // The toggle sits on the power-on reset so that a cfg reset alone never fakes a request.
  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      sched_set_toggle <= 1'b0;
    end else if (write_sched_set & w_strb[3] & w_data[31]) begin
      sched_set_toggle <= ~sched_set_toggle;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_sched_set & w_strb[0]) begin
      sched_set_index <= w_data[7:0];
    end
  end

  // REGISTER READ
  logic [31:0] reg_rdata;

  always_comb begin
    case (r_index)
      REG_ID[5:2]: reg_rdata = ID_VALUE;
      REG_CTRL[5:2]: reg_rdata = {26'd0, chain_en, time_en, freq_en, agc_en, run};
      REG_STATUS[5:2]: reg_rdata = {25'd0, dropped, sticky[2], sticky[1], |flush_busy, fe_in_reset, core_busy, sticky[0]};
      REG_SCHED_LEN[5:2]: reg_rdata = {23'd0, sched_len};
      REG_SCHED_SET[5:2]: reg_rdata = {sched_set_pending, 23'd0, sched_ptr};
      REG_FFT_CFG[5:2]: reg_rdata = {6'd0, cp_len, 14'd0, log2n_code};
      REG_AGC_CFG[5:2]: reg_rdata = {12'd0, agc_shift, agc_target};
      REG_FREQ_CFG[5:2]: reg_rdata = {19'd0, freq_ki, 3'd0, freq_kp};
      REG_TIME_CFG[5:2]: reg_rdata = {19'd0, time_ki, 3'd0, time_kp};
      REG_CP_THRESH[5:2]: reg_rdata = {17'd0, cp_thresh};
      REG_OVF0[5:2]: reg_rdata = {16'd0, ovf_count[0]};
      REG_OVF1[5:2]: reg_rdata = {16'd0, ovf_count[1]};
      default: reg_rdata = {16'd0, refused_count};
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (cfg_por) begin
      r_valid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else if (r_done) begin
      r_valid <= 1'b0;
    end else if (r_step & ~r_is_reg & ~r_is_win) begin
      r_valid <= 1'b1;
      axi_rresp <= RESP_DECERR;
      axi_rdata <= 32'd0;
    end else if (r_step & r_refuse) begin
      r_valid <= 1'b1;
      axi_rresp <= RESP_SLVERR;
      axi_rdata <= 32'd0;
    end else if (r_local) begin
      r_valid <= 1'b1;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= reg_rdata;
    end else if (r_wait & win_end) begin
      r_valid <= 1'b1;
      axi_rresp <= win_err ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= win_err ? 32'd0 : win_rdata;
    end
  end

endmodule
