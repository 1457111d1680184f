Release run 3: release 1.0 from an empty build folder
=====================================================

Release 1.0 is declared on this run. It is one ``make signoff`` of commit 2f698f4, the flow of
closure run 14, in a fresh clone of main whose ``build/`` was a link to an empty folder under
``/var/cache``. The run used the flow's pinned 8 threads, under ``/usr/bin/time -v``, and nothing
else was started in its folder.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 2f698f4
   * - start, end (UTC, 2026-12-24)
     - 17:29:35, 19:55:18
   * - wall time
     - 2 h 25 min 43 s
   * - peak memory of one process
     - 11.57 GB (maximum resident set, 11,565,312 kB)
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF PASS bsr: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults
       and record (23 figures written, not compared)
   * - ``runs/signoff.csv`` after ``--record``
     - unchanged against closure run 14's
   * - exit status of ``make signoff``
     - 2, from the two own rows below

Own checks, as ``make signoff`` ran them beside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux-gate-SS
     - failed: low pulse 0.4426 / 0.4216 / 0.3923 ns at the mux output, a leaf and
       ``clk_core_out`` against 0.47 ns; no switch narrows a pulse; switches 2.17 and 3.64 cycles
   * - mux-gate-FF
     - failed: 0.4571 / 0.4492 / 0.4384 ns; switches 2.08 and 3.60 cycles
   * - mux-gate-broken, xcheck, shift-sim, shift-sim-broken
     - passed
   * - views, views-check, views-check-broken
     - passed
   * - slvt, density
     - passed: SLVT 3.28% (1,804 cells)
   * - clock-report
     - passed: clk_core insertion 322.2 ps and skew 45.8 ps at SS in func_a; clk_cfg insertion
       335.6 ps
   * - power-modes
     - passed: 68.99 / 33.85 mW in func_a / func_b at TT (estimate)
   * - mux_switch.py, ir-report
     - passed: IR drop 1.86% (VDD) and 2.05% (VSS) (estimate)

The two failures are the pending rows of the gate-level clk_core pulse, with the same figures as
closure run 14.

Comparison with closure run 14
------------------------------

Closure run 14 (commit 8356212) made the ECO onward in a copy of closure run 13's build folder.
2f698f4 differs from 8356212 only in README, runs/, doc/, signoff/pending and the picture, so the
two runs build the same flow. At the pinned thread count they gave the same result:

- ``1_synth.v``, ``3_place.v``, ``6_final.v`` and ``6_final.def``, and the databases
  ``2_floorplan``, ``3_place``, ``4_cts``, ``5_grt``, ``5_route``, ``5_eco`` and ``6_final``, are
  byte for byte equal (md5).
- ``6_final.spef`` differs only in its ``*DATE`` line.
- The ECO sessions made the same cells: 562, 282 and 347 new cells in the first pass, 61, 39 and
  19, then 10 and 3, in the second, and both re-routes ended with 0 violations.
- Every figure of the sign-off report equals ``runs/signoff.csv``, and every figure of the
  README's target table equals closure run 14's: setup +19.7 / +605.2 / +669.2 ps at SS in
  func_a / func_b / shift, hold +7.1 ps at FF in func_a and func_b and +6.8 ps in shift, clock
  pin slew 46.8 ps, cell area 7,392.1 um^2, wire 399,413 um.

No stage differs, so there is no reproducibility defect to report.

Release bar
-----------

``signoff run signoff/bsr.toml --release -j 6`` on this run's build, with its own output folder,
ran from 19:56 to 20:18 UTC. It ended **SIGNOFF PASS bsr: 29 passed**; not applicable:
frozen, antenna, rebuilt, levels and faults. The record check compared this run's figures with
``runs/signoff.csv``: 25 of 25 items passed.

Not run
-------

The design-level checks that ``make signoff`` does not run (CI's ``--early`` and the floorplan
check) were not repeated here; they run in CI on every landing.
