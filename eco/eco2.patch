--- a/rtl/bsr_cfg.sv
+++ b/rtl/bsr_cfg.sv
@@ -107,6 +107,13 @@
   assign cfg_busy = cfg_off | cfg_rst;
   assign core_busy = core_off | core_rst;
 
+  // DROPPED FRONT-END WORDS
+  // Set while either overflow counter is non-zero. The counters keep their values for two
+  // core edges after core_off rises, so the bit is gated by the core-in-reset bit.
+  logic dropped;
+
+  assign dropped = ((|ovf_count[0]) | (|ovf_count[1])) & ~core_busy;
+
   // WRITE ADDRESS AND DATA CHANNELS
   logic        aw_held;
   logic [15:2] aw_addr;
@@ -482,7 +489,7 @@
     case (r_index)
       REG_ID[5:2]: reg_rdata = ID_VALUE;
       REG_CTRL[5:2]: reg_rdata = {26'd0, chain_en, time_en, freq_en, agc_en, run};
-      REG_STATUS[5:2]: reg_rdata = {26'd0, sticky[2], sticky[1], |flush_busy, fe_in_reset, core_busy, sticky[0]};
+      REG_STATUS[5:2]: reg_rdata = {25'd0, dropped, sticky[2], sticky[1], |flush_busy, fe_in_reset, core_busy, sticky[0]};
       REG_SCHED_LEN[5:2]: reg_rdata = {23'd0, sched_len};
       REG_SCHED_SET[5:2]: reg_rdata = {sched_set_pending, 23'd0, sched_ptr};
       REG_FFT_CFG[5:2]: reg_rdata = {6'd0, cp_len, 14'd0, log2n_code};
--- a/rtl/bsr_pkg.sv
+++ b/rtl/bsr_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic [15:0] REG_OVF0 = 16'h0028;
   localparam logic [15:0] REG_OVF1 = 16'h002C;
   localparam logic [15:0] REG_REFUSE_COUNT = 16'h0030;
-  localparam logic [31:0] ID_VALUE = 32'h4253_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4253_5202;
 
   // MEMORY WINDOWS
   localparam logic [15:0] WIN_SCHED = 16'h1000;
--- a/design.json
+++ b/design.json
@@ -97,7 +97,8 @@
       "+test=phase",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=counter_clear"
+      "+test=counter_clear",
+      "+test=status_dropped"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/bsr_model.py
+++ b/model/bsr_model.py
@@ -367,6 +367,26 @@
         return self.value
 
 
+# STATUS REGISTER
+
+STATUS_DROPPED = 1 << 6
+
+
+def status_word(refused, mu_clamped, overflows=(0, 0), core_in_reset=False):
+    """STATUS as read over AXI, for the bits that the model follows.
+
+    Bit 6 is set while OVF0 or OVF1 is non-zero, and never while bit 1 shows a core reset,
+    because the counters keep their values for two core edges after bit 1 rises.
+    """
+    word = int(bool(refused))
+    word |= int(bool(core_in_reset)) << 1
+    word |= int(bool(mu_clamped[0])) << 4
+    word |= int(bool(mu_clamped[1])) << 5
+    if any(overflows) and not core_in_reset:
+        word |= STATUS_DROPPED
+    return word
+
+
 # CONTEXT ENGINE AND BLOCK
 
 @dataclass
@@ -545,6 +565,11 @@
     expect("counter, saturated", counter.step(True), 0xFFFF)
     expect("counter, clear when saturated", counter.step(False, clear=True), 0)
 
+    expect("status, refused and chain 1 clamped", status_word(True, [False, True]), 0x21)
+    expect("status, drop on chain 1", status_word(False, [False, False], (0, 1)), 0x40)
+    expect("status, saturated OVF0", status_word(False, [False, False], (0xFFFF, 0)), 0x40)
+    expect("status, drop in a core reset", status_word(False, [False, False], (3, 0), True), 0x02)
+
     failed = 0
     for name, got, want, good in checks:
         print(f"{'ok  ' if good else 'FAIL'} {name}: got {got}, expected {want}")
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -51,9 +51,8 @@
     if result.unwritten:
         raise RuntimeError(f"{name}: write-back still waiting at the end: {result.unwritten}")
 
-    status = (1 if result.refusals else 0)
-    status |= (1 << 4) if result.mu_clamped[0] else 0
-    status |= (1 << 5) if result.mu_clamped[1] else 0
+    # The model's FIFOs never overflow, so STATUS bit 6 stays 0.
+    status = bsr_model.status_word(result.refusals, result.mu_clamped)
     sched_read = result.pointer | ((1 << 31) if result.pending else 0)
     words = len(samples[0]) // 4
     param = [regs.ctrl | 1, regs.sched_len, regs.fft_cfg, regs.agc_cfg, regs.freq_cfg,
--- a/tb/bsr_tb.sv
+++ b/tb/bsr_tb.sv
@@ -1578,7 +1578,7 @@
   // Pass-through configuration: engine and loops off, so fft_data = fe sample.
   task automatic pass_through_setup();
     wr(REG_CTRL, CTRL_PASS);
-    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5201, "ID");
+    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5202, "ID");
     rd_expect(REG_CTRL, 32'h0000_003F, CTRL_PASS, "CTRL");
   endtask
 
@@ -1894,7 +1894,7 @@
     masks = '{32'h0000_003F, 32'h0000_01FF, 32'h03FF_0003, 32'h000F_FFFF, 32'h0000_1F1F, 32'h0000_1F1F, 32'h0000_7FFF, 32'h0000_FFFF, 32'h0000_FFFF};
     resets = '{CTRL_RESET, 32'h1, 32'h0120_0002, 32'h0008_2000, 32'h0604, 32'h0604, 32'h0400, 32'h0, 32'h0};
     patterns = '{32'h0000_002A, 32'h0000_01A5, 32'h015A_0001, 32'h0005_A5A5, 32'h0000_0A15, 32'h0000_150A, 32'h0000_2A5A, 32'h0, 32'h0};
-    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5201, "ID");
+    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5202, "ID");
     rd_expect(REG_STATUS, 32'h0000_003F, 32'h0, "STATUS after reset");
     rd_expect(REG_SCHED_SET, 32'h8000_00FF, 32'h0, "SCHED_SET after reset");
     rd_expect(REG_REFUSE_COUNT, 32'h0000_FFFF, 32'h0, "REFUSE_COUNT after reset");
@@ -1907,7 +1907,7 @@
     end
     // read-only registers ignore writes
     wr(REG_ID, 32'h0);
-    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5201, "ID after a write");
+    rd_expect(REG_ID, 32'hFFFF_FFFF, 32'h4253_5202, "ID after a write");
 
     // a write of any data clears an event counter
     for (int k = 0; k < 3; k++) begin
@@ -2793,6 +2793,358 @@
     report_axi_balance();
   endtask
 
+  // DROPPED-WORD STATUS BIT
+  localparam int DROPPED_BIT = 6;
+  localparam int CORE_RESET_BIT = 1;
+
+  int fifo_words = 0;  // words one chain's FIFO holds, learned from the first fill
+
+  // Core edges after at_ns, up to and including edge number last
+  function automatic int edges_after(input real at_ns, input int last);
+    int number;
+    number = last;
+    while (number > last - 63 && core_rise_time[number % 64] > at_ns)
+      number--;
+    return last - number;
+  endfunction
+
+  task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected, input string what);
+    rd_expect(REG_STATUS, mask, expected, what);
+  endtask
+
+  task automatic dropped_expect(input bit expected, input string what);
+    logic [31:0] data;
+    rd(REG_STATUS, data);
+    if (data[DROPPED_BIT] !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08h, bit 6 expected %0b", what, data, expected));
+  endtask
+
+  // One word on one chain with the other muted. Returns the clk_fe rising edge t that
+  // follows its capture at the port.
+  task automatic single_word(input int chain, output real fe_edge);
+    int captured;
+    fe_mute[chain] = 1'b0;
+    fe_mute[1 - chain] = 1'b1;
+    captured = fe_chain_capture[chain].size();
+    push_id_word();
+    wait (fe_chain_capture[chain].size() > captured);
+    fe_edge = fe_chain_capture[chain][captured] + PERIOD_FE_NS;
+  endtask
+
+  // Words on one chain until its counter moves. The bulk goes at the full rate, then one
+  // word at a time with a read of STATUS and of the counter after each, so the loop ends
+  // on exactly one dropped word.
+  task automatic fill_to_drop(input int chain, input int bulk, input bit other_counting, input string what);
+    logic [31:0] data;
+    int value;
+    int words;
+    real fe_edge;
+    fe_mute[chain] = 1'b0;
+    fe_mute[1 - chain] = 1'b1;
+    send_words(bulk);
+    words = bulk;
+    value = 0;
+    while (value == 0 && words < bulk + 300) begin
+      rd(REG_STATUS, data);
+      if (data[DROPPED_BIT] !== other_counting)
+        fail($sformatf("%s: STATUS reads 0x%08h after %0d words with no drop on chain %0d, bit 6 expected %0b",
+                       what, data, words, chain, other_counting));
+      single_word(chain, fe_edge);
+      words++;
+      wait ($realtime > fe_edge);
+      core_cycles(8);
+      count_read(chain, value);
+    end
+    if (value != 1)
+      fail($sformatf("%s: %s reads %0d after %0d words, expected one dropped word", what, counter_name(chain), value, words));
+    dropped_expect(1'b1, $sformatf("%s: one word dropped on chain %0d", what, chain));
+    if (fifo_words == 0)
+      fifo_words = words - 1;
+    $display("CHECK %s: chain %0d dropped its word %0d, STATUS bit 6 is 1", what, chain, words);
+  endtask
+
+  // Reset values against release 1.2. Only the revision byte of ID differs.
+  task automatic reset_values_check();
+    logic [15:0] addresses [13];
+    logic [31:0] release_values [13];
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [1:0] resp;
+    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_SCHED_LEN, REG_SCHED_SET, REG_FFT_CFG, REG_AGC_CFG,
+                  REG_FREQ_CFG, REG_TIME_CFG, REG_CP_THRESH, REG_OVF0, REG_OVF1, REG_REFUSE_COUNT};
+    release_values = '{32'h4253_5201, CTRL_RESET, 32'h0, 32'h1, 32'h0, 32'h0120_0002, 32'h0008_2000,
+                       32'h0604, 32'h0604, 32'h0400, 32'h0, 32'h0, 32'h0};
+    for (int i = 0; i < 13; i++) begin
+      expected = (addresses[i] == REG_ID) ? 32'h4253_5202 : release_values[i];
+      rd(addresses[i], data);
+      if (data !== expected)
+        fail($sformatf("register 0x%04h after reset reads 0x%08h, expected 0x%08h", addresses[i], data, expected));
+      $display("CHECK register 0x%04h after reset: release 1.2 0x%08h, read 0x%08h", addresses[i], release_values[i], data);
+    end
+    axi_read(16'h0034, data, resp);
+    if (resp !== DECERR)
+      fail($sformatf("read of 0x0034 answered %0d, expected DECERR", resp));
+  endtask
+
+  task automatic register_snapshot(output logic [31:0] values [13]);
+    for (int i = 0; i < 13; i++)
+      rd(16'(4 * i), values[i]);
+  endtask
+
+  // Writes to STATUS with bit 6 set change only the write-one-to-clear bits 0, 4 and 5.
+  task automatic status_write_check();
+    logic [31:0] old_regs [13];
+    logic [31:0] new_regs [13];
+    logic [31:0] cleared;
+    logic [31:0] patterns [3];
+    patterns = '{32'h0000_0040, 32'h0000_004E, 32'hFFFF_FFFF};
+    for (int p = 0; p < 3; p++) begin
+      register_snapshot(old_regs);
+      if (old_regs[2][DROPPED_BIT] !== 1'b1 || (p == 0 && old_regs[2][0] !== 1'b1))
+        fail($sformatf("bench setup: STATUS reads 0x%08h before a write of 0x%08h", old_regs[2], patterns[p]));
+      wr(REG_STATUS, patterns[p]);
+      register_snapshot(new_regs);
+      cleared = patterns[p] & 32'h0000_0031;
+      for (int i = 0; i < 13; i++) begin
+        if (i == 2 && new_regs[i] !== (old_regs[i] & ~cleared))
+          fail($sformatf("write of 0x%08h to STATUS: STATUS reads 0x%08h, was 0x%08h", patterns[p], new_regs[i], old_regs[i]));
+        if (i != 2 && new_regs[i] !== old_regs[i])
+          fail($sformatf("write of 0x%08h to STATUS changed register 0x%04h from 0x%08h to 0x%08h", patterns[p], 4 * i, old_regs[i], new_regs[i]));
+      end
+      $display("CHECK write of 0x%08h to STATUS: STATUS 0x%08h to 0x%08h, no other register changed", patterns[p], old_regs[2], new_regs[2]);
+    end
+  endtask
+
+  // A STATUS read swept across the counting edges of one dropped word on a full FIFO. The
+  // word is counted at one of the 2nd to 5th core edges after t. A read whose RVALID rises
+  // at or before the 1st edge reads 0, one at or after the 6th reads 1, and between them
+  // either value is accepted.
+  task automatic dropped_edge_sweep();
+    logic [31:0] data;
+    real fe_edge;
+    int offset;
+    int zeros [12];
+    int ones [12];
+    for (int k = 0; k < 12; k++) begin
+      zeros[k] = 0;
+      ones[k] = 0;
+    end
+    for (int delay = 2; delay < 18; delay++) begin
+      count_clear(0);
+      dropped_expect(1'b0, "clear of OVF0 before a swept read");
+      cfg_cycles(2);
+      single_word(0, fe_edge);
+      core_cycles(delay);
+      rd(REG_STATUS, data);
+      offset = edges_after(fe_edge, rvalid_rise_edge);
+      if (offset > 11)
+        offset = 11;
+      if (data[DROPPED_BIT])
+        ones[offset]++;
+      else
+        zeros[offset]++;
+      if (offset <= 1 && data[DROPPED_BIT] !== 1'b0)
+        fail($sformatf("STATUS read with RVALID at core edge %0d after t shows the drop (0x%08h)", offset, data));
+      if (offset >= 6 && data[DROPPED_BIT] !== 1'b1)
+        fail($sformatf("STATUS read with RVALID at core edge %0d after t misses the drop (0x%08h)", offset, data));
+      core_cycles(12);
+      count_expect(0, 1, "one word into a full FIFO");
+      dropped_expect(1'b1, "after a swept read");
+    end
+    for (int k = 0; k < 12; k++)
+      if (zeros[k] + ones[k] > 0)
+        $display("CHECK STATUS read with RVALID at core edge %0d%0s after t: bit 6 read as 0 %0d times, as 1 %0d times%0s",
+                 k, (k == 11) ? " or later" : "", zeros[k], ones[k], (k >= 2 && k <= 5) ? ", either accepted" : "");
+    if (zeros[0] + zeros[1] == 0 || ones[6] + ones[7] == 0)
+      fail("bench timing: the swept reads missed the edges next to the counting window");
+  endtask
+
+  // OVF0 non-zero, a STATUS read in flight while rst_core_n falls at a core falling edge.
+  // Returns the read's RVALID edge counted from the last core edge before the fall.
+  task automatic core_reset_read(input int fall_delay, output int offset, output bit cfg_high, output logic [31:0] data);
+    logic [31:0] held;
+    logic [1:0] resp;
+    real fall_time;
+    int fall_edge;
+    fill_to_drop(0, fifo_words - 1, 1'b0, "fill before a core reset");
+    status_expect(32'h0000_007F, 32'h0000_0040, "STATUS before a core reset");
+    fall_time = 0.0;
+    fall_edge = 0;
+    cfg_high = 1'b0;
+    resp = OKAY;
+    cfg_align();
+    fork
+      begin
+        core_cycles(fall_delay);
+        rst_core_n = 1'b0;
+        fall_time = $realtime;
+        fall_edge = core_rises;
+        cfg_high = clk_cfg_out;
+      end
+      begin
+        core_cycles(6);
+        axi_read(REG_STATUS, data, resp);
+      end
+    join
+    offset = rvalid_rise_edge - fall_edge;
+    $display("CHECK STATUS read across a core reset: rst_core_n fell at %0.3f ns with clk_cfg_out %0s, RVALID rose at %0.3f ns, core edge %0d after the fall: 0x%08h resp %0d",
+             fall_time, cfg_high ? "high" : "low", core_rise_time[rvalid_rise_edge % 64], offset, data, resp);
+    if (resp !== OKAY)
+      fail($sformatf("STATUS read across the fall of rst_core_n answered %0d", resp));
+    if (offset > 0 && data[DROPPED_BIT] === data[CORE_RESET_BIT])
+      fail($sformatf("STATUS read at core edge %0d after rst_core_n fell reads 0x%08h, bit 6 must be the inverse of bit 1", offset, data));
+    if (offset <= 0 && data[6:0] !== 7'h40)
+      fail($sformatf("STATUS read before rst_core_n fell reads 0x%08h, expected 0x00000040", data));
+
+    // held in reset
+    core_cycles(20);
+    axi_read(REG_STATUS, held, resp);
+    if (resp !== OKAY || held[CORE_RESET_BIT] !== 1'b1 || held[DROPPED_BIT] !== 1'b0)
+      fail($sformatf("STATUS during a core reset: 0x%08h resp %0d, bit 1 set and bit 6 clear expected", held, resp));
+    rst_core_n = 1'b1;
+    wait (!core_quiet && rst_core_n);
+    core_cycles(60);
+    status_expect(32'h0000_007F, 32'h0, "STATUS after a core reset with OVF0 non-zero");
+    count_expect(0, 0, "core reset");
+  endtask
+
+  // The counters keep their values for two core edges after STATUS[1] rises, and one clk_cfg
+  // edge falls in that window. The fall of rst_core_n is swept so that a read meets every
+  // clk_cfg edge around it, at both phases of clk_cfg. With clk_cfg_out high at the fall, the
+  // first clk_cfg edge after it is core edge 2, and the read there must show bit 1 and not bit 6.
+  task automatic core_reset_sweep();
+    logic [31:0] data;
+    int offset;
+    bit cfg_high;
+    logic [31:0] seen [2][16];
+    bit hit [2][16];
+    int first_busy;
+    for (int phase = 0; phase < 2; phase++)
+      for (int k = 0; k < 16; k++) begin
+        seen[phase][k] = '0;
+        hit[phase][k] = 1'b0;
+      end
+    for (int fall_delay = 0; fall_delay < 12; fall_delay++) begin
+      core_reset_read(fall_delay, offset, cfg_high, data);
+      if (offset >= 0 && offset < 16) begin
+        seen[cfg_high][offset] = data;
+        hit[cfg_high][offset] = 1'b1;
+      end
+    end
+    if (!hit[1][2])
+      fail("bench timing: no read at the first clk_cfg edge after rst_core_n fell with clk_cfg_out high");
+    else if (seen[1][2][CORE_RESET_BIT] !== 1'b1 || seen[1][2][DROPPED_BIT] !== 1'b0)
+      fail($sformatf("STATUS read at the first clk_cfg edge after rst_core_n fell reads 0x%08h, bit 1 set and bit 6 clear expected", seen[1][2]));
+    else
+      $display("CHECK M2-1: rst_core_n fell with clk_cfg_out high and OVF0 non-zero; the read at the first clk_cfg edge after the fall (core edge 2) returned 0x%08h, bit 1 set and bit 6 clear",
+               seen[1][2]);
+    for (int phase = 0; phase < 2; phase++) begin
+      first_busy = -1;
+      for (int k = 15; k > 0; k--)
+        if (hit[phase][k] && seen[phase][k][CORE_RESET_BIT])
+          first_busy = k;
+      if (first_busy < 1 || !hit[phase][first_busy - 2] || seen[phase][first_busy - 2][CORE_RESET_BIT] !== 1'b0)
+        fail($sformatf("bench timing: with clk_cfg_out %0s at the fall, no read on the clk_cfg edge before the first that shows STATUS[1]",
+                       phase ? "high" : "low"));
+      else
+        $display("CHECK clk_cfg_out %0s at the fall: STATUS 0x%08h at core edge %0d, then 0x%08h at core edge %0d, the first read to show bit 1",
+                 phase ? "high" : "low", seen[phase][first_busy - 2], first_busy - 2, seen[phase][first_busy], first_busy);
+    end
+  endtask
+
+  task automatic test_status_dropped();
+    logic [31:0] data;
+    real fe_edge;
+    watchdog_ns = 200000.0;
+    power_on(1'b1);
+    fe_rate = 0;
+    monitor_mode = MODE_COUNT;
+    reset_values_check();
+    pass_through_setup();
+
+    // refused strobes set STATUS bit 0 and leave bit 6
+    id_traffic = 1'b1;
+    core_cycles(60);
+    refuse_strobes(2);
+    id_traffic = 1'b0;
+    drain(60);
+    status_expect(32'hFFFF_FFFF, 32'h0000_0001, "STATUS after two refused strobes");
+
+    // one dropped word on chain 0 alone
+    fill_to_drop(0, 0, 1'b0, "chain 0 alone");
+    count_expect(1, 0, "drop on chain 0");
+    status_expect(32'hFFFF_FFFF, 32'h0000_0041, "STATUS after a drop on chain 0");
+    $display("CHECK one chain FIFO holds %0d words", fifo_words);
+    status_write_check();
+
+    // drop counted near the edge at which RVALID rises
+    dropped_edge_sweep();
+
+    // a cfg reset leaves the counters and bit 6
+    pulse_reset(2, 6.0);
+    cfg_cycles(8);
+    count_expect(0, 1, "cfg reset");
+    dropped_expect(1'b1, "after a cfg reset with OVF0 non-zero");
+    wr(REG_CTRL, CTRL_PASS);
+    count_clear(0);
+    status_expect(32'h0000_007F, 32'h0, "STATUS after the clear of OVF0");
+    $display("CHECK drop on chain 0: bit 6 kept through a cfg reset, cleared with OVF0");
+
+    // one dropped word on chain 1 alone, after a core reset empties both FIFOs
+    pulse_reset(1, 5.0);
+    wait (!core_quiet && rst_core_n);
+    core_cycles(100);
+    fill_to_drop(1, fifo_words - 1, 1'b0, "chain 1 alone");
+    count_expect(0, 0, "drop on chain 1");
+    status_expect(32'hFFFF_FFFF, 32'h0000_0040, "STATUS after a drop on chain 1");
+
+    // both counters: the first clear leaves bit 6, the second clears it, in both orders
+    fill_to_drop(0, 2 * fifo_words - 4, 1'b1, "chain 0 after chain 1");
+    count_expect(1, 1, "drop on chain 0 after chain 1");
+    count_clear(0);
+    dropped_expect(1'b1, "clear of OVF0 with OVF1 non-zero");
+    count_clear(1);
+    dropped_expect(1'b0, "clear of OVF1 after OVF0");
+    single_word(0, fe_edge);
+    wait ($realtime > fe_edge);
+    core_cycles(8);
+    count_expect(0, 1, "one more word on the full chain 0 FIFO");
+    fill_to_drop(1, 2 * fifo_words - 4, 1'b1, "chain 1 after chain 0");
+    count_clear(1);
+    dropped_expect(1'b1, "clear of OVF1 with OVF0 non-zero");
+    count_clear(0);
+    dropped_expect(1'b0, "clear of OVF0 after OVF1");
+    $display("CHECK both counters non-zero: the first clear left bit 6 at 1 and the second cleared it, in both orders");
+
+    // rst_n clears the counters and bit 6
+    single_word(1, fe_edge);
+    wait ($realtime > fe_edge);
+    core_cycles(8);
+    count_expect(1, 1, "one more word on the full chain 1 FIFO");
+    dropped_expect(1'b1, "before rst_n");
+    rst_n = 1'b0;
+    #400;
+    rst_n = 1'b1;
+    switch_clock(1'b1);
+    core_cycles(40);
+    data = 32'h8;
+
+    // the flush after rst_n ends within a few clk_fe cycles
+    for (int k = 0; k < 20 && data[3]; k++)
+      rd(REG_STATUS, data);
+    if (data !== 32'h0)
+      fail($sformatf("STATUS after rst_n with OVF1 non-zero reads 0x%08h, expected 0", data));
+    count_expect(1, 0, "rst_n");
+    $display("CHECK rst_n with OVF1 non-zero: STATUS 0x%08h", data);
+    wr(REG_CTRL, CTRL_PASS);
+
+    // reads across the fall of rst_core_n, and rst_core_n clearing bit 6
+    core_reset_sweep();
+    fe_mute[0] = 1'b0;
+    fe_mute[1] = 1'b0;
+    report_axi_balance();
+  endtask
+
   // concurrent register reads with known answers
   bit reg_reader_on = 1'b0;
 
@@ -2803,7 +3155,7 @@
       #(200.0 + real'(rnd_range(0, 300)));
       if (reg_reader_on && vec_configured && axi_queue.size() == 0) begin
         axi_read(REG_ID, data, resp);
-        if (resp !== OKAY || data !== 32'h4253_5201)
+        if (resp !== OKAY || data !== 32'h4253_5202)
           fail($sformatf("ID read during traffic: 0x%08h resp %0d", data, resp));
         axi_read(REG_AGC_CFG, data, resp);
         if (resp !== OKAY || data !== vec_param[3])
@@ -2888,6 +3240,7 @@
       "phase": test_phase();
       "random": test_random();
       "counter_clear": test_counter_clear();
+      "status_dropped": test_status_dropped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_axi_balance();
