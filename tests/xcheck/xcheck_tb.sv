`timescale 1ns/1ps

module xcheck_tb;

  // rst_n is released first, so every clock runs while the domain resets
  // still hold their logic. From CHECK_FROM on, no control output may be X.
  localparam real POR_RELEASE = 100.0;
  localparam real DOMAIN_RELEASE = 400.0;
  localparam real CHECK_FROM = 300.0;
  localparam real END = 3000.0;

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_sel = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_arvalid = 1'b0;
  logic [15:0]  axi_araddr = '0;
  logic         checking = 1'b0;
  int           failures = 0;

  wire          clk_sel_ack;
  wire          fft_valid;
  wire          fft_chain;
  wire          fft_sym_start;
  wire  [35:0]  fft_data;
  wire          clk_core_out;
  wire          ce_prior_valid;
  wire  [127:0] ce_prior_data;
  wire          ce_prior_chain;
  wire  [5:0]   ce_prior_state;
  wire  [1:0]   ce_prior_index;
  wire          ce_upd_ready;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          clk_cfg_out;
  wire  [7:0]   scan_out;

  bsr dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_sel       (clk_sel),
    .clk_sel_ack   (clk_sel_ack),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_fe_n      (rst_fe_n),
    .clk_fe        (clk_fe),
    .fe0_valid     (1'b0),
    .fe0_data      (96'd0),
    .fe1_valid     (1'b0),
    .fe1_data      (96'd0),
    .fft_valid     (fft_valid),
    .fft_chain     (fft_chain),
    .fft_sym_start (fft_sym_start),
    .fft_data      (fft_data),
    .clk_core_out  (clk_core_out),
    .ce_prior_valid(ce_prior_valid),
    .ce_prior_ready(1'b1),
    .ce_prior_data (ce_prior_data),
    .ce_prior_chain(ce_prior_chain),
    .ce_prior_state(ce_prior_state),
    .ce_prior_index(ce_prior_index),
    .ce_upd_valid  (1'b0),
    .ce_upd_ready  (ce_upd_ready),
    .ce_upd_data   (128'd0),
    .ce_upd_chain  (1'b0),
    .ce_upd_state  (6'd0),
    .ce_upd_index  (2'd0),
    .sym_strobe    (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .clk_cfg_out   (clk_cfg_out),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.47059 clk_a = ~clk_a;
  always #1.01725 clk_b = ~clk_b;
  always #4.06901 clk_fe = ~clk_fe;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 16;
  logic [CONTROLS-1:0] unknown;
  string names [CONTROLS];

  initial begin
    names[0] = "clk_sel_ack";
    names[1] = "fft_valid";
    names[2] = "fft_chain";
    names[3] = "fft_sym_start";
    names[4] = "ce_prior_valid";
    names[5] = "ce_prior_chain";
    names[6] = "ce_prior_state";
    names[7] = "ce_prior_index";
    names[8] = "ce_upd_ready";
    names[9] = "axi_awready";
    names[10] = "axi_wready";
    names[11] = "axi_bvalid";
    names[12] = "axi_bresp";
    names[13] = "axi_arready";
    names[14] = "axi_rvalid";
    names[15] = "axi_rresp";
  end

  assign unknown = {$isunknown(axi_rresp), $isunknown(axi_rvalid), $isunknown(axi_arready), $isunknown(axi_bresp),
                    $isunknown(axi_bvalid), $isunknown(axi_wready), $isunknown(axi_awready), $isunknown(ce_upd_ready),
                    $isunknown(ce_prior_index), $isunknown(ce_prior_state), $isunknown(ce_prior_chain),
                    $isunknown(ce_prior_valid), $isunknown(fft_sym_start), $isunknown(fft_chain),
                    $isunknown(fft_valid), $isunknown(clk_sel_ack)};

  // Sampled every 100 ps, well inside the shortest clock phase.
  logic [CONTROLS-1:0] reported = '0;

  always #0.1 begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index] && !reported[index]) begin
          $display("%0.3f ns: %s is unknown", $realtime, names[index]);
          reported[index] = 1'b1;
          failures++;
        end
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_cfg_out);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    fork
      begin
        do @(posedge clk_cfg_out); while (!axi_awready);
        axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge clk_cfg_out); while (!axi_wready);
        axi_wvalid <= 1'b0;
      end
    join
    do @(posedge clk_cfg_out); while (!axi_bvalid);
  endtask

  task automatic axi_read(input logic [15:0] address);
    @(posedge clk_cfg_out);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(posedge clk_cfg_out); while (!axi_arready);
    axi_arvalid <= 1'b0;
    do @(posedge clk_cfg_out); while (!axi_rvalid);
  endtask

  // SEQUENCE
  // After the power-on release the core moves to clk_a, and each domain is
  // then reset alone once. The register bus is accessed in between.
  initial begin
    #(POR_RELEASE);
    rst_n = 1'b1;
    #(CHECK_FROM - POR_RELEASE);
    checking = 1'b1;
    #(DOMAIN_RELEASE - CHECK_FROM);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_fe_n = 1'b1;
    #200;
    axi_write(16'h0018, 32'h0008_2000);
    axi_read(16'h0000);
    clk_sel = 1'b1;
    #300;
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    #200;
    rst_cfg_n = 1'b0;
    #100;
    rst_cfg_n = 1'b1;
    #200;
    rst_fe_n = 1'b0;
    #100;
    rst_fe_n = 1'b1;
    #200;
    axi_read(16'h0008);
    if (clk_sel_ack !== 1'b1) begin
      $display("%0.3f ns: clk_sel_ack did not follow clk_sel", $realtime);
      failures++;
    end
    #(END - $realtime);
    if (failures == 0) begin
      $display("XCHECK PASS %0d control outputs known from %0.1f ns to %0.1f ns", CONTROLS, CHECK_FROM, $realtime);
    end else begin
      $display("XCHECK FAIL %0d control outputs unknown", failures);
    end
    $finish;
  end

  // A bus access that never completes would stall the sequence.
  initial begin
    #(END + 1000.0);
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
