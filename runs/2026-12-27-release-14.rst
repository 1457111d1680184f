Release run 14: the bench's frequency scenarios on the release layout
=====================================================================

One ``make signoff`` of commit 24a2455 in a fresh clone whose ``build/`` was a link to an empty
folder under ``/var/cache``, started at about 17:37 UTC on 2026-12-27 at the flow's pinned 8
threads. Commit 24a2455 is release 1.4 (e57c738, merged as b8ddb3f) with the two frequency
scenarios of the ``strobes`` bench run (run record Bench: frequency folds on a tone); its RTL,
constraints and flow are those of release run 13.

Run
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesis to final database and GDS
     - 17:37 to 19:17 UTC; detailed route and both ECO routes ended without violations (DRC 3
       of 3 in sign-off)
   * - ``signoff run signoff/bsr.toml --record``
     - **SIGNOFF PASS bsr: 28 passed**; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (verdict at 19:33)
   * - spare stage and ``signoff run signoff/bsr_spares.toml``
     - 64 groups, 1,152 cells, worst register 18.98 um from a whole group; ``spare-check`` and
       ``spare-check-broken`` passed; **SIGNOFF PASS
       bsr_spares: 29 passed** (verdict at 20:19)
   * - own checks failed
     - ``mux-gate-SS`` and ``mux-gate-FF`` only, on the low pulse (below), so ``make signoff``
       exited non-zero as in every release

Figures
-------

The 23 figures that sign-off wrote to ``runs/signoff.csv`` are byte for byte those of release
run 13, so the file is unchanged. Among them: setup at SS in func_a +30.1 ps, hold at FF +8.0 ps,
cell area 7,485.6 um^2, wire 400,565 um, power 68.36 mW (estimate: typical-only SRAM views),
44,249 cells after synthesis. The release database (spares) gives setup +26.6 ps, hold +8.0 ps,
cell area 7,620 um^2 and IR drop 1.86% (VDD) and 2.04% (VSS) (estimates).

Gate-level clk_core pulse, SDF, no switch narrows a pulse (own check, estimate):

.. code-block:: text

   SS:  mux_low_min_ns 0.4432  leaf_low_min_ns 0.4232  port_low_min_ns 0.3934  (at least 0.47)  FAIL
   FF:  mux_low_min_ns 0.4571  leaf_low_min_ns 0.4508  port_low_min_ns 0.4458  (at least 0.47)  FAIL
   switch_old_cycles_max 2.61 (SS), switch_new_cycles_max 3.14 (SS), at most 4.0   pass

The same figures as release run 13; the rows stay in ``signoff/pending``.

The new scenarios at gate level
-------------------------------

Sign-off's gatesim ran every bench run on the synthesized and the final netlist, from three
random starts and from all ones (24 of 24 passed). All eight ``strobes`` runs printed the values
of the RTL run:

.. code-block:: text

   CHECK frequency fold of chain 0 alone: state 1 entry FI -25 FQ -126 (ferr about 1616)
   CHECK frequency fold of chain 1 alone: state 1 entry FI -25 FQ -126 (ferr about 1616)
   CHECK frequency after a chain is enabled again: state 2 entry chain 0 FI -25 FQ -128, chain 1 FI 0 FQ 0

Bench 18 of 18 (the twelve runs 62 s in all, against the 40 s aim), mutants 27 of 30 and 18 of
20, coverage lines 98.80% and branches 97.64%.
