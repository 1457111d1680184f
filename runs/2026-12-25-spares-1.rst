Spare cells, trials 1 to 4: release 1.2 on release 1.1's database
=================================================================

Release 1.2 adds groups of spare cells to release 1.1's final database (specification, Spare
cells). Each trial ran ``make spares`` and then ``signoff run signoff/bsr_spares.toml`` in a
build folder that held a copy of ECO run 2's ``build/bsr`` and ``build/eco1`` (release 1.1,
commit f10a6d1, whose routed DEF the later release runs rebuild byte for byte). Neither is the
release run: that is one ``make signoff`` of the declared commit from an empty build folder.

Trial 1 (commit fd5895a, route at 4 threads)
--------------------------------------------

The plan gave 61 groups, 1,098 cells (1.99% of 55,195), worst register 18.98 um from a whole
group. 505 held nets lay over new pins or obstructions and were routed again with the 122 tie
nets. The first attempt stopped at the splice (``error: net spare_g004_lo1 has no wiring``): each
spare had joined its nearer tie, and in one group no spare was nearer the second tie, so that tie
drove a net of one pin. The plan now splits each group's spares in half between its ties.

The route of the 627 nets then ended clean in one round (``round 1: hold route: 0 violations``),
and ``def_hold.py compare`` read ``56128 held nets, 0 differences; 627 routed nets, 0 not
connected``. Sign-off ended **SIGNOFF FAIL: 26 passed; failed: routing, slack, clocks, record**.
frozen (8 of 8), goals (8 of 8, 604 nets re-routed), rtl, equiv, bench, gatesim, lvs, drc,
crossings and ir passed.

::

    fail hold/shift/FF: -0.001055 ns (at least 0), u_rotator/act_fq[43]$_SDFFE_PP0P_/QN to
         u_rotator/wb_fq[44]$_SDFFE_PP0P_/SI; 3 of 14746 endpoints miss, by 0.00178 ns in all
    fail slew/func_a/TT: 65.982 ps (at most 60), u_issue/s_fold$_SDFF_PP0_/CLK; 12 of 6759 pins over
    fail rules/Lef58EolKeepOut/M2: 9 in .../routing/violations.txt: inst:spare_g045_dff0 and
         u_ctx/g_ctx[0].u_ctx_mem.rdata[34] at 100.071 79.758 um ...
    ERROR record: runs/signoff.csv has no row for bsr_spares

Diagnosis:

- **Hold and clock pin slew.** 28 of the routed nets were clock nets, among them
  ``clknet_leaf_53_clk_core_regs``. The capture flop ``wb_fq[44]`` now sees its clock 16.6 ps
  after its leaf buffer with 52 ps of slew, and the leaf's other pins went to 66 ps. A re-routed
  clock net moves its registers' arrivals, which no data-path margin covers. Fix: the plan puts
  no new cell where a clock wire (``USE CLOCK``) lies.
- **Routing.** All 16 markers lie between a spare flop's M2 wiring (its LEF obstructions) and a
  held M2 wire beside it, not over it: metal spacing, end-of-line and corner spacing. The router
  treats the held wires as special wiring and does not check these rules against them. Fix: a
  held shape within 0.054 um of a cell's obstructions counts as crossing them, and its net is
  routed again; a cell may have up to 8 such shapes.
- **record** has no row until the first ``--record`` run of this configuration, which
  ``make signoff-spares`` makes.

Trial 2 (commit 423ad72, the flow's pinned 8 threads)
-----------------------------------------------------

The plan gave 59 groups and 1,062 cells (1.92%), worst register 18.98 um, and 492 held nets over
new cells or near their M2 wiring, routed with the 118 tie nets (610 in all). No clock net was
among them.

The first round ended with 3 violations after the router's 25 iterations, and release 1.1's
route rounds ran on a real violation for the first time::

    round 1: hold route: 3 violations
    blockers: 3 violations; 42 nets named or within 0.15 um routed again, 36 of them held until now
    round 2: hold route: 42 nets to route, 56711 special nets held
    round 2: hold route: 69 violations
    blockers: 69 violations; 209 nets named or within 0.15 um routed again, 175 of them held until now

The three were a spacing between ``u_ctx/net8539`` and VSS on M3 and two shorts on M2 and M3
between routed nets in the context engine (143 to 148 um, 84 to 87 um). Round 2 freed the 42
nets near them but held the first round's wires, and the freed nets could not get round those:
violations rose from 43 at its first iteration to 20 at its sixteenth and 69 at its end. The
trial was stopped in round 3. Fix: after a round with violations, the next round routes again
every net routed so far, with the violations' nets and neighbours added
(``flow/spares.mk``).

Trial 3 (commit 81785fd, 8 threads)
-----------------------------------

The same plan and placement. Round 1 gave the same 3 violations, byte for byte the same route as
trial 2's, and round 2 routed all 646 nets clean::

    round 2: hold route: 646 nets to route, 56107 special nets held
    round 2: hold route: 0 violations
    compare: 56105 held nets, 0 differences; 646 routed nets, 0 not connected, 0 too close to a
             held non-default wire
    spares final: dont_touch set on 1062 spares and ties
    spares final: the final database gives the routed DEF back

Sign-off of trial 3 (stopped after electrical had failed, 16 minutes in; that folder had no copy
of the locked limits to compare, so lock read N/A): size, structure, bench, placement, design, grid,
equiv, frozen (8 of 8), coverage, crossings, lvs, parasitics, corners, **slack (72 of 72)**,
power, macros, ir, drc, gatesim, **routing (6 of 6)** and mutants passed, so the clock nets held
and the obstruction spacing cured the first trial's misses. One check failed::

    fail slew/func_a/SS: 5 pins over; worst u_ctx/_5374_/B2 0.3249 ns (at most 0.32)

All five pins are loads of ``u_ctx/net7767``, a 40-pin net that round 2 routed again. Release
1.1 reads 227.3 ps at the same pin. Fix: every net with a pin above 200 ps at SS in release 1.1
keeps its wires like a clock net (``flow/spares_keep.tcl``: 1,132 pins, 144 nets). In release
1.1 only 32 pins, all on one net, lie above 256 ps, which would not have caught this one.

Trial 4 (commit fcf11b4, 8 threads)
-----------------------------------

The plan gave 58 groups and 1,044 cells (1.89%), worst register 18.98 um, and 425 held nets over
new cells or near their M2 wiring, routed with the 116 tie nets.
No clock net and none of the 144 kept nets was among them. The route ended clean in one round::

    round 1: hold route: 541 nets to route, 56210 special nets held
    round 1: hold route: 0 violations
    compare: 56208 held nets, 0 differences; 541 routed nets, 0 not connected, 0 too close to a
             held non-default wire
    spares final: dont_touch set on 1044 spares and ties
    spares final: the final database gives the routed DEF back

``make signoff-spares`` (07:10 UTC): ``signoff run signoff/bsr_spares.toml --record`` ended
**SIGNOFF PASS bsr_spares: 29 passed**; not applicable: antenna, rebuilt, levels, faults, record
(its first ``--record``, which wrote the rows of ``runs/signoff.csv``). frozen passed 8 of 8
(ports, logic, placement, clock_tree, pins, pin_order and outline with 0 changes outside
``spare_*``, and no except name unused), goals 8 of 8, rtl 7 of 7 against release 1.1's patched
RTL, bench, gatesim, equiv, drc, lvs, routing, slack, clocks and electrical too.
``signoff run signoff/bsr_spares.toml --release -j 4`` on the same build (07:12 to 07:47 UTC)
ended **SIGNOFF PASS bsr_spares: 30 passed**; record 25 of 25 against those rows.

.. list-table:: Goals, set from the plan before the run
   :header-rows: 1

   * - Goal
     - Bound
     - Trial 4
   * - ``cells_added``
     - at most 1,044 (58 groups of 18)
     - 1,044
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 691 (116 tie nets, 425 held nets, 150 for rounds)
     - 530

Sign-off counts 530 nets re-routed where 541 were routed; the other 11 came out with the same
wires.

Own checks on the new database: ovf-sat, spare-check, spare-check-broken (``FAIL 1613 of 6759
registers lie more than 20 um from a complete spare group`` without the 22 groups of the west
third, as required), views, views-check, slvt (3.21%), density, shift-sim (8 chains),
clock-report, power-modes and the mux switching report passed. mux-gate-SS and mux-gate-FF failed
on the gate-level low pulse, 0.4426 and 0.4571 ns at the mux output, the same figures as in
release 1.0 and 1.1. The spare check read::

    spare groups: 58, 58 complete
    spares: 928, ties: 116
    standard cells without fill and tap cells: 56228, spares 1.65%, spares and ties 1.86%
    registers: 6759
    worst register distance: 18.98 um, u_interp/sum_rows_im\[479\]$_DFF_P_ to spare_g018
    group extent: mean 5.34 um, largest 9.94 um (spare_g021)
    dont_touch: 928 of 928 spares, 116 of 116 ties
    spare check: passed

Before and after
----------------

Release 1.1 is ECO run 2 (commit f10a6d1). Power and IR rest on the typical-only SRAM views and
the assumed macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial 4
   * - setup at SS, func_a / func_b / shift
     - +19.7 / +595.5 / +669.0 ps
     - +18.4 / +595.8 / +669.0 ps
   * - hold at FF, functional / shift
     - +7.1 / +6.8 ps
     - +7.0 / +6.8 ps
   * - worst slew at SS
     - under 320 ps
     - 309.6 ps (``u_ctx/_6635_/A1``)
   * - clock pin slew, TT
     - 46.6 ps
     - 46.6 ps
   * - clk_core skew at SS / FF (own clock report)
     - 45.8 / 38.8 ps (release 1.0)
     - 45.6 / 38.6 ps
   * - cell area, wire length
     - 7,403.5 um^2, 402,202 um
     - 7,525.2 um^2, 402,913 um
   * - power, func_a workload in sign-off (estimate)
     - 68.14 mW
     - 68.14 mW
   * - IR drop VDD / VSS (estimate)
     - 1.86 / 2.05%
     - 1.86 / 2.05%

The func_a setup path that lost 1.3 ps is ``u_loop/symbol_to_wb[1]`` to ``u_loop/ti_sum[8]``.

Verification run of releases 1.0 and 1.1
----------------------------------------

One ``make signoff`` of commit 423ad72 ran from an empty build folder in a fresh clone, at the
flow's pinned 8 threads, from 04:53 UTC. Its release 1.0 and 1.1 stages and scripts are those of
HEAD. Release 1.0's final DEF equals release run 3's byte for byte, and ``signoff run
signoff/bsr.toml --record`` ended SIGNOFF PASS bsr: 28 passed. Release 1.1's final DEF equals
ECO run 2's byte for byte (391 nets routed in one round), and ``signoff run
signoff/bsr_eco1.toml --record`` ended SIGNOFF PASS bsr_eco1: 29 passed. The own checks of both
passed but for mux-gate-SS and mux-gate-FF. The run was stopped at 07:59 in its spares stage,
which had the round rule of trial 2, so it is not a release run. Because the start databases are
byte for byte those of the trials, trial 4 is what the spares stage of HEAD builds on them.

What was not rerun
------------------

- No trial is the release run, which is one ``make signoff`` of the declared commit from an
  empty build folder. Release 1.0's and 1.1's stages did not run in these trials; they started
  from copies of ECO run 2's databases. Release run 4 (commit 79cdeca, run record Release run
  4) is the release run: it rebuilt trial 4's final database byte for byte from an empty
  folder.
- The own checks' runs on broken copies of release 1.0 (mux-gate-broken, shift-sim-broken,
  views-check-broken) were not repeated.
- eco1-timing was not run on the new database; sign-off's slack covers every path.
- The scan chains are release 1.1's, since no spare joins a chain.
