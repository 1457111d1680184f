# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of the release run (commit 53d2c04), drawn by `scripts/layout_png.py` from the
final database: macros blue, standard cells grey, clock buffers orange, the clock unit purple at
the south centre, clock nets red as lines from each driver to its loads, the top's M7 bands
hatched green and pins red. Data flows west to east: FIFO column on the west, schedule and
context stores on the north edge, delay-profile stores on the east, CP buffers on the south.

**Release 1.0, not signed off.** Release 1.0 is the layout that `make signoff` built from a
clean checkout of commit 53d2c04 (record `runs/2026-12-22-release-1.rst`). The flow and the
whole `signoff run --record` ran in one go in 3 h 33 min and ended **SIGNOFF FAIL**: 25 checks
pass, among them rtl, equivalence, clocks, DRC, LVS, gate simulation, coverage, mutants, power and
IR. Setup in func_a, hold in all three modes and slew fail, and the crossings entry that named a
register the new synthesis no longer merges failed until it was corrected after the run. Every
miss stands in `signoff/pending` with its cause. The project's own checks ran on the same final
database after the verdict, outside that command (the record says why). The RTL is frozen
(doc/spec.rst, RTL freeze).

## Targets and measured results

Figures from the release run on commit 53d2c04 unless the row says otherwise.

| Target | Limit | Measured | Status |
|---|---|---|---|
| func_a setup, SS, sign-off | >= 0 | -64.6 ps, 46 endpoints (+9.3 ps at global route; run A on 381e45d: +14.4 ps) | open |
| func_b and shift setup, SS | >= 0 | no endpoint misses | met |
| Hold, func_a and func_b, FF | >= 0 | -9.2 ps, 114 endpoints | open |
| Hold, shift, FF / SS | >= 0 | -59.8 / -39.5 ps, 856 endpoints at FF | open |
| Output hold, scan_out[0], shift | >= 0 | no miss | met |
| Slew, SS | <= 320 ps | 84 pins over, worst 517 ps, on nets of hold delay cells | open |
| Clock pin slew, TT (sign-off clocks check) | <= 60 ps | no pin over | met |
| clk_core skew, SS / FF, func_a and func_b (own script, routed, extracted) | <= 80 ps | 71.6 / 69.3 ps | met |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 333.9 / 335.7 ps | met |
| clk_cfg insertion from the pin, SS, func_a / func_b (same) | <= 420 ps | 332.9 / 334.7 ps | met |
| rtl check | pass | pass, 7 of 7 | met |
| Crossings | pass | the corrected entry passes 12 of 12 (`--only crossings` on the release database) | met after the run |
| SLVT share (own script) | <= 25% of cells | 3.39% of 49,866 cells | met |
| Static IR drop per rail (sign-off IR, estimate) | <= 3% | VDD 1.86% (13.0 mV), VSS 2.04% (14.3 mV), worst at the FIFO macro u_ingress0/u_mem_a | met |
| Power, func_a / func_b (`make power-modes`, TT, estimate) | | 72.5 / 35.4 mW; 68.1 mW func_a workload in sign-off | recorded |
| Throughput at the full func_a rate | >= 925 samples per kcycle | 925.24 | met |
| Lost samples | 0 | 0 | met |
| FIFO read to FFT port | <= 16 cycles | 12 to 15 by design, bounded at the ports by the bench | met |
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low phase 0.4431 ns SS and 0.4572 ns FF at the mux output, 0.4221 / 0.4505 ns at a leaf and 0.3893 / 0.4422 ns at clk_core_out, with no switch; no switch narrows a pulse; high phase at least 0.4840 ns | open |
| Longest clock switch, gate level (same) | <= 4 cycles of each source | 2.15 old and 4.03 new at SS (two of 51 switches to clk_b over), 2.08 and 3.62 at FF; 0 samples lost; 32 reversals as specified | open at SS |
| Narrowest clk_core pulse and switch, RTL bench | >= 0.47 ns, <= 4 cycles | 0.4706 ns, 2 and 3.54 cycles | met |
| Hand-off views read back into a small top (own script) | every pin and arc | pass in func_a, func_b and shift at SS and FF; fails as it should on a LEF without a pin, a LEF over an M7 band and a Liberty without arcs | met |
| Scan shift through every chain, final netlist (own script) | 8 chains | pass; the cut-chain copy fails on chain 3 | met |
| Cells | about 50,000 | 42,417 at synthesis, 48,854 placed without fill | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- **Setup and slew after the routed ECO.** The ECO repairs hold at FF alone, with HB4xp67 delay
  cells that the flow's dont-use list bars elsewhere. Their nets reach 517 ps of slew, and the
  paths through them into the context store miss setup by 64.6 ps. The ECO needs the dont-use list
  and a slew and setup repair at SS after its hold repair.
- **Hold below one clock gate.** The registers below `u_ctx/_8298_` are clocked 82 ps after their
  launch registers. In shift the flow holds scan_en at 1, and OpenSTA then passes no clock through
  the gates, so the flow's own hold repair never saw them (-13.9 ps in the flow against -59.8 ps in
  sign-off). The shift sessions must lift that case analysis.
- **Gate-level mux.** The clk_core low phase is short of 0.47 ns with no switch at all, because the
  OR3 falls slower than it rises and the tree stretches the high phase further. The limit equals
  half the clk_a period, so any duty-cycle distortion misses it. No switch narrows a pulse.
- None of the open items has three recorded attempts yet, so none is a settled miss.
- `duplicates` still lists the Booth multiplier functions repeated in `bsr_rotator` and
  `bsr_interp`, and the wire checks repeated in `flow/route.tcl` and `flow/eco_route.tcl`.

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
