`timescale 1ns/1ps

module shift_tb;

  `include "shift_params.svh"

  localparam int FLUSH = MAX_LENGTH + 8;
  localparam int PATTERN = MAX_LENGTH + 64;
  localparam int CYCLES = FLUSH + PATTERN + MAX_LENGTH + 8;

  logic clk_a;
  logic clk_b;
  logic clk_fe;
  logic scan_clk;
  logic clk_sel;
  logic rst_n;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_fe_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  bsr dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_fe       (clk_fe),
    .scan_clk     (scan_clk),
    .clk_sel      (clk_sel),
    .rst_n        (rst_n),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_fe_n     (rst_fe_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // PATTERN
  // Zeros flush the chains, then a different 16-bit LFSR sequence per chain,
  // then zeros again until the last bit has come out.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int n = 0; n < CYCLES; n++) begin
        if (n >= FLUSH && n < FLUSH + PATTERN) begin
          stimulus[chain][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stimulus[chain][n] = 1'b0;
        end
      end
    end
  end

  task automatic pulse_all(input int count);
    repeat (count) begin
      #2;
      clk_a = 1'b1;
      clk_b = 1'b1;
      clk_fe = 1'b1;
      scan_clk = 1'b1;
      #2;
      clk_a = 1'b0;
      clk_b = 1'b0;
      clk_fe = 1'b0;
      scan_clk = 1'b0;
    end
  endtask

  // Finds the delay and inversion at which the chain's output matches its
  // input over the whole pattern, so a wrong length is reported as measured.
  task automatic measure(input int chain, output int delay, output logic inverted, output int unknowns);
    bit found;
    unknowns = 0;
    for (int n = FLUSH; n < CYCLES; n++) begin
      if (observed[chain][n] !== 1'b0 && observed[chain][n] !== 1'b1) begin
        unknowns++;
      end
    end
    found = 1'b0;
    delay = -1;
    inverted = 1'bx;
    for (int shift = 1; shift < CYCLES - PATTERN - FLUSH && !found; shift++) begin
      for (int sense = 0; sense < 2 && !found; sense++) begin
        bit match;
        match = 1'b1;
        for (int n = FLUSH; n < FLUSH + PATTERN && match; n++) begin
          if (observed[chain][n + shift - 1] !== (stimulus[chain][n] ^ sense[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = 1'b1;
          delay = shift;
          inverted = sense[0];
        end
      end
    end
  endtask

  initial begin
    int failures;
    failures = 0;

    // RESET
    // Every clock runs while rst_n is low and for a while after, so the
    // clock unit settles with both source gates off under test_mode.
    clk_a = 1'b0;
    clk_b = 1'b0;
    clk_fe = 1'b0;
    scan_clk = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fe_n = 1'b0;
    pulse_all(8);
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_fe_n = 1'b1;
    pulse_all(8);

    // SHIFT
    // Inputs change 1 ns before the rising edge and outputs are read 1 ns
    // after the falling edge, so lockup latches have passed their data.
    for (int n = 0; n < CYCLES; n++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][n];
      end
      #1;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int unknowns;
      logic inverted;
      measure(chain, delay, inverted, unknowns);
      if (delay == expected_length(chain) && inverted === expected_inverting(chain) && unknowns == 0) begin
        $display("chain %0d length %0d inverting %0d pass", chain, delay, inverted);
      end else begin
        $display("chain %0d length %0d inverting %0d unknown_bits %0d expected length %0d inverting %0d FAIL",
                 chain, delay, inverted, unknowns, expected_length(chain), expected_inverting(chain));
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
