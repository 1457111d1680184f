Release run 10: port skew met, setup missed by 8.3 ps
=====================================================

One ``make signoff`` of commit d22fd64 in a fresh clone of main whose ``build/`` was a link to an
empty folder under ``/var/cache``, started at 21:51 UTC on 2026-12-26 at the flow's pinned 8
threads. The commit holds both sets of release 1.4 RTL repairs (run records Release 1.4 RTL
repairs and Release 1.4 RTL repairs, second set), the constraint of the ingress alignment record
(eba7c3c) and the synthesis change that keeps the ``u_ctx`` prior-data registers off clock gating
(d22fd64, run record Release run 9). The clock-tree stage is ab7a776's.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - d22fd64
   * - synthesis
     - 43,330 cells (43,315 logic), 6,829 registers, 98 clock gates
   * - flow to final database and GDS
     - 21:51 to about 00:25 UTC; detailed route and both ECO routes 0 violations
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF FAIL bsr (not signed off): 27 passed; failed: slack**; not applicable: frozen,
       antenna, rebuilt, levels, faults, record (verdict at about 00:47)
   * - own checks of the flow's layout
     - clock-report met skew (61.5 ps) and insertion (316.5 ps func_a, 319.4 ps func_b) at SS;
       mux-gate-SS and mux-gate-FF failed on the known low pulse only; mux-gate-broken, views,
       views-check, views-check-broken, slvt, density, xcheck, shift-sim, mux switching and the
       IR report passed

The failure:

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 479 s
        fail setup/func_a/SS: -0.008262 ns (at least 0), u_issue/e_fold$_SDFF_PP0_/QN to u_rotator/act_p[47]$_SDFFE_PP0P_/D; 2 of 8197 endpoints miss, by 0.01063 ns in all

Port skew
---------

The clocks check passed, 33 of 33. With the prior-data registers on the free tree, the latest
port register at SS in func_a is an FFT output register:

.. code-block:: text

   port_skew/func_a/SS/clk_core: 0.015068 ns (at most 0.047059), u_out/fft_data[16]$_DFF_P_/CLK at 0.2518, mean 0.2669; 0 of 318 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (SS, func_a)
     - Release run 8
     - Release run 10
   * - port skew, clk_core (sign-off)
     - 56.8 ps
     - 15.1 ps
   * - clk_core skew (own clock report)
     - 77.4 ps
     - 61.5 ps
   * - clk_core insertion, latest sink (same)
     - 329.8 ps
     - 316.5 ps
   * - setup, worst
     - +21.3 ps
     - -8.3 ps
   * - hold at FF, worst
     - +5.1 ps (shift)
     - +6.4 ps
   * - cell area
     - 7,464.2 um^2
     - 7,565.5 um^2

Setup
-----

The two endpoints that miss are ``u_rotator/act_p[47]`` and ``act_p[46]``, the top of the phase
accumulator's carry chain, from the fold flag of ``u_issue``. The path's logic takes 0.890 ns, and
the capture register is clocked 38 ps before the launch register (leaf nets
``clkbuf_leaf_43_clk_core_regs`` at 0.2501 ns and ``clkbuf_leaf_12_clk_core_regs`` at 0.2881 ns
after the edge). One stage, ``u_rotator/_16029_`` (AO31x2), drives 18.9 fF, and the gate after
it takes 83.6 ps. The slow session of the flow's second ECO pass read -3.5 ps on the routed
database, found 4 endpoints and ended with RSZ-0062 (unable to repair all setup violations). At
TT the same path has +236.7 ps.

Not done
--------

- The last 8.3 ps were not repaired here. A useful-skew stage on this run's routed database is
  in run record Useful-skew stage.
- The release run's own gate-level mux figures: low pulse 0.4429 ns at SS and 0.4572 ns at FF
  at the mux output, 0.3927 and 0.4419 ns at ``clk_core_out``; switches from ``clk_sel`` 2.6 and
  3.16 source cycles at SS, 2.53 and 3.05 at FF; 0 samples lost and 30 reversals as specified.

Spare stage
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - spare plan
     - ``plan: 63 groups, 1134 cells, 2.00% of 56749 placed cells; worst register 18.98 um from a
       whole group``; dont_touch set on 1,134 spares and ties; spare-check and
       spare-check-broken passed
   * - ``signoff run signoff/bsr_spares.toml --record``
     - **SIGNOFF FAIL bsr_spares (not signed off): 27 passed; failed: crossings, slack** (verdict
       at about 01:50 UTC)

Frozen passed with 0 changes to ports, logic, placement and clock tree, and goals passed (1,134
cells added against 1,152, 632 nets rerouted against 778). Setup at SS in func_a read -7.8 ps on
the same two endpoints. Crossings failed because the release database's configuration lacked the
entry of the ingress alignment record that the flow's configuration has:

.. code-block:: text

   fail unlisted/func_a: 16 crossings with no [[crossing]] entry: u_ingress0.align_ptr_fe[6] (clk_fe) to u_ingress0.align_core_q[6] (clk_a), u_ingress0.align_valid_fe (clk_fe) to u_ingress0.aligning_q (clk_a), ...

Commit 3dba76e adds the entry to ``signoff/bsr_spares.toml``. Port skew on the release database
is 15.0 ps at SS in func_a.
