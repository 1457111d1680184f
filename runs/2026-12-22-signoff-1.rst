First whole sign-off run
========================

``signoff run signoff/bsr.toml --record`` on the layout of commit 88e8133: the frozen RTL, the
tuned clock trees, setup and hold repair at SS after the tree, routing with no overflow and no
router violation, the final database and the GDS. Every check ran in all three modes at SS, TT
and FF. The run went on a clean copy of that commit with the built files linked in, so that the
working tree could move on during it.

Before it, the same run on an earlier routing trial (no repair after the tree, trunk at double
spacing) showed what the repair stage and the net renaming had to fix: setup -46.9 ps and hold
-76.3 ps, loops and fighting drivers on ``fft_data[16]`` and four ``scan_out`` bits (port buffer
nets named like the port bit, renamed since), and from those a failed equivalence, power and IR.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures or first failure
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 42,035 of 100,000 planned cells; coverage and mutants as in CI
   * - structure, equiv, crossings
     - pass
     - 12 of 12 crossing items, lockup latches and word-aligned address bits listed
   * - gatesim
     - pass
     - 20 of 20, on the synthesized and the final netlist
   * - placement, macros, grid, routing
     - pass
     - no open, short or router marker; nothing above M7, no supply above M9
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - drc, lvs
     - pass
     - DRC on 62 of 308 windows; LVS traced metal and vias to the cells' pins (no ASAP7 deck)
   * - power, ir
     - pass
     - estimates: typical-only SRAM views and assumed macro power
   * - parasitics, corners, constrained, exceptions
     - pass
     - 
   * - rtl
     - fail
     - 3 outputs and 697 registers differ; 571 RTL registers unmatched, mostly bits of
       two-dimensional arrays that synthesis flattens, so their fan-out is judged against free
       inputs
   * - slack
     - fail
     - setup func_a SS -29.1 ps (37 endpoints); hold FF -33.9 ps (534), TT -17.3 ps (75); shift
       hold SS -308.6 ps (310)
   * - electrical
     - fail
     - slew 474 ps against 320 on 100 pins in ``u_ctx`` at SS; ``scan_clk`` without a port buffer
   * - clocks
     - fail
     - clock pin slew 111.75 ps at TT against 60, 15 pins behind one clock gate
   * - sdc
     - fail
     - shift-mode fe and scan budgets counted from scan_clk, 209 to 290 ps off the mean arrival

The verdict was SIGNOFF FAIL: 23 checks passed, and rtl, slack, clocks, electrical and sdc
failed. Every failure now stands in ``signoff/pending`` with its figure. The figures are in
``runs/signoff.csv``.

Diagnosis and fixes for the next run
------------------------------------

- Setup: the worst path is the rotator's phase loop from the early descriptor stream. The repair
  after the tree had no setup margin, and routing cost about 30 ps. The repair now keeps 20 ps.
- Hold at TT and FF: the front-end registers into the FIFO macros' write data. Hold was repaired
  only at SS. A hold stage now repairs func_a at FF and shift at FF, each in its own session.
- Shift hold: ``scan_in`` and chain links into SI pins were never repaired, because the
  functional constraints do not time SI. The shift session above covers them.
- Slew in ``u_ctx``: nothing ran ``repair_design`` after the tree. It now runs before the timing
  repair.
- ``scan_clk`` port buffer: it is now put in by name after ``buffer_ports``.
- Clock slew: one clock gate drove 15 registers directly. Gates that drive more than 9 pins are
  sized up to ICGx4 after the tree.
- Shift budgets: they now count from the roots' generated clocks (clk_fe_root, clk_core).
- rtl: the register names of the netlist must match the RTL's. The arrays that the check could not
  match are to be renamed or split in synthesis, and the remaining points read from
  ``points.txt`` of the check.

Not run here: the project's own shift simulation on the final netlist (run separately: 8 chains
pass), the ECO stage (it stops at its incremental global route).

Second whole run
----------------

The same command on the layout of commit 7b37f5b, rebuilt from placement with those fixes (the
placement stamp still listed the earlier shift budget file, which placement does not read).
Routing again ended with no overflow and no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - 88e8133
     - 7b37f5b
   * - setup func_a SS
     - -29.1 ps, 37 endpoints
     - -60.0 ps, 30 endpoints (u_loop/wb_fi to fi_sum)
   * - setup func_b SS, shift SS
     - +605.6 ps, +718.5 ps
     - +616.1 ps, +718.5 ps
   * - hold func_a SS / TT / FF
     - +9.5 / -17.3 / -33.9 ps
     - +31.1 / +16.6 / +0.6 ps
   * - hold shift SS / FF
     - -308.6 / -206.6 ps
     - -66.4 / -62.0 ps
   * - output hold shift FF
     - met
     - -10.6 ps (scan_out[0])
   * - slew over the limit at SS
     - 100 pins, worst 474 ps
     - 121 pins, worst 469 ps
   * - clock pin slew TT
     - 111.75 ps, 15 pins
     - 87.2 ps, 20 pins
   * - scan_clk port buffer, shift budgets
     - fail
     - pass
   * - IR drop (estimate), power (estimate)
     - 2.10%, 68.2 mW
     - 2.10% (14.7 mV), 68.3 mW
   * - placed cells, utilization
     - 47,194, 56.2%
     - 48,388, 56.6%

The verdict was again SIGNOFF FAIL, now only on slack, electrical and clocks and the rtl check
(23 checks pass, DRC and LVS among them). ``signoff/pending`` was rewritten to this run's misses.
The project's own scripts on this final database: SLVT 3.40% of 48,388 cells, core utilization
56.6%, free-row density 41.0% with room for about 105,000 BUFx2 cells below 85%. The shift
simulation passed on the final netlist of commit 88e8133 (8 chains) and failed, as it must, on the
copy with chain 3 cut.

What limits the rest: setup and slew move between placement estimates and routed parasitics by
30 to 60 ps, and nothing repairs after routing while the ECO stage stops at its incremental
global route. The shift hold misses are cfg-to-core paths between the two shift trees, which the
hold session repaired on placement estimates only.
