Release run 6: release 1.4 candidate, not signed off
====================================================

One ``make signoff`` of commit 7cf9369 in a fresh clone of main whose ``build/`` was a link to an
empty folder under ``/var/cache``, started at 08:52 UTC on 2026-12-26 at the flow's pinned 8
threads. The call builds the flow's layout of the repaired RTL, signs it off with
``signoff/bsr.toml`` and the own checks beside it, and then runs the spare stage and its sign-off
(``make signoff-spares``). Nothing else was started in its folder. A local CI run shared the
machine for part of the flow, which changes run times and not results.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 7cf9369
   * - flow to final database and GDS
     - 08:52 to about 11:02 UTC; detailed route 0 violations, both ECO passes ending with 0
       violations
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF FAIL bsr: 27 passed; failed: electrical**; not applicable: frozen, antenna,
       rebuilt, levels, faults, record (verdict at 11:21)
   * - own checks of the flow's layout
     - mux-gate-SS and mux-gate-FF failed on the known low pulse only; views, views-check,
       views-check-broken, slvt, density, mux-gate-broken, xcheck and shift-sim passed;
       clock-report missed skew and insertion (below)
   * - spare stage
     - stopped in its plan: ``plan: 10 registers beyond 19.0 um of any group, worst 21.1 um at
       [162.3, 32.0]``; the release database with spare cells was not built, and its sign-off
       did not run

``make signoff`` ended with ``failed: mux-gate-FF mux-gate-SS signoff run clock-report
signoff-spares`` and ``make: *** [Makefile:283: signoff] Error 1``.

The failure:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
        fail slew/func_a/SS: 42 pins over; worst u_est/_9386_/CLK 0.4387 ns (at most 0.32), u_est/_9371_/CLK 0.4387 ns (at most 0.32)
        fail slew/func_a/FF: 34 pins over; worst u_est/_9386_/CLK 0.4458 ns (at most 0.32), u_est/_9371_/CLK 0.4458 ns (at most 0.32)

``u_est/_9386_`` is an ICGx3 whose CLK pin is on ``clknet_0_clk_core``, the net of the clk_core
root buffer. That net carries 71 ICGx3 clock gates and 8 BUFx12 in this layout, and 8 BUFx12 and
no clock gate in layout trial 1. ``reports/4_cts_tree.txt`` lists delay buffers that the tree
builder inserted and the flow removed (``delay_buffer_removed delaybuf_25_clk_core 276.8 35``
and seven more), then the clock-gate balancing raising most of ``u_est``'s gates round after
round (``clock_gate u_est/_9386_ raised 56.9 53.3``), which trial 1's tree did for a few gates
only (36 raises and no delay buffer removed, against 231 and 8 here). Both syntheses have 95
clock gates. The clock tree stage run again by hand on this run's placement, once with this
commit's ``flow/cts.tcl`` and once with eec07d4's (without the clk_a controller buffer), gave the
same 231 raises and 8 removed delay buffers both times, so the buffer is not the cause. The
placement of this netlist, which differs from trial 1's by the review's two RTL fixes, makes the
balancing loop raise gates round after round, and the loop has no bound on the net it raises a
gate onto. What made those registers late has not been traced further. The same stage with the
loop forbidden to raise a gate onto a ``clknet_0_*`` net, tried by hand on this placement and not
committed, raised 41 gates and left the root net with its 2 BUFx12 loads only; its skew and
insertion were not measured, since the gates that stay lower keep their late registers.

The own clock report on the same tree:

.. code-block:: text

   clk_core insertion min 175.4 mean 282.8 max 373.1 ps, limit 350, missed
   clk_core skew 197.7 ps, limit 80, missed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 6 (7cf9369)
     - Layout trial 1 (eec07d4)
   * - sign-off
     - FAIL, 27 passed, failed electrical
     - FAIL, 26 passed, failed crossings and clocks
   * - setup, SS, func_a / func_b / shift
     - +16.4 / +271.3 / +271.3 ps
     - +6.3 / +261.2 / +261.2 ps
   * - hold, FF, functional / shift
     - +7.0 / +6.0 ps
     - +5.7 ps
   * - clock pin slew, TT (clocks check)
     - 58.0 ps
     - 45.1 ps
   * - clk_core skew and insertion at SS (own clock report)
     - 197.7 ps, 373.1 ps
     - 70.8 ps, 349.3 ps
   * - crossings, clocks
     - 13 of 13, 33 of 33
     - 8 of 12, 30 of 33
   * - mutants, coverage
     - 26 of 30 and 19 of 20; lines 98.77%, branches 97.56%
     - 27 of 30 and 19 of 20; lines 98.76%, branches 97.52%
   * - gate-level mux, SS / FF, from ``clk_sel``
     - old 2.63 / 2.50, new 3.17 / 3.07 cycles; low pulse 0.4442 / 0.4569 ns
     - old 2.67 / 2.58, new 3.14 / 3.09 cycles; low pulse 0.4428 / 0.457 ns
   * - cell area, wire length, placed cells
     - 7,759.5 um^2, 416,014 um, 59,742
     - 7,455.9 um^2, 406,157 um, 55,754
   * - power, IR (estimates)
     - 68.42 mW; VDD 1.86%, VSS 2.04%
     - 68.14 mW; VDD 1.86%, VSS 2.04%

The mutant survivors are the four traced in run record Mutants and coverage and one in the new
drain counter of the context engine (``off_count`` bit 3 stuck at 1, which shortens chain 0's
wait from 16 to 8 cycles and which neither disable-during-fold sweep tells apart on chain 0).

Not run: the spare stage past its plan, the sign-off of the release database, the release bars,
and a second run of the flow with a mended tree.
