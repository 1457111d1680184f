Closure run 3: the routed ECO with its extraction read back
===========================================================

After release run 2 showed that the ECO sessions timed without the routed wires (record
``2026-12-23-release-2``, Causes), commit 0790b98 made each ECO session write its extraction as a
SPEF and read it back. This run redid only the ECO on release run 2's routed database
(``5_route.odb`` of commit 6d876a3), with the scripts of commit 0790b98 started by hand at
8 threads, 06:06 to 07:13 UTC:

- the slow session first (``MODE=func_a CORNER=SS``), on the fully routed wires;
- then hold at FF in func_a and in shift;
- then ``flow/eco_route.tcl``, ``flow/final.tcl`` and ``flow/gds.py``;
- then ``signoff run signoff/bsr.toml --only slack,electrical,clocks,parasitics``.

The flow itself runs the slow session last. It is no whole run, and release run 2 stays the
release.

ECO sessions, with the SPEF read back
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - slow, func_a SS
     - setup -1.6 ps
     - 22 nets repaired for slew, 20 buffers, setup +17.4 ps
   * - func_a FF
     - hold -16.5 ps, 293 endpoints
     - +8.0 ps, 396 buffers
   * - shift FF
     - hold -33.8 ps, 171 endpoints
     - +8.0 ps, 206 buffers
   * - ECO route
     - 1,197 nets without wires
     - every signal net routed again, 0 violations

Sign-off, against release run 2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release run 2
     - Closure run 3
   * - hold, func_a and func_b, FF
     - -10.7 ps, 3 endpoints
     - met
   * - setup, func_a, SS
     - -9.3 ps, 2 endpoints
     - -13.0 ps, the same 2 endpoints
   * - slew, SS
     - 27 pins, worst 593 ps
     - 29 pins, worst 400 ps (other u_ctx nets)
   * - hold, shift, FF / SS / TT
     - -25.6 ps (130) / -2.7 / -13.8 ps
     - -31.5 ps (140) / -1.3 / -13.3 ps (5)
   * - clock-pin slew, TT
     - 80.95 ps, 19 pins
     - 86.1 ps, 21 pins, the same gated u_ctx leaf

Reading
-------

- With the SPEF read back, the ECO closes functional hold and cuts the worst slew from 593 to
  400 ps, so the fix of commit 0790b98 holds.
- What remains follows from the ECO route, which destroys and routes again every signal net,
  the clock nets too. The shift session had reached +8.0 ps and sign-off reads -31.5 ps, and the
  clock-pin slew of the gated u_ctx leaf moved from 80.95 to 86.1 ps: the re-routed clock wires
  move the clock arrivals that the repair was made against. The next change is to keep the
  clock nets' wires in the ECO route and route only the signal nets again, or to route the
  changed nets incrementally.
- The setup miss is the phase accumulator's context select and is not an ECO matter: e_chain
  reaches the adder through four buffers, and act_p is clocked before e_chain.
