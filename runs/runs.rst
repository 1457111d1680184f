Run table
=========

One line per run that decided something, failed runs included. WNS and TNS are setup figures at
the slow corner (SS) in func_a unless the record says otherwise. Each run has a record beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um^2)
     - Record
   * - synth-taps
     - c0ec012
     - synthesis at 4, 6 and 8 taps
     - 
     - 
     - 
     - 
     - 
     - 5,296 cells + 8,964 macros (6 taps)
     - ``2026-12-22-synth-taps.rst``
   * - place-1
     - 16156a0
     - global placement and repair at SS
     - -69.7
     - -1.97
     - +12.6 (ideal clocks)
     - not routed
     - not routed
     - core 209.57 x 130.95
     - ``2026-12-22-place-1.rst``
   * - place-2
     - 48d1080
     - global placement and repair at SS, 8 taps, estimators pipelined
     - +0.4
     - 0
     - +12.5 (ideal clocks)
     - not routed
     - not routed
     - core 213.03 x 133.11
     - ``2026-12-22-place-1.rst``
   * - cts-trial
     - 51ee472, tuned tree after 7f60be2
     - clock-tree trial on the placed database
     - -42.6 (after the tree, no repair)
     - -2.62
     - -28.1 (no repair)
     - not routed
     - not routed
     - 
     - ``2026-12-22-cts-trial.rst``
   * - signoff-1
     - 88e8133
     - GDS and a whole sign-off run, all three modes
     - -29.1
     - -0.24
     - -33.9 (FF), shift -308.6
     - 0
     - 0 (router), DRC pass
     - die 217.35 x 137.43
     - ``2026-12-22-signoff-1.rst``
   * - signoff-2
     - 7b37f5b
     - GDS and a whole sign-off run, all three modes
     - -60.0
     - -1.46
     - +0.6 (FF), shift -66.4
     - 0
     - 0 (router), DRC pass
     - die 217.35 x 137.43
     - ``2026-12-22-signoff-1.rst``
   * - place-3
     - 88e8133, 1b29224
     - global placement and repair at SS, frozen RTL
     - -53.6
     - -0.22
     - +12.0 (ideal clocks)
     - not routed
     - not routed
     - core 213.03 x 133.11
     - ``2026-12-22-place-1.rst``
   * - closure-1
     - ac256b9
     - GDS and a whole sign-off run, all three modes, die 1.6:1, repair at global route
     - +14.4
     - 0
     - -30.0 (FF), shift -58.6
     - 0
     - 0 (router), DRC pass
     - die 218.592 x 136.620
     - ``2026-12-22-closure-1.rst``
   * - closure-2 (run A)
     - 381e45d
     - GDS and a whole sign-off run from an empty build folder, read for causes
     - +14.4
     - 0
     - -30.0 (FF), shift -58.6
     - 0
     - 0 (router), DRC pass
     - die 218.592 x 136.620
     - ``2026-12-22-closure-2.rst``
   * - release-1
     - 53d2c04
     - ``make signoff`` from a clean checkout: routed ECO, GDS and a whole sign-off run
     - -64.6
     - -1.30
     - -9.2 (FF), shift -59.8
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,064 um^2
     - ``2026-12-22-release-1.rst``
   * - clock-duty
     - 53d2c04 (release-1 database)
     - STA of the clock pulses with three edits of the clock path, made in the session only
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-23-clock-duty.rst``
   * - release-2
     - 6d876a3
     - ``make signoff`` from a clean checkout in one go (3 h 39 min): routed ECO, GDS, a whole
       sign-off run and every own check
     - -9.3
     - -0.02
     - -10.7 (FF), shift -25.6
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,393 um^2
     - ``2026-12-23-release-2.rst``
   * - closure-3
     - 0790b98 scripts on the 6d876a3 routed database
     - ECO redone with its extraction read back, GDS, ``signoff run --only`` timing
     - -13.0
     - -0.03
     - met (FF), shift -31.5
     - 0
     - 0 (ECO router)
     - 
     - ``2026-12-23-closure-3.rst``
   * - closure-4a
     - 773133e
     - ``make signoff`` from a clean checkout in one go (3 h 30 min)
     - -81.8
     - -1.69
     - -17.5 (FF), shift -17.5
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620
     - ``2026-12-23-closure-4.rst``
   * - closure-4b
     - ba1274d
     - ``make signoff`` from a clean checkout in one go (3 h 33 min), beside closure-4a
     - -5.95
     - -0.008
     - -3.4 (FF), shift -3.8
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,311 um^2
     - ``2026-12-23-closure-4.rst``
   * - closure-5
     - 1303fe1 scripts on the ba1274d routed database
     - ECO with wires over 100 um buffered, GDS, ``signoff run --only`` timing
     - -23.9
     - -0.08
     - -3.6 (FF), shift -3.6
     - 0
     - 0 (ECO router)
     - 
     - ``2026-12-23-closure-4.rst``
   * - closure-6
     - cc15cfe
     - ``make signoff`` from a clean checkout, stopped at global route
     - -90.6 (after the tree repair), -103.0 (global route before repair)
     - -0.60 (after the tree repair)
     - 
     - not routed
     - not routed
     - cells 42,618 at synthesis
     - ``2026-12-23-closure-6.rst``
   * - closure-6t
     - cc15cfe RTL, synthesis without ``opt_share``
     - flow to global route at 6 threads
     - +10.0 (global route, after repair)
     - 0
     - +20.4 (FF, global route)
     - 
     - not routed
     - cells 43,455 at synthesis
     - ``2026-12-23-closure-6.rst``
   * - closure-7
     - c3e7beb
     - ``make signoff`` from a clean checkout (restarted at the floorplan once)
     - -0.22
     - -0.0002
     - met, worst +2.67
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,382 um^2
     - ``2026-12-23-closure-6.rst``
   * - closure-7e
     - d83632c scripts on the closure-7 routed database
     - one-pass ECO at 7 threads, ``signoff run --only`` timing
     - -5.2
     - -0.005
     - -1.5 (FF), shift met
     - 0
     - 0 (ECO router)
     - 
     - ``2026-12-23-closure-6.rst``
   * - closure-7e2
     - 66f2e24's second pass on closure-7e's first pass
     - second ECO pass at 7 threads, ``signoff run --only`` timing
     - met
     - 0
     - -0.23 (FF), shift -0.23
     - 0
     - 0 (ECO router)
     - 
     - ``2026-12-23-closure-6.rst``
   * - closure-8
     - 66f2e24 (stages to the routed database from d83632c, same content)
     - ``make signoff``, its ECO rerun in the same folder
     - met, worst +13.5
     - 0
     - -0.23 (FF), shift -0.23
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,403 um^2
     - ``2026-12-23-closure-6.rst``
   * - closure-9
     - 782ad17 (stages to the routed database copied from closure-8's folder)
     - ``make signoff``, ECO onward rebuilt in a copy of closure-8's folder
     - met
     - 0
     - met
     - 0
     - 0 (router and ECO router), DRC pass
     - 
     - ``2026-12-23-closure-6.rst``
   * - closure-10
     - 7bc09a4
     - ``make signoff`` from an empty build folder, SIGNOFF PASS (28 passed)
     - met, worst +14.8
     - 0
     - met, worst +4.4 (FF), shift +4.4
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,405 um^2
     - ``2026-12-24-closure-10.rst``
   * - closure-11
     - 7bc09a4 with the branch-buffer and dummy-load moves (now ``CLOCK_BRANCH_MOVE = 1``)
     - ``make signoff`` from the clock tree onward in a copy of closure-10's folder
     - met, worst +9.5
     - 0
     - -0.034 (FF, 1 endpoint), shift -0.034
     - 0
     - 0 (router and ECO router), DRC pass
     - cells 7,392 um^2
     - ``2026-12-24-closure-10.rst``
   * - closure-12
     - 879ff6a
     - ``make signoff`` in a copy of closure-10's folder (the ECO onward rebuilt), SIGNOFF PASS (28 passed)
     - met, worst +16.2
     - 0
     - met, worst +4.2 (FF), shift +4.2
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,406 um^2
     - ``2026-12-24-closure-12.rst``
   * - closure-13
     - f2947e3 (879ff6a with ``CLOCK_BRANCH_MOVE = 1``)
     - ``make signoff`` from an empty build folder, SIGNOFF FAIL (slack)
     - -3.9 (1 endpoint)
     - -0.004
     - met, worst +6.5 (FF), shift +6.5
     - 0
     - 0 (router and ECO router), DRC pass
     - cells 7,393 um^2
     - ``2026-12-24-closure-12.rst``
   * - closure-14
     - 8356212
     - ``make signoff`` in a copy of closure-13's folder (the ECO onward rebuilt), SIGNOFF PASS (28 passed)
     - met, worst +19.7
     - 0
     - met, worst +7.1 (FF), shift +6.8
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,392 um^2
     - ``2026-12-24-closure-12.rst``
   * - release-3
     - 2f698f4
     - ``make signoff`` from an empty build folder (release 1.0), SIGNOFF PASS (28 passed); databases equal to closure-14's
     - met, worst +19.7
     - 0
     - met, worst +7.1 (FF), shift +6.8
     - 0
     - 0 (router and ECO router), DRC pass
     - die 218.592 x 136.620, cells 7,392 um^2
     - ``2026-12-24-release-3.rst``
   * - eco1
     - 1aae521 and the final stage of the ECO 1 record's commit
     - ECO 1 on release 1.0's database, ``make signoff-eco1``: SIGNOFF FAIL (27 passed; slack, goals)
     - -36.5 (3 endpoints); output -20.1
     - 0.072
     - met, worst +6.5 (shift FF)
     - 0
     - 0 (held-wire route, third round), DRC pass
     - cells 7,399 um^2 (252 added, 164 removed)
     - ``2026-12-24-eco1.rst``
   * - eco1-2
     - f10a6d1
     - ECO 1, attempt 2, one ``make signoff-eco1`` on release 1.0's database: SIGNOFF PASS (29 passed)
     - met, worst +19.7
     - 0
     - met, worst +6.8 (shift FF)
     - 0
     - 0 (held-wire route, first round), DRC pass
     - cells 7,403 um^2 (273 added, 164 removed)
     - ``2026-12-25-eco1-2.rst``
   * - spares-1
     - fd5895a
     - release 1.2 trial 1 on release 1.1's database (61 groups): SIGNOFF FAIL on slack, clocks, routing
     - met, worst +16.9
     - 0
     - -1.1 (shift FF, 3 endpoints)
     - 0
     - 0 (held-wire route, first round); 16 M2 spacing markers at sign-off
     - cells 7,531.5 um^2 (1,098 added)
     - ``2026-12-25-spares-1.rst``
   * - spares-2
     - 423ad72
     - release 1.2 trial 2 (59 groups): route rounds of release 1.1 diverged, stopped in round 3
     - 
     - 
     - 
     - 
     - 3 after round 1, 69 after round 2
     - 
     - ``2026-12-25-spares-1.rst``
   * - spares-3
     - 81785fd
     - release 1.2 trial 3 (59 groups): routed clean in two rounds; sign-off failed on slew, stopped
     - met
     - 0
     - met
     - 0
     - 0 (second round), DRC pass, routing pass
     - 
     - ``2026-12-25-spares-1.rst``
   * - spares-4
     - fcf11b4
     - release 1.2 trial 4 on release 1.1's database (58 groups): SIGNOFF PASS bsr_spares (29 passed)
     - met, worst +18.4
     - 0
     - met, worst +6.8 (shift FF)
     - 0
     - 0 (held-wire route, first round), DRC pass
     - cells 7,525 um^2 (1,044 added)
     - ``2026-12-25-spares-1.rst``
   * - release-4
     - 79cdeca
     - ``make signoff`` from an empty build folder (releases 1.0, 1.1 and 1.2): SIGNOFF PASS bsr (28), bsr_eco1 (29), bsr_spares (29); final databases equal to release-3's, eco1-2's and spares-4's
     - met, worst +18.4 (release 1.2)
     - 0
     - met, worst +6.8 (shift FF)
     - 0
     - 0 (held-wire route, first round), DRC pass
     - cells 7,525 um^2 (release 1.2)
     - ``2026-12-25-release-4.rst``
   * - eco2-1
     - ea8f776
     - release 1.3 trial 1 on release run 4's database (36 spares rewired): SIGNOFF PASS bsr_eco2 (29 passed), frozen with base_layers and goals met
     - met, worst +17.4
     - 0
     - met, worst +6.8 (shift FF)
     - 0
     - 0 (held-wire route, first round), DRC pass
     - cells 7,525 um^2 (0 added)
     - ``2026-12-25-eco2.rst``
   * - release-5
     - ea8f776
     - ``make signoff`` from an empty build folder (releases 1.0 to 1.3): SIGNOFF PASS bsr (28), bsr_eco1 (29), bsr_spares (29), bsr_eco2 (29); final databases equal to release-4's and eco2-1's
     - met, worst +17.4 (release 1.3)
     - 0
     - met, worst +6.8 (shift FF)
     - 0
     - 0 (held-wire route, first round), DRC pass
     - cells 7,525 um^2 (release 1.3)
     - ``2026-12-25-release-5.rst``
   * - clock-unit
     - cea10e8
     - RTL only: bench (12 runs), X check and the gate-level mux bench at zero delay, on release
       1.3's and the new clock unit
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-clock-unit.rst``
   * - rtl-repairs
     - f7e8259, c5f1c9d
     - RTL only: the new bench scenarios on release 1.3's RTL (each failed) and on the repairs
       (each passed); the review's two RTL findings on eec07d4 (failed) and after their fix
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-rtl-repairs.rst``
   * - rtl-repairs-2
     - c93e83d, 2e82943, merge 5908f10
     - RTL only: the chain-enable and AGC-delta scenarios on ab7a776's RTL (each failed) and on
       the repairs (each passed); bench 18 of 18 on the merge
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-rtl-repairs-2.rst``
   * - trial-A
     - 9724457 with both ECO patches, spare stage of da5fa24
     - release 1.3's RTL through the flow to GDS, then the spare stage: 58 groups, 544 nets
       routed in round 1 with 0 violations, frozen 8 of 8 and the spare goals met
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``2026-12-26-layout-trials.rst``
   * - trial-1
     - eec07d4
     - ``make signoff`` to the flow's sign-off: SIGNOFF FAIL bsr, 26 passed, failed crossings
       and clocks (both mended in bea576d and 7cf9369); stopped in the spare stage
     - +6.3
     - 0
     - +5.7 (FF)
     - 0
     - 0, DRC pass
     - cells 7,456 um^2
     - ``2026-12-26-layout-trials.rst``
   * - release-6
     - 7cf9369
     - ``make signoff`` from an empty build folder: SIGNOFF FAIL bsr, 27 passed, failed
       electrical (42 clock pins over 320 ps on the clk_core root net); own clock report missed
       skew and insertion; spare plan stopped (10 registers beyond 19 um)
     - +16.4
     - 0
     - +6.0 (shift FF)
     - 0
     - 0, DRC pass
     - cells 7,760 um^2
     - ``2026-12-26-release-6.rst``
   * - release-7
     - e4786c4
     - ``make signoff`` from an empty build folder: SIGNOFF FAIL bsr, 27 passed, failed clocks
       (port skew 60.1 ps at SS in func_a); own clock report missed skew (86.0 ps); spare plan
       passed (63 groups), stage ended by hand at its placement step
     - +24.4
     - 0
     - +6.9 (shift FF)
     - 0
     - 0, DRC pass
     - cells 7,440 um^2
     - ``2026-12-26-release-7.rst``
   * - mutants-a2f8229
     - a2f8229
     - ``signoff run --only lock,design,bench,mutants,coverage`` with its own output folder:
       27 of 30 and 19 of 20 mutants caught
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-release-8.rst``
   * - release-8
     - 91ec987
     - ``make signoff`` from an empty build folder: SIGNOFF FAIL bsr, 27 passed, failed clocks
       (port skew 56.8 ps at SS in func_a); own clock report met skew (77.4 ps) and insertion
       (329.8 ps); spare stage 57 groups, SIGNOFF FAIL bsr_spares, 28 passed, failed clocks
     - +21.3
     - 0
     - +5.1 (shift FF)
     - 0
     - 0, DRC pass
     - cells 7,464 um^2
     - ``2026-12-26-release-8.rst``
   * - release-9
     - 5908f10, eba7c3c
     - two starts of ``make signoff``, stopped at detailed and global route; clock-tree trials on
       release run 8's placement
     - -162.5 at placement (first start), +0.2 (second)
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-release-9.rst``
   * - release-10
     - d22fd64
     - ``make signoff`` from an empty build folder: SIGNOFF FAIL bsr, 27 passed, failed slack
       (setup -8.3 ps at SS in func_a, 2 endpoints); port skew 15.1 ps; own clock report met skew
       (61.5 ps) and insertion (316.5 ps); spare stage 63 groups, SIGNOFF FAIL bsr_spares, 27
       passed, failed crossings (entry missing from its configuration) and slack
     - -8.3
     - -0.011
     - +6.4 (FF)
     - 0
     - 0, DRC pass
     - cells 7,566 um^2
     - ``2026-12-26-release-10.rst``
   * - skew-stage
     - 63cc232
     - useful-skew stage on release run 10's routed database (``u_issue/e_fold`` one stage
       earlier, full re-route); sign-off stopped after the slack check failed: setup -4.8 ps,
       hold -5.2 ps in shift at FF
     - -4.8
     - -0.005
     - -5.2 (shift FF)
     - 0
     - 0, DRC pass
     - 
     - ``2026-12-27-skew-stage.rst``
   * - rtl-repairs-3
     - be1bca1, 8b6a6d6, fa79745
     - RTL only: the fast enable-change scenario failed on 6ff04fb's RTL and passed on the
       repairs; the scenario of an enable during the other chain's flush failed on be1bca1 and
       passed on fa79745; bench 18 of 18, mutants 27 of 30 and 18 of 20, coverage passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-rtl-repairs-3.rst``
   * - release-11
     - e1ec7e6
     - ``make signoff`` stopped at global route (ingress repair found wrong); ABC target and
       mapper trials on the rotator and loop units alone
     - -48.1 at global route before repair
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-release-11.rst``
   * - release-12
     - fa79745
     - ``make signoff`` from an empty build folder: SIGNOFF FAIL bsr, 27 passed, failed slack
       (setup -0.05 ps at SS in func_a, 1 endpoint, ``u_loop/fi_sum[11]``); spare stage stopped;
       a threshold swap of one cell on its ECO database read +8.0 ps (outside the flow)
     - -0.05
     - -0.00005
     - +7.0 (shift FF)
     - 0
     - 0, DRC pass
     - cells 7,527 um^2
     - ``2026-12-27-release-12.rst``
   * - release-13
     - e57c738
     - ``make signoff`` from an empty build folder: SIGNOFF PASS bsr, 28 passed; port skew
       14.9 ps; own clock report met skew (68.0 ps) and insertion (312.6 ps); spare stage 64 groups, SIGNOFF PASS bsr_spares: 29 passed
     - +30.1
     - 0
     - +8.0 (FF)
     - 0
     - 0, DRC pass
     - cells 7,486 um^2
     - ``2026-12-27-release-13.rst``
   * - bench-frequency
     - 24a2455
     - RTL only: two frequency-fold scenarios on a tone; both failed on the estimator fault at
       line 470 and passed on the RTL; bench 18 of 18, mutants 27 of 30 and 18 of 20, coverage
       passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-bench-frequency.rst``
   * - release-14
     - 24a2455
     - ``make signoff`` from an empty build folder (bench with the frequency scenarios): SIGNOFF
       PASS bsr, 28 passed, and SIGNOFF PASS bsr_spares, 29 passed; sign-off figures the same as
       release-13's; gatesim 24 of 24
     - +30.1
     - 0
     - +8.0 (FF)
     - 0
     - 0, DRC pass
     - cells 7,486 um^2
     - ``2026-12-27-release-14.rst``
