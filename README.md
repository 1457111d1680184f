# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Placement](doc/place.png)

Placement of the frozen RTL (commit 88e8133; macros blue, standard cells grey, pins red). Data
flows west to east: FIFO column on the west, schedule and context stores on the north edge,
delay-profile stores on the east, CP buffers on the south.

**Status: not signed off.** The latest whole `signoff run` on the routed GDS (commit ac256b9,
run record `runs/2026-12-22-closure-1.rst`) ended SIGNOFF FAIL: 24 checks pass, among them DRC,
LVS, equivalence, crossings, gate simulation, coverage, mutants, power and IR. Setup now closes in
func_a. Hold, slew, clock-pin slew and the rtl check stay open, and each miss stands in
`signoff/pending`. The RTL is frozen (doc/spec.rst, RTL freeze).

## Targets and measured results

Figures from the whole run on commit ac256b9 (run record `runs/2026-12-22-closure-1.rst`) unless
the row says otherwise.

| Target | Limit | Measured | Status |
|---|---|---|---|
| func_a setup, SS, routed, OCV and uncertainty | >= 0 | +14.4 ps (-95.2 ps at global route before its repair) | met |
| func_b and shift setup, SS, routed | >= 0 | no endpoint misses | met |
| Hold, func_a and func_b, TT / FF | >= 0 | -15.5 / -30.0 ps (9 and 32 endpoints) | open |
| Hold, shift, SS / FF | >= 0 | -44.9 / -58.6 ps | open |
| Output hold, scan_out[0], shift, FF | >= 0 | -19.9 ps | open |
| Slew, SS | <= 320 ps | 37 pins over, worst 391 ps (reset nets into u_clk) | open |
| Clock pin slew at TT | <= 60 ps | 84.3 ps on 21 pins | open |
| clk_core skew, SS (own script, tuned tree, placement parasitics, commit 7f60be2 tree) | <= 80 ps | 47.3 ps | met (trial only) |
| clk_core insertion from the pin, SS (same) | <= 350 ps | 342.3 ps func_a, 345.6 ps func_b | met (trial only) |
| clk_cfg insertion from the pin, SS (same) | <= 420 ps | 357.9 ps func_a, 361.2 ps func_b | met (trial only) |
| SLVT share (own script, commit 7b37f5b layout) | <= 25% of cells | 3.40% of 48,388 | met |
| Static IR drop per rail (commit 7b37f5b run) | <= 3% | 2.10% (14.7 mV), estimate | met |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.24 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, 50 switches each way | >= 0.47 ns | 0.4706 ns (RTL simulation) | met in RTL; gate level not run |
| Longest clock switch | <= 4 cycles of each source | 2 old, 3.54 new (RTL simulation) | met in RTL |
| Cells | about 50,000 | 42,054 at synthesis with INTERP_TAPS 8, the nearest legal length | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |
| Power, func_a workload | | 68.4 mW, estimate | recorded |

The IR and power figures rest on the fakeram Liberty views, which are typical only, and on the
assumed macro power, so they are estimates.

## What is open

- Hold in func_a and func_b at TT and FF (-30.0 ps), hold in shift (-58.6 ps) and output hold on
  scan_out[0] (-19.9 ps). Hold is repaired after the tree only, and the repair on global-route
  parasitics and the routing move these paths.
- Slew on 37 pins of the reset nets into `u_clk`, and clock-pin slew on 21 pins below a clock
  gate of `u_ctx` that drives its registers without a buffer.
- The ECO stage (`flow/eco.tcl`) stops at its incremental global route, so no repair runs on the
  routed database.
- The rtl check: 571 RTL registers are not matched to the netlist, mostly bits of
  two-dimensional arrays that synthesis flattens.
- The clock unit's fence does not hold its cells.
- The clock targets are met on the trial tree with placement parasitics; the project's own clock
  report has not yet run on the routed database.
- No hand-off views (`make views`) and no gate-level mux-switching run exist yet.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, the flow through placement with the floorplan check, `signoff run --early` on the placed database, and the four-state check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own scripts |
| `make clock-report` | own skew and insertion report per mode and corner |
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
