// Smallest top that holds the block as a macro, for reading back its abstract and timing views.
module views_top (
  clk_a,
  clk_b,
  clk_sel,
  clk_sel_ack,
  rst_n,
  rst_core_n,
  rst_cfg_n,
  rst_fe_n,
  clk_fe,
  fe0_valid,
  fe0_data,
  fe1_valid,
  fe1_data,
  fft_valid,
  fft_chain,
  fft_sym_start,
  fft_data,
  clk_core_out,
  ce_prior_valid,
  ce_prior_ready,
  ce_prior_data,
  ce_prior_chain,
  ce_prior_state,
  ce_prior_index,
  ce_upd_valid,
  ce_upd_ready,
  ce_upd_data,
  ce_upd_chain,
  ce_upd_state,
  ce_upd_index,
  sym_strobe,
  axi_awvalid,
  axi_awready,
  axi_awaddr,
  axi_wvalid,
  axi_wready,
  axi_wdata,
  axi_wstrb,
  axi_bvalid,
  axi_bready,
  axi_bresp,
  axi_arvalid,
  axi_arready,
  axi_araddr,
  axi_rvalid,
  axi_rready,
  axi_rdata,
  axi_rresp,
  clk_cfg_out,
  scan_clk,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);
  // CLOCKS AND RESETS
  input clk_a;
  input clk_b;
  input clk_sel;
  output clk_sel_ack;
  input rst_n;
  input rst_core_n;
  input rst_cfg_n;
  input rst_fe_n;
  input clk_fe;

  // INGRESS
  input fe0_valid;
  input [95:0] fe0_data;
  input fe1_valid;
  input [95:0] fe1_data;

  // FFT
  output fft_valid;
  output fft_chain;
  output fft_sym_start;
  output [35:0] fft_data;
  output clk_core_out;

  // CHANNEL ESTIMATOR
  output ce_prior_valid;
  input ce_prior_ready;
  output [127:0] ce_prior_data;
  output ce_prior_chain;
  output [5:0] ce_prior_state;
  output [1:0] ce_prior_index;
  input ce_upd_valid;
  output ce_upd_ready;
  input [127:0] ce_upd_data;
  input ce_upd_chain;
  input [5:0] ce_upd_state;
  input [1:0] ce_upd_index;

  // SLOT TIMER
  input sym_strobe;

  // AXI4-LITE
  input axi_awvalid;
  output axi_awready;
  input [15:0] axi_awaddr;
  input axi_wvalid;
  output axi_wready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  output axi_bvalid;
  input axi_bready;
  output [1:0] axi_bresp;
  input axi_arvalid;
  output axi_arready;
  input [15:0] axi_araddr;
  output axi_rvalid;
  input axi_rready;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  output clk_cfg_out;

  // TEST
  input scan_clk;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  bsr u_bsr (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_sel(clk_sel),
    .clk_sel_ack(clk_sel_ack),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_fe_n(rst_fe_n),
    .clk_fe(clk_fe),
    .fe0_valid(fe0_valid),
    .fe0_data(fe0_data),
    .fe1_valid(fe1_valid),
    .fe1_data(fe1_data),
    .fft_valid(fft_valid),
    .fft_chain(fft_chain),
    .fft_sym_start(fft_sym_start),
    .fft_data(fft_data),
    .clk_core_out(clk_core_out),
    .ce_prior_valid(ce_prior_valid),
    .ce_prior_ready(ce_prior_ready),
    .ce_prior_data(ce_prior_data),
    .ce_prior_chain(ce_prior_chain),
    .ce_prior_state(ce_prior_state),
    .ce_prior_index(ce_prior_index),
    .ce_upd_valid(ce_upd_valid),
    .ce_upd_ready(ce_upd_ready),
    .ce_upd_data(ce_upd_data),
    .ce_upd_chain(ce_upd_chain),
    .ce_upd_state(ce_upd_state),
    .ce_upd_index(ce_upd_index),
    .sym_strobe(sym_strobe),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .clk_cfg_out(clk_cfg_out),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
