Closure runs 6 to 8: phase sums, the ECO route along the old guides, two ECO passes
===================================================================================

This record covers three whole runs, one synthesis trial carried to global route, three ECO-only
trials and the ECO-route trials that led to commit 822369e. Each whole run is ``make signoff``
from a clean clone with an empty build folder, at 8 threads, unless its section says otherwise.

- **Run 6**, commit cc15cfe, started 17:35 UTC, stopped at global route (17:50).
- **Trial 6t**, cc15cfe's RTL with synthesis changed (below), 6 threads, 17:57 to 18:20 UTC,
  carried to global route only.
- **Run 7**, commit c3e7beb, started 17:51 UTC as commit 55b0fb8 and restarted at the floorplan
  at 18:00 UTC once c3e7beb had changed ``flow/config.mk``; ended 19:43.
- **ECO-only trials** of d83632c and 66f2e24 on run 7's routed database, at 7 threads.
- **Run 8**, commit 66f2e24, 19:53 to 22:21 UTC, with its ECO rerun in the same folder (its
  section says how). Its figures are the ones in the README and in ``signoff/pending``, and its
  ``signoff run --record`` figures are in ``runs/signoff.csv``.

Two whole runs, of commits 822369e and cc15cfe, had been started earlier on another machine,
which was shut down during their detailed routing; they left no result. The one of 822369e had
reached global route with the same figures as run 7 (-67.2 ps before the repair, +8.6 and
+10.1 ps after it), so the flow repeats across machines at 8 threads.

ECO route along the main global route's guides (commit 822369e)
----------------------------------------------------------------

Trials on the ECO database of closure run 5 (1,007 nets without wires after the three ECO
sessions), by hand, 8 threads:

- ``global_route -start_incremental`` after the ECO, on the routed database, rerouted 0 nets:
  this router's incremental mode finds no demand on a database that is already routed in detail.
- A full ``global_route`` with every wire kept routed only the 1,007 open nets (39,492 um) and
  left every other net its guides from the main global route. The detailed router, with the
  kept wires, then reported 582,386 violations at 30% of its first iteration and 1.29 million at
  80%, with connectivity errors, and was stopped.
- The detailed router on the unchanged routed database, with its wires kept, stopped with
  ``[ERROR DRT-1231] Pin u_loop/ti_shadow[46]$_DFF_P_/SE has no access point``.
- The same global route, then every signal wire destroyed and routed again along the guides:
  14,159 violations after the first iteration (19 minutes) and 1,770 after the second. The
  machine was shut down before it ended, so this trial gave no slack figure.

Commit 822369e puts the last of these in ``flow/eco_route.tcl``: only the open nets are routed
globally, every other net keeps the guides of the main global route, and all signal wires are
routed again along them. The script stops if a net of two or more pins has no guides. The same
commit raises the slow ECO session's setup margin from 5 to 15 ps: in closure run 4b that session
read +5.4 ps, repaired nothing, and sign-off read -5.95 ps after the re-route.

Four phase sums ahead of the swap and fold selects (commit cc15cfe, reverted in 55b0fb8)
-----------------------------------------------------------------------------------------

The setup misses of closure runs 4b and 5 both ran from a select register (``e_swap_chain[1]``,
``e_fold``) through the operand mux into the 24-bit phase add. Commit cc15cfe formed the four
sums (active or shadow phase, plus the own or the folded frequency) ahead of the selects. yosys
``equiv_simple`` and ``equiv_induct`` proved the rotator equal to its previous version (4,560 of
4,560 equivalence cells) and failed on a copy with the wrong shadow sum; the bench, mutants and
coverage passed with it (16, 2 and 3 items).

ABC's delay target was tried first, on the synthesized netlist alone: ``abc -D 700`` on the whole
design and ``-D 600`` on the rotator gave netlists identical to ``-D 941``, so the target is not a
lever with this script.

Run 6 showed the change to be worse:

.. list-table::
   :header-rows: 1

   * - Stage (func_a, SS)
     - Run 7 (RTL of ba1274d)
     - Run 6 (cc15cfe)
     - Trial 6t (cc15cfe, no opt_share)
   * - cells at synthesis
     - 42,686
     - 42,618
     - 43,455
   * - placement, after repair
     - 0.0 ps
     - -75.5 ps
     - +0.1 ps
   * - after the tree repair
     - +19.2 ps
     - -90.6 ps (``e_fold`` to ``act_p[47]``)
     - +15.1 ps (``u_loop/ti_sum[11]``)
   * - global route, before repair
     - -67.2 ps (``u_ctx/_8302_/ENA``), TNS -1.18 ns
     - -103.0 ps
     - -48.1 ps (``u_loop/fold_fq[0]``), TNS -2.15 ns
   * - global route, after the setup repair / after the hold sessions
     - +8.6 / +10.1 ps
     - stopped
     - +9.1 / +10.0 ps

Run 6's worst path ran from ``u_issue/e_fold`` through an AND3 into the first majority cell of the
carry chain, that is, with the fold select in front of the add again. The synthesis log gives the
cause: ``opt -full`` runs ``opt_share``, which merges two adders that share an operand by moving
the mux in front of them. It undid the four sums, and mapped the result worse than the original.

Trial 6t left cc15cfe's RTL and replaced that ``opt -keepdc -full`` with ``opt -keepdc -fast
-full`` and ``opt -keepdc``, which do not run ``opt_share``. The four sums then survive (837 more
cells, 1.6% more cell area), and the act_p paths are no longer the worst before the repair.
After the repair at global route, the trial ended within 1 ps of run 7, whose paths are spread
across the estimators, the loop filter and the rotator. The change was therefore not carried to
a whole run, and cc15cfe was reverted (55b0fb8).

Hold margin at the SRAM inputs (commit c3e7beb)
-----------------------------------------------

All but one of the FF hold misses of closure runs 4b and 5 were ``u_ctx/port_prof_data`` into
``wd_in`` of a profile store, which the ECO left at +8.0 ps and sign-off read at -3.4 to -3.6 ps.
The fast ECO sessions now set a hold uncertainty of 18 ps on the 15 SRAM clock pins, against
8 ps on every other clock pin. A pin's uncertainty replaces its clock's: on run 7's tree at FF,
``wd_in[0]`` of ``g_prof[0]`` read +5.41 ps with 8 ps and -4.59 ps with 18 ps. The sign-off
constraints are unchanged.

Run 7 (commit c3e7beb)
----------------------

``make signoff`` ran from 18:00 to 19:43 UTC (1 h 43 min on this machine: detailed route 18:51,
ECO with its route 19:22, GDS 19:24). Its stages up to the routed database gave the same figures
as closure run 4b (placement 0.0 ps, after the tree repair +19.2 ps, global route +10.1 ps).

- The ECO sessions: 637 hold buffers in func_a at FF (from -15.5 ps with the SRAM margin, to
  +8.0 ps), 378 in shift (from -22.3 ps), and in the slow session 236 buffers for slew and long
  wires, one resize and seven pin swaps for setup (+5.6 to +20.2 ps on its reading).
- The ECO route routed 2,315 open nets globally and 53,987 nets again along the guides, in
  25 minutes, with 0 violations.

Verdict **SIGNOFF FAIL**, 26 checks passed; failed: slack; open: electrical.

- **Hold is met** at every corner in every mode (worst +2.67 ps). The slack check failed on the
  two pending hold rows, which no longer match a miss.
- **Setup, func_a at SS:** -0.22 ps on 1 of 8,118 endpoints, ``u_issue/e_fold`` to
  ``u_rotator/act_p[46]``. The path has two long wires inside the carry chain
  (``u_rotator/place7079`` to ``place7078``, 82 um, 64 ps; ``u_rotator/_16275_``, 14.6 fF).
- **Slew at SS:** 6 pins, worst 343.6 ps, on two u_ctx nets driven by x1 cells:
  ``u_ctx/_3097_`` (an AO21x1 to one load 87 um away) and ``u_ctx/_3046_`` (a NAND2x1 to four
  loads over 64 um).
- Clocks passed, 33 of 33 items.
- Own clock report on the final database (``make clock-report``), func_a / func_b: clk_core skew
  64.0 / 64.0 ps at SS and 62.4 / 62.4 ps at FF; clk_core insertion at most 341.3 / 343.8 ps at
  SS; clk_cfg insertion at most 325.7 / 328.1 ps. The same report on the routed database before
  the ECO read 64.2 ps of skew and 342.0 ps of insertion at SS in func_a, so the ECO did not
  change the tree's timing. The latest sink, ``u_ctx/ce_prior_data[104]``, sits behind the split
  leaf ``clkbuf_4_2__f_u_ctx/_3968_``, 68 ps after its parent buffer. Closure run 4b had read
  41.7 ps of skew and 319.5 ps of insertion; the stages up to the routed database are the same,
  and its routed database is no longer at hand, so the cause of the difference was not found.
- Clock duty cycle (own gate-level check): low pulse 0.4426 / 0.4215 / 0.3922 ns at SS and
  0.4572 / 0.4491 / 0.4386 ns at FF at the mux, a leaf and ``clk_core_out``; switches 2.09 and
  3.65 cycles at SS, 2.08 and 3.60 at FF; 0 samples lost. Unchanged from run 4b.
- SLVT 3.20% of 54,968 cells. Power 68.1 mW in sign-off's func_a workload, and 68.98 mW in
  func_a and 33.85 mW in func_b from ``make power-modes`` at TT with the assumed macro power.
  Static IR 1.86% (VDD) and 2.05% (VSS). The power and IR
  figures are estimates (typical-only SRAM views, assumed macro power).

Re-route noise, read on run 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database (``5_route.odb``) and the final one were both extracted with the flow's
extraction and read back through a SPEF, in func_a at SS. The final database read -0.22 ps and
the same six slew pins as sign-off, so the flow's extraction agrees with sign-off here.

- Setup: of the endpoints within 30 ps of failing on the routed database, the worst moved by
  -7.2 ps (``act_p[47]``, +9.9 to +2.7 ps). ``act_p[46]`` read +5.5 ps on the routed database,
  +20.2 ps in the slow session after its pin swaps, and -0.22 ps at sign-off: the swaps' gain
  was not there.
- Slew: of the 3,706 input pins above 180 ps on the routed database, the ratio of final to
  routed slew was 1.00 at the median, 1.09 at the 95th percentile, 1.16 at the 99th and 1.32 at
  most (``u_ctx/_6776_/B``, 270.3 to 343.6 ps). The slow session's 10% slew margin (288 ps)
  left those pins alone.

Commit d83632c therefore runs the slow session without pin swaps and with a 30% slew margin,
and moves the ECO settings to ``flow/eco.mk``, so that a change to them reruns the ECO stage only.

ECO-only trial of d83632c on run 7's routed database
-----------------------------------------------------

The ECO stage of d83632c was run by hand on run 7's ``5_route.odb``, at 7 threads (beside the
next whole run at 8), 19:53 to 20:40 UTC, then ``signoff run signoff/bsr.toml --only
slack,electrical,clocks,parasitics``. This is not a whole run and gave no figure of record.

- The hold sessions did as in run 7. The slow session found 152 slew violations and 224 long
  wires and added 346 buffers (20 resizes); without pin swaps, its setup repair took ``act_p``
  from +5.6 to +12.9 ps (four Vt swaps and one upsize) and stopped there (RSZ-0062).
- **Slew was met** (0 pins over 320 ps at SS); the slew row no longer matched a miss.
- **Setup at SS: -5.2 ps** on 1 endpoint, ``u_interp/pipe_chain[0]`` to
  ``u_interp/sum_rows_im[402]``, which had read +43.3 ps on the routed database. The path now
  runs through two of the session's new buffers on the select's fanout (``u_interp/wire17305``,
  45 ps, and ``u_interp/load_slew17182``). The setup repair that followed them in the same
  session did not take this endpoint up.
- **Hold at FF: -1.5 ps** on 1 endpoint in func_a and func_b, ``u_cfg/win_addr[8]`` to
  ``addr_in[4]`` of the profile store ``g_prof[0]``, through ``u_cfg/_1096_``, an INVx2 of the
  RVT set, which the slow session had resized after the hold repair. Shift hold was met.

A session times a net that its own repairs split or rewired on that net's old extracted wires,
and the routing that follows is the first to show the real ones. Commit 66f2e24 therefore runs
the ECO in two passes: the three repair sessions and the ECO route, then the same again on the
extraction of the first pass's routing.

ECO-only trial of 66f2e24's second pass
---------------------------------------

The second pass of 66f2e24 was run by hand on the trial's first pass above (the first pass is
the same script at the same thread count), at 7 threads, 20:45 to 21:30 UTC, then the same
``signoff run --only``. Not a whole run.

- The second pass's sessions started from the trial's misses (-1.5 ps hold in func_a at FF,
  -6.3 ps in shift at FF, -5.2 ps setup) and made small changes: 70 and 47 hold buffers, then 31
  buffers for 32 slew violations and five Vt swaps for setup (14 endpoints, to +17.3 ps on the
  session's reading). The ECO route redid all wires along the guides with 0 violations.
- **Setup and slew were met.** Both pending rows no longer matched a miss.
- **Hold at FF: -0.23 ps** on 2 endpoints in each mode, ``u_ctx/port_prof_data[60]`` into
  ``wd_in[60]`` of the profile store ``g_prof[1]``, a path that already had two hold buffers.

Run 8 (commit 66f2e24)
----------------------

``make signoff`` was started from a clean clone of d83632c at 19:53 UTC, at 8 threads, and built
every stage up to the routed database (20:41). Its ECO was stopped by mistake at 20:43, in the
shift session of the first pass. The clone was then brought to 66f2e24, which changes only the
ECO stage's files, and ``make signoff`` was run again in the same folder: the content stamps
kept every stage up to the routed database and reran the ECO, the final stage, GDS, sign-off
and the own checks (20:43 to 22:21). The stages up to the routed database gave the same figures
as runs 4b and 7. This run is therefore a whole run of 66f2e24 but not one made in one go.

- The ECO's two passes made the same changes as the two trials above, to the cell, at 8 threads
  instead of 7: 637, 378 and 346 new cells in the first pass, 70, 47 and 31 in the second; both
  ECO routes ended with 0 violations (30 and 28 minutes of detailed routing).

Verdict **SIGNOFF FAIL**, 26 checks passed; failed: slack and electrical.

- **Setup is met** in every mode at every corner (worst +13.5 ps, func_a at SS, from the
  sign-off figures). The slack check failed on the pending setup row, which no longer matches a miss.
- **Slew is met.** The electrical check failed only on the pending slew row.
- **Hold at FF: -0.23 ps** on 2 endpoints in func_a, func_b and shift, the path of the second
  trial above (``u_ctx/port_prof_data[60]`` into ``wd_in[60]`` of ``g_prof[1]``). Its hold
  buffer ``u_ctx/hold10622`` was moved one row by the second pass's slow session, in
  legalization, after the hold sessions. SS and TT met.
- Clocks, rtl, equivalence, crossings, DRC, LVS, gate simulation, power, IR, mutants and coverage
  passed, 26 checks in all.
- Own clock report on the final database, func_a / func_b: clk_core skew 65.8 / 65.8 ps at SS and
  63.9 / 63.9 ps at FF; clk_core insertion at most 344.7 / 347.1 ps at SS (limit 350); clk_cfg
  insertion at most 327.5 / 329.8 ps at SS. All met, with 2.9 ps left on insertion in func_b.
- Clock duty cycle (own gate-level check): low pulse 0.4426 / 0.4214 / 0.3921 ns at SS and
  0.4571 / 0.4490 / 0.4385 ns at FF at the mux, a leaf and ``clk_core_out``; switches 2.10 and
  3.65 cycles at SS, 2.08 and 3.60 at FF; 0 samples lost.
- SLVT 3.30% of 55,226 cells; cell area 7,403 um^2; wire 400,330 um. Power 68.1 mW in sign-off's
  func_a workload, and 68.98 mW in func_a and 33.86 mW in func_b from ``make power-modes`` with
  the assumed macro power; static IR 1.86% (VDD) and 2.05% (VSS). Power and IR are estimates
  (typical-only SRAM views, assumed macro power).

With the pending list rewritten to run 8's misses, ``signoff run signoff/bsr.toml --only
slack,electrical`` on run 8's build folder (22:29 to 22:33 UTC) read slack OPEN (the two hold
rows) and electrical PASS. The other 24 checks of the whole run had passed, so run 8 with that
list would read SIGNOFF OPEN; this was not run as one whole sign-off.

Commit 782ad17 locks every cell that the slow session neither added nor resized before its
legalization, so that no hold buffer moves after the hold sessions. It is in no whole run yet.

Run 9 (commit 782ad17)
----------------------

Run 8's build folder up to the routed database was copied, and ``make signoff`` of 782ad17 rebuilt
the ECO, final stage, GDS, sign-off and own checks (22:30 UTC to about 00:10). Sign-off: 26
checks passed; slack and electrical failed only on the pending rows for setup, hold and slew,
which no longer matched a miss. Setup, hold and slew were therefore met at every corner in every
mode. The rows were removed after this run; a sign-off with the new list was not run, and the
README figures are still those of run 8.
