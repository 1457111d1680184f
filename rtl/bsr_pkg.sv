// Shared widths, constants and register addresses of the receiver front end.
package bsr_pkg;

  // SAMPLE FORMATS
  localparam int SAMPLE_BITS = 12;
  localparam int ROT_BITS = 16;
  localparam int INTERP_BITS = 20;
  localparam int FFT_BITS = 18;

  // LOOP TIMING, IN SAMPLES OF ONE CHAIN
  localparam int AGC_DELAY = 8;
  localparam int FOLD_AT = 32;
  localparam int OFFSET_BITS = 13;

  // LOOP STATE WIDTHS
  localparam int GAIN_BITS = 16;
  localparam int PHASE_BITS = 24;
  localparam int FREQ_BITS = 24;
  localparam int MU_BITS = 16;
  localparam int MU_INDEX_BITS = 5;
  localparam int DELTA_BITS = 17;
  localparam logic [GAIN_BITS-1:0] GAIN_UNITY = 16'h1000;

  // CONTEXT WORD FIELDS
  localparam int CTX_BITS = 256;
  localparam int CTX_G_LSB = 0;
  localparam int CTX_P_LSB = 16;
  localparam int CTX_FQ_LSB = 40;
  localparam int CTX_FI_LSB = 64;
  localparam int CTX_MU_LSB = 88;
  localparam int CTX_TI_LSB = 104;

  // SCHEDULE ENTRY FIELDS
  localparam int SCHED_STATE_LSB = 0;
  localparam int SCHED_PRIOR_EN = 8;

  // REGISTER ADDRESSES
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
  localparam logic [31:0] ID_VALUE = 32'h4253_5203;

  // MEMORY WINDOWS
  localparam logic [15:0] WIN_SCHED = 16'h1000;
  localparam logic [15:0] WIN_CTX = 16'h2000;
  localparam logic [15:0] WIN_PROF = 16'h4000;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // RADIX-4 BOOTH MULTIPLY
  // Partial-product rows of a signed multiply and their carry-save reduction to
  // two rows, shared by the rotator and the interpolator. Rows are BOOTH_BITS
  // wide. A narrower product takes the low bits of each row: every step is
  // bitwise or a left shift, so the low bits depend only on the low bits of
  // the operands, as long as 2 * digits stays within the narrower width.
  localparam int BOOTH_BITS = 32;
  localparam int BOOTH_ROWS = 16;

  typedef logic [BOOTH_ROWS-1:0][BOOTH_BITS-1:0] booth_rows_t;

  function automatic booth_rows_t booth_rows(input logic [BOOTH_BITS-1:0] multiplier,
                                       input logic [BOOTH_BITS-1:0] multiplicand,
                                       input int digits);
    logic [BOOTH_BITS:0]   padded;
    logic [BOOTH_BITS-1:0] magnitude;
    logic [BOOTH_BITS-1:0] signs;
    logic                one;
    logic                two;
    logic                neg;
    padded = {multiplier, 1'b0};
    booth_rows = '0;
    signs = '0;
    for (int k = 0; k < BOOTH_BITS / 2 - 1; k++) begin
      if (k < digits) begin
        one = padded[2*k+1] ^ padded[2*k];
        two = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
        neg = padded[2*k+2] & ~(padded[2*k+1] & padded[2*k]);
        magnitude = one ? multiplicand : (two ? multiplicand << 1 : '0);
        booth_rows[k] = (neg ? ~magnitude : magnitude) << (2 * k);
        signs[2*k] = neg;
      end
    end

    // sign corrections in the row after the last digit
    for (int k = 0; k < BOOTH_ROWS; k++) begin
      if (k == digits) begin
        booth_rows[k] = signs;
      end
    end
  endfunction

  function automatic logic [1:0][BOOTH_BITS-1:0] booth_compress(input booth_rows_t rows, input int count);
    booth_rows_t next;
    int    remaining;
    int    groups;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      groups = remaining / 3;
      next = '0;
      for (int g = 0; g < BOOTH_ROWS / 3; g++) begin
        if (g < groups) begin
          next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
          next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        end
      end
      for (int g = 0; g <= BOOTH_ROWS / 3; g++) begin
        for (int j = 0; j < 2 && 3 * g + j < BOOTH_ROWS; j++) begin
          if (g == groups && 3 * g + j < remaining) begin
            next[2*g+j] = rows[3*g+j];
          end
        end
      end
      if (remaining > 2) begin
        rows = next;
        remaining = remaining - groups;
      end
    end
    booth_compress = {rows[1], rows[0]};
  endfunction

endpackage
