# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of closure run 14 (commit 8356212), drawn by `scripts/layout_png.py` from the
final database: macros blue, standard cells grey, clock buffers orange, the clock unit purple at
the south centre, clock nets red as lines from each driver to its loads, the top's M7 bands
hatched green and pins red. Data flows west to east: FIFO column on the west, schedule and
context stores on the north edge, delay-profile stores on the east, CP buffers on the south.

**SIGNOFF PASS.** The latest run of the signed-off flow is closure run 14 (record
`runs/2026-12-24-closure-12.rst`): `make signoff` of commit 8356212 at 8 threads (09:58 to 11:26
UTC on 2026-12-24) in a copy of closure run 13's build folder, which closure run 13 (commit
f2947e3) had made from an empty build folder. 8356212 differs from f2947e3 only in the ECO's
setup margin, so the stamps rebuilt the ECO onward. `signoff run signoff/bsr.toml --record` on
run 14's routed GDS ended
**SIGNOFF PASS bsr: 28 passed**, not applicable: frozen, antenna, rebuilt, levels, faults and
record, each with its reason in the record; `signoff run --release` on the same build, with its
own output folder, then ended SIGNOFF PASS, 29 passed. Setup, hold and slew are met in func_a, func_b and
shift at every corner, with the 3% setup uncertainty, 8 ps hold uncertainty and the derates of
the constraints.

One target that sign-off does not measure is still open: the project's own gate-level check of
the narrowest clk_core pulse (below). `make signoff` therefore ends with its two own checks
mux-gate-SS and mux-gate-FF listed as failed, and both stand in `signoff/pending`.

Every figure below comes from closure run 14 unless the row says otherwise. RTL changes since
freeze are listed in doc/spec.rst, RTL freeze.

## Targets and measured results

| Target | Limit | Measured (closure run 14, commit 8356212) | Status |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (closure run 10: the same) | met |
| func_a setup, SS, sign-off | >= 0 | +19.7 ps (closure run 12: +16.2 ps; run 4b: -5.95 ps, 2 endpoints) | met |
| func_b and shift setup, SS | >= 0 | +605.2 / +669.2 ps | met |
| Hold, func_a and func_b, FF / SS / TT | >= 0 | +7.1 / +23.7 / +15.8 ps (closure run 8: -0.23 ps at FF, 2 endpoints) | met |
| Hold, shift, FF / SS / TT | >= 0 | +6.8 / +23.7 / +13.1 ps (closure run 8: -0.23 ps at FF) | met |
| Output hold, scan_out[0], shift | >= 0 | no miss | met |
| Slew, SS | <= 320 ps | no pin over (closure run 7: 6 pins, 343.6 ps; run 4b: 11 pins, 332.5 ps) | met |
| Clock pin slew, TT (sign-off clocks check) | <= 60 ps | 46.8 ps worst | met |
| clk_core skew, SS / FF, func_a and func_b (own script, routed, extracted) | <= 80 ps | 45.8 / 38.8 ps (closure run 12: 65.0 / 63.1 ps) | met |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 322.2 / 324.7 ps (closure run 12: 342.9 / 345.2 ps) | met, 25.3 ps left |
| clk_cfg insertion from the pin, SS, func_a / func_b (same) | <= 420 ps | 335.6 / 338.1 ps | met |
| rtl check | pass | pass, 7 of 7 | met |
| Crossings | pass | pass, 12 of 12 | met |
| DRC, LVS, router violations | pass, 0 | pass, pass, 0 | met |
| SLVT share (own script) | <= 25% of cells | 3.28% (1,804 of 55,075 cells) | met |
| Static IR drop per rail (sign-off IR, estimate) | <= 3% | VDD 1.86% (13.0 mV), VSS 2.05% (14.3 mV), worst at the FIFO macro u_ingress0/u_mem_a | met |
| Power, func_a / func_b (`make power-modes`, TT, estimate) | | 68.99 / 33.85 mW; 68.1 mW func_a workload in sign-off | recorded |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.21 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low pulse 0.4426 / 0.4571 ns (SS / FF) at the mux output, 0.4216 / 0.4492 ns at a leaf, 0.3923 / 0.4384 ns at clk_core_out, with no switch; no switch narrows a pulse; three attempts by STA on the release-1 database, best 0.4653 / 0.4512 / 0.4358 ns at SS (`runs/2026-12-23-clock-duty.rst`) | open |
| Longest clock switch, gate level (same) | <= 4 cycles of each source | 2.17 old and 3.64 new at SS, 2.08 and 3.60 at FF; 0 samples lost; 30 reversals as specified | met |
| Narrowest clk_core pulse and switch, RTL bench | >= 0.47 ns, <= 4 cycles | 0.4706 ns, 1.96 and 3.57 cycles | met |
| Hand-off views read back into a small top (own script) | every pin and arc | pass in func_a, func_b and shift at SS and FF; fails as it should on broken views | met |
| Scan shift through every chain, final netlist (own script) | 8 chains | pass; the cut-chain copy fails | met |
| Cells | about 50,000 | 42,686 at synthesis, 55,075 placed without taps and fill; cell area 7,392.1 um2 | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- **Clock duty cycle (own check).** The gate-level low pulse of clk_core is short of 0.47 ns with
  no switch at all. The limit lies 0.6 ps under half the clk_a period, so any duty-cycle
  distortion misses it: the OR3 adds 27 ps, each BUFx12 of the tree 1.5 to 3 ps, and
  clk_core_out's delay buffers 32 ps. Three attempts (NOR3 and inverter for the OR3, BUFx16f
  tree, stronger port buffers) gained up to 46 ps and still miss; the first of them costs
  insertion delay and is not in the flow. It stays a row of `signoff/pending`, with its best
  figure.
- **Clock tree below the u_ctx gate, fixed.** After closure run 10, clk_core insertion left 3.9 ps.
  The cause was a branch buffer that drove its five leaves over 41 um, and dummy loads left up to
  50 um from their leaves. The flow now moves both (`CLOCK_BRANCH_MOVE = 1`). Two trials missed
  sign-off by 0.034 ps of hold (run 11) and 3.9 ps of setup (run 13); the hold sessions after the
  slow ECO session (879ff6a) and a 25 ps slow-session setup margin (8356212) fixed them. Run 14
  leaves 25.3 ps of insertion and 34 ps of skew margin (`runs/2026-12-24-closure-12.rst`).
- Found and fixed in the last rounds (records `runs/2026-12-23-closure-6.rst`,
  `runs/2026-12-24-closure-10.rst` and `runs/2026-12-24-closure-12.rst`):
  - The ECO route routes only the open nets globally and re-routes every wire along the main
    global route's guides (822369e).
  - 18 ps of hold uncertainty at the SRAM clock pins in the ECO's FF sessions (c3e7beb).
  - The ECO's slow session no longer swaps pins, since a swapped pin was timed on the old
    extracted wire, and it repairs slew with a 30% margin, since the re-route raised a pin's slew
    by up to 1.32 times (d83632c).
  - The ECO runs twice, the second pass on the extraction of the first pass's routing, since a
    session times the nets that its own repairs split on their old extracted wires (66f2e24).
  - The slow session's legalization moves only the cells it added or resized, so that no hold
    buffer moves after the hold sessions (782ad17); this closed the last hold miss of run 8.
  - The ECO's second pass ends with a hold session at FF in func_a and in shift after the slow
    session, whose wire-length buffers can speed a hold path (879ff6a). This closed the hold miss
    of closure run 11.
  - Four phase sums ahead of the rotator's selects (cc15cfe) were reverted: synthesis merged
    them back in front of the add, and the run was worse at placement.
- Every open item is a row of `signoff/pending` with its figure and the attempts so far.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, the flow through placement with the floorplan check, `signoff run --early` on the placed database, and the four-state check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/`; `eco` repairs hold, slew and setup on the extracted routed database in two passes, each ending in a re-route, the second with hold repaired again after the slow session |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` and, beside it in three groups, every own check below, each failure listed at the end |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views in `build/bsr/views/`, their read-back into a small top, and that check failing on broken views |
| `make mux-gate`, `make mux-gate-broken` | gate-level clock switching on the routed netlist with SDF at SS and FF, and the same bench failing on a mux that cuts a pulse |
| `make power-modes` | power estimates for func_a and func_b at TT |
| `make clock-report` | own skew and insertion report per mode and corner on the routed database; fails on a missed limit |
| `make clock-duty` | clk_core high and low pulses at the mux, the register clock pins and clk_core_out by STA at SS and FF, with optional clock-path edits for comparison |
| `make shift-sim`, `make shift-sim-broken` | own scan shift simulation, and its run on a cut chain, which must fail |
| `make slvt`, `make density`, `make mux-switch`, `make ir-report` | own checks of the targets that sign-off does not measure |

`build/` may be a link to a scratch folder. Every stage reruns when the content of its inputs
changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python model and the table and vector generators |
| `tests/cases/` | generated vectors; `tests/scan/`, `tests/xcheck/` own checks |
| `constraints/` | one SDC per mode, assembled by clock and interface |
| `flow/` | the Tcl flow, driven by the `Makefile` |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
