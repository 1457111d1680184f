`timescale 1ns/1fs

// Clock-mux switching bench for the routed netlist with its extracted delays.
module bsr_gate_tb;

  // CLOCKS AND LIMITS (NS)
  localparam real CLK_A_NS = 0.941176470588;
  localparam real CLK_B_NS = 2.034505208333;
  localparam real CLK_FE_NS = 8.138020833333;
  localparam real SETTLE_NS = 20.0;           // after clk_sel_ack, before a switch window closes
  localparam real ACK_WAIT_NS = 2000.0;

  // Pass-through at mu = 0 delays each chain by three samples.
  localparam int PASS_DELAY = 3;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] OVERFLOW0_ADDR = 16'h0028;
  localparam logic [15:0] OVERFLOW1_ADDR = 16'h002C;
  localparam logic [31:0] PASS_THROUGH = 32'h0000_0030;  // both chains on, engine and loops off

  // Ports, instance and probes, written from the netlist
  `include "bsr_gate_dut.svh"

  // RUN CONTROL
  int seed = 1;
  logic [31:0] id_value = 32'h4253_5203;  // the low byte is the revision
  int switches = 50;
  int reversals = 16;
  int errors = 0;
  int unsigned random_state;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.4f ns: %s", $realtime, text);
  endfunction

  // uniform in [low, high) ns
  function automatic real uniform_ns(input real low, input real high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + (high - low) * real'(random_state >> 8) / 16777216.0;
  endfunction

  // SOURCE CLOCKS
  // clk_a restarts at a random phase whenever it is started again.
  bit clk_a_on = 1'b1;

  initial begin
    clk_a = 1'b0;
    #0.21;
    forever begin
      if (clk_a_on) begin
        #(CLK_A_NS / 2.0) clk_a = 1'b1;
        #(CLK_A_NS / 2.0) clk_a = 1'b0;
      end else begin
        wait (clk_a_on);
        #(uniform_ns(0.0, CLK_A_NS));
      end
    end
  end

  initial begin
    clk_b = 1'b0;
    #0.57;
    forever #(CLK_B_NS / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_fe = 1'b0;
    #1.301;
    forever #(CLK_FE_NS / 2.0) clk_fe = ~clk_fe;
  end

  real clk_a_rise = -1.0;
  real clk_a_fall = -1.0;
  real clk_b_rise = -1.0;

  always @(posedge clk_a)
    clk_a_rise = $realtime;

  always @(negedge clk_a)
    clk_a_fall = $realtime;

  always @(posedge clk_b)
    clk_b_rise = $realtime;

  // INGRESS AT THE FUNC_B RATE
  // One word of four samples per chain in every fourth clk_fe cycle. Sample
  // number n of chain c carries the code 2n + c as two 10-bit halves.
  bit traffic = 1'b0;
  int fe_cycle = 0;
  int sent = 0;                               // samples sent per chain

  function automatic logic [23:0] encode(input int number, input int chain);
    int code;
    logic signed [11:0] in_phase;
    logic signed [11:0] quadrature;
    code = 2 * number + chain;
    in_phase = 12'(code % 1024 - 512);
    quadrature = 12'(code / 1024 - 512);
    return {quadrature, in_phase};
  endfunction

  always @(negedge clk_fe) begin
    fe_cycle++;
    fe0_valid = 1'b0;
    fe1_valid = 1'b0;
    if (traffic && fe_cycle % 4 == 0) begin
      for (int k = 0; k < 4; k++) begin
        fe0_data[24*k +: 24] = encode(sent + k, 0);
        fe1_data[24*k +: 24] = encode(sent + k, 1);
      end
      fe0_valid = 1'b1;
      fe1_valid = 1'b1;
      sent += 4;
    end
  end

  // FFT PORT
  // Sampled on the falling edge of clk_core_out, away from the changes that
  // follow its rising edge.
  bit fft_on = 1'b0;
  int received [2];
  int expected [2];                           // next sample number per chain
  int lost = 0;

  always @(negedge clk_core_out) begin
    int chain;
    int code;
    int number;
    if (fft_on && fft_valid === 1'b1) begin
      chain = fft_chain;
      code = (int'($signed(fft_data[17:0])) + 512) + 1024 * (int'($signed(fft_data[35:18])) + 512);
      if ($isunknown(fft_data) || $isunknown(fft_chain)) begin
        error("fft_data or fft_chain unknown while fft_valid");
      end else if (received[chain] < PASS_DELAY) begin
        if (fft_data !== '0)
          error($sformatf("chain %0d output %0d is not the zero fill", chain, received[chain]));
      end else if (code < 0 || code >= 1 << 20 || code % 2 != chain) begin
        error($sformatf("chain %0d output 0x%09h is no sample of this chain", chain, fft_data));
      end else begin
        number = code / 2;
        if (number < expected[chain]) begin
          error($sformatf("chain %0d sample %0d repeated or out of order", chain, number));
        end else if (number > expected[chain]) begin
          lost += number - expected[chain];
          error($sformatf("chain %0d samples %0d to %0d lost", chain, expected[chain], number - 1));
        end
        expected[chain] = number + 1;
      end
      received[chain]++;
    end else if (fft_on && fft_valid !== 1'b0) begin
      error("fft_valid unknown");
    end
  end

  // AXI ACCESSES
  // One access at a time, driven and sampled on the falling edge of clk_cfg_out.
  task automatic axi(input bit write, input logic [15:0] address, inout logic [31:0] data);
    int cycles;
    logic [1:0] response;
    bit [2:0] taken;
    @(negedge clk_cfg_out);
    if (write) begin
      {axi_awvalid, axi_wvalid} = 2'b11;
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = address;
    end
    // A handshake is taken at the rising edge after a falling edge that
    // sees valid and ready both high.
    for (cycles = 0; cycles < 4000; cycles++) begin
      if ((write ? axi_bvalid : axi_rvalid) === 1'b1)
        break;
      taken = {axi_awvalid && axi_awready === 1'b1, axi_wvalid && axi_wready === 1'b1,
               axi_arvalid && axi_arready === 1'b1};
      @(negedge clk_cfg_out);
      if (taken[2])
        axi_awvalid = 1'b0;
      if (taken[1])
        axi_wvalid = 1'b0;
      if (taken[0])
        axi_arvalid = 1'b0;
    end
    response = write ? axi_bresp : axi_rresp;
    if (!write)
      data = axi_rdata;
    if (cycles == 4000 || response !== 2'b00)
      error($sformatf("AXI %s at 0x%04h: response %b after %0d cycles", write ? "write" : "read", address, response, cycles));
    {axi_awvalid, axi_wvalid, axi_arvalid} = 3'b000;
    @(negedge clk_cfg_out);
  endtask

  // MUX EDGES
  // Each rising edge at the mux output is put down to the mux input that
  // carries it. Both inputs are probed after their wire and gate delays.
  bit armed = 1'b0;
  int source = 2;                             // 1 clk_a, 2 clk_b
  int overlaps = 0;

  always @(mux_in_a or mux_in_b)
    if (armed && mux_in_a === 1'b1 && mux_in_b === 1'b1) begin
      overlaps++;
      error("both gated clocks high at the mux inputs");
    end

  // switch window
  bit window = 1'b0;
  int old_source;
  real request_at;                            // the clk_sel change
  real old_fall_at;
  real new_rise_at;
  int new_pulses;
  int grant_changes = 0;
  real grant_changed_at = -1.0;
  real request_phase = -1.0;                  // clk_a phase at the clk_sel change, in cycles

  // The grant register passes the mux from the clk_b controller to the clk_a
  // one and is cleared when clk_b takes it back.
  always @(grant_n)
    if (armed) begin
      grant_changes++;
      grant_changed_at = $realtime;
    end

  task automatic change_select(input bit value);
    request_at = $realtime;
    request_phase = clk_a_on && clk_a_rise >= 0.0 ? ($realtime - clk_a_rise) / CLK_A_NS : -1.0;
    clk_sel = value;
  endtask

  always @(mux_out) begin
    if (mux_out === 1'b1) begin
      source = mux_in_a === 1'b1 ? 1 : mux_in_b === 1'b1 ? 2 : 0;
      if (armed && source == 0)
        error("clk_core rising edge from neither mux input");
      if (window && request_at >= 0.0 && source != old_source && source != 0) begin
        new_pulses++;
        if (new_rise_at < 0.0)
          new_rise_at = $realtime;
      end
    end else if (mux_out === 1'b0) begin
      if (window && request_at >= 0.0 && new_rise_at < 0.0 && source == old_source)
        old_fall_at = $realtime;
    end else if (armed) begin
      error("clk_core unknown at the mux output");
    end
  end

  // PULSE WIDTHS
  // Each probe keeps its narrowest high and low pulse while steady on clk_a,
  // steady on clk_b, and switching (from the clk_sel change until SETTLE_NS
  // after clk_sel_ack has followed).
  typedef enum int {STEADY_A, STEADY_B, SWITCHING} state_t;
  state_t state = STEADY_B;
  real narrowest [3][2][3];                   // probe, low/high, state
  real narrowest_at [3][2][3];
  real last_edge [3];
  real latency [3][2];                        // from the clk_a pin while steady on clk_a

  initial
    for (int p = 0; p < 3; p++) begin
      last_edge[p] = -1.0;
      for (int level = 0; level < 2; level++)
        for (int s = 0; s < 3; s++) begin
          narrowest[p][level][s] = 1.0e9;
          narrowest_at[p][level][s] = -1.0;
        end
    end

  function automatic string probe_name(input int p);
    return p == 0 ? "mux" : p == 1 ? "leaf" : "port";
  endfunction

  function automatic string level_name(input int level);
    return level ? "high" : "low";
  endfunction

  task automatic edge_seen(input int p, input logic value);
    real width;
    int level;
    if ($isunknown(value)) begin
      if (armed)
        error($sformatf("%s clock unknown", probe_name(p)));
      last_edge[p] = -1.0;
      return;
    end
    if (armed && last_edge[p] >= 0.0) begin
      width = $realtime - last_edge[p];
      level = value ? 0 : 1;                  // a rising edge ends a low pulse
      if (width < narrowest[p][level][state]) begin
        narrowest[p][level][state] = width;
        narrowest_at[p][level][state] = $realtime;
      end
    end
    last_edge[p] = $realtime;
    if (armed && state == STEADY_A)
      latency[p][value] = $realtime - (value ? clk_a_rise : clk_a_fall);
  endtask

  always @(mux_out)
    edge_seen(0, mux_out);

  always @(leaf_clock)
    edge_seen(1, leaf_clock);

  always @(clk_core_out)
    edge_seen(2, clk_core_out);

  function automatic real least(input int p, input int level);
    real value;
    value = 1.0e9;
    for (int s = 0; s < 3; s++)
      if (narrowest[p][level][s] < value)
        value = narrowest[p][level][s];
    return value;
  endfunction

  // REQUEST TRACE
  bit tracing = 1'b0;

  always @(clk_sel or grant_n or clk_sel_ack)
    if (tracing)
      $display("REVERSAL TRACE %0.3f ns: clk_sel %b, grant register %b, clk_sel_ack %b, clk_core from %s",
               $realtime, clk_sel, !grant_n, clk_sel_ack, source == 1 ? "clk_a" : "clk_b");

  always @(source)
    if (tracing)
      $display("REVERSAL TRACE %0.3f ns: first clk_core edge from %s", $realtime, source == 1 ? "clk_a" : "clk_b");

  // SWITCHES
  real worst_old = 0.0;
  real worst_new = 0.0;
  real worst_total = 0.0;                     // share of four old plus four new cycles
  string worst_total_at = "none";
  string worst_old_at = "none";
  string worst_new_at = "none";
  int done [2];                               // to clk_b, to clk_a
  int phases [2][8];

  task automatic wait_ack(input bit value);
    real start;
    start = $realtime;
    while (clk_sel_ack !== value && $realtime - start < ACK_WAIT_NS)
      #0.1;
  endtask

  task automatic open_window(input int from);
    old_source = from;
    request_at = -1.0;
    old_fall_at = -1.0;
    new_rise_at = -1.0;
    new_pulses = 0;
    window = 1'b1;
    state = SWITCHING;
  endtask

  task automatic close_window(input bit on_a);
    window = 1'b0;
    state = on_a ? STEADY_A : STEADY_B;
  endtask

  // clk_sel is held until clk_sel_ack equals it. The old source is timed from
  // the clk_sel change to its last falling edge at the mux output, and the
  // new one from there to its first rising edge.
  task automatic switch_to(input bit to_a, input string label);
    real old_cycles;
    real new_cycles;
    open_window(to_a ? 2 : 1);
    change_select(to_a);
    wait_ack(to_a);
    if (clk_sel_ack !== to_a)
      error($sformatf("%s: clk_sel_ack did not follow clk_sel", label));
    #(SETTLE_NS);
    close_window(to_a);
    if (new_rise_at < 0.0) begin
      error($sformatf("%s: no pulse of the new source", label));
      return;
    end
    if (old_fall_at < request_at)
      old_fall_at = request_at;
    old_cycles = (old_fall_at - request_at) / (to_a ? CLK_B_NS : CLK_A_NS);
    new_cycles = (new_rise_at - old_fall_at) / (to_a ? CLK_A_NS : CLK_B_NS);
    if (old_cycles > worst_old) begin
      worst_old = old_cycles;
      worst_old_at = $sformatf("%s at %0.3f ns", label, request_at);
    end
    if (new_cycles > worst_new) begin
      worst_new = new_cycles;
      worst_new_at = $sformatf("%s at %0.3f ns", label, request_at);
    end
    if ((new_rise_at - request_at) / (4.0 * (CLK_A_NS + CLK_B_NS)) > worst_total) begin
      worst_total = (new_rise_at - request_at) / (4.0 * (CLK_A_NS + CLK_B_NS));
      worst_total_at = $sformatf("%s at %0.3f ns", label, request_at);
    end
    if (old_cycles > 4.0 || new_cycles > 4.0)
      error($sformatf("%s took %0.2f old and %0.2f new source cycles", label, old_cycles, new_cycles));
    if (request_phase >= 0.0 && request_phase < 1.0)
      phases[to_a][int'($floor(request_phase * 8.0))]++;
    done[to_a]++;
  endtask

  // REVERSALS
  // clk_sel is turned back before clk_sel_ack has followed. The running
  // switch must finish, and the change is then taken as a new request, so
  // clk_sel_ack ends equal to clk_sel and clk_core on that source. A change
  // that the synchronizer never samples starts nothing.
  int turned = 0;
  int finished_then_back = 0;
  int never_sampled = 0;
  int not_as_specified = 0;
  int too_late = 0;
  real turn_min = 1.0e9;
  real turn_max = 0.0;
  bit clk_sel_target;
  bit ack_reached;

  always @(clk_sel_ack)
    if (window && clk_sel_ack === clk_sel_target)
      ack_reached = 1'b1;

  task automatic reversal(input bit from_a, input real delay, input bit trace);
    int changes;
    real start;
    clk_sel_target = !from_a;
    changes = grant_changes;
    ack_reached = 1'b0;
    open_window(from_a ? 1 : 2);
    tracing = trace;
    start = $realtime;
    change_select(!from_a);
    while ($realtime - start < delay && clk_sel_ack !== !from_a)
      #0.01;
    clk_sel = from_a;
    if (ack_reached) begin
      too_late++;
      wait_ack(from_a);
      #(SETTLE_NS);
      close_window(from_a);
      tracing = 1'b0;
      return;
    end
    turned++;
    turn_min = delay < turn_min ? delay : turn_min;
    turn_max = delay > turn_max ? delay : turn_max;

    // settled once clk_sel_ack equals clk_sel and the grant register has
    // been still for 60 ns
    while ($realtime - start < ACK_WAIT_NS && !(clk_sel_ack === from_a && $realtime - grant_changed_at > 60.0
                                                 && $realtime - start > 60.0))
      #1.0;
    #(SETTLE_NS);
    close_window(from_a);
    tracing = 1'b0;

    if (clk_sel_ack !== from_a || source != (from_a ? 1 : 2)) begin
      not_as_specified++;
      error($sformatf("reversal after %0.3f ns: clk_sel_ack %b and clk_core from %s, expected %b and %s",
                      delay, clk_sel_ack, source == 1 ? "clk_a" : "clk_b", from_a, from_a ? "clk_a" : "clk_b"));
    end else if (grant_changes - changes == 2 && new_pulses > 0 && ack_reached) begin
      finished_then_back++;
    end else if (grant_changes == changes && new_pulses == 0 && !ack_reached) begin
      never_sampled++;
    end else begin
      not_as_specified++;
      error($sformatf("reversal after %0.3f ns: %0d grant changes, %0d pulses of the other source, clk_sel_ack %s",
                      delay, grant_changes - changes, new_pulses, ack_reached ? "followed" : "never followed"));
    end
  endtask

  // MAIN
  initial begin : main
    logic [31:0] data;
    int overflow [2];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("reversals=%d", reversals));
    random_state = 32'h9e37_79b9 ^ seed;
    $display("bsr_gate_tb: seed %0d, %0d switches each way, %0d reversals each way, ID 0x%08h", seed, switches, reversals, id_value);
    $display("bsr_gate_tb: probes %s, %s and clk_core_out", MUX_NAME, LEAF_NAME);

    // power-on reset on clk_b, functional mode
    {clk_sel, scan_clk, scan_en, test_mode, scan_in, sym_strobe} = '0;
    {fe0_valid, fe1_valid, fe0_data, fe1_data} = '0;
    {ce_upd_valid, ce_upd_data, ce_upd_chain, ce_upd_state, ce_upd_index} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_arvalid, axi_araddr} = '0;
    {axi_bready, axi_rready, ce_prior_ready} = 3'b111;
    {rst_n, rst_core_n, rst_cfg_n, rst_fe_n} = '0;
    #60;
    rst_n = 1'b1;
    #3.1;
    {rst_core_n, rst_cfg_n, rst_fe_n} = 3'b111;
    #40;
    if (clk_sel_ack !== 1'b0)
      error("clk_sel_ack is not 0 after rst_n");
    armed = 1'b1;

    data = 0;
    axi(1'b0, ID_ADDR, data);
    if (data !== id_value)
      error($sformatf("ID reads 0x%08h, expected 0x%08h", data, id_value));
    data = PASS_THROUGH;
    axi(1'b1, CTRL_ADDR, data);
    repeat (20) @(negedge clk_core_out);
    expected = '{0, 0};
    received = '{0, 0};
    fft_on = 1'b1;
    traffic = 1'b1;
    #200;
    $display("set up at %0.1f ns", $realtime);

    // Switches both ways at random times. Now and then clk_a stops after a
    // completed switch to clk_b and starts again at a random phase.
    for (int i = 0; i < switches; i++) begin
      #(uniform_ns(40.0, 120.0));
      switch_to(1'b1, $sformatf("switch %0d to clk_a", i));
      #(uniform_ns(40.0, 120.0));
      switch_to(1'b0, $sformatf("switch %0d to clk_b", i));
      if (i % 5 == 4) begin
        #(uniform_ns(10.0, 40.0));
        clk_a_on = 1'b0;
        #(uniform_ns(30.0, 100.0));
        clk_a_on = 1'b1;
        #20;
      end
      if (i % 10 == 9)
        $display("%0d switches each way at %0.1f ns, %0d errors", i + 1, $realtime, errors);
    end

    // reversals from clk_b, then from clk_a
    for (int i = 0; i < reversals; i++) begin
      #(uniform_ns(40.0, 120.0));
      reversal(1'b0, uniform_ns(0.3, 12.0), i == 0);
    end
    #(uniform_ns(40.0, 120.0));
    switch_to(1'b1, "switch to clk_a before the reversals from clk_a");
    for (int i = 0; i < reversals; i++) begin
      #(uniform_ns(40.0, 120.0));
      reversal(1'b1, uniform_ns(0.3, 12.0), i == 0);
    end
    #(uniform_ns(40.0, 120.0));
    switch_to(1'b0, "switch to clk_b after the reversals");

    // drain, then every sample sent must have arrived except the last
    // PASS_DELAY of each chain, which stay in the delay line
    #100;
    traffic = 1'b0;
    #600;
    axi(1'b0, OVERFLOW0_ADDR, data);
    overflow[0] = data[15:0];
    axi(1'b0, OVERFLOW1_ADDR, data);
    overflow[1] = data[15:0];
    for (int c = 0; c < 2; c++) begin
      if (sent - PASS_DELAY > expected[c]) begin
        lost += sent - PASS_DELAY - expected[c];
        error($sformatf("chain %0d: samples %0d to %0d never reached the FFT port", c, expected[c], sent - PASS_DELAY - 1));
      end
      if (overflow[c] != 0)
        error($sformatf("chain %0d FIFO overflow count %0d", c, overflow[c]));
    end

    // RESULTS
    for (int p = 0; p < 3; p++)
      for (int level = 1; level >= 0; level--)
        $display("PULSE %s %s steady_a %0.4f steady_b %0.4f switching %0.4f (at %0.3f ns)",
                 probe_name(p), level_name(level), narrowest[p][level][STEADY_A], narrowest[p][level][STEADY_B],
                 narrowest[p][level][SWITCHING], narrowest_at[p][level][SWITCHING]);
    for (int p = 0; p < 3; p++)
      $display("LATENCY %s from the clk_a pin: rise %0.4f fall %0.4f", probe_name(p), latency[p][1], latency[p][0]);
    for (int to_a = 1; to_a >= 0; to_a--) begin
      $write("PHASE of clk_a at the clk_sel change to %s, in eighths of a cycle:", to_a ? "clk_a" : "clk_b");
      for (int k = 0; k < 8; k++)
        $write(" %0d", phases[to_a][k]);
      $write("\n");
    end
    $display("WORST old %0.2f cycles, %s", worst_old, worst_old_at);
    $display("WORST new %0.2f cycles, %s", worst_new, worst_new_at);
    $display("WORST whole switch %0.3f of four old plus four new cycles, %s", worst_total, worst_total_at);
    $display("REVERSALS %0d turned back after %0.3f to %0.3f ns: %0d finished the switch and then took the new request, %0d were never sampled, %0d otherwise, %0d came after clk_sel_ack and were not counted",
             turned, turn_min, turn_max, finished_then_back, never_sampled, not_as_specified, too_late);
    $display("FIGURE switches_to_a %0d", done[1]);
    $display("FIGURE switches_to_b %0d", done[0]);
    for (int p = 0; p < 3; p++)
      for (int level = 1; level >= 0; level--)
        $display("FIGURE %s_%s_min_ns %0.4f", probe_name(p), level_name(level), least(p, level));
    // A cut pulse shows as a switching pulse narrower than clk_a gives alone
    // at the same point.
    for (int p = 0; p < 3; p++)
      for (int level = 1; level >= 0; level--)
        $display("FIGURE %s_%s_switch_narrowing_ns %0.4f", probe_name(p), level_name(level),
                 narrowest[p][level][SWITCHING] < narrowest[p][level][STEADY_A] ?
                   narrowest[p][level][STEADY_A] - narrowest[p][level][SWITCHING] : 0.0);
    $display("FIGURE lost_samples %0d", lost + 4 * (overflow[0] + overflow[1]));
    $display("FIGURE switch_old_cycles_max %0.2f", worst_old);
    $display("FIGURE switch_new_cycles_max %0.2f", worst_new);
    $display("FIGURE delivered_samples %0d", received[0] + received[1]);
    $display("FIGURE reversals %0d", turned);
    $display("FIGURE reversals_not_as_specified %0d", not_as_specified);
    $display("FIGURE gate_overlaps %0d", overlaps);
    $display("FIGURE bench_errors %0d", errors);
    $display("BENCH END at %0.1f ns", $realtime);
    $finish;
  end

endmodule
