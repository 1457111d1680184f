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

**Status: not signed off.** The release run (`make signoff` from a clean checkout of commit
53d2c04 with an empty build folder) is the record for release 1.0. Its flow stages ran through
routing and the routed ECO stage, and its sign-off figures are entered below as they are read.
The last whole `signoff run` that finished is run A (commit 381e45d, record
`runs/2026-12-22-closure-2.rst`): SIGNOFF OPEN, 25 checks pass, and every miss stands in
`signoff/pending`. The RTL is frozen (doc/spec.rst, RTL freeze).

## Targets and measured results

Flow figures come from the release run on commit 53d2c04 (own reports of each stage, OpenROAD,
kit extraction rules). Sign-off figures come from run A on commit 381e45d unless the row says
otherwise.

| Target | Limit | Measured | Status |
|---|---|---|---|
| func_a setup, SS, sign-off (run A) | >= 0 | +14.4 ps | met |
| func_a setup at global route, release run | >= 0 | -61.5 ps before repair, +9.3 ps after | met at global route |
| Hold, func_a and func_b, FF, sign-off (run A) | >= 0 | -30.0 ps, 32 endpoints | open; routed ECO added |
| Hold, func_a, FF, routed, release run before its ECO (kit extraction) | >= 0 | -25.6 ps; the ECO added 195 hold buffers | repaired by ECO |
| Hold, shift, FF, sign-off (run A) | >= 0 | -58.6 ps, 844 endpoints | open; root offset balanced |
| Hold, shift, FF, routed, release run before its ECO (kit extraction) | >= 0 | -13.9 ps; the ECO added 258 hold buffers | repaired by ECO |
| Output hold, scan_out[0], shift, FF (run A) | >= 0 | -19.9 ps | open |
| Slew, SS (run A) | <= 320 ps | 37 pins over, all on one tie net | fixed at the cause; 0 pins at placement |
| Clock pin slew at TT (run A) | <= 60 ps | 84.3 ps on 21 pins of one 56 um leaf | fixed at the cause; 56.7 ps at placement |
| rtl check (run A) | pass | 3 outputs, 768 registers differ | fixed at the cause; passes on the new synthesis's netlist |
| SLVT share (own script, commit 7b37f5b layout) | <= 25% of cells | 3.40% of 48,388 | met |
| Static IR drop per rail (run A, estimate) | <= 3% | VDD 1.86% (13.0 mV), VSS 2.05% (14.3 mV) | met |
| Power, func_a / func_b (run A database, TT, estimate) | | 74.0 / 36.2 mW (`make power-modes`); 68.4 mW func_a workload in sign-off | recorded |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.24 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, gate level with SDF (run A database) | >= 0.47 ns | low phase 0.4430 ns SS, 0.4570 ns FF at the mux output without any switch; no switch narrows a pulse | open |
| Longest clock switch, gate level (run A database) | <= 4 cycles of each source | 2.17 old, 4.02 new at SS; 2.09 and 3.61 at FF | open at SS |
| Cells | about 50,000 | 42,417 at synthesis (release run) | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- Hold after routing. The hold repair on global-route parasitics does not foresee the routed
  wires (the release run read -25.6 ps at FF in func_a after routing), so the ECO stage repairs
  hold on the routed database in func_a and shift. Its sign-off figures are not yet read.
- The clk_core low phase at gate level is 27.5 ps (SS) short of the 0.47 ns limit at the mux
  output with no switch at all, because the OR3 falls slower than it rises and the tree stretches
  the high phase further. The limit equals half the clk_a period, so any duty-cycle distortion
  misses it. One switch to clk_b took 4.02 clk_b cycles at SS, from the two synchronizer stages
  on clk_b. Both stay in `signoff/pending`.
- `duplicates` still lists the Booth multiplier functions repeated in `bsr_rotator` and
  `bsr_interp`; setup closes without an RTL change, so the fold has no routed report behind it.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, the flow through placement with the floorplan check, `signoff run --early` on the placed database, and the four-state check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/`; `eco` repairs hold on the routed database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` and every own check below, each failure listed at the end |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views in `build/bsr/views/`, their read-back into a small top, and that check failing on broken views |
| `make mux-gate`, `make mux-gate-broken` | gate-level clock switching on the routed netlist with SDF at SS and FF, and the same bench failing on a mux that cuts a pulse |
| `make power-modes` | power estimates for func_a and func_b at TT |
| `make clock-report` | own skew and insertion report per mode and corner on the routed database |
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
