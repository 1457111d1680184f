# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of release run 2 (commit 6d876a3), drawn by `scripts/layout_png.py` from the
final database: macros blue, standard cells grey, clock buffers orange, the clock unit purple at
the south centre, clock nets red as lines from each driver to its loads, the top's M7 bands
hatched green and pins red. Data flows west to east: FIFO column on the west, schedule and
context stores on the north edge, delay-profile stores on the east, CP buffers on the south.

**Release 1.0, not signed off.** Release 1.0 is the layout that `make signoff` built from a
clean checkout of commit 6d876a3 with an empty build folder (record
`runs/2026-12-23-release-2.rst`). The flow, the whole `signoff run --record` and every own check
ran in one go in 3 h 39 min. The verdict is **SIGNOFF FAIL**: 25 checks pass, among them rtl,
equivalence, crossings, DRC, LVS, gate simulation, coverage, mutants, power and IR; slack and
electrical are open with every miss in `signoff/pending`; clocks fails on clock-pin slew at TT,
which was not on the pending list. The remaining misses are small (setup 2 endpoints, functional
hold 3, shift hold 130 at FF, slew 27 pins, clock-pin slew 19 pins). Each has two attempts in
whole runs and a third in closure run 3, which redid only the ECO; their causes are known and
their next fixes not yet made, so they stay open. Every figure below comes from that run unless the row says
otherwise. RTL changes since freeze are listed in doc/spec.rst, RTL freeze.

## Targets and measured results

| Target | Limit | Measured (release run 2, commit 6d876a3) | Status |
|---|---|---|---|
| func_a setup, SS, sign-off | >= 0 | -9.3 ps, 2 of 8,117 endpoints (release 1: -64.6 ps, 46) | open |
| func_b and shift setup, SS | >= 0 | +593.0 / +681.1 ps | met |
| Hold, func_a and func_b, FF | >= 0 | -10.7 ps, 3 endpoints; SS and TT met | open |
| Hold, shift, FF / SS / TT | >= 0 | -25.6 ps (130 endpoints) / -2.7 / -13.8 ps (1 endpoint) (release 1: -59.8 ps, 856) | open |
| Output hold, scan_out[0], shift | >= 0 | no miss | met |
| Slew, SS | <= 320 ps | 27 pins over, worst 593 ps, on three u_ctx nets that the routed ECO changed (release 1: 84 pins) | open |
| Clock pin slew, TT (sign-off clocks check) | <= 60 ps | 80.95 ps on 19 pins below one u_ctx clock gate (release 1: met) | open |
| clk_core skew, SS / FF, func_a and func_b (own script, routed, extracted) | <= 80 ps | 89.2 / 57.5 ps (release 1: 71.6 / 69.3 ps) | open at SS |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 342.1 / 345.2 ps | met |
| clk_cfg insertion from the pin, SS, func_a / func_b (same) | <= 420 ps | 332.0 / 335.1 ps | met |
| rtl check | pass | pass, 7 of 7 | met |
| Crossings | pass | pass, 12 of 12 | met |
| SLVT share (own script) | <= 25% of cells | 3.53% of 55,169 cells | met |
| Static IR drop per rail (sign-off IR, estimate) | <= 3% | VDD 1.86% (13.0 mV), VSS 2.04% (14.3 mV), worst at the FIFO macro u_ingress0/u_mem_a | met |
| Power, func_a / func_b (`make power-modes`, TT, estimate) | | 74.2 / 36.3 mW; 68.2 mW func_a workload in sign-off | recorded |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.21 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low pulse 0.4428 / 0.4570 ns (SS / FF) at the mux output, 0.4221 / 0.4501 ns at a leaf, 0.3911 / 0.4416 ns at clk_core_out, with no switch; no switch narrows a pulse; three attempts by STA on the release-1 database, best 0.4653 / 0.4512 / 0.4358 ns at SS (`runs/2026-12-23-clock-duty.rst`) | open |
| Longest clock switch, gate level (same) | <= 4 cycles of each source | 2.16 old and 3.61 new at SS, 2.09 and 3.61 at FF; 0 samples lost; 30 reversals as specified (release 1: 4.03 new at SS) | met |
| Narrowest clk_core pulse and switch, RTL bench | >= 0.47 ns, <= 4 cycles | 0.4706 ns, 1.96 and 3.57 cycles | met |
| Hand-off views read back into a small top (own script) | every pin and arc | pass in func_a, func_b and shift at SS and FF; fails as it should on broken views | met |
| Scan shift through every chain, final netlist (own script) | 8 chains | pass; the cut-chain copy fails on chain 3 | met |
| Cells | about 50,000 | 42,442 at synthesis, 55,169 placed without taps and fill | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- **The routed ECO repaired on timing without wires.** Its sessions call extract_parasitics,
  but the timer takes an extraction only through a SPEF: on the release-2 database a session read
  +53.9 ps of setup and no slew miss after extraction, and -9.3 ps with the 27 slew pins, as
  sign-off does, once the SPEF was read back. The hold, setup and slew misses left after the ECO
  follow from that. With the fix (commit 0790b98), closure run 3 redid only the ECO on the
  release-2 routed database: functional hold met, worst slew 400 ps (29 pins), shift hold
  -31.5 ps, setup -13.0 ps, clock-pin slew 86.1 ps (`runs/2026-12-23-closure-3.rst`). The ECO
  route re-routes every net, clock nets too, which moves the clock arrivals that the repair
  was made against; it should keep the clock wires. No whole run has these fixes yet.
- **One gated leaf of u_ctx**: 80.95 ps of clock-pin slew at TT on 19 pins and the late side of
  the hold misses. The tree builds a gate's own leaves without the 40 um cluster bound.
- **clk_core skew at SS, 89.2 ps.** The clock gates that the gate balance hung one level higher
  (u_est) became the earliest sinks, and the ICGx1 `u_ctx/_8297_` (66 ps at SS) feeds the latest.
  The release run's clock-report check printed the miss and still passed; it now fails on it.
- **Setup, 2 endpoints**: the phase accumulator's context select (`u_issue/e_chain` to
  `u_rotator/act_p`), -9.3 ps.
- **Clock duty cycle.** The low pulse is short of 0.47 ns with no switch at all. The limit lies
  0.6 ps under half the clk_a period, so any duty-cycle distortion misses it. Three attempts
  (NOR3 and inverter for the OR3, BUFx16f tree, stronger port buffers) gained up to 46 ps and
  still miss; the first of them costs insertion delay and is not in the flow.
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
