Release run 5: releases 1.0 to 1.3 from an empty build folder
=============================================================

Release 1.3 is declared on this run. It is one ``make signoff`` of commit ea8f776 in a fresh
clone of main whose ``build/`` was a link to an empty folder under ``/var/cache``. The call
rebuilt release 1.0 (``signoff/bsr.toml``), then release 1.1 (``make signoff-eco1``), then
release 1.2 (``make signoff-spares``), then release 1.3 (``make signoff-eco2``,
``signoff/bsr_eco2.toml``). The flow ran at its pinned 8 threads, and nothing else was started
in its folder. Other jobs ran on the machine beside it (the ECO 2 trial's sign-off and a local
CI run), which changes run times and not results.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - ea8f776
   * - start, end (UTC, 2026-12-25)
     - 14:12:30, 18:01:50 (3 h 49 min)
   * - release 1.0: synthesis to final database, then its sign-off
     - to 16:09, sign-off report written 16:22
   * - release 1.1: ECO 1 to final database, then its sign-off
     - to 16:34, sign-off report written 16:57
   * - release 1.2: spare plan (17:03) to final database, then its sign-off
     - to 17:15, sign-off report written 17:28
   * - release 1.3: patch (17:32) to final database, then its sign-off
     - to 17:36, sign-off report written 17:58
   * - memory
     - 22.7 GB at most for all processes of the machine together, sampled every 20 s; the
       largest single process was not sampled this time
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF PASS bsr: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/bsr_eco1.toml --record``
     - **SIGNOFF PASS bsr_eco1: 29 passed**; not applicable: antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/bsr_spares.toml --record``
     - **SIGNOFF PASS bsr_spares: 29 passed**; frozen and goals passed
   * - ``signoff run signoff/bsr_eco2.toml --record``
     - **SIGNOFF PASS bsr_eco2: 29 passed**; not applicable: antenna, rebuilt, levels, faults,
       record; frozen 9 of 9 (base_layers kept) and goals 8 of 8 passed
   * - ``runs/signoff.csv`` after the four ``--record`` runs
     - the ``bsr_eco2`` rows were added, since ea8f776 predates them; they equal the rows that
       trial 1 recorded and main holds, and every other row was unchanged
   * - exit status of ``make signoff``
     - non-zero (``make: *** [Makefile:288: signoff] Error 1``), from the own rows mux-gate-SS
       and mux-gate-FF in each of the four releases, as the README states

Own checks of release 1.3, as ``make signoff-eco2`` ran them beside its sign-off: eco2-xcheck,
ovf-sat, ovf-status, ovf-status-broken (which failed on its copy as required), shift-sim on the
new netlist, spare-check-eco2, spare-check-eco2-broken and spare-check-eco2-tie-broken (which
failed on their copies as required), views, views-check, slvt, density, clock-report,
power-modes, the mux switching report and ir-report passed. mux-gate-SS and mux-gate-FF with
``MUX_GATE_ID=0x42535202`` failed only on the known low pulse (0.4426 / 0.4216 / 0.3923 ns at
SS at the mux output, a leaf and ``clk_core_out``) with ``bench_errors 0``. The own checks of
releases 1.0 to 1.2 gave the results of release run 4.

The ECO stage printed::

    eco patch: 36 spares and 3 registers rewired, 36 nets created, 85 nets changed
    blockers: 453 pin shapes of new cells, 12 held nets over them routed again, 97 nets to route
    round 1: hold route: 0 violations
    compare: 56688 held nets, 0 differences; 97 routed nets, 0 not connected, 0 too close to a held non-default wire
    eco final: dont_touch cleared on the 36 used spares only
    eco final: the final database gives the routed DEF back

and every one of the six timing sessions ``0 endpoints below 0 through the routed nets, 0 made
worse by the ECO``.

Comparison with the earlier runs
--------------------------------

At the pinned thread count each release came out as before:

- Release 1.0: ``6_final.odb`` and ``6_final.def`` equal release run 4's (and so release run 3's).
- Release 1.1: ``6_final.odb`` and ``6_final.def`` equal release run 4's.
- Release 1.2: ``6_final.odb`` and ``6_final.def`` equal release run 4's.
- Release 1.3: ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``1_synth.v``, ``nets.txt`` and
  ``route_nets.txt`` equal ECO 2 trial 1's; ``6_final.spef`` differs only in its ``*DATE``
  line, and ``6_final.gds`` has the same content (KLayout's layout comparison). The layout
  picture drawn from this run's database equals the committed ``doc/layout.png`` byte for byte.
- Every figure of release 1.3's sign-off report equals trial 1's, but for the run-time figure
  ``rtl_simulation_s``.
- ``make eco2-layers`` (``scripts/eco_layers.py`` of commit cebb575, run by hand on this run's
  build afterwards): ``changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7``, as for trial 1.
- ``flow/eco2_path.tcl`` and ``scripts/eco_net_lengths.py`` (``make eco2-path``, written after
  this run and run by hand on its build): ``eco path SS: counter to STATUS[6] slack 368.3 ps``,
  the path of ``u_ingress0/ovf_count[8]`` arriving at 1719.0 ps from a clock pin at 1225.0 ps,
  and ``net lengths: 36 nets, 383.8 um in all``, ``eco2_drop`` 70.0 um, as in trial 1's scratch
  session.

Release 1.3 against release 1.2
-------------------------------

Power and IR rest on the typical-only SRAM views and the assumed macro power, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, func_a / func_b / shift
     - +18.4 / +595.8 / +669.0 ps
     - +17.4 / +596.1 / +669.0 ps
   * - hold at FF, functional / shift
     - +7.0 / +6.8 ps
     - +7.0 / +6.8 ps
   * - worst slew at SS (limit 320 ps)
     - 309.6 ps
     - 309.7 ps (``u_ctx/_6635_/A1``)
   * - clock pin slew, TT
     - 46.6 ps
     - 46.6 ps
   * - cell area, wire length
     - 7,525.2 um^2, 402,913 um
     - 7,525.2 um^2, 403,754 um
   * - cells added / removed / resized / moved
     - 1,044 / 0 / 0 / 0
     - 0 / 0 / 0 / 0 (goals: at most 0 each)
   * - nets re-routed
     - 530 (goal: at most 691)
     - 96 (goal: at most 247)
   * - spares used
     - none
     - 36 in 4 groups
   * - power, func_a workload in sign-off (estimate)
     - 68.14 mW
     - 68.14 mW
   * - IR drop VDD / VSS (estimate)
     - 1.86 / 2.05%
     - 1.86 / 2.05%

Release bar
-----------

``signoff run signoff/bsr_eco2.toml --release -j 8`` on this run's build, in its own output
folder, 18:05 to 18:32 UTC: **SIGNOFF PASS bsr_eco2: 30 passed**; frozen 9 of 9, goals 8 of 8,
record 25 of 25; not applicable: antenna, rebuilt, levels, faults.

Not run
-------

- The release bars of releases 1.0 to 1.2 were not repeated on this build. Their final
  databases equal release run 4's, on which the bars passed.
- ``make ovf-sat-broken`` is not part of ``make signoff``; it ran in release run 4.
- CI's ``--early`` and floorplan checks are not part of ``make signoff``; they ran in the local
  CI run of commit 50217f0 (passed).
