Bench: frequency folds on a tone whose CP angle is not 0
=========================================================

A one-line fault in the estimator passed every bench run of commit 39c88a1:

.. code-block:: text

   rtl/bsr_est.sv, line 470
     design: end else if (ct_valid && ct_tag && ct_chain == c[0]) begin
     fault:  end else if (ct_valid && ct_tag && ct_chain == c[1]) begin

Line 470 sets ``cp_started[c]``, which says that chain c's CP correlation began at a tag of its
own; ``cp_has[c]`` takes it at chain c's next tag, and only with ``cp_has[c]`` does the loop
unit fold the frequency estimate. With ``c[1]``, 0 for both chains, chain 1's ``cp_started`` is
set by chain 0's tags instead of its own. Chain 1 running alone then never folds its frequency,
and chain 1 enabled again inside a symbol folds an estimate at its first tag when chain 0's tag
of the same strobe passes the estimator first, against the specification (Estimates: the symbol
in which a chain is enabled again gives no estimates for that chain). Chain 0 is not changed.

The bench missed it for two reasons. No run has one chain running alone with the frequency loop
on. The chain-enable scenarios run the loops on a real square wave or a constant, whose CP
correlation has an angle of 0, so a fold made where none is due leaves FI and FQ at 0; most of
their symbols are also shorter than N + CP_LEN, so no correlation is formed at all.

The two scenarios below were added to the ``strobes`` run (commit 24a2455). The runs here are
RTL runs of the bench's own build (Verilator, the command line of ``signoff run --only bench``)
with ``+test=strobes``, once on the RTL of 39c88a1 and once on a copy of it with the fault above,
and ``signoff run signoff/bsr.toml --only lock,design,bench,mutants,coverage`` on commit 24a2455.

The tone
--------

``en_send_tone`` feeds both chains the same complex tone of amplitude 1500 at FFT bin 37 plus an
offset of 0.1/N cycles per sample (N = 1024, CP_LEN 72, FREQ_KP 4, FREQ_KI 6, CP_THRESH 0x400,
AGC off, G 0x1000). Samples N apart then differ in phase by 0.1 turn, and the bin turns the phase
2.6 times over the CP, so the 2-bit codes average to about that angle. A first form with the
offset alone, near DC, gave FI 1 and FQ 2: over one CP the codes of such a tone do not change,
and the correlation's angle was about 0.

``frequency_one_chain``
-----------------------

Each chain in turn runs alone from a core reset (``CTRL`` 0x15, then 0x25: run, ``freq_en``,
one chain), two states scheduled. Symbol 1 runs from tag 1 to tag 2 with 1,120 samples; symbol 2
starts with a swap, so symbol 1's fold goes to the outgoing state 1. From the specification
(Folds), with FI and FQ loaded as 0, state 1 must hold FI = -(ferr >>> 6) and
FQ = FI - (ferr >>> 4), where ferr is about 1,638 times the detector gain. The bench takes the
gain as 0.5 to 1.3: FI -34 to -12 and FI - FQ 51 to 133. Both chains must leave the same entry.

.. code-block:: text

   39c88a1:  CHECK frequency fold of chain 0 alone: state 1 entry FI -25 FQ -126 (ferr about 1616)
             CHECK frequency fold of chain 1 alone: state 1 entry FI -25 FQ -126 (ferr about 1616)
   fault:    CHECK frequency fold of chain 0 alone: state 1 entry FI -25 FQ -126 (ferr about 1616)
             CHECK frequency fold of chain 1 alone: state 1 entry FI 0 FQ 0 (ferr about 0)
             ERROR at 92243.458 ns: chain 1 alone on a tone at bin 37 + 0.1: state 1 entry FI 0 FQ 0, expected FI -34 to -12 and FI - FQ 51 to 133
             ERROR at 92243.458 ns: frequency fold of one chain alone: chain 0 FI -25 FQ -126, chain 1 FI 0 FQ 0 on the same words

The correlation latched at tag 2 on the RTL was C = 572 + 412j, an angle of 0.0995 turn.

``frequency_after_reenable``
----------------------------

Both chains run from a core reset (``CTRL`` 0x35), three states scheduled. Chain 1 runs the whole
of symbol 1 (290 words) and is disabled 10 words before tag 2, is enabled again 20 words into
symbol 2, and gets 300 more words before tag 3. Symbol 3 starts with a swap, so a fold after
tag 3 would go to the outgoing state 2. Chain 1's state 2 entry must keep FI and FQ as loaded
(0). Chain 0's state 2 entry, folded from the same samples, must read FI -34 to -12, which shows
that symbol 2 had an angle.

.. code-block:: text

   39c88a1:  CHECK frequency after a chain is enabled again: state 2 entry chain 0 FI -25 FQ -128, chain 1 FI 0 FQ 0
             SUMMARY test=strobes seed=1 errors=0 time_ns=125677.8
             BENCH PASS
   fault:    CHECK frequency after a chain is enabled again: state 2 entry chain 0 FI -25 FQ -128, chain 1 FI -25 FQ -126
             ERROR at 98538.043 ns: chain 1 enabled again in symbol 2: state 2 entry FI -25 FQ -126, expected both as loaded (0)
             SUMMARY test=strobes seed=1 errors=3 time_ns=125677.8
             BENCH FAIL

With the fault, chain 1's first tag after it came back took ``cp_has`` 1, set by chain 0's tag
of the same strobe, and folded the correlation then held for chain 1 (572 + 412j, from symbol 1,
since chain 1 had no tag at tag 2). Two other placements of the disable, 100 words into symbol 1
with the enable 20 or 2 words into symbol 2, left chain 1's correlation at 0 at tag 3 and showed
nothing with the fault; they were not kept.

The ``strobes`` run grew from 119.4 to 125.7 us of simulated time (8.0 to 8.2 s of CPU).

Sign-off subset
---------------

``signoff run signoff/bsr.toml --only lock,design,bench,mutants,coverage`` on 24a2455: lock 2 of
2, design 14 of 14, bench 18 of 18 (the twelve runs 51 s in all, against the 40 s aim), coverage
3 of 3 (lines 98.80%, branches 97.64%, as on 39c88a1), mutants 27 of 30 in the all draw and 18 of
20 in the control draw with one equivalent. The draw does not hold the fault above, and its five
survivors are those of run record Release 1.4 RTL repairs, third set.

Not exercised
-------------

- The frequency half of the fold scenarios (a chain disabled while its fold is in flight): their
  symbols are shorter than N + CP_LEN.
- A re-enable of chain 0 with the frequency loop on; the scenario above changes chain 1 only.
- One tone, one offset, N = 1024 only; the loop's convergence over many symbols is not checked.
