`timescale 1ns/1fs

// Self-checking top-level testbench of the beam-switch receiver front end.
module bsr_tb;

  // CLOCK PERIODS (NS)
  localparam real PERIOD_A_NS = 0.941176470588;
  localparam real PERIOD_B_NS = 2.034505208333;
  localparam real PERIOD_FE_NS = 8.138020833333;
  localparam real MIN_PULSE_NS = 0.47;

  // The interpolator at mu = 0 passes sample n - (INTERP_TAPS/2 - 1) with unity gain.
  localparam int INTERP_TAPS = 8;
  localparam int INTERP_DELAY = INTERP_TAPS / 2 - 1;

  localparam int MAX_IDS = 1 << 18;
  localparam int MAX_VEC = 1 << 15;
  localparam int MAX_PRIOR = 1024;
  localparam int AXI_TIMEOUT = 4000;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SCHED_LEN = 16'h000C;
  localparam logic [15:0] REG_SCHED_SET = 16'h0010;
  localparam logic [15:0] REG_FFT_CFG = 16'h0014;
  localparam logic [15:0] REG_AGC_CFG = 16'h0018;
  localparam logic [15:0] REG_FREQ_CFG = 16'h001C;
  localparam logic [15:0] REG_TIME_CFG = 16'h0020;
  localparam logic [15:0] REG_CP_THRESH = 16'h0024;
  localparam logic [15:0] REG_OVF0 = 16'h0028;
  localparam logic [15:0] REG_OVF1 = 16'h002C;
  localparam logic [15:0] REG_REFUSE_COUNT = 16'h0030;
  localparam logic [31:0] CTRL_RESET = 32'h0000_003E;
  localparam logic [31:0] CTRL_PASS = 32'h0000_0030;  // both chains, engine and loops off
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // CHECK MODES OF THE FFT MONITOR
  localparam int MODE_FREE = 0;
  localparam int MODE_ID = 1;
  localparam int MODE_VEC = 2;
  localparam int MODE_COUNT = 3;

  // PORTS
  logic clk_a;
  logic clk_b;
  logic clk_sel;
  logic clk_sel_ack;
  logic rst_n;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_fe_n;
  logic clk_fe;
  logic fe0_valid;
  logic [95:0] fe0_data;
  logic fe1_valid;
  logic [95:0] fe1_data;
  logic fft_valid;
  logic fft_chain;
  logic fft_sym_start;
  logic [35:0] fft_data;
  logic clk_core_out;
  logic ce_prior_valid;
  logic ce_prior_ready;
  logic [127:0] ce_prior_data;
  logic ce_prior_chain;
  logic [5:0] ce_prior_state;
  logic [1:0] ce_prior_index;
  logic ce_upd_valid;
  logic ce_upd_ready;
  logic [127:0] ce_upd_data;
  logic ce_upd_chain;
  logic [5:0] ce_upd_state;
  logic [1:0] ce_upd_index;
  logic sym_strobe;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic clk_cfg_out;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bsr dut (
    .clk_a,
    .clk_b,
    .clk_sel,
    .clk_sel_ack,
    .rst_n,
    .rst_core_n,
    .rst_cfg_n,
    .rst_fe_n,
    .clk_fe,
    .fe0_valid,
    .fe0_data,
    .fe1_valid,
    .fe1_data,
    .fft_valid,
    .fft_chain,
    .fft_sym_start,
    .fft_data,
    .clk_core_out,
    .ce_prior_valid,
    .ce_prior_ready,
    .ce_prior_data,
    .ce_prior_chain,
    .ce_prior_state,
    .ce_prior_index,
    .ce_upd_valid,
    .ce_upd_ready,
    .ce_upd_data,
    .ce_upd_chain,
    .ce_upd_state,
    .ce_upd_index,
    .sym_strobe,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .clk_cfg_out,
    .scan_clk,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  real period_a = PERIOD_A_NS;
  real watchdog_ns = 150000.0;
  int errors = 0;
  int unsigned rng_state = 32'h2545_f491;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test=%s seed=%0d errors=%0d time_ns=%0.1f", test_name, seed, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    end
  end

  // CLOCKS
  bit run_a = 1'b1;
  bit run_fe = 1'b1;
  real fe_start_ns = 1.3;
  real fe_shift_ns = 0.0;

  initial begin : clock_a
    clk_a = 1'b0;
    #0.21;
    forever begin
      if (!run_a) begin
        clk_a = 1'b0;
        wait (run_a);
      end
      #(period_a / 2.0) clk_a = 1'b1;
      #(period_a / 2.0) clk_a = 1'b0;
    end
  end

  initial begin : clock_b
    clk_b = 1'b0;
    #0.57;
    forever begin
      #(PERIOD_B_NS / 2.0) clk_b = 1'b1;
      #(PERIOD_B_NS / 2.0) clk_b = 1'b0;
    end
  end

  // scan_clk runs in some functional runs to show that test_mode = 0 keeps it out
  bit run_scan = 1'b0;

  initial begin : clock_scan
    wait (run_scan);
    #0.77;
    forever begin
      #2.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
    end
  end

  initial begin : clock_fe
    clk_fe = 1'b0;
    #0.001;
    #(fe_start_ns);
    forever begin
      if (!run_fe) begin
        clk_fe = 1'b0;
        wait (run_fe);
      end
      #(PERIOD_FE_NS / 2.0) clk_fe = 1'b1;
      #(PERIOD_FE_NS / 2.0) clk_fe = 1'b0;
      if (fe_shift_ns > 0.0) begin
        #(fe_shift_ns);
        fe_shift_ns = 0.0;
      end
    end
  end

  // Reset edges as counted by the monitors
  real core_reset_at = -1.0;
  real fe_reset_at = -1.0;
  real fe_release_at = -1.0;
  real cfg_reset_at = -1.0;
  int core_negedges = 0;
  bit monitor_armed = 1'b0;  // outputs are judged only once power-on reset has acted
  int core_reset_mark = -1;
  bit core_quiet = 1'b0;

  wire core_rst_pin = !(rst_n && rst_core_n);
  wire fe_rst_pin = !(rst_n && rst_fe_n);
  wire cfg_rst_pin = !(rst_n && rst_cfg_n);

  int monitor_mode = MODE_FREE;
  real vec_word_time [MAX_VEC];

  // FE DRIVER
  logic [191:0] fe_queue [$];
  int fe_meta_queue [$];
  int fe_rate = 0;  // 0 full rate, 1 one word in four, 2 random
  int fe_rate_pct = 100;
  bit fe_hold = 1'b0;  // no word while set
  bit fe_mute [2] = '{1'b0, 1'b0};  // valid of one chain held low
  int fe_slot = 0;
  int fe_cur_meta = 0;
  int fe_words_captured = 0;
  real fe_last_capture = 0.0;

  initial begin
    fe0_valid = 1'b0;
    fe1_valid = 1'b0;
    fe0_data = '0;
    fe1_data = '0;
  end

  always @(negedge clk_fe) begin : fe_driver
    logic [191:0] word;
    bit send;
    fe_slot++;
    case (fe_rate)
      0: send = 1'b1;
      1: send = (fe_slot % 4) == 0;
      default: send = rnd_range(1, 100) <= fe_rate_pct;
    endcase
    if (send && !fe_hold && fe_queue.size() > 0) begin
      word = fe_queue.pop_front();
      fe_cur_meta = fe_meta_queue.pop_front();
      fe0_valid = !fe_mute[0];
      fe1_valid = !fe_mute[1];
      fe0_data = word[95:0];
      fe1_data = word[191:96];
    end else begin
      fe0_valid = 1'b0;
      fe1_valid = 1'b0;
    end
  end

  // capture times per chain, for the overflow counters
  real fe_chain_capture [2][$];
  real fe_rise_time = 0.0;

  always @(posedge clk_fe) begin : fe_chain_log
    fe_rise_time = $realtime;
    if (fe0_valid)
      fe_chain_capture[0].push_back($realtime);
    if (fe1_valid)
      fe_chain_capture[1].push_back($realtime);
  end

  always @(posedge clk_fe) begin : fe_capture
    if (fe0_valid) begin
      fe_words_captured++;
      fe_last_capture = $realtime;
      word_captured(fe_cur_meta);
    end
  end

  // SAMPLE IDENTITIES (pass-through checks)
  // Sample id k of chain c is sent as the code 2k+c spread over I and Q, each within
  // +-1023, where the rotator at unity gain and the centre tap are exact.
  int next_id = 1;
  real id_time [MAX_IDS];
  bit id_first [MAX_IDS];
  bit id_gap [MAX_IDS];
  bit id_drop_ok [MAX_IDS];
  bit id_must_drop [MAX_IDS];
  bit id_sent [MAX_IDS];
  bit id_seen [2][MAX_IDS];
  int captured_end = 1;  // first id not yet captured at the fe port
  int core_stale_id = 1;
  bit strobe_mark = 1'b0;
  bit gap_mark = 1'b0;
  real drop_until_ns = 0.0;
  real lookback_ns = 700.0;

  function automatic logic [23:0] id_sample(input int id, input int chain);
    int code;
    int i_value;
    int q_value;
    logic [11:0] i_bits;
    logic [11:0] q_bits;
    code = 2 * id + chain;
    i_value = (code % 2047) - 1023;
    q_value = (code / 2047) - 1023;
    i_bits = i_value[11:0];
    q_bits = q_value[11:0];
    return {q_bits, i_bits};
  endfunction

  task automatic push_id_word();
    logic [95:0] d0;
    logic [95:0] d1;
    for (int k = 0; k < 4; k++) begin
      d0[24*k +: 24] = id_sample(next_id + k, 0);
      d1[24*k +: 24] = id_sample(next_id + k, 1);
    end
    fe_queue.push_back({d1, d0});
    fe_meta_queue.push_back(next_id);
    next_id += 4;
  endtask

  // Words arriving in a reset window may be dropped; words while the fe logic is
  // surely in reset must be.
  task automatic word_captured(input int meta);
    bit drop_ok;
    bit must_drop;
    if (monitor_mode == MODE_VEC) begin
      if (meta >= 0 && meta < MAX_VEC)
        vec_word_time[meta] = $realtime;
      return;
    end
    if (monitor_mode != MODE_ID || meta <= 0 || meta + 3 >= MAX_IDS)
      return;
    drop_ok = core_rst_pin || fe_rst_pin || ($realtime < drop_until_ns);
    must_drop = fe_rst_pin && (fe_reset_at >= 0.0) && ($realtime > fe_reset_at + 3.0 * PERIOD_FE_NS);
    for (int k = 0; k < 4; k++) begin
      id_time[meta + k] = $realtime;
      id_drop_ok[meta + k] = drop_ok;
      id_must_drop[meta + k] = must_drop;
      id_first[meta + k] = (k == 0) && strobe_mark;
      id_gap[meta + k] = (k == 0) && gap_mark;
      id_sent[meta + k] = 1'b1;
    end
    captured_end = meta + 4;
    strobe_mark = 1'b0;
    gap_mark = 1'b0;
  endtask

  // Everything captured in the last lookback window may have been flushed.
  task automatic mark_recent_droppable();
    int id;
    id = next_id - 1;
    while (id > 0 && (!id_sent[id] || id_time[id] >= $realtime - lookback_ns)) begin
      id_drop_ok[id] = 1'b1;
      id--;
    end
  endtask

  // FFT MONITOR
  int out_pos [2];
  int last_id [2];
  int stale_limit [2];
  real pos_time [2][MAX_IDS];
  bit pos_tag [2][MAX_IDS];
  int lost_samples = 0;
  int delivered [2];
  int tags_seen [2];
  int prev_chain = 1;
  int prev_cycle = -10;
  int chain_count [2];
  int chain_cycle [2];
  int single_chain = -1;  // the only enabled chain, or -1 for both
  bit pair_free = 1'b0;
  bit prev_tag0 = 1'b0;
  real last_valid_time = 0.0;
  real latency_max_ns = 0.0;
  real gap_latency_max_ns = 0.0;
  // After an empty FIFO, the input register and FIFO write take two clk_fe edges; the pointer
  // synchronizer, registered availability, slot wait and the 16-cycle read-to-port budget fit in 28 core cycles.
  real gap_latency_bound_ns = 40.0;
  real latency_bound_ns = 3000.0;
  bit throughput_on = 1'b0;
  int throughput_cycles = 0;
  int throughput_samples = 0;
  bit free_expect_tag = 1'b0;
  bit free_tag_required = 1'b0;
  int free_tag_hits = 0;

  // vector mode state
  logic [39:0] vec_out0 [MAX_VEC];
  logic [39:0] vec_out1 [MAX_VEC];
  int vec_idx [2];
  int vec_limit = 0;
  int vec_mismatches = 0;
  bit vec_gap_word [MAX_VEC];

  task automatic reset_streams(input int first_id);
    for (int c = 0; c < 2; c++) begin
      out_pos[c] = 0;
      last_id[c] = first_id - 1;
      stale_limit[c] = first_id;
    end
    prev_chain = 1;
    prev_cycle = -10;
    chain_count[0] = 0;
    chain_count[1] = 0;
    delivered[0] = 0;
    delivered[1] = 0;
  endtask

  always @(negedge clk_core_out) begin : core_monitor
    core_negedges++;
    if (core_reset_mark >= 0 && core_negedges >= core_reset_mark) begin
      core_reset_mark = -1;
      core_quiet = 1'b1;
      reset_streams(core_stale_id);
    end
    if (core_quiet && !core_rst_pin)
      core_quiet = 1'b0;
    if (throughput_on) begin
      throughput_cycles++;
      if (fft_valid)
        throughput_samples++;
    end
    if (monitor_armed && core_quiet) begin
      if (fft_valid)
        fail("fft_valid while the core is in reset");
      if (ce_prior_valid)
        fail("ce_prior_valid while the core is in reset");
      if (ce_upd_ready)
        fail("ce_upd_ready while the core is in reset");
    end
    if (monitor_armed && fft_valid)
      fft_sample();
  end

  // clk_cfg_out divides clk_core_out by two
  int core_rises_since_cfg = 0;
  bit cfg_seen = 1'b0;

  // Core edges are numbered by clk_core_out rising edges. A monitor on the falling edge
  // sees the outputs launched by rising edge core_rises.
  int core_rises = 0;
  real core_rise_time [64];

  always @(posedge clk_core_out) begin
    core_rises_since_cfg++;
    core_rises++;
    core_rise_time[core_rises % 64] = $realtime;
  end

  // BVALID and RVALID rise on a clk_cfg edge, which is also a clk_core edge
  int bvalid_rise_edge = -1;
  int bvalid_rises = 0;
  bit bvalid_seen = 1'b0;
  int rvalid_rise_edge = -1;
  bit rvalid_seen = 1'b0;

  always @(negedge clk_core_out) begin : response_monitor
    if (rst_n && axi_bvalid && !bvalid_seen) begin
      bvalid_rise_edge = core_rises;
      bvalid_rises++;
      if (monitor_armed && !clk_cfg_out)
        fail("axi_bvalid rose on a clk_core edge without a clk_cfg edge");
    end
    if (rst_n && axi_rvalid && !rvalid_seen)
      rvalid_rise_edge = core_rises;
    bvalid_seen = rst_n && axi_bvalid;
    rvalid_seen = rst_n && axi_rvalid;
  end

  // rst_n holds the divider, so counting starts again after it
  always @(negedge rst_n)
    cfg_seen = 1'b0;

  always @(posedge clk_cfg_out) begin
    if (!rst_n)
      cfg_seen = 1'b0;
    else if (cfg_seen && monitor_armed && core_rises_since_cfg != 2)
      fail($sformatf("clk_cfg_out rose after %0d clk_core_out edges, expected 2", core_rises_since_cfg));
    else
      cfg_seen = 1'b1;
    core_rises_since_cfg = 0;
  end

  task automatic fft_sample();
    int c;
    c = int'(fft_chain);
    last_valid_time = $realtime;
    if (fft_sym_start)
      tags_seen[c]++;

    // one read gives samples a and b of each chain, so b follows a two cycles later
    if ((chain_count[c] % 2) == 1 && core_negedges - chain_cycle[c] != 2)
      fail($sformatf("chain %0d: second sample of a read %0d cycles after the first, expected 2", c, core_negedges - chain_cycle[c]));
    chain_count[c]++;
    chain_cycle[c] = core_negedges;

    // pair structure: chain 1 follows chain 0 in the next cycle with the same tag
    if (pair_free) begin
      // chain enables change under traffic, so the chain enable scenarios check pairs themselves
    end else if (single_chain >= 0) begin
      if (c != single_chain)
        fail($sformatf("chain %0d sample while only chain %0d is enabled", c, single_chain));
    end else if (c == 1) begin
      if (prev_chain != 0 || prev_cycle != core_negedges - 1)
        fail($sformatf("chain 1 sample not in the cycle after a chain 0 sample (previous chain %0d, %0d cycles back)", prev_chain, core_negedges - prev_cycle));
      else if (fft_sym_start != prev_tag0)
        fail($sformatf("fft_sym_start differs between the chains of one pair (chain 0 %0b, chain 1 %0b)", prev_tag0, fft_sym_start));
    end else begin
      if (prev_chain != 1)
        fail("two chain 0 samples without a chain 1 sample between them");
      prev_tag0 = fft_sym_start;
    end
    prev_chain = c;
    prev_cycle = core_negedges;

    case (monitor_mode)
      MODE_ID: id_check(c);
      MODE_VEC: vec_check(c);
      MODE_COUNT: count_check(c);
      default: free_check(c);
    endcase
  endtask

  task automatic free_check(input int c);
    if (c != 0)
      return;
    if (free_expect_tag) begin
      free_expect_tag = 1'b0;
      if (fft_sym_start)
        free_tag_hits++;
      else if (free_tag_required)
        fail("no fft_sym_start on the first pair after a strobe");
    end else if (fft_sym_start) begin
      fail("fft_sym_start without a strobe");
    end
  endtask

  // Tagged chain 0 samples, each a refused strobe while CTRL.run is 0
  int count_tags = 0;
  int count_tag_edge = -1;

  task automatic count_check(input int c);
    if (c == 0 && fft_sym_start) begin
      count_tags++;
      count_tag_edge = core_rises;
    end
  endtask

  task automatic id_check(input int c);
    int pos;
    int code;
    int id;
    int i_value;
    int q_value;
    real latency;
    pos = out_pos[c];
    out_pos[c]++;
    if (pos >= MAX_IDS)
      return;
    pos_time[c][pos] = $realtime;
    pos_tag[c][pos] = fft_sym_start;
    i_value = int'($signed(fft_data[17:0]));
    q_value = int'($signed(fft_data[35:18]));
    if (pos < INTERP_DELAY) begin
      if (i_value != 0 || q_value != 0)
        fail($sformatf("chain %0d output %0d after core reset is %0d,%0d, expected the zero fill", c, pos, i_value, q_value));
      return;
    end
    if (i_value < -1023 || i_value > 1023 || q_value < -1023 || q_value > 1023) begin
      fail($sformatf("chain %0d output %0d value %0d,%0d is not a sent sample", c, pos, i_value, q_value));
      return;
    end
    code = (i_value + 1023) + 2047 * (q_value + 1023);
    id = code / 2;
    if ((code % 2) != c) begin
      fail($sformatf("chain %0d output carries a chain %0d sample (id %0d)", c, code % 2, id));
      return;
    end
    if (id <= last_id[c] || id >= next_id) begin
      if (id < stale_limit[c])
        fail($sformatf("chain %0d: stale sample id %0d after a reset (first valid id %0d)", c, id, stale_limit[c]));
      else
        fail($sformatf("chain %0d: sample id %0d out of order or duplicated (last id %0d)", c, id, last_id[c]));
      return;
    end
    for (int j = last_id[c] + 1; j < id; j++) begin
      if (!id_drop_ok[j]) begin
        lost_samples++;
        if (lost_samples <= 10)
          fail($sformatf("chain %0d: sample id %0d lost (next delivered %0d)", c, j, id));
      end
    end
    last_id[c] = id;
    delivered[c]++;
    id_seen[c][id] = 1'b1;
    if (id_must_drop[id])
      fail($sformatf("chain %0d: sample id %0d was sent while the fe logic was in reset and still delivered", c, id));
    if (pos_tag[c][pos - INTERP_DELAY] != id_first[id])
      fail($sformatf("chain %0d: fft_sym_start %0b on sample id %0d, expected %0b", c, pos_tag[c][pos - INTERP_DELAY], id, id_first[id]));
    latency = pos_time[c][pos - INTERP_DELAY] - id_time[id];
    if (latency > latency_max_ns)
      latency_max_ns = latency;
    if (latency > latency_bound_ns)
      fail($sformatf("chain %0d: sample id %0d took %0.2f ns from the fe port to the fft port", c, id, latency));
    if (id_gap[id]) begin
      if (latency > gap_latency_max_ns)
        gap_latency_max_ns = latency;
      if (latency > gap_latency_bound_ns)
        fail($sformatf("chain %0d: first sample after an empty FIFO took %0.2f ns (bound %0.2f ns)", c, latency, gap_latency_bound_ns));
    end
  endtask

  task automatic vec_check(input int c);
    int idx;
    logic [39:0] expected;
    real latency;
    idx = vec_idx[c];
    vec_idx[c]++;
    if (idx >= vec_limit) begin
      fail($sformatf("chain %0d: output %0d beyond the %0d expected samples", c, idx, vec_limit));
      return;
    end
    expected = (c == 0) ? vec_out0[idx] : vec_out1[idx];
    if (fft_data !== expected[35:0] || fft_sym_start !== expected[36]) begin
      vec_mismatches++;
      if (vec_mismatches <= 12)
        fail($sformatf("chain %0d sample %0d: fft_data I %0d Q %0d start %0b, model I %0d Q %0d start %0b", c, idx,
                       $signed(fft_data[17:0]), $signed(fft_data[35:18]), fft_sym_start,
                       $signed(expected[17:0]), $signed(expected[35:18]), expected[36]));
      else
        errors++;
    end
    if ((idx % 4) == 0 && vec_gap_word[idx / 4]) begin
      latency = $realtime - vec_word_time[idx / 4];
      if (latency > gap_latency_max_ns)
        gap_latency_max_ns = latency;
      if (latency > gap_latency_bound_ns)
        fail($sformatf("chain %0d: first sample of word %0d after an empty FIFO took %0.2f ns (bound %0.2f ns)", c, idx / 4, latency, gap_latency_bound_ns));
    end
  endtask

  // CLOCK PULSE AND SWITCH MONITOR
  real last_rise_a = -1.0;
  real last_rise_b = -1.0;
  real core_last_edge = 0.0;
  real min_pulse_ns = 1.0e9;
  bit pulse_check_on = 1'b0;
  int core_source = 0;  // 1 clk_a, 2 clk_b
  int unknown_edges = 0;
  // switch window, from the clk_sel change
  bit switch_on = 1'b0;
  real switch_req_ns = 0.0;
  int switch_old = 0;
  real switch_last_old_rise = -1.0;
  real switch_last_old_fall = -1.0;
  real switch_first_new_rise = -1.0;
  bit switch_seen_new = 1'b0;

  always @(posedge clk_a)
    last_rise_a = $realtime;

  always @(posedge clk_b)
    last_rise_b = $realtime;

  always @(clk_core_out) begin : pulse_monitor
    real now;
    real width;
    int source;
    now = $realtime;
    width = now - core_last_edge;
    if (pulse_check_on && rst_n) begin
      if (width < min_pulse_ns)
        min_pulse_ns = width;
      if (width < MIN_PULSE_NS - 0.000001)
        fail($sformatf("clk_core_out %s phase of %0.4f ns", clk_core_out ? "low" : "high", width));
    end
    core_last_edge = now;
    if (clk_core_out) begin
      if (now == last_rise_a && now == last_rise_b)
        source = core_source;
      else if (now == last_rise_a)
        source = 1;
      else if (now == last_rise_b)
        source = 2;
      else
        source = 0;
      if (source == 0 && pulse_check_on && rst_n) begin
        unknown_edges++;
        fail("clk_core_out rising edge that matches neither source");
      end
      core_source = source;
      if (switch_on && !switch_seen_new) begin
        if (source == switch_old)
          switch_last_old_rise = now;
        else if (source != 0) begin
          switch_seen_new = 1'b1;
          switch_first_new_rise = now;
        end
      end
    end else if (switch_on && !switch_seen_new && core_source == switch_old) begin
      switch_last_old_fall = now;
    end
  end

  // FORWARDED CLOCKS ACROSS RST_N
  // Every phase of clk_core_out and clk_cfg_out, rst_n low or not, while the
  // reset sweep runs.
  bit forward_check_on = 1'b0;
  real forward_edge [2] = '{-1.0, -1.0};
  real forward_min_ns [2] = '{1.0e9, 1.0e9};

  task automatic forward_edge_seen(input int which, input logic level);
    real width;
    string clock;
    string phase;
    width = $realtime - forward_edge[which];
    if (forward_check_on && forward_edge[which] >= 0.0) begin
      if (width < forward_min_ns[which])
        forward_min_ns[which] = width;
      clock = which ? "clk_cfg_out" : "clk_core_out";
      phase = level ? "low" : "high";
      if (width < MIN_PULSE_NS - 0.000001)
        fail($sformatf("%s %s phase of %0.4f ns, rst_n %b", clock, phase, width, rst_n));
    end
    forward_edge[which] = $realtime;
  endtask

  always @(clk_core_out)
    forward_edge_seen(0, clk_core_out);

  always @(clk_cfg_out)
    forward_edge_seen(1, clk_cfg_out);

  // AXI MASTER
  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int axi_tickets = 0;
  int axi_done = 0;
  logic [31:0] axi_result_data [int];
  logic [1:0] axi_result_resp [int];
  real axi_result_time [int];
  bit axi_hold = 1'b0;
  int aw_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;

  initial begin : axi_master
    axi_request_t request;
    int ticket;
    int cycles;
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    ticket = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (axi_queue.size() == 0 || !rst_n || axi_hold)
        continue;
      request = axi_queue.pop_front();
      cycles = 0;
      if (request.write) begin
        axi_awvalid = 1'b1;
        axi_awaddr = request.addr;
        axi_wvalid = 1'b1;
        axi_wdata = request.data;
        axi_wstrb = request.strb;
        aw_done = 1'b0;
        w_done = 1'b0;
        while (!(aw_done && w_done) && cycles < AXI_TIMEOUT) begin
          aw_now = axi_awvalid && axi_awready;
          w_now = axi_wvalid && axi_wready;
          if (axi_bvalid)
            fail("write response before the write was accepted");
          @(negedge clk_cfg_out);
          cycles++;
          if (aw_now) begin
            aw_done = 1'b1;
            axi_awvalid = 1'b0;
            axi_result_time[ticket] = $realtime;
          end
          if (w_now) begin
            w_done = 1'b1;
            axi_wvalid = 1'b0;
          end
        end
        while (!axi_bvalid && cycles < AXI_TIMEOUT) begin
          @(negedge clk_cfg_out);
          cycles++;
        end
        axi_result_resp[ticket] = axi_bresp;
        axi_result_data[ticket] = '0;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = request.addr;
        aw_done = 1'b0;
        while (!aw_done && cycles < AXI_TIMEOUT) begin
          aw_now = axi_arvalid && axi_arready;
          if (axi_rvalid)
            fail("read data before the read address was accepted");
          @(negedge clk_cfg_out);
          cycles++;
          if (aw_now) begin
            aw_done = 1'b1;
            axi_arvalid = 1'b0;
            axi_result_time[ticket] = $realtime;
          end
        end
        while (!axi_rvalid && cycles < AXI_TIMEOUT) begin
          @(negedge clk_cfg_out);
          cycles++;
        end
        axi_result_resp[ticket] = axi_rresp;
        axi_result_data[ticket] = axi_rdata;
      end
      if (cycles >= AXI_TIMEOUT) begin
        fail($sformatf("AXI %s at 0x%04h got no response within %0d clk_cfg cycles", request.write ? "write" : "read", request.addr, AXI_TIMEOUT));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_result_resp[ticket] = 2'bxx;
      end else begin
        @(negedge clk_cfg_out);
      end
      ticket++;
      axi_done = ticket;
    end
  end

  // handshake counts: every accepted address is answered exactly once
  always @(negedge clk_cfg_out) begin : axi_counter
    if (rst_n && monitor_armed) begin
      if (axi_awvalid && axi_awready)
        aw_handshakes++;
      if (axi_bvalid && axi_bready)
        b_handshakes++;
      if (axi_arvalid && axi_arready)
        ar_handshakes++;
      if (axi_rvalid && axi_rready)
        r_handshakes++;
    end
  end

  // AXI PORTS ACROSS RST_N
  // Every valid and ready is 0 while rst_n is low and at the first clk_cfg_out rising edge
  // after it. That edge samples what the ports have held since the clk_core_out falling
  // edge before it.
  bit axi_reset_watch = 1'b0;
  bit axi_after_release = 1'b0;
  int axi_release_edges = 0;
  int axi_reset_bad = 0;
  logic [4:0] axi_reset_first_bad;
  real rst_n_fall_ns = 0.0;
  logic [4:0] axi_flags_held;

  function automatic logic [4:0] axi_flags();
    return {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  function automatic string axi_flag_text(input logic [4:0] flags);
    return $sformatf("awready %b wready %b bvalid %b arready %b rvalid %b", flags[4], flags[3], flags[2], flags[1], flags[0]);
  endfunction

  always @(negedge rst_n) begin
    rst_n_fall_ns = $realtime;
    axi_reset_bad = 0;
  end

  always @(negedge clk_b) begin : axi_reset_monitor
    if (axi_reset_watch && !rst_n && $realtime > rst_n_fall_ns && axi_flags() !== 5'b0) begin
      if (axi_reset_bad == 0)
        axi_reset_first_bad = axi_flags();
      axi_reset_bad++;
    end
  end

  always @(posedge rst_n) begin
    if (axi_reset_watch && axi_reset_bad > 0)
      fail($sformatf("AXI outputs not 0 during rst_n (%0d of its clk_b cycles), first seen %s", axi_reset_bad, axi_flag_text(axi_reset_first_bad)));
    axi_reset_bad = 0;
    axi_after_release = axi_reset_watch;
  end

  always @(negedge clk_core_out)
    axi_flags_held = axi_flags();

  always @(posedge clk_cfg_out) begin : axi_release_monitor
    if (axi_after_release && rst_n) begin
      axi_after_release = 1'b0;
      axi_release_edges++;
      if (axi_flags_held !== 5'b0)
        fail($sformatf("first clk_cfg_out edge after rst_n sees %s", axi_flag_text(axi_flags_held)));
    end
  end

  logic [3:0] next_strobe = 4'hF;  // byte strobes of the next posted write

  task automatic axi_post(input bit write, input logic [15:0] addr, input logic [31:0] data, output int ticket);
    axi_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = next_strobe;
    next_strobe = 4'hF;
    ticket = axi_tickets;
    axi_tickets++;
    axi_queue.push_back(request);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int ticket;
    axi_post(1'b1, addr, data, ticket);
    wait (axi_done > ticket);
    resp = axi_result_resp[ticket];
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    axi_post(1'b0, addr, '0, ticket);
    wait (axi_done > ticket);
    resp = axi_result_resp[ticket];
    data = axi_result_data[ticket];
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write 0x%08h to 0x%04h answered %0d", data, addr, resp));
  endtask

  function automatic logic [31:0] lane_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // A write with byte strobes changes only its lanes.
  task automatic strobe_write_check(input logic [15:0] addr, input logic [31:0] mask);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [1:0] resp;
    logic [3:0] strobe;
    for (int k = 0; k < 5; k++) begin
      strobe = (k < 4) ? 4'(1 << k) : 4'b1010;
      rd(addr, old_word);
      value = rnd();
      next_strobe = strobe;
      axi_write(addr, value, resp);
      if (resp !== OKAY)
        fail($sformatf("write with strobes %b to 0x%04h answered %0d", strobe, addr, resp));
      rd(addr, new_word);
      if (((new_word ^ ((old_word & ~lane_mask(strobe)) | (value & lane_mask(strobe)))) & mask) != 0)
        fail($sformatf("write 0x%08h with strobes %b to 0x%04h: read 0x%08h, was 0x%08h", value, strobe, addr, new_word, old_word));
    end
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of 0x%04h answered %0d", addr, resp));
  endtask

  task automatic rd_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h (mask 0x%08h)", what, data, addr, expected, mask));
  endtask

  function automatic logic [15:0] sched_addr(input int entry, input int word);
    return 16'h1000 + 16'(entry * 8 + word * 4);
  endfunction

  function automatic logic [15:0] ctx_addr(input int chain, input int state, input int word);
    return 16'h2000 + 16'(chain * 16'h800 + state * 16'h20 + word * 4);
  endfunction

  function automatic logic [15:0] prof_addr(input int chain, input int row, input int word);
    return 16'h4000 + 16'(chain * 16'h1000 + row * 16'h10 + word * 4);
  endfunction

  // CHANNEL ESTIMATOR MODEL
  int prior_mode = 0;  // 0 always ready, 1 random, 2 withhold until own update accepted, 3 held by the test
  int prior_ready_pct = 100;
  logic [139:0] vec_prior [MAX_PRIOR];
  int prior_limit = 0;
  int prior_count = 0;
  bit prior_check_vec = 1'b0;
  bit prior_waiting = 1'b0;
  logic [136:0] prior_held;
  int prior_upd_ticket = -1;
  bit same_value_updates = 1'b0;
  logic [127:0] prof_model [2][256];
  logic [127:0] prof_prev [2][256];
  bit prof_touched [2][256];
  int prof_upd_cycle [2][256];
  bit prior_withhold = 1'b0;
  logic [136:0] prior_log [$];  // words taken in mode 3
  logic [127:0] prior_allow_now;
  logic [127:0] prior_allow_old;
  bit prior_use_model = 1'b0;

  // update queue
  logic [136:0] upd_queue [$];  // {chain, state, index, data}
  int upd_accepted = 0;
  int upd_posted = 0;
  bit upd_pending = 1'b0;

  initial begin
    ce_prior_ready = 1'b1;
    ce_upd_valid = 1'b0;
    ce_upd_data = '0;
    ce_upd_chain = 1'b0;
    ce_upd_state = '0;
    ce_upd_index = '0;
    sym_strobe = 1'b0;
  end

  task automatic post_update(input int chain, input int state, input int index, input logic [127:0] data);
    upd_queue.push_back({chain[0], state[5:0], index[1:0], data});
    upd_posted++;
  endtask

  always @(negedge clk_core_out) begin : ce_model
    logic [136:0] word;

    // updates: a handshake seen now completes at the next rising edge
    if (upd_pending) begin
      upd_pending = 1'b0;
      ce_upd_valid = 1'b0;
      upd_accepted++;
      prof_prev[ce_upd_chain][{ce_upd_state, ce_upd_index}] = prof_model[ce_upd_chain][{ce_upd_state, ce_upd_index}];
      prof_model[ce_upd_chain][{ce_upd_state, ce_upd_index}] = ce_upd_data;
      prof_touched[ce_upd_chain][{ce_upd_state, ce_upd_index}] = 1'b1;
      prof_upd_cycle[ce_upd_chain][{ce_upd_state, ce_upd_index}] = core_negedges;
    end
    if (!ce_upd_valid && upd_queue.size() > 0) begin
      word = upd_queue.pop_front();
      ce_upd_valid = 1'b1;
      ce_upd_chain = word[136];
      ce_upd_state = word[135:130];
      ce_upd_index = word[129:128];
      ce_upd_data = word[127:0];
    end
    if (ce_upd_valid && ce_upd_ready)
      upd_pending = 1'b1;

    // prior words: ready set now is what the next rising edge sees
    if (monitor_armed)
      prior_port();
  end

  task automatic prior_port();
    logic [136:0] seen;
    logic [139:0] expected;
    bit handshake;
    seen = {ce_prior_chain, ce_prior_state, ce_prior_index, ce_prior_data};
    if (prior_waiting && !ce_prior_valid)
      fail("ce_prior_valid dropped before ready");
    if (prior_waiting && ce_prior_valid && seen !== prior_held)
      fail("ce_prior word changed while waiting for ready");

    // a prior word shows every update accepted at least 4 cycles before it appeared
    if (ce_prior_valid && !prior_waiting) begin
      prior_use_model = prof_touched[ce_prior_chain][{ce_prior_state, ce_prior_index}];
      prior_allow_now = prof_model[ce_prior_chain][{ce_prior_state, ce_prior_index}];
      if (prof_upd_cycle[ce_prior_chain][{ce_prior_state, ce_prior_index}] > core_negedges - 4)
        prior_allow_old = prof_prev[ce_prior_chain][{ce_prior_state, ce_prior_index}];
      else
        prior_allow_old = prior_allow_now;
    end
    case (prior_mode)
      0: ce_prior_ready = 1'b1;
      1: ce_prior_ready = rnd_range(1, 100) <= prior_ready_pct;
      3: ce_prior_ready = !prior_withhold;
      default: begin
        if (ce_prior_valid && !prior_waiting) begin
          // a new word: send its update first and hold ready until that is accepted
          prior_upd_ticket = upd_posted;
          post_update(ce_prior_chain, ce_prior_state, ce_prior_index,
                      same_value_updates ? ce_prior_data : ~ce_prior_data);
          ce_prior_ready = 1'b0;
        end else if (ce_prior_valid && upd_accepted > prior_upd_ticket) begin
          ce_prior_ready = rnd_range(1, 100) <= prior_ready_pct;
        end else begin
          ce_prior_ready = 1'b0;
        end
      end
    endcase
    handshake = ce_prior_valid && ce_prior_ready;
    if (handshake && prior_mode == 3)
      prior_log.push_back(seen);
    if (handshake) begin
      if (prior_check_vec) begin
        if (prior_count >= prior_limit) begin
          fail($sformatf("unexpected prior word: chain %0d state %0d index %0d", ce_prior_chain, ce_prior_state, ce_prior_index));
        end else begin
          expected = vec_prior[prior_count];
          if (prior_use_model && (ce_prior_data === prior_allow_now || ce_prior_data === prior_allow_old))
            expected[127:0] = ce_prior_data;
          else if (prior_use_model)
            expected[127:0] = prior_allow_now;
          if (seen !== expected[136:0])
            fail($sformatf("prior word %0d: chain %0d state %0d index %0d data %h, model chain %0d state %0d index %0d data %h",
                           prior_count, ce_prior_chain, ce_prior_state, ce_prior_index, ce_prior_data,
                           expected[136], expected[135:130], expected[129:128], expected[127:0]));
        end
      end
      prior_count++;
    end
    prior_waiting = ce_prior_valid && !handshake;
    prior_held = seen;
  endtask

  // STROBE AND TRAFFIC
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core_out);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge clk_cfg_out);
  endtask

  task automatic pulse_strobe();
    @(negedge clk_core_out);
    sym_strobe = 1'b1;
    @(negedge clk_core_out);
    sym_strobe = 1'b0;
  endtask

  // Wait until the FE queue is sent and the FFT port has been idle for a while.
  task automatic drain(input int idle_cycles);
    int idle;
    wait (fe_queue.size() == 0);
    repeat (3) @(posedge clk_fe);
    idle = 0;
    while (idle < idle_cycles) begin
      @(negedge clk_core_out);
      if (fft_valid)
        idle = 0;
      else
        idle++;
    end
  endtask

  bit id_traffic = 1'b0;

  always @(negedge clk_fe) begin : id_producer
    if (id_traffic && fe_queue.size() < 2)
      push_id_word();
  end

  task automatic id_send(input int words);
    repeat (words) begin
      wait (fe_queue.size() < 2);
      push_id_word();
      @(negedge clk_fe);
    end
  endtask

  task automatic id_strobe_gap();
    id_traffic = 1'b0;
    drain(80);
    pulse_strobe();
    core_cycles(4);
    strobe_mark = 1'b1;
    gap_mark = 1'b1;
  endtask

  // Close the pass-through stream: every sent sample delivered except the last ones in the delay line.
  task automatic id_final_check();
    int tail;
    for (int c = 0; c < 2; c++) begin
      if (single_chain >= 0 && c != single_chain)
        continue;
      tail = 0;
      for (int j = last_id[c] + 1; j < next_id; j++)
        if (!id_drop_ok[j])
          tail++;
      if (tail > INTERP_DELAY) begin
        lost_samples += tail - INTERP_DELAY;
        fail($sformatf("chain %0d: %0d samples sent after id %0d never reached the fft port", c, tail - INTERP_DELAY, last_id[c]));
      end
    end
  endtask

  // RESET AND CLOCK CONTROL
  task automatic switch_clock(input bit select_a);
    int waited;
    clk_sel = select_a;
    waited = 0;
    while (clk_sel_ack !== select_a && waited < 2000) begin
      #1;
      waited++;
    end
    if (clk_sel_ack !== select_a)
      fail($sformatf("clk_sel_ack did not follow clk_sel = %0b within 2 us", select_a));
  endtask

  task automatic power_on(input bit select_a);
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fe_n = 1'b0;
    clk_sel = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_reset_at = $realtime;
    #60;
    rst_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_fe_n = 1'b1;
    #20;
    if (clk_sel_ack !== 1'b0)
      fail("clk_sel_ack is not 0 after rst_n");
    pulse_check_on = 1'b1;
    if (select_a)
      switch_clock(1'b1);
    core_cycles(16);
    reset_streams(next_id);
    monitor_armed = 1'b1;
  endtask

  // A core reset restarts the pass-through stream.
  always @(negedge core_rst_pin or posedge core_rst_pin) begin
    if (core_rst_pin) begin
      core_reset_at = $realtime;
      core_reset_mark = core_negedges + 3;
      core_stale_id = captured_end;
      if (monitor_mode == MODE_ID)
        mark_recent_droppable();
    end
  end

  always @(posedge fe_rst_pin) begin
    fe_reset_at = $realtime;
    if (monitor_mode == MODE_ID)
      mark_recent_droppable();
  end

  always @(negedge fe_rst_pin)
    fe_release_at = $realtime;

  always @(posedge cfg_rst_pin)
    cfg_reset_at = $realtime;

  task automatic pulse_reset(input int which, input real width_ns);
    case (which)
      0: rst_fe_n = 1'b0;
      1: rst_core_n = 1'b0;
      2: rst_cfg_n = 1'b0;
      default: rst_n = 1'b0;
    endcase
    #(width_ns);
    case (which)
      0: rst_fe_n = 1'b1;
      1: rst_core_n = 1'b1;
      2: rst_cfg_n = 1'b1;
      default: rst_n = 1'b1;
    endcase
    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
  endtask

  // VECTOR PLAYBACK
  logic [31:0] vec_param [24];
  logic [63:0] vec_sched [256];
  logic [255:0] vec_ctx0_init [64];
  logic [255:0] vec_ctx1_init [64];
  logic [255:0] vec_ctx0_final [64];
  logic [255:0] vec_ctx1_final [64];
  logic [127:0] vec_prof0 [256];
  logic [127:0] vec_prof1 [256];
  logic [23:0] vec_in0 [MAX_VEC];
  logic [23:0] vec_in1 [MAX_VEC];
  logic [31:0] vec_strobe [256];
  logic [31:0] vec_sset [256];
  bit state_used [64];
  bit vec_configured = 1'b0;
  int vec_words = 0;
  // engine state per strobe, from the strobe spacing rules
  int track_active [256];  // active state after each strobe, -1 while invalid
  bit track_swapped_out [256];

  // hammer controls for the collision run
  bit hammer_on = 1'b0;
  int hammer_symbol = -1;
  int hammer_state = -1;
  bit hammer_gap = 1'b0;
  int junk_writes = 0;

  task automatic load_vectors(input string scenario);
    string base;
    base = {"tests/cases/", scenario};
    for (int i = 0; i < 24; i++)
      vec_param[i] = '0;
    $readmemh({base, "_param.hex"}, vec_param);
    // a missing file only warns, so an empty parameter list stops the run here
    if (vec_param[8] == 0 || vec_param[8] > MAX_VEC / 4) begin
      fail($sformatf("no usable vectors in %s_param.hex (run from the project root)", base));
      finish_bench();
    end
    $readmemh({base, "_sched.hex"}, vec_sched);
    $readmemh({base, "_ctx0_init.hex"}, vec_ctx0_init);
    $readmemh({base, "_ctx1_init.hex"}, vec_ctx1_init);
    $readmemh({base, "_ctx0_final.hex"}, vec_ctx0_final);
    $readmemh({base, "_ctx1_final.hex"}, vec_ctx1_final);
    $readmemh({base, "_prof0.hex"}, vec_prof0);
    $readmemh({base, "_prof1.hex"}, vec_prof1);
    $readmemh({base, "_strobe.hex"}, vec_strobe);
    $readmemh({base, "_sset.hex"}, vec_sset);
    $readmemh({base, "_prior.hex"}, vec_prior);
    vec_words = int'(vec_param[8]);
    if (4 * vec_words > MAX_VEC) begin
      fail($sformatf("%s has %0d words, more than the bench holds", scenario, vec_words));
      finish_bench();
    end
    $readmemh({base, "_in0.hex"}, vec_in0, 0, 4 * vec_words - 1);
    $readmemh({base, "_in1.hex"}, vec_in1, 0, 4 * vec_words - 1);
    $readmemh({base, "_out0.hex"}, vec_out0, 0, 4 * vec_words - 1);
    $readmemh({base, "_out1.hex"}, vec_out1, 0, 4 * vec_words - 1);
    if (vec_param[7] != 32'(INTERP_TAPS))
      fail($sformatf("%s vectors assume INTERP_TAPS = %0d, the design's default is %0d", scenario, vec_param[7], INTERP_TAPS));
  endtask

  // Active state after each strobe: refused before run and within 32 samples of a swap, accepted after 128.
  task automatic track_engine();
    int ns;
    int nss;
    int run_w;
    int len;
    int ptr;
    int active;
    int pair;
    int last_swap;
    int last_tag;
    bit last_was_swap;
    bit accepted;
    int next_state;
    int sset_i;
    ns = int'(vec_param[10]);
    nss = int'(vec_param[11]);
    run_w = int'(vec_param[9]);
    len = int'(vec_param[1][8:0]);
    if (len == 0)
      len = 1;
    ptr = 0;
    active = -1;
    last_swap = -100000;
    last_tag = -100000;
    last_was_swap = 1'b0;
    sset_i = 0;
    for (int s = 0; s < 256; s++) begin
      track_active[s] = -1;
      track_swapped_out[s] = 1'b0;
    end
    for (int s = 0; s < ns; s++) begin
      // merged pulses in one gap give one tag
      if (s > 0 && vec_strobe[s] == vec_strobe[s - 1]) begin
        track_active[s] = active;
        continue;
      end
      pair = 2 * int'(vec_strobe[s]);
      if (pair < 2 * run_w)
        accepted = 1'b0;
      else if (last_tag < 2 * run_w || pair - last_tag >= 64)
        accepted = 1'b1;
      else
        accepted = !(last_was_swap && pair - last_swap >= 4 && pair - last_swap <= 16);
      last_was_swap = 1'b0;
      if (accepted) begin
        next_state = int'(vec_sched[ptr][5:0]);
        if (next_state != active) begin
          for (int k = 0; k < s; k++)
            if (track_active[k] == active && active >= 0)
              track_swapped_out[k] = 1'b1;
          active = next_state;
          last_swap = pair;
          last_was_swap = 1'b1;
        end
      end
      last_tag = pair;
      track_active[s] = active;
      // a SCHED_SET written since the last tag is applied at this one, the last write winning
      if (sset_i < nss && int'(vec_sset[sset_i][31:16]) <= int'(vec_strobe[s])) begin
        while (sset_i < nss && int'(vec_sset[sset_i][31:16]) <= int'(vec_strobe[s])) begin
          ptr = int'(vec_sset[sset_i][7:0]);
          sset_i++;
        end
      end else begin
        ptr = (ptr + 1) % len;
      end
    end
  endtask

  task automatic vec_setup(input string scenario);
    int len;
    int entries;
    int state;
    int nss;
    logic [31:0] ctrl;
    vec_configured = 1'b0;
    len = int'(vec_param[1][8:0]);
    if (len == 0)
      len = 1;
    entries = len;
    nss = int'(vec_param[11]);
    for (int i = 0; i < nss; i++)
      if (int'(vec_sset[i][7:0]) + 1 > entries)
        entries = int'(vec_sset[i][7:0]) + 1;
    for (int s = 0; s < 64; s++)
      state_used[s] = 1'b0;
    for (int e = 0; e < entries; e++) begin
      wr(sched_addr(e, 0), vec_sched[e][31:0]);
      wr(sched_addr(e, 1), vec_sched[e][63:32]);
      state_used[vec_sched[e][5:0]] = 1'b1;
    end
    wr(REG_SCHED_LEN, vec_param[1]);
    wr(REG_FFT_CFG, vec_param[2]);
    wr(REG_AGC_CFG, vec_param[3]);
    wr(REG_FREQ_CFG, vec_param[4]);
    wr(REG_TIME_CFG, vec_param[5]);
    wr(REG_CP_THRESH, vec_param[6]);
    for (state = 0; state < 64; state++) begin
      if (!state_used[state])
        continue;
      for (int w = 0; w < 8; w++) begin
        wr(ctx_addr(0, state, w), vec_ctx0_init[state][32 * w +: 32]);
        wr(ctx_addr(1, state, w), vec_ctx1_init[state][32 * w +: 32]);
      end
      for (int r = 4 * state; r < 4 * state + 4; r++) begin
        prof_model[0][r] = vec_prof0[r];
        prof_model[1][r] = vec_prof1[r];
        for (int w = 0; w < 4; w++) begin
          wr(prof_addr(0, r, w), vec_prof0[r][32 * w +: 32]);
          wr(prof_addr(1, r, w), vec_prof1[r][32 * w +: 32]);
        end
      end
    end

    // the engine starts loading as soon as run is set, so CTRL goes last
    ctrl = vec_param[0];
    if (vec_param[9] != 0)
      ctrl[0] = 1'b0;
    wr(REG_CTRL, ctrl);
    vec_configured = 1'b1;
    core_cycles(70);
  endtask

  task automatic vec_push_word(input int w);
    logic [95:0] d0;
    logic [95:0] d1;
    for (int k = 0; k < 4; k++) begin
      d0[24 * k +: 24] = vec_in0[4 * w + k];
      d1[24 * k +: 24] = vec_in1[4 * w + k];
    end
    wait (fe_queue.size() < 2);
    fe_queue.push_back({d1, d0});
    fe_meta_queue.push_back(w);
  endtask

  task automatic wait_outputs(input int count);
    wait (vec_idx[0] >= count && vec_idx[1] >= count);
  endtask

  // Play one scenario from reset state; returns after the final compare.
  task automatic play_vectors(input string scenario, input bit final_checks);
    int ns;
    int nss;
    int run_w;
    int si;
    int ssi;
    bit gap;
    bit first;
    logic [1:0] resp;
    logic [31:0] data;
    load_vectors(scenario);
    track_engine();
    vec_setup(scenario);
    ns = int'(vec_param[10]);
    nss = int'(vec_param[11]);
    run_w = int'(vec_param[9]);
    vec_limit = 4 * vec_words;
    vec_idx[0] = 0;
    vec_idx[1] = 0;
    tags_seen[0] = 0;
    tags_seen[1] = 0;
    prior_limit = int'(vec_param[12]);
    prior_count = 0;
    prior_check_vec = 1'b1;
    for (int w = 0; w < vec_words; w++)
      vec_gap_word[w] = 1'b0;
    monitor_mode = MODE_VEC;
    si = 0;
    ssi = 0;
    for (int w = 0; w < vec_words; w++) begin
      gap = (run_w > 0 && w == run_w);
      if (si < ns && int'(vec_strobe[si]) == w)
        gap = 1'b1;
      if (ssi < nss && int'(vec_sset[ssi][31:16]) == w)
        gap = 1'b1;
      if (gap) begin
        hammer_gap = 1'b1;
        wait_outputs(4 * w);
        core_cycles(2);
        while (ssi < nss && int'(vec_sset[ssi][31:16]) == w) begin
          wr(REG_SCHED_SET, 32'h8000_0000 | vec_sset[ssi][7:0]);
          ssi++;
        end
        if (run_w > 0 && w == run_w) begin
          wr(REG_CTRL, vec_param[0]);
          core_cycles(70);
        end
        first = 1'b1;
        while (si < ns && int'(vec_strobe[si]) == w) begin
          if (!first)
            core_cycles(2);
          pulse_strobe();
          hammer_symbol = si;
          si++;
          first = 1'b0;
        end
        core_cycles(4);
        hammer_gap = 1'b0;
        vec_gap_word[w] = 1'b1;
      end
      vec_push_word(w);
    end
    wait_outputs(4 * vec_words);
    core_cycles(220);
    hammer_symbol = -1;
    if (!final_checks)
      return;
    vec_final_checks(scenario);
  endtask

  task automatic vec_final_checks(input string scenario);
    logic [31:0] data;
    logic [255:0] word0;
    logic [255:0] word1;
    int ctx_bad;
    if (vec_idx[0] != vec_limit || vec_idx[1] != vec_limit)
      fail($sformatf("%s: %0d and %0d samples at the fft port, expected %0d per chain", scenario, vec_idx[0], vec_idx[1], vec_limit));
    if (tags_seen[0] != int'(vec_param[16]) || tags_seen[1] != int'(vec_param[16]))
      fail($sformatf("%s: %0d and %0d symbol starts, expected %0d per chain", scenario, tags_seen[0], tags_seen[1], vec_param[16]));
    if (prior_count != prior_limit)
      fail($sformatf("%s: %0d prior words, model %0d", scenario, prior_count, prior_limit));
    ctx_bad = 0;
    for (int s = 0; s < 64; s++) begin
      if (!state_used[s])
        continue;
      for (int w = 0; w < 8; w++) begin
        rd(ctx_addr(0, s, w), data);
        word0[32 * w +: 32] = data;
        rd(ctx_addr(1, s, w), data);
        word1[32 * w +: 32] = data;
      end
      if (word0 !== vec_ctx0_final[s] || word1 !== vec_ctx1_final[s]) begin
        ctx_bad++;
        fail($sformatf("%s: context of state %0d after the run: chain 0 %h, model %h; chain 1 %h, model %h", scenario, s,
                       word0[127:0], vec_ctx0_final[s][127:0], word1[127:0], vec_ctx1_final[s][127:0]));
      end
    end
    rd_expect(REG_REFUSE_COUNT, 32'h0000_FFFF, vec_param[13], {scenario, " REFUSE_COUNT"});
    rd_expect(REG_SCHED_SET, 32'h8000_00FF, vec_param[14], {scenario, " SCHED_SET"});
    rd_expect(REG_STATUS, 32'h0000_0031, vec_param[15], {scenario, " STATUS"});
    rd_expect(REG_OVF0, 32'h0000_FFFF, 32'h0, {scenario, " OVF0"});
    rd_expect(REG_OVF1, 32'h0000_FFFF, 32'h0, {scenario, " OVF1"});
    $display("CHECK %s: %0d samples per chain compared, %0d mismatches, %0d prior words, %0d context entries wrong",
             scenario, vec_limit, vec_mismatches, prior_count, ctx_bad);
  endtask

  // Pass-through configuration: engine and loops off, so fft_data = fe sample.
  task automatic pass_through_setup();
    wr(REG_CTRL, CTRL_PASS);
    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5203, "ID");
    rd_expect(REG_CTRL, 32'h0000_003F, CTRL_PASS, "CTRL");
  endtask

  task automatic start_id_mode();
    wait (fe_queue.size() == 0);
    reset_streams(next_id);
    captured_end = next_id;
    monitor_mode = MODE_ID;
  endtask

  task automatic report_axi_balance();
    if (aw_handshakes != b_handshakes || ar_handshakes != r_handshakes)
      fail($sformatf("AXI: %0d writes accepted and %0d answered, %0d reads accepted and %0d answered",
                     aw_handshakes, b_handshakes, ar_handshakes, r_handshakes));
  endtask

  // TESTS
  task automatic test_workload();
    real start_ns;
    int ovf0;
    int ovf1;
    logic [31:0] data;
    watchdog_ns = 140000.0;
    power_on(1'b1);
    fe_rate = 0;
    prior_mode = 0;
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * period_a;

    // model vectors at the full rate
    play_vectors("workload", 1'b1);
    $display("FIGURE workload_vectors_end_ns %0.0f", $realtime);

    // long steady pass-through stream for the throughput window
    wr(REG_CTRL, CTRL_PASS);
    pulse_reset(1, 5.0);
    core_cycles(20);
    start_id_mode();
    id_traffic = 1'b1;
    #3000;
    throughput_cycles = 0;
    throughput_samples = 0;
    throughput_on = 1'b1;
    start_ns = $realtime;
    #60000;
    throughput_on = 1'b0;
    id_traffic = 1'b0;
    drain(120);
    id_final_check();
    rd(REG_OVF0, data);
    ovf0 = int'(data[15:0]);
    rd(REG_OVF1, data);
    ovf1 = int'(data[15:0]);
    lost_samples += ovf0 + ovf1 + (vec_limit - vec_idx[0]) + (vec_limit - vec_idx[1]);
    $display("FIGURE samples_per_kcycle %0.2f", 1000.0 * throughput_samples / throughput_cycles);
    $display("FIGURE lost_samples %0d", lost_samples);
    $display("FIGURE fifo_to_fft_gap_latency_ns %0.2f", gap_latency_max_ns);
    $display("FIGURE fe_to_fft_latency_max_ns %0.2f", latency_max_ns);
    $display("FIGURE cycles %0d", core_negedges);
    $display("window of %0d core cycles from %0.0f ns, %0d samples delivered", throughput_cycles, start_ns, throughput_samples);
    if (1000.0 * throughput_samples / throughput_cycles < 925.0)
      fail($sformatf("throughput %0.2f samples per kcycle, goal 925", 1000.0 * throughput_samples / throughput_cycles));
    if (lost_samples != 0)
      fail($sformatf("%0d samples lost", lost_samples));
  endtask

  task automatic test_funcb();
    real period;
    watchdog_ns = 120000.0;
    run_a = 1'b0;
    power_on(1'b0);
    fe_rate = 1;
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * PERIOD_B_NS;
    // clk_core must run from clk_b
    @(posedge clk_core_out);
    period = $realtime;
    @(posedge clk_core_out);
    period = $realtime - period;
    if (period < PERIOD_B_NS - 0.001 || period > PERIOD_B_NS + 0.001)
      fail($sformatf("clk_core_out period %0.4f ns in func_b, expected %0.4f", period, PERIOD_B_NS));
    play_vectors("workload", 1'b1);
    if (clk_sel_ack !== 1'b0)
      fail("clk_sel_ack left 0 in func_b");
    $display("FIGURE funcb_gap_latency_ns %0.2f", gap_latency_max_ns);

    // chain 0 alone: chain 1 words are dropped and its slots stay empty
    wr(REG_CTRL, 32'h0000_0010);
    pulse_reset(1, 5.0);
    core_cycles(20);
    start_id_mode();
    single_chain = 0;
    id_traffic = 1'b1;
    #2000;
    id_strobe_gap();
    id_traffic = 1'b1;
    #1000;
    id_traffic = 1'b0;
    drain(100);
    id_final_check();
    if (delivered[1] != 0)
      fail($sformatf("%0d chain 1 samples delivered while chain 1 was disabled", delivered[1]));
    single_chain = -1;

    // chain 1 alone at the full input rate: chain 0 words are dropped without counting
    wr(REG_CTRL, 32'h0000_0020);
    pulse_reset(1, 5.0);
    core_cycles(20);
    start_id_mode();
    single_chain = 1;
    fe_rate = 0;
    drop_until_ns = $realtime + 1.0e9;
    id_traffic = 1'b1;
    #1500;
    id_traffic = 1'b0;
    drain(200);
    if (delivered[0] != 0)
      fail($sformatf("%0d chain 0 samples delivered while chain 0 was disabled", delivered[0]));
    rd_expect(REG_OVF0, 32'h0000_FFFF, 32'h0, "OVF0 with chain 0 disabled");
    drop_until_ns = 0.0;
    single_chain = -1;
    fe_rate = 1;
    refused_after_swap();
    swaps_after_reenable(1, 20, 20, 6, 3);
    chain_on_alignment(2, 80);
    enable_change_other_chain(2, 600);
    disable_before_fold_exit();
    pair_free = 1'b0;

    // full-rate input on clk_b overflows both FIFOs; OVF counts the dropped words
    overflow_check();
  endtask

  // At the func_b rate: a strobe refused 2 samples after a swap
  // leaves the write-back with every AGC delta of the outgoing state. The
  // reference is the same pass without the refused strobe.
  task automatic refused_after_swap_pass(input bit refuse, inout real tag_delay, output int gain [2]);
    int captured;
    real word_time;
    real tag_first;
    int tags_before;
    en_state(20, 16'h0800);
    en_state(21, 16'h1000);
    en_state(22, 16'h1800);
    en_restart(32'h0000_0033);
    en_strobe();
    en_send(40, 1'b0);
    en_strobe();
    tags_before = en_tag_time[0].size();
    captured = fe_words_captured;
    en_send(1, 1'b0);
    wait (fe_words_captured > captured);
    word_time = fe_last_capture;
    if (refuse) begin
      // the swap's read, found in the reference pass, and the next read 4 cycles later
      while ($realtime < word_time + tag_delay - 12.5 * PERIOD_B_NS)
        @(negedge clk_core_out);
      pulse_strobe();
    end
    en_send(12, 1'b0);
    drain(40);
    if (en_tag_time[0].size() != tags_before + 1 + refuse) begin
      fail($sformatf("refused strobe scenario: %0d tags after the swap, expected %0d", en_tag_time[0].size() - tags_before, 1 + refuse));
    end else begin
      tag_first = en_tag_time[0][tags_before];
      if (!refuse)
        tag_delay = tag_first - word_time;
      else if (en_tag_time[0][tags_before + 1] - tag_first > 4.5 * PERIOD_B_NS)
        fail($sformatf("refused strobe scenario: second tag %0.2f ns after the swap, expected on the next read", en_tag_time[0][tags_before + 1] - tag_first));
    end
    for (int c = 0; c < 2; c++)
      ctx_gain(c, 20, gain[c]);
  endtask

  task automatic refused_after_swap();
    int reference [2];
    int gain [2];
    real tag_delay;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_schedule(4, 20, 21, 22, 20);
    wr(REG_AGC_CFG, 32'h0006_1800);
    tag_delay = 0.0;
    refused_after_swap_pass(1'b0, tag_delay, reference);
    refused_after_swap_pass(1'b1, tag_delay, gain);
    rd_expect(REG_REFUSE_COUNT, 32'h0000_FFFF, 32'h1, "REFUSE_COUNT after the refused strobe");
    for (int c = 0; c < 2; c++)
      if (gain[c] != reference[c])
        fail($sformatf("chain %0d: state 20 written back with G 0x%04h after a refused strobe, 0x%04h without it", c, gain[c], reference[c]));
    $display("CHECK refused strobe after a swap at the func_b rate: state 20 G 0x%04h and 0x%04h, reference 0x%04h and 0x%04h",
             gain[0], gain[1], reference[0], reference[1]);
    wr(REG_AGC_CFG, 32'h0008_2000);
    pair_free = 1'b0;
  endtask

  task automatic overflow_check();
    int first_id;
    int missing [2];
    logic [31:0] data;
    wr(REG_CTRL, CTRL_PASS);
    pulse_reset(1, 5.0);
    core_cycles(20);
    start_id_mode();
    first_id = next_id;
    drop_until_ns = $realtime + 1.0e9;
    fe_rate = 0;
    id_traffic = 1'b1;
    #3000;
    id_traffic = 1'b0;
    drain(200);
    for (int c = 0; c < 2; c++) begin
      missing[c] = 0;
      for (int j = first_id; j < next_id; j++)
        if (!id_seen[c][j])
          missing[c]++;
      // the last samples stay in the interpolator delay line
      missing[c] -= INTERP_DELAY;
    end
    rd(REG_OVF0, data);
    if (missing[0] == 0 || int'(data[15:0]) * 4 != missing[0])
      fail($sformatf("chain 0: %0d samples dropped at a full FIFO, OVF0 reads %0d words", missing[0], data[15:0]));
    rd(REG_OVF1, data);
    if (missing[1] == 0 || int'(data[15:0]) * 4 != missing[1])
      fail($sformatf("chain 1: %0d samples dropped at a full FIFO, OVF1 reads %0d words", missing[1], data[15:0]));
    $display("CHECK overflow: %0d and %0d samples dropped on a full FIFO", missing[0], missing[1]);
    drop_until_ns = 0.0;
  endtask

  task automatic measure_switch(input bit to_a, input bit check_counts, inout real worst_old, inout real worst_new);
    real t_old;
    real t_new;
    real old_cycles;
    real new_cycles;
    switch_old = to_a ? 2 : 1;
    switch_last_old_rise = -1.0;
    switch_last_old_fall = -1.0;
    switch_first_new_rise = -1.0;
    switch_seen_new = 1'b0;
    switch_req_ns = $realtime;
    switch_on = 1'b1;
    switch_clock(to_a);
    #25;
    switch_on = 1'b0;
    if (!switch_seen_new) begin
      fail($sformatf("no clk_core_out edge from the new source after a switch to %s", to_a ? "clk_a" : "clk_b"));
      return;
    end
    t_old = to_a ? PERIOD_B_NS : period_a;
    t_new = to_a ? period_a : PERIOD_B_NS;
    if (switch_last_old_fall < 0.0)
      switch_last_old_fall = switch_req_ns;
    old_cycles = (switch_last_old_fall - switch_req_ns) / t_old;
    new_cycles = (switch_first_new_rise - switch_last_old_fall) / t_new;
    if (old_cycles < 0.0)
      old_cycles = 0.0;
    if (check_counts) begin
      if (old_cycles > worst_old)
        worst_old = old_cycles;
      if (new_cycles > worst_new)
        worst_new = new_cycles;
      if (old_cycles > 4.0 || new_cycles > 4.0)
        fail($sformatf("switch to %s took %0.2f old and %0.2f new source cycles from clk_sel", to_a ? "clk_a" : "clk_b", old_cycles, new_cycles));
    end
  endtask

  task automatic test_clkswitch();
    real worst_old;
    real worst_new;
    real old_to_a;
    real new_to_a;
    real old_to_b;
    real new_to_b;
    watchdog_ns = 100000.0;
    power_on(1'b0);
    fe_rate = 1;
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * PERIOD_B_NS;
    pass_through_setup();
    start_id_mode();
    id_traffic = 1'b1;
    #500;
    old_to_a = 0.0;
    new_to_a = 0.0;
    old_to_b = 0.0;
    new_to_b = 0.0;
    for (int i = 0; i < 50; i++) begin
      #(real'(rnd_range(150000, 400000)) / 1000.0);
      measure_switch(1'b1, 1'b1, old_to_a, new_to_a);
      #(real'(rnd_range(150000, 400000)) / 1000.0);
      measure_switch(1'b0, 1'b1, old_to_b, new_to_b);
      if (i == 20)
        id_strobe_gap();
      if (i == 21)
        id_traffic = 1'b1;
    end
    // reversals: clk_sel turned back as soon as clk_sel_ack allows, at swept delays
    for (int i = 0; i < 24; i++) begin
      #(real'(rnd_range(100000, 200000)) / 1000.0);
      clk_sel = 1'b1;
      wait (clk_sel_ack === 1'b1);
      #(real'((i * 97) % 1500) / 1000.0);
      clk_sel = 1'b0;
      wait (clk_sel_ack === 1'b0);
      #(real'((i * 61) % 1500) / 1000.0);
      clk_sel = 1'b1;
      wait (clk_sel_ack === 1'b1);
      #(real'((i * 37) % 1500) / 1000.0);
      clk_sel = 1'b0;
      wait (clk_sel_ack === 1'b0);
    end
    // clk_a may stop once clk_b is settled
    #300;
    run_a = 1'b0;
    #1500;
    run_a = 1'b1;
    #200;
    measure_switch(1'b1, 1'b1, old_to_a, new_to_a);
    #500;
    measure_switch(1'b0, 1'b1, old_to_b, new_to_b);
    #300;
    id_traffic = 1'b0;
    drain(200);
    id_final_check();
    worst_old = old_to_a > old_to_b ? old_to_a : old_to_b;
    worst_new = new_to_a > new_to_b ? new_to_a : new_to_b;
    $display("CHECK clkswitch: 51 switches each way timed, 24 rounds of reversals, clk_a stopped once");
    $display("CHECK clkswitch from clk_sel: to clk_a %0.2f clk_b and %0.2f clk_a cycles, to clk_b %0.2f clk_a and %0.2f clk_b cycles",
             old_to_a, new_to_a, old_to_b, new_to_b);
    $display("FIGURE switch_old_cycles_max %0.2f", worst_old);
    $display("FIGURE switch_new_cycles_max %0.2f", worst_new);
    $display("FIGURE lost_samples %0d", lost_samples);
    rd_expect(REG_OVF0, 32'h0000_FFFF, 32'h0, "OVF0 after switching");
    rd_expect(REG_OVF1, 32'h0000_FFFF, 32'h0, "OVF1 after switching");
  endtask

  // One ce_upd word in flight while rst_core_n falls at a given offset.
  task automatic ce_update_under_reset(input int offset, input int row);
    logic [127:0] value;
    value = {4{rnd()}};
    post_update(0, row / 4, row % 4, value);
    core_cycles(offset);
    pulse_reset(1, 4.0 + offset);
    core_cycles(30);
  endtask

  // An AXI window write in flight while a reset falls; its response decides whether it landed.
  task automatic axi_under_reset(input int which, input int offset, input int row);
    int ticket;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] resp;
    rd(prof_addr(1, row, 0), old_value);
    if (offset % 2 == 1)
      rd(prof_addr(1, row, 0), old_value);
    new_value = rnd();
    axi_post(1'b1, prof_addr(1, row, 0), new_value, ticket);
    cfg_cycles(offset);
    pulse_reset(which, (which == 2) ? 6.0 + 2.0 * offset : 3.0 + offset);
    wait (axi_done > ticket);
    resp = axi_result_resp[ticket];
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("window write during reset %0d answered %0d", which, resp));
    core_cycles(40);
    axi_read(prof_addr(1, row, 0), data, resp);
    if (resp !== OKAY)
      fail("window read after reset not OKAY");
    else if (resp === OKAY && axi_result_resp[ticket] === OKAY && data !== new_value)
      fail($sformatf("window write answered OKAY across reset %0d at offset %0d did not land (0x%08h, expected 0x%08h)", which, offset, data, new_value));
    else if (axi_result_resp[ticket] === SLVERR && data !== old_value)
      fail($sformatf("window write answered SLVERR across reset %0d at offset %0d changed the word (0x%08h, was 0x%08h)", which, offset, data, old_value));

    // a read in flight across the same reset returns the word or SLVERR
    old_value = data;
    axi_post(1'b0, prof_addr(1, row, 0), '0, ticket);
    cfg_cycles(offset);
    pulse_reset(which, (which == 2) ? 6.0 + 2.0 * offset : 3.0 + offset);
    wait (axi_done > ticket);
    if (axi_result_resp[ticket] === OKAY && axi_result_data[ticket] !== old_value)
      fail($sformatf("window read answered OKAY across reset %0d at offset %0d returned 0x%08h, word holds 0x%08h", which, offset, axi_result_data[ticket], old_value));
    else if (axi_result_resp[ticket] !== OKAY && axi_result_resp[ticket] !== SLVERR)
      fail($sformatf("window read across reset %0d answered %0d", which, axi_result_resp[ticket]));
    core_cycles(40);
  endtask

  task automatic register_check();
    logic [1:0] resp;
    logic [31:0] data;
    logic [15:0] addresses [9];
    logic [31:0] masks [9];
    logic [31:0] resets [9];
    logic [31:0] patterns [9];
    addresses = '{REG_CTRL, REG_SCHED_LEN, REG_FFT_CFG, REG_AGC_CFG, REG_FREQ_CFG, REG_TIME_CFG, REG_CP_THRESH, REG_OVF0, REG_OVF1};
    masks = '{32'h0000_003F, 32'h0000_01FF, 32'h03FF_0003, 32'h000F_FFFF, 32'h0000_1F1F, 32'h0000_1F1F, 32'h0000_7FFF, 32'h0000_FFFF, 32'h0000_FFFF};
    resets = '{CTRL_RESET, 32'h1, 32'h0120_0002, 32'h0008_2000, 32'h0604, 32'h0604, 32'h0400, 32'h0, 32'h0};
    patterns = '{32'h0000_002A, 32'h0000_01A5, 32'h015A_0001, 32'h0005_A5A5, 32'h0000_0A15, 32'h0000_150A, 32'h0000_2A5A, 32'h0, 32'h0};
    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5203, "ID");
    rd_expect(REG_STATUS, 32'h0000_003F, 32'h0, "STATUS after reset");
    rd_expect(REG_SCHED_SET, 32'h8000_00FF, 32'h0, "SCHED_SET after reset");
    rd_expect(REG_REFUSE_COUNT, 32'h0000_FFFF, 32'h0, "REFUSE_COUNT after reset");
    for (int i = 0; i < 9; i++)
      rd_expect(addresses[i], masks[i], resets[i], $sformatf("register 0x%04h after reset", addresses[i]));
    for (int i = 0; i < 7; i++) begin
      wr(addresses[i], patterns[i]);
      rd_expect(addresses[i], masks[i], patterns[i], $sformatf("register 0x%04h read-back", addresses[i]));
      wr(addresses[i], resets[i]);
    end
    // read-only registers ignore writes
    wr(REG_ID, 32'h0);
    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5203, "ID after a write");

    // a write of any data clears an event counter
    for (int k = 0; k < 3; k++) begin
      wr(counter_addr(k), 32'hFFFF_FFFF);
      rd_expect(counter_addr(k), 32'hFFFF_FFFF, 32'h0, $sformatf("%s after a write", counter_name(k)));
    end

    // byte strobes on registers and on the three memory windows
    strobe_write_check(REG_AGC_CFG, 32'h000F_FFFF);
    strobe_write_check(REG_FFT_CFG, 32'h03FF_0003);
    strobe_write_check(REG_FREQ_CFG, 32'h0000_1F1F);
    strobe_write_check(REG_TIME_CFG, 32'h0000_1F1F);
    strobe_write_check(REG_CP_THRESH, 32'h0000_7FFF);
    strobe_write_check(sched_addr(200, 1), 32'hFFFF_FFFF);
    strobe_write_check(ctx_addr(1, 60, 3), 32'hFFFF_FFFF);
    strobe_write_check(prof_addr(0, 250, 2), 32'hFFFF_FFFF);
    wr(REG_AGC_CFG, 32'h0008_2000);
    wr(REG_FFT_CFG, 32'h0120_0002);
    wr(REG_FREQ_CFG, 32'h0604);
    wr(REG_TIME_CFG, 32'h0604);
    wr(REG_CP_THRESH, 32'h0400);

    // unmapped addresses answer DECERR
    axi_write(16'h0F00, 32'h1234_5678, resp);
    if (resp !== DECERR)
      fail($sformatf("unmapped write answered %0d, expected DECERR", resp));
    axi_read(16'h0044, data, resp);
    if (resp !== DECERR)
      fail($sformatf("unmapped read answered %0d, expected DECERR", resp));
  endtask

  // A write or read answered while the master holds bready or rready low, then rst_n. The
  // response must not survive the reset, and the master is ready from the release on.
  task automatic axi_response_across_rst_n(input bit write);
    int cycles;
    int edges;
    bit response;
    bit aw_now;
    bit w_now;
    bit ar_now;
    axi_hold = 1'b1;
    @(negedge clk_cfg_out);
    if (write) begin
      axi_bready = 1'b0;
      axi_awvalid = 1'b1;
      axi_awaddr = REG_CP_THRESH;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0000_0155;
      axi_wstrb = 4'hF;
    end else begin
      axi_rready = 1'b0;
      axi_arvalid = 1'b1;
      axi_araddr = REG_ID;
    end

    // address and data handshakes, then the response waits
    cycles = 0;
    while ((axi_awvalid || axi_wvalid || axi_arvalid) && cycles < 40) begin
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      ar_now = axi_arvalid && axi_arready;
      @(negedge clk_cfg_out);
      cycles++;
      if (aw_now)
        axi_awvalid = 1'b0;
      if (w_now)
        axi_wvalid = 1'b0;
      if (ar_now)
        axi_arvalid = 1'b0;
    end
    cfg_cycles(6);
    response = write ? axi_bvalid : axi_rvalid;
    if (!response || cycles >= 40)
      fail($sformatf("%s held by the master: no response before rst_n", write ? "write" : "read"));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;

    edges = axi_release_edges;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
    cycles = 0;
    while (axi_release_edges == edges && cycles < 100) begin
      @(negedge clk_core_out);
      cycles++;
    end
    if (axi_release_edges == edges)
      fail("no clk_cfg_out edge after rst_n");
    axi_hold = 1'b0;

    // rst_n ends the transaction that was waiting for its response
    aw_handshakes = b_handshakes;
    ar_handshakes = r_handshakes;

    // the port works again, with the registers at their reset values
    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5203, "ID after a response cut by rst_n");
    rd_expect(REG_CP_THRESH, 32'hFFFF_FFFF, 32'h0000_0400, "CP_THRESH after rst_n");
  endtask

  // rst_n falls at 40 phases of a clk_a cycle in func_a, then at 40 phases of
  // a clk_cfg cycle in func_b with clk_a stopped. clk_core_out must run on from
  // clk_b and clk_cfg_out must stop low, both without a short phase.
  task automatic reset_phase_sweep();
    real fall_ns;
    forward_check_on = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        switch_clock(1'b0);
        #100;
        run_a = 1'b0;
      end
      for (int phase = 0; phase < 40; phase++) begin
        if (mode == 0) begin
          @(posedge clk_a);
          #(real'(phase) * period_a / 40.0);
        end else begin
          @(posedge clk_cfg_out);
          #(real'(phase) * 2.0 * PERIOD_B_NS / 40.0);
        end
        rst_n = 1'b0;
        fall_ns = $realtime;
        // clk_cfg_out is low from the second clk_core edge, and clk_core_out
        // runs from clk_b from the eighth clk_b edge after the fall
        fork
          begin
            repeat (2) @(posedge clk_core_out);
            #0.001;
            if (clk_cfg_out !== 1'b0)
              fail($sformatf("clk_cfg_out not low at the second clk_core edge after rst_n fell (phase %0d of %s)", phase, mode ? "func_b" : "func_a"));
          end
          begin
            repeat (8) @(posedge clk_b);
            #0.001;
            if (core_source != 2 || forward_edge[0] != last_rise_b)
              fail($sformatf("clk_core_out not on clk_b at the eighth clk_b edge after rst_n fell (phase %0d of %s)", phase, mode ? "func_b" : "func_a"));
          end
        join
        #(40.0 - ($realtime - fall_ns));
        if (core_source != 2 || $realtime - forward_edge[0] > PERIOD_B_NS)
          fail($sformatf("clk_core_out does not run from clk_b while rst_n is low (phase %0d of %s)", phase, mode ? "func_b" : "func_a"));
        if (clk_cfg_out !== 1'b0 || $realtime - forward_edge[1] < 20.0)
          fail($sformatf("clk_cfg_out does not stay low while rst_n is low (phase %0d of %s)", phase, mode ? "func_b" : "func_a"));
        rst_n = 1'b1;
        #30;
        if (mode == 0)
          switch_clock(1'b1);
      end
    end
    // clk_a stopped while selected stops clk_core, and rst_n brings it back on clk_b
    run_a = 1'b1;
    #100;
    switch_clock(1'b1);
    run_a = 1'b0;
    #100;
    rst_n = 1'b0;
    repeat (8) @(posedge clk_b);
    #0.001;
    if (core_source != 2 || forward_edge[0] != last_rise_b)
      fail("clk_core_out not on clk_b at the eighth clk_b edge after rst_n fell with clk_a stopped while selected");
    #40;
    rst_n = 1'b1;
    #30;
    if (clk_sel_ack !== 1'b0)
      fail("clk_sel_ack is not 0 after rst_n with clk_a stopped while selected");
    switch_clock(1'b0);
    run_a = 1'b1;
    #100;
    forward_check_on = 1'b0;
    $display("CHECK reset sweep: rst_n at 40 clk_a phases in func_a and 40 clk_cfg phases in func_b, narrowest clk_core_out phase %0.4f ns, clk_cfg_out phase %0.4f ns",
             forward_min_ns[0], forward_min_ns[1]);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    int ticket;
    int row;
    watchdog_ns = 120000.0;
    power_on(1'b1);
    axi_reset_watch = 1'b1;
    register_check();
    fe_rate = 0;
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * period_a;
    pass_through_setup();
    start_id_mode();
    id_traffic = 1'b1;
    #1500;

    // fe domain alone, short and long, mid-traffic
    pulse_reset(0, 3.0);
    #1500;
    pulse_reset(0, 2500.0);
    #1500;
    pulse_reset(0, 9.0);
    #1500;

    // core domain alone, short and long; status shows it while held
    pulse_reset(1, 2.0);
    #1500;
    rst_core_n = 1'b0;
    core_reset_at = $realtime;
    #200;
    axi_read(REG_STATUS, data, resp);
    if (resp !== OKAY || data[1] !== 1'b1)
      fail($sformatf("STATUS during a core reset: 0x%08h resp %0d, core-in-reset bit expected", data, resp));
    axi_read(ctx_addr(0, 5, 0), data, resp);
    if (resp !== SLVERR)
      fail($sformatf("context window read during a core reset answered %0d, expected SLVERR", resp));
    #800;
    rst_core_n = 1'b1;
    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
    // access in the first cycle after the reset ends
    axi_read(prof_addr(0, 7, 1), data, resp);
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("window read just after a core reset answered %0d", resp));
    post_update(0, 1, 3, 128'h1234_5678_9abc_def0_0fed_cba9_8765_4321);
    #1500;

    // ce_upd transfers at every phase of a core reset
    for (int offset = 0; offset < 5; offset++)
      ce_update_under_reset(offset, 20 + offset);
    wait (upd_queue.size() == 0 && !ce_upd_valid);
    core_cycles(10);
    for (int r = 0; r < 64; r++) begin
      if (r != 7 && (r < 20 || r >= 25))
        continue;
      for (int w = 0; w < 4; w++) begin
        axi_read(prof_addr(0, r, w), data, resp);
        if (r == 7 && resp === OKAY && data !== prof_model[0][r][32 * w +: 32])
          fail($sformatf("delay profile row %0d word %0d is 0x%08h after its update, expected 0x%08h", r, w, data, prof_model[0][r][32 * w +: 32]));
        if (r != 7 && data !== prof_model[0][r][32 * w +: 32])
          fail($sformatf("ce_upd across a core reset: row %0d word %0d is 0x%08h, expected 0x%08h", r, w, data, prof_model[0][r][32 * w +: 32]));
      end
    end
    if (upd_accepted != upd_posted)
      fail($sformatf("%0d ce_upd words posted, %0d accepted", upd_posted, upd_accepted));

    // AXI window writes at every phase of core and cfg resets
    for (int offset = 0; offset < 6; offset++)
      axi_under_reset(1, offset, 40 + offset);

    // cfg resets: the fe stream pauses because the reset turns the loops back on
    id_traffic = 1'b0;
    drain(80);
    for (int offset = 0; offset < 6; offset++) begin
      axi_under_reset(2, offset, 50 + offset);
      wr(REG_CTRL, CTRL_PASS);
    end
    // register write held in reset must not land
    axi_post(1'b1, REG_CP_THRESH, 32'h0000_0123, ticket);
    rst_cfg_n = 1'b0;
    cfg_cycles(8);
    axi_write(REG_TIME_CFG, 32'h0000_0A0A, resp);
    if (resp !== SLVERR)
      fail($sformatf("register write during a cfg reset answered %0d, expected SLVERR", resp));
    #400;
    rst_cfg_n = 1'b1;
    axi_read(REG_CTRL, data, resp);
    if (resp === OKAY && data !== CTRL_RESET)
      fail($sformatf("CTRL read just after a cfg reset is 0x%08h, expected the reset value", data));
    else if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("CTRL read just after a cfg reset answered %0d", resp));
    cfg_cycles(8);
    rd_expect(REG_TIME_CFG, 32'hFFFF_FFFF, 32'h0000_0604, "TIME_CFG after a write refused in reset");
    rd_expect(REG_CP_THRESH, 32'hFFFF_FFFF, 32'h0000_0400, "CP_THRESH after a cfg reset");
    rd_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after a cfg reset");
    wr(REG_CTRL, CTRL_PASS);
    strobe_mark = 1'b0;
    id_traffic = 1'b1;
    #1500;

    // whole block: the stream stops while the registers return to reset values
    rst_n = 1'b0;
    #30;
    id_traffic = 1'b0;
    #400;
    rst_n = 1'b1;
    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
    switch_clock(1'b1);
    rd_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after rst_n");
    wr(REG_CTRL, CTRL_PASS);
    id_traffic = 1'b1;
    #1500;
    id_strobe_gap();
    id_traffic = 1'b1;
    #1000;
    id_traffic = 1'b0;
    drain(120);
    id_final_check();
    rd_expect(REG_OVF0, 32'h0000_FFFF, 32'h0, "OVF0 after resets");
    rd_expect(REG_OVF1, 32'h0000_FFFF, 32'h0, "OVF1 after resets");
    report_axi_balance();
    row = 0;
    ticket = 0;
    for (int j = 1; j < next_id; j++) begin
      if (id_must_drop[j])
        row++;
      if (id_drop_ok[j] && !id_seen[0][j])
        ticket++;
    end
    if (row == 0)
      fail("no word was sent while the fe logic was in reset");
    $display("CHECK resets: %0d samples sent into a held fe port, %0d samples of chain 0 dropped in reset windows", row, ticket);

    // responses held across rst_n, after the balance because they are never answered
    axi_response_across_rst_n(1'b1);
    axi_response_across_rst_n(1'b0);
    $display("CHECK resets: AXI outputs judged at %0d first clk_cfg_out edges after rst_n", axi_release_edges);
    reset_phase_sweep();
    $display("FIGURE lost_samples %0d", lost_samples);
    $display("FIGURE fe_to_fft_latency_max_ns %0.2f", latency_max_ns);
  endtask

  // Strobe in the first cycles after a core reset: trained entries stay as they are.
  task automatic strobe_after_core_reset(input string scenario);
    logic [31:0] data;
    logic [255:0] word0;
    logic [255:0] word1;
    monitor_mode = MODE_FREE;
    prior_check_vec = 1'b0;
    for (int k = 0; k < 8; k++) begin
      drain(60);
      pulse_reset(1, 1.5);
      wait (core_quiet == 1'b0 && rst_core_n);
      core_cycles(k);
      pulse_strobe();
      core_cycles(4);
      free_expect_tag = 1'b1;
      free_tag_required = (k >= 5);
      for (int w = 0; w < 40; w++)
        vec_push_word(w);
      drain(60);
      free_expect_tag = 1'b0;
    end
    // a strobe while rst_core_n is held must leave no tag behind
    drain(60);
    rst_core_n = 1'b0;
    core_cycles(6);
    pulse_strobe();
    core_cycles(4);
    rst_core_n = 1'b1;
    core_cycles(12);
    free_expect_tag = 1'b0;
    for (int w = 0; w < 16; w++)
      vec_push_word(w);
    drain(60);

    core_cycles(300);
    for (int s = 0; s < 64; s++) begin
      if (!state_used[s])
        continue;
      for (int w = 0; w < 8; w++) begin
        rd(ctx_addr(0, s, w), data);
        word0[32 * w +: 32] = data;
        rd(ctx_addr(1, s, w), data);
        word1[32 * w +: 32] = data;
      end
      if (word0 !== vec_ctx0_final[s] || word1 !== vec_ctx1_final[s])
        fail($sformatf("state %0d context changed by strobes after core resets: chain 0 %h, expected %h", s, word0[127:0], vec_ctx0_final[s][127:0]));
    end
    $display("CHECK strobes after core reset: %0d of 8 tagged", free_tag_hits);
  endtask

  // CHAIN ENABLE SCENARIOS
  // Both chains receive the same words here. Once both are enabled, the two
  // samples of a pair must be equal, after the interpolator's older samples.
  bit en_pair_check = 1'b0;
  int en_skip = 0;
  int en_compared = 0;
  int en_pair_errors = 0;
  logic [35:0] en_value0;
  int en_cycle0 = -10;
  int en_abs_i [2];
  real en_tag_time [2][$];

  always @(negedge clk_core_out) begin : chain_enable_monitor
    int c;
    if (monitor_armed && fft_valid) begin
      c = int'(fft_chain);
      en_abs_i[c] = $signed(fft_data[17:0]) < 0 ? -int'($signed(fft_data[17:0])) : int'($signed(fft_data[17:0]));
      if (fft_sym_start)
        en_tag_time[c].push_back($realtime);
      if (c == 0) begin
        en_value0 = fft_data;
        en_cycle0 = core_negedges;
      end else if (en_pair_check && en_skip > 0) begin
        en_skip--;
      end else if (en_pair_check) begin
        en_compared++;
        if (en_cycle0 != core_negedges - 1 || fft_data !== en_value0) begin
          en_pair_errors++;
          if (en_pair_errors <= 4)
            fail($sformatf("chain enable: chain 1 sample I %0d Q %0d, its pair's chain 0 sample I %0d Q %0d (%0d cycles earlier)",
                           $signed(fft_data[17:0]), $signed(fft_data[35:18]), $signed(en_value0[17:0]), $signed(en_value0[35:18]),
                           core_negedges - en_cycle0));
        end
      end
    end
  end

  // Words with the same samples on both chains: a constant (I 1000, Q 0) or distinct samples.
  int en_next_sample = 1;

  task automatic en_send(input int words, input bit distinct);
    logic [95:0] d;
    repeat (words) begin
      for (int k = 0; k < 4; k++) begin
        d[24 * k +: 24] = distinct ? id_sample(en_next_sample, 0) : {12'd0, 12'd1000};
        en_next_sample++;
      end
      wait (fe_queue.size() < 2);
      fe_queue.push_back({d, d});
      fe_meta_queue.push_back(0);
    end
  endtask

  // Context word 0 holds G and the low bits of P; every other loop field starts at 0.
  task automatic en_state(input int state, input logic [15:0] gain);
    for (int c = 0; c < 2; c++)
      for (int w = 0; w < 4; w++)
        wr(ctx_addr(c, state, w), w == 0 ? {16'd0, gain} : 32'd0);
  endtask

  task automatic en_schedule(input int length, input int first, input int second, input int third, input int fourth);
    int states [4];
    states = '{first, second, third, fourth};
    for (int e = 0; e < length; e++) begin
      wr(sched_addr(e, 0), 32'(states[e]));
      wr(sched_addr(e, 1), 32'd0);
    end
    wr(REG_SCHED_LEN, 32'(length));
  endtask

  // Engine off, core reset on a clk_fe edge (so every pass keeps one slot phase), then CTRL.
  task automatic en_restart(input logic [31:0] ctrl);
    drain(40);
    wr(REG_CTRL, {ctrl[31:1], 1'b0});
    @(posedge clk_fe);
    pulse_reset(1, 5.0);
    wait (core_quiet == 1'b0 && rst_core_n);
    core_cycles(20);
    wr(REG_CTRL, ctrl);
    core_cycles(100);
  endtask

  task automatic en_strobe();
    drain(40);
    pulse_strobe();
    core_cycles(4);
  endtask

  task automatic ctx_gain(input int chain, input int state, output int gain);
    logic [31:0] data;
    rd(ctx_addr(chain, state, 0), data);
    gain = int'(data[15:0]);
  endtask

  // A chain disabled across swaps keeps its own state and is
  // written back at every swap (interface specification, Symbol strobe).
  task automatic chain_off_across_swaps();
    int gain;
    int leaving;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h0800);
    en_state(2, 16'h1000);
    en_schedule(2, 1, 2, 0, 0);
    wr(REG_AGC_CFG, 32'h0006_1800);
    en_restart(32'h0000_0033);
    en_strobe();
    en_send(35, 1'b0);
    wr(REG_CTRL, 32'h0000_0013);
    en_send(35, 1'b0);
    en_strobe();
    en_send(35, 1'b0);
    en_strobe();
    en_send(35, 1'b0);
    ctx_gain(1, 2, gain);
    if (gain != 16'h1000)
      fail($sformatf("chain 1 disabled: state 2 entry G 0x%04h after its unchanged write-back, expected 0x1000", gain));
    wr(REG_CTRL, 32'h0000_0033);
    en_send(35, 1'b0);
    drain(40);
    leaving = en_abs_i[1];
    en_strobe();
    en_send(35, 1'b0);
    ctx_gain(1, 1, gain);
    if (gain <= 16'h0800)
      fail($sformatf("chain 1: state 1 entry G 0x%04h after its write-back, the loaded value was 0x0800", gain));
    en_strobe();
    en_send(5, 1'b0);
    drain(40);
    if (4 * en_abs_i[1] < 3 * leaving)
      fail($sformatf("chain 1 back in state 1: |I| %0d, it left state 1 at %0d", en_abs_i[1], leaving));
    $display("CHECK chain disabled across swaps: chain 1 |I| %0d on leaving state 1, %0d on its return, entry G 0x%04h",
             leaving, en_abs_i[1], gain);
    wr(REG_AGC_CFG, 32'h0008_2000);
  endtask

  // A chain enabled inside a symbol runs the state of that symbol.
  task automatic chain_on_inside_symbol();
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h0800);
    en_state(2, 16'h1000);
    en_schedule(2, 1, 2, 0, 0);
    en_restart(32'h0000_0031);
    en_strobe();
    en_send(35, 1'b0);
    wr(REG_CTRL, 32'h0000_0011);
    en_send(35, 1'b0);
    en_strobe();
    en_send(20, 1'b0);
    core_cycles(300);
    en_compared = 0;
    en_pair_errors = 0;
    en_skip = 8;
    en_pair_check = 1'b1;
    wr(REG_CTRL, 32'h0000_0031);
    en_send(40, 1'b0);
    drain(40);
    en_pair_check = 1'b0;
    if (en_compared < 100)
      fail($sformatf("chain enabled inside a symbol: only %0d pairs compared", en_compared));
    $display("CHECK chain enabled inside a symbol: %0d pairs compared, %0d differ", en_compared, en_pair_errors);
  endtask

  function automatic int usat16(input int value);
    return value < 0 ? 0 : value > 65535 ? 65535 : value;
  endfunction

  // Gain written back for a state that took n samples of the constant input (I 1000, Q 0)
  // at P 0, with the deltas of all its samples (specification, Rotator and AGC).
  function automatic int agc_gain_after(input int gain, input int samples, input int target, input int shift);
    int delta [$];
    int coefficient;
    int y;
    int power;
    for (int n = 0; n < samples; n++) begin
      if (n >= 8)
        gain = usat16(gain + delta[n - 8]);
      coefficient = (gain * 2047) >>> 12;  // cosine Q[256]
      y = (1000 * coefficient + 1024) >>> 11;
      y = y > 32767 ? 32767 : y;
      power = (y * y) >>> 15;
      power = power > 65535 ? 65535 : power;
      delta.push_back((target - power) >>> shift);
    end
    for (int n = samples < 8 ? 0 : samples - 8; n < samples; n++)
      gain = usat16(gain + delta[n]);
    return gain;
  endfunction

  // Samples of one chain at the FFT port before and from the first tag of either chain
  bit agc_watch = 1'b0;
  int agc_chain = 0;
  int agc_before_tag = 0;
  int agc_from_tag = 0;
  int agc_first_edge = -1;
  bit agc_tag_seen = 1'b0;
  bit agc_chain_tagged = 1'b0;
  int agc_cut_samples = 0;  // samples of B before the disable

  task automatic agc_watch_start(input int chain);
    agc_chain = chain;
    agc_before_tag = 0;
    agc_from_tag = 0;
    agc_first_edge = -1;
    agc_tag_seen = 1'b0;
    agc_chain_tagged = 1'b0;
    agc_watch = 1'b1;
  endtask

  always @(negedge clk_core_out) begin : reenable_watcher
    if (agc_watch && fft_valid) begin
      if (fft_sym_start)
        agc_tag_seen = 1'b1;
      if (int'(fft_chain) == agc_chain) begin
        if (agc_first_edge < 0)
          agc_first_edge = core_rises;
        if (fft_sym_start)
          agc_chain_tagged = 1'b1;
        if (agc_tag_seen)
          agc_from_tag++;
        else
          agc_before_tag++;
      end
    end
  end

  // States 1 (A), 2 (B) and 3 (C) in turn, AGC on, the other loops off. The chain is
  // disabled in A and swaps to B without a sample. With a lead, the strobe to B comes that
  // many cycles before the disable's response instead, so that the chain is disabled within
  // its first samples of B and A is written back once the chain has drained. The chain is
  // enabled again with a strobe delay cycles after the response. B must be written back
  // with the deltas of its own samples on that chain, since A's last deltas are dropped
  // with A's write-back.
  task automatic swap_after_reenable(input int chain, input int words, input int delay, input int lead,
                                     output int samples, output int join_delay);
    int gain;
    int expected;
    int start;
    int latency;
    logic [31:0] data;
    string where;
    for (int c = 0; c < 2; c++)
      for (int state = 1; state <= 3; state++)
        wr(ctx_addr(c, state, 0), state == 1 ? 32'h0000_0800 : 32'h0000_1000);
    en_restart(32'h0000_0033);
    en_strobe();
    en_send(35, 1'b0);
    drain(40);
    agc_cut_samples = 0;
    if (lead > 0) begin
      // the response latency is taken from a first write, and the later of
      // the disable and the strobe waits for the other
      fork
        en_send(words, 1'b0);
        begin
          core_cycles(80);
          start = core_rises;
          wr(REG_CTRL, 32'h0000_0033);
          latency = bvalid_rise_edge - start;
          agc_watch_start(chain);
          fork
            begin
              core_cycles(lead - latency);
              wr(REG_CTRL, chain == 0 ? 32'h0000_0023 : 32'h0000_0013);
            end
            begin
              core_cycles(latency - lead);
              pulse_strobe();
            end
          join
        end
      join
      drain(40);
      agc_watch = 1'b0;
      agc_cut_samples = agc_from_tag;
    end else begin
      wr(REG_CTRL, chain == 0 ? 32'h0000_0023 : 32'h0000_0013);
      en_send(words, 1'b0);
      en_strobe();
    end
    en_send(words, 1'b0);
    wr(ctx_addr(chain, 2, 4), 32'hDEAD_BEEF);
    fork
      en_send(48, 1'b0);
      begin
        core_cycles(80);
        agc_watch_start(chain);
        wr(REG_CTRL, 32'h0000_0033);
        while (core_rises < bvalid_rise_edge + delay)
          @(negedge clk_core_out);
        pulse_strobe();
      end
    join
    drain(60);
    agc_watch = 1'b0;
    samples = agc_cut_samples + agc_before_tag;
    join_delay = agc_first_edge - bvalid_rise_edge;
    where = $sformatf("chain %0d enabled again, strobe %0d cycles after the response", chain, delay);
    if (lead > 0)
      where = $sformatf("%s, %0d samples of B before the disable", where, agc_cut_samples);
    rd_expect(REG_REFUSE_COUNT, 32'h0000_FFFF, 32'h0, {where, ": REFUSE_COUNT"});
    rd(ctx_addr(chain, 2, 4), data);
    if (!agc_tag_seen || agc_first_edge < 0) begin
      samples = -1;
      fail($sformatf("%s: no tag or no sample of the chain at the FFT port", where));
    end else if (data != 0) begin
      fail($sformatf("%s: state 2 word 4 0x%08h, no write-back of B", where, data));
    end else begin
      ctx_gain(chain, 2, gain);
      // a swap without a sample drops B's own pending deltas too
      expected = agc_chain_tagged ? agc_gain_after(16'h1000, samples, 16'h1800, 6) : 16'h1000;
      if (gain != expected)
        fail($sformatf("%s: state 2 written back with G 0x%04h after %0d samples of B, expected 0x%04h",
                       where, gain, samples, expected));
      $display("CHECK %s: %0d samples of B before the swap, G 0x%04h written back, first sample %0d cycles after the response",
               where, samples, gain, join_delay);
    end
  endtask

  // The first strobe comes right after the response, so it is tagged on the first read
  // after the flush. Later strobes step through the chain's first reads until a swap
  // lands inside its first 8 samples, and fail if none does. The last delay that put the
  // tag on the chain's first sample is kept for the passes with a disable in B.
  task automatic swaps_after_reenable(input int chain, input int first_words, input int words, input int step, input int passes);
    int samples;
    int join_delay;
    int unused;
    int landed;
    int first_read;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h0800);
    en_state(2, 16'h1000);
    en_state(3, 16'h1000);
    en_schedule(3, 1, 2, 3, 0);
    wr(REG_AGC_CFG, 32'h0006_1800);
    swap_after_reenable(chain, first_words, 0, 0, samples, join_delay);
    first_read = agc_chain_tagged && samples == 0 ? 0 : -1;
    landed = 0;
    for (int k = 0; k < passes && landed == 0 && samples < 8; k++) begin
      swap_after_reenable(chain, words, join_delay - 16 + step * k, 0, samples, unused);
      if (samples > 0 && samples < 8)
        landed++;
      if ((samples > 0 && first_read < 0) || (agc_chain_tagged && samples == 0))
        first_read = join_delay - 16 + step * k;
    end
    if (landed == 0)
      fail($sformatf("chain %0d enabled again: no swap landed on samples 1 to 7 of the chain", chain));
    // disabled on samples 1 to 7 of B, and swapped to C on the chain's first samples
    landed = 0;
    for (int lead = 10; lead <= 22 && landed == 0; lead += 6) begin
      swap_after_reenable(chain, words, first_read, lead, samples, unused);
      if (agc_cut_samples > 0 && agc_chain_tagged && samples < 8)
        landed++;
    end
    if (landed == 0)
      fail($sformatf("chain %0d disabled within B's first 8 samples: no pass swapped to C inside them", chain));
    wr(REG_AGC_CFG, 32'h0008_2000);
  endtask

  // After each re-enable both chains read words of one clk_fe cycle.
  task automatic chain_on_alignment(input int changes, input int words);
    int total;
    int wrong;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_restart(CTRL_PASS);
    total = 0;
    wrong = 0;
    for (int k = 0; k < changes; k++) begin
      fork
        en_send(words, 1'b1);
        begin
          core_cycles(200 + 8 * k);
          wr(REG_CTRL, 32'h0000_0010);
          core_cycles(300 + 203 * k);
          en_compared = 0;
          en_pair_errors = 0;
          en_skip = 8;
          en_pair_check = 1'b1;
          wr(REG_CTRL, CTRL_PASS);
        end
      join
      drain(40);
      en_pair_check = 1'b0;
      total += en_compared;
      wrong += en_pair_errors;
      if (en_compared < 100)
        fail($sformatf("chain enable change %0d: only %0d pairs compared", k, en_compared));
    end
    $display("CHECK chains after re-enable: %0d pairs compared, %0d differ", total, wrong);
  endtask

  // RAMP ACROSS ENABLE CHANGES
  // Both chains receive one ramp: sample n has I = n mod 2000 - 1000 and
  // Q = n / 2000 mod 2000 - 1000. At unity gain a watched chain must give
  // every sample of it, each one step after the last.
  bit ramp_traffic = 1'b0;
  int ramp_next = 0;
  bit ramp_watch [2] = '{1'b0, 1'b0};
  int ramp_prev [2] = '{-1, -1};
  int ramp_seen [2] = '{0, 0};
  int ramp_lost [2] = '{0, 0};

  function automatic logic [23:0] ramp_sample(input int n);
    int i_value;
    int q_value;
    logic [11:0] i_bits;
    logic [11:0] q_bits;
    i_value = (n % 2000) - 1000;
    q_value = ((n / 2000) % 2000) - 1000;
    i_bits = i_value[11:0];
    q_bits = q_value[11:0];
    return {q_bits, i_bits};
  endfunction

  always @(negedge clk_fe) begin : ramp_producer
    logic [95:0] d;
    if (ramp_traffic && fe_queue.size() < 2) begin
      for (int k = 0; k < 4; k++)
        d[24 * k +: 24] = ramp_sample(ramp_next + k);
      ramp_next += 4;
      fe_queue.push_back({d, d});
      fe_meta_queue.push_back(0);
    end
  end

  always @(negedge clk_core_out) begin : ramp_monitor
    int c;
    int i_value;
    int q_value;
    int n;
    if (monitor_armed && fft_valid) begin
      c = int'(fft_chain);
      ramp_seen[c]++;
      i_value = int'($signed(fft_data[17:0]));
      q_value = int'($signed(fft_data[35:18]));
      n = (i_value + 1000) + 2000 * (q_value + 1000);
      if (!ramp_watch[c]) begin
        ramp_prev[c] = -1;
      end else if (i_value < -1000 || i_value > 999 || q_value < -1000 || q_value > 999) begin
        fail($sformatf("chain %0d: FFT sample I %0d Q %0d is not a ramp sample", c, i_value, q_value));
      end else begin
        if (ramp_prev[c] >= 0 && n != ramp_prev[c] + 1) begin
          if (n > ramp_prev[c])
            ramp_lost[c] += n - ramp_prev[c] - 1;
          fail($sformatf("chain %0d: ramp sample %0d follows %0d at the FFT port", c, n, ramp_prev[c]));
        end
        ramp_prev[c] = n;
      end
    end
  end

  // The enable of one chain goes off and on again while the other chain is
  // watched. Once the chain is back for 8 samples both chains leave on one pair.
  task automatic enable_change_other_chain(input int changes, input int settle);
    int pairs;
    int wrong;
    int back;
    int delay;
    int other;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h1000);
    en_schedule(1, 1, 0, 0, 0);
    en_restart(32'h0000_0031);
    en_strobe();
    ramp_next = 0;
    ramp_traffic = 1'b1;
    core_cycles(400);
    pairs = 0;
    wrong = 0;
    for (int watched = 0; watched < 2; watched++) begin
      other = 1 - watched;
      ramp_lost[watched] = 0;
      ramp_watch[watched] = 1'b1;
      for (int k = 0; k < changes; k++) begin
        en_pair_check = 1'b0;
        wr(REG_CTRL, watched == 0 ? 32'h0000_0011 : 32'h0000_0021);
        delay = changes > 1 ? 300 + 1500 * k / (changes - 1) : 300;
        core_cycles(delay);
        back = ramp_seen[other];
        wr(REG_CTRL, 32'h0000_0031);
        wait (ramp_seen[other] >= back + 8);
        en_compared = 0;
        en_pair_errors = 0;
        en_skip = 0;
        en_pair_check = 1'b1;
        core_cycles(settle);
        en_pair_check = 1'b0;
        pairs += en_compared;
        wrong += en_pair_errors;
        if (en_compared < 100)
          fail($sformatf("chain %0d enabled again (change %0d): only %0d pairs compared", other, k, en_compared));
      end
      ramp_watch[watched] = 1'b0;
    end
    ramp_traffic = 1'b0;
    drain(40);
    $display("CHECK enable change of the other chain: %0d and %0d samples lost on chains 0 and 1, %0d pairs compared, %0d differ",
             ramp_lost[0], ramp_lost[1], pairs, wrong);
  endtask

  // FAST ENABLE CHANGES OF THE OTHER CHAIN
  // Cycles between two chain 0 samples at the FFT port, the longest since cleared.
  int run_gap_last = -1;
  int run_gap_max = 0;

  always @(negedge clk_core_out) begin : running_chain_gap
    if (monitor_armed && fft_valid && fft_chain == 1'b0) begin
      if (run_gap_last >= 0 && core_negedges - run_gap_last > run_gap_max)
        run_gap_max = core_negedges - run_gap_last;
      run_gap_last = core_negedges;
    end
  end

  // Chain 1's enable goes off and on again many times, at spacings drawn once
  // per run, while chain 0, whose enable never changes, is watched at the full
  // front-end rate. Chain 0 must give every ramp sample, drop no word, and wait
  // no longer between samples than in steady traffic plus one read slot (4
  // cycles). After the last change both chains must leave on one pair.
  task automatic enable_toggles_other_chain(input int changes);
    int off_cycles;
    int on_cycles;
    int steady_gap;
    int change_gap;
    int back;
    logic [31:0] ovf_before;
    logic [31:0] ovf_after;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h1000);
    en_schedule(1, 1, 0, 0, 0);
    en_restart(32'h0000_0031);
    en_strobe();
    ramp_next = 0;
    ramp_traffic = 1'b1;
    core_cycles(400);
    rd(REG_OVF0, ovf_before);
    ramp_lost[0] = 0;
    ramp_watch[0] = 1'b1;
    run_gap_last = -1;
    run_gap_max = 0;
    core_cycles(3000);
    steady_gap = run_gap_max;
    run_gap_max = 0;
    off_cycles = rnd_range(100, 200);
    on_cycles = rnd_range(150, 300);
    for (int k = 0; k < changes; k++) begin
      wr(REG_CTRL, 32'h0000_0011);
      core_cycles(off_cycles);
      wr(REG_CTRL, 32'h0000_0031);
      core_cycles(on_cycles);
    end
    back = ramp_seen[1];
    wait (ramp_seen[1] >= back + 8);
    en_compared = 0;
    en_pair_errors = 0;
    en_skip = 0;
    en_pair_check = 1'b1;
    core_cycles(600);
    en_pair_check = 1'b0;
    change_gap = run_gap_max;
    ramp_watch[0] = 1'b0;
    rd(REG_OVF0, ovf_after);
    ramp_traffic = 1'b0;
    drain(40);
    if (change_gap > steady_gap + 4)
      fail($sformatf("chain 0 waited %0d cycles between samples while chain 1's enable changed, %0d in steady traffic", change_gap, steady_gap));
    if (ovf_after[15:0] != ovf_before[15:0])
      fail($sformatf("OVF0 went from %0d to %0d while chain 1's enable changed", ovf_before[15:0], ovf_after[15:0]));
    if (en_compared < 100)
      fail($sformatf("after fast enable changes: only %0d pairs compared", en_compared));
    $display("CHECK fast enable changes of the other chain: %0d changes, %0d cycles off and %0d on, %0d samples lost on chain 0, %0d words dropped, longest chain 0 wait %0d cycles (%0d in steady traffic), %0d pairs compared, %0d differ",
             changes, off_cycles, on_cycles, ramp_lost[0], int'(ovf_after[15:0]) - int'(ovf_before[15:0]), change_gap, steady_gap, en_compared, en_pair_errors);
  endtask

  // From both chains off, chain 0 is enabled alone and chain 1 by a second
  // write 0 to 90 clk_core cycles after the first one's response, inside or
  // after chain 0's flush. Once chain 1 has given 8 samples, both chains must
  // leave on one pair.
  task automatic enable_during_other_flush();
    int delays [6] = '{0, 10, 25, 40, 60, 90};
    int back;
    int pairs;
    int wrong;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h1000);
    en_schedule(1, 1, 0, 0, 0);
    en_restart(32'h0000_0031);
    en_strobe();
    ramp_next = 0;
    ramp_traffic = 1'b1;
    core_cycles(400);
    pairs = 0;
    wrong = 0;
    for (int k = 0; k < 6; k++) begin
      wr(REG_CTRL, 32'h0000_0001);
      core_cycles(200);
      wr(REG_CTRL, 32'h0000_0011);
      core_cycles(delays[k]);
      wr(REG_CTRL, 32'h0000_0031);
      back = ramp_seen[1];
      wait (ramp_seen[1] >= back + 8);
      en_compared = 0;
      en_pair_errors = 0;
      en_skip = 0;
      en_pair_check = 1'b1;
      core_cycles(400);
      en_pair_check = 1'b0;
      pairs += en_compared;
      wrong += en_pair_errors;
      if (en_compared < 100)
        fail($sformatf("chain 1 enabled %0d cycles after chain 0: only %0d pairs compared", delays[k], en_compared));
    end
    ramp_traffic = 1'b0;
    drain(40);
    $display("CHECK chain enabled during the other chain's flush: 6 delays from 0 to 90 cycles, %0d pairs compared, %0d differ", pairs, wrong);
  endtask

  // Words with a constant chain 0 (I 1000) and, if asked, a square wave on chain 1.
  bit square_chain0 = 1'b0;  // the square wave also on chain 0

  task automatic en_send_square(input int words, input bit square);
    logic [95:0] d0;
    logic [95:0] d1;
    int level [4];
    level = '{-1800, 1800, 1800, -1800};
    repeat (words) begin
      for (int k = 0; k < 4; k++) begin
        d0[24 * k +: 24] = square && square_chain0 ? {12'd0, 12'(level[k])} : {12'd0, 12'd1000};
        d1[24 * k +: 24] = square ? {12'd0, 12'(level[k])} : {12'd0, 12'd1000};
      end
      wait (fe_queue.size() < 2);
      fe_queue.push_back({d1, d0});
      fe_meta_queue.push_back(0);
    end
  endtask

  // Loop fields of one context entry: FQ, FI, MU, TI
  task automatic ctx_loop(input int chain, input int state, output logic [23:0] fq, output logic [23:0] fi,
                          output logic [15:0] mu, output logic [23:0] ti);
    logic [31:0] data [4];
    for (int w = 0; w < 4; w++)
      rd(ctx_addr(chain, state, w), data[w]);
    fq = data[1][31:8];
    fi = data[2][23:0];
    mu = {data[3][7:0], data[2][31:24]};
    ti = data[3][31:8];
  endtask

  // The symbol in which a chain is enabled again gives no estimates,
  // so the next fold leaves the outgoing state as loaded (interface specification, Symbol strobe).
  task automatic estimates_after_reenable();
    logic [23:0] fq;
    logic [23:0] fi;
    logic [15:0] mu;
    logic [23:0] ti;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    wr(REG_TIME_CFG, 32'h0000_0000);
    en_state(1, 16'h1000);
    en_state(2, 16'h1000);
    en_state(3, 16'h1000);
    en_schedule(3, 1, 2, 3, 0);
    en_restart(32'h0000_003D);
    en_strobe();
    en_send_square(35, 1'b1);
    wr(REG_CTRL, 32'h0000_001D);
    en_send_square(35, 1'b0);
    en_strobe();
    en_send_square(35, 1'b0);
    wr(REG_CTRL, 32'h0000_003D);
    en_send_square(35, 1'b1);
    en_strobe();
    en_send_square(45, 1'b0);
    drain(60);
    for (int state = 1; state <= 2; state++) begin
      ctx_loop(1, state, fq, fi, mu, ti);
      if (fq != 0 || fi != 0 || mu != 0 || ti != 0)
        fail($sformatf("chain 1 enabled again in symbol 2: state %0d entry FQ 0x%06h FI 0x%06h MU 0x%04h TI 0x%06h, expected all as loaded (0)",
                       state, fq, fi, mu, ti));
    end
    $display("CHECK chain enabled again inside a symbol: chain 1 state 2 MU 0x%04h TI 0x%06h after its write-back", mu, ti);
    wr(REG_TIME_CFG, 32'h0000_0604);
  endtask

  // Words of a complex tone, the same on both chains: amplitude TONE_LEVEL, offset
  // TONE_CYCLES cycles per sample, phase carried from word to word.
  localparam real TONE_LEVEL = 1500.0;
  real tone_phase = 0.0;

  task automatic en_send_tone(input int words, input real cycles);
    logic [95:0] d;
    int i_value;
    int q_value;
    repeat (words) begin
      for (int k = 0; k < 4; k++) begin
        i_value = $rtoi($floor(TONE_LEVEL * $cos(6.283185307179586 * tone_phase) + 0.5));
        q_value = $rtoi($floor(TONE_LEVEL * $sin(6.283185307179586 * tone_phase) + 0.5));
        d[24 * k +: 24] = {12'(q_value), 12'(i_value)};
        tone_phase += cycles;
        if (tone_phase >= 1.0)
          tone_phase -= 1.0;
        if (tone_phase < 0.0)
          tone_phase += 1.0;
      end
      wait (fe_queue.size() < 2);
      fe_queue.push_back({d, d});
      fe_meta_queue.push_back(0);
    end
  endtask

  // Each chain's frequency estimate comes from its own samples and tags
  // (specification, Estimates and Folds). One chain runs alone from a core reset, the
  // other disabled, on a tone at FFT bin 37 with an offset of +0.1/N cycles per sample
  // (the bin turns the phase 2.6 times over the CP, so that the 2-bit codes average);
  // its first full symbol (tag 1 to tag 2, N = 1024, CP_LEN 72, 1120 samples) gives a CP
  // angle of about +0.1 turn, so ferr = theta >>> 2 is about +1638 times the detector
  // gain g.
  // Its fold goes to the outgoing state 1, which then holds FI = -(ferr >>> 6) and
  // FQ = FI - (ferr >>> 4), both negative. The run is repeated for the other chain on
  // the same words and tag times, and both chains must leave the same entry.
  task automatic frequency_one_chain();
    logic [23:0] fq [2];
    logic [23:0] fi [2];
    logic [15:0] mu;
    logic [23:0] ti;
    int ferr;
    int fi_value;
    int fq_value;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    wr(REG_FFT_CFG, (32'd72 << 16) | 32'd0);
    wr(REG_FREQ_CFG, 32'h0000_0604);
    wr(REG_CP_THRESH, 32'h0000_0400);
    for (int c = 0; c < 2; c++) begin
      en_state(1, 16'h1000);
      en_state(2, 16'h1000);
      en_schedule(2, 1, 2, 0, 0);
      en_restart(c == 0 ? 32'h0000_0015 : 32'h0000_0025);
      tone_phase = 0.0;
      en_strobe();
      en_send_tone(280, 37.1 / 1024.0);
      en_strobe();
      en_send_tone(40, 37.1 / 1024.0);
      drain(60);
      ctx_loop(c, 1, fq[c], fi[c], mu, ti);
      fi_value = int'($signed(fi[c]));
      fq_value = int'($signed(fq[c]));
      ferr = 16 * (fi_value - fq_value);
      $display("CHECK frequency fold of chain %0d alone: state 1 entry FI %0d FQ %0d (ferr about %0d)",
               c, fi_value, fq_value, ferr);
      // g from 0.5 to 1.3: ferr from 819 to 2129, FI from -34 to -12, FI - FQ from 51 to 133
      if (!(fi_value >= -34 && fi_value <= -12 && fi_value - fq_value >= 51 && fi_value - fq_value <= 133))
        fail($sformatf("chain %0d alone on a tone at bin 37 + 0.1: state 1 entry FI %0d FQ %0d, expected FI -34 to -12 and FI - FQ 51 to 133",
                       c, fi_value, fq_value));
    end
    if (fi[0] !== fi[1] || fq[0] !== fq[1])
      fail($sformatf("frequency fold of one chain alone: chain 0 FI %0d FQ %0d, chain 1 FI %0d FQ %0d on the same words",
                     $signed(fi[0]), $signed(fq[0]), $signed(fi[1]), $signed(fq[1])));
  endtask

  // The symbol in which a chain is enabled again gives no frequency estimate for
  // that chain (specification, Estimates), on a signal whose CP angle is not 0. Both
  // chains get the tone of frequency_one_chain. Chain 1 runs the whole of symbol 1
  // and is disabled just before tag 2, enabled again 20 words into symbol 2 and
  // then gets 1200 more samples; symbol 3 starts with a swap, so the fold after tag 3
  // would go to the outgoing state 2. Chain 1's state 2 entry must keep its loaded
  // FQ and FI (0), while chain 0's state 2 entry, folded from the same samples, shows
  // that symbol 2 had an angle (FI -34 to -12, as in frequency_one_chain).
  task automatic frequency_after_reenable();
    logic [23:0] fq [2];
    logic [23:0] fi [2];
    logic [15:0] mu;
    logic [23:0] ti;
    int fi_value;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    en_state(1, 16'h1000);
    en_state(2, 16'h1000);
    en_state(3, 16'h1000);
    en_schedule(3, 1, 2, 3, 0);
    en_restart(32'h0000_0035);
    tone_phase = 0.0;
    en_strobe();
    en_send_tone(290, 37.1 / 1024.0);
    wr(REG_CTRL, 32'h0000_0015);
    en_send_tone(10, 37.1 / 1024.0);
    en_strobe();
    en_send_tone(20, 37.1 / 1024.0);
    wr(REG_CTRL, 32'h0000_0035);
    en_send_tone(300, 37.1 / 1024.0);
    en_strobe();
    en_send_tone(40, 37.1 / 1024.0);
    drain(60);
    for (int c = 0; c < 2; c++)
      ctx_loop(c, 2, fq[c], fi[c], mu, ti);
    fi_value = int'($signed(fi[0]));
    $display("CHECK frequency after a chain is enabled again: state 2 entry chain 0 FI %0d FQ %0d, chain 1 FI %0d FQ %0d",
             fi_value, $signed(fq[0]), $signed(fi[1]), $signed(fq[1]));
    if (!(fi_value >= -34 && fi_value <= -12))
      fail($sformatf("chain 0 on a tone at bin 37 + 0.1: state 2 entry FI %0d, expected -34 to -12", fi_value));
    if (fi[1] != 0 || fq[1] != 0)
      fail($sformatf("chain 1 enabled again in symbol 2: state 2 entry FI %0d FQ %0d, expected both as loaded (0)",
                     $signed(fi[1]), $signed(fq[1])));
  endtask

  // A chain disabled while its fold is in flight writes back the
  // whole fold or none of it (interface specification, Symbol strobe). Junk in a
  // reserved word shows that the write-back took place.
  task automatic disable_during_fold(input int chain, input int first, input int last, input int step);
    int seen;
    int folded;
    int unchanged;
    logic [31:0] data;
    logic [23:0] fq;
    logic [23:0] fi;
    logic [15:0] mu;
    logic [23:0] ti;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    square_chain0 = chain == 0;
    wr(REG_TIME_CFG, 32'h0000_0000);
    folded = 0;
    unchanged = 0;
    for (int delay = first; delay <= last; delay += step) begin
      for (int state = 1; state <= 2; state++)
        for (int c = 0; c < 2; c++)
          for (int w = 0; w < 4; w++)
            wr(ctx_addr(c, state, w), w == 0 ? 32'h0000_1000 : w == 3 ? 32'h0000_0080 : 32'd0);
      en_schedule(2, 1, 2, 0, 0);
      en_restart(32'h0000_0039);
      en_strobe();
      en_send_square(35, 1'b1);
      en_strobe();
      wr(ctx_addr(chain, 1, 4), 32'hDEAD_BEEF);
      fork
        en_send_square(16, 1'b1);
        begin
          seen = 0;
          while (seen < 20) begin
            @(negedge clk_core_out);
            if (fft_valid && fft_chain == chain[0]) begin
              if (fft_sym_start)
                seen = 1;
              else if (seen > 0)
                seen++;
            end
          end
          core_cycles(delay);
          wr(REG_CTRL, chain == 0 ? 32'h0000_0029 : 32'h0000_0019);
        end
      join
      drain(60);
      rd(ctx_addr(chain, 1, 4), data);
      if (data != 0)
        fail($sformatf("chain %0d disabled %0d cycles after its sample u = 19: state 1 word 4 0x%08h, no write-back", chain, delay, data));
      ctx_loop(chain, 1, fq, fi, mu, ti);
      if ((mu != 16'h8000) != (ti != 0) || fq != 0 || fi != 0)
        fail($sformatf("chain %0d disabled %0d cycles after its sample u = 19: state 1 FQ 0x%06h FI 0x%06h MU 0x%04h TI 0x%06h, a part of the fold",
                       chain, delay, fq, fi, mu, ti));
      else if (ti != 0)
        folded++;
      else
        unchanged++;
    end
    if (folded == 0 || unchanged == 0)
      fail($sformatf("chain %0d disabled during a fold: %0d folded and %0d unchanged write-backs, the sweep must see both", chain, folded, unchanged));
    $display("CHECK chain %0d disabled during a fold: %0d write-backs folded, %0d unchanged", chain, folded, unchanged);
    square_chain0 = 1'b0;
    wr(REG_TIME_CFG, 32'h0000_0604);
  endtask

  // Chain 0 offsets after a tag and the edge of its fold sample
  bit fold_watch = 1'b0;
  int fold_offset = -1;
  int fold_edge = -1;

  always @(negedge clk_core_out) begin : fold_watcher
    if (fold_watch && fft_valid && !fft_chain) begin
      if (fft_sym_start)
        fold_offset = 0;
      else if (fold_offset >= 0)
        fold_offset++;
      if (fold_offset == 32)
        fold_edge = core_rises;
    end
  end

  // Chain 0 is disabled at the earliest edge that still lets its fold sample u = 32 out,
  // so u = 32 reaches the FFT port 12 cycles after the change, and the write-back must
  // hold the whole fold. At the func_b rate clk_core, clk_cfg and clk_fe keep one phase,
  // so the fixed wait after u = 16 lands on that edge in every run.
  task automatic disable_before_fold_exit();
    int change_edge;
    logic [31:0] data;
    logic [23:0] fq;
    logic [23:0] fi;
    logic [15:0] mu;
    logic [23:0] ti;
    monitor_mode = MODE_COUNT;
    pair_free = 1'b1;
    square_chain0 = 1'b1;
    wr(REG_TIME_CFG, 32'h0000_0000);
    for (int state = 1; state <= 2; state++)
      for (int w = 0; w < 4; w++)
        wr(ctx_addr(0, state, w), w == 0 ? 32'h0000_1000 : w == 3 ? 32'h0000_0080 : 32'd0);
    en_schedule(2, 1, 2, 0, 0);
    en_restart(32'h0000_0039);
    en_strobe();
    en_send_square(35, 1'b1);
    en_strobe();
    wr(ctx_addr(0, 1, 4), 32'hDEAD_BEEF);
    fold_offset = -1;
    fold_edge = -1;
    fold_watch = 1'b1;
    fork
      en_send_square(9, 1'b1);
      begin
        wait (fold_offset == 16);
        core_cycles(47);
        wr(REG_CTRL, 32'h0000_0029);
        change_edge = bvalid_rise_edge;
      end
    join
    drain(60);
    fold_watch = 1'b0;

    // earliest change that lets u = 32 out
    if (fold_edge < 0)
      fail("chain 0 disabled before its fold sample left: sample u = 32 never reached the FFT port");
    else if (fold_edge - change_edge != 12)
      fail($sformatf("chain 0 disabled before its fold sample left: sample u = 32 at the FFT port %0d cycles after the change, expected 12",
                     fold_edge - change_edge));

    // whole fold written back
    rd(ctx_addr(0, 1, 4), data);
    if (data != 0)
      fail($sformatf("chain 0 disabled before its fold sample left: state 1 word 4 0x%08h, no write-back", data));
    ctx_loop(0, 1, fq, fi, mu, ti);
    if (mu == 16'h8000 || ti == 0 || fq != 0 || fi != 0)
      fail($sformatf("chain 0 disabled before its fold sample left: state 1 FQ 0x%06h FI 0x%06h MU 0x%04h TI 0x%06h, expected the whole fold",
                     fq, fi, mu, ti));
    $display("CHECK chain 0 disabled before its fold sample left: sample u = 32 at the FFT port %0d cycles after the change, MU 0x%04h TI 0x%06h written back",
             fold_edge - change_edge, mu, ti);
    square_chain0 = 1'b0;
    wr(REG_TIME_CFG, 32'h0000_0604);
  endtask

  task automatic test_strobes();
    watchdog_ns = 400000.0;
    power_on(1'b1);
    fe_rate = 0;
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * period_a;
    play_vectors("strobes", 1'b1);
    strobe_after_core_reset("strobes");
    drain(60);
    wr(REG_STATUS, 32'h0000_0031);
    rd_expect(REG_STATUS, 32'h0000_0031, 32'h0, "STATUS after write-one-to-clear");
    chain_off_across_swaps();
    chain_on_inside_symbol();
    swaps_after_reenable(0, 75, 40, 3, 6);
    chain_on_alignment(3, 150);
    enable_change_other_chain(3, 1000);
    enable_toggles_other_chain(40);
    enable_during_other_flush();
    estimates_after_reenable();
    frequency_one_chain();
    frequency_after_reenable();
    disable_during_fold(1, 4, 15, 1);
    disable_during_fold(0, 4, 15, 1);
    pair_free = 1'b0;
    $display("FIGURE fifo_to_fft_gap_latency_ns %0.2f", gap_latency_max_ns);
  endtask

  // AXI traffic against the engine while the workload scenario runs.
  always @(negedge clk_cfg_out) begin : hammer
    int symbol;
    int state;
    int dummy;
    if (hammer_on && !hammer_gap && hammer_symbol >= 0 && axi_queue.size() < 2 && vec_param[1][8:0] != 0) begin
      symbol = hammer_symbol;
      state = track_active[symbol];
      // junk into the entry of the active state, which its write-back must replace
      if (state >= 0 && track_swapped_out[symbol] && rnd_range(0, 15) == 0) begin
        axi_post(1'b1, ctx_addr(rnd_range(0, 1), state, rnd_range(0, 7)), 32'hDEAD_BEEF, dummy);
        junk_writes++;
      end
      // same-value writes to the schedule and to the profile rows being streamed
      else if (rnd_range(0, 7) == 0) begin
        dummy = rnd_range(0, int'(vec_param[1][8:0]) - 1);
        axi_post(1'b1, sched_addr(dummy, 0), vec_sched[dummy][31:0], dummy);
      end else if (state >= 0 && rnd_range(0, 7) == 0) begin
        dummy = rnd_range(0, 3);
        axi_post(1'b1, prof_addr(0, 4 * state + dummy, 1), vec_prof0[4 * state + dummy][63:32], dummy);
      end else if (rnd_range(0, 3) == 0) begin
        axi_post(1'b0, ctx_addr(rnd_range(0, 1), rnd_range(0, 63), rnd_range(0, 7)), '0, dummy);
      end
    end
  end

  // Two writes issued back to back, the second before the first response: both answered, both land.
  task automatic axi_back_to_back(input logic [15:0] addr0, input logic [15:0] addr1, input logic [31:0] data0, input logic [31:0] data1);
    int sent;
    int answered;
    int cycles;
    bit aw_now;
    bit w_now;
    logic [31:0] data;
    wait (axi_queue.size() == 0 && axi_done == axi_tickets);
    axi_hold = 1'b1;
    @(negedge clk_cfg_out);
    sent = 0;
    answered = 0;
    cycles = 0;
    axi_awvalid = 1'b1;
    axi_awaddr = addr0;
    axi_wvalid = 1'b1;
    axi_wdata = data0;
    axi_wstrb = 4'hF;
    while ((sent < 2 || answered < 2) && cycles < AXI_TIMEOUT) begin
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      if (axi_bvalid) begin
        answered++;
        if (axi_bresp !== OKAY)
          fail($sformatf("back-to-back write answered %0d", axi_bresp));
      end
      @(negedge clk_cfg_out);
      cycles++;
      if (aw_now)
        axi_awvalid = 1'b0;
      if (w_now)
        axi_wvalid = 1'b0;
      if (!axi_awvalid && !axi_wvalid && sent < 2) begin
        sent++;
        if (sent == 1) begin
          axi_awvalid = 1'b1;
          axi_awaddr = addr1;
          axi_wvalid = 1'b1;
          axi_wdata = data1;
        end
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_hold = 1'b0;
    if (answered != 2)
      fail($sformatf("back-to-back writes: %0d of 2 answered within %0d cycles", answered, cycles));
    rd(addr0, data);
    if (addr0 != addr1 && data !== data0)
      fail($sformatf("first of two back-to-back writes reads 0x%08h, expected 0x%08h", data, data0));
    rd(addr1, data);
    if (data !== data1)
      fail($sformatf("second of two back-to-back writes reads 0x%08h, expected 0x%08h", data, data1));
  endtask

  task automatic test_axi_collide();
    logic [31:0] data;
    logic [1:0] resp;
    int row;
    int unused_state;
    watchdog_ns = 100000.0;
    power_on(1'b1);
    fe_rate = 0;
    load_vectors("workload");
    track_engine();
    hammer_on = 1'b1;
    play_vectors("workload", 1'b0);
    hammer_on = 1'b0;
    wait (axi_queue.size() == 0);
    cfg_cycles(20);
    vec_final_checks("workload");

    // profile word written by AXI and by ce_upd together: either order, nothing else
    unused_state = 63;
    while (unused_state > 0 && state_used[unused_state])
      unused_state--;
    for (int i = 0; i < 6; i++) begin
      row = 4 * unused_state + (i % 4);
      post_update(0, unused_state, i % 4, {4{32'h5555_0000 + i}});
      core_cycles(i);
      axi_write(prof_addr(0, row, 0), 32'hAAAA_0000 + i, resp);
      core_cycles(20);
      axi_read(prof_addr(0, row, 0), data, resp);
      if (data !== 32'h5555_0000 + i && data !== 32'hAAAA_0000 + i)
        fail($sformatf("profile word hit by ce_upd and AXI together holds 0x%08h", data));
      // well apart, the later one wins
      axi_write(prof_addr(0, row, 1), 32'hAAAA_1000 + i, resp);
      core_cycles(40);
      post_update(0, unused_state, i % 4, {4{32'h5555_1000 + i}});
      core_cycles(40);
      axi_read(prof_addr(0, row, 1), data, resp);
      if (data !== 32'h5555_1000 + i)
        fail($sformatf("profile word written by AXI then ce_upd holds 0x%08h", data));
    end
    axi_back_to_back(REG_CP_THRESH, REG_TIME_CFG, 32'h0000_1111, 32'h0000_0A05);
    axi_back_to_back(prof_addr(1, 4 * unused_state, 2), prof_addr(1, 4 * unused_state + 1, 3), 32'hC0DE_0001, 32'hC0DE_0002);
    axi_back_to_back(REG_FREQ_CFG, prof_addr(0, 4 * unused_state + 2, 0), 32'h0000_0B07, 32'h5A5A_A5A5);
    if (junk_writes < 10)
      fail($sformatf("only %0d writes hit an active context entry", junk_writes));
    $display("CHECK axi_collide: %0d writes to active context entries, all replaced by write-backs", junk_writes);
    // unmapped address
    axi_read(16'h0F00, data, resp);
    if (resp !== DECERR)
      fail($sformatf("unmapped read answered %0d, expected DECERR", resp));
    report_axi_balance();
  endtask

  // One strobe with traffic behind it, so its tag comes on the first read.
  task automatic prior_tag(input int words);
    drain(60);
    pulse_strobe();
    core_cycles(4);
    free_expect_tag = 1'b1;
    free_tag_required = 1'b1;
    for (int w = 0; w < words; w++)
      vec_push_word(w % vec_words);
    wait (fe_queue.size() == 0);
  endtask

  // Prior bursts of tags that come while the estimator withholds ready. Every burst that
  // starts is sent whole, and of the bursts that wait behind it only the newest is sent.
  task automatic prior_burst_queue();
    int states [3];
    logic [127:0] rows [2][3][4];
    logic [136:0] expected [$];
    int first [2];
    int second [2];
    int tags;
    states = '{5, 6, 7};
    monitor_mode = MODE_FREE;
    prior_check_vec = 1'b0;
    drain(60);
    pulse_reset(1, 2.0);
    wait (core_quiet == 1'b0 && rst_core_n);
    wr(REG_CTRL, CTRL_PASS);
    for (int e = 0; e < 3; e++) begin
      wr(sched_addr(e, 0), 32'h0000_0100 | states[e]);
      wr(sched_addr(e, 1), 32'h0);
    end
    wr(REG_SCHED_LEN, 32'd3);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 3; k++)
        for (int i = 0; i < 4; i++) begin
          rows[c][k][i] = {rnd(), rnd(), rnd(), rnd()};
          for (int w = 0; w < 4; w++)
            wr(prof_addr(c, 4 * states[k] + i, w), rows[c][k][i][32 * w +: 32]);
        end
    prior_mode = 3;
    prior_withhold = 1'b1;
    prior_log.delete();
    wr(REG_CTRL, CTRL_PASS | 32'h1);
    core_cycles(70);

    // schedule 5, 6, 7, 5, 6: two tags, then three, each group while ready is held low
    first = '{0, 2};
    second = '{1, 1};
    for (int group = 0; group < 2; group++) begin
      tags = tags_seen[0];
      prior_tag(40);
      prior_tag(40);
      if (group == 1)
        prior_tag(40);
      wait (tags_seen[0] >= tags + 2 + group);
      core_cycles(100);
      if (!ce_prior_valid || prior_log.size() != 0)
        fail($sformatf("prior group %0d: %0d words taken with ready low, valid %b", group, prior_log.size(), ce_prior_valid));
      prior_withhold = 1'b0;
      core_cycles(200);
      prior_withhold = 1'b1;
      expected.delete();
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < 2; c++)
          for (int i = 0; i < 4; i++)
            expected.push_back({c[0], 6'(states[b == 0 ? first[group] : second[group]]), i[1:0],
                                rows[c][b == 0 ? first[group] : second[group]][i]});
      if (prior_log.size() != 16)
        fail($sformatf("prior group %0d: %0d words, expected 16", group, prior_log.size()));
      for (int n = 0; n < 16 && n < prior_log.size(); n++)
        if (prior_log[n] !== expected[n])
          fail($sformatf("prior group %0d word %0d: chain %0d state %0d index %0d data %h, expected chain %0d state %0d index %0d data %h",
                         group, n, prior_log[n][136], prior_log[n][135:130], prior_log[n][129:128], prior_log[n][127:0],
                         expected[n][136], expected[n][135:130], expected[n][129:128], expected[n][127:0]));
      prior_log.delete();
    end
    drain(60);
    free_expect_tag = 1'b0;
    prior_mode = 0;
    $display("CHECK ce_backpressure: two groups of prior bursts held across tags, %0d tags in all", tags_seen[0]);
  endtask

  task automatic test_ce_backpressure();
    watchdog_ns = 100000.0;
    power_on(1'b1);
    fe_rate = 0;
    prior_mode = 2;
    prior_ready_pct = 40;
    same_value_updates = 1'b0;
    play_vectors("strobes", 1'b1);
    if (upd_accepted != upd_posted)
      fail($sformatf("%0d ce_upd words posted, %0d accepted", upd_posted, upd_accepted));
    prof_readback();
    $display("CHECK ce_backpressure: %0d prior words, %0d updates accepted", prior_count, upd_accepted);
    prior_burst_queue();
  endtask

  // every profile word the estimator updated holds its last update
  task automatic prof_readback();
    logic [31:0] data;
    int checked;
    checked = 0;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < 256; r++)
        if (prof_touched[c][r]) begin
          checked++;
          for (int w = 0; w < 4; w++) begin
            rd(prof_addr(c, r, w), data);
            if (data !== prof_model[c][r][32 * w +: 32])
              fail($sformatf("delay profile chain %0d row %0d word %0d is 0x%08h, last update 0x%08h", c, r, w, data, prof_model[c][r][32 * w +: 32]));
          end
        end
    $display("CHECK %0d updated delay-profile rows read back", checked);
  endtask

  // TIMING LOOP DIRECTION
  // QPSK at two samples per symbol: state 1 runs the symbols sampled 0.35 sample late and
  // state 2 those sampled 0.35 sample early, both from MU 0x8400 and TI 0 with TIME_KP and
  // TIME_KI at 0. A late symbol gives a positive timing error, so MU and TI must rise in
  // state 1 and fall in state 2.
  localparam int TIMING_LATE_STATE = 1;
  localparam int TIMING_EARLY_STATE = 2;
  localparam logic [15:0] TIMING_MU_START = 16'h8400;

  task automatic timing_direction_check();
    logic [31:0] word2;
    logic [31:0] word3;
    logic [15:0] mu [2];
    int ti [2];
    int state;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        state = k == 0 ? TIMING_LATE_STATE : TIMING_EARLY_STATE;
        rd(ctx_addr(c, state, 2), word2);
        rd(ctx_addr(c, state, 3), word3);
        mu[k] = {word3[7:0], word2[31:24]};
        ti[k] = int'($signed(word3[31:8]));
      end
      $display("CHECK timing chain %0d: late MU 0x%04h TI %0d, early MU 0x%04h TI %0d", c, mu[0], ti[0], mu[1], ti[1]);
      if (!(mu[0] > TIMING_MU_START && ti[0] > 0))
        fail($sformatf("timing chain %0d: late symbols left MU 0x%04h and TI %0d, MU must rise above 0x%04h", c, mu[0], ti[0], TIMING_MU_START));
      if (!(mu[1] < TIMING_MU_START && ti[1] < 0))
        fail($sformatf("timing chain %0d: early symbols left MU 0x%04h and TI %0d, MU must fall below 0x%04h", c, mu[1], ti[1], TIMING_MU_START));
    end
  endtask

  task automatic test_phase();
    watchdog_ns = 100000.0;
    power_on(1'b1);
    fe_rate = 0;
    play_vectors("workload", 1'b1);
    // same input with clk_fe moved by a fraction of its period
    rst_n = 1'b0;
    #40;
    fe_shift_ns = 0.37 * PERIOD_FE_NS + 0.0123;
    #40;
    rst_n = 1'b1;
    switch_clock(1'b1);
    core_cycles(16);
    vec_mismatches = 0;
    play_vectors("workload", 1'b1);
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    switch_clock(1'b1);
    core_cycles(16);
    vec_mismatches = 0;
    play_vectors("timing", 1'b1);
    timing_direction_check();
  endtask

  // EVENT COUNTER CLEAR
  // The clear edge is one core edge before the clk_cfg edge at which BVALID rises. An event
  // counted at the clear edge is kept.
  localparam int REFUSE_LEAD_CYCLES = 12;  // refusal counted this many core edges before its tag leaves
  // A dropped word is counted through a two-flop synchronizer, at one of the core edges
  // OVF_FIRST_EDGE to OVF_LAST_EDGE after the clk_fe edge that follows its capture at the
  // port. Its order against a clear edge inside that window is free.
  localparam int OVF_FIRST_EDGE = 2;
  localparam int OVF_LAST_EDGE = 5;
  localparam int COUNT_MAX = 16'hFFFF;

  int clear_edge = -1;
  real clear_time = 0.0;
  int clear_latency = 0;  // core edges from an aligned write post to its clear edge
  int refuse_hits [int];

  // time of a core edge after the last clk_fe rising edge, modulo the clk_fe period
  function automatic real ovf_phase(input real at_ns);
    real phase;
    phase = at_ns - fe_rise_time;
    while (phase >= PERIOD_FE_NS)
      phase -= PERIOD_FE_NS;
    return phase;
  endfunction

  function automatic logic [15:0] counter_addr(input int which);
    case (which)
      0: return REG_OVF0;
      1: return REG_OVF1;
      default: return REG_REFUSE_COUNT;
    endcase
  endfunction

  function automatic string counter_name(input int which);
    case (which)
      0: return "OVF0";
      1: return "OVF1";
      default: return "REFUSE_COUNT";
    endcase
  endfunction

  // A core falling edge half a cycle after a clk_cfg falling edge, so that a write posted
  // a fixed even number of core cycles later always starts in the same phase
  task automatic cfg_align();
    @(negedge clk_cfg_out);
    @(negedge clk_core_out);
  endtask

  task automatic count_read(input int which, output int value);
    logic [31:0] data;
    rd(counter_addr(which), data);
    if (data[31:16] != 0)
      fail($sformatf("%s reads 0x%08h, bits 31:16 must be 0", counter_name(which), data));
    value = int'(data[15:0]);
  endtask

  task automatic count_expect(input int which, input int expected, input string what);
    int value;
    count_read(which, value);
    if (value != expected)
      fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(which), value, expected));
  endtask

  task automatic count_write(input int which, output logic [1:0] resp);
    int rises;
    rises = bvalid_rises;
    axi_write(counter_addr(which), rnd(), resp);
    if (bvalid_rises != rises + 1)
      fail($sformatf("write to %s: %0d BVALID rises seen, expected 1", counter_name(which), bvalid_rises - rises));
    clear_edge = bvalid_rise_edge - 1;
    clear_time = core_rise_time[clear_edge % 64];
  endtask

  task automatic count_clear(input int which);
    logic [1:0] resp;
    count_write(which, resp);
    if (resp !== OKAY)
      fail($sformatf("write to %s answered %0d, expected OKAY", counter_name(which), resp));
  endtask

  task automatic count_snapshot(output int values [3]);
    for (int k = 0; k < 3; k++)
      count_read(k, values[k]);
  endtask

  // Clear one counter with no event arriving; the other two keep their values.
  task automatic clear_one_alone(input int which, input logic [3:0] strobe);
    int old_values [3];
    int new_values [3];
    count_snapshot(old_values);
    for (int k = 0; k < 3; k++)
      if (k != which && old_values[k] == 0)
        fail($sformatf("bench setup: %s is 0 before the clear of %s", counter_name(k), counter_name(which)));
    next_strobe = strobe;
    count_clear(which);
    count_snapshot(new_values);
    for (int k = 0; k < 3; k++) begin
      if (k == which && new_values[k] != 0)
        fail($sformatf("%s reads %0d after its clear, expected 0", counter_name(k), new_values[k]));
      if (k != which && new_values[k] != old_values[k])
        fail($sformatf("clear of %s changed %s from %0d to %0d", counter_name(which), counter_name(k), old_values[k], new_values[k]));
    end
  endtask

  task automatic refuse_strobes(input int count);
    int tags;
    tags = count_tags;
    for (int k = 0; k < count; k++) begin
      pulse_strobe();
      core_cycles(40);
    end
    if (count_tags != tags + count)
      fail($sformatf("%0d strobes gave %0d tags", count, count_tags - tags));
  endtask

  // One refusal near the clear. The strobe is swept against the write, and the offset of the
  // counting edge from the clear edge is known only from the tag and BVALID.
  task automatic refuse_trial(input int strobe_delay, input int write_delay, output int offset);
    int tags;
    int value;
    int expected;
    logic [1:0] resp;

    // an earlier refusal, so that a missed clear reads 2 or more
    refuse_strobes(1);
    tags = count_tags;
    cfg_align();
    fork
      begin
        core_cycles(strobe_delay);
        pulse_strobe();
      end
      begin
        core_cycles(write_delay);
        count_write(2, resp);
      end
    join
    core_cycles(REFUSE_LEAD_CYCLES + 30);
    offset = count_tag_edge - REFUSE_LEAD_CYCLES - clear_edge;
    if (resp !== OKAY)
      fail($sformatf("write to REFUSE_COUNT answered %0d, expected OKAY", resp));
    if (count_tags != tags + 1) begin
      fail($sformatf("one strobe near a clear gave %0d tags", count_tags - tags));
      offset = -1000;
      return;
    end
    expected = (offset >= 0) ? 1 : 0;
    count_read(2, value);
    if (value != expected)
      fail($sformatf("REFUSE_COUNT reads %0d after a refusal counted %0d core edges from the clear edge, expected %0d", value, offset, expected));
    if (refuse_hits.exists(offset))
      refuse_hits[offset]++;
    else
      refuse_hits[offset] = 1;
  endtask

  task automatic refuse_sweep();
    int offset;
    int center;
    int write_delay;
    write_delay = 30;

    // offset with strobe and write posted together
    refuse_trial(write_delay, write_delay, offset);
    center = write_delay - offset;

    // the read slots follow the core reset release, so the sweep runs at four release phases
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        core_cycles(3);
        pulse_reset(1, 2.0 + 0.5 * real'(phase) * period_a);
        wait (!core_quiet && rst_core_n);
        core_cycles(60);
        count_expect(2, 0, "core reset");
      end
      for (int step = -5; step <= 5; step++)
        refuse_trial(center + step, write_delay, offset);
    end

    for (int k = -1; k <= 1; k++)
      if (!refuse_hits.exists(k))
        fail($sformatf("no refusal was counted %0d core edges from the clear edge", k));
    foreach (refuse_hits[k])
      $display("CHECK refusal %0d core edges from the clear edge: %0d trials", k, refuse_hits[k]);
  endtask

  task automatic send_words(input int count);
    repeat (count) begin
      wait (fe_queue.size() < 2);
      push_id_word();
    end
    wait (fe_queue.size() == 0);
    repeat (2) @(posedge clk_fe);
  endtask

  // Words of one chain with the other muted. No read takes place, so once its FIFO is full
  // every word of this chain is dropped.
  task automatic overflow_fill(input int chain);
    int first;
    int second;
    fe_mute[chain] = 1'b0;
    fe_mute[1 - chain] = 1'b1;
    send_words(160);
    core_cycles(40);
    count_read(chain, first);
    send_words(12);
    core_cycles(40);
    count_read(chain, second);
    if (first == 0)
      fail($sformatf("chain %0d: no word dropped with the other chain muted", chain));
    if (second != first + 12)
      fail($sformatf("chain %0d: 12 words into a full FIFO moved %s from %0d to %0d", chain, counter_name(chain), first, second));
  endtask

  // Words keep coming, so the clear edge is placed between the counting windows of two
  // successive dropped words.
  task automatic overflow_trial(input int chain);
    int old_values [3];
    int new_values [3];
    int pre_words;
    int post_words;
    int open_words;
    real fe_edge;
    real phase;
    real pre_gap;
    real post_gap;
    logic [1:0] resp;
    overflow_fill(chain);
    count_snapshot(old_values);
    fe_chain_capture[chain].delete();
    id_traffic = 1'b1;
    repeat (4) @(posedge clk_fe);

    // one core cycle of margin on each side of the window
    cfg_align();
    phase = ovf_phase($realtime + (real'(clear_latency) - 0.5) * period_a);
    while (phase < real'(OVF_LAST_EDGE + 1) * period_a) begin
      cfg_align();
      phase = ovf_phase($realtime + (real'(clear_latency) - 0.5) * period_a);
    end
    count_write(chain, resp);
    if (resp !== OKAY)
      fail($sformatf("write to %s answered %0d, expected OKAY", counter_name(chain), resp));
    repeat (6) @(posedge clk_fe);
    id_traffic = 1'b0;
    wait (fe_queue.size() == 0);
    repeat (2) @(posedge clk_fe);
    core_cycles(OVF_LAST_EDGE + 20);

    pre_words = 0;
    post_words = 0;
    open_words = 0;
    pre_gap = 1.0e9;
    post_gap = 1.0e9;
    foreach (fe_chain_capture[chain][k]) begin
      fe_edge = fe_chain_capture[chain][k] + PERIOD_FE_NS;
      if (fe_edge + real'(OVF_LAST_EDGE) * period_a < clear_time) begin
        pre_words++;
        pre_gap = (clear_time - fe_edge) / period_a - real'(OVF_LAST_EDGE);
      end else if (fe_edge + real'(OVF_FIRST_EDGE - 1) * period_a >= clear_time) begin
        post_words++;
        if (post_gap > 1.0e8)
          post_gap = (fe_edge - clear_time) / period_a + real'(OVF_FIRST_EDGE);
      end else begin
        open_words++;
      end
    end
    if (open_words != 0 || pre_words == 0 || post_words == 0)
      fail($sformatf("bench timing: %0d words counted before the clear edge, %0d inside the window, %0d after", pre_words, open_words, post_words));
    count_snapshot(new_values);
    if (new_values[chain] != post_words)
      fail($sformatf("%s reads %0d, expected the %0d words dropped after the clear edge (%0d dropped before it)",
                     counter_name(chain), new_values[chain], post_words, pre_words));
    for (int k = 0; k < 3; k++)
      if (k != chain && new_values[k] != old_values[k])
        fail($sformatf("overflow trial of chain %0d changed %s from %0d to %0d", chain, counter_name(k), old_values[k], new_values[k]));
    $display("CHECK %s: last drop before the clear counted at least %0.1f core cycles before the clear edge, first drop after it at least %0.1f after",
             counter_name(chain), pre_gap, post_gap);
  endtask

  // A read beside the master's write, on the read channel alone
  task automatic side_read(input logic [15:0] addr, output logic [31:0] data, output int rise_edge);
    int cycles;
    bit accepted;
    cycles = 0;
    accepted = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    while (!accepted && cycles < AXI_TIMEOUT) begin
      accepted = axi_arready;
      @(negedge clk_cfg_out);
      cycles++;
    end
    axi_arvalid = 1'b0;
    while (!axi_rvalid && cycles < AXI_TIMEOUT) begin
      @(negedge clk_cfg_out);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("read of 0x%04h beside a write got no response", addr));
    data = axi_rdata;
    rise_edge = rvalid_rise_edge;
  endtask

  // Read and clear of one counter together: the read returns the cleared value when RVALID
  // rises at or after the BVALID edge, else the old value.
  task automatic clear_read_race();
    logic [31:0] data;
    logic [1:0] resp;
    int read_edge;
    int early;
    int late;
    early = 0;
    late = 0;
    count_clear(2);
    for (int lead = 0; lead < 8; lead++) begin
      refuse_strobes(1);
      count_expect(2, 1, "refusal before a read beside the clear");
      fork
        begin
          cfg_cycles(3);
          count_write(2, resp);
        end
        begin
          cfg_cycles(lead);
          side_read(REG_REFUSE_COUNT, data, read_edge);
        end
      join
      cfg_cycles(4);
      if (read_edge >= bvalid_rise_edge) begin
        late++;
        if (data !== 32'h0)
          fail($sformatf("REFUSE_COUNT read with RVALID %0d edges after BVALID returned 0x%08h, expected 0", read_edge - bvalid_rise_edge, data));
      end else begin
        early++;
        if (data !== 32'h1)
          fail($sformatf("REFUSE_COUNT read with RVALID %0d edges before BVALID returned 0x%08h, expected 1", bvalid_rise_edge - read_edge, data));
      end
    end
    if (early == 0 || late == 0)
      fail($sformatf("reads beside a clear: %0d before BVALID, %0d at or after it", early, late));
    $display("CHECK reads beside a clear: %0d returned the old value, %0d the cleared value", early, late);
  endtask

  task automatic refuse_saturate();
    int tags;
    count_clear(2);
    tags = count_tags;
    id_traffic = 1'b1;
    core_cycles(40);

    // a strobe every second cycle tags every read
    while (count_tags - tags < 30000)
      pulse_strobe();
    core_cycles(REFUSE_LEAD_CYCLES + 20);
    count_expect(2, count_tags - tags, "refusal count");
    while (count_tags - tags < COUNT_MAX + 40)
      pulse_strobe();
    core_cycles(REFUSE_LEAD_CYCLES + 20);
    count_expect(2, COUNT_MAX, "saturation");
    count_clear(2);
    count_expect(2, 0, "clear of a saturated counter");
    refuse_strobes(1);
    count_expect(2, 1, "refusal after the clear of a saturated counter");
    $display("CHECK REFUSE_COUNT saturated after %0d refusals", count_tags - tags);
  endtask

  task automatic test_counter_clear();
    int post_edge;
    logic [31:0] data;
    logic [1:0] resp;
    watchdog_ns = 400000.0;
    power_on(1'b1);
    fe_rate = 0;
    pass_through_setup();
    monitor_mode = MODE_COUNT;
    for (int k = 0; k < 3; k++)
      count_expect(k, 0, "power-on reset");

    // clear with no event arriving
    id_traffic = 1'b1;
    core_cycles(60);
    refuse_strobes(3);
    id_traffic = 1'b0;
    drain(60);
    count_expect(2, 3, "three refused strobes");
    cfg_align();
    post_edge = core_rises;
    count_clear(2);
    clear_latency = clear_edge - post_edge;
    count_expect(2, 0, "clear with no event");
    rd_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS.refused after the clear of REFUSE_COUNT");
    count_clear(0);
    count_clear(1);
    for (int k = 0; k < 3; k++)
      count_expect(k, 0, "clear of a zero counter");

    // refusal at, before and after the clear edge
    id_traffic = 1'b1;
    core_cycles(60);
    refuse_sweep();
    clear_read_race();
    refuse_strobes(2);
    id_traffic = 1'b0;
    drain(60);

    // overflows before and after the clear edge
    overflow_trial(0);
    overflow_trial(1);

    // each clear leaves the other two counters as they are
    clear_one_alone(2, 4'hF);
    fe_mute[0] = 1'b0;
    fe_mute[1] = 1'b1;
    id_traffic = 1'b1;
    core_cycles(40);
    refuse_strobes(3);
    id_traffic = 1'b0;
    drain(60);
    count_expect(2, 3, "three refused strobes");
    // the write strobes and data do not matter
    clear_one_alone(1, 4'h0);
    overflow_fill(1);
    clear_one_alone(0, 4'h4);
    fe_mute[0] = 1'b0;
    fe_mute[1] = 1'b0;

    // a core reset flushes both FIFOs and clears the counters
    pulse_reset(1, 5.0);
    wait (!core_quiet && rst_core_n);
    core_cycles(40);
    for (int k = 0; k < 3; k++)
      count_expect(k, 0, "core reset");

    // writes while the core domain is in reset answer SLVERR
    rst_core_n = 1'b0;
    cfg_cycles(8);
    for (int k = 0; k < 3; k++) begin
      count_write(k, resp);
      if (resp !== SLVERR)
        fail($sformatf("write to %s during a core reset answered %0d, expected SLVERR", counter_name(k), resp));
      axi_read(counter_addr(k), data, resp);
      if (resp !== SLVERR)
        fail($sformatf("read of %s during a core reset answered %0d, expected SLVERR", counter_name(k), resp));
    end
    rst_core_n = 1'b1;
    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
    count_write(2, resp);
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("write to REFUSE_COUNT just after a core reset answered %0d", resp));
    id_traffic = 1'b1;
    core_cycles(60);
    refuse_strobes(2);
    count_expect(2, 2, "refusals after writes in a core reset");

    // a write during a cfg reset answers SLVERR and leaves the counter
    id_traffic = 1'b0;
    drain(60);
    rst_cfg_n = 1'b0;
    cfg_cycles(8);
    count_write(2, resp);
    rst_cfg_n = 1'b1;
    cfg_cycles(8);
    if (resp !== SLVERR)
      fail($sformatf("write to REFUSE_COUNT during a cfg reset answered %0d, expected SLVERR", resp));
    count_expect(2, 2, "write during a cfg reset");
    wr(REG_CTRL, CTRL_PASS);

    refuse_saturate();
    id_traffic = 1'b0;
    drain(60);
    report_axi_balance();
  endtask

  // DROPPED-WORD STATUS BIT
  localparam int DROPPED_BIT = 6;
  localparam int CORE_RESET_BIT = 1;

  int fifo_words = 0;  // words one chain's FIFO holds, learned from the first fill

  // Core edges after at_ns, up to and including edge number last
  function automatic int edges_after(input real at_ns, input int last);
    int number;
    number = last;
    while (number > last - 63 && core_rise_time[number % 64] > at_ns)
      number--;
    return last - number;
  endfunction

  task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected, input string what);
    rd_expect(REG_STATUS, mask, expected, what);
  endtask

  task automatic dropped_expect(input bit expected, input string what);
    logic [31:0] data;
    rd(REG_STATUS, data);
    if (data[DROPPED_BIT] !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h, bit 6 expected %0b", what, data, expected));
  endtask

  // One word on one chain with the other muted. Returns the clk_fe rising edge t that
  // follows its capture at the port.
  task automatic single_word(input int chain, output real fe_edge);
    int captured;
    fe_mute[chain] = 1'b0;
    fe_mute[1 - chain] = 1'b1;
    captured = fe_chain_capture[chain].size();
    push_id_word();
    wait (fe_chain_capture[chain].size() > captured);
    fe_edge = fe_chain_capture[chain][captured] + PERIOD_FE_NS;
  endtask

  // Words on one chain until its counter moves. The bulk goes at the full rate, then one
  // word at a time with a read of STATUS and of the counter after each, so the loop ends
  // on exactly one dropped word.
  task automatic fill_to_drop(input int chain, input int bulk, input bit other_counting, input string what);
    logic [31:0] data;
    int value;
    int words;
    real fe_edge;
    fe_mute[chain] = 1'b0;
    fe_mute[1 - chain] = 1'b1;
    send_words(bulk);
    words = bulk;
    value = 0;
    while (value == 0 && words < bulk + 300) begin
      rd(REG_STATUS, data);
      if (data[DROPPED_BIT] !== other_counting)
        fail($sformatf("%s: STATUS reads 0x%08h after %0d words with no drop on chain %0d, bit 6 expected %0b",
                       what, data, words, chain, other_counting));
      single_word(chain, fe_edge);
      words++;
      wait ($realtime > fe_edge);
      core_cycles(8);
      count_read(chain, value);
    end
    if (value != 1)
      fail($sformatf("%s: %s reads %0d after %0d words, expected one dropped word", what, counter_name(chain), value, words));
    dropped_expect(1'b1, $sformatf("%s: one word dropped on chain %0d", what, chain));
    if (fifo_words == 0)
      fifo_words = words - 1;
    $display("CHECK %s: chain %0d dropped its word %0d, STATUS bit 6 is 1", what, chain, words);
  endtask

  // Reset values against release 1.2. Only the revision byte of ID differs.
  task automatic reset_values_check();
    logic [15:0] addresses [13];
    logic [31:0] release_values [13];
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] resp;
    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_SCHED_LEN, REG_SCHED_SET, REG_FFT_CFG, REG_AGC_CFG,
                  REG_FREQ_CFG, REG_TIME_CFG, REG_CP_THRESH, REG_OVF0, REG_OVF1, REG_REFUSE_COUNT};
    release_values = '{32'h4253_5201, CTRL_RESET, 32'h0, 32'h1, 32'h0, 32'h0120_0002, 32'h0008_2000,
                       32'h0604, 32'h0604, 32'h0400, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 13; i++) begin
      expected = (addresses[i] == REG_ID) ? 32'h4253_5203 : release_values[i];
      rd(addresses[i], data);
      if (data !== expected)
        fail($sformatf("register 0x%04h after reset reads 0x%08h, expected 0x%08h", addresses[i], data, expected));
      $display("CHECK register 0x%04h after reset: release 1.2 0x%08h, read 0x%08h", addresses[i], release_values[i], data);
    end
    axi_read(16'h0034, data, resp);
    if (resp !== DECERR)
      fail($sformatf("read of 0x0034 answered %0d, expected DECERR", resp));
  endtask

  task automatic register_snapshot(output logic [31:0] values [13]);
    for (int i = 0; i < 13; i++)
      rd(16'(4 * i), values[i]);
  endtask

  // Writes to STATUS with bit 6 set change only the write-one-to-clear bits 0, 4 and 5.
  task automatic status_write_check();
    logic [31:0] old_regs [13];
    logic [31:0] new_regs [13];
    logic [31:0] cleared;
    logic [31:0] patterns [3];
    patterns = '{32'h0000_0040, 32'h0000_004E, 32'hFFFF_FFFF};
    for (int p = 0; p < 3; p++) begin
      register_snapshot(old_regs);
      if (old_regs[2][DROPPED_BIT] !== 1'b1 || (p == 0 && old_regs[2][0] !== 1'b1))
        fail($sformatf("bench setup: STATUS reads 0x%08h before a write of 0x%08h", old_regs[2], patterns[p]));
      wr(REG_STATUS, patterns[p]);
      register_snapshot(new_regs);
      cleared = patterns[p] & 32'h0000_0031;
      for (int i = 0; i < 13; i++) begin
        if (i == 2 && new_regs[i] !== (old_regs[i] & ~cleared))
          fail($sformatf("write of 0x%08h to STATUS: STATUS reads 0x%08h, was 0x%08h", patterns[p], new_regs[i], old_regs[i]));
        if (i != 2 && new_regs[i] !== old_regs[i])
          fail($sformatf("write of 0x%08h to STATUS changed register 0x%04h from 0x%08h to 0x%08h", patterns[p], 4 * i, old_regs[i], new_regs[i]));
      end
      $display("CHECK write of 0x%08h to STATUS: STATUS 0x%08h to 0x%08h, no other register changed", patterns[p], old_regs[2], new_regs[2]);
    end
  endtask

  // A STATUS read swept across the counting edges of one dropped word on a full FIFO. The
  // word is counted at one of the 2nd to 5th core edges after t. A read whose RVALID rises
  // at or before the 1st edge reads 0, one at or after the 6th reads 1, and between them
  // either value is accepted.
  task automatic dropped_edge_sweep();
    logic [31:0] data;
    real fe_edge;
    int offset;
    int zeros [12];
    int ones [12];
    for (int k = 0; k < 12; k++) begin
      zeros[k] = 0;
      ones[k] = 0;
    end
    for (int delay = 2; delay < 18; delay++) begin
      count_clear(0);
      dropped_expect(1'b0, "clear of OVF0 before a swept read");
      cfg_cycles(2);
      single_word(0, fe_edge);
      core_cycles(delay);
      rd(REG_STATUS, data);
      offset = edges_after(fe_edge, rvalid_rise_edge);
      if (offset > 11)
        offset = 11;
      if (data[DROPPED_BIT])
        ones[offset]++;
      else
        zeros[offset]++;
      if (offset <= 1 && data[DROPPED_BIT] !== 1'b0)
        fail($sformatf("STATUS read with RVALID at core edge %0d after t shows the drop (0x%08h)", offset, data));
      if (offset >= 6 && data[DROPPED_BIT] !== 1'b1)
        fail($sformatf("STATUS read with RVALID at core edge %0d after t misses the drop (0x%08h)", offset, data));
      core_cycles(12);
      count_expect(0, 1, "one word into a full FIFO");
      dropped_expect(1'b1, "after a swept read");
    end
    for (int k = 0; k < 12; k++)
      if (zeros[k] + ones[k] > 0)
        $display("CHECK STATUS read with RVALID at core edge %0d%0s after t: bit 6 read as 0 %0d times, as 1 %0d times%0s",
                 k, (k == 11) ? " or later" : "", zeros[k], ones[k], (k >= 2 && k <= 5) ? ", either accepted" : "");
    if (zeros[0] + zeros[1] == 0 || ones[6] + ones[7] == 0)
      fail("bench timing: the swept reads missed the edges next to the counting window");
  endtask

  // OVF0 non-zero, a STATUS read in flight while rst_core_n falls at a core falling edge.
  // Returns the read's RVALID edge counted from the last core edge before the fall.
  task automatic core_reset_read(input int fall_delay, output int offset, output bit cfg_high, output logic [31:0] data);
    logic [31:0] held;
    logic [1:0] resp;
    real fall_time;
    int fall_edge;
    fill_to_drop(0, fifo_words - 1, 1'b0, "fill before a core reset");
    status_expect(32'h0000_007F, 32'h0000_0040, "STATUS before a core reset");
    fall_time = 0.0;
    fall_edge = 0;
    cfg_high = 1'b0;
    resp = OKAY;
    cfg_align();
    fork
      begin
        core_cycles(fall_delay);
        rst_core_n = 1'b0;
        fall_time = $realtime;
        fall_edge = core_rises;
        cfg_high = clk_cfg_out;
      end
      begin
        core_cycles(6);
        axi_read(REG_STATUS, data, resp);
      end
    join
    offset = rvalid_rise_edge - fall_edge;
    $display("CHECK STATUS read across a core reset: rst_core_n fell at %0.3f ns with clk_cfg_out %0s, RVALID rose at %0.3f ns, core edge %0d after the fall: 0x%08h resp %0d",
             fall_time, cfg_high ? "high" : "low", core_rise_time[rvalid_rise_edge % 64], offset, data, resp);
    if (resp !== OKAY)
      fail($sformatf("STATUS read across the fall of rst_core_n answered %0d", resp));
    if (offset > 0 && data[DROPPED_BIT] === data[CORE_RESET_BIT])
      fail($sformatf("STATUS read at core edge %0d after rst_core_n fell reads 0x%08h, bit 6 must be the inverse of bit 1", offset, data));
    if (offset <= 0 && data[6:0] !== 7'h40)
      fail($sformatf("STATUS read before rst_core_n fell reads 0x%08h, expected 0x00000040", data));

    // held in reset
    core_cycles(20);
    axi_read(REG_STATUS, held, resp);
    if (resp !== OKAY || held[CORE_RESET_BIT] !== 1'b1 || held[DROPPED_BIT] !== 1'b0)
      fail($sformatf("STATUS during a core reset: 0x%08h resp %0d, bit 1 set and bit 6 clear expected", held, resp));
    rst_core_n = 1'b1;
    wait (!core_quiet && rst_core_n);
    core_cycles(60);
    status_expect(32'h0000_007F, 32'h0, "STATUS after a core reset with OVF0 non-zero");
    count_expect(0, 0, "core reset");
  endtask

  // The counters keep their values for two core edges after STATUS[1] rises, and one clk_cfg
  // edge falls in that window. The fall of rst_core_n is swept so that a read meets every
  // clk_cfg edge around it, at both phases of clk_cfg. With clk_cfg_out high at the fall, the
  // first clk_cfg edge after it is core edge 2, and the read there must show bit 1 and not bit 6.
  task automatic core_reset_sweep();
    logic [31:0] data;
    int offset;
    bit cfg_high;
    logic [31:0] seen [2][16];
    bit hit [2][16];
    int first_busy;
    for (int phase = 0; phase < 2; phase++)
      for (int k = 0; k < 16; k++) begin
        seen[phase][k] = '0;
        hit[phase][k] = 1'b0;
      end
    for (int fall_delay = 0; fall_delay < 12; fall_delay++) begin
      core_reset_read(fall_delay, offset, cfg_high, data);
      if (offset >= 0 && offset < 16) begin
        seen[cfg_high][offset] = data;
        hit[cfg_high][offset] = 1'b1;
      end
    end
    if (!hit[1][2])
      fail("bench timing: no read at the first clk_cfg edge after rst_core_n fell with clk_cfg_out high");
    else if (seen[1][2][CORE_RESET_BIT] !== 1'b1 || seen[1][2][DROPPED_BIT] !== 1'b0)
      fail($sformatf("STATUS read at the first clk_cfg edge after rst_core_n fell reads 0x%08h, bit 1 set and bit 6 clear expected", seen[1][2]));
    else
      $display("CHECK M2-1: rst_core_n fell with clk_cfg_out high and OVF0 non-zero; the read at the first clk_cfg edge after the fall (core edge 2) returned 0x%08h, bit 1 set and bit 6 clear",
               seen[1][2]);
    for (int phase = 0; phase < 2; phase++) begin
      first_busy = -1;
      for (int k = 15; k > 0; k--)
        if (hit[phase][k] && seen[phase][k][CORE_RESET_BIT])
          first_busy = k;
      if (first_busy < 1 || !hit[phase][first_busy - 2] || seen[phase][first_busy - 2][CORE_RESET_BIT] !== 1'b0)
        fail($sformatf("bench timing: with clk_cfg_out %0s at the fall, no read on the clk_cfg edge before the first that shows STATUS[1]",
                       phase ? "high" : "low"));
      else
        $display("CHECK clk_cfg_out %0s at the fall: STATUS 0x%08h at core edge %0d, then 0x%08h at core edge %0d, the first read to show bit 1",
                 phase ? "high" : "low", seen[phase][first_busy - 2], first_busy - 2, seen[phase][first_busy], first_busy);
    end
  endtask

  task automatic test_status_dropped();
    logic [31:0] data;
    real fe_edge;
    watchdog_ns = 200000.0;
    power_on(1'b1);
    fe_rate = 0;
    monitor_mode = MODE_COUNT;
    reset_values_check();
    pass_through_setup();

    // refused strobes set STATUS bit 0 and leave bit 6
    id_traffic = 1'b1;
    core_cycles(60);
    refuse_strobes(2);
    id_traffic = 1'b0;
    drain(60);
    status_expect(32'hFFFF_FFFF, 32'h0000_0001, "STATUS after two refused strobes");

    // one dropped word on chain 0 alone
    fill_to_drop(0, 0, 1'b0, "chain 0 alone");
    count_expect(1, 0, "drop on chain 0");
    status_expect(32'hFFFF_FFFF, 32'h0000_0041, "STATUS after a drop on chain 0");
    $display("CHECK one chain FIFO holds %0d words", fifo_words);
    status_write_check();

    // drop counted near the edge at which RVALID rises
    dropped_edge_sweep();

    // a cfg reset leaves the counters and bit 6
    pulse_reset(2, 6.0);
    cfg_cycles(8);
    count_expect(0, 1, "cfg reset");
    dropped_expect(1'b1, "after a cfg reset with OVF0 non-zero");
    wr(REG_CTRL, CTRL_PASS);
    count_clear(0);
    status_expect(32'h0000_007F, 32'h0, "STATUS after the clear of OVF0");
    $display("CHECK drop on chain 0: bit 6 kept through a cfg reset, cleared with OVF0");

    // one dropped word on chain 1 alone, after a core reset empties both FIFOs
    pulse_reset(1, 5.0);
    wait (!core_quiet && rst_core_n);
    core_cycles(100);
    fill_to_drop(1, fifo_words - 1, 1'b0, "chain 1 alone");
    count_expect(0, 0, "drop on chain 1");
    status_expect(32'hFFFF_FFFF, 32'h0000_0040, "STATUS after a drop on chain 1");

    // both counters: the first clear leaves bit 6, the second clears it, in both orders
    fill_to_drop(0, 2 * fifo_words - 4, 1'b1, "chain 0 after chain 1");
    count_expect(1, 1, "drop on chain 0 after chain 1");
    count_clear(0);
    dropped_expect(1'b1, "clear of OVF0 with OVF1 non-zero");
    count_clear(1);
    dropped_expect(1'b0, "clear of OVF1 after OVF0");
    single_word(0, fe_edge);
    wait ($realtime > fe_edge);
    core_cycles(8);
    count_expect(0, 1, "one more word on the full chain 0 FIFO");
    fill_to_drop(1, 2 * fifo_words - 4, 1'b1, "chain 1 after chain 0");
    count_clear(1);
    dropped_expect(1'b1, "clear of OVF1 with OVF0 non-zero");
    count_clear(0);
    dropped_expect(1'b0, "clear of OVF0 after OVF1");
    $display("CHECK both counters non-zero: the first clear left bit 6 at 1 and the second cleared it, in both orders");

    // rst_n clears the counters and bit 6
    single_word(1, fe_edge);
    wait ($realtime > fe_edge);
    core_cycles(8);
    count_expect(1, 1, "one more word on the full chain 1 FIFO");
    dropped_expect(1'b1, "before rst_n");
    rst_n = 1'b0;
    #400;
    rst_n = 1'b1;
    switch_clock(1'b1);
    core_cycles(40);
    data = 32'h8;

    // the flush after rst_n ends within a few clk_fe cycles
    for (int k = 0; k < 20 && data[3]; k++)
      rd(REG_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS after rst_n with OVF1 non-zero reads 0x%08h, expected 0", data));
    count_expect(1, 0, "rst_n");
    $display("CHECK rst_n with OVF1 non-zero: STATUS 0x%08h", data);
    wr(REG_CTRL, CTRL_PASS);

    // reads across the fall of rst_core_n, and rst_core_n clearing bit 6
    core_reset_sweep();
    fe_mute[0] = 1'b0;
    fe_mute[1] = 1'b0;
    report_axi_balance();
  endtask

  // concurrent register reads with known answers
  bit reg_reader_on = 1'b0;

  initial begin : register_reader
    logic [31:0] data;
    logic [1:0] resp;
    forever begin
      #(200.0 + real'(rnd_range(0, 300)));
      if (reg_reader_on && vec_configured && axi_queue.size() == 0) begin
        axi_read(REG_ID, data, resp);
        if (resp !== OKAY || data !== 32'h4253_5203)
          fail($sformatf("ID read during traffic: 0x%08h resp %0d", data, resp));
        axi_read(REG_AGC_CFG, data, resp);
        if (resp !== OKAY || data !== vec_param[3])
          fail($sformatf("AGC_CFG read during traffic: 0x%08h resp %0d", data, resp));
      end
    end
  end

  task automatic test_random();
    watchdog_ns = 130000.0;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    fe_start_ns = real'(rnd_range(1, 8000)) / 1000.0;
    power_on(1'b1);
    fe_rate = 2;
    fe_rate_pct = rnd_range(75, 100);
    run_scan = 1'b1;
    prior_mode = 1;
    prior_ready_pct = rnd_range(30, 100);
    gap_latency_bound_ns = 2.0 * PERIOD_FE_NS + 28.0 * period_a;
    reg_reader_on = 1'b1;
    play_vectors("random", 1'b1);
    reg_reader_on = 1'b0;
    $display("CHECK random seed %0d: fe rate %0d%%, prior ready %0d%%", seed, fe_rate_pct, prior_ready_pct);
  endtask

  initial begin : clear_tables
    for (int i = 0; i < MAX_IDS; i++) begin
      id_sent[i] = 1'b0;
      id_drop_ok[i] = 1'b0;
      id_must_drop[i] = 1'b0;
      id_first[i] = 1'b0;
      id_gap[i] = 1'b0;
      id_time[i] = 0.0;
      id_seen[0][i] = 1'b0;
      id_seen[1][i] = 1'b0;
    end
    for (int c = 0; c < 2; c++) begin
      out_pos[c] = 0;
      last_id[c] = 0;
      stale_limit[c] = 1;
      delivered[c] = 0;
      tags_seen[c] = 0;
      vec_idx[c] = 0;
      chain_count[c] = 0;
      chain_cycle[c] = 0;
    end
    for (int r = 0; r < 256; r++) begin
      prof_touched[0][r] = 1'b0;
      prof_touched[1][r] = 1'b0;
    end
  end

  // MAIN
  initial begin : main
    real period_arg;
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fe_n = 1'b0;
    clk_sel = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      // the exact clk_a period is kept unless a clearly different one is asked for
      if (period_arg > 1.01 * PERIOD_A_NS || period_arg < 0.99 * PERIOD_A_NS)
        period_a = period_arg;
    end
    rng_state = rng_state ^ (seed * 32'h2f6b_1d35);
    $display("bsr_tb: test %s, seed %0d, clk_a %0.6f ns, clk_b %0.6f ns, clk_fe %0.6f ns", test_name, seed, period_a, PERIOD_B_NS, PERIOD_FE_NS);
    case (test_name)
      "workload": test_workload();
      "funcb": test_funcb();
      "clkswitch": test_clkswitch();
      "resets": test_resets();
      "strobes": test_strobes();
      "axi_collide": test_axi_collide();
      "ce_backpressure": test_ce_backpressure();
      "phase": test_phase();
      "random": test_random();
      "counter_clear": test_counter_clear();
      "status_dropped": test_status_dropped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_axi_balance();
    if (unknown_edges != 0)
      fail($sformatf("%0d clk_core_out edges from no source", unknown_edges));
    $display("FIGURE min_clk_core_pulse_ns %0.4f", min_pulse_ns);
    finish_bench();
  end

endmodule
