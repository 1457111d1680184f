First synthesis and the interpolator length
===========================================

The whole RTL at full size (commit c0ec012, flow of 16156a0) was synthesized with
``flow/synth.tcl`` at the slow corner, LVT first, with clock gates and Booth multipliers. The
interpolator length was then varied in scratch copies that differ only in the default of
``INTERP_TAPS`` in ``rtl/bsr.sv``.

.. list-table::
   :header-rows: 1

   * - INTERP_TAPS
     - All cells
     - Logic cells (no buffers, ties)
     - Flops
     - Clock gates
   * - 4
     - 35,990
     - 35,973
     - 5,945
     - 98
   * - 6
     - 38,582
     - 38,565
     - 6,272
     - 98
   * - 8
     - 42,004
     - 41,987
     - 6,604
     - 98

All three exclude the 11 macros. At 6 taps the standard cells take 5,296 um^2 and the macros
8,964 um^2 (``build/bsr/reports/synth_cells.txt`` and ``synth_stat.txt``).

Decision
--------

The specification sets ``INTERP_TAPS`` within 4 to 8 to the value that comes nearest 50,000
cells. Each two taps add about 3,000 to 3,400 cells, so 8 taps is the nearest, still 8,000 short.
No logic is added to make up the difference. The default becomes 8, and the vectors are
regenerated for 8 taps.

Per-unit counts against the planning estimate, from the unit synthesis runs (Yosys with the SS
LVT libraries, before placement):

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
   * - rotator
     - 9,000
     - 10,067
   * - interpolator, 6 taps
     - 15,000
     - 12,125
   * - interpolator, 8 taps
     - 
     - 15,614
   * - estimators
     - 7,000
     - 8,813
   * - loops with CORDIC
     - 5,000
     - 6,068
   * - context engine
     - 4,500
     - 5,538
   * - ingress, one chain
     - 1,500
     - 886
   * - output
     - 600
     - 161

The unit figures come from stand-alone runs with their own abc settings, so they do not add up
to the whole-design count exactly.
