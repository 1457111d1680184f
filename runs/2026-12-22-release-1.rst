Release run 1: make signoff from a clean checkout
=================================================

Commit 53d2c04 was cloned into an empty folder with an empty build folder, and ``make signoff``
was started at 20:53 UTC with 8 flow threads. It built every stage from synthesis through the
routed ECO to GDS, and ran ``signoff run signoff/bsr.toml --record`` to its verdict at 00:26 UTC,
3 h 33 min after the start. Two other flow runs shared the cores for the first 1 h 35 min, so
detailed routing took about twice its usual time.

The run's own checks after the verdict did not run inside that command. Before it reached them,
a second ``make`` of the own checks, started by hand in the same folder with another thread count,
rewrote the content stamps of placement and the tree and deleted ``3_place.odb`` when it was
stopped. The ``make signoff`` was then stopped after its verdict and mux-switching bench, so that
it could not rebuild the layout, and every own check was run on the same final database with
``make -o`` on the final files. Their figures below come from those runs.

Verdict
-------

::

    SIGNOFF FAIL bsr (not signed off): 25 passed; failed: crossings, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- **rtl** passes (7 of 7) for the first time, and **clocks** passes (33 of 33): clock-pin slew at
  TT is within 60 ps after the leaf clusters were cut to 40 um.
- **Output hold** on scan_out[0] passes.
- **crossings** fails on its own configuration. The synchronizer entry named
  ``u_ingress*/rbin_q[6]``, which stood for the top Gray bit that synthesis used to merge with the
  binary one. The new synthesis keeps ``rgray_q[6]`` as a register of its own, so the name
  matched nothing. The entry is removed after this run, and ``signoff run --only crossings`` on
  the release database then passed all 12 crossing items.
- **slack** and **electrical** fail as below.

Causes read from the reports
----------------------------

- **Setup, func_a, SS: -64.6 ps on 46 endpoints** (``u_ctx/u_win.byte_mask[4]`` to the context
  store's ``wd_in[34]``). Setup was +9.3 ps after the repair at global route. The routed ECO then
  added 195 hold buffers in func_a and 258 in shift, each session at FF alone, so it did not see
  setup at SS.
- **Slew, SS: 84 pins, worst 517 ps** (``u_ctx/_7512_/A2``). Every pin over the limit is on a net
  driven by a hold buffer of ``u_ctx`` (``u_ctx/hold11070`` and others, HB4xp67 delay cells with
  one or two loads). The hold sessions do not apply the flow's dont-use list, which bars the
  ``xp`` cells elsewhere, and 2,121 HB4xp67 cells are in the layout. Nothing repairs slew after
  the ECO.
- **Hold, shift, FF: -59.8 ps on 856 endpoints** (``u_interp/shd_mu[6]`` to
  ``u_ctx/ce_prior_data[102]/SI``). The capture register sits below the clock gate
  ``u_ctx/_8298_`` (ICGx1, 47.9 ps) and three BUFx12 levels of its own subtree, and is clocked
  at 252.1 ps against 170.0 ps at the launch register. The flow's shift sessions read
  ``scan_en = 1`` by case analysis, and OpenSTA then passes no clock through a gate whose SE is
  held at 1, so the flow's own hold repair never saw these registers. Before its repair the ECO's
  shift session read -13.9 ps where sign-off reads -59.8 ps.
- **Hold, func_a and func_b, FF: -9.2 ps on 114 endpoints** (``u_ctx/prof_capture[157]`` to
  ``u_ctx/ce_prior_data[29]``), below the same gate. It was -25.6 ps before the ECO.

Fixes for the next run (not yet made):

- The shift hold sessions lift the case analysis on scan_en, so that the gated registers are
  timed, as the functional sessions already do.
- Hold repair applies the dont-use list, and repair_design and a setup repair at SS follow the
  ECO's hold repair.
- The gated subtree of ``u_ctx/_8298_`` is balanced against the free branches. In the hold path
  at FF it clocks its registers 82 ps after their launch registers, with derates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (381e45d)
     - Release run (53d2c04)
   * - synthesis cells, flops
     - 42,054, 6,698
     - 42,417, 6,752
   * - func_a setup at global route before / after its repair
     - -95.2 / +10.1 ps
     - -61.5 / +9.3 ps
   * - func_a hold at FF, routed, kit extraction, before the ECO
     - (no ECO)
     - -25.6 ps
   * - func_a setup, sign-off, SS
     - +14.4 ps
     - -64.6 ps, 46 endpoints
   * - hold func_a, sign-off, FF
     - -30.0 ps, 32 endpoints
     - -9.2 ps, 114 endpoints
   * - hold shift, sign-off, FF / SS
     - -58.6 / -44.9 ps
     - -59.8 / -39.5 ps
   * - output hold scan_out[0], FF
     - -19.9 ps
     - met
   * - slew, SS
     - 37 pins, 391 ps, one tie net
     - 84 pins, 517 ps, hold buffer nets
   * - clock pin slew, TT
     - 84.3 ps, 21 pins
     - met
   * - rtl check
     - 3 outputs and 768 registers differ
     - pass
   * - detailed route, ECO route
     - 0 violations, no ECO
     - 0 violations, 0 violations
   * - cell area, wire length
     - 6,975.5 um^2, 395,061 um
     - 7,064 um^2, 400,610 um

Own checks on the release database
----------------------------------

Each ran with ``make -o`` on the final files, after the verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check (xcheck)
     - pass, 16 control outputs known
   * - SLVT share
     - 3.39% of 49,866 cells
   * - clock report, SS and FF, func_a and func_b
     - skew 71.6 / 69.3 ps, clk_core insertion 333.9 and 335.7 ps, clk_cfg 332.9 and 334.7 ps
   * - IR per rail (estimate)
     - VDD 1.86%, VSS 2.04%
   * - power, func_a / func_b, TT (estimate)
     - 72.5 / 35.4 mW
   * - views and their read-back
     - pass in all six mode and corner pairs; the broken LEF, band and Liberty each fail
   * - gate-level mux, SS
     - low phase 0.4431 ns at the mux, 0.4221 ns at a leaf, 0.3893 ns at clk_core_out;
       4.03 clk_b cycles on two of 51 switches to clk_b; no pulse narrowed by a switch; 0 lost
   * - gate-level mux, FF
     - low phase 0.4572 ns at the mux; switches 2.08 and 3.62 cycles; 0 lost

The gate-level bench first stopped on this netlist because the resizer had cloned the request
register (``u_clk/sel_req$_DFF_PN0__9427``). The script now takes the original, and that change
(commit 43cb291) was copied into the release folder before the rerun. The scan shift simulation
passed on all 8 chains of the final netlist, the copy with chain 3 cut failed on chain 3 as it
must, the free-row density is 0.415 against 0.85, and the bench on a mux that cuts a pulse failed
with a narrowing of 0.4228 ns, as it must.
