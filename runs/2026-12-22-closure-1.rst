Closure run 1: die 1.6:1 and repair at global route
===================================================

Commit ac256b9, built from synthesis to GDS with ``make gds THREADS=8`` and judged by a whole
``signoff run signoff/bsr.toml -j 10``. The RTL is the frozen RTL, unchanged.

Changes against the commit 7b37f5b run:

- The die is 218.592 x 136.620 um, exactly 1.6:1 and inside the freeze area (29,864.0 against
  29,870.4 um^2). The core is 214.272 x 132.300 um, 490 rows of 3,968 sites. The floorplan check
  now holds the die to 1.6:1 and to the freeze area. On the commit 7b37f5b database it fails with
  ``FAIL die aspect 1.5815``.
- Global route is its own stage (``flow/grt.tcl``, database ``5_grt.odb``). It runs repair_design
  and repair_timing on global-route parasitics, with incremental routing after each, before
  detailed routing starts.

Cause and fix
-------------

On the commit 7b37f5b layout slack fell from +20.0 ps after the tree to -80.4 ps at global route
and came back to -60.0 ps in sign-off's extraction. The slew misses were long nets in ``u_ctx``
(for example ``u_ctx/net7418``, a BUFx3 driving 8 pins over 120 um between the context and
delay-profile stores, and the flop ``u_ctx/load_word[40]`` driving 95 um), which only routed
lengths show. The first grt run stopped in legalization::

    [INFO DPL-0035]  u_ctx/wire10152
    [ERROR DPL-0036] Detailed placement failed.

The repair had strung buffers over a store, beyond the legalizer's default reach, so the
legalization after repair is given a wider reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7b37f5b
     - ac256b9
   * - func_a setup at global route, before repair
     - -80.4 ps
     - -95.2 ps, TNS -2,657.9 ps
   * - func_a setup at global route, after repair
     - (no repair)
     - +10.1 ps, 113 buffers and 45 resized by repair_design
   * - func_a setup, sign-off, SS
     - -60.0 ps, 30 endpoints
     - +14.4 ps
   * - hold func_a, FF
     - +0.6 ps
     - -30.0 ps, 32 endpoints (u_ctx/port_prof_data to the store's wd_in)
   * - hold shift, FF / SS
     - -62.0 / -66.4 ps
     - -58.6 / -44.9 ps
   * - output hold scan_out[0], FF
     - -10.6 ps
     - -19.9 ps
   * - slew, SS
     - 121 pins, 469 ps, in u_ctx
     - 37 pins, 391 ps, reset nets into u_clk
   * - clock pin slew, TT
     - 87.2 ps, 20 pins
     - 84.3 ps, 21 pins
   * - rtl check
     - 697 registers, 3 outputs
     - 768 registers, 3 outputs
   * - detailed route
     - 0 violations
     - 0 violations

What remains
------------

Hold now misses in the functional modes too, because the hold buffers are placed before the
repair at global route moves the paths. The shift hold and the scan_out[0] hold are unchanged in
cause (skew between the clk_core and clk_cfg trees in shift). The remaining slew is on nets that
an input port drives into ``u_clk``, which repair_design leaves alone. The clock report, the ECO
stage, the clock unit placement, the hand-off views and the gate-level mux-switching run were not
run on this layout.
