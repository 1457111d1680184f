Release run 2: make signoff from a clean checkout of commit 6d876a3
===================================================================

Commit 6d876a3 was cloned into an empty folder with an empty build folder, and ``make signoff``
was started at 02:07:46 UTC with 8 flow threads. It built every stage from synthesis through the
routed ECO to GDS (05:08 UTC), then ran ``signoff run signoff/bsr.toml --record`` and the
project's own checks side by side, and ended at 05:46:52 UTC: **3 h 39 min in one go**, with
nothing started by hand in its folder. For the first 1 h 35 min a validation run of the new ECO
on the release-1 database shared the cores at 4 threads; it was stopped unfinished and gave no
figure.

Changes since release run 1
---------------------------

- The flow's shift sessions hold the clock gates' SE pins at 0, so that OpenSTA passes the clock
  through the gates and times the gated registers (commit 41d82e8). On the release-1 database
  this gave -59.78 ps, the sign-off figure, where the flow had read -13.9 ps.
- Hold repairs read the dont-use list, so no HB4xp67 delay cell is placed; a slow-corner session
  repairs slew and setup after the fast hold sessions at global route and in the ECO, keeping
  every buffer.
- After the tree, a clock gate whose registers are more than 15 ps late is sized to ICGx3, and if
  still late hung one level higher (14 sized, 8 raised in this run).
- The clk_b gate's enable comes from one falling-edge register (commit a9cc74d), and the rotator
  and interpolator share one Booth multiply (commit 6d876a3).
- The own checks run in three groups beside the sign-off command (``scripts/own_checks.sh``).

Stage figures
-------------

Setup WNS at SS in func_a, hold WNS at FF, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     -
     -
     - 42,442 cells, 6,751 flops, 94 clock gates
   * - placement
     - -33.7
     -
     - placement parasitics
   * - tree and repair
     - -16.2
     - +14.4 (SS)
     - 771 hold buffers
   * - hold at FF, func_a then shift
     -
     - +4.8 / +9.9
     - 1,529 and 1,947 endpoints, 2,462 and 2,414 buffers; 0 register clock pins untimed in shift
   * - global route, before / after repair
     - -43.0 / -22.5
     -
     - no overflow (21.4% of the capacity used)
   * - global route, hold at FF, func_a then shift
     -
     - +5.0 / +4.8
     - 144 and 244 buffers
   * - global route, slow session
     - -14.4 (TNS -49.8)
     - +25.1 (SS)
     - 
   * - detailed route
     -
     -
     - 0 violations
   * - ECO, func_a and shift at FF
     -
     - -26.2 / -23.5 before, +4.5 / +8.0 after
     - 700 and 696 cells
   * - ECO, slow session
     - +53.9
     -
     - no change; the session timed without the routed wires (see Causes)
   * - ECO route
     -
     -
     - 0 violations
   * - final database, flow's own STA at FF
     -
     - -10.7 (func_a)
     - equals sign-off

Verdict
-------

::

    SIGNOFF FAIL bsr (not signed off): 25 passed; failed: clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1
     - Release 2
   * - setup, func_a, SS
     - -64.6 ps, 46 endpoints
     - -9.3 ps, 2 endpoints
   * - hold, func_a and func_b, FF
     - -9.2 ps, 114 endpoints
     - -10.7 ps, 3 endpoints
   * - hold, shift, FF / SS / TT
     - -59.8 / -39.5 ps, 856 endpoints at FF
     - -25.6 ps (130 endpoints) / -2.7 ps / -13.8 ps (1 endpoint)
   * - slew, SS
     - 84 pins, 517 ps
     - 27 pins, 593 ps
   * - clock-pin slew, TT
     - pass
     - 80.95 ps on 19 pins, against 60
   * - rtl, crossings, DRC, LVS, gatesim, equiv, IR and the rest
     - pass (crossings after its entry was corrected)
     - pass

Paths read
----------

- **Setup** (``timing/func_a/SS/setup.rpt``): ``u_issue/e_chain`` to ``u_rotator/act_p[47]``,
  the phase accumulator through its context select. e_chain reaches the adder through an
  inverter and four BUFx6f (65 ps), then 24 cells of carry chain; act_p is clocked 37 ps before
  e_chain, 12 ps after the reconvergence credit.
- **Hold, func_a FF** (``timing/func_a/FF/hold.rpt``): ``u_ctx/prof_capture[21]`` to
  ``u_ctx/ce_prior_data[21]``. The capture register hangs on the leaf of the clock gate
  ``u_ctx/_8298_``, with 81 ps of slew and 26.8 ps of wire at its clock pin. The ECO's func_a
  session reported +4.5 ps after its repair, but on timing without the routed wires (see
  Causes); the flow's own STA on the final database, with the SPEF read, reads -10.7 ps as
  sign-off does.
- **Hold, shift FF** (``timing/shift/FF/hold.rpt``): ``u_cfg/win_wdata[5]`` to the context
  store's ``wd_in[229]``, against the macro's 50 ps hold. The ECO's shift session reported
  +8.0 ps, on the same timing without wires.
- **Slew**: every pin is on three nets of u_ctx (``u_ctx/place8475``, a BUFx2 with 15 loads,
  one of them the ECO's hold buffer ``u_ctx/hold18263``; ``place9255``; ``place9260``). The ECO's
  slow session timed every net without its wire and saw no slew miss.
- **Clock-pin slew**: the same leaf of ``u_ctx/_8298_`` (12 sinks). The tree builder makes the
  gate's own leaves without the 40 um cluster bound of the main tree.

Causes and next fixes (not made in this run)
-------------------------------------------

- **The ECO sessions timed without the routed wires.** They call extract_parasitics, but the
  timer takes an extraction only through a SPEF. On this run's ``5_eco.odb`` one session read
  +53.9 ps of setup and no slew miss straight after extract_parasitics, and -9.3 ps with the
  same 27 slew pins as sign-off (592.6 ps worst) once the SPEF was written and read back. Every
  routed ECO so far, in release run 1 too, repaired on timing without wires. Commit 0790b98 reads
  the extraction back as a SPEF in each ECO session.
- The gated leaves need the cluster bound, or the clock gate must be cloned by its sinks'
  location.
- The gate balance must compare the routed arrivals of raised gates with the early side of the
  tree: it hung u_est gates one level higher, and they became the earliest clk_core registers.

Own checks
----------

All ran inside the command, three groups beside ``signoff run``:

- **clock-report** (routed, extracted, own script): clk_core skew 89.2 ps at SS in func_a and
  func_b against 80, 57.5 ps at FF; insertion 342.1 / 345.2 ps at SS (func_a / func_b) against
  350; clk_cfg insertion 332.0 / 335.1 ps against 420. The check passed in this run although its
  report said missed; the Makefile target now fails on a missed limit, a missing report or a
  report without a verdict, and fails as it should on this run's reports.
- **mux-gate-SS / -FF**: narrowest low pulse 0.4428 / 0.4570 ns at the mux output, 0.4221 /
  0.4501 ns at the leaf, 0.3911 / 0.4416 ns at clk_core_out, against 0.47 ns, with no switch; no
  switch narrows a pulse; longest switch 2.16 old and 3.61 new cycles at SS, 2.09 and 3.61 at FF
  (release 1: 4.03 new cycles at SS); 0 samples lost; 30 reversals as specified. Failed on the
  pulse alone.
- **mux-gate-broken** fails as required; **views**, **views-check** (all six mode and corner
  pairs) and **views-check-broken** pass; **xcheck**, **shift-sim** (8 chains) and
  **shift-sim-broken** pass; **slvt** 3.53% of 55,169 cells; **density** 0.434; **power-modes**
  74.20 mW func_a and 36.26 mW func_b (estimates); **ir-report** VDD 1.86% (13.0 mV), VSS 2.04%
  (14.3 mV) (estimates).

The IR, power and gate-level figures rest on the typical-only SRAM views, so they are estimates.
