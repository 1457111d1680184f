First placement at 1062.5 MHz
=============================

Commit 16156a0, ``make check``: synthesis, floorplan, scan swap and stitch, global placement,
``repair_design`` and ``repair_timing`` at SS, then timing of func_a and func_b at SS with the
mode SDCs (ideal clocks, uncertainty, 5% derates and 10% on the fakeram cells). ``INTERP_TAPS``
was 6.

Floorplan
---------

- Core 209.57 x 130.95 um, die 213.89 x 135.27 um, from 52% of (5,296 um^2 of cells + 8,964 um^2
  of macros) at 1.6:1.
- Placed utilization 55.1%, free-row density 39.6%, SLVT 3.4% of cells.
- 6,191 scan flops in 8 chains of 773 or 774; 56 flops off the chains (clock unit, reset
  synchronizers, synchronizer first stages); 95 clock gates with SE on ``scan_en``.
- Chain 1's FIFO pair stands flush with the south edge, 19.5 um below chain 0's pair, not 10 um:
  at a core height of 131 um a 10 um gap would leave it 9.5 um from the edge, which breaks the
  rule that a macro is flush with an edge or at least 14 um from it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS, ideal clocks (ps)
   * - func_a
     - -69.7
     - -1.97
     - 44
     - +12.6
   * - func_b
     - +617.9
     - 0
     - 0
     - +12.1

The misses are all in the power estimator::

   u_est/pwr[10]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  883.8  953.5  -69.7 (VIOLATED)
   u_est/pwr[3]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)   883.8  953.4  -69.6 (VIOLATED)
   u_est/sq_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    884.7  949.2  -64.5 (VIOLATED)

The square of each component and the sum of the two squares each take one cycle, and the
square's Booth tree plus the 31-bit sum do not fit with scan flops, uncertainty and derates.

Earlier runs on the same day, before this one:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - func_a WNS (ps)
     - Worst paths
   * - array multipliers for the squares
     - -160.6
     - ``u_est`` squares, ``error_sum``
   * - Booth multipliers (scratch trial)
     - -129.3
     - ``u_est`` power sum
   * - Booth by default, this run
     - -69.7
     - ``u_est`` power sum

Fix
---

The power path gets one more pipeline stage. The AGC delta then reaches the rotator one cycle
later, still within the 8-sample budget.

Not run: clock tree, routing, hold repair. The hold figures are before the clock tree.

Second placement
----------------

Commit 48d1080 adds the stage to the power path, splits the timing-error accumulate and
registers the CP products, and sets ``INTERP_TAPS`` to 8. ``make check`` on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells after synthesis
     - 38,582
     - 42,083
   * - func_a setup WNS at SS
     - -69.7 ps
     - +0.4 ps
   * - func_a setup TNS
     - -1.97 ns
     - 0
   * - func_b setup WNS
     - +617.9 ps
     - +645.7 ps
   * - hold WNS, ideal clocks
     - +12.6 ps
     - +12.5 ps
   * - placed utilization, free-row density
     - 55.1%, 39.6%
     - 54.8%, 39.9%

The worst func_a endpoints are now spread over the rotator's phase accumulator
(``u_rotator/act_p[23]``, +0.4 ps), its coefficient, the interpolator's coefficient register and
the loop integrators, each within 3 ps of zero.

Placement of the frozen RTL
---------------------------

The frozen RTL (commit 4bd3043 and later) with the pins moved half a pin length inside the die
placed at -53.6 ps func_a WNS (TNS -0.224 ns) at the end of the placement stage, in both the
build of commit 88e8133 and the CI run of commit 1b29224, against +0.4 ps on commit 48d1080. The
stage after the tree repairs it: setup +20.0 ps and hold +15.1 ps at SS on the propagated clocks
before routing (commit 7b37f5b). The placement-stage figure is 6.6 ps past the -47 ps aim of the
trial netlist; its worst paths have not been read yet.
