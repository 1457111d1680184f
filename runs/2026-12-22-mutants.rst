Mutants and coverage
====================

``signoff run signoff/bsr.toml --only mutants,coverage`` on commit 48d1080 (and the same draw in
the whole runs of 88e8133 and 7b37f5b): mutants 27 of 30 over all modules (90%) and 19 of 20 in
control logic (95%, one proved equivalent); coverage 98.8% of lines (1,477 of 1,495) and 97.4% of
branches (648 of 665). The only uncovered line in ``bsr_est`` is the power saturation branch.

Survivors
---------

Each survivor was traced in the mutated netlist. None of them changes an output, so no test can
catch it, and the design was left as it is.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``rtl/bsr_rotator.sv:226``, value after ``sym_swapped[k] <= e_swap`` inverted
     - The inversion also acts on the hold path, so the register flips on every untagged sample of
       the chain. It is read only on the fold sample, 32 samples after the tag, an even count, so it
       reads the right bank every time.
   * - ``rtl/bsr_ingress.sv:289``, ``read_a`` inverted
     - It drives only macro A's read enable; the data select uses ``read_half_q``. Macro A is read
       in every cycle but the A-read cycle, with the same address, since the read pointer moves only
       on a B read and reads are at least 4 cycles apart.
   * - ``rtl/bsr_rotator.sv:204``, ``agc_started[1]`` inverted
     - The register then toggles every cycle. Chain 1's samples always fall on odd slots after reset,
       where it reads 0 before the eighth sample and 1 after it, which is the correct value.
   * - ``rtl/bsr_est.sv:249``, ``window_part`` stuck at 1 in the window read
     - It adds CP-buffer reads at offsets that are multiples of 16 outside the window. The window
       starts at u = N, a multiple of 16, so every word used is read again inside the window. The
       extra reads never write.

On the RTL of commit 773133e (the rotator's accumulators), ``signoff run signoff/bsr.toml --only
lock,design,bench,mutants,coverage`` passed again with the same four survivors. The two rotator
lines moved: the ``sym_swapped`` mutant is now at line 238 and the ``agc_started[1]`` mutant at
line 216, since the change added twelve lines above them. The bench figures of that run: 925.21
samples per kcycle, 0 lost samples, narrowest clk_core pulse 0.4706 ns, switches 1.96 old and
3.57 new cycles at most.
