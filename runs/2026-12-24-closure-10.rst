Closure run 10: the whole sign-off of 7bc09a4 from an empty build folder
=========================================================================

Closure run 10 is ``make signoff`` of commit 7bc09a4 in a fresh clone with an empty build folder,
at 8 threads, started at 02:09 UTC on 2026-12-24. Commit 7bc09a4 has the flow of 782ad17 (the slow
ECO session legalizes only the cells that it added or resized) and the pending list with only the
two rows of the own gate-level clock duty-cycle check. It is the first whole run of that flow
made in one go; closure run 9 had rebuilt only the ECO onward in a copy of run 8's folder.

Stage times (UTC): synthesis to placement 02:09 to 02:14, clock tree and repairs to 02:19, global
route and its repair sessions to 02:25, detailed route to 02:52, the ECO's first pass to 03:24,
its second pass to 03:57, final stage and GDS to 03:59, ``signoff run signoff/bsr.toml
--record`` and the own checks to 04:20.

Before and after
----------------

Before is closure run 8 (commit 66f2e24), the last whole run made with the same stages up to the
routed database; after is this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (closure run 8)
     - After (closure run 10)
   * - setup, SS, func_a / func_b / shift
     - met, +13.5 ps / met / met
     - met, +14.8 / +617.8 / +668.7 ps
   * - hold, FF, func_a / func_b / shift
     - -0.23 ps on 2 endpoints in each mode
     - met, +4.4 ps in each mode (SS +23.7 / +23.7 / +21.7 ps, TT +15.8 / +15.8 / +13.7 ps)
   * - slew, SS
     - met
     - met
   * - clock pin slew, TT (sign-off clocks check)
     - met
     - met, worst 47.4 ps
   * - sign-off verdict
     - SIGNOFF FAIL, 26 passed; slack and electrical failed
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the stages did
-------------------

- The last global-route reading, after the repair sessions, was worst setup +10.1 ps and hold
  +25.1 ps as the stage printed it; detailed routing ended with 0 violations.
- The ECO's first pass made the same number of changes as in run 8: 637 hold buffers in func_a at
  FF, 378 in shift at FF, and 346 slew buffers in func_a at SS, where it also resized or moved 25
  cells. Its re-route ended with 0 violations.
- The second pass, on the extraction of the first pass's routing, added 89 hold buffers in func_a
  at FF, 53 in shift at FF and 25 slew buffers with 4 resized or moved cells at SS (run 8: 70, 47
  and 31). Its re-route ended with 0 violations, 26.6 minutes of detailed routing. The slow
  session moved no pre-existing cell in legalization, so the hold buffers of the two FF sessions
  stayed where those sessions had timed them.

Sign-off
--------

``signoff run signoff/bsr.toml --record`` ended **SIGNOFF PASS bsr: 28 passed**; not applicable:
frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
view listed), levels (no hardened block), faults (none listed) and record (23 figures written to
``runs/signoff.csv``, not compared). The sign-off figures of this run:

- setup slack +14.8 ps (func_a, SS); hold slack +4.4 ps (FF, every mode); 31,780 timed endpoints,
  35 exceptions on 386 endpoints;
- die 218.592 x 136.620 um (29,864 um^2); 55,245 placed cells without taps and fill; cell area
  7,404.7 um^2; utilization 58.2%; wire 400,578 um; 0 router violations; DRC 0;
- power 68.1 mW in the func_a workload, of which 52.7 mW in the macros; static IR drop 1.86%
  (VDD) and 2.05% (VSS), worst at ``u_ingress0/u_mem_a``. Power and IR rest on the typical-only
  SRAM views and the assumed macro power, so they are estimates.

After the whole run, ``signoff run signoff/bsr.toml --release`` on the same build folder, with
its own output folder (04:22 to about 04:45 UTC), also ended **SIGNOFF PASS bsr: 29 passed**; not
applicable: frozen, antenna, rebuilt, levels and faults. With the release bars the record check
compared the figures with ``runs/signoff.csv`` as written by this run: 25 of 25 items passed.

Own checks
----------

``make signoff`` ran every own check beside the sign-off command. Its target failed on the two
gate-level clock duty-cycle checks only, which stand in the pending list:

- mux-gate-SS and mux-gate-FF (gate level with SDF on the final netlist): low pulse
  0.4426 / 0.4215 / 0.3922 ns at SS and 0.4571 / 0.4490 / 0.4385 ns at FF at the mux output, a
  leaf and ``clk_core_out``, against 0.47 ns; high pulses and switches pass; no switch narrows a
  pulse; longest switch 2.10 old and 3.65 new cycles at SS, 2.08 and 3.60 at FF; 0 samples lost;
  30 reversals, all as specified. The same figures as run 8.
- mux-gate-broken failed as it should (a mux that cuts a pulse narrows it by 0.3997 ns).
- Clock report on the final database, extracted parasitics, late derate, from the pin:

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - clk_core skew
       - clk_core insertion, max
       - clk_cfg insertion, max
     * - func_a, SS
       - 65.3 ps
       - 343.6 ps
       - 326.2 ps
     * - func_a, FF
       - 63.4 ps
       - 244.5 ps
       - 199.7 ps
     * - func_b, SS
       - 65.3 ps
       - 346.1 ps
       - 328.7 ps
     * - func_b, FF
       - 63.4 ps
       - 245.9 ps
       - 201.1 ps

  Limits 80 ps, 350 ps and 420 ps: all met, with 3.9 ps of clk_core insertion left in func_b at SS.
- SLVT 1,825 of 55,245 cells (3.30%); row density 0.435 of the free rows (limit 0.85).
- ``make power-modes`` (TT, with the assumed macro power, estimates): 68.98 mW in func_a and
  33.86 mW in func_b.
- Hand-off views read back into the small top in func_a, func_b and shift at SS and FF: pass;
  the broken views fail as they should. Scan shift through the 8 chains of the final netlist:
  pass; the cut chain fails as it should. Four-state check: pass, 16 control outputs known from
  300 ns.
- The RTL bench's clock switching run (``scripts/mux_switch.py`` on sign-off's bench folder):
  51 switches each way, narrowest pulse 0.4706 ns, 1.96 and 3.57 cycles, 0 samples lost.

Cause and fix
-------------

The hold miss of run 8 (-0.23 ps into ``wd_in[60]`` of ``g_prof[1]``) came from the slow ECO
session's legalization, which moved the path's hold buffer one row after the FF sessions had
repaired it. Commit 782ad17 locks every pre-existing, unresized cell before that legalization.
In this run the miss is gone, and hold at FF reads +4.4 ps in every mode.

What is still open
------------------

- The gate-level clk_core low pulse (own check) stays short of 0.47 ns, as above. It has had three
  attempts (run record Clock duty cycle) and stays a row of the pending list.
- clk_core insertion leaves 3.9 ps in func_b at SS, and clk_core skew at the routed database is
  about 65 ps against about 42 ps in closure run 4b's clock report; the cause of that difference
  was not found.

Closure run 11: branch buffers and dummy loads of the gated trees (trial, not adopted)
-------------------------------------------------------------------------------------

**Paths read.** The latest clk_core sink of closure run 10, ``u_ctx/ce_prior_data[104]``, was read
stage by stage on the final database (func_a, SS, extracted): the leaf buffer
``clkbuf_4_2__f_u_ctx/_3968_`` had its input at 300.8 ps with 93 ps of slew, 30 ps after its
parent ``clkbuf_2_0_0_u_ctx/_3968_`` (270.9 ps), and its output at 339.8 ps.

**Cause.** The clock gate ``u_ctx/_8298_`` stands at x = 204.6 um, and half its registers lie in a
group 41 um to the west. The tree builder's H-tree below the gate kept its branch buffer
``clkbuf_2_0_0`` beside the gate, so that buffer drove all five of its leaf buffers, every one in
the west group, over 41 um of wire. In addition, the flow's own leaf split (flow/cts.tcl, WIDE
LEAVES) moves a split leaf's buffer to its near group but left the tree builder's dummy load at
the old branch point: ``clkload145`` and ``clkload148`` stood 49.6 and 38.6 um from their u_ctx
leaf buffers, and three more dummy loads 12.9 to 57.9 um from theirs. This also explains why
clk_core skew rose from about 42 ps (closure run 4b) to about 65 ps on the routed database.

**Fix tried.** Below a clock gate, each branch buffer that drives only buffers and stands more than
10 um from their centre moves to it (6 buffers moved, 11.8 to 39.0 um), and every dummy load more
than 10 um from its driver moves beside it (5 loads). ``make cts`` on run 10's placement: the
u_ctx leaf input slew fell from 56 to 25 ps at SS with placement parasitics; the delay-buffer trim
and the slacks of the repair stages after the tree were unchanged, and global route read +9.5 ps
setup and +25.1 ps hold, against +10.1 and +25.1.

**Run.** ``make signoff`` in a copy of run 10's build folder, rebuilding from the clock tree onward
at 8 threads (04:41 to 06:54 UTC). On the routed database before the ECO the clock report (func_b,
SS) read a clk_core insertion of 326.1 ps (run 10: 344.3) and skew of 45.4 ps (64.2). The ECO
needed fewer hold buffers: 562 and 282 in the first pass's FF sessions (run 10: 637 and 378), 58
and 36 in the second (89 and 53).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 10
     - Closure run 11 (trial)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; failed: slack
   * - setup, func_a, SS
     - +14.8 ps
     - +9.5 ps
   * - hold, FF, each mode
     - +4.4 ps
     - -0.034 ps, 1 endpoint: ``u_ctx/sched_capture[8]`` through one OAI21 into ``wd_in[8]`` of
       ``u_ctx/u_sched_mem``, with no hold buffer on the path
   * - clk_core insertion, SS, func_a / func_b (own clock report, final database)
     - 343.6 / 346.1 ps
     - 321.5 / 323.9 ps
   * - clk_core skew, SS / FF
     - 65.3 / 63.4 ps
     - 43.8 / 37.1 ps
   * - clk_cfg insertion, SS, func_a
     - 326.2 ps
     - 334.5 ps
   * - cell area, wire
     - 7,404.7 um^2, 400,578 um
     - 7,391.6 um^2, 398,280 um

**Decision.** The trial meets every clock target with 26 ps more insertion margin and 21 ps less
skew, but misses hold by 0.034 ps on one SRAM input, where the ECO's FF sessions had added no
buffer; why they left that path was not read yet. The moves stay in flow/cts.tcl behind the
setting ``CLOCK_BRANCH_MOVE``, off by default, so that ``make signoff`` builds the flow of closure
run 10. With the setting off, ``make cts`` on run 10's placement wrote a clock tree database whose
DEF is byte for byte that of run 10, and the same tree report. The trial's figures are not in
the README's table.
