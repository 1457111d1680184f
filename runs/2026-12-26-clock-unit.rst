Clock unit: rst_n pulses and the switch time from clk_sel
=========================================================

Two faults of release 1.3's clock unit were shown by new bench scenarios, and one RTL change to
``rtl/bsr_clk.sv`` mends both. Every run here is an RTL run. No layout has been built from the
new RTL yet.

What failed
-----------

We dropped ``rst_n`` at 40 phases of a clk_a cycle in func_a and at 40 phases of a clk_cfg cycle
in func_b with clk_a stopped (resets run), and held every phase of both forwarded clocks to
0.47 ns. We also timed each switch of the clkswitch run from the ``clk_sel`` change instead of the
third clk_b edge after it. On the RTL of 517315f, with the new bench (``signoff run --only
design,bench``):

.. code-block:: text

   fail run/test=clkswitch,seed=3: BENCH FAIL, after: ERROR at 1341.454 ns: switch to clk_b took 7.24 old and 2.27 new source cycles from clk_sel
   fail run/test=resets: BENCH FAIL, after: ERROR at 21494.317 ns: clk_cfg_out high phase of 0.0000 ns, rst_n 0
   ERROR at 22271.290 ns: clk_core_out low phase of 0.0322 ns, rst_n 0
   CHECK clkswitch from clk_sel: to clk_a 3.50 clk_b and 3.57 clk_a cycles, to clk_b 8.31 clk_a and 2.53 clk_b cycles

Causes
------

- ``rst_n`` preset the clk_b gate enable and cleared the clk_a one asynchronously, so clk_b's
  gate opened without the break of a switch and the last clk_a pulse met the first clk_b pulse
  (low phases of 32 to 455 ps).
- The divider flop took SETN from the core reset synchronizer, which ``rst_n`` clears at once, so
  a clk_cfg high phase ended wherever ``rst_n`` fell (0 to 424 ps).
- ``clk_sel`` passed a two-flop synchronizer on clk_b and the request register before the clk_a
  enable synchronizer saw it, so clk_a ran for up to 8.31 of its cycles after ``clk_sel`` fell.

Fix
---

Commits bd97093 and cea10e8 (specification, Clocks and modes). ``clk_sel`` is synchronized on each
source clock. The clk_b controller passes the mux with ``a_grant`` and the clk_a controller gives
it back with ``a_done``, each through a two-flop synchronizer, and a handover once started always
completes. ``rst_n`` enters as a request for clk_b, held by the clk_b reset stages, and the
controllers are cleared seven clk_b edges after the fall, at least 5.8 ns after a running clk_a
has given up the mux. The divider is held from the first clk_core edge after the fall.

The first version let clk_sel_ack hold through a regrant. The gate-level mux bench, run at zero
delay on the elaborated RTL, found it: 13 of 30 reversals with "clk_sel_ack never followed". A
new grant now waits for clk_sel_ack to fall (cea10e8), and the same run then passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 RTL (517315f)
     - Release 1.4 RTL (cea10e8)
   * - narrowest clk_core_out / clk_cfg_out phase across rst_n
     - 0.0322 / 0.0000 ns
     - 0.4706 / 0.9412 ns
   * - switch to clk_a from clk_sel, old / new
     - 3.50 clk_b / 3.57 clk_a cycles
     - 2.46 clk_b / 3.00 clk_a cycles
   * - switch to clk_b from clk_sel, old / new
     - 8.31 clk_a / 2.53 clk_b cycles
     - 2.48 clk_a / 2.99 clk_b cycles
   * - narrowest clk_core pulse, clkswitch run
     - 0.4706 ns
     - 0.4706 ns
   * - lost samples
     - 0
     - 0
   * - resets run, simulated time and wall time
     - 21.5 us, 1.6 s
     - 27.9 us, 1.4 to 2.0 s

What was run and what was not
-----------------------------

- The bench, all 12 runs, on cea10e8: BENCH PASS in every run, the 12 together 40 s of wall
  time as before. The sweep also checks that ``clk_cfg_out`` is low from the second clk_core edge
  and ``clk_core_out`` on clk_b by the eighth clk_b edge after the fall, and the same with clk_a
  stopped while selected. A copy of the RTL whose mux clear never acts fails that last case.
- Coverage and mutants (``signoff run --only coverage,mutants``) on cea10e8 with the bench of
  6e60cfd: both pass; the two clock-unit mutants drawn were caught.
- ``make xcheck``: XCHECK PASS, 16 control outputs known from 300 ns.
- ``scripts/mux_switch.py`` on that bench output: passed.
- The gate-level mux bench (``tests/gatesim_mux``) at zero delay, on the RTL elaborated by yosys
  as the X check does it, with a hand-written probe header in place of the one that
  ``scripts/mux_gate.py`` writes from a netlist: on cea10e8 51 switches each way, 2.48 and
  3.00 cycles, 30 reversals as specified, 0 errors, and ``mux_gate.py --check`` passes the log.
  On 517315f the same run fails on every switch to clk_b ("switch 0 to clk_b took 6.83 old and
  2.10 new source cycles", worst 8.20 old cycles, ``mux_gate.py --check``: 2 failed).
- Not run: the gate-level bench with SDF (``make mux-gate``), which needs the routed netlist of
  the new layout; crossings, timing, equivalence, mutants and coverage, which need the netlists
  or take the full sign-off run.
