Integration notes
=================

These notes are for the chip-level team that places Yerupaja-BSR. The block is one flat hard
macro with 11 SRAMs inside. Its ports, registers and ordering rules are in the interface
specification.

Hand-off views
--------------

``make views`` builds the hand-off set from the routed database into ``build/bsr/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``bsr.gds``
   * - abstract
     - ``bsr.lef``
   * - timing, one file per corner
     - ``bsr_SS.lib``, ``bsr_TT.lib``, ``bsr_FF.lib``
   * - netlist
     - ``bsr.v``
   * - parasitics
     - ``bsr_SS.spef``, ``bsr_FF.spef``
   * - constraints
     - ``func_a.sdc``, ``func_b.sdc``, ``shift.sdc``

Each timing view is written in an OpenROAD session that has only its own corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at
the top level. The views are written from an SDC without ``set_driving_cell``, so that the clock
port's driver is not counted into every arc.

Top-level reservation on M7
---------------------------

The top level routes the modem's sample bus to the demodulator over the block on M7. The block
keeps vertical bands of M7 free over its full height:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch of the bands
     - 10.752 um (168 M7 tracks)
   * - width of each band
     - 3.584 um (56 M7 tracks)
   * - first band
     - starts at the die's west edge
   * - inside a band
     - no block signal, no block via to or from M7, no M7 power

The block's power connections between M6 and M8 use M7 only between the bands.

Power
-----

Power pins are on M9 (VDD and VSS straps over the full height). The top level connects to them
from its own grid or bumps. The static IR figure of the block is counted from its M9 pins, and the
3% budget of the requirements is all the block's, since the block is flat. A top level that adds
its own drop from the bumps to the block pins must share the 3% with it.

Clocks
------

``clk_a`` and ``clk_b`` enter on the south edge beside each other, with symmetric wiring to the
mux. The top level must keep the pin-to-pin skew between the two sources small, since one tree
below the mux serves both. ``clk_core_out`` and ``clk_cfg_out`` are forwarded for the FFT, the
channel estimator, the slot timer and the configuration fabric. Data on the east and north ports
is timed against the mean clock arrival at the block's registers.

Power controller rules
----------------------

The rules in the interface specification, section Clock switching, are binding on the power
controller. In particular clk_a may be stopped only after ``clk_sel_ack`` has returned to 0.
