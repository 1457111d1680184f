Release 1.4 RTL repairs, second set: chain enables and AGC deltas
=================================================================

The repaired RTL of commit ab7a776 was run at its ports against the requirements and the
interface specification, and two defects were left by the first set of repairs (run record
Release 1.4 RTL repairs). For each a scenario was added to the ``strobes`` and ``funcb`` bench
runs, since the bench already has the twelve runs that sign-off allows. Each scenario failed on
ab7a776's RTL and passed on the repaired RTL. Every run here is an RTL run with ``signoff run
signoff/bsr.toml --only design,bench``.

A change of one chain's enable dropped the other chain's words
--------------------------------------------------------------

In ``rtl/bsr_ingress.sv`` the flush that a change of ``CTRL.chain_en`` starts compared both
enable bits in each chain's ingress, so a change of either bit flushed both FIFOs, and each writer
waited for both flushes. The chain that stayed enabled lost the words that the flush found and
the words that arrived during it. Now only the changed chain is flushed (commit c93e83d). A
running writer never waits for the other chain's flush. At the clk_fe edge where the flush of a
returning chain ends, the ingress records whether the other chain's writer runs and its next
write index. The clk_core side reads the record on the falling acknowledge, and the chain counts
as disabled (``chain_on`` low for the core units) until the other chain's reader stands at the
recorded word, so the first word of the returning chain is read with the other chain's word of
the same clk_fe cycle. The record crosses into clk_core as qualified data (``signoff/bsr.toml``,
commit 9a86fc7). The two unit benches of the overflow counters tie the new peer ports to the
chain's own outputs (f862b3d, 0dd0d0f).

The scenario ``enable_change_other_chain`` (commit f8102c2) feeds both chains the same ramp at
the full rate (one word in four clk_fe cycles in ``funcb``), with one state at G 0x1000 and the
loops off. After the first swap it writes ``CTRL.chain_en`` 3, 1, 3 with 300 to 1,800 clk_core
cycles off while chain 0 is watched, then 3, 2, 3 while chain 1 is watched. The watched chain
must give every ramp sample in order at the FFT port, and once the returning chain has given 8
samples every read must pair equal samples. On ab7a776's RTL:

.. code-block:: text

   ERROR at 39968.190 ns: chain 0: ramp sample 208 follows 179 at the FFT port
   ERROR at 46034.069 ns: chain 1: ramp sample 3188 follows 3163 at the FFT port
   CHECK enable change of the other chain: 166 and 162 samples lost on chains 0 and 1, 2771 pairs compared, 0 differ
   BENCH FAIL        (test=strobes)
   ERROR at 62948.186 ns: chain 0: ramp sample 104 follows 95 at the FFT port
   CHECK enable change of the other chain: 28 and 28 samples lost on chains 0 and 1, 594 pairs compared, 0 differ
   BENCH FAIL        (test=funcb)

On the repaired RTL (merge 5908f10, both repairs together):

.. code-block:: text

   CHECK enable change of the other chain: 0 and 0 samples lost on chains 0 and 1, 2899 pairs compared, 0 differ
   CHECK enable change of the other chain: 0 and 0 samples lost on chains 0 and 1, 597 pairs compared, 0 differ

The interface specification (Front-end ingress, CTRL) states the outcome (commit 95980c0).

AGC deltas of a state already written back went into the next write-back
------------------------------------------------------------------------

A swap without a sample in a disabled chain marks the chain's next 8 samples as old, since their
deltas still come from the samples before the disable. In ``rtl/bsr_rotator.sv`` a tagged swap
among those 8 samples restarted the count, so its own and the following deltas updated the
write-back gain of the state being swapped out, and the engine wrote them back with it. A tagged
swap is taken only after a shadow load, which starts only once every write-back is done, so
whatever is left of an older count at a tagged swap belongs to a state already written back. A
second count per chain now carries that rest on, and while it runs the chain's delta is read as
0 ahead of the gain loop. The tagged sample's own delta is kept out of the write-back gain by
``swap_now ^ swap_recent`` in place of the OR (commit 2e82943).

The scenario ``swaps_after_reenable`` (commits 2783073, 9c3ab05, 25dd5d9; chain 0 in func_a in
``strobes``, chain 1 in func_b in ``funcb``) uses AGC_TARGET 0x1800 and AGC_SHIFT 6, states A
(G 0x0800), B and C (G 0x1000) in both chains and the schedule A, B, C. The chain is disabled in
A, swaps to B without a sample and is enabled again with a strobe right after the write's
response, and further passes step the strobe through the chain's first reads and disable the
chain after 1 to 7 samples of B. The bench works out B's written-back gain from the samples of B
that reach the FFT port. On ab7a776's RTL:

.. code-block:: text

   ERROR at 37905.603 ns: chain 0 enabled again, strobe 0 cycles after the response: state 2 written back with G 0x12d0 after 0 samples of B, expected 0x1000
   ERROR at 41732.424 ns: chain 0 enabled again, strobe 62 cycles after the response: state 2 written back with G 0x12e4 after 4 samples of B, expected 0x117c
   ERROR at 43629.835 ns: chain 0 enabled again, strobe 59 cycles after the response, 4 samples of B before the disable: state 2 written back with G 0x12d8 after 4 samples of B, expected 0x117c
   BENCH FAIL        (test=strobes)
   ERROR at 61313.460 ns: chain 1 enabled again, strobe 0 cycles after the response: state 2 written back with G 0x12d0 after 0 samples of B, expected 0x1000
   ERROR at 81756.176 ns: chain 1 enabled again, strobe 41 cycles after the response, 2 samples of B before the disable: state 2 written back with G 0x12ce after 2 samples of B, expected 0x10be
   BENCH FAIL        (test=funcb)

On the repaired RTL (merge 5908f10):

.. code-block:: text

   CHECK chain 0 enabled again, strobe 0 cycles after the response: 0 samples of B before the swap, G 0x1000 written back, first sample 123 cycles after the response
   CHECK chain 0 enabled again, strobe 107 cycles after the response, 4 samples of B before the disable: 4 samples of B before the swap, G 0x117c written back, first sample 122 cycles after the response
   CHECK chain 1 enabled again, strobe 45 cycles after the response, 2 samples of B before the disable: 2 samples of B before the swap, G 0x10be written back, first sample 61 cycles after the response

The interface specification (Loop update delays) states the outcome (commit 38b691f).

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run
     - ab7a776
     - 5908f10
   * - ``strobes`` simulated time
     - 69 us
     - 88.8 us
   * - ``funcb`` simulated time
     - 69 us
     - 110.7 us
   * - all twelve runs, wall time
     - 50 s
     - 77 s (machine loaded by a place-and-route run)
   * - ``signoff run --only design,bench``
     - 
     - 18 of 18 items passed

Mutants were run on the ingress repair alone (27 of 30 and 19 of 20 caught, the survivors in
the ingress read half, the rotator and the estimator, none in new logic), not yet on the merge.

Not exercised
-------------

- The pairing of a returning chain rests on a margin: the record is read about three clk_core
  cycles after its clk_fe edge, and the other chain can read the recorded word at least four
  cycles later at func_b's 4:1 ratio. No circuit checks it. Were it missed, the returning chain
  would wait a full lap of the pointer.
- While the flush of a returning chain runs, the other chain's reads wait (about 8 words queue
  in func_a and drain in the read headroom).
- Chains with different valid patterns, and changes 1 to 2 or 0 to 3 under traffic, are not in
  the scenario. Pairing is checked from the returning chain's eighth sample.
- The AGC scenario covers chain 0 only in func_a and chain 1 only in func_b, with a constant
  input. When all 8 deltas after a swap are dropped the engine still waits for them, which the
  later wait for sample 32 covers.
