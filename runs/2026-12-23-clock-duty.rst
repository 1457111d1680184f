Clock duty cycle: causes and three attempts
===========================================

The gate-level mux run on the release-1 layout (record ``2026-12-22-release-1``, commit 53d2c04)
gave a narrowest clk_core low pulse of 0.4431 ns at the mux output, 0.4221 ns at a leaf and
0.3893 ns at clk_core_out at SS, against 0.47 ns, with no switch in progress. No switch
narrowed any pulse. The limit of 0.47 ns lies 0.6 ps under half the clk_a period (0.4706 ns), so
with a 50% clk_a any duty-cycle distortion on the clock path of more than 0.6 ps fails it.

What was run
------------

``scripts/clock_duty.tcl`` (``make clock-duty``) reads the release-1 final database and its
extracted SPEF at one corner, with the func_a constraints and without their derates, as the
bench's SDF has none, and gives each pin's high pulse as the time between the clock's rising and
falling arrivals. On the unchanged database it gives 442.9 ps low at the mux and 389.2 ps low at
clk_core_out at SS, against 443.1 and 389.3 ps in the gate-level bench, so the STA figures stand
for the bench's. Over all 6,208 clk_core register clock pins the narrowest low pulse is 414.0 ps
at SS (``u_ctx/ce_prior_data[114]``, below a clock gate), narrower than the bench's one leaf.
The script fails on an unknown attempt name (run with ``ATTEMPT=bogus``: exit 1,
``unknown attempt bogus``).

Causes
------

The script lists the high pulse after each cell on the clock path (``STAGES=1``). At SS:

- the OR3x4 of the mux adds 26.6 ps: its fall is 51 to 53 ps against a rise of 25 ps (SDF of
  the bench), since its output inverter follows a NOR3 whose three-high PMOS stack rises slowly;
- every BUFx12 of the tree adds 1.5 to 3 ps, and the ICGx1 of a gated branch 8.6 ps;
- clk_core_out passes a chain of eleven BUFx12 delay buffers that the tree builder put in to
  balance the forwarded clock, which adds 32 ps, and the BUFx4 and BUFx2 port buffers 6.6 ps.

Attempts
--------

Each attempt is an edit of the clock path made in the analysis session only (``ATTEMPT=``).
Placement is not legalized, and a new net between two new cells has no wire. Figures in ps,
narrowest high / low pulse; leaves are all 6,208 clk_core register clock pins.

.. list-table::
   :header-rows: 1

   * - Attempt
     - SS mux
     - SS leaves
     - SS port
     - FF mux
     - FF leaves
     - FF port
   * - as built
     - 498.3 / 442.9
     - 515.3 / 414.0
     - 552.0 / 389.2
     - 484.0 / 457.2
     - 490.4 / 438.5
     - 499.7 / 441.5
   * - 1: mux as NOR3x2 and INVx8 (``mux_nor_inv``)
     - 465.3 / 475.8
     - 480.5 / 448.8
     - 517.2 / 424.0
     - 467.4 / 473.8
     - 472.4 / 455.7
     - 482.4 / 458.8
   * - 2: 1, and BUFx16f for every tree BUFx12 (``tree_x16f``)
     - 465.3 / 475.9
     - 476.8 / 451.2
     - 505.4 / 435.8
     - 467.4 / 473.8
     - 473.0 / 453.0
     - 481.7 / 459.5
   * - 3: 2, and BUFx12 port buffers (``port_strong``)
     - 465.3 / 475.9
     - 476.8 / 451.2
     - 507.3 / 433.9
     - 467.4 / 473.8
     - 473.0 / 453.0
     - 481.1 / 460.1

- Attempt 1 takes the distortion at the mux from +27.7 to -5.3 ps at SS and moves every probe
  by about 35 ps; the mux then misses on the high pulse by 4.7 ps. The NOR3 and inverter pair
  was chosen from the kit's slow-corner Liberty tables. Its rising delay is longer than the
  OR3x4's, which adds to the clk_core insertion delay (334 to 336 ps against 350 in release 1),
  so it is not in the flow yet; it needs its own whole run.
- Attempt 2 gains 2.4 ps at the leaves and 11.8 ps at the port. The narrowest leaf stays below a
  clock gate, whose ICGx1 keeps its 8.6 ps.
- Attempt 3: stronger port buffers lose 1.9 ps at SS; their faster edge does not offset their own
  asymmetry.

Result
------

No attempt reaches 0.47 ns at all three probes. The best, attempt 2, leaves 465.3 ps at the mux,
451.2 ps at the narrowest leaf and 435.8 ps at the port at SS. What limits it: every cell of the
kit rises and falls at different speeds, and the limit leaves 0.6 ps for the whole path. The
item stays open in ``signoff/pending`` and in the README.
