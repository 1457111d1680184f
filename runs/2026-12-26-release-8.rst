Release run 8: one gate raised a step, not signed off
=====================================================

One ``make signoff`` of commit 91ec987 in a fresh clone of main whose ``build/`` was a link to an
empty folder under ``/var/cache``, started at 14:32 UTC on 2026-12-26 at the flow's pinned 8
threads. Against release run 7 (e4786c4) the commit changes the clock-gate balance of
``flow/cts.tcl`` (one raise a step, the latest gate first, undone when the gate's registers come
out no earlier or the register spread widens; run record Release run 7 gives the trials), adds
one bench pass (below) and states one interface rule.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 91ec987
   * - clock tree stage
     - 14 steps, as in the trial on release run 7's placement (the placement is the same)
   * - flow to final database and GDS
     - 14:32 to about 16:38 UTC; detailed route 0 violations
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF FAIL bsr: 27 passed; failed: clocks**; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (verdict at 16:53)
   * - own checks of the flow's layout
     - clock-report met skew (77.4 ps) and insertion (329.8 ps) at SS in func_a; mux-gate-SS and
       mux-gate-FF failed on the known low pulse only; views, views-check, views-check-broken,
       mux-gate-broken, shift-sim and the IR report passed
   * - spare stage
     - ``plan: 57 groups, 1026 cells, 1.84% of 55746 placed cells; worst register 18.98 um from a
       whole group``; dont_touch set on 1,026 spares and ties; spare-check and
       spare-check-broken passed
   * - ``signoff run signoff/bsr_spares.toml --record``
     - **SIGNOFF FAIL bsr_spares: 28 passed; failed: clocks** (the same port skew, 56.6 ps);
       frozen and goals passed (verdict at about 17:47)

The failure:

.. code-block:: text

   FAIL  clocks       32 of 33 items passed, 888 s
        fail port_skew/func_a/SS/clk_core: 0.05676 ns (at most 0.047059), u_ctx/ce_prior_data[113]$_DFF_P_/CLK at 0.309, mean 0.2522; 70 of 318 port registers over

Cause
-----

The own clock report on the routed database shows the path to the latest port register:

.. code-block:: text

   clk_core worst sink u_ctx/ce_prior_data[113]$_DFF_P_/CLK
       clkbuf_1_1__f_clk_core                             BUFx12_ASAP7_75t_SL       138.6 ps
       u_ctx/_8512_                                       ICGx3_ASAP7_75t_SL        199.6 ps
       clkbuf_0_u_ctx/_4083_                              BUFx12_ASAP7_75t_SL       261.0 ps
       clkbuf_2_2_0_u_ctx/_4083_                          BUFx12_ASAP7_75t_SL       294.4 ps
       clkbuf_4_10__f_u_ctx/_4083_                        BUFx12_ASAP7_75t_SL       327.1 ps

The gate ``u_ctx/_8512_`` is now raised onto ``clknet_1_1__leaf_clk_core``, but it still stands
at (165.8, 85.1) um while every other pin that it joins lies near x = 205 um: the root of its own
tree at (204.6, 79.9), the buffer that drives its enable at (204.6, 105.3), and the test-enable
net's other loads. Each of its two clock wires takes about 61 ps on the routed database (the
buffer that drives its clock input stands at (149.5, 58.6)), against about 20 ps below other gates.
At the tree stage, with placement parasitics, the same tree read its registers only 22 ps after
the mean, so the estimate there hides most of the cost of these wires. The enable path of the
gate has 393.5 ps of setup slack at SS, so the gate can move toward its tree without harm to it.
The gate did not stand there after placement. In ``3_place.odb`` it is at (211.1, 119.3) um,
beside its enable logic. The tree stage's first half, run by hand on this placement up to the
tree builder's call, leaves it at (183.8, 85.0) um, so ``clock_tree_synthesis`` moves the clock
gates, which it clusters as macro sinks of the trunk (``-macro_clustering_size 10``). The rest of
the stage moves it 18.0 um further west, most likely in its final legalization, whose largest
move is 18.8 um (not traced step by step). The fix,
not yet tried, is in the tree stage: after the builder, stand each clock gate near the root of
its own tree, on free sites, and judge the balance with the wire resistance of the layers that
these wires take. Placement parasitics with the M5 clock setting read the two wires of this gate
about 60 ps shorter than the routed database does.

Hand trial: the gate beside its tree
------------------------------------

On a copy of this run's routed database before fill (``5_eco.odb``), ``u_ctx/_8512_`` was moved
beside the root of its own tree, at (204.6, 78.8) um, and hung from the nearest leaf of the
clk_core trunk, ``clknet_leaf_3_clk_core``, whose buffer stands 56 um away. Every other cell was
locked. The flow's ``flow/eco_route.tcl`` and ``flow/final.tcl`` then routed (0 violations) and
extracted the copy, and the own clock report read it at SS in func_a. No repair ran, and sign-off
was not run on it, so its port skew and hold were not measured.

.. list-table::
   :header-rows: 1

   * - Own clock report, func_a SS
     - Release run 8
     - Gate beside its tree (hand trial)
   * - gate output to the tree's root buffer
     - 61.4 ps
     - 27.0 ps
   * - driver output to gate output
     - 61.0 ps (from ``clkbuf_1_1__f_clk_core``)
     - 39.9 ps (from ``clkbuf_leaf_3_clk_core``)
   * - ``ce_prior_data[113]``, and the register mean
     - 329.8 ps, 271.0 ps
     - 320.4 ps, 268.1 ps
   * - clk_core skew
     - 77.4 ps
     - 74.4 ps

The latest register moves from 58.8 to 52.3 ps after the mean on this report's scale, about 6.5
ps, which alone would not bring the port skew under 47.1 ps. The three BUFx12 levels below the
gate, which take its 128 registers across 44 by 42 um, cost about 65 ps, against about 50 ps for
the two levels below the other gates. The tree stage therefore needs both changes: the gate beside
its tree's root, and a shallower tree below it (or the gate hung one trunk level higher, as the
balance loop now does, from a driver near that root).

Bench pass for the drain counter
--------------------------------

Release run 6 left a mutant survivor in the context engine's drain counter (``off_count`` bit 3
stuck at 1, which sets ``chain_gone`` 8 instead of 16 clk_core cycles after ``chain_en`` falls).
Commit a2f8229 adds a pass to the ``funcb`` run. Chain 0's latest possible fold read is decided in
the cycle before the new enable takes effect, and its output stage, where FI and TI fold, follows
13 cycles later (14 for chain 1). So a write-back taken 12 cycles after the change, as with the
mutant, holds MU but not TI only for that last read. The existing disable-during-fold sweeps of
chain 0 never landed on it, since a change takes effect only at clk_cfg edges and a fold read
only at slot 3. In func_b clk_core, clk_cfg and clk_fe keep one phase, so a fixed wait of 47
cycles after sample u = 16 lands on that edge in every run. The pass requires that sample u = 32
reaches the FFT port 12 cycles after the change, and that the write-back holds the whole fold.

.. list-table::
   :header-rows: 1

   * - RTL, built with the new bench
     - ``+test=funcb``
     - ``+test=strobes``
   * - as committed
     - BENCH PASS (``u = 32 at the FFT port 12 cycles after the change, MU 0x8002 TI 0x000002
       written back``)
     - BENCH PASS
   * - chain 0's counter with bit 3 stuck at 1 (scratch copy)
     - BENCH FAIL (``state 1 FQ 0x000000 FI 0x000000 MU 0x8002 TI 0x000000, expected the whole
       fold``)
     - BENCH PASS
   * - chain 1's counter with bit 3 stuck at 1 (scratch copy)
     - BENCH PASS
     - BENCH FAIL, from the existing chain 1 sweep

The pass rests on the fixed phase of the func_b clocks. If a change moves it, the pass fails with
"expected 12" rather than passing. A ``signoff run --only lock,design,bench,mutants,coverage`` of
a2f8229 with its own output folder caught 27 of 30 and 19 of 20 mutants, and release run 8's
sign-off gives the same. The 12 bench runs took 52 s in that run, which shared the machine with a
run of the flow, and 44 s in release run 8's sign-off, against the 40 s aim.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 8 (91ec987)
     - Release run 7 (e4786c4)
   * - sign-off
     - FAIL, 27 passed, failed clocks
     - FAIL, 27 passed, failed clocks
   * - setup, SS, func_a / func_b / shift
     - +21.3 / +268.9 / +268.9 ps
     - +24.4 / +270.7 / +270.7 ps
   * - hold, FF, functional / shift
     - +6.1 / +5.1 ps
     - +7.2 / +6.9 ps
   * - port skew, func_a SS (clocks check)
     - 56.8 ps (at most 47.1)
     - 60.1 ps
   * - clock pin slew, TT (clocks check)
     - 49.7 ps
     - 39.7 ps
   * - clk_core skew and insertion at SS (own clock report)
     - 77.4 ps, 329.8 ps (both met)
     - 86.0 ps, 335.4 ps
   * - mutants, coverage
     - 27 of 30 and 19 of 20; lines 98.77%, branches 97.56%
     - 26 of 30 and 19 of 20
   * - cell area, wire length, placed cells
     - 7,464.2 um^2, 406,365 um, 55,735
     - 7,439.9 um^2, 404,343 um, 55,375
   * - power, IR (estimates)
     - 67.94 mW; VDD 1.86%, VSS 2.04%
     - 67.92 mW; worst rail 2.04%

``make signoff`` ended with ``make: *** [Makefile:283: signoff] Error 1``, listing the own
mux-gate rows, ``signoff run`` and ``signoff-spares``. Not run: the release bars.
