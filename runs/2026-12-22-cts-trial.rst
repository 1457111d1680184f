Clock-tree trial on the placed database
=======================================

DR-4 asked for a clock-tree trial on the first placed database that measures insertion per
stage. ``flow/cts.tcl`` builds the clk_core, clk_cfg and clk_fe trees on ``3_place.odb`` of the
RTL of commit 48d1080, and ``scripts/clock_report.tcl`` measures each mode and corner in a session
of its own (placement parasitics, late derate, insertion from the block pin). Two runs decided the
tree: the first trial (commit 51ee472) and the tuned tree (commit 7f60be2 plus the tuned
``flow/cts.tcl``, committed after it).

First trial
-----------

SLVT buffers from a list, clock wires at M5 RC, BUFx12 trunk, SRAM clock pins taken off before the
build and hung on the nearest register leaf after it.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core min / mean / max (ps)
     - Skew (ps)
     - clk_cfg max (ps)
   * - func_a SS
     - 320.8 / 358.4 / 419.6
     - 98.8
     - 405.2
   * - func_b SS
     - 336.3 / 373.8 / 435.1
     - 98.8
     - 420.6
   * - func_a FF
     - 198.1 / 220.2 / 268.4
     - 70.4
     - 238.7

Worst sink at SS in func_a, by stage: pin to mux 10.1 ps, ICG 55.3 ps, OR3 39.7 ps, tree 314.5 ps
(9 SLVT buffers: 2 latency-balancing delay buffers, the root, 5 trunk levels, one leaf). The tree
had 683 BUFx12, 647 BUFx8 and 145 BUFx4 for about 6,200 sinks.

Diagnosis
---------

- The tree builder moved each root driver to the centre of its sinks, so the mux ICG drove about
  80 um of wire (its 55 ps) and the cfg test mux stood 40 um from the divider.
- Leaves of about 10 sinks gave a trunk of 6 levels.
- The SRAM clock pins (25 fF each) hung up to 50 um from a leaf and arrived 30 to 60 ps late.
- The clk_b pin net carried ten controller flops, so func_b lost 12 ps before the mux.
- The latency balancer padded every branch with chains of delay buffers that overshot the latest
  sink by 30 to 45 ps.

Tuned tree
----------

One change for each cause: root cells held in place during the build, leaves of up to 30 sinks
within 60 um on BUFx16f, OR3x4, the clk_b controller loads behind their own buffer, each SRAM
clock pin on its own buffer fed from one level above the leaves, overshooting delay buffers
removed after the build, and the dummy loads and forwarded-clock buffers swapped to SLVT.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core min / mean / max (ps)
     - Skew (ps)
     - clk_cfg max (ps)
     - Target
   * - func_a SS
     - 295.0 / 312.3 / 342.3
     - 47.3
     - 357.9
     - 350 / 80 / 420
   * - func_b SS
     - 298.3 / 315.5 / 345.6
     - 47.3
     - 361.2
     - 350 / 80 / 420
   * - func_a FF
     - 193.9 / 205.6 / 234.4
     - 40.5
     - 225.0
     - 350 / 80 / 420
   * - func_b FF
     - 195.8 / 207.6 / 236.4
     - 40.5
     - 227.0
     - 350 / 80 / 420

All 1,004 clock cells are SLVT, and the tree has 875 buffers and inverters against about 1,640.
The margin on clk_core insertion is 4.4 ps in func_b at SS. It is limited by the far-east leaves
(59 ps for the leaf stage), the two mux cells (about 55 ps) and about 35 ps of trunk wire from the
south-edge clock unit to the tree's centre. clk_cfg is limited by the divider (66 ps) and the
AO22 test mux (47 ps), already the fastest SLVT cells of the kit, and runs 36.6 ps behind
clk_core against the planned 30.

These figures use placement parasitics and no hold buffers. Routed figures come from the whole
run. Not run: shift mode, hold at FF after repair.

Open
----

- The clock unit's fence region does not hold its cells: the mux gates stand at x = 95 um, outside
  the 100.7 to 116.7 um fence. Adding the cells to a group of the region made global placement
  diverge (GPL-0305), so the fence stays as it was and the item is open.
- The trunk keeps double spacing only: double width is not a legal ASAP7 width on M4 to M7, and
  the router left over a thousand markers on such wires.
