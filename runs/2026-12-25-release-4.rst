Release run 4: releases 1.0, 1.1 and 1.2 from an empty build folder
===================================================================

Release 1.2 is declared on this run. It is one ``make signoff`` of commit 79cdeca in a fresh
clone of main whose ``build/`` was a link to an empty folder under ``/var/cache``. The call
rebuilt release 1.0 (``signoff/bsr.toml``), then release 1.1 (``make signoff-eco1``,
``signoff/bsr_eco1.toml``), then release 1.2 (``make signoff-spares``,
``signoff/bsr_spares.toml``). The flow ran at its pinned 8 threads, and nothing else was started
in its folder. 79cdeca builds the flow of commit fcf11b4 (spare-cell trial 4): the commits
between them change only documents, ``runs/signoff.csv`` and comments in ``signoff/pending``.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 79cdeca
   * - start, end (UTC, 2026-12-25)
     - 08:19:30, 11:58:18 (3 h 38 min)
   * - release 1.0: synthesis to final DEF, then its sign-off
     - 08:19 to 10:12, sign-off report written 10:28
   * - release 1.1: ECO 1 to final DEF, then its sign-off
     - to 10:43, sign-off report written 11:11
   * - release 1.2: spare plan (11:19) to final DEF, then its sign-off
     - to 11:33, sign-off report written 11:52
   * - peak memory of one process
     - 11.29 GB, the largest resident set of any process, sampled every 20 s (the run was not
       under ``/usr/bin/time`` this time)
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF PASS bsr: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/bsr_eco1.toml --record``
     - **SIGNOFF PASS bsr_eco1: 29 passed**; not applicable: antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/bsr_spares.toml --record``
     - **SIGNOFF PASS bsr_spares: 29 passed**; not applicable: antenna, rebuilt, levels, faults,
       record; frozen 8 of 8 and goals 8 of 8 passed
   * - ``runs/signoff.csv`` after the three ``--record`` runs
     - unchanged (the clone's ``git status`` was clean)
   * - exit status of ``make signoff``
     - non-zero (``make: *** [Makefile:284: signoff] Error 1``), from the own rows mux-gate-SS
       and mux-gate-FF in each of the three releases, as the README states

Own checks, as ``make signoff`` ran them beside each sign-off:

.. list-table::
   :header-rows: 1

   * - Release
     - Passed
     - Failed
   * - 1.0
     - views, views-check, views-check-broken, slvt and density, mux-gate-broken, shift-sim,
       xcheck, clock-report, shift-sim-broken, power-modes, the mux switching report, ir-report
     - mux-gate-SS (low pulse 0.4426 / 0.4216 / 0.3923 ns at the mux output, a leaf and
       ``clk_core_out``), mux-gate-FF
   * - 1.1
     - eco1-xcheck, views, views-check, slvt and density, shift-sim, clock-report, power-modes
     - mux-gate-SS, mux-gate-FF (the same figures)
   * - 1.2
     - ovf-sat, spare-check, spare-check-broken (``FAIL 1613 of 6759 registers lie more than 20
       um from a complete spare group`` on the copy without the west third's 22 groups, as
       required), views, views-check, slvt and density, shift-sim, clock-report, power-modes,
       the mux switching report, ir-report
     - mux-gate-SS, mux-gate-FF (the same figures)

The spare stage printed::

    spares keep: 1132 pins above 200 ps at SS, 144 nets held
    plan: 58 groups, 1044 cells, 1.89% of 55195 placed cells; worst register 18.98 um from a
          whole group; group width 5.05 um mean, 9.45 um widest
    plan: clock unit box [99.306, 2.16, 119.016, 4.59] um, its group 1.62 um from it
    round 1: hold route: 0 violations
    compare: 56208 held nets, 0 differences; 541 routed nets, 0 not connected, 0 too close to a
             held non-default wire

and the spare check on the final database::

    spare groups: 58, 58 complete
    spares: 928, ties: 116
    registers: 6759
    worst register distance: 18.98 um, u_interp/sum_rows_im\[479\]$_DFF_P_ to spare_g018

Comparison with the earlier runs
--------------------------------

At the pinned thread count each release came out as before (md5 of the files in this run's
build folder against the earlier folders):

- Release 1.0: ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
  ``6_final.odb`` and ``6_final.def`` equal release run 3's. ``6_final.gds`` differs only in the
  time stamps of its library and structure headers (every other GDS record equal).
- Release 1.1: ``6_final.odb`` and ``6_final.def`` equal ECO run 2's.
- Release 1.2: ``6_final.odb``, ``6_final.def`` and ``6_final.v`` equal spare-cell trial 4's;
  ``6_final.spef`` differs only in its ``*DATE`` line and ``6_final.gds`` only in its time
  stamps. The layout picture drawn from this run's database (``make spares-picture``) equals
  the committed ``doc/layout.png`` byte for byte.
- Every figure of the three sign-off reports equals the earlier run's, but for the run-time
  figure ``rtl_simulation_s``.

Release 1.2 against release 1.1
-------------------------------

Power and IR rest on the typical-only SRAM views and the assumed macro power, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, func_a / func_b / shift
     - +19.7 / +605.2 / +669.2 ps
     - +19.7 / +595.5 / +669.0 ps
     - +18.4 / +595.8 / +669.0 ps
   * - hold at FF, functional / shift
     - +7.1 / +6.8 ps
     - +7.1 / +6.8 ps
     - +7.0 / +6.8 ps
   * - worst slew at SS (limit 320 ps)
     - under 320 ps
     - 299.6 ps
     - 309.6 ps (``u_ctx/_6635_/A1``)
   * - clock pin slew, TT
     - 46.8 ps
     - 46.6 ps
     - 46.6 ps
   * - clk_core insertion and skew at SS, func_a (own clock report, this run)
     - 322.2 ps, 45.8 ps
     - 322.1 ps, 45.7 ps
     - 322.1 ps, 45.6 ps
   * - cell area, wire length
     - 7,392.1 um^2, 399,413 um
     - 7,403.5 um^2, 402,202 um
     - 7,525.2 um^2, 402,913 um
   * - cells added / removed / resized / moved
     - 
     - 273 / 164 / 0 / 0
     - 1,044 / 0 / 0 / 0 (goals: at most 1,044 / 0 / 0 / 0)
   * - nets re-routed
     - 
     - 555 (goal: at most 700)
     - 530 (goal: at most 691)
   * - power, func_a workload in sign-off (estimate)
     - 68.12 mW
     - 68.14 mW
     - 68.14 mW
   * - IR drop VDD / VSS (estimate)
     - 1.86 / 2.05%
     - 1.86 / 2.05%
     - 1.86 / 2.05%

Release bars
------------

``signoff run --release`` ran on this run's build for all three configurations, side by side
and each with its own output folder, from 12:00 UTC:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Threads
     - End (UTC)
     - Result
   * - ``signoff/bsr.toml``
     - 4
     - 12:31
     - **SIGNOFF PASS bsr: 29 passed**; record 25 of 25; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff/bsr_eco1.toml``
     - 4
     - 12:35
     - **SIGNOFF PASS bsr_eco1: 30 passed**; record 25 of 25; not applicable: antenna, rebuilt,
       levels, faults
   * - ``signoff/bsr_spares.toml``
     - 6
     - 12:25
     - **SIGNOFF PASS bsr_spares: 30 passed**; frozen 8 of 8, goals 8 of 8, record 25 of 25; not
       applicable: antenna, rebuilt, levels, faults

Not run
-------

- The design-level checks that ``make signoff`` does not run (CI's ``--early`` and the floorplan
  check) were not repeated here; they run in CI on every landing.
- eco1-timing was not run on release 1.2's database; sign-off's slack covers every path.
- ``make ovf-sat-broken`` is not part of ``make signoff``. It was run by hand on this run's
  build afterwards (13 s) and failed on its wrapping copy as required: ``saturation: OVF0 48,
  expected 65535``, ``OVF SAT FAIL 860 mismatches``.
