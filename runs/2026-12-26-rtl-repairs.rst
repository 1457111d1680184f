Release 1.4 RTL repairs: the new bench scenarios on release 1.3's RTL
======================================================================

Release 1.3's RTL (the frozen RTL with ``eco/eco1.patch`` and ``eco/eco2.patch``, which commit
517315f puts into ``rtl/``) was run at its ports against the requirements, AXI4 and the interface
specification, and six defects outside the clock unit needed RTL changes. The clock unit's two
are in the record Clock unit: rst_n pulses and the switch time from clk_sel. For each defect a
scenario was added to an existing bench run, since the bench already has the twelve runs that
sign-off allows. Each scenario was run on 517315f's RTL with the new bench and failed, and then
passed on the repaired RTL. Every run here is an RTL run with ``signoff run signoff/bsr.toml
--only design,bench``.

Timing error
------------

The specified detector, ``e(n) = a_I(n)(a_I(n+1) - a_I(n-1)) + a_Q(n)(a_Q(n+1) - a_Q(n-1))``
summed over every sample of the symbol, telescopes to the two samples at each end, so the timing
loop never moved. The product is now summed on the midpoint samples only (odd offsets from the
tag), a Gardner detector at two samples per symbol, in ``rtl/bsr_est.sv``, the model and the
specification together (commits 99d8b3c, d6ad17f). The vectors were regenerated, which changes
only the final contexts of the workload, strobes and random scenarios.

The phase run now plays QPSK at two samples per symbol (raised cosine, roll-off 0.5, amplitude
1300, 384-sample symbols with 32 zero samples at each end), four symbols sampled 0.35 sample late
on state 1 and four 0.35 early on state 2, with ``TIME_KP`` = ``TIME_KI`` = 0 and MU starting at
0x8400. On 517315f:

.. code-block:: text

   CHECK timing chain 0: late MU 0x8400 TI 0, early MU 0x8400 TI 0
   ERROR at 34359.252 ns: timing chain 0: late symbols left MU 0x8400 and TI 0, MU must rise above 0x8400
   ERROR at 34359.252 ns: timing chain 0: early symbols left MU 0x8400 and TI 0, MU must fall below 0x8400
   SUMMARY test=phase seed=1 errors=8 time_ns=34404.4
   BENCH FAIL

After the repair:

.. code-block:: text

   CHECK timing chain 0: late MU 0x84d0 TI 208, early MU 0x832e TI -206
   CHECK timing chain 1: late MU 0x84cc TI 204, early MU 0x832d TI -207

Chain enables
-------------

Three defects came from the chain enable (commits b8efa00, 2f5d550). A disabled chain's units
never swapped, the engine marked a chain disabled at a swap invalid and skipped its write-back,
and a re-enabled chain resumed on the FIFO words it still held while the other chain had moved on.
Now every swap reaches both chains (a tag without a sample in a disabled chain's slot), both
chains are written back at every swap, and a change of ``CTRL.chain_en`` flushes both FIFOs, with
each writer waiting for the other chain's flush so that both restart on one clk_fe edge.

The third defect of this group is the write-back after a swap followed at once by a refused
strobe. The engine left its wait on the chain's next tag and then waited a fixed two cycles,
which covers the old state's last eight AGC deltas only at the full func_a rate. The write-back
now also waits for the rotator's count of those eight samples.

.. code-block:: text

   strobes run, 517315f:
   ERROR at 32913.605 ns: chain 1: state 1 entry G 0x0800 after its write-back, the loaded value was 0x0800
   ERROR at 33105.135 ns: chain 1 back in state 1: |I| 708, it left state 1 at 6171
   ERROR at 34724.899 ns: chain enable: chain 1 sample I 500 Q 0, its pair's chain 0 sample I 1000 Q 0 (1 cycles earlier)
   CHECK chain enabled inside a symbol: 152 pairs compared, 152 differ
   CHECK chains after re-enable: 800 pairs compared, 800 differ
   SUMMARY test=strobes seed=1 errors=18 time_ns=39128.7
   BENCH FAIL
   funcb run, 517315f:
   ERROR at 55413.393 ns: chain 0: state 20 written back with G 0x4141 after a refused strobe, 0x41f1 without it
   CHECK chains after re-enable: 322 pairs compared, 134 differ
   SUMMARY test=funcb seed=1 errors=6 time_ns=65834.1
   BENCH FAIL

After the repair chain 1's entry is written back (G 0x5bb1) and it returns to state 1 at a magnitude of I of 5902
against 5508 when it left, 0 of 136 pairs differ with the chain enabled inside a symbol, 0 of 716
(func_a rate) and 0 of 308 (func_b rate) after the re-enables, and state 20 is written back with
G 0x41f1 with and without the refused strobe.

Prior bursts
------------

A tag that came while a prior burst waited at the port restarted the burst (``prior_start`` reset
the sequence), so the words left of the running burst were lost. A burst now runs to its eighth
word, and a tag during it is kept in a one-entry wait register that a later tag replaces (commit
ab4ca4e). The ce_backpressure run holds ``ce_prior_ready`` low across the next tag. On 517315f:

.. code-block:: text

   ERROR at 27667.961 ns: prior group 0: 9 words, expected 16
   ERROR at 29197.372 ns: prior group 1: 9 words, expected 16

After the repair both groups carry 16 words, state 5 then 6, and with three tags state 7's burst
is followed by state 6's.

AXI outputs across rst_n
------------------------

The AXI readies and valids were cleared only on ``cfg_por`` at clk_cfg edges, and ``rst_n`` stops
clk_cfg, so a response waiting at ``rst_n`` was still valid at the first ``clk_cfg_out`` edge
after it. Their outputs now pass an AND with ``axi_open``, a flop in the clock unit that
``rst_n`` clears at once and that opens at the clk_cfg edge at which the registers leave reset
(commit 1bacd43). The resets run checks the five outputs through ``rst_n`` and at the first
``clk_cfg_out`` edge after it. On 517315f:

.. code-block:: text

   ERROR at 18679.849 ns: AXI outputs not 0 during rst_n (212 of its clk_b cycles), first seen awready 1 wready 1 bvalid 0 arready 1 rvalid 0
   ERROR at 21539.885 ns: axi_bvalid rose on a clk_core edge without a clk_cfg edge
   ERROR at 21542.937 ns: first clk_cfg_out edge after rst_n sees awready 0 wready 0 bvalid 1 arready 1 rvalid 0

Review of the repairs
---------------------

The repaired RTL (commit eec07d4) was reviewed by working cases through it, in scratch benches
of the clock unit alone and of the whole block (design review, Change review: release 1.4,
R4-9 to R4-13). Two findings needed RTL changes, and each got a scenario in the strobes run that
fails on eec07d4 and passes after the change (commits dadfa28, 9624102):

- a chain enabled again inside a symbol folded an estimate made of two states' samples into the
  new state, because the estimators moved only on samples and never saw the swap without a
  sample; a disabled chain's estimators now hold its symbol start off;
- a chain disabled 4 to 8 cycles after its fold sample was read was written back with MU folded
  and TI not, because the write-back left its wait at once when ``chain_en`` fell; it now waits
  16 cycles, the longest read-to-output latency.

.. code-block:: text

   ERROR at 41563.013 ns: chain 1 enabled again in symbol 2: state 2 entry FQ 0x000000 FI 0x000000 MU 0x0000 TI 0xfffff7, expected all as loaded (0)
   ERROR at 51752.184 ns: chain 1 disabled 12 cycles after its sample u = 19: state 1 FQ 0x000000 FI 0x000000 MU 0x8002 TI 0x000000, a part of the fold
   ERROR at 55104.653 ns: chain disabled during a fold: 0 folded and 8 unchanged write-backs, the sweep must see both
   SUMMARY test=strobes seed=1 errors=6 time_ns=55112.2
   BENCH FAIL

After the change: ``CHECK chain enabled again inside a symbol: chain 1 state 2 MU 0x0000 TI
0x000000 after its write-back`` and ``CHECK chain disabled during a fold: 7 write-backs folded,
5 unchanged``. A copy of the RTL whose drain wait is 8 cycles instead of 16 fails the sweep at
two of its delays (``disabled 9 cycles after its sample u = 19 ... a part of the fold``), so the
sweep tells the two waits apart. The frequency half of both findings is not exercised: the
scenario's symbols are shorter than N + CP_LEN, so the CP sum stays 0 and FI and FQ never move.

The other three findings were answered in the interface specification alone: ``clk_sel`` must
not change again until ``clk_sel_ack`` equals it, the clock outputs are free at power-up until
the eighth clk_b edge with ``rst_n`` low, and ``rst_n`` recovers clk_core only from a clk_a
stopped low.

Together
--------

On commit f7e8259, with every repair merged, the 12 runs passed (18 of 18 bench items, the runs
43 s together), with the clock figures of the clock unit record. ``make xcheck``, ``make
ovf-sat`` and ``make ovf-status`` passed, and ``make ovf-sat-broken`` and ``make
ovf-status-broken`` failed on their copies as required, after the two unit benches were given the
ingress's new flush hold and the configuration unit's AXI gate.

Not run here: gate simulation, mutants, coverage and everything on netlists, which the sign-off
of the new layout runs. The power-up value of the AXI registers is not seen in RTL: the monitor is
armed after power-on, because the simulated asynchronous clears act only at the first clock edge.

Weaknesses found and not changed:

- A re-enabled chain's estimators are not restarted, so with the frequency or timing loop on, the
  first fold after a re-enable uses a symbol that mixes samples from before the disable.
- Up to eight AGC deltas of a chain disabled across a swap are dropped (interface specification,
  Loop update delays).
- A change of ``CTRL.chain_en`` also drops the few words of the chain that stays enabled that the
  flush finds.
- The timing scenario checks the direction of the pull only. At the highest gains MU moves about
  0xD0 in four symbols, and the test does not check convergence. It covers func_a at 8 taps.
