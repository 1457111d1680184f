Useful-skew stage on release run 10's routed database
=====================================================

Release run 10 (commit d22fd64) failed sign-off only on setup at SS in func_a: -8.3 ps on
``u_rotator/act_p[47]`` and ``[46]`` from ``u_issue/e_fold``, whose capture register is clocked
38 ps before the launch register (run record Release run 10). Commit 63cc232 added a stage
between the ECO stage and the final one (``flow/skew_eco.tcl``, registers named by
``SKEW_EARLY``): it clocks ``u_issue/e_fold`` from the net above its leaf and routes the
database again with ``flow/eco_route.tcl``. Before the move, STA on release run 10's final
database with its extracted parasitics read:

.. list-table::
   :header-rows: 1

   * - Paths of ``u_issue/e_fold``
     - SS
     - FF
   * - setup out, worst (``act_p[47]``)
     - -8.26 ps
     - +368.2 ps
   * - setup in
     - +261.5 ps
     - +570.6 ps
   * - hold out, worst (``u_issue/mid_fold``)
     - +87.7 ps
     - +37.9 ps
   * - hold in
     - +67.9 ps
     - +25.8 ps
   * - clock arrival at the register, on its leaf / at the net above
     - 288.1 / 245.7 ps
     - 189.2 / 158.3 ps

Run
---

``make signoff`` at commit 63cc232 (the release database's configuration of 3dba76e pulled in
before its sign-off) in a clone whose build folder was a copy of release run 10's, so every stage
up to the ECO stage was taken unchanged by content. Started at 00:59 UTC on 2026-12-27.

.. code-block:: text

   skew eco: u_issue/e_fold$_SDFF_PP0_ from clknet_leaf_12_clk_core_regs to clknet_4_6_0_clk_core_regs
   eco route: 2 nets without wires
   eco route: 58074 nets routed again along the guides of the main global route
   eco route: 0 violations

Sign-off of the flow's layout:

.. code-block:: text

   FAIL  slack        70 of 72 items passed, 491 s
        fail setup/func_a/SS: -0.00483 ns (at least 0), u_loop/fold_fq_valid[1]$_SDFFE_PP0P_/QN to u_rotator/act_p[47]$_SDFFE_PP0P_/D; 1 of 8197 endpoints miss, by 0.00483 ns in all
        fail hold/shift/FF: -0.005166 ns (at least 0), u_rotator/act_fq[12]$_SDFFE_PP0P_/QN to u_rotator/coef_im[15]$_DFF_P_/SI; 2 of 14872 endpoints miss, by 0.00734 ns in all

Lock, size, structure, design, equivalence, bench, coverage, grid, LVS, placement, electrical,
parasitics, corners, crossings and DRC passed; the run was stopped after DRC, before the
remaining checks and the spare stage, since the slack check had already failed.

Result
------

The move took ``e_fold`` off the worst path, but the full re-route that it needs changed other
paths by a few ps: another launch register of the same accumulator bit missed by 4.8 ps, and a
scan shift path into ``u_rotator/coef_im[15]`` missed hold by 5.2 ps at FF, where release run 10
met hold everywhere. With two failing items against one, the stage was taken out of the build
again, and ``make signoff`` gives release run 10's layout. ``flow/skew_eco.tcl`` stays in the
tree outside the build; commit 63cc232 runs it.

Next
----

Any change on the routed database that opens a net sends every net through the detailed router
again (``flow/eco_route.tcl``), so a repair of a few ps has to leave margin for that re-route.
A repair of the accumulator's top bits needs either a change that keeps the wires (sizing only),
or setup and hold sessions after the move, as the ECO stage's second pass runs them.
