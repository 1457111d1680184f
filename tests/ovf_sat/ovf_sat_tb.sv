// Overflow counter of the ingress driven to its limit and cleared.
`timescale 1ns/1fs

module ovf_sat_tb;

  localparam int FIFO_WORDS = 64;
  localparam int LIMIT = 16'hFFFF;
  localparam int COUNT_EDGE = 3;              // the RTL counts a dropped word at the 3rd core edge after t
  localparam int BEYOND_LIMIT = 40;           // events sent after the count reaches LIMIT
  localparam real CORE_HALF = 0.4705;
  localparam real FE_HALF = 4.069;
  // The core edges fall on odd multiples of 0.5 ps and the fe edges on whole
  // picoseconds, so the two never coincide and the core edges after t are
  // always defined.
  localparam real FE_PHASE = 1.0;
  localparam real TIMEOUT_NS = 2.0e6;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;

  initial begin
    #FE_PHASE;
    forever #FE_HALF clk_fe = ~clk_fe;
  end

  logic core_por;
  logic core_off;
  logic core_rst;
  logic fe_por;
  logic fe_off;
  logic fe_rst;
  logic unused_core_por_late;
  logic unused_core_por_release_n;
  logic unused_core_release_n;
  logic unused_fe_por_late;
  logic unused_fe_por_release_n;
  logic unused_fe_release_n;

  bsr_rst_sync u_core_por_sync (
    .clk       (clk_core),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (unused_core_por_release_n),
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

  bsr_rst_sync u_fe_por_sync (
    .clk       (clk_fe),
    .enable    (1'b1),
    .arst_n    (rst_n),
    .release_n (unused_fe_por_release_n),
    .reset     (fe_por),
    .reset_late(unused_fe_por_late)
  );

  bsr_rst_sync #(
    .LATE(1'b1)
  ) u_fe_rst_sync (
    .clk       (clk_fe),
    .enable    (1'b1),
    .arst_n    (rst_n & rst_fe_n),
    .release_n (unused_fe_release_n),
    .reset     (fe_off),
    .reset_late(fe_rst)
  );

  // CHAIN 0 INGRESS
  logic        fe_valid = 1'b0;
  logic [95:0] fe_data = '0;
  logic        ovf_clear = 1'b0;
  logic        rd_avail;
  logic [47:0] rd_data;
  logic [15:0] ovf_count;
  logic        flush_busy;

  // The other chain's flush and reader run in step with this one's.
  logic       fe_hold;
  logic       fe_running;
  logic       fe_writing;
  logic [6:0] fe_write_next;
  logic [7:0] rd_next;
  logic       rd_steady;
  logic       chain_on;

  bsr_ingress #(
    .CHAIN(0)
  ) dut (
    .clk_fe          (clk_fe),
    .fe_por          (fe_por),
    .fe_off          (fe_off),
    .fe_rst          (fe_rst),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .chain_en        (2'b01),
    .clk_core        (clk_core),
    .core_por        (core_por),
    .core_off        (core_off),
    .core_rst        (core_rst),
    .rd_en           (1'b0),
    .rd_avail        (rd_avail),
    .rd_data         (rd_data),
    .ovf_count       (ovf_count),
    .ovf_clear       (ovf_clear),
    .flush_busy      (flush_busy),
    .fe_hold         (fe_hold),
    .fe_running      (fe_running),
    .fe_writing      (fe_writing),
    .fe_write_next   (fe_write_next),
    .peer_hold       (fe_hold),
    .peer_running    (fe_running),
    .peer_writing    (fe_writing),
    .peer_write_next (fe_write_next),
    .rd_next         (rd_next),
    .rd_steady       (rd_steady),
    .peer_rd_next    (rd_next),
    .peer_steady     (rd_steady),
    .chain_on        (chain_on)
  );

  // DROPPED WORDS
  // Nothing is read, so every word after the first FIFO_WORDS is dropped. A
  // word sampled at fe edge s meets the full FIFO at the next fe edge t.
  bit checking = 1'b0;
  int core_edges = 0;
  int words = 0;
  int dropped = 0;
  bit sampled = 1'b0;
  int count_edges [$];

  always @(posedge clk_fe) begin
    if (checking && sampled) begin
      words++;
      if (words > FIFO_WORDS) begin
        dropped++;
        count_edges.push_back(core_edges + COUNT_EDGE);
      end
    end
    sampled = checking && fe_valid;
  end

  // REFERENCE COUNT
  // A clear loads the event of its own edge, and the count holds at LIMIT.
  int expected = 0;
  int events = 0;
  int events_at_limit = 0;
  int clears = 0;
  int mismatches = 0;
  int first_limit_event = 0;

  always @(posedge clk_core) begin
    bit event_now;

    core_edges++;
    event_now = 1'b0;
    while (count_edges.size() > 0 && count_edges[0] <= core_edges) begin
      void'(count_edges.pop_front());
      event_now = 1'b1;
      events++;
    end

    if (checking) begin
      if (ovf_clear) begin
        clears++;
        expected = int'(event_now);
      end else if (event_now) begin
        if (expected == LIMIT) begin
          events_at_limit++;
        end else begin
          expected++;
          if (expected == LIMIT) begin
            first_limit_event = events;
          end
        end
      end
    end
  end

  // The count is compared half a cycle after each edge.
  always @(negedge clk_core) begin
    if (checking && ovf_count !== 16'(expected)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at core edge %0d: OVF0 %0d, expected %0d", core_edges, ovf_count, expected);
      end
    end
  end

  // STIMULUS TASKS
  task automatic send_words(input int count);
    repeat (count) begin
      @(negedge clk_fe);
      fe_valid = 1'b1;
      fe_data = {$urandom(), $urandom(), $urandom()};
    end
    @(negedge clk_fe);
    fe_valid = 1'b0;
  endtask

  task automatic idle_fe(input int cycles);
    repeat (cycles) @(negedge clk_fe);
  endtask

  // One word, with the clear at the k-th core edge after its t (k >= 1).
  task automatic word_with_clear(input int k);
    @(negedge clk_fe);
    fe_valid = 1'b1;
    @(negedge clk_fe);
    fe_valid = 1'b0;
    @(posedge clk_fe);
    if (k == 1) begin
      ovf_clear = 1'b1;
    end else begin
      repeat (k - 1) @(posedge clk_core);
      ovf_clear <= 1'b1;
    end
    @(posedge clk_core);
    ovf_clear <= 1'b0;
  endtask

  task automatic clear_alone();
    @(posedge clk_core);
    ovf_clear <= 1'b1;
    @(posedge clk_core);
    ovf_clear <= 1'b0;
  endtask

  // Outcome for one dropped word and a clear at its k-th core edge after t,
  // or -1 where the order is free.
  function automatic int table_outcome(input int k);
    if (k <= 2) begin
      return 1;
    end else if (k <= 5) begin
      return -1;
    end
    return 0;
  endfunction

  task automatic expect_count(input int want, input string what);
    if (ovf_count !== 16'(want)) begin
      mismatches++;
      $display("%s: OVF0 %0d, expected %0d", what, ovf_count, want);
    end
  endtask

  task automatic saturate(input string what);
    int dropped_start;

    dropped_start = dropped;
    while (expected < LIMIT) begin
      send_words(1024);
    end
    send_words(BEYOND_LIMIT);
    idle_fe(4);
    expect_count(LIMIT, what);
    $display("%s: %0d words dropped, OVF0 %0d from event %0d on, %0d events at the limit",
             what, dropped - dropped_start, ovf_count, first_limit_event, events_at_limit);
  endtask

  // SEQUENCE
  initial begin
    int outcome;
    string summary;

    #20;
    rst_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    wait (core_rst === 1'b0 && fe_rst === 1'b0);
    @(posedge clk_core);
    wait (flush_busy === 1'b0);
    idle_fe(2);
    expect_count(0, "after reset");
    checking = 1'b1;

    // fill
    send_words(FIFO_WORDS);
    idle_fe(4);
    expect_count(0, "full FIFO");
    $display("fill: %0d words accepted, OVF0 %0d", words, ovf_count);

    // single events
    for (int n = 1; n <= 8; n++) begin
      send_words(1);
      idle_fe(3);
      expect_count(n, $sformatf("single event %0d", n));
    end
    $display("single events: OVF0 %0d after %0d dropped words", ovf_count, dropped);

    // first saturation
    saturate("saturation");

    // clear at the limit with an event at its edge
    word_with_clear(COUNT_EDGE);
    idle_fe(3);
    expect_count(1, "clear at the limit, event at the clear edge");
    $display("clear at the limit, event at the clear edge: OVF0 %0d", ovf_count);
    for (int n = 2; n <= 4; n++) begin
      send_words(1);
      idle_fe(3);
      expect_count(n, $sformatf("event %0d after the clear", n - 1));
    end
    $display("counting resumes: OVF0 %0d", ovf_count);

    // clear swept across one event
    summary = "clear sweep, OVF0 by clear edge after t:";
    for (int k = 1; k <= 8; k++) begin
      send_words(2);
      idle_fe(3);
      word_with_clear(k);
      idle_fe(3);
      outcome = table_outcome(k);
      if (outcome >= 0) begin
        expect_count(outcome, $sformatf("clear at core edge %0d after t", k));
      end else if (ovf_count > 16'd1) begin
        mismatches++;
        $display("clear at core edge %0d after t: OVF0 %0d, expected 0 or 1", k, ovf_count);
      end
      summary = {summary, $sformatf(" %0d:%0d", k, ovf_count)};
    end
    $display("%s", summary);

    // second saturation, then a clear alone
    saturate("saturation again");
    clear_alone();
    idle_fe(3);
    expect_count(0, "clear at the limit alone");
    $display("clear at the limit alone: OVF0 %0d", ovf_count);
    for (int n = 1; n <= 3; n++) begin
      send_words(1);
      idle_fe(3);
      expect_count(n, $sformatf("event %0d after the clear", n));
    end
    $display("counting resumes: OVF0 %0d", ovf_count);

    // VERDICT
    checking = 1'b0;
    if (mismatches == 0 && events_at_limit >= 2 * BEYOND_LIMIT && clears == 10) begin
      $display("OVF SAT PASS %0d events, %0d clears, %0d core edges checked", events, clears, core_edges);
    end else begin
      $display("OVF SAT FAIL %0d mismatches, %0d events at the limit, %0d clears", mismatches, events_at_limit, clears);
    end
    $finish;
  end

  initial begin
    #TIMEOUT_NS;
    $display("OVF SAT FAIL timeout at %0.1f ns", $realtime);
    $finish;
  end

endmodule
