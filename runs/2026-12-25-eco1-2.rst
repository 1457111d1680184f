ECO 1, run 2: release 1.1 on release 1.0's database
===================================================

The functional ECO of release 1.1 (clearable ``OVF0``, ``OVF1`` and ``REFUSE_COUNT``; interface
specification, Counter clear) built again on the final database of release run 3 (release 1.0,
commit 2f698f4), with the second attempt at the misses of the first ECO run (run record ECO 1,
``2026-12-24-eco1.rst``). It ends **SIGNOFF PASS bsr_eco1: 29 passed**.

Run
---

One ``make signoff-eco1`` of commit f10a6d1, at the flow's pinned 8 threads, in a fresh clone
whose build folder was a copy (``cp -a``) of release run 3's build folder, with nothing else
started in that folder. 2026-12-25, 00:56:10 to 01:33:19 UTC (37 min 9 s). No stage of release
1.0 ran again: make went from the patched sources straight to the ECO's stages. A trial of the same
flow on a copy of closure run 14's database (byte for byte release 1.0's) wrote the same placed
and routed DEF as this run (equal md5).

The first try of this run, on commit a3904ca, was stopped after its route: a sign-off of the
trial had shown that the three ECO rows in ``signoff/pending`` no longer fail, and sign-off fails
a pending row under which nothing fails. f10a6d1 removes them; the run above started anew from
an empty ``build/eco1``.

What changed against the first ECO run
--------------------------------------

The change, the cones (252 cells, 49 changed registers), the 164 removed gates and the sign-off
configuration's ``frozen.except`` list are those of the first run. Three things changed in the
flow, and one goal:

- **Leaf buffers where the new loads are far** (``flow/eco1_patch.tcl``, ``ECO1_LEAF_REACH`` =
  20 um). A leaf net whose new loads lie more than 20 um from its driver feeds them through one
  ``BUFx4_ASAP7_75t_L`` at the driver, so the start net gains one pin beside its driver and no
  long wire. 21 of the 96 leaves took one, among them ``u_clk/core_off``'s and
  ``u_clk/cfg_phase``'s output nets (new loads up to 77.5 um away); 75 kept their new loads, all
  within 20 um. Attempt 1 had buffered all 96.
- **Sizing of the new cells on long nets** (``ECO1_LONG_NET`` = 15 um), as attempt 1: 58 new
  cells whose output net spans more than 15 um took the strongest cell of their family up to
  x4. No start cell was resized.
- **Sites clear of held wires** (``scripts/eco_sites.py``). The router cannot move a held wire
  away from a new pin, so every held net whose M1 or M2 metal covers a new cell's pins must be
  routed again. After the detailed placer, each new cell is tried on the free sites within 6 um
  and 8 rows of its place, nearest first, and takes the nearest where its pins cover no further
  held net. The held nets over new pins fell from 281 to 5, and 212 of the 273 new cells moved.
  The first run had 243 such nets, attempt 1 had 328.
- **Route rounds** (``flow/eco1.mk``, ``scripts/eco_blockers.py --drc``). A round that leaves
  violations is spliced in, and the next round routes only the nets that the violations name and
  every net with metal within 0.15 um of a violation, on its layer or the layers next to it, with
  everything else held, the last round's wires too; at most six rounds. In this run the first
  round ended clean, so no later round ran, and this part of the flow has not run on a real
  violation yet.
- **Timing of the touched paths** (``make eco1-timing``). Besides the paths through the new
  cells, every path through a routed net is timed. An endpoint below 0 there is timed again on
  release 1.0's database in the same mode and corner (``flow/eco1_base_timing.tcl``), and fails
  if release 1.0 reads a better slack there. The first run's check of the whole design's worst
  slack is gone: this session's view of shift times functional clk_core to clk_cfg hold paths
  that sign-off does not judge, and release 1.0 itself reads -25.1 ps on one of them in it.
  The comparison was seen to fail once on a bad input: ``tests/cases/eco1_negative_worse.txt``
  gives that endpoint -50 ps, and the session ended ``1 made worse by the ECO`` with an error.
- **Goal** ``cells_added``: at most 273, from 252, for the 21 leaf buffers; the reason is in
  ``signoff/bsr_eco1.toml``. The other goals stand: 0 moved, 0 resized, at most 164 removed and
  at most 700 nets re-routed.

Changed cells and nets
----------------------

From the logs of this run (``build/eco1/logs``) and sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO run
     - This run
   * - cells added (cones + leaf buffers)
     - 252
     - 273 (252 + 21)
   * - cells removed
     - 164
     - 164
   * - start cells resized or moved
     - 0 / 0
     - 0 / 0
   * - new cells sized up
     - 0
     - 58
   * - held nets over new pins
     - 243
     - 5
   * - nets routed (changed + held nets over new pins + rounds)
     - 613 (365 + 243 + 5), three rounds
     - 391 (386 + 5 + 0), one round
   * - ``nets_rerouted`` (sign-off)
     - 773
     - 555

``def_hold.py compare`` against release 1.0's DEF: ``56242 held nets, 0 differences; 391 routed
nets, 0 not connected, 0 too close to a held non-default wire``. The final database writes the
routed DEF back byte for byte (``eco final``).

Sign-off
--------

``signoff run signoff/bsr_eco1.toml --record`` (inside ``make signoff-eco1``): **SIGNOFF PASS
bsr_eco1: 29 passed**; not applicable: antenna, rebuilt, levels, faults, record. Frozen passed
8 of 8 with 273 added, 164 removed, 0 resized and 0 moved; goals passed 8 of 8 with 555 nets
re-routed. rtl (ECO netlist against the patched RTL), equiv, bench (17 runs with
``counter_clear``), gatesim (22 items), coverage, mutants, crossings, DRC, LVS and routing
passed. ``runs/signoff.csv`` holds the recorded figures.

Own checks on the ECO database (``make signoff-eco1``): eco1-xcheck, views, views-check, slvt,
density, shift-sim on the ECO netlist, clock-report, power-modes and the mux switching report
passed; mux-gate-SS and mux-gate-FF failed on the gate-level low pulse, as in release 1.0, so
``make signoff-eco1`` exits non-zero on them.

``signoff run signoff/bsr_eco1.toml --release -j 6`` on the same build (01:34 to 01:59 UTC):
**SIGNOFF PASS bsr_eco1: 30 passed**; not applicable: antenna, rebuilt, levels, faults; record
25 of 25.

Timing through the new cells and the routed nets (``make eco1-timing``, OpenROAD on the
extraction of the routed wires):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, new cells
     - hold, new cells
     - setup, routed nets
     - hold, routed nets
   * - func_a SS
     - +133.1
     - +73.1
     - +21.2
     - +73.1
   * - func_a FF
     - +510.2
     - +32.3
     - +228.3
     - +20.7
   * - func_b SS
     - +1,193.7
     - +73.1
     - +589.7
     - +73.1
   * - func_b FF
     - +1,570.7
     - +32.3
     - +796.8
     - +20.7
   * - shift SS
     - +2,588.4
     - +59.2
     - +2,386.3
     - +6.5
   * - shift FF
     - +2,713.9
     - +32.3
     - +2,597.3
     - -1.4 (one endpoint; release 1.0 -3.0 there, not worse)

All in ps. The one endpoint below 0 is ``u_cfg/axi_rresp[1]``'s D in shift at FF, a functional
clk_core to clk_cfg path that sign-off's shift mode does not fail (sign-off's shift hold is
+6.8 ps at FF).

Before and after
----------------

Sign-off figures; release 1.0 from release run 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run 3)
     - First ECO run
     - Release 1.1 (this run)
   * - setup, SS, func_a / func_b / shift
     - +19.7 / +605.2 / +669.2 ps
     - -36.5 / +548.4 / +668.6 ps
     - +19.7 / +595.5 / +669.0 ps
   * - hold, FF, func_a / shift
     - +7.1 / +6.8 ps
     - +7.3 / +6.5 ps
     - +7.1 / +6.8 ps
   * - clock pin slew, TT
     - 46.8 ps
     - 46.6 ps
     - 46.6 ps
   * - cell area, wire
     - 7,392.1 um^2, 399,413 um
     - 7,399.4 um^2, 401,899 um
     - 7,403.5 um^2, 402,202 um
   * - utilization
     - 
     - 58.17%
     - 58.18%
   * - power, func_a workload (estimate)
     - 68.12 mW
     - 68.14 mW
     - 68.14 mW
   * - IR drop, VSS (estimate)
     - 2.05%
     - 2.05%
     - 2.05%

func_a's worst setup path is release 1.0's own (+19.7 ps); the new clear path reads +133.1 ps
in the flow's session. func_b's worst setup fell by 9.7 ps, to +595.5 ps, on a path through a
routed net. Power and IR rest on the typical-only SRAM views and are estimates.

What was not rerun
------------------

- Release 1.0's stages did not run again: this run started from release run 3's build folder.
  The release's stage scripts are unchanged since 2f698f4 (``git diff 2f698f4`` touches only the
  ``test`` and ``signoff`` targets and the include of ``flow/eco1.mk`` in the Makefile); a
  ``make signoff`` from an empty folder was not run in this session.
- The own checks' runs on broken copies (mux-gate-broken, shift-sim-broken, views-check-broken)
  were not repeated on the ECO.
- The scan chains are release 1.0's, since the ECO adds no flop; shift-sim ran on the ECO
  netlist with them.
- The OVF0 and OVF1 counters are not driven to saturation by the bench (about 533 us of dropped
  words); ``REFUSE_COUNT`` is saturated and cleared.
- The bench places no overflow with the clear edge inside its synchronizer window, where the
  order is free by the interface specification.
- After this run, the reading of a net's wire and via metal, written three times in
  ``eco_sites.py`` and ``eco_blockers.py``, became one function in ``def_hold.py``. The trial
  folder then rebuilt the placed and routed DEF from the patched netlist with it, byte for byte
  equal to this run's (md5 b74ab688...), and ``eco_blockers.py --drc`` chose the same 153 nets
  on attempt 1's report. Sign-off was not run again on that commit.
- The CI test (``.ci/run`` with an empty HOME) passed on commit 41eac51, which holds this
  record's first version.
- The route rounds after the first, and the neighbour search of ``eco_blockers.py --drc``,
  did not run in this run. The neighbour search ran once by hand on attempt 1's violation report
  (26 violations, 153 nets chosen); no route followed it.
