Closure runs 12 to 14: hold at the fast corner after the slow ECO session, and the branch moves
================================================================================================

Closure run 11 (run record Closure run 10) missed hold by 0.034 ps on one SRAM input. This record
reads that path, gives the ECO stage a fix for it, and holds the fix to two runs: closure run 12
with the clock tree of closure run 10, and closure run 13 with the branch-buffer moves of closure
run 11 (``CLOCK_BRANCH_MOVE = 1``). Closure run 14 then adds a larger setup margin to the slow
ECO session, for the miss of run 13; its flow is the one now adopted.

Path read
---------

Closure run 11's only miss, func_a, func_b and shift at FF, -0.034 ps:
``u_ctx/sched_capture[8]`` (launched at 168.3 ps) through ``u_ctx/_5508_`` (OAI21x1) into
``wd_in[8]`` of ``u_ctx/u_sched_mem`` (captured at 198.0 ps by ``clkbuf_sram_4``). The flow's own
timing session on the final database with sign-off's FF parasitics read the same -0.0341 ps.

The same path in the ECO's second-pass func_a session at FF, on that session's extraction and
with the 18 ps hold uncertainty at the SRAM clock pins, read +15.8 ps: the flop's output net
(``net5388``) carried 18.4 fF, 115 ps of slew at ``_5508_/A2`` and an arrival of 265.4 ps at
``wd_in[8]``. On the final database the same net carried 6.9 fF, 46 ps of slew, and the arrival
was 239.6 ps.

The net's loads were listed in every database of the ECO stage. Up to the second pass's shift
session they were ``_5508_``, ``sched_capture[15]/SI`` and two BUFx2 54 um to the east. The second
pass's slow session (func_a, SS), which follows both hold sessions, then split the net by wire
length: its buffer ``u_ctx/wire17335`` took over the two far loads. The path into the SRAM lost
26 ps of arrival, and no hold session came after it.

Fix
---

Commit 879ff6a ends the ECO's second pass with a hold session at FF in func_a and one in shift,
after the slow session and before the re-route. These sessions lock every placed cell, as the
other hold sessions do, and see the nets that the pass changed without wires. Those paths are
therefore timed faster than routed, and the sessions err toward more hold buffers. The stage's recipe moved to
flow/eco_stage.mk, which the stage's stamp reads, so that the new session order reruns the stage
in an existing build folder.

Closure run 12: the fix on the clock tree of closure run 10
-----------------------------------------------------------

``make signoff`` of commit 879ff6a at 8 threads, in a copy of closure run 10's build folder,
07:26 to 08:58 UTC on 2026-12-24. It ran beside closure run 13.
- The clock tree stage ran again, since its stamp now names the ``CLOCK_BRANCH_MOVE`` setting (off).
  Its database was byte for byte that of run 10, so no stage between it and the ECO ran again.
- The ECO and everything after it were rebuilt.

The ECO's first pass made the same changes as in run 10: 637, 378 and 346 new cells, 25 resized.
The second pass made:
- 89 hold buffers at FF in func_a and 53 in shift;
- 25 slew buffers and 4 resized cells at SS;
- then 10 and 7 hold buffers in the new sessions at FF.

The re-route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 10 (7bc09a4)
     - Closure run 12 (879ff6a)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - **SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - setup, SS, func_a / func_b / shift
     - +14.8 / +617.8 / +668.7 ps
     - +16.2 / +621.8 / +668.0 ps
   * - hold, FF, each mode
     - +4.4 ps
     - +4.2 ps
   * - hold, SS and TT, func_a / func_b / shift
     - SS +23.7 / +23.7 / +21.7, TT +15.8 / +15.8 / +13.7 ps
     - SS +23.7 / +23.7 / +20.5, TT +15.8 / +15.8 / +13.1 ps
   * - clock pin slew, TT
     - 47.4 ps
     - 47.4 ps
   * - clk_core insertion, SS, func_a / func_b (own clock report, final database)
     - 343.6 / 346.1 ps
     - 342.9 / 345.2 ps
   * - clk_core skew, SS / FF
     - 65.3 / 63.4 ps
     - 65.0 / 63.1 ps
   * - clk_cfg insertion, SS, func_a / func_b
     - 326.2 / 328.7 ps
     - 325.3 / 327.6 ps
   * - cell area, wire, power in the func_a workload
     - 7,404.7 um^2, 400,578 um, 68.1 mW
     - 7,406.0 um^2, 400,384 um, 68.1 mW (estimate)

Own checks of run 12, all as in run 10 except where figures are given:
- SLVT 3.30%, row density 0.435.
- IR drop 1.86% (VDD) and 2.05% (VSS), and power 68.99 / 33.86 mW in func_a / func_b at TT. These
  are estimates.
- Views, views-check and views-check-broken, shift-sim and shift-sim-broken, xcheck, the clock
  report, mux-gate-broken and the RTL bench's switching run: all passed.
- mux-gate-SS and mux-gate-FF failed only on the low pulses, as in run 10:
  - SS: 0.4426 / 0.4215 / 0.3923 ns at the mux output, a leaf and ``clk_core_out``;
  - FF: 0.4571 / 0.4491 / 0.4387 ns;
  - longest switch 2.09 and 3.64 cycles at SS, 2.08 and 3.60 at FF.

Run 12's ``--record`` wrote ``runs/signoff.csv``, which run 14's has since replaced. ``signoff run signoff/bsr.toml --release -j 6`` ran on the same build with its own output folder, from 10:08 UTC. It ended **SIGNOFF PASS bsr: 29 passed**; not applicable: frozen, antenna, rebuilt, levels and faults. The record check compared the figures with run 12's ``runs/signoff.csv``: 25 of 25 items passed.

Closure run 13: the fix with the branch-buffer moves (trial, not adopted)
--------------------------------------------------------------------------

This was ``make signoff`` of commit f2947e3, which is 879ff6a with ``CLOCK_BRANCH_MOVE = 1``. It ran from an empty build folder at 8 threads, 07:26 to 09:45 UTC, beside run 12.
- Its databases up to global route were byte for byte those of closure run 11, which had started from run 10's placement.
- The ECO's two passes made 562 / 282 / 347 and then 58 / 36 / 26 new cells, as in run 11. The new hold sessions then added 15 and 5 buffers.
- The first of those sessions read ``u_sched_mem`` ``wd_in[8]`` at -25.7 ps (18 ps SRAM uncertainty, 8 ps margin) and repaired it.

Sign-off ended **SIGNOFF FAIL, 27 passed; failed: slack**.
- Hold: met, +6.5 ps at FF in every mode.
- Setup: func_a at SS missed by 3.9 ps on one endpoint.

**Path read.** The missed path runs from ``u_interp/pipe_chain[0]`` to ``u_interp/sum_rows_im[330]``. It was read on the final database with sign-off's SS parasitics, and in the second pass's slow session on that session's extraction.
- The slow session read +18.9 ps, above its 15 ps margin, and so left the path as it was.
- From the start of the path to ``u_interp/load_slew17051`` the two readings differ by 9 ps. That buffer (BUFx16f, 40 loads, 38 fF) was added by the first pass.
- The largest part of the loss is in that buffer and the NOR2 ``_23901_`` that follows it: 53.3 to 64.7 ps and 66.4 to 78.5 ps. The load of each is the same to 0.4 fF.
- The cause is the re-route, which routes every net again along its guides. It laid that 40-load net with more resistance, and the path lost 22.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 11 (trial)
     - Closure run 13 (trial)
   * - sign-off verdict
     - SIGNOFF FAIL, 27 passed; slack
     - SIGNOFF FAIL, 27 passed; slack
   * - setup, func_a, SS
     - +9.5 ps
     - -3.9 ps, 1 endpoint
   * - hold, FF
     - -0.034 ps, 1 endpoint
     - +6.5 ps

The hold fix works with either clock tree. Run 13's setup miss led to closure run 14.

Closure run 14: the branch moves with a 25 ps setup margin in the slow ECO session (adopted)
---------------------------------------------------------------------------------------------

**Fix.** Commit 8356212 raises the slow ECO session's setup margin from 15 to 25 ps, from the
22.8 ps that run 13's re-route took from a path that the session had left at +18.9 ps. The
sign-off constraints are unchanged.

**Run.** ``make signoff`` of commit 8356212 at 8 threads, in a copy of closure run 13's build
folder, 09:58 to 11:26 UTC. Only ``flow/eco.mk`` differs from run 13's commit, so the stamps rebuilt
the ECO onward; the stages before it are run 13's, which were made from an empty build folder.

- ECO, first pass: 562 and 282 hold buffers at FF, then 347 new and 34 resized cells at SS; the
  slow session ended at +20.1 ps against its 25 ps margin.
- Second pass: 61 and 39 hold buffers, 19 new and 39 resized cells at SS (ended at +22.7 ps), then
  10 and 3 hold buffers in the final hold sessions. Both re-routes ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 12 (879ff6a)
     - Closure run 14 (8356212)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - **SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - setup, SS, func_a / func_b / shift
     - +16.2 / +621.8 / +668.0 ps
     - +19.7 / +605.2 / +669.2 ps; worst ``u_issue/e_fold`` to ``u_rotator/act_p[47]``
   * - hold, FF, func_a and func_b / shift
     - +4.2 / +4.2 ps
     - +7.1 / +6.8 ps
   * - hold, SS and TT, func_a / func_b / shift
     - SS +23.7 / +23.7 / +20.5, TT +15.8 / +15.8 / +13.1 ps
     - SS +23.7 / +23.7 / +23.7, TT +15.8 / +15.8 / +13.1 ps
   * - clock pin slew, TT
     - 47.4 ps
     - 46.8 ps
   * - clk_core insertion, SS, func_a / func_b (own clock report, final database)
     - 342.9 / 345.2 ps
     - 322.2 / 324.7 ps
   * - clk_core skew, SS / FF
     - 65.0 / 63.1 ps
     - 45.8 / 38.8 ps
   * - clk_cfg insertion, SS, func_a / func_b
     - 325.3 / 327.6 ps
     - 335.6 / 338.1 ps
   * - placed cells, SLVT
     - 55,262, 3.30%
     - 55,075, 3.28% (1,804)
   * - cell area, wire, power in the func_a workload
     - 7,406.0 um^2, 400,384 um, 68.1 mW
     - 7,392.1 um^2, 399,410 um, 68.1 mW (estimate)

Own checks of run 14:
- Row density 0.434; IR drop 1.86% (VDD) and 2.05% (VSS); power 68.99 / 33.85 mW in func_a /
  func_b at TT. IR and power are estimates.
- Views, views-check and views-check-broken, shift-sim and shift-sim-broken, xcheck, the clock
  report, mux-gate-broken and the RTL bench's switching run: all passed.
- mux-gate-SS and mux-gate-FF failed only on the low pulses:
  - SS: 0.4426 / 0.4216 / 0.3923 ns at the mux output, a leaf and ``clk_core_out``;
  - FF: 0.4571 / 0.4492 / 0.4384 ns;
  - longest switch 2.17 and 3.64 cycles at SS, 2.08 and 3.60 at FF; 0 samples lost.

**Decision.** Run 14 meets every sign-off check, and it keeps more margin than run 12 in setup,
hold, clk_core insertion (25.3 ps left against 4.8) and skew. The flow of 8356212 is adopted:
``CLOCK_BRANCH_MOVE = 1`` and a slow-session setup margin of 25 ps. ``runs/signoff.csv``, the
README and the integration notes carry run 14's figures. ``signoff run signoff/bsr.toml --release -j 6`` on run 14's build, with its own output folder (from about 11:52 UTC), ended **SIGNOFF PASS bsr: 29 passed**; the record check compared the figures with run 14's ``runs/signoff.csv``: 25 of 25 items passed.

