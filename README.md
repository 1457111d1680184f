# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Placement](doc/place.png)

Placement of commit 48d1080 (macros blue, standard cells grey, pins red). Data flows west to
east: FIFO column on the west, context and schedule stores on the north edge, delay-profile
stores on the east, CP buffers on the south.

**Status: not signed off.** The design is placed and its clock trees are on trial. Routing,
GDS and a whole `signoff run` are still open.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| func_a setup at SS, placed (ideal clocks, scan, OCV, uncertainty) | within 5% of 941.18 ps (WNS >= -47 ps) | +0.4 ps | place, commit 48d1080 |
| func_b setup at SS, placed | met | +645.7 ps | place, commit 48d1080 |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.24 | bench workload, commit 48d1080 |
| Lost samples | 0 | 0 | bench workload, commit 48d1080 |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | bench, every run |
| clk_core skew, SS | <= 80 ps | 98.8 ps (trial tree) | clock-tree trial, commit 51ee472 |
| clk_core insertion from the pin, SS | <= 350 ps | 419.6 ps func_a, 435.1 ps func_b (trial tree) | clock-tree trial, commit 51ee472 |
| clk_cfg insertion from the pin, SS | <= 420 ps | 405.2 ps func_a, 420.6 ps func_b (trial tree) | clock-tree trial, commit 51ee472 |
| SLVT share | <= 25% of cells | 0.45% placed, 4.07% with the trial trees | own script, commit 51ee472 |
| Narrowest clk_core pulse over 50 switches each way | >= 0.47 ns | 0.4706 ns (RTL simulation) | bench clkswitch |
| Longest clock switch | <= 4 cycles of each source | 2 old, 3.54 new | bench clkswitch |
| Static IR drop per rail | <= 3% | not run (no routed layout) | |
| Setup and hold in all modes, SS and FF, extracted | met | not run (no routed layout) | |
| Cells | about 50,000 | 42,004 at first synthesis with 8 taps | synthesis, commit 48d1080 |

Figures that rest on the fakeram Liberty views, which are typical only, are estimates.

## What is open

- Clock trees miss skew and insertion at SS (trial figures above).
- Routing, the final database, GDS and the whole sign-off run in all three modes.
- RTL freeze and the final outline.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, the flow through placement with the floorplan check, `signoff run --early` on the placed database, and the four-state check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages, each saving a database under `build/bsr/` |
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
