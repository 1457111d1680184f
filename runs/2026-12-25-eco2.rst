ECO 2, trial 1: release 1.3 on release 1.2's spare cells
=========================================================

Release 1.3 adds the read-only ``STATUS[6]`` (dropped front-end words) and moves ``ID`` to
0x42535202 (interface, Dropped front-end words and Identifier), wired in metal only from
release 1.2's spares. The trial ran ``make eco2``, ``make eco2-timing`` and ``make
signoff-eco2`` at the flow's pinned 8 threads in a build folder that held a copy of release run
4's ``build/bsr``, ``build/eco1`` and ``build/spares`` (release 1.2, commit 79cdeca, byte for
byte). The flow files are those of commit ea8f776. It is not the release run, which is one
``make signoff`` of the declared commit from an empty build folder.

Plan and patch
--------------

The plan ``eco/eco2_plan.txt`` was written before the run from release 1.2's database. The
netlist gave the nets that the correction needs: the 32 count bits at the inverters after their
flops and, for ten of them, at the flops' QN; ``u_cfg/_0489_``, the local register read step
(``r_local``); ``u_cfg/_0510_``, low for a local read of ``ID``; ``u_cfg/_0621_``, low for a
``STATUS`` address; ``u_cfg/eco1_n0438``, the core-in-reset bit; and the power-on reset in both
polarities. Each was found by evaluating its cone over every state of its source registers (21 at most) with a scratch script that is not part of the flow, and the equivalence check below confirmed the result.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Does
   * - 25, 138.2 / 46.3 um
     - 11
     - chain 1's 16 count bits to four ORs
   * - 37, 135.6 / 70.0 um
     - 11
     - chain 0's 16 count bits to four ORs
   * - 34, 152.2 / 63.4 um
     - 8
     - the eight to one, gated by core-in-reset and the ``STATUS`` address, BUFx4 north
   * - 57, 156.0 / 128.1 um
     - 6
     - ``axi_rdata[6]`` OR the gated bit on a local read; ``axi_rdata[0]`` cleared and
       ``axi_rdata[1]`` set on a local read of ``ID``

``flow/eco2_patch.tcl`` applied it: ``eco patch: 36 spares and 3 registers rewired, 36 nets
created, 85 nets changed``. Before the route, ``signoff run --only equiv,frozen`` on the patched
database passed equivalence with the resynthesized patched RTL (6 of 6) and failed frozen only
on logic, with the three registers::

    fail logic: 3 changes: u_cfg.axi_rdata[0] (its logic differs from spare_g057_nand0.Y on),
         u_cfg.axi_rdata[1] (its logic differs from spare_g057_oai21.Y on),
         u_cfg.axi_rdata[6] (its logic differs from spare_g025_aoi21.Y, ... and 13 more on)

These three names are ``frozen.except`` in ``signoff/bsr_eco2.toml``. The used spares are not
printed as changes, so they are not listed.

Route
-----

The first route attempt was stopped before it routed: the held nets over the rewired cells'
pins included three clock nets (``clknet_4_8_0_clk_cfg_regs`` and two more) and the registers'
own QN nets, because ``scripts/eco_blockers.py`` took every pin of a listed register. The cell
list now gives a register with its rewired pin (D) alone, which left 12 held nets over the
spares' pins, all ``u_loop`` and ``u_cfg`` data nets. The plan names them, and the make rule fails
if the script finds any other set.

::

    blockers: 453 pin shapes of new cells, 12 held nets over them routed again, 97 nets to route
    round 1: hold route: 97 nets to route, 56690 special nets held
    round 1: hold route: 0 violations
    compare: 56688 held nets, 0 differences; 97 routed nets, 0 not connected, 0 too close to a held non-default wire
    eco final: dont_touch cleared on the 36 used spares only
    eco final: the final database gives the routed DEF back

No clock net and none of release 1.2's 144 slew-bound nets was among the 97.

``make eco2-layers`` (``scripts/eco_layers.py``, written after the trial and run by hand on its
build) compares the 97 nets' shapes with release 1.2's DEF::

    layers: 97 routed nets, 6008 shapes before and 10022 after
    layer M1: 188 shapes added, 152 removed
    layer M2: 1714 shapes added, 984 removed
    layer M3: 2090 shapes added, 987 removed
    layer M7: 58 shapes added, 5 removed
    changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The held-wire route may use every routing layer, so the change touches 13 masks.

Timing
------

``make eco2-timing`` (every mode at SS and FF, paths through the used spares and through the 97
routed nets, endpoints below 0 compared with release 1.2's database):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup through spares
     - Hold through spares
     - Setup / hold through routed nets
   * - func_a SS
     - +50.7 ps
     - +118.4 ps
     - +17.4 / +54.7 ps
   * - func_a FF
     - +397.5 ps
     - +55.7 ps
     - +397.5 / +12.9 ps
   * - func_b SS
     - +1,078.4 ps
     - +118.4 ps
     - +1,078.0 / +54.7 ps

Every mode and corner reported ``0 endpoints below 0 through the routed nets, 0 made worse by
the ECO``, shift included, whose own view times some clk_core to clk_cfg hold paths that
sign-off does not judge.

The tightest path through the spares is the read step into ``axi_rdata[0]``: ``core_off``, the
core-in-reset OR, ``r_local`` and the read mux, then ``spare_g057_nand0`` and ``inv0``, 2030.1 ps
against 2080.8 ps required. Release 1.2 reads 119.6 ps there. The counter path is not tight::

    u_ingress0/ovf_count[8]  CLK 1225.0 ps (clk_core edge 941.2 + 283.9 latency)
    INVx1, g037 aoi21, and3, nand0, g034 aoi22, and3, oai22, buf, g057 and3, or3
    u_cfg/axi_rdata[6] D     1719.0 ps, required 2087.3 ps, slack +368.3 ps

This path and the wire lengths below came from a scratch STA session and a scratch OpenDB
script on the trial's database; ``make eco2-path`` now gives both and gave the same figures on
release run 5's build. Its 494.0 ps from clock pin to D take 138.2 um of wire: 70.0 um of ``eco2_drop`` from the
buffer in group 34 to group 57, 22.5 um from group 37 to group 34, 17.2 um into the register,
the count net's 11.8 um more, and short nets inside the groups.

Design worst setup at SS in func_a reads +17.4 ps against release 1.2's +18.4 ps. The path
(``u_loop/symbol_to_wb[1]`` to ``u_loop/ti_sum[8]``) passes one of the 12 held ``u_loop`` nets
that were routed again over group 57's pins.

Sign-off
--------

``make signoff-eco2`` ran ``signoff run signoff/bsr_eco2.toml --record`` beside the own checks:
**SIGNOFF PASS bsr_eco2: 29 passed**. frozen passed 9 of 9 (ports, logic with the three except
entries, placement, base_layers, clock_tree, pins, pin_order, outline, listed), goals 8 of 8,
equiv 6 of 6, rtl 7 of 7, bench 18 of 18 (``status_dropped`` among them), gatesim 24 of 24,
coverage 3 of 3, DRC, LVS and routing passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release run 4)
     - Trial 1
   * - cells added / removed / resized / moved
     - 1,044 / 0 / 0 / 0
     - 0 / 0 / 0 / 0 (goals at most 0)
   * - nets re-routed
     - 530 (at most 691)
     - 96 (at most 247)
   * - setup SS, func_a / func_b / shift
     - +18.4 / +595.8 / +669.0 ps
     - +17.4 / +596.1 / +669.0 ps
   * - hold FF, functional / shift
     - +7.0 / +6.8 ps
     - +7.0 / +6.8 ps
   * - worst slew SS
     - 309.6 ps
     - 309.7 ps (limit 320)
   * - clock pin slew
     - 46.6 ps
     - 46.6 ps
   * - cell area, wire length
     - 7,525.2 um^2, 402,913 um
     - 7,525.2 um^2, 403,754 um
   * - power, IR VDD / VSS (estimates)
     - 68.14 mW, 1.86 / 2.05%
     - 68.14 mW, 1.86 / 2.05%

The own checks passed but for ``mux-gate-SS`` and ``mux-gate-FF`` with ``MUX_GATE_ID=0x42535202``,
which fail only on the known low pulse (0.4426 ns at the mux output at SS, 0.4571 ns at FF, as in
releases 1.0 to 1.2) with ``bench_errors 0``, so the new ID read passed. ``eco2-xcheck``,
``ovf-sat``, ``ovf-status``, ``ovf-status-broken`` (which failed on its copy as required),
``shift-sim`` on the new netlist, ``spare-check-eco2`` and its two broken inputs (which failed as
required), ``views``, ``views-check``, ``slvt``, ``density``, ``clock-report`` and ``power-modes``
passed.

``make spare-check-eco2`` on the final database::

    used spares: 36 (spare_g025 11, spare_g034 8, spare_g037 11, spare_g057 6)
    tie net loads: fewest 2 pins (spare_g025_lo1), 2053 in all
    registers without a complete group within 20 um: 506 of 6759
    worst register distance to a complete group: 35.13 um, u_cfg/aw_addr\[4\]$_DFF_P_ to spare_g052
    worst register distance to a group with an unused inverting gate and flop: 18.98 um
    dont_touch: 892 of 892 unused spares, 0 of 36 used spares, 116 of 116 ties

The 506 registers are 189 in ``u_cfg``, 171 in ``u_loop``, 96 in ``u_ctx``, 25 in ``u_est``, 19 in
``u_interp``, 4 in ``u_rotator`` and one each in ``u_ingress1`` and ``u_out``.

``runs/signoff.csv`` got its ``bsr_eco2`` rows from this run's ``--record``.

Checks of the flow seen to fail
-------------------------------

Each check that ``make eco2`` adds was run once by hand on a bad input, with the same commands,
on the trial's build:

- a plan with one of the 12 held lines removed: the held-net comparison printed ``> u_loop/net7582``
  and ``the held nets over the rewired pins are not the plan's``;
- a route list with ``clknet_4_8_0_clk_cfg_regs`` added, and one with ``fold_fq\[32\]`` (a net that
  release 1.2 kept for its slew) added: the route-list check named each and printed ``a clock net or
  a kept net was routed again``;
- a plan with a spare input on a net that nothing drives: ``eco patch: eco2_nothing has 0 drivers
  and 1 loads``;
- a plan that also uses every spare left on ``spare_g057_lo1``: ``eco patch: spare_g057_lo1 has 1
  drivers and 0 loads``;
- the wired database with dont_touch cleared on one unused spare: ``eco final: dont_touch is wrong
  on 1 spares, first spare_g052_nand0``.

Mutants and coverage
--------------------

The trial's sign-off ran mutants and coverage on the patched RTL: mutants 27 of 30 caught over
all modules (at least 85%) and 19 of 20 in control logic, one more proved equivalent; line
coverage 98.74% and branch coverage 97.35%. The four survivors that the report names
(``sym_swapped`` and ``agc_started[1]`` in the rotator, ``read_a`` in the ingress, ``window_part``
in the estimator) lie outside the change and are by name the four traced in run record Mutants
and coverage, at moved line numbers. None was drawn in the new logic. ``status_dropped`` passed on the resynthesized netlist and on the final netlist in
gatesim.

Release bars
------------

``signoff run signoff/bsr_eco2.toml --release -j 4`` on the trial's build ended **SIGNOFF PASS
bsr_eco2: 30 passed**, record 25 of 25.
