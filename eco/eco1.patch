diff --git a/design.json b/design.json
index 0a85715..8dbe4a0 100644
--- a/design.json
+++ b/design.json
@@ -96,7 +96,8 @@
       "+test=ce_backpressure",
       "+test=phase",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=counter_clear"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/bsr_model.py b/model/bsr_model.py
index f24be48..c28de3f 100644
--- a/model/bsr_model.py
+++ b/model/bsr_model.py
@@ -346,6 +346,27 @@ class Chain:
         return self.writeback.state, self.writeback.loop.pack()
 
 
+# EVENT COUNTERS
+
+class EventCounter:
+    """OVF0, OVF1 or REFUSE_COUNT, stepped once for each core edge.
+
+    A clear loads the event of its own edge, so that event is counted after the clear.
+    """
+
+    LIMIT = 0xFFFF
+
+    def __init__(self, value=0):
+        self.value = value
+
+    def step(self, event, clear=False):
+        if clear:
+            self.value = int(bool(event))
+        elif event and self.value != self.LIMIT:
+            self.value += 1
+        return self.value
+
+
 # CONTEXT ENGINE AND BLOCK
 
 @dataclass
@@ -460,8 +481,11 @@ def run(regs, schedule, contexts, profiles, samples, strobe_pairs, run_pair=0,
             unwritten.append((chain.number, chain.writeback.state))
 
     outcomes = [outcome for _, _, outcome in decisions]
+    refusals = EventCounter()
+    for outcome in outcomes:
+        refusals.step(outcome == "refused")
     return Result(outputs=[chain.outputs for chain in chains], contexts=contexts,
-                  refusals=outcomes.count("refused"), swaps=outcomes.count("swap"),
+                  refusals=refusals.value, swaps=outcomes.count("swap"),
                   tags=len(decisions), pointer=pointer, pending=pending, priors=priors,
                   mu_clamped=[chain.mu_clamped for chain in chains],
                   decisions=decisions, unwritten=unwritten)
@@ -511,6 +535,16 @@ def selftest():
     expect("interpolator output", interpolate(row, history), (1072, 7))
     expect("interpolator phase 0 row", tables.interp_table(6)[0], [0, 0, 4095, 0, 0, 0])
 
+    counter = EventCounter()
+    expect("counter, three events", [counter.step(True) for _ in range(3)], [1, 2, 3])
+    expect("counter, clear alone", counter.step(False, clear=True), 0)
+    counter = EventCounter(5)
+    expect("counter, event at the clear edge", counter.step(True, clear=True), 1)
+    expect("counter, event after the clear", counter.step(True), 2)
+    counter = EventCounter(EventCounter.LIMIT)
+    expect("counter, saturated", counter.step(True), 0xFFFF)
+    expect("counter, clear when saturated", counter.step(False, clear=True), 0)
+
     failed = 0
     for name, got, want, good in checks:
         print(f"{'ok  ' if good else 'FAIL'} {name}: got {got}, expected {want}")
diff --git a/rtl/bsr.sv b/rtl/bsr.sv
index 7aa5050..e95f9dc 100644
--- a/rtl/bsr.sv
+++ b/rtl/bsr.sv
@@ -147,6 +147,7 @@ module bsr
   logic [1:0]                          rd_avail;
   logic [1:0][4*SAMPLE_BITS-1:0]       rd_data;
   logic [1:0][15:0]                    ovf_count;
+  logic [1:0]                          ovf_clear;
   logic [1:0]                          flush_busy;
 
   bsr_ingress #(.CHAIN(0)) u_ingress0 (
@@ -165,6 +166,7 @@ module bsr
     .rd_avail   (rd_avail[0]),
     .rd_data    (rd_data[0]),
     .ovf_count  (ovf_count[0]),
+    .ovf_clear  (ovf_clear[0]),
     .flush_busy (flush_busy[0])
   );
 
@@ -184,6 +186,7 @@ module bsr
     .rd_avail   (rd_avail[1]),
     .rd_data    (rd_data[1]),
     .ovf_count  (ovf_count[1]),
+    .ovf_clear  (ovf_clear[1]),
     .flush_busy (flush_busy[1])
   );
 
@@ -442,6 +445,7 @@ module bsr
   logic         sched_set_pending;
   logic [15:0]  refused_count;
   logic         refused_event;
+  logic         refused_clear;
   logic         win_req;
   logic [14:2]  win_addr;
   logic         win_write;
@@ -465,6 +469,7 @@ module bsr
     .sched_set_pending (sched_set_pending),
     .refused_count     (refused_count),
     .refused_event     (refused_event),
+    .refused_clear     (refused_clear),
     .win_req           (win_req),
     .win_addr          (win_addr),
     .win_write         (win_write),
@@ -557,6 +562,8 @@ module bsr
     .mu_sat            (mu_sat),
     .flush_busy        (flush_busy),
     .ovf_count         (ovf_count),
+    .ovf_clear         (ovf_clear),
+    .refused_clear     (refused_clear),
     .win_req           (win_req),
     .win_addr          (win_addr),
     .win_wdata         (win_wdata),
diff --git a/rtl/bsr_cfg.sv b/rtl/bsr_cfg.sv
index 36fb6dd..1a51613 100644
--- a/rtl/bsr_cfg.sv
+++ b/rtl/bsr_cfg.sv
@@ -57,6 +57,8 @@ module bsr_cfg
   input  logic [1:0]  mu_sat,
   input  logic [1:0]  flush_busy,
   input  logic [1:0][15:0] ovf_count,
+  output logic [1:0]  ovf_clear,
+  output logic        refused_clear,
 
   output logic        win_req,
   output logic [14:2] win_addr,
@@ -201,7 +203,11 @@ module bsr_cfg
   assign w_is_win = (aw_addr[15:11] == WIN_SCHED[15:11])
                   | (aw_addr[15:12] == WIN_CTX[15:12])
                   | (aw_addr[15:13] == WIN_PROF[15:13]);
-  assign w_core_side = w_is_win | (w_index == REG_SCHED_SET[5:2]);
+  assign w_core_side = w_is_win
+                     | (w_index == REG_SCHED_SET[5:2])
+                     | (w_index == REG_OVF0[5:2])
+                     | (w_index == REG_OVF1[5:2])
+                     | (w_index == REG_REFUSE_COUNT[5:2]);
 
   assign r_index = ar_addr[5:2];
   assign r_is_reg = (ar_addr[15:6] == 10'd0) & (r_index < 4'(REG_COUNT));
@@ -443,6 +449,16 @@ module bsr_cfg
     end
   end
 
+  // COUNTER CLEAR
+  // A write step lasts one clk_cfg cycle, which spans two clk_core edges. The clear is
+  // passed only in the first core cycle, so each write clears its counter at one edge.
+  logic clear_step;
+
+  assign clear_step = w_local & ~cfg_phase;
+  assign ovf_clear[0] = clear_step & (w_index == REG_OVF0[5:2]);
+  assign ovf_clear[1] = clear_step & (w_index == REG_OVF1[5:2]);
+  assign refused_clear = clear_step & (w_index == REG_REFUSE_COUNT[5:2]);
+
   // SCHEDULE POINTER REQUEST
   // The toggle sits on the power-on reset so that a cfg reset alone never fakes a request.
   always_ff @(posedge clk_cfg) begin
diff --git a/rtl/bsr_ctx.sv b/rtl/bsr_ctx.sv
index 667baba..9d29380 100644
--- a/rtl/bsr_ctx.sv
+++ b/rtl/bsr_ctx.sv
@@ -16,6 +16,7 @@ module bsr_ctx
   output logic                          sched_set_pending,
   output logic [15:0]                   refused_count,
   output logic                          refused_event,
+  input  logic                          refused_clear,
 
   input  logic                          win_req,
   input  logic [14:2]                   win_addr,
@@ -103,6 +104,7 @@ module bsr_ctx
     .sched_set_pending (sched_set_pending),
     .refused_count      (refused_count),
     .refused_event      (refused_event),
+    .refused_clear      (refused_clear),
     .tag_event         (tag_event),
     .tag_swap          (tag_swap),
     .tag_refused       (tag_refused),
diff --git a/rtl/bsr_ctx_engine.sv b/rtl/bsr_ctx_engine.sv
index 65461c7..f58fd90 100644
--- a/rtl/bsr_ctx_engine.sv
+++ b/rtl/bsr_ctx_engine.sv
@@ -15,6 +15,7 @@ module bsr_ctx_engine
   output logic        sched_set_pending,
   output logic [15:0] refused_count,
   output logic        refused_event,
+  input  logic        refused_clear,
 
   input  logic        tag_event,
   input  logic        tag_swap,
@@ -98,13 +99,16 @@ module bsr_ctx_engine
   end
 
   // REFUSAL COUNT
+  // A refusal at the clear's own edge is counted after the clear.
   always_ff @(posedge clk_core) begin
     if (core_rst) begin
       refused_count <= 16'd0;
       refused_event <= 1'b0;
     end else begin
       refused_event <= tag_refused;
-      if (tag_refused & (refused_count != 16'hFFFF)) begin
+      if (refused_clear) begin
+        refused_count <= {15'd0, tag_refused};
+      end else if (tag_refused & (refused_count != 16'hFFFF)) begin
         refused_count <= refused_count + 16'd1;
       end
     end
diff --git a/rtl/bsr_ingress.sv b/rtl/bsr_ingress.sv
index 3fd1e80..9ff531d 100644
--- a/rtl/bsr_ingress.sv
+++ b/rtl/bsr_ingress.sv
@@ -20,6 +20,7 @@ module bsr_ingress #(
   output logic        rd_avail,
   output logic [47:0] rd_data,
   output logic [15:0] ovf_count,
+  input  logic        ovf_clear,
   output logic        flush_busy
 );
 
@@ -306,9 +307,13 @@ module bsr_ingress #(
   assign rd_data = rd_data_q;
 
   // OVERFLOW COUNT
+  // An overflow at the clear's own edge is counted after the clear.
   logic        ovf_seen_q;
+  logic        ovf_step;
   logic [15:0] ovf_count_q;
 
+  assign ovf_step = (ovf_core ^ ovf_seen_q) & idle & ~pending_q;
+
   always_ff @(posedge clk_core) begin
     ovf_seen_q <= ovf_core;
   end
@@ -316,7 +321,9 @@ module bsr_ingress #(
   always_ff @(posedge clk_core) begin
     if (core_rst) begin
       ovf_count_q <= '0;
-    end else if ((ovf_core ^ ovf_seen_q) && idle && !pending_q && ovf_count_q != 16'hFFFF) begin
+    end else if (ovf_clear) begin
+      ovf_count_q <= {15'd0, ovf_step};
+    end else if (ovf_step && ovf_count_q != 16'hFFFF) begin
       ovf_count_q <= ovf_count_q + 16'd1;
     end
   end
diff --git a/tb/bsr_tb.sv b/tb/bsr_tb.sv
index aa8de7e..29d2d81 100644
--- a/tb/bsr_tb.sv
+++ b/tb/bsr_tb.sv
@@ -42,6 +42,7 @@ module bsr_tb;
   localparam int MODE_FREE = 0;
   localparam int MODE_ID = 1;
   localparam int MODE_VEC = 2;
+  localparam int MODE_COUNT = 3;
 
   // PORTS
   logic clk_a;
@@ -281,6 +282,8 @@ module bsr_tb;
   int fe_meta_queue [$];
   int fe_rate = 0;  // 0 full rate, 1 one word in four, 2 random
   int fe_rate_pct = 100;
+  bit fe_hold = 1'b0;  // no word while set
+  bit fe_mute [2] = '{1'b0, 1'b0};  // valid of one chain held low
   int fe_slot = 0;
   int fe_cur_meta = 0;
   int fe_words_captured = 0;
@@ -302,11 +305,11 @@ module bsr_tb;
       1: send = (fe_slot % 4) == 0;
       default: send = rnd_range(1, 100) <= fe_rate_pct;
     endcase
-    if (send && fe_queue.size() > 0) begin
+    if (send && !fe_hold && fe_queue.size() > 0) begin
       word = fe_queue.pop_front();
       fe_cur_meta = fe_meta_queue.pop_front();
-      fe0_valid = 1'b1;
-      fe1_valid = 1'b1;
+      fe0_valid = !fe_mute[0];
+      fe1_valid = !fe_mute[1];
       fe0_data = word[95:0];
       fe1_data = word[191:96];
     end else begin
@@ -315,6 +318,18 @@ module bsr_tb;
     end
   end
 
+  // capture times per chain, for the overflow counters
+  real fe_chain_capture [2][$];
+  real fe_rise_time = 0.0;
+
+  always @(posedge clk_fe) begin : fe_chain_log
+    fe_rise_time = $realtime;
+    if (fe0_valid)
+      fe_chain_capture[0].push_back($realtime);
+    if (fe1_valid)
+      fe_chain_capture[1].push_back($realtime);
+  end
+
   always @(posedge clk_fe) begin : fe_capture
     if (fe0_valid) begin
       fe_words_captured++;
@@ -485,8 +500,36 @@ module bsr_tb;
   int core_rises_since_cfg = 0;
   bit cfg_seen = 1'b0;
 
-  always @(posedge clk_core_out)
+  // Core edges are numbered by clk_core_out rising edges. A monitor on the falling edge
+  // sees the outputs launched by rising edge core_rises.
+  int core_rises = 0;
+  real core_rise_time [64];
+
+  always @(posedge clk_core_out) begin
     core_rises_since_cfg++;
+    core_rises++;
+    core_rise_time[core_rises % 64] = $realtime;
+  end
+
+  // BVALID and RVALID rise on a clk_cfg edge, which is also a clk_core edge
+  int bvalid_rise_edge = -1;
+  int bvalid_rises = 0;
+  bit bvalid_seen = 1'b0;
+  int rvalid_rise_edge = -1;
+  bit rvalid_seen = 1'b0;
+
+  always @(negedge clk_core_out) begin : response_monitor
+    if (rst_n && axi_bvalid && !bvalid_seen) begin
+      bvalid_rise_edge = core_rises;
+      bvalid_rises++;
+      if (monitor_armed && !clk_cfg_out)
+        fail("axi_bvalid rose on a clk_core edge without a clk_cfg edge");
+    end
+    if (rst_n && axi_rvalid && !rvalid_seen)
+      rvalid_rise_edge = core_rises;
+    bvalid_seen = rst_n && axi_bvalid;
+    rvalid_seen = rst_n && axi_rvalid;
+  end
 
   // rst_n holds the divider, so counting starts again after it
   always @(negedge rst_n)
@@ -535,6 +578,7 @@ module bsr_tb;
     case (monitor_mode)
       MODE_ID: id_check(c);
       MODE_VEC: vec_check(c);
+      MODE_COUNT: count_check(c);
       default: free_check(c);
     endcase
   endtask
@@ -553,6 +597,17 @@ module bsr_tb;
     end
   endtask
 
+  // Tagged chain 0 samples, each a refused strobe while CTRL.run is 0
+  int count_tags = 0;
+  int count_tag_edge = -1;
+
+  task automatic count_check(input int c);
+    if (c == 0 && fft_sym_start) begin
+      count_tags++;
+      count_tag_edge = core_rises;
+    end
+  endtask
+
   task automatic id_check(input int c);
     int pos;
     int code;
@@ -1854,6 +1909,12 @@ module bsr_tb;
     wr(REG_ID, 32'h0);
     rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5201, "ID after a write");
 
+    // a write of any data clears an event counter
+    for (int k = 0; k < 3; k++) begin
+      wr(counter_addr(k), 32'hFFFF_FFFF);
+      rd_expect(counter_addr(k), 32'hFFFF_FFFF, 32'h0, $sformatf("%s after a write", counter_name(k)));
+    end
+
     // byte strobes on registers and on the three memory windows
     strobe_write_check(REG_AGC_CFG, 32'h000F_FFFF);
     strobe_write_check(REG_FFT_CFG, 32'h03FF_0003);
@@ -2258,6 +2319,480 @@ module bsr_tb;
     play_vectors("workload", 1'b1);
   endtask
 
+  // EVENT COUNTER CLEAR
+  // The clear edge is one core edge before the clk_cfg edge at which BVALID rises. An event
+  // counted at the clear edge is kept.
+  localparam int REFUSE_LEAD_CYCLES = 12;  // refusal counted this many core edges before its tag leaves
+  // A dropped word is counted through a two-flop synchronizer, at one of the core edges
+  // OVF_FIRST_EDGE to OVF_LAST_EDGE after the clk_fe edge that follows its capture at the
+  // port. Its order against a clear edge inside that window is free.
+  localparam int OVF_FIRST_EDGE = 2;
+  localparam int OVF_LAST_EDGE = 5;
+  localparam int COUNT_MAX = 16'hFFFF;
+
+  int clear_edge = -1;
+  real clear_time = 0.0;
+  int clear_latency = 0;  // core edges from an aligned write post to its clear edge
+  int refuse_hits [int];
+
+  // time of a core edge after the last clk_fe rising edge, modulo the clk_fe period
+  function automatic real ovf_phase(input real at_ns);
+    real phase;
+    phase = at_ns - fe_rise_time;
+    while (phase >= PERIOD_FE_NS)
+      phase -= PERIOD_FE_NS;
+    return phase;
+  endfunction
+
+  function automatic logic [15:0] counter_addr(input int which);
+    case (which)
+      0: return REG_OVF0;
+      1: return REG_OVF1;
+      default: return REG_REFUSE_COUNT;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int which);
+    case (which)
+      0: return "OVF0";
+      1: return "OVF1";
+      default: return "REFUSE_COUNT";
+    endcase
+  endfunction
+
+  // A core falling edge half a cycle after a clk_cfg falling edge, so that a write posted
+  // a fixed even number of core cycles later always starts in the same phase
+  task automatic cfg_align();
+    @(negedge clk_cfg_out);
+    @(negedge clk_core_out);
+  endtask
+
+  task automatic count_read(input int which, output int value);
+    logic [31:0] data;
+    rd(counter_addr(which), data);
+    if (data[31:16] != 0)
+      fail($sformatf("%s reads 0x%08h, bits 31:16 must be 0", counter_name(which), data));
+    value = int'(data[15:0]);
+  endtask
+
+  task automatic count_expect(input int which, input int expected, input string what);
+    int value;
+    count_read(which, value);
+    if (value != expected)
+      fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(which), value, expected));
+  endtask
+
+  task automatic count_write(input int which, output logic [1:0] resp);
+    int rises;
+    rises = bvalid_rises;
+    axi_write(counter_addr(which), rnd(), resp);
+    if (bvalid_rises != rises + 1)
+      fail($sformatf("write to %s: %0d BVALID rises seen, expected 1", counter_name(which), bvalid_rises - rises));
+    clear_edge = bvalid_rise_edge - 1;
+    clear_time = core_rise_time[clear_edge % 64];
+  endtask
+
+  task automatic count_clear(input int which);
+    logic [1:0] resp;
+    count_write(which, resp);
+    if (resp !== OKAY)
+      fail($sformatf("write to %s answered %0d, expected OKAY", counter_name(which), resp));
+  endtask
+
+  task automatic count_snapshot(output int values [3]);
+    for (int k = 0; k < 3; k++)
+      count_read(k, values[k]);
+  endtask
+
+  // Clear one counter with no event arriving; the other two keep their values.
+  task automatic clear_one_alone(input int which, input logic [3:0] strobe);
+    int old_values [3];
+    int new_values [3];
+    count_snapshot(old_values);
+    for (int k = 0; k < 3; k++)
+      if (k != which && old_values[k] == 0)
+        fail($sformatf("bench setup: %s is 0 before the clear of %s", counter_name(k), counter_name(which)));
+    next_strobe = strobe;
+    count_clear(which);
+    count_snapshot(new_values);
+    for (int k = 0; k < 3; k++) begin
+      if (k == which && new_values[k] != 0)
+        fail($sformatf("%s reads %0d after its clear, expected 0", counter_name(k), new_values[k]));
+      if (k != which && new_values[k] != old_values[k])
+        fail($sformatf("clear of %s changed %s from %0d to %0d", counter_name(which), counter_name(k), old_values[k], new_values[k]));
+    end
+  endtask
+
+  task automatic refuse_strobes(input int count);
+    int tags;
+    tags = count_tags;
+    for (int k = 0; k < count; k++) begin
+      pulse_strobe();
+      core_cycles(40);
+    end
+    if (count_tags != tags + count)
+      fail($sformatf("%0d strobes gave %0d tags", count, count_tags - tags));
+  endtask
+
+  // One refusal near the clear. The strobe is swept against the write, and the offset of the
+  // counting edge from the clear edge is known only from the tag and BVALID.
+  task automatic refuse_trial(input int strobe_delay, input int write_delay, output int offset);
+    int tags;
+    int value;
+    int expected;
+    logic [1:0] resp;
+
+    // an earlier refusal, so that a missed clear reads 2 or more
+    refuse_strobes(1);
+    tags = count_tags;
+    cfg_align();
+    fork
+      begin
+        core_cycles(strobe_delay);
+        pulse_strobe();
+      end
+      begin
+        core_cycles(write_delay);
+        count_write(2, resp);
+      end
+    join
+    core_cycles(REFUSE_LEAD_CYCLES + 30);
+    offset = count_tag_edge - REFUSE_LEAD_CYCLES - clear_edge;
+    if (resp !== OKAY)
+      fail($sformatf("write to REFUSE_COUNT answered %0d, expected OKAY", resp));
+    if (count_tags != tags + 1) begin
+      fail($sformatf("one strobe near a clear gave %0d tags", count_tags - tags));
+      offset = -1000;
+      return;
+    end
+    expected = (offset >= 0) ? 1 : 0;
+    count_read(2, value);
+    if (value != expected)
+      fail($sformatf("REFUSE_COUNT reads %0d after a refusal counted %0d core edges from the clear edge, expected %0d", value, offset, expected));
+    if (refuse_hits.exists(offset))
+      refuse_hits[offset]++;
+    else
+      refuse_hits[offset] = 1;
+  endtask
+
+  task automatic refuse_sweep();
+    int offset;
+    int center;
+    int write_delay;
+    write_delay = 30;
+
+    // offset with strobe and write posted together
+    refuse_trial(write_delay, write_delay, offset);
+    center = write_delay - offset;
+
+    // the read slots follow the core reset release, so the sweep runs at four release phases
+    for (int phase = 0; phase < 4; phase++) begin
+      if (phase > 0) begin
+        core_cycles(3);
+        pulse_reset(1, 2.0 + 0.5 * real'(phase) * period_a);
+        wait (!core_quiet && rst_core_n);
+        core_cycles(60);
+        count_expect(2, 0, "core reset");
+      end
+      for (int step = -5; step <= 5; step++)
+        refuse_trial(center + step, write_delay, offset);
+    end
+
+    for (int k = -1; k <= 1; k++)
+      if (!refuse_hits.exists(k))
+        fail($sformatf("no refusal was counted %0d core edges from the clear edge", k));
+    foreach (refuse_hits[k])
+      $display("CHECK refusal %0d core edges from the clear edge: %0d trials", k, refuse_hits[k]);
+  endtask
+
+  task automatic send_words(input int count);
+    repeat (count) begin
+      wait (fe_queue.size() < 2);
+      push_id_word();
+    end
+    wait (fe_queue.size() == 0);
+    repeat (2) @(posedge clk_fe);
+  endtask
+
+  // Words of one chain with the other muted. No read takes place, so once its FIFO is full
+  // every word of this chain is dropped.
+  task automatic overflow_fill(input int chain);
+    int first;
+    int second;
+    fe_mute[chain] = 1'b0;
+    fe_mute[1 - chain] = 1'b1;
+    send_words(160);
+    core_cycles(40);
+    count_read(chain, first);
+    send_words(12);
+    core_cycles(40);
+    count_read(chain, second);
+    if (first == 0)
+      fail($sformatf("chain %0d: no word dropped with the other chain muted", chain));
+    if (second != first + 12)
+      fail($sformatf("chain %0d: 12 words into a full FIFO moved %s from %0d to %0d", chain, counter_name(chain), first, second));
+  endtask
+
+  // Words keep coming, so the clear edge is placed between the counting windows of two
+  // successive dropped words.
+  task automatic overflow_trial(input int chain);
+    int old_values [3];
+    int new_values [3];
+    int pre_words;
+    int post_words;
+    int open_words;
+    real fe_edge;
+    real phase;
+    real pre_gap;
+    real post_gap;
+    logic [1:0] resp;
+    overflow_fill(chain);
+    count_snapshot(old_values);
+    fe_chain_capture[chain].delete();
+    id_traffic = 1'b1;
+    repeat (4) @(posedge clk_fe);
+
+    // one core cycle of margin on each side of the window
+    cfg_align();
+    phase = ovf_phase($realtime + (real'(clear_latency) - 0.5) * period_a);
+    while (phase < real'(OVF_LAST_EDGE + 1) * period_a) begin
+      cfg_align();
+      phase = ovf_phase($realtime + (real'(clear_latency) - 0.5) * period_a);
+    end
+    count_write(chain, resp);
+    if (resp !== OKAY)
+      fail($sformatf("write to %s answered %0d, expected OKAY", counter_name(chain), resp));
+    repeat (6) @(posedge clk_fe);
+    id_traffic = 1'b0;
+    wait (fe_queue.size() == 0);
+    repeat (2) @(posedge clk_fe);
+    core_cycles(OVF_LAST_EDGE + 20);
+
+    pre_words = 0;
+    post_words = 0;
+    open_words = 0;
+    pre_gap = 1.0e9;
+    post_gap = 1.0e9;
+    foreach (fe_chain_capture[chain][k]) begin
+      fe_edge = fe_chain_capture[chain][k] + PERIOD_FE_NS;
+      if (fe_edge + real'(OVF_LAST_EDGE) * period_a < clear_time) begin
+        pre_words++;
+        pre_gap = (clear_time - fe_edge) / period_a - real'(OVF_LAST_EDGE);
+      end else if (fe_edge + real'(OVF_FIRST_EDGE - 1) * period_a >= clear_time) begin
+        post_words++;
+        if (post_gap > 1.0e8)
+          post_gap = (fe_edge - clear_time) / period_a + real'(OVF_FIRST_EDGE);
+      end else begin
+        open_words++;
+      end
+    end
+    if (open_words != 0 || pre_words == 0 || post_words == 0)
+      fail($sformatf("bench timing: %0d words counted before the clear edge, %0d inside the window, %0d after", pre_words, open_words, post_words));
+    count_snapshot(new_values);
+    if (new_values[chain] != post_words)
+      fail($sformatf("%s reads %0d, expected the %0d words dropped after the clear edge (%0d dropped before it)",
+                     counter_name(chain), new_values[chain], post_words, pre_words));
+    for (int k = 0; k < 3; k++)
+      if (k != chain && new_values[k] != old_values[k])
+        fail($sformatf("overflow trial of chain %0d changed %s from %0d to %0d", chain, counter_name(k), old_values[k], new_values[k]));
+    $display("CHECK %s: last drop before the clear counted at least %0.1f core cycles before the clear edge, first drop after it at least %0.1f after",
+             counter_name(chain), pre_gap, post_gap);
+  endtask
+
+  // A read beside the master's write, on the read channel alone
+  task automatic side_read(input logic [15:0] addr, output logic [31:0] data, output int rise_edge);
+    int cycles;
+    bit accepted;
+    cycles = 0;
+    accepted = 1'b0;
+    axi_arvalid = 1'b1;
+    axi_araddr = addr;
+    while (!accepted && cycles < AXI_TIMEOUT) begin
+      accepted = axi_arready;
+      @(negedge clk_cfg_out);
+      cycles++;
+    end
+    axi_arvalid = 1'b0;
+    while (!axi_rvalid && cycles < AXI_TIMEOUT) begin
+      @(negedge clk_cfg_out);
+      cycles++;
+    end
+    if (cycles >= AXI_TIMEOUT)
+      fail($sformatf("read of 0x%04h beside a write got no response", addr));
+    data = axi_rdata;
+    rise_edge = rvalid_rise_edge;
+  endtask
+
+  // Read and clear of one counter together: the read returns the cleared value when RVALID
+  // rises at or after the BVALID edge, else the old value.
+  task automatic clear_read_race();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int read_edge;
+    int early;
+    int late;
+    early = 0;
+    late = 0;
+    count_clear(2);
+    for (int lead = 0; lead < 8; lead++) begin
+      refuse_strobes(1);
+      count_expect(2, 1, "refusal before a read beside the clear");
+      fork
+        begin
+          cfg_cycles(3);
+          count_write(2, resp);
+        end
+        begin
+          cfg_cycles(lead);
+          side_read(REG_REFUSE_COUNT, data, read_edge);
+        end
+      join
+      cfg_cycles(4);
+      if (read_edge >= bvalid_rise_edge) begin
+        late++;
+        if (data !== 32'h0)
+          fail($sformatf("REFUSE_COUNT read with RVALID %0d edges after BVALID returned 0x%08h, expected 0", read_edge - bvalid_rise_edge, data));
+      end else begin
+        early++;
+        if (data !== 32'h1)
+          fail($sformatf("REFUSE_COUNT read with RVALID %0d edges before BVALID returned 0x%08h, expected 1", bvalid_rise_edge - read_edge, data));
+      end
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("reads beside a clear: %0d before BVALID, %0d at or after it", early, late));
+    $display("CHECK reads beside a clear: %0d returned the old value, %0d the cleared value", early, late);
+  endtask
+
+  task automatic refuse_saturate();
+    int tags;
+    count_clear(2);
+    tags = count_tags;
+    id_traffic = 1'b1;
+    core_cycles(40);
+
+    // a strobe every second cycle tags every read
+    while (count_tags - tags < 30000)
+      pulse_strobe();
+    core_cycles(REFUSE_LEAD_CYCLES + 20);
+    count_expect(2, count_tags - tags, "refusal count");
+    while (count_tags - tags < COUNT_MAX + 40)
+      pulse_strobe();
+    core_cycles(REFUSE_LEAD_CYCLES + 20);
+    count_expect(2, COUNT_MAX, "saturation");
+    count_clear(2);
+    count_expect(2, 0, "clear of a saturated counter");
+    refuse_strobes(1);
+    count_expect(2, 1, "refusal after the clear of a saturated counter");
+    $display("CHECK REFUSE_COUNT saturated after %0d refusals", count_tags - tags);
+  endtask
+
+  task automatic test_counter_clear();
+    int post_edge;
+    logic [31:0] data;
+    logic [1:0] resp;
+    watchdog_ns = 400000.0;
+    power_on(1'b1);
+    fe_rate = 0;
+    pass_through_setup();
+    monitor_mode = MODE_COUNT;
+    for (int k = 0; k < 3; k++)
+      count_expect(k, 0, "power-on reset");
+
+    // clear with no event arriving
+    id_traffic = 1'b1;
+    core_cycles(60);
+    refuse_strobes(3);
+    id_traffic = 1'b0;
+    drain(60);
+    count_expect(2, 3, "three refused strobes");
+    cfg_align();
+    post_edge = core_rises;
+    count_clear(2);
+    clear_latency = clear_edge - post_edge;
+    count_expect(2, 0, "clear with no event");
+    rd_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS.refused after the clear of REFUSE_COUNT");
+    count_clear(0);
+    count_clear(1);
+    for (int k = 0; k < 3; k++)
+      count_expect(k, 0, "clear of a zero counter");
+
+    // refusal at, before and after the clear edge
+    id_traffic = 1'b1;
+    core_cycles(60);
+    refuse_sweep();
+    clear_read_race();
+    refuse_strobes(2);
+    id_traffic = 1'b0;
+    drain(60);
+
+    // overflows before and after the clear edge
+    overflow_trial(0);
+    overflow_trial(1);
+
+    // each clear leaves the other two counters as they are
+    clear_one_alone(2, 4'hF);
+    fe_mute[0] = 1'b0;
+    fe_mute[1] = 1'b1;
+    id_traffic = 1'b1;
+    core_cycles(40);
+    refuse_strobes(3);
+    id_traffic = 1'b0;
+    drain(60);
+    count_expect(2, 3, "three refused strobes");
+    // the write strobes and data do not matter
+    clear_one_alone(1, 4'h0);
+    overflow_fill(1);
+    clear_one_alone(0, 4'h4);
+    fe_mute[0] = 1'b0;
+    fe_mute[1] = 1'b0;
+
+    // a core reset flushes both FIFOs and clears the counters
+    pulse_reset(1, 5.0);
+    wait (!core_quiet && rst_core_n);
+    core_cycles(40);
+    for (int k = 0; k < 3; k++)
+      count_expect(k, 0, "core reset");
+
+    // writes while the core domain is in reset answer SLVERR
+    rst_core_n = 1'b0;
+    cfg_cycles(8);
+    for (int k = 0; k < 3; k++) begin
+      count_write(k, resp);
+      if (resp !== SLVERR)
+        fail($sformatf("write to %s during a core reset answered %0d, expected SLVERR", counter_name(k), resp));
+      axi_read(counter_addr(k), data, resp);
+      if (resp !== SLVERR)
+        fail($sformatf("read of %s during a core reset answered %0d, expected SLVERR", counter_name(k), resp));
+    end
+    rst_core_n = 1'b1;
+    drop_until_ns = $realtime + 40.0 * PERIOD_FE_NS;
+    count_write(2, resp);
+    if (resp !== OKAY && resp !== SLVERR)
+      fail($sformatf("write to REFUSE_COUNT just after a core reset answered %0d", resp));
+    id_traffic = 1'b1;
+    core_cycles(60);
+    refuse_strobes(2);
+    count_expect(2, 2, "refusals after writes in a core reset");
+
+    // a write during a cfg reset answers SLVERR and leaves the counter
+    id_traffic = 1'b0;
+    drain(60);
+    rst_cfg_n = 1'b0;
+    cfg_cycles(8);
+    count_write(2, resp);
+    rst_cfg_n = 1'b1;
+    cfg_cycles(8);
+    if (resp !== SLVERR)
+      fail($sformatf("write to REFUSE_COUNT during a cfg reset answered %0d, expected SLVERR", resp));
+    count_expect(2, 2, "write during a cfg reset");
+    wr(REG_CTRL, CTRL_PASS);
+
+    refuse_saturate();
+    id_traffic = 1'b0;
+    drain(60);
+    report_axi_balance();
+  endtask
+
   // concurrent register reads with known answers
   bit reg_reader_on = 1'b0;
 
@@ -2352,6 +2887,7 @@ module bsr_tb;
       "ce_backpressure": test_ce_backpressure();
       "phase": test_phase();
       "random": test_random();
+      "counter_clear": test_counter_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_axi_balance();
