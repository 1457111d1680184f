// Power, cyclic-prefix correlation and Gardner timing error of both chains.
module bsr_est
  import bsr_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst,
  input  logic [1:0]       chain_en,

  // ROTATOR OUTPUT
  input  logic             y_valid,
  input  logic             y_chain,
  input  logic             y_tag,
  input  logic [31:0]      y_data,

  // FFT PORT COPY
  input  logic             o_valid,
  input  logic             o_chain,
  input  logic             o_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]      o_data,       // only bits 17:10 of I and Q are used
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION
  input  logic [1:0]       log2n_code,   // LOG2N - 10, 3 acts as 2
  input  logic [9:0]       cp_len,
  input  logic [14:0]      cp_thresh,

  // POWER
  output logic             pwr_valid,
  output logic             pwr_chain,
  output logic [15:0]      pwr,

  // CP CORRELATION
  output logic [1:0]       cp_done,
  output logic [1:0][15:0] cp_r,
  output logic [1:0][15:0] cp_q,
  output logic [1:0]       cp_has,

  // TIMING ERROR
  output logic [1:0]       te_done,
  output logic [1:0][31:0] te,
  output logic [1:0]       te_has
);

  localparam logic [OFFSET_BITS-1:0] OFFSET_MAX = '1;

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign y_i = y_data[15:0];
  assign y_q = y_data[31:16];

  // POWER
  // Each square is split at bit 8 into three 8-bit products, so no stage holds a
  // whole 16-bit multiply or a 32-bit carry chain at the slow corner.
  logic signed [7:0] high_i;
  logic signed [7:0] high_q;
  logic [7:0]        low_i;
  logic [7:0]        low_q;

  assign high_i = y_i[15:8];
  assign high_q = y_q[15:8];
  assign low_i = y_i[7:0];
  assign low_q = y_q[7:0];

  logic        sq_valid;
  logic        sq_chain;
  logic [14:0] sq_high_i;   // high squared
  logic [14:0] sq_high_q;
  logic [15:0] sq_cross_i;  // high times low, signed
  logic [15:0] sq_cross_q;
  logic [15:0] sq_low_i;    // low squared
  logic [15:0] sq_low_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= y_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sq_chain <= y_chain;
    sq_high_i <= 15'(high_i * high_i);
    sq_high_q <= 15'(high_q * high_q);
    sq_cross_i <= 16'(17'(high_i) * $signed({9'd0, low_i}));
    sq_cross_q <= 16'(17'(high_q) * $signed({9'd0, low_q}));
    sq_low_i <= low_i * low_i;
    sq_low_q <= low_q * low_q;
  end

  // Six terms to two rows
  logic [31:0] term_high_i;
  logic [31:0] term_high_q;
  logic [31:0] term_cross_i;
  logic [31:0] term_cross_q;
  logic [31:0] term_low_i;
  logic [31:0] term_low_q;
  logic [31:0] row_a_sum;
  logic [31:0] row_a_carry;
  logic [31:0] row_b_sum;
  logic [31:0] row_b_carry;
  logic [31:0] row_c_sum;
  logic [31:0] row_c_carry;
  logic [31:0] row_sum;
  logic [31:0] row_carry;

  assign term_high_i = {1'b0, sq_high_i, 16'd0};
  assign term_high_q = {1'b0, sq_high_q, 16'd0};
  assign term_cross_i = {{7{sq_cross_i[15]}}, sq_cross_i, 9'd0};
  assign term_cross_q = {{7{sq_cross_q[15]}}, sq_cross_q, 9'd0};
  assign term_low_i = {16'd0, sq_low_i};
  assign term_low_q = {16'd0, sq_low_q};

  assign row_a_sum = term_high_i ^ term_cross_i ^ term_low_i;
  assign row_a_carry = ((term_high_i & term_cross_i) | (term_high_i & term_low_i) | (term_cross_i & term_low_i)) << 1;
  assign row_b_sum = term_high_q ^ term_cross_q ^ term_low_q;
  assign row_b_carry = ((term_high_q & term_cross_q) | (term_high_q & term_low_q) | (term_cross_q & term_low_q)) << 1;
  assign row_c_sum = row_a_sum ^ row_a_carry ^ row_b_sum;
  assign row_c_carry = ((row_a_sum & row_a_carry) | (row_a_sum & row_b_sum) | (row_a_carry & row_b_sum)) << 1;
  assign row_sum = row_c_sum ^ row_c_carry ^ row_b_carry;
  assign row_carry = ((row_c_sum & row_c_carry) | (row_c_sum & row_b_carry) | (row_c_carry & row_b_carry)) << 1;

  // Both halves of the final add
  // The sum is below 2^32, so the rows are added modulo 2^32. Only the carry of
  // the low fifteen bits is kept, and it joins the upper bits in the next stage.
  logic        sum_valid;
  logic        sum_chain;
  logic [16:0] sum_upper;
  logic        sum_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] low_total;     // only the carry is kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_total = 16'(row_sum[14:0]) + 16'(row_carry[14:0]);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sq_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_chain <= sq_chain;
    sum_upper <= row_sum[31:15] + row_carry[31:15];
    sum_carry <= low_total[15];
  end

  logic [16:0] power_scaled;

  assign power_scaled = sum_upper + 17'(sum_carry);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pwr_valid <= 1'b0;
    end else begin
      pwr_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pwr_chain <= sum_chain;
    pwr <= power_scaled[16] ? 16'hFFFF : power_scaled[15:0];
  end

  // CP QUANTIZER AND OFFSET

  logic [12:0] symbol_size;

  always_comb begin
    case (log2n_code)
      2'd0:    symbol_size = 13'd1024;
      2'd1:    symbol_size = 13'd2048;
      default: symbol_size = 13'd4096;
    endcase
  end

  logic [1:0] part_i;
  logic [1:0] part_q;
  logic signed [15:0] thresh_pos;
  logic signed [15:0] thresh_neg;

  assign thresh_pos = {1'b0, cp_thresh};
  assign thresh_neg = -thresh_pos;
  assign part_i = {y_i < 0, y_i >= thresh_pos || y_i <= thresh_neg};
  assign part_q = {y_q < 0, y_q >= thresh_pos || y_q <= thresh_neg};

  logic [1:0][12:0] offset;   // u of the last sample per chain
  logic [12:0] offset_prev;
  logic [12:0] offset_next;

  assign offset_prev = offset[y_chain];
  assign offset_next = y_tag ? 13'd0 : offset_prev == OFFSET_MAX ? OFFSET_MAX : offset_prev + 13'd1;

  // Offsets start saturated, so nothing is stored or correlated before the first tag.
  // A disabled chain is held the same way, because its next tag ends a symbol that
  // holds samples of two states.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      offset <= {OFFSET_MAX, OFFSET_MAX};
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!chain_en[c]) begin
          offset[c] <= OFFSET_MAX;
        end else if (y_valid && y_chain == c[0]) begin
          offset[c] <= offset_next;
        end
      end
    end
  end

  logic        qz_valid;
  logic        qz_chain;
  logic        qz_tag;
  logic [3:0]  qz_code;
  logic [12:0] qz_offset;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      qz_valid <= 1'b0;
    end else begin
      qz_valid <= y_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    qz_chain <= y_chain;
    qz_tag <= y_tag;
    qz_code <= {part_q, part_i};
    qz_offset <= offset_next;
  end

  // CP BUFFER ACCESS

  // Every sample makes at most one request (a word write in the store part,
  // a word read in the window), and requests leave this stage one cycle after
  // their sample, so a buffer port never sees two requests in one cycle. Reads
  // only fall in the window and writes only before it, so read data never
  // follows a write.

  logic [12:0] window_offset;
  logic        store_part;
  logic        window_part;
  logic        store_write;
  logic        window_read;

  assign window_offset = qz_offset - symbol_size;
  assign store_part = qz_offset < symbol_size;
  assign window_part = !store_part && window_offset < {3'd0, cp_len};
  assign store_write = store_part && qz_offset[3:0] == 4'hF;
  assign window_read = window_part && window_offset[3:0] == 4'h0;

  logic [1:0][59:0] gather;

  logic gather_write;

  assign gather_write = qz_valid && store_part && !store_write;

  // Nibbles are written through constant selects, because the synthesis front end
  // reads a variable chain index with a variable part-select as clearing the other nibbles.
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < 15; n++) begin
      if (gather_write && !qz_chain && qz_offset[3:0] == 4'(n)) begin
        gather[0][n*4 +: 4] <= qz_code;
      end
      if (gather_write && qz_chain && qz_offset[3:0] == 4'(n)) begin
        gather[1][n*4 +: 4] <= qz_code;
      end
    end
  end

  logic [1:0]  mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [1:0][63:0] mem_rdata;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mem_ce <= 2'b00;
    end else begin
      mem_ce[0] <= qz_valid && !qz_chain && (store_write || window_read);
      mem_ce[1] <= qz_valid && qz_chain && (store_write || window_read);
    end
  end

  always_ff @(posedge clk_core) begin
    if (qz_valid && (store_write || window_read)) begin
      mem_we <= store_write;
      mem_addr <= store_write ? qz_offset[11:4] : {2'd0, window_offset[9:4]};
      mem_wdata <= {qz_code, gather[qz_chain]};
    end
  end

  bsr_mem_sp64 u_cp_buf0 (
    .clk   (clk_core),
    .ce    (mem_ce[0]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  bsr_mem_sp64 u_cp_buf1 (
    .clk   (clk_core),
    .ce    (mem_ce[1]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  // CORRELATION PIPELINE

  logic       ma_valid;
  logic       ma_chain;
  logic       ma_tag;
  logic       ma_read;
  logic       ma_corr;
  logic [3:0] ma_code;
  logic [3:0] ma_nibble;

  logic       rd_valid;
  logic       rd_chain;
  logic       rd_tag;
  logic       rd_read;
  logic       rd_corr;
  logic [3:0] rd_code;
  logic [3:0] rd_nibble;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ma_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      ma_valid <= qz_valid;
      rd_valid <= ma_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ma_chain <= qz_chain;
    ma_tag <= qz_tag;
    ma_read <= window_read;
    ma_corr <= window_part;
    ma_code <= qz_code;
    ma_nibble <= qz_offset[3:0];
    rd_chain <= ma_chain;
    rd_tag <= ma_tag;
    rd_read <= ma_read;
    rd_corr <= ma_corr;
    rd_code <= ma_code;
    rd_nibble <= ma_nibble;
  end

  // Buffer words are registered as they arrive and used by the next sixteen samples
  logic [1:0][63:0] window_word;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rd_valid && rd_read && rd_chain == c[0]) begin
        window_word[c] <= mem_rdata[c];
      end
    end
  end

  logic       cr_valid;
  logic       cr_chain;
  logic       cr_tag;
  logic       cr_corr;
  logic [3:0] cr_code;
  logic [3:0] cr_nibble;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cr_chain <= rd_chain;
    cr_tag <= rd_tag;
    cr_corr <= rd_corr;
    cr_code <= rd_code;
    cr_nibble <= rd_nibble;
  end

  // CODE PRODUCTS
  logic [63:0] stored_word;
  logic [3:0]  stored_code;
  logic signed [5:0] term_r;
  logic signed [5:0] term_q;

  assign stored_word = window_word[cr_chain];
  assign stored_code = stored_word[cr_nibble*4 +: 4];
  assign term_r = code_product(cr_code[1:0], stored_code[1:0]) + code_product(cr_code[3:2], stored_code[3:2]);
  assign term_q = code_product(cr_code[3:2], stored_code[1:0]) - code_product(cr_code[1:0], stored_code[3:2]);

  // Product of two quantized values, each -3, -1, 1 or 3
  function automatic logic signed [4:0] code_product(input logic [1:0] a, input logic [1:0] b);
    logic [3:0] magnitude;
    magnitude = a[0] && b[0] ? 4'd9 : a[0] || b[0] ? 4'd3 : 4'd1;
    code_product = a[1] ^ b[1] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Products are registered apart from the accumulators, because the word
  // select, the products and a 16-bit carry chain do not fit one cycle.
  logic              ct_valid;
  logic              ct_chain;
  logic              ct_tag;
  logic              ct_corr;
  logic signed [5:0] ct_term_r;
  logic signed [5:0] ct_term_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ct_valid <= 1'b0;
    end else begin
      ct_valid <= cr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ct_chain <= cr_chain;
    ct_tag <= cr_tag;
    ct_corr <= cr_corr;
    ct_term_r <= term_r;
    ct_term_q <= term_q;
  end

  // ACCUMULATE AND LATCH
  logic [1:0][15:0] corr_r;
  logic [1:0][15:0] corr_q;
  logic [1:0]       cp_started;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (ct_valid && ct_chain == c[0]) begin
        if (ct_tag) begin
          corr_r[c] <= 16'd0;
          corr_q[c] <= 16'd0;
          cp_r[c] <= corr_r[c];
          cp_q[c] <= corr_q[c];
        end else if (ct_corr) begin
          corr_r[c] <= corr_r[c] + 16'(ct_term_r);
          corr_q[c] <= corr_q[c] + 16'(ct_term_q);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cp_done <= 2'b00;
      cp_has <= 2'b00;
      cp_started <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        cp_done[c] <= ct_valid && ct_tag && ct_chain == c[0];
        if (ct_valid && ct_tag && ct_chain == c[0]) begin
          cp_has[c] <= cp_started[c];
        end
        if (!chain_en[c]) begin
          cp_started[c] <= 1'b0;
        end else if (ct_valid && ct_tag && ct_chain == c[0]) begin
          cp_started[c] <= 1'b1;
        end
      end
    end
  end

  // GARDNER TIMING ERROR

  logic              ta_valid;
  logic              ta_chain;
  logic              ta_tag;
  logic signed [7:0] ta_i;
  logic signed [7:0] ta_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ta_valid <= 1'b0;
    end else begin
      ta_valid <= o_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ta_chain <= o_chain;
    ta_tag <= o_tag;
    ta_i <= o_data[17:10];
    ta_q <= o_data[35:28];
  end

  // SAMPLE HISTORY
  // A tag is always sample a of a read pair, so the strobe samples (even u) are
  // the a samples and the midpoints (odd u) the b samples.
  logic [1:0][7:0] late_i;    // a(n-1)
  logic [1:0][7:0] late_q;
  logic [1:0][7:0] early_i;   // a(n-2)
  logic [1:0][7:0] early_q;
  logic [1:0]      midpoint;  // last sample had odd u

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (ta_valid && ta_chain == c[0]) begin
        late_i[c] <= ta_i;
        late_q[c] <= ta_q;
        early_i[c] <= late_i[c];
        early_q[c] <= late_q[c];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      midpoint <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ta_valid && ta_chain == c[0]) begin
          midpoint[c] <= !ta_tag && !midpoint[c];
        end
      end
    end
  end

  logic              td_valid;
  logic              td_chain;
  logic              td_tag;
  logic              td_add;
  logic signed [7:0] td_mid_i;
  logic signed [7:0] td_mid_q;
  logic signed [8:0] td_diff_i;
  logic signed [8:0] td_diff_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      td_valid <= 1'b0;
    end else begin
      td_valid <= ta_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    td_chain <= ta_chain;
    td_tag <= ta_tag;
    td_add <= !ta_tag && midpoint[ta_chain];
    td_mid_i <= late_i[ta_chain];
    td_mid_q <= late_q[ta_chain];
    td_diff_i <= 9'(ta_i) - 9'($signed(early_i[ta_chain]));
    td_diff_q <= 9'(ta_q) - 9'($signed(early_q[ta_chain]));
  end

  // PRODUCTS
  logic               tp_valid;
  logic               tp_chain;
  logic               tp_tag;
  logic               tp_add;
  logic signed [16:0] tp_i;
  logic signed [16:0] tp_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tp_valid <= 1'b0;
    end else begin
      tp_valid <= td_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tp_chain <= td_chain;
    tp_tag <= td_tag;
    tp_add <= td_add;
    tp_i <= td_mid_i * td_diff_i;
    tp_q <= td_mid_q * td_diff_q;
  end

  // ERROR TERM
  logic               tt_valid;
  logic               tt_chain;
  logic               tt_tag;
  logic               tt_add;
  logic signed [17:0] tt_term;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tt_valid <= 1'b0;
    end else begin
      tt_valid <= tp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tt_chain <= tp_chain;
    tt_tag <= tp_tag;
    tt_add <= tp_add;
    tt_term <= 18'(tp_i) + 18'(tp_q);
  end

  // ACCUMULATE AND LATCH
  // The error sum is kept in two 16-bit halves, and the carry out of the low
  // half is added to the high half in the following cycle. That cycle never
  // holds a sample of the same chain, because the chains take alternate slots.
  logic [1:0][15:0] error_low;
  logic [1:0][15:0] error_high;
  logic [1:0]       error_carry;
  logic [1:0]       te_started;
  logic [16:0]      low_next;
  logic [15:0]      high_step;

  assign low_next = {1'b0, error_low[tt_chain]} + {1'b0, tt_term[15:0]};
  assign high_step = {{14{tt_term[17]}}, tt_term[17:16]};

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (tt_valid && tt_chain == c[0] && tt_tag) begin
        error_low[c] <= 16'd0;
        error_high[c] <= 16'd0;
        error_carry[c] <= 1'b0;
        te[c] <= {error_high[c], error_low[c]};
      end else if (tt_valid && tt_chain == c[0] && tt_add) begin
        error_low[c] <= low_next[15:0];
        error_high[c] <= error_high[c] + high_step;
        error_carry[c] <= low_next[16];
      end else if (error_carry[c]) begin
        error_high[c] <= error_high[c] + 16'd1;
        error_carry[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      te_done <= 2'b00;
      te_has <= 2'b00;
      te_started <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        te_done[c] <= tt_valid && tt_tag && tt_chain == c[0];
        if (tt_valid && tt_tag && tt_chain == c[0]) begin
          te_has[c] <= te_started[c];
        end
        if (!chain_en[c]) begin
          te_started[c] <= 1'b0;
        end else if (tt_valid && tt_tag && tt_chain == c[0]) begin
          te_started[c] <= 1'b1;
        end
      end
    end
  end

endmodule
