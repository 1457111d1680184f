ECO 1: clearable event counters on release 1.0's database (release 1.1)
========================================================================

A write to ``OVF0``, ``OVF1`` or ``REFUSE_COUNT`` now clears that counter at one clk_core edge
(interface specification, Counter clear), and answers SLVERR while the core domain is in reset.
The change is ``eco/eco1.patch`` (RTL, bench, model and bench list), built as a functional ECO on
the final database of release run 3 (release 1.0, commit 2f698f4) by ``make eco1``, and signed
off by ``make signoff-eco1`` with ``signoff/bsr_eco1.toml``.

Run
---

``make signoff-eco1`` at the flow's pinned 8 threads, in a copy of release run 3's build folder
(``cp -a``; no stage of release 1.0 ran again), on 2026-12-24. The run was not one make call:

- 21:11 to 21:54 UTC, commit 1aae521: synthesis to the routed DEF, then the final database read back from that DEF. Its
  timing of the new cells read -53 ps of hold in shift. The cause was the database, not the
  layout: a database read from a DEF has no module hierarchy, and its parasitics file left
  47,477 drivers unannotated in OpenSTA.
- The final stage was then changed to copy the routed nets' wires into the placed database
  (``flow/eco1_wires.py``); that database writes the routed DEF back byte for byte.
- 22:05 to 22:33 UTC, from the routed DEF on. A first restart re-ran the route's first step,
  which rewrote the route list before it was stopped; the five nets that the violation reports
  had added were put back into ``build/eco1/route_nets.txt`` by hand from ``def_hold.py
  compare``'s list of differing nets, and ``compare`` then passed with them.

A single ``make signoff-eco1`` from release 1.0's build folder has therefore not run yet.

How the ECO is built
--------------------

1. The patch is applied to a copy of the sources in ``build/eco1/src``, and the copy is
   synthesized with release 1.0's script and settings.
2. ``flow/eco1_cone.tcl`` takes from that netlist the fan-in cones of the changed registers: the
   48 counter bits and ``u_cfg/axi_bresp[1]``, the SLVERR bit. ``axi_bresp[0]`` (DECERR) keeps
   its function and is not touched. The cones hold 252 cells and end on 96 leaf nets, each found
   in the database by its driving register's name and pin.
3. ``flow/eco1_patch.tcl`` adds the 252 cells under their unit's name with ``eco1_``, connects
   the changed registers' D pins to them, and removes the gates that no longer reach a load:
   164 cells, all in the three counters' and the response bit's old next-state logic. Each new
   cell starts at the mean of the pins it connects to, and the detailed placer puts it on free
   sites with every other cell locked (maximum displacement 12.4 um). Fill within a few microns
   was taken out first; of 16,996 fill cells, 716 lay under new cells, the rest went back under
   their own names, and ``flow/eco1_fill.tcl`` filled the remaining gaps with 516 new fill cells.
4. The 365 nets whose pins changed lost their wires. ``scripts/eco_blockers.py`` added the 243
   held nets whose M1 or M2 metal lay over a new cell's pins, since the router cannot move a held
   wire away from a pin. ``scripts/def_hold.py`` turned every other net into special wiring in a
   scratch DEF, ``flow/eco_hold_route.tcl`` routed the list, and the routed nets were spliced
   back into the patched DEF. The first route ended with 3 violations
   after 25 iterations, and the second with 2; each time the held nets that the report named
   (``u_ctx/_2071_``, ``u_ctx/_2804_``, ``u_ctx/net15991``, then ``net7749`` and
   ``u_ctx/_2083_``) were added, and the third route of 613 nets ended with 0 violations.
5. ``def_hold.py compare`` checked that every held net's wiring is byte for byte that of release
   1.0's DEF, that the 164 removed nets are gone, and that every routed net is connected.
   ``compare: 55999 held nets, 0 differences; 613 routed nets, 0 not connected``.
6. ``flow/eco1_wires.py`` copied the routed nets' wires into the placed database, and
   ``flow/eco1_final.tcl`` checked that it writes the routed DEF back, then wrote the netlist and
   the extraction. ``flow/gds.py`` wrote the GDS from the DEF.
7. ``make eco1-timing`` timed the paths through the new cells in every mode at SS and FF on the
   extracted wires. It passed, but it was wrong: it took the first path that
   ``find_timing_paths`` returned and not the worst, and it did not look at paths that only
   pass the new loads. Both are fixed in this commit (``-sort_by_slack`` and the design's worst
   slack), and the fixed session reads the same -36.5 ps as sign-off.

Sign-off
--------

``signoff run signoff/bsr_eco1.toml --record`` ended **SIGNOFF FAIL bsr_eco1: 27 passed;
failed: slack, goals**; not applicable: antenna, rebuilt, levels, faults, record. Release 1.1 is
therefore not declared on this run.

- **frozen** passed, 8 of 8: ports, clock tree, logic, placement, pins, pin order and outline
  unchanged but for the 49 changed registers and the 164 removed cells that ``frozen.except``
  lists, and no except entry unmatched. Figures: 252 cells added, 164 removed, 0 resized,
  0 moved, 773 nets re-routed.
- **rtl** (ECO netlist against the patched RTL), **equiv**, **bench** (17 runs with
  ``counter_clear``), **gatesim** (22 items, the new run on both netlists), **coverage** and
  **mutants** on the patched RTL, **crossings**, **drc**, **lvs**, **routing** and the rest
  passed.
- **slack** failed on two items at SS in func_a:

  - setup -36.5 ps, ``u_clk/cfg_phase`` to ``u_ingress0/ovf_count[8]``, 3 endpoints. The new
    clear path runs from the clock unit (south centre) through the configuration block (north)
    to the ingress counters (west edge) in x1 cells: ``u_clk/eco1_069`` (INVx1) drives 11.9 fF
    with 197 ps of slew, and the old net of ``cfg_phase`` now carries 13 loads with 300 ps.
  - output setup -20.1 ps, ``u_clk/core_off`` to ``fft_sym_start``, 4 endpoints. This start
    path gains no new cell; the new cone's copy of the inverter after ``core_off`` hangs on its
    output net, and the added load slows the start path.
- **goals** failed on ``nets_rerouted``: 773 against at most 700. The figure counts the 613
  routed nets, the 164 removed nets and nets whose pins changed.
- Own checks on the ECO database: views, views-check, slvt, density, shift-sim, eco1-xcheck,
  clock-report and power-modes passed; mux-gate-SS and mux-gate-FF failed on the low pulse, as
  in release 1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run 3)
     - ECO 1 (this run)
   * - setup, SS, func_a / func_b / shift
     - +19.7 / +605.2 / +669.2 ps
     - -36.5 / +548.4 / +668.6 ps
   * - hold, FF, func_a / shift
     - +7.1 / +6.8 ps
     - +7.3 / +6.5 ps
   * - clock pin slew, TT
     - 46.8 ps
     - 46.6 ps
   * - cell area, wire
     - 7,392.1 um^2, 399,413 um
     - 7,399.4 um^2, 401,899 um
   * - power, func_a workload (estimate)
     - 68.12 mW
     - 68.14 mW
   * - IR drop, VSS (estimate)
     - 2.05%
     - 2.05%

Attempt 1 at the two misses (not adopted)
------------------------------------------

The trial was run from 22:26 to 23:27 UTC, at 6 threads, in a scratch copy on closure run 14's
final database. That database is byte for byte release 1.0's, but the copy is not release run
3's build folder. The trial made two changes to the patch session, which are not in this
commit's flow:

- It put one buffer (BUFx4) between each leaf net and the new cells, at the leaf's driver, so
  that a start net gains one pin and no long wire. This added 96 buffers.
- It sized every new cell whose net spans more than 15 um up to the strongest cell of its family
  up to x4. This changed 60 cells.

On placement parasitics, the clear path to ``u_ingress0/ovf_count[8]`` read +230.2 ps and
``fft_sym_start`` read +48.5 ps. The first build had read +42 ps on the clear path at that
stage. The larger cells cover more pins, so 328 held nets lay over new pins, where the first
build had 243, and the route list grew to 789 nets. The held-wire route did not converge in its
three rounds: 2, then 3, then 5 violations (3 end-of-line keep-outs, 1 spacing, 1 short). No
routed database and no sign-off came of it.

The second attempt kept the sizing and the leaf buffers where the new loads lie far from the
driver, moved the new cells to sites clear of held wires, and routed in one round; its sign-off
passed (run record ECO 1, run 2, ``2026-12-25-eco1-2.rst``).

What was not rerun
------------------

- The own checks' runs on broken copies (mux-gate-broken, shift-sim-broken, views-check-broken)
  were not repeated on the ECO; they showed on release 1.0 that the checks fail.
- The scan chains are release 1.0's, since the ECO adds no flop; ``shift-sim`` ran on the ECO
  netlist with them.
- The OVF0 and OVF1 counters are not driven to saturation by the bench: that needs about
  533 us of dropped words. ``REFUSE_COUNT`` is saturated and cleared.
- The bench places no overflow with the clear edge inside its synchronizer window, where the
  order is free by the interface specification.
