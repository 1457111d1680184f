Release run 9: two starts stopped, the prior-data registers taken off their clock gate
=====================================================================================

Release run 9 was to lay out the RTL with both sets of release 1.4 repairs (run records Release
1.4 RTL repairs and Release 1.4 RTL repairs, second set) with the clock-tree change of commit
3400e1a. Both starts were stopped before sign-off, each on a figure read at an early stage, and
the fix that came out of them went into release run 10.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Stopped at
     - Figure that stopped it
   * - first, 20:44 UTC
     - 5908f10
     - detailed route
     - setup -162.5 ps at placement (func_a, SS), -347.8 ps at global route
   * - second, 21:15 UTC
     - eba7c3c
     - global route
     - prior-data registers 21.7 ps (mean) and 34.9 ps (latest) after the clk_core mean in the
       placement estimate of the tree

The first start's worst paths all ended in the new ingress alignment record:

.. code-block:: text

   u_ingress0/aligning_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 138297.1 138459.6 -162.5 (VIOLATED)
   u_ingress0/align_core_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 138296.5 138415.7 -119.2 (VIOLATED)

The record is taken in clk_fe and read in clk_core, and no constraint covered it, so the path was
timed as a synchronous one at the clocks' common edge. Commit eba7c3c bounds it by one clk_core
period and drops its hold check, as for the handshake bits. The same placement then read -3.8 ps
(``flow/timing.tcl`` with the new constraints), and the second start's placement +0.2 ps.

The prior-data clock gate
-------------------------

Release run 8 failed sign-off on the port skew of the 128 prior-data output registers of
``u_ctx`` (56.8 ps against 47.1 at SS in func_a). Their clock gate ``u_ctx/_8512_`` drives
registers on both sides of the two profile SRAMs. The extracted parasitics of release run 8 show
what the placement estimate of the tree does not: the gate's wire to its tree's root, 43 um
across the SRAMs, carries 22.3 fF and 1,712 ohm, where the two-pin clock nets over 15 um long
carry a median of 0.139 fF and 22.1 ohm per um. Against the clk_core mean, the registers moved
from +10.5 ps (mean) in the estimate to +49.9 ps on the routed database.

Commit 3400e1a rebuilt every gate tree of three levels (the four gates of ``u_ctx`` and
``u_interp`` with 128 to 224 registers) as leaves of up to 30 registers under BUFx12 drivers, kept
the gate on its parent's side of an SRAM and drove the wire across the SRAM from a BUFx16f
beside the gate. The trials on release run 8's placement, each one run of ``flow/cts.tcl``
followed by the own clock report and an arrival probe at SS in func_a with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk_core mean (ps)
     - prior-data registers (ps)
     - skew (ps)
   * - ab7a776 (release run 8)
     - 283.6
     - 288.2 to 304.3, mean 294.1
     - 45.5
   * - gate drives two BUFx12 drivers, one across the SRAMs
     - 285.7
     - 287.6 to 293.3, mean 290.7
     - 40.7
   * - a copy of the gate on the far side, trees two buffers deep
     - 285.0
     - 260.1 to 281.4, mean 272.4
     - 61.2
   * - one side root a side, the far one a BUFx16f beside the gate (3400e1a)
     - 284.0
     - up to 307.7
     - 46.7

The first row's wire across the SRAMs is driven by the gate itself, which release run 8 showed
to be the slow case. The copies left the other rebuilt gate 37 ps early (``port_prof_data`` at
247.7 ps) and need a second clock gate cell for one enable. 3400e1a was taken as the change with
the least spread. On the second start's own placement, though, the gate's registers lay on three
sides of the SRAMs, the balance loop found no gate to raise (the gate already hung one level
below the root), and the estimate put them at 300.5 to 325.8 ps against a mean of 290.9 ps
(skew 66.8 ps), later than release run 8's estimate. A version with every register two buffers
below the gate, the far sides driven from a BUFx16f beside it, still put them at 281.8 to
316.2 ps against a mean of 276.4 ps on that placement.

Fix
---

Any tree below one gate for these registers has to cross the SRAMs where the placer puts them
on more than one side, and the estimate misses what such a wire costs. Commit d22fd64 takes the
registers off clock gating in synthesis instead: ``dffunmap -ce-only`` turns their enable into a
feedback mux ahead of ``clockgate``, so they hang on the free register tree, which the tree
builder clusters and balances, as the other port registers do. Synthesis then has 98 clock gates
in place of 99 and 43,330 cells in place of 43,069. The clock-tree stage goes back to ab7a776's.

Not done
--------

Neither start reached sign-off, so this record has no sign-off figures. The rebuilt gate trees
of 3400e1a were judged only by the placement estimate, never on a routed database.
