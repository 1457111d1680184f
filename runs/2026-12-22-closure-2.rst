Closure run 2: causes of the remaining slew, clock slew and hold misses
========================================================================

Run A rebuilt commit 381e45d from an empty build folder (``make gds THREADS=8``) and was judged by
a whole ``signoff run signoff/bsr.toml -j 6``. It gave the same figures as the commit ac256b9 run,
so the flow repeats exactly at a fixed thread count, and it ended SIGNOFF OPEN with every miss on
the pending list. The paths, nets and pins behind each miss were then read on its routed database.

Causes found on the run A layout
--------------------------------

- **Slew (37 pins, 391 ps at SS).** Every pin over the limit sat on one net, ``u_clk/_061_``,
  driven by a single TIEHIx1 at x = 16.6 um that ties 30 set, reset and data pins of the clock
  unit's synchronizers high. Synthesis leaves one tie cell for each module and the resizer does
  not buffer a tie net. The earlier reading, that port-driven reset nets were left alone, was
  wrong.
- **Clock pin slew (84.3 ps at TT on 21 pins).** The pins are not below a clock gate. They hang on
  ``clknet_leaf_61_clk_core_regs``, a BUFx16f leaf with 30 sinks spread over 56 x 35 um, because
  the context registers ``u_ctx/load_word`` run along the stores. Leaf clusters were allowed a
  diameter of 60 um. An own slew query at TT on the run A database and SPEF reproduced the
  sign-off figure (84.32 ps on ``u_ctx/load_word[155]``).
- **Clock unit.** The layout picture showed the clock unit's cells scattered over the core: the
  region fence did not hold them.
- **Shift hold (844 endpoints, -58.6 ps at FF).** In shift, scan_clk reaches the clk_cfg root
  through its test mux alone, while clk_core comes through the test gate and the OR gate, and
  the functional clk_cfg through the divider as well. At FF the mean clk_cfg register arrival
  was 28.8 ps after clk_core's in func_a and only 3.9 ps after it in shift, so every cfg-to-core
  path in shift had about 25 ps less hold margin than in func_a.
- **Hold in func_a at FF (32 endpoints, -30.0 ps).** Hold was repaired after the tree only. The
  setup repair at global route then rebuilt the u_ctx port paths into the delay-profile stores.
  On global-route parasitics the FF session found 86 endpoints under its margin.
- **ECO stage.** The incremental global route on the routed database lost the guides of the
  changed nets and stopped::

      [WARNING GRT-0304] Fail to restore routing segments from guides for net u_ctx/_0545_.
      [ERROR GRT-0116] Global routing finished with congestion.

  With ``-allow_congestion`` the detailed router then assigned tracks to every wire of the block
  again, so the incremental route saved nothing.
- **rtl check.** The misses came from registers that synthesis merged (``o_data`` into
  ``fft_data``, sign-extension copies, the two power-on synchronizers of ``u_clk``) or moved
  behind a ROM (the address registers of the sine and coefficient tables), not from the names of
  two-dimensional arrays. On scan-inserted netlists of the new synthesis the check passes.

Fixes
-----

- ``flow/place.tcl`` runs ``repair_tie_fanout`` after global placement, so every tie load gets a
  tie cell beside it (221 high and 147 low ties). Slew misses at placement fell from 27 pins to
  none.
- ``flow/cts.tcl`` limits leaf clusters to 40 um. On the run 2 placement the worst register clock
  pin at TT fell from 68.3 to 56.7 ps (placement parasitics), with 157 leaf buffers against 155.
- ``flow/floorplan.tcl`` places the 109 clock unit cells by script at the south centre between
  the clk_a and clk_b pins and fixes them for global placement. ``flow/place.tcl`` frees them
  afterwards, because the resizer sizes fixed cells too and the legalizer could then not move
  them apart (DPL-0033 on the first try).
- ``flow/hold.tcl`` puts buffers on the scan clock into the clk_cfg test mux until the shift
  offset matches the functional one. It measures both at FF in the hold sessions (run 2: -5.9 ps
  to 13.8 ps against 11.2 ps, two buffers).
- The global-route stage repairs hold at FF in func_a and in shift, each in its own session,
  after the setup repair at SS.
- The ECO stage runs between routing and the final stage: hold at FF in func_a and in shift on
  the kit's extraction of the routed wires, then a new global and detailed route of every net
  when anything changed. On the run A database it added 331 cells in func_a and 283 in shift.
- ``flow/synth.tcl`` keeps every register (``-keepdc``, ``memory -nordff``) and removes registers
  whose input is constant at gate level.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (381e45d)
     - Next run
   * - func_a setup at global route before its repair
     - -95.2 ps
     - see the run table
   * - slew pins over 320 ps at SS, placement
     - 27
     - 0
   * - worst register clock pin at TT, tree with placement parasitics
     - 68.3 ps (run 2 placement, 60 um leaves)
     - 56.7 ps (40 um leaves)
   * - clk_cfg minus clk_core mean arrival in shift at FF
     - 3.9 ps (functional 28.8 ps)
     - 13.8 ps (functional 11.2 ps, run 2)

What did not run
----------------

The ECO stage's full route was stopped on the run A database to free the cores. It ran end to end
only in the release run.
