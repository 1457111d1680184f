# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of closure run 4b (commit ba1274d), drawn by `scripts/layout_png.py` from the
final database: macros blue, standard cells grey, clock buffers orange, the clock unit purple at
the south centre, clock nets red as lines from each driver to its loads, the top's M7 bands
hatched green and pins red. Data flows west to east: FIFO column on the west, schedule and
context stores on the north edge, delay-profile stores on the east, CP buffers on the south.

**Not signed off.** The latest whole run is closure run 4b: `make signoff` from a clean checkout
of commit ba1274d with an empty build folder, 09:05 to 12:38 UTC (3 h 33 min), flow, `signoff
run --record` and every own check in one go (record `runs/2026-12-23-closure-4.rst`). Its
verdict is **SIGNOFF FAIL**: 25 checks pass, among them rtl, equivalence, crossings, DRC, LVS,
gate simulation, coverage, mutants, power and IR. Slack and electrical are open, with every miss
in `signoff/pending`. Clocks failed only because the pending row for clock-pin slew no longer
matched a miss, since that slew is now met; the row has been removed. The misses left are
small:

- setup, 2 endpoints, -5.95 ps;
- hold at FF, 9 functional and 12 shift endpoints, -3.4 and -3.8 ps;
- slew, 11 pins, 332.5 ps against 320.

Release 1.0 was declared on release run 2 (commit 6d876a3, record
`runs/2026-12-23-release-2.rst`); closure run 4b improves on it in every open class. Every
figure below comes from closure run 4b unless the row says otherwise. RTL changes since freeze
are listed in doc/spec.rst, RTL freeze.

## Targets and measured results

| Target | Limit | Measured (closure run 4b, commit ba1274d) | Status |
|---|---|---|---|
| func_a setup, SS, sign-off | >= 0 | -5.95 ps, 2 of 8,118 endpoints (release 2: -9.3 ps, 2; release 1: -64.6 ps, 46) | open |
| func_b and shift setup, SS | >= 0 | no miss | met |
| Hold, func_a and func_b, FF | >= 0 | -3.4 ps, 9 endpoints; SS and TT met (release 2: -10.7 ps, 3) | open |
| Hold, shift, FF / SS / TT | >= 0 | -3.8 ps (12 endpoints) / met / met (release 2: -25.6 ps, 130, at FF) | open |
| Output hold, scan_out[0], shift | >= 0 | no miss | met |
| Slew, SS | <= 320 ps | 11 pins over, worst 332.5 ps, on two long u_ctx nets (release 2: 27 pins, 593 ps) | open |
| Clock pin slew, TT (sign-off clocks check) | <= 60 ps | no pin over (release 2: 80.95 ps on 19 pins) | met |
| clk_core skew, SS / FF, func_a and func_b (own script, routed, extracted) | <= 80 ps | 41.7 / 41.5 ps (release 2: 89.2 / 57.5 ps) | met |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 319.5 / 322.2 ps | met |
| clk_cfg insertion from the pin, SS, func_a / func_b (same) | <= 420 ps | 327.5 / 330.2 ps | met |
| rtl check | pass | pass, 7 of 7 | met |
| Crossings | pass | pass, 12 of 12 | met |
| SLVT share (own script) | <= 25% of cells | 3.26% of 53,997 cells | met |
| Static IR drop per rail (sign-off IR, estimate) | <= 3% | VDD 1.86% (13.0 mV), VSS 2.05% (14.3 mV), worst at the FIFO macro u_ingress0/u_mem_a | met |
| Power, func_a / func_b (`make power-modes`, TT, estimate) | | 68.96 / 33.84 mW; 68.1 mW func_a workload in sign-off | recorded |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.21 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low pulse 0.4426 / 0.4571 ns (SS / FF) at the mux output, 0.4216 / 0.4491 ns at a leaf, 0.3923 / 0.4389 ns at clk_core_out, with no switch; no switch narrows a pulse; three attempts by STA on the release-1 database, best 0.4653 / 0.4512 / 0.4358 ns at SS (`runs/2026-12-23-clock-duty.rst`) | open |
| Longest clock switch, gate level (same) | <= 4 cycles of each source | 2.17 old and 3.63 new at SS, 2.08 and 3.60 at FF; 0 samples lost; 30 reversals as specified | met |
| Narrowest clk_core pulse and switch, RTL bench | >= 0.47 ns, <= 4 cycles | 0.4706 ns, 1.96 and 3.57 cycles | met |
| Hand-off views read back into a small top (own script) | every pin and arc | pass in func_a, func_b and shift at SS and FF; fails as it should on broken views | met |
| Scan shift through every chain, final netlist (own script) | 8 chains | pass; the cut-chain copy fails | met |
| Cells | about 50,000 | 42,686 at synthesis, 53,997 placed without taps and fill | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- **Setup, 2 endpoints, -5.95 ps**: `u_issue/e_swap_chain[1]` to `u_rotator/act_p[46]` and
  `[47]`. The swap register is clocked late, and the 24-bit phase add takes about 520 ps at SS.
  There have been five attempts:
  - three in the ECO;
  - two RTL changes (commits 773133e and ba1274d, proved equal to the previous RTL), which
    brought the miss from -9.3 ps in release 2 to -5.95 ps here.
- **Hold at FF, -3.4 ps (functional) and -3.8 ps (shift).** The paths are u_ctx registers into
  the profile store's `wd_in`, which has 50 ps of macro hold. The ECO sessions end at +8.0 ps.
  The ECO route then routes every signal net again and moves these paths by up to 12 ps.
  - Keeping the unchanged wires was tried twice: the detailed router reported 1.5 million
    violations at the end of its first iteration.
  - A 20 ps ECO margin stopped at the buffer limit.
- **Slew, 11 pins up to 332.5 ps**, on two long u_ctx nets (87 and 99 um) that the ECO's full
  re-route laid out anew. Commit 0b026c6 buffers signal wires over 100 um in the slow ECO session.
  No whole run has that change yet.
  - Closure run 5 redid only the ECO with it, on run 4b's routed database. Slew fell to 1 pin
    at 321.9 ps and hold to -3.6 ps on 5 endpoints.
  - Setup moved to -23.9 ps on 6 endpoints (`e_fold` to `act_p`) after the re-route.
  - That run is not a whole run, so run 4b stays the figure of record (record
    `runs/2026-12-23-closure-4.rst`).
- **Clock duty cycle.** The low pulse is short of 0.47 ns with no switch at all. The limit lies
  0.6 ps under half the clk_a period, so any duty-cycle distortion misses it. Three attempts
  (NOR3 and inverter for the OR3, BUFx16f tree, stronger port buffers) gained up to 46 ps and
  still miss; the first of them costs insertion delay and is not in the flow.
- Found and fixed in this round (record `runs/2026-12-23-closure-4.rst`):
  - The flow's shift sessions had timed clk_core without the 42 ps from scan_clk to its root,
    because the test clock gate's ENA was held at 1. That was the cause of the shift hold misses
    of release 2.
  - The tree now sizes the clock gates before it is built.
  - The tree splits wide gated leaves and moves distant leaf buffers to their registers.
- Every open item is a row of `signoff/pending` with its figure and the attempts so far.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, the flow through placement with the floorplan check, `signoff run --early` on the placed database, and the four-state check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/`; `eco` repairs hold on the routed database |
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
