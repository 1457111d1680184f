Release run 7: a bounded clock-gate balance, not signed off
==========================================================

One ``make signoff`` of commit e4786c4 in a fresh clone of main whose ``build/`` was a link to an
empty folder under ``/var/cache``, started at 11:58 UTC on 2026-12-26 at the flow's pinned 8
threads. The commit differs from release run 6's (7cf9369) in ``flow/cts.tcl`` and in documents
only. Its clock-gate balance kept every gate off the root buffer's net, put back a raised gate
whose registers came out no earlier, and undid a whole round that widened the spread of the
register arrivals.

Cause and fix tried
-------------------

Release run 6 failed on 42 clock pins over the slew limit on ``clknet_0_clk_core``. Its balance
loop raised a late gate one level a round with no bound, and each raise loaded the new parent net
and made its other branches later, so the same gates were raised again until 71 of them hung on
the root buffer (``clock_gate u_est/_9386_ raised 56.9 53.3``, late 33.7 ps before its first raise
and 56.9 ps before its last). The stage run by hand on release run 6's placement with the three
bounds gave, in the own clock report at CTS (func_a, SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree on release run 6's placement
     - Gate changes
     - clk_core skew
     - clk_core insertion
   * - release run 6 (7cf9369)
     - 231 raises, 35 sizings
     - 175.5 ps
     - 371.6 ps
   * - no raise onto ``clknet_0_*`` only (hand trial, not committed)
     - 41 raises
     - 79.9 ps
     - 330.9 ps
   * - e4786c4 (all three bounds)
     - first round undone (spread 53.6 to 66.9 ps), no change kept
     - 70.4 ps
     - 332.6 ps

The placement of release run 7 is byte for byte release run 6's (``3_place.odb`` compared), and
its tree stage gave the e4786c4 line above.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - e4786c4
   * - flow to final database and GDS
     - 11:58 to about 14:06 UTC; hold repair after the tree inserted 2,603 buffers in func_a and
       2,500 in shift (release run 6: 3,280 and 4,928); detailed route 0 violations
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF FAIL bsr: 27 passed; failed: clocks**; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (verdict at 14:20)
   * - own checks of the flow's layout
     - clock-report missed skew (below); mux-gate-SS and mux-gate-FF failed on the known low pulse
       only; views, views-check, views-check-broken, slvt, density, mux-gate-broken, xcheck,
       shift-sim, shift-sim-broken and power-modes passed
   * - spare stage
     - the plan passed (``plan: 63 groups, 1134 cells, 2.05% of 55386 placed cells; worst
       register 18.98 um from a whole group``); the stage was then ended by hand in its placement
       step, to free the cores for the tree trials below, so the release database with spare
       cells was not built and its sign-off did not run

The failure:

.. code-block:: text

   FAIL  clocks       32 of 33 items passed, 869 s
        fail port_skew/func_a/SS/clk_core: 0.06012 ns (at most 0.047059), u_ctx/ce_prior_data[113]$_DFF_P_/CLK at 0.314, mean 0.2539; 128 of 318 port registers over

and the own clock report on the routed database:

.. code-block:: text

   clk_core insertion min 249.5 mean 272.7 max 335.4 ps, limit 350, met
   clk_core skew 86.0 ps, limit 80, missed

The late registers are the 128 prior-data output registers of ``u_ctx``, behind the gate
``u_ctx/_8512_``. That gate stands at (165.8, 85.1) um, while the root of its own tree was moved
to the centre of its four branch buffers at (204.6, 79.9) um, so the ICGx3 drives 40 um of wire
into three more levels of BUFx12: 110 ps from the gate to a register, against about 50 ps below
other gates. The undone first round had raised this gate together with seven others, two of
them onto the same net. Tried by hand on this run's tree, ``u_ctx/_8512_`` raised alone clocks
``ce_prior_data[113]`` at 304.3 ps instead of 332.6 ps (placement parasitics) and moves a
``u_est`` register by 1.2 ps. Sizing the gate up instead gains at most 11.5 ps (ICGx8DC).

Trials of the loop on the same placement
----------------------------------------

Each trial is the tree stage by hand on this run's ``3_place.odb`` with a variant of the loop,
then the own clock report at CTS (func_a, SS).

.. list-table::
   :header-rows: 1

   * - Variant of the loop
     - Result
     - skew
     - insertion
   * - no round undo (root bound and put-back only)
     - 3 rounds; the four raised u_ctx gates put back, their registers later after the round
       (``u_ctx/_8512_ returned 246.2 251.7``)
     - 77.0 ps
     - 335.1 ps
   * - round undo, and no raise below the earliest register
     - first round undone as before
     - 70.4 ps
     - 332.6 ps
   * - one raise a step, the latest gate first, undone if the gate is no earlier or the spread
       widens (committed as 26b6e44)
     - 14 steps: 8 raises (4 undone) and 2 sizing steps; ``u_ctx/_8512_`` raised
     - 45.5 ps
     - 308.9 ps

With the committed loop the same tree reads 33.3 ps and 208.3 ps at FF in func_a, and 45.5 ps and
311.3 ps at SS in func_b.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 7 (e4786c4)
     - Release run 6 (7cf9369)
   * - sign-off
     - FAIL, 27 passed, failed clocks
     - FAIL, 27 passed, failed electrical
   * - setup, SS, func_a / func_b / shift
     - +24.4 / +270.7 / +270.7 ps
     - +16.4 / +271.3 / +271.3 ps
   * - hold, FF, functional / shift
     - +7.2 / +6.9 ps
     - +7.0 / +6.0 ps
   * - port skew, func_a SS (clocks check)
     - 60.1 ps (at most 47.1)
     - passed
   * - clock pin slew, TT (clocks check)
     - 39.7 ps
     - 58.0 ps
   * - clk_core skew and insertion at SS (own clock report)
     - 86.0 ps, 335.4 ps
     - 197.7 ps, 373.1 ps
   * - mutants, coverage
     - 26 of 30 and 19 of 20
     - 26 of 30 and 19 of 20
   * - cell area, wire length, placed cells
     - 7,439.9 um^2, 404,343 um, 55,375
     - 7,759.5 um^2, 416,014 um, 59,742
   * - power, IR (estimates)
     - 67.92 mW; worst rail 2.04%
     - 68.42 mW; VDD 1.86%, VSS 2.04%

Not run: the spare stage past its plan, the sign-off of the release database and the release
bars.
