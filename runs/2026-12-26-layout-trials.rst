Release 1.4 layout trials
=========================

Two trials came before release run 6. Both used the flow of ``make signoff`` at the pinned 8
threads in a fresh clone with an empty build folder, and both shared the machine with other
runs, which changes run times and not results.

Trial A: release 1.3's RTL through the new build
------------------------------------------------

Commit 9724457's flow with ``eco/eco1.patch`` and ``eco/eco2.patch`` applied to the sources in
the clone (the content of commit 517315f), built to the final GDS from 04:28 to 06:55 UTC, and
then the spare stage of commit da5fa24 (``flow/spares.mk`` started from the flow's final
database) on it. It asked whether the spare stage, built for release 1.1's ECO database, runs on
a layout of the flow.

.. code-block:: text

   plan: 58 groups, 1044 cells, 1.88% of 55516 placed cells; worst register 18.98 um from a whole group; group width 4.82 um mean, 8.86 um widest
   plan: 2126 held shapes of 428 nets touch the new cells' pins or cross their obstructions
   round 1: hold route: 544 nets to route, 56532 special nets held
   round 1: hold route: 0 violations
   compare: 56530 held nets, 0 differences; 544 routed nets, 0 not connected, 0 too close to a held non-default wire
   spares final: dont_touch set on 1044 spares and ties

``signoff run signoff/bsr_spares.toml --only frozen,goals`` on it: frozen 8 of 8 passed; goals
cells_added 1,044 (at most 1,152), cells_removed, cells_resized and cells_moved 0, nets_rerouted
527 (at most 778). The goals that need other checks' figures (the bench's and the die area) had
no figure under ``--only`` and were not judged. The trial was not signed off further.

Trial 1: commit eec07d4
-----------------------

``make signoff`` of eec07d4 (the repaired RTL before the review's two RTL findings) from 05:58
UTC, base layout to final by about 08:25. Its sign-off of the flow's layout ended **SIGNOFF FAIL
bsr: 26 passed; failed: crossings, clocks**. The run was stopped during ``signoff-spares`` once
both causes were known.

.. code-block:: text

   FAIL  crossings    8 of 12 items passed
        fail unlisted/func_a: 2 crossings with no [[crossing]] entry: u_clk.mux_reset (clk_b) to u_clk.u_a_select_sync.sync_q1 (clk_a), u_clk.mux_reset_late (clk_b) to u_clk.u_a_select_sync.sync_q1 (clk_a)
        fail synchroniser/u_ingress*/req_q*: u_ingress1.held_q reaches scan_out[1], which is no flip-flop
        fail reset/rst_n: in mode func_b, u_clk.mux_clear_n to u_clk.a_enable: stage 1 of 2 (u_clk.a_enable) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  clocks       30 of 33 items passed
        fail tree/func_a: clk_a: drives 4 registers with no tree between

Causes and fixes:

- The new mux controller's clk_b reset stages gate the clk_a select synchronizer's input, and
  its clear acts asynchronously on the clk_a controller's registers, which are not synchronizer
  stages. The reset entry now names the reset stages, and the clear has an entry of its own with
  its reason (released while the grant synchronizer, and with it every cleared register's input,
  is 0). On this layout a chain ended at ``u_ingress1.held_q``, so the scan_out entry, which takes
  every path into ``scan_out`` in the functional modes, now comes first. Commit bea576d;
  ``signoff run --only crossings`` with those entries on this build: 13 of 13 passed.
- The clk_a controller's flops hung on the clk_a pin net with no buffer. ``flow/cts.tcl`` now
  gives them a buffer of their own, as clk_b's controller already had (commit 7cf9369). This
  changes the layout.
- The own check ``views`` stopped in shift at SS: clk_sel's path ends at the select request's
  gate, which test_mode holds, and so on no clock. ``flow/views_timing.tcl`` now logs and skips
  such a path (commit f8facfb); on this build the shift model then got arcs for 60 ports.

Figures of the trial, all with the failures above, for comparison with the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1 (eec07d4)
   * - setup, SS, func_a / func_b / shift
     - +6.3 / +261.2 / +261.2 ps
   * - hold, FF
     - +5.7 ps
   * - tightest output, func_a SS
     - +15.8 ps, ``u_clk/core_off`` to ``fft_valid``
   * - clk_core insertion at SS, func_a (own clock report)
     - 278.5 to 349.3 ps, mean 313.3, limit 350; skew 70.8 ps
   * - gate-level mux, SS / FF (from ``clk_sel``)
     - old source 2.67 / 2.58 cycles, new source 3.14 / 3.09 cycles, 0 lost, 30 reversals as
       specified; low pulse 0.4428 / 0.457 ns at the mux output against 0.47
   * - mutants, coverage
     - 27 of 30 and 19 of 20; lines 98.76%, branches 97.52%
   * - equivalence, rtl, gatesim, DRC, LVS
     - pass
   * - power, IR (estimates)
     - 68.14 mW; VDD 1.86%, VSS 2.04%
   * - SLVT share
     - 3.03%

Not run on trial 1: the spare stage and its sign-off (stopped), and the release bars.
