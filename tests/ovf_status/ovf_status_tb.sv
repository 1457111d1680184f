`timescale 1ns/1fs

module ovf_status_tb;
  import bsr_pkg::*;

  localparam real CORE_HALF = 0.4705;
  localparam real FE_HALF = 4.069;
  localparam real FE_PHASE = 1.0;
  localparam real TIMEOUT_NS = 3.0e6;
  localparam logic [15:0] LIMIT = 16'hFFFF;
  localparam int BEYOND_LIMIT = 40;             // words sent after OVF0 reads the limit
  localparam logic [31:0] RELEASE_ID = 32'h4253_5203;
  localparam int DROPPED_BIT = 6;
  localparam int CORE_BUSY_BIT = 1;

  // CLOCKS
  // clk_cfg rises in the same time step as every second clk_core edge, as the
  // divider's generated clock does in timing. A divider register here would
  // raise it one delta later, and the clk_cfg registers would then sample the
  // values that the same core edge has just written.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic cfg_phase = 1'b1;
  logic clk_fe = 1'b0;

  always begin
    #CORE_HALF;
    clk_core = 1'b1;
    clk_cfg = cfg_phase;
    cfg_phase <= ~cfg_phase;
    #CORE_HALF;
    clk_core = 1'b0;
  end

  initial begin
    #FE_PHASE;
    forever #FE_HALF clk_fe = ~clk_fe;
  end

  // RESETS
  // The synchronizers of the clock unit, with the cfg ones stepping in cfg_phase.
  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic core_por;
  logic core_off;
  logic core_rst;
  logic cfg_por;
  logic cfg_off;
  logic cfg_rst;
  logic fe_por;
  logic fe_off;
  logic fe_rst;

  bsr_rst_sync u_core_por_sync (.clk(clk_core), .enable(1'b1), .arst_n(rst_n), .release_n(), .reset(core_por), .reset_late());
  bsr_rst_sync #(.LATE(1'b1)) u_core_rst_sync (.clk(clk_core), .enable(1'b1), .arst_n(rst_n & rst_core_n), .release_n(), .reset(core_off), .reset_late(core_rst));
  bsr_rst_sync u_cfg_por_sync (.clk(clk_core), .enable(cfg_phase), .arst_n(rst_n), .release_n(), .reset(cfg_por), .reset_late());
  bsr_rst_sync #(.LATE(1'b1)) u_cfg_rst_sync (.clk(clk_core), .enable(cfg_phase), .arst_n(rst_n), .release_n(), .reset(cfg_off), .reset_late(cfg_rst));
  bsr_rst_sync u_fe_por_sync (.clk(clk_fe), .enable(1'b1), .arst_n(rst_n), .release_n(), .reset(fe_por), .reset_late());
  bsr_rst_sync #(.LATE(1'b1)) u_fe_rst_sync (.clk(clk_fe), .enable(1'b1), .arst_n(rst_n), .release_n(), .reset(fe_off), .reset_late(fe_rst));

  // CHAIN 0 INGRESS
  logic        fe_valid = 1'b0;
  logic [95:0] fe_data = '0;
  logic [1:0]  chain_en;
  logic [15:0] ovf_count;
  logic [1:0]  ovf_clear;
  logic        flush_busy;

  // The other chain's flush and reader run in step with this one's.
  logic       fe_hold;
  logic       fe_running;
  logic       fe_writing;
  logic [6:0] fe_write_next;
  logic [7:0] rd_next;
  logic       rd_steady;
  logic       chain_on;

  bsr_ingress #(.CHAIN(0)) u_ingress (.*, .rd_en(1'b0), .rd_avail(), .rd_data(), .ovf_clear(ovf_clear[0]), .peer_hold(fe_hold),
                                      .peer_running(fe_running), .peer_writing(fe_writing), .peer_write_next(fe_write_next),
                                      .peer_rd_next(rd_next), .peer_steady(rd_steady));

  // CONFIGURATION UNIT
  // Chain 1, the windows and the core events are held at rest.
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:2] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:2] axi_araddr = '0;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  bsr_cfg u_cfg (
    .*,
    .axi_open(1'b1),
    .axi_wstrb(4'hF),
    .axi_bready(1'b1),
    .axi_rready(1'b1),
    .ovf_count({16'd0, ovf_count}),
    .flush_busy({1'b0, flush_busy}),
    .sched_set_pending(1'b0),
    .sched_ptr(8'd0),
    .refused_event(1'b0),
    .refused_count(16'd0),
    .mu_sat(2'b00),
    .win_ack(1'b0),
    .win_rdata(32'd0),
    .win_err(1'b0),
    .run(), .agc_en(), .freq_en(), .time_en(), .sched_len(), .log2n_code(), .cp_len(),
    .agc_target(), .agc_shift(), .freq_kp(), .freq_ki(), .time_kp(), .time_ki(), .cp_thresh(),
    .sched_set_toggle(), .sched_set_index(), .refused_clear(),
    .win_req(), .win_addr(), .win_wdata(), .win_wstrb(), .win_write()
  );

  // CFG EDGE MONITOR
  // What bsr_cfg saw at the last clk_cfg edge, for the read taken at that edge.
  logic        edge_core_off;
  logic        edge_core_rst;
  logic [15:0] edge_count;

  always @(posedge clk_cfg) begin
    edge_core_off <= core_off;
    edge_core_rst <= core_rst;
    edge_count <= ovf_count;
  end

  // FRONT-END WORDS
  int words = 0;

  always @(posedge clk_fe) begin
    if (fe_valid) begin
      words++;
    end
  end

  // CHECKS
  int errors = 0;
  int reads = 0;

  function automatic void error(input string text);
    errors++;
    $display("%s", text);
  endfunction

  // AXI
  // Every request is driven at the falling clk_core edge ahead of a clk_cfg
  // edge and taken at that edge.
  task automatic ahead_of_cfg_edge();
    do begin
      @(negedge clk_core);
    end while (!cfg_phase);
  endtask

  task automatic request_read(input logic [15:0] address);
    axi_araddr = address[15:2];
    axi_arvalid = 1'b1;
    @(negedge clk_core);
    axi_arvalid = 1'b0;
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response);
    while (!axi_rvalid) begin
      @(negedge clk_core);
    end
    data = axi_rdata;
    response = axi_rresp;
    reads++;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    do begin
      ahead_of_cfg_edge();
    end while (!axi_arready);
    request_read(address);
    take_read(data, response);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    do begin
      ahead_of_cfg_edge();
    end while (!(axi_awready && axi_wready));
    axi_awaddr = address[15:2];
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) begin
      @(negedge clk_core);
    end
    if (axi_bresp !== RESP_OKAY) begin
      error($sformatf("write 0x%04h: response %0d, expected OKAY", address, axi_bresp));
    end
  endtask

  task automatic check_status(input string what, input logic [31:0] data, input logic [1:0] response,
                              input bit dropped, input bit core_busy);
    if (response !== RESP_OKAY) begin
      error($sformatf("%s: STATUS response %0d, expected OKAY", what, response));
    end
    if (data[DROPPED_BIT] !== dropped) begin
      error($sformatf("%s: STATUS 0x%08h, bit 6 %0d, expected %0d", what, data, data[DROPPED_BIT], dropped));
    end
    if (data[CORE_BUSY_BIT] !== core_busy) begin
      error($sformatf("%s: STATUS 0x%08h, bit 1 %0d, expected %0d", what, data, data[CORE_BUSY_BIT], core_busy));
    end
    $display("%s: STATUS 0x%08h with OVF0 %0d, core_off %b and core_rst %b at the read edge",
             what, data, edge_count, edge_core_off, edge_core_rst);
  endtask

  task automatic expect_status(input string what, input bit dropped, input bit core_busy);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(REG_STATUS, data, response);
    check_status(what, data, response, dropped, core_busy);
  endtask

  task automatic expect_overflow(input string what, input logic [1:0] want_response, input logic [15:0] want);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(REG_OVF0, data, response);
    if (response !== want_response) begin
      error($sformatf("%s: OVF0 response %0d, expected %0d", what, response, want_response));
    end else if (response === RESP_OKAY && data !== {16'd0, want}) begin
      error($sformatf("%s: OVF0 reads 0x%08h, expected 0x%08h", what, data, {16'd0, want}));
    end
    $display("%s: OVF0 reads 0x%08h, response %0d", what, data, response);
  endtask

  // STIMULUS
  task automatic send_words(input int count);
    @(negedge clk_fe);
    fe_valid = 1'b1;
    repeat (count) begin
      fe_data = {$urandom(), $urandom(), $urandom()};
      @(negedge clk_fe);
    end
    fe_valid = 1'b0;
  endtask

  // Words until OVF0 reads the limit, then BEYOND_LIMIT more, which must all
  // leave it there.
  task automatic saturate(input string what);
    int start;
    int at_limit;

    start = words;
    @(negedge clk_fe);
    fe_valid = 1'b1;
    while (ovf_count !== LIMIT) begin
      fe_data = {$urandom(), $urandom(), $urandom()};
      @(negedge clk_fe);
    end
    at_limit = words;
    repeat (BEYOND_LIMIT) @(negedge clk_fe);
    fe_valid = 1'b0;
    repeat (8) @(negedge clk_fe);
    if (ovf_count !== LIMIT) begin
      error($sformatf("%s: OVF0 %0d after %0d words at the limit, expected 65535", what, ovf_count, words - at_limit));
    end
    $display("%s: OVF0 %0d after %0d words, %0d of them sent at the limit", what, ovf_count, words - start, words - at_limit);
  endtask

  // A STATUS read whose data is taken at the core edge where core_off first
  // reads 1 (lead 0) or at the next one, where core_rst is 1 too (lead 1).
  // Both edges still see the count that the core reset clears at the second.
  task automatic read_in_reset_window(input string what, input int lead);
    logic [31:0] data;
    logic [1:0] response;

    while (!axi_arready) begin
      ahead_of_cfg_edge();
    end
    if (lead == 1) begin
      do begin
        @(negedge clk_core);
      end while (cfg_phase);
      rst_core_n = 1'b0;
    end
    ahead_of_cfg_edge();
    rst_core_n = 1'b0;
    request_read(REG_STATUS);
    take_read(data, response);
    if (edge_core_off !== 1'b1 || edge_core_rst !== 1'(lead) || edge_count !== LIMIT) begin
      error($sformatf("%s: window missed, core_off %b core_rst %b OVF0 %0d at the read edge",
                      what, edge_core_off, edge_core_rst, edge_count));
    end
    check_status(what, data, response, 1'b0, 1'b1);
  endtask

  task automatic core_reset_checks(input string what);
    repeat (8) @(negedge clk_core);
    expect_status($sformatf("%s, held", what), 1'b0, 1'b1);
    expect_overflow($sformatf("%s, held", what), RESP_SLVERR, 16'd0);
    rst_core_n = 1'b1;
    wait (core_rst === 1'b0 && flush_busy === 1'b0);
    expect_status($sformatf("%s, released", what), 1'b0, 1'b0);
    expect_overflow($sformatf("%s, released", what), RESP_OKAY, 16'd0);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0] response;

    #20;
    rst_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    wait (core_rst === 1'b0 && cfg_rst === 1'b0 && fe_rst === 1'b0);
    wait (flush_busy === 1'b0);
    repeat (4) @(negedge clk_core);

    // before the first drop
    axi_read(REG_ID, data, response);
    if (data !== RELEASE_ID || response !== RESP_OKAY) begin
      error($sformatf("ID reads 0x%08h, response %0d, expected 0x%08h", data, response, RELEASE_ID));
    end
    $display("ID: 0x%08h", data);
    expect_status("after reset", 1'b0, 1'b0);
    send_words(64);
    repeat (8) @(negedge clk_fe);
    expect_overflow("full FIFO", RESP_OKAY, 16'd0);
    expect_status("full FIFO", 1'b0, 1'b0);
    send_words(1);
    repeat (8) @(negedge clk_fe);
    expect_overflow("first drop", RESP_OKAY, 16'd1);
    expect_status("first drop", 1'b1, 1'b0);

    // at the limit
    saturate("saturation");
    expect_status("saturation", 1'b1, 1'b0);
    expect_overflow("saturation", RESP_OKAY, LIMIT);

    // A STATUS write clears the sticky bits only.
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status("STATUS write", 1'b1, 1'b0);

    // clear path
    axi_write(REG_OVF0, 32'd0);
    expect_overflow("OVF0 clear", RESP_OKAY, 16'd0);
    expect_status("OVF0 clear", 1'b0, 1'b0);
    send_words(1);
    repeat (8) @(negedge clk_fe);
    expect_status("drop after the clear", 1'b1, 1'b0);

    // core reset at the limit
    saturate("saturation again");
    read_in_reset_window("core reset, core_off edge", 0);
    core_reset_checks("core reset");
    saturate("third saturation");
    read_in_reset_window("core reset, core_rst edge", 1);
    core_reset_checks("second core reset");

    // VERDICT
    if (errors == 0) begin
      $display("OVF STATUS PASS %0d reads, %0d front-end words", reads, words);
    end else begin
      $display("OVF STATUS FAIL %0d errors in %0d reads", errors, reads);
    end
    $finish;
  end

  initial begin
    #TIMEOUT_NS;
    $display("OVF STATUS FAIL timeout at %0.1f ns", $realtime);
    $finish;
  end

endmodule
