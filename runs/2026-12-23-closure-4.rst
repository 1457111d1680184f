Closure run 4: shift timing in the flow, the tree below the clock gates, the phase accumulator
==============================================================================================

This record covers two whole runs and two ECO-route trials. Each whole run is ``make signoff``
from a clean clone with an empty build folder, at 8 threads; the two ran side by side.

- **Run 4a**, commit 773133e, 08:28 to 11:58 UTC. It carries the flow fixes below and the
  first rotator change.
- **Run 4b**, commit ba1274d, 09:05 to about 12:40 UTC. It adds the per-chain swap registers.
  Its figures are the ones in the README and in ``signoff/pending``; its ``signoff run
  --record`` figures are in ``runs/signoff.csv``.

Causes found and fixes
----------------------

1. **The flow timed shift without the path from scan_clk to the clk_core root** (commit
   8a0b7f7). In shift, test_mode is held at 1, and it drives the ENA of the test clock gate
   ``u_clk/u_test_gate``. An ICG whose ENA is held at 1 passes no edge in OpenSTA, so clk_core,
   generated at the root from scan_clk, lost the 42 ps from the pin to the root, while clk_cfg
   kept them through its mux. Every cfg-to-core hold path in shift was therefore timed 42 ps too
   kindly. On closure run 3's final database, the flow's shift session read +10.1 ps on
   ``u_cfg/win_addr[10]`` to the context store's ``addr_in[5]``, and sign-off read -31.5 ps. The
   flow's shift sessions now lift the case analysis at that ENA pin only, and keep test_mode at 1
   on every other pin that it reaches. The same session then reads -31.52 ps, as sign-off does.
   The session stops if clk_core reaches its root with no arrival. A copy without the lift was
   run once and stopped with that error, as it should.
2. **The tree below the clock gates** (commit 34c0933).
   - Clock gates with more than eight registers get ICGx3 before the tree is built, so that the
     tree builder balances against their real delay (58 gates).
   - A gate is raised one level only if its earliest register, not the mean of its registers,
     stays within the band.
   - BUFx12 leaves whose registers span more than 30 um are split at the widest gap. A leaf
     buffer more than 10 um from the centre of its registers moves there. On release 2 the leaf
     ``clknet_4_0__leaf_u_ctx/_3968_`` had its twelve registers within 4 um and its buffer
     40 um east of them.
   - On release 2's placement, with placement parasitics at SS, the register skew went from
     72.5 to 40.7 ps, and the slew at those registers' clock pins from 50.9 to 18.8 ps.
   - In run 4b, 8 leaves were split, 30 moved and 24 gates raised.
3. **The phase accumulator** (commits 773133e and ba1274d). The change review is in the design
   review (R-1 to R-5), and the change list in the specification.
   - Release 2's setup miss started at ``e_chain``, which selected the adder's operands through
     four buffers. After 773133e each chain adds its own state. The late input then became the
     shared swap select: ``u_issue/e_tag`` through an inverter, a NAND and three buffers. It
     read -30.2 ps after the tree repair, -75.8 ps at global route and -81.8 ps at sign-off, all
     in run 4a.
   - Commit ba1274d gives each chain a swap register of its own. yosys ``sat -tempinduct``
     proves the registers' identity, and ``equiv_induct`` proves the rotator equal to its
     previous version with that input.
   - Run 4b met func_a at SS at placement (0.0 ps), after the tree repair (+19.2 ps) and after
     global route (+10.1 ps).

ECO-route trials (not in the flow)
----------------------------------

- **Keeping every unchanged net's wires in the ECO route.** Tried twice on closure run 3's
  database. The global route routed only the 1,197 open nets. In the first try the detailed
  router also routed every net that kept its wires, from the old guides. In the second try the
  kept nets' guides were cleared, and only the open nets were assigned tracks. Both tries
  reported 603,000 violations at 30% of the first iteration and 1,556,755 at its end, and were
  stopped. This router does not take the kept wires as routing it can work around. The ECO
  route still routes every signal net again.
- **A hold margin of 20 ps in the ECO** (on run 4b's routed database). The shift session found
  4,814 endpoints within the margin. It stopped at the 5% buffer limit (RSZ-0060), at -7.2 ps
  after 2,985 buffers. The margin stays at 8 ps (commit 1303fe1).

Sign-off, release run 2 against runs 4a and 4b
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release run 2 (6d876a3)
     - Run 4a (773133e)
     - Run 4b (ba1274d)
   * - setup, func_a, SS
     - -9.3 ps, 2 endpoints
     - -81.8 ps, 74 endpoints (e_tag to act_p)
     - -5.95 ps, 2 endpoints (``e_swap_chain[1]`` to ``act_p[46]``)
   * - hold, func_a and func_b, FF / TT
     - -10.7 ps (3) / met
     - -17.5 ps (2) / -3.5 ps (1)
     - -3.4 ps (9) / met
   * - hold, shift, FF / SS / TT
     - -25.6 ps (130) / -2.7 / -13.8 ps
     - -17.5 ps (3) / met / -3.5 ps (1)
     - -3.8 ps (12) / met / met
   * - slew, SS
     - 27 pins, worst 593 ps
     - 21 pins, worst 408 ps
     - 11 pins, worst 332.5 ps
   * - clock-pin slew, TT
     - 80.95 ps, 19 pins
     - met
     - met
   * - clk_core skew, SS / FF (own clock report)
     - 89.2 / 57.5 ps
     - 69.6 / 52.9 ps
     - 41.7 / 41.5 ps
   * - clk_core insertion, SS, func_a / func_b
     - 342.1 / 345.2 ps
     - 330.3 / 332.1 ps
     - 319.5 / 322.2 ps
   * - clk_cfg insertion, SS, func_a / func_b
     - 332.0 / 335.1 ps
     - 329.6 / 331.4 ps
     - 327.5 / 330.2 ps
   * - verdict
     - FAIL, 25 passed
     - FAIL, 25 passed
     - FAIL, 25 passed

Reading the results:

- The clocks check fails in runs 4a and 4b only because the pending row for clock-pin slew no
  longer matches a miss, and sign-off asks for the row to go. The row is now removed.
- Every other check that passed in release run 2 passed again in run 4b: rtl, equivalence,
  crossings, DRC, LVS, gate simulation, mutants and coverage among them.

Remaining misses of run 4b, read from its reports
-------------------------------------------------

- **Setup, 2 endpoints.** ``u_issue/e_swap_chain[1]`` to ``u_rotator/act_p[46]`` and
  ``act_p[47]``. The 24-bit add is a chain of majority and AO/OA cells of about 600 ps at SS.
  The swap register is clocked late, at 292 ps, behind the slow branch ``clkbuf_4_6_0``. Its
  output reaches the operand select through an inverter and two fanout buffers, 267 ps after its
  own clock edge.
- **Hold at FF.**
  - Five paths are ``u_ctx/port_prof_data`` into ``wd_in`` of the profile store
    ``g_prof[0]``, whose macro hold is 50 ps.
  - One is ``u_ctx/u_ports.flight_state[1]`` to ``ce_prior_state[1]``.
  - In shift, one more is ``ce_prior_data[127]`` to ``port_prof_write[0]/SI``.
  - The ECO sessions ended at +8.0 ps. The full re-route that follows moves these paths by up to
    12 ps.
- **Slew at SS, 11 pins, at most 332.5 ps.** They sit on two long u_ctx nets that the re-route
  laid out anew:
  - ``u_ctx/_3137_``: an AO21x1 driving one load 87 um away;
  - ``u_ctx/net7411``: a BUFx6f driving 19 loads over 99 x 22 um.
- **The clock duty cycle (own check, gate level).**
  - Low pulse at SS: 0.4426 ns at the mux output, 0.4216 ns at a leaf and 0.3923 ns at
    ``clk_core_out``.
  - At FF: 0.4571, 0.4491 and 0.4389 ns.
  - No switch narrows a pulse. Switches took 2.17 and 3.63 cycles at SS, and 2.08 and 3.60 at
    FF, with 0 samples lost.
  - The cause is unchanged from release run 2.

Run 4a's slew misses showed how the re-route acts. The 168 um net ``u_ctx/net8204`` (a BUFx2
driving six loads along one row) had 263 ps of slew at SS in the slow ECO session, before the
re-route, and 408 ps at sign-off. Commit 0b026c6 buffers signal wires over 100 um in the slow ECO
session.

Closure run 5: the ECO with long wires buffered (ECO only)
---------------------------------------------------------

The ECO stage of commit 1303fe1 was run by hand on run 4b's routed database (``5_route.odb`` of
ba1274d), 12:04 to 13:26 UTC at 8 threads. Its slow session buffers signal wires over 100 um
(commit 0b026c6). The hold margin stayed at 8 ps. Then ``signoff run signoff/bsr.toml --only
slack,electrical,clocks,parasitics`` ran in that clone, with the pending list of before d415842.
This is not a whole run, and run 4b stays the figure of record.

- The slow session added 236 buffers. The ECO route ended with 0 violations.
- **Slew:** 1 pin over, 321.9 ps at SS (``u_ctx/_6776_/B``), against 11 pins at 332.5 ps in
  run 4b.
- **Hold at FF:** -3.6 ps on 5 endpoints in each mode, all ``u_ctx/port_prof_data`` into
  ``wd_in`` of ``g_prof[0]``, against -3.4 / -3.8 ps on 9 / 12 endpoints.
- **Setup at SS:** -23.9 ps on 6 endpoints, ``u_issue/e_fold`` to ``act_p[46]``, against
  -5.95 ps on 2. The new buffers and the re-route moved the fold select's path. The slow session
  had repaired setup on the wires before the re-route.
- **Clock-pin slew:** met. The clocks check failed only on the stale pending row.

The long-wire buffering nearly closes slew. Setup then depends on the same re-route noise as
hold. Both need an ECO route that keeps the repaired wires, and this router does not give one
yet (the two trials above).
