# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of release 1.3 (release run 5, commit ea8f776), drawn by
`scripts/layout_png.py` from the final database (`make eco2-picture`): macros blue,
standard cells grey, the top's M7 bands hatched green and pins red. The 58 spare groups are
teal, and the 36 spares that release 1.3 rewired are yellow, in four groups: two beside the
overflow counters at the centre, one east of them and one by the read data registers on the
north edge. The clock unit is purple at the south centre, between the clk_a and clk_b pins, and clock
buffers are orange. The routed clock tree is drawn in red: the heaviest lines carry the root from
the clock unit to the tree's centre, thin dark red lines its next levels and pale red lines the
smaller trees below the clock gates; nets that drive registers and macros directly are left out.
Data flows west to east: FIFO column on the west, schedule and context stores on the north edge,
delay-profile stores on the east, CP buffers on the south.

## Release 1.0

**Release 1.0 is commit 2f698f4, and it passes sign-off.** It rests on release run 3
(record `runs/2026-12-24-release-3.rst`): one `make signoff` of 2f698f4 from a fresh clone with
an empty build folder, at the flow's pinned 8 threads, 17:29 to 19:55 UTC on 2026-12-24 (2 h 26
min, 11.6 GB peak in one process). `signoff run signoff/bsr.toml --record` ended
**SIGNOFF PASS bsr: 28 passed**, and `signoff run --release` on the same build ended SIGNOFF PASS, 29 passed.
Every database of the run is byte for byte that of closure run 14, the last closure run.
Release run 4 (commit 79cdeca) rebuilt the same final database byte for byte and ended SIGNOFF
PASS bsr: 28 passed again.

Closed: setup, hold and slew in func_a, func_b and shift at every corner, clock slew, crossings,
equivalence with the RTL, DRC, LVS, the power grid and IR drop, the bench with its coverage and
mutants on RTL and netlists, the clock tree's insertion and skew targets, the hand-off views and
the scan chains.

Open: one own target that sign-off does not measure, the gate-level clk_core low pulse (0.47 ns).
It is 0.4426 ns at the mux output at SS and 0.4571 ns at FF, with no switch at all, because the
limit lies 0.6 ps under half the clk_a period and every cell of the clock path adds duty-cycle
distortion (the OR3 27 ps, each BUFx12 1.5 to 3 ps, clk_core_out's delay buffers 32 ps). Three
attempts (a NOR3 and inverter for the OR3, a BUFx16f tree, stronger port buffers) gained up to
46 ps and still missed; the best was 0.4653 ns (`runs/2026-12-23-clock-duty.rst`). The row stands
in `signoff/pending`. **The block passes sign-off, but `make signoff` exits with status 2,
because it lists its two own checks mux-gate-SS and mux-gate-FF as failed.**

## Release 1.1 (ECO 1)

**Release 1.1 is commit f10a6d1, and its ECO passes sign-off.** It is release 1.0 with one
functional ECO. A write of any data to `OVF0`, `OVF1` or `REFUSE_COUNT` clears that counter at
one clk_core edge, and answers SLVERR while the core domain is in reset (interface
specification, Counter clear; integration notes, Release 1.1). The RTL and bench change is
`eco/eco1.patch`. `make eco1` builds it on release 1.0's final database (`flow/eco1.mk`):

- it synthesizes the patched RTL and copies the fan-in cones of the 49 changed registers into the
  database (252 cells), and removes the 164 gates that no longer reach a load;
- it repairs only the new logic: a buffer at the driver of each leaf net whose new loads lie over
  20 um away (21), and stronger cells for the new cells on nets over 15 um (58);
- it places the new cells with every other cell locked, on free sites where no held wire covers
  their pins (`scripts/eco_sites.py`);
- it routes only the changed nets and the few held nets over new pins, with every other net's
  wires held byte for byte.

`make signoff-eco1` signs it off with `signoff/bsr_eco1.toml`, which includes the same locked
limits and a [frozen] table against release 1.0's database. `make signoff` builds release 1.0
exactly as before and then runs `signoff-eco1`.

ECO run 2 (record `runs/2026-12-25-eco1-2.rst`) was one `make signoff-eco1` of f10a6d1 in a
copy of release run 3's build folder (37 min). `signoff run signoff/bsr_eco1.toml --record` ended
**SIGNOFF PASS bsr_eco1: 29 passed**, and `signoff run --release` on the same build ended SIGNOFF
PASS, 30 passed. Release run 4 (commit 79cdeca) rebuilt release 1.1's final database byte for
byte from an empty folder and ended SIGNOFF PASS bsr_eco1: 29 passed again.

| Figure | Release 1.0 (release run 3) | Release 1.1 (ECO run 2) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (frozen and goals included) |
| setup, SS, func_a / func_b / shift | +19.7 / +605.2 / +669.2 ps | +19.7 / +595.5 / +669.0 ps |
| hold, FF, func_a / shift | +7.1 / +6.8 ps | +7.1 / +6.8 ps |
| clock pin slew, TT | 46.8 ps | 46.6 ps |
| cell area, wire length | 7,392.1 um^2, 399,413 um | 7,403.5 um^2, 402,202 um |
| cells added / removed / resized / moved | | 273 / 164 / 0 / 0 (goals: at most 273 / 164 / 0 / 0) |
| nets re-routed | | 555 (goal: at most 700); every other net's wires unchanged |
| power, func_a workload (estimate) | 68.12 mW | 68.14 mW |
| IR drop, VSS (estimate) | 2.05% | 2.05% |

Open in release 1.1: the same gate-level clk_core low pulse as in release 1.0 (mux-gate-SS and
mux-gate-FF fail on it on the ECO database too, so `make signoff-eco1` exits non-zero). The
sign-off bench does not saturate `OVF0` or `OVF1`, since one saturation takes about 566,000 core
cycles; `make ovf-sat` does it in a unit-level simulation of the patched ingress instead
(saturation twice, clears at the limit and across the counting edge), and `make ovf-sat-broken`
fails as it must on a copy whose count wraps. The first ECO run failed sign-off on two slack items and
the re-routed net goal, and attempt 1 at them did not route; both are in
`runs/2026-12-24-eco1.rst`.

## Release 1.2 (spare cells)

Release 1.2 adds 58 groups of spare cells to release 1.1's final database, so that a later logic
change can be wired in metal only (specification, Spare cells; integration notes, Release 1.2).
Each group holds 16 spares (2 INVx2, 2 NAND2, 2 NOR2, AND3, OR3, AOI21, OAI21, AOI22, OAI22,
XOR2, BUFx4 and 2 DFFHQNx1, all LVT) and 2 tie cells, 1,044 cells in all (1.89% of the placed
cells). Every input is tied low, every output is open, and every register lies within 20 um of
a whole group. `make spares` builds it from release 1.1's database (`flow/spares.mk`):

- `scripts/spare_plan.py` chooses each group's window on free sites, clear of clock wires, of
  nets near their slew limit and of macro halos, and lists the held nets that lie over the new
  cells;
- the cells are placed whole and never moved, the fill under them goes, the ties are connected,
  the supplies joined and the gaps filled again;
- the tie nets and those held nets are routed with every other net's wires held, and dont_touch
  is set on every spare and tie as the last edit.

`make signoff-spares` signs it off with `signoff/bsr_spares.toml` (the same locked limits, a
[frozen] table against release 1.1's database, goals set from the plan) and runs the own checks,
the spare check `make spare-check` among them. `make signoff` builds release 1.0, then 1.1, then
1.2.

**Release 1.2 is commit 79cdeca, and it passes sign-off.** It rests on release run 4 (record
`runs/2026-12-25-release-4.rst`): one `make signoff` of 79cdeca from a fresh clone with an
empty build folder, at the flow's pinned 8 threads, 08:19 to 11:58 UTC on 2026-12-25 (3 h 38
min). That one call rebuilt all three releases, and each sign-off ended as below:

- `signoff run signoff/bsr.toml --record`: **SIGNOFF PASS bsr: 28 passed** (release 1.0, final
  database byte for byte release run 3's);
- `signoff run signoff/bsr_eco1.toml --record`: **SIGNOFF PASS bsr_eco1: 29 passed** (release
  1.1, byte for byte ECO run 2's);
- `signoff run signoff/bsr_spares.toml --record`: **SIGNOFF PASS bsr_spares: 29 passed**, with
  the frozen check against release 1.1's database and every goal met (release 1.2, byte for byte
  spare-cell trial 4's, record `runs/2026-12-25-spares-1.rst`).

`signoff run --release` on the same build ended SIGNOFF PASS for all three (bsr 29, bsr_eco1 30
and bsr_spares 30 passed, each record 25 of 25).
The own checks passed but for mux-gate-SS and mux-gate-FF, which fail on the
same low pulse in all three releases, so `make signoff` exits non-zero.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Sign-off (release run 4) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (frozen and goals included) | SIGNOFF PASS, 29 passed (frozen and goals included) |
| setup, SS, func_a / func_b / shift | +19.7 / +605.2 / +669.2 ps | +19.7 / +595.5 / +669.0 ps | +18.4 / +595.8 / +669.0 ps |
| hold, FF, functional / shift | +7.1 / +6.8 ps | +7.1 / +6.8 ps | +7.0 / +6.8 ps |
| worst slew, SS (limit 320 ps) | under 320 ps | 299.6 ps | 309.6 ps |
| clock pin slew, TT | 46.8 ps | 46.6 ps | 46.6 ps |
| cell area, wire length | 7,392.1 um^2, 399,413 um | 7,403.5 um^2, 402,202 um | 7,525.2 um^2, 402,913 um |
| cells added / removed / resized / moved | | 273 / 164 / 0 / 0 (goals: at most 273 / 164 / 0 / 0) | 1,044 / 0 / 0 / 0 (goals: at most 1,044 / 0 / 0 / 0) |
| nets re-routed | | 555 (goal: at most 700) | 530 (goal: at most 691); every other net's wires unchanged |
| spares | none | none | 58 groups, 928 spares and 116 ties; worst register 18.98 um from a whole group |
| power, func_a workload (estimate) | 68.12 mW | 68.14 mW | 68.14 mW |
| IR drop, VDD / VSS (estimate) | 1.86 / 2.05% | 1.86 / 2.05% | 1.86 / 2.05% |

The plan differs from a plain spare insertion in two ways, both written in the specification. In
the dense rows of the data path no free window is clear of held M2 wires, so there the held nets
over new pins or near the flops' M2 wiring (425) are routed again with the 116 tie nets. Clock
nets and nets with a pin above 200 ps of slew keep their wires, because re-routing them moved
hold by 7.9 ps and a slew by 98 ps in the trials.

## Release 1.3 (ECO 2)

Release 1.3 adds `STATUS[6]` (dropped), which is 1 while `OVF0` or `OVF1` is non-zero and the
core domain is out of reset, so that firmware sees a dropped front-end word in its one `STATUS`
read per slot, and `ID` reads 0x42535202, whose low byte is the metal revision (interface,
Dropped front-end words and Identifier). It is the first use of release 1.2's spare cells, and
it changes connections only: no cell is added, removed, moved or resized, and the fill stays.
`make eco2` builds it from release 1.2's final database (`flow/eco2.mk`):

- `eco/eco2.patch`, applied after `eco/eco1.patch` to a copy of the sources, changes the RTL,
  the bench (run `status_dropped`) and the model, and the patched RTL is synthesized for the
  equivalence check alone;
- the plan `eco/eco2_plan.txt`, written before the run, wires a 32-input OR of both counters,
  its gate and the corrections of read data bits 0, 1 and 6 from 36 spares of four groups, and
  names the 12 held nets over their pins;
- `flow/eco2_patch.tcl` changes those connections and clears dont_touch on the used spares
  only, and the changed nets are routed with every other net's wires held, in release 1.2's
  rounds (`flow/eco_rounds.sh`).

`make signoff-eco2` signs it off with `signoff/bsr_eco2.toml` (the same locked limits; [frozen]
against release 1.2's database keeping ports, logic, placement, base_layers, clock_tree, pins,
pin_order and outline, with the three changed registers excepted; goals of 0 cells added,
removed, resized or moved and at most 247 nets re-routed) and runs the own checks, among them the
spare check's release 1.3 form with two broken inputs, the overflow status unit simulation with
a broken copy and the gate-level mux bench with the new ID. `make signoff` builds release 1.0,
then 1.1, 1.2 and 1.3.

**Release 1.3 is commit ea8f776, and it passes sign-off.** It rests on release run 5 (record
`runs/2026-12-25-release-5.rst`): one `make signoff` of ea8f776 from a fresh clone with an empty
build folder, at the flow's pinned 8 threads, 14:12 to 18:02 UTC on 2026-12-25 (3 h 49 min).
That one call rebuilt all four releases: releases 1.0, 1.1 and 1.2 byte for byte as in release
run 4 (SIGNOFF PASS bsr 28, bsr_eco1 29 and bsr_spares 29 passed again), and then release 1.3:

- `signoff run signoff/bsr_eco2.toml --record`: **SIGNOFF PASS bsr_eco2: 29 passed**, with the
  frozen check against release 1.2's database (base_layers kept) and every goal met; the final
  database is byte for byte ECO 2 trial 1's (record `runs/2026-12-25-eco2.rst`).

`signoff run --release` on the same build ended SIGNOFF PASS bsr_eco2, 30 passed, record 25 of
25. The own checks passed but for mux-gate-SS and mux-gate-FF, which fail on the same low pulse
in all four releases (the release 1.3 bench reads the new ID without error), so `make signoff`
exits non-zero.

| Figure | Release 1.2 (release run 4) | Release 1.3 (release run 5) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (frozen with base_layers, goals); release bar 30 passed |
| cells added / removed / resized / moved | 1,044 / 0 / 0 / 0 | 0 / 0 / 0 / 0 (goals: at most 0 each) |
| nets re-routed | 530 (goal: at most 691) | 96 (goal: at most 247); every other net's wires unchanged |
| setup, SS, func_a / func_b / shift | +18.4 / +595.8 / +669.0 ps | +17.4 / +596.1 / +669.0 ps |
| hold, FF, functional / shift | +7.0 / +6.8 ps | +7.0 / +6.8 ps |
| worst slew, SS (limit 320 ps) | 309.6 ps | 309.7 ps |
| clock pin slew, TT | 46.6 ps | 46.6 ps |
| cell area, wire length | 7,525.2 um^2, 402,913 um | 7,525.2 um^2, 403,754 um |
| spares | 58 groups, none used | 36 used in 4 groups; 506 of 6,759 registers without a complete group within 20 um (worst 35.13 um); every register within 18.98 um of a group with an unused inverting gate and flop |
| new path, SS | | counter to `axi_rdata[6]`: 494.0 ps of the 941.2 ps clk_core period, 138.2 um of wire, +368.3 ps (`make eco2-path`) |
| layers changed | base layers and metal | metal and vias only: M1 to M7 and V1 to V6 (`make eco2-layers`) |
| power, func_a workload (estimate) | 68.14 mW | 68.14 mW |
| IR drop, VDD / VSS (estimate) | 1.86 / 2.05% | 1.86 / 2.05% |

The history of the closure fixes is in the run records (`runs/runs.rst` lists them all).

## Targets and measured results

The table gives release 1.0 from release run 3; release runs 4 and 5 rebuilt the same database
and gave the same figures. Release 1.1's, 1.2's and 1.3's figures are in their sections above.

| Target | Limit | Measured (release run 3, commit 2f698f4) | Status |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release bar SIGNOFF PASS, 29 passed | met |
| func_a setup, SS, sign-off | >= 0 | +19.7 ps | met |
| func_b and shift setup, SS | >= 0 | +605.2 / +669.2 ps | met |
| Hold, func_a and func_b, FF / SS / TT | >= 0 | +7.1 / +23.7 / +15.8 ps | met |
| Hold, shift, FF / SS / TT | >= 0 | +6.8 / +23.7 / +13.1 ps | met |
| Output hold, scan_out[0], shift | >= 0 | no miss | met |
| Slew, SS | <= 320 ps | no pin over | met |
| Clock pin slew, TT (sign-off clocks check) | <= 60 ps | 46.8 ps worst | met |
| clk_core skew, SS / FF, func_a and func_b (own script, routed, extracted) | <= 80 ps | 45.8 / 38.8 ps | met |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 322.2 / 324.7 ps | met, 25.3 ps left |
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
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low pulse 0.4426 / 0.4571 ns (SS / FF) at the mux output, 0.4216 / 0.4492 ns at a leaf, 0.3923 / 0.4384 ns at clk_core_out, with no switch; no switch narrows a pulse; best of three attempts 0.4653 ns at SS | open |
| Longest clock switch from `clk_sel`, gate level (same) | <= 4 cycles of each source | not measured from `clk_sel` at gate level, where the RTL bench gives 8.31 clk_a cycles to clk_b; from the request register 2.17 old and 3.64 new at SS, 2.08 and 3.60 at FF; 0 samples lost; 30 reversals as specified | missed |
| Narrowest clk_core pulse and switch from `clk_sel`, RTL bench | >= 0.47 ns, <= 4 cycles | 0.4706 ns; to clk_a 3.50 clk_b and 3.57 clk_a cycles, to clk_b 8.31 clk_a and 2.53 clk_b cycles | missed |
| The same, release 1.4 RTL (commit cea10e8, no layout yet) | >= 0.47 ns, <= 4 cycles | 0.4706 ns; to clk_a 2.46 and 3.00 cycles, to clk_b 2.48 and 2.99 cycles; rst_n at 80 phases: narrowest 0.4706 ns on clk_core_out, 0.9412 ns on clk_cfg_out | met |
| Hand-off views read back into a small top (own script) | every pin and arc | pass in func_a, func_b and shift at SS and FF; fails as it should on broken views | met |
| Scan shift through every chain, final netlist (own script) | 8 chains | pass; the cut-chain copy fails | met |
| Cells | about 50,000 | 42,686 at synthesis, 55,075 placed without taps and fill; cell area 7,392.1 um2 | recorded |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates.

## What is open

- **Gate-level clk_core pulse (own check).** See Release 1.0 above. It is the only row of
  `signoff/pending`, with its best figure and the three attempts, and it stands in all four
  releases.
- **Clock switch time from `clk_sel`.** Counted from the `clk_sel` change, as the requirements
  count it, a switch to clk_b takes up to 8.31 clk_a cycles of the old source in all four
  releases, against four, because `clk_sel` passes a clk_b synchronizer and the request register
  before the clk_a enable synchronizer sees it. The release 1.4 RTL takes `clk_sel` on each source
  clock and gives 2.48 cycles in the RTL bench; its gate-level run waits for its layout.
- **Release 1.2: held wires over new pins.** In the dense rows of the data path no window is
  clear of held M2, so the plan accepts held wires over spare pins there and routes those 425
  nets again, as counted and bounded nets (specification, Spare cells).
- **Release 1.2: thin slew margin.** The worst slew at SS is 309.6 ps against 320 ps, on
  `u_ctx/net8532`, a 55-pin net that the spares' route took again (under 200 ps before).
- **ovf-sat** drives `OVF0` only, from the ingress port; the AXI clear path is exercised by the
  bench's counter_clear run, not by ovf-sat.
- **Release 1.3: complete groups.** The four used groups are no longer complete, so 506
  registers (189 in `u_cfg`, 171 in `u_loop`, 96 in `u_ctx` and 50 elsewhere) have no complete
  group within 20 um, the farthest 35.13 um. The rule after use (specification, Spare cells
  after use) asks only for a group with an unused inverting gate and flop, which holds.
- **Release 1.3: read-step path.** The corrections add two gates to the read-step path into
  `axi_rdata[0]`, whose setup slack at SS goes from 119.6 to 50.7 ps; it is not the block's
  worst. The block's worst setup moved from +18.4 to +17.4 ps through a held `u_loop` net that
  was routed again over group 57's pins.
- **ovf-status** drives chain 0 alone (chain 1's count is tied to 0), and its clk_cfg and
  `cfg_phase` are made in the harness from the clock unit's description, not simulated with the
  clock unit. The saturated-counter case at gate level rests on equivalence.
- **Release 1.3: mask count.** The held-wire route may use every routing layer, so the change
  touches all 13 metal and via masks from M1 to M7; the route was not held to fewer layers.
- **The sign-off bench is at its limit of 12 runs** with `status_dropped`; a later test must go
  into an existing run.
- **`duplicates`:** `flow/eco2_final.tcl` repeats the final writes of `flow/eco1_final.tcl` and
  `flow/spares_final.tcl`, and `tests/ovf_status` repeats the shape of `tests/ovf_sat`'s runner
  and port declarations of `rtl/bsr.sv`; release 1.1's and 1.2's scripts are kept as they were.

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, for release 1.0 and for the patched RTL of releases 1.1 and 1.3, a read of release 1.2's configuration, the flow through placement with the floorplan check, `signoff run --early` on the placed database, the four-state check, `ovf-sat` and `ovf-status` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/`; `eco` repairs hold, slew and setup on the extracted routed database in two passes, each ending in a re-route, the second with hold repaired again after the slow session |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` and, beside it in three groups, every own check below, then `signoff-eco1`, `signoff-spares` and `signoff-eco2`; each failure is listed at the end |
| `make eco1`, `make eco1-timing`, `make signoff-eco1` | release 1.1: the ECO on release 1.0's final database into `build/eco1/`, the timing of the paths through its new cells and its routed nets in every mode at SS and FF (an endpoint below 0 is compared with release 1.0's database), and its sign-off with the own checks that apply |
| `make spares`, `make signoff-spares`, `make spares-picture` | release 1.2: the spare groups on release 1.1's final database into `build/spares/`, their sign-off with the own checks that apply, and the layout picture with the groups drawn |
| `make eco2`, `make eco2-timing`, `make signoff-eco2`, `make eco2-picture`, `make eco2-layers`, `make eco2-path` | release 1.3: the metal-only ECO from `eco/eco2_plan.txt` on release 1.2's final database into `build/eco2/`, the timing through the used spares and the routed nets in every mode at SS and FF (an endpoint below 0 is compared with release 1.2's database), its sign-off with the own checks that apply, the layout picture with the used spares drawn, the layers whose masks the change touches, and the counter to `STATUS[6]` path with the new nets' lengths |
| `make spare-check-eco2`, `make spare-check-eco2-broken`, `make spare-check-eco2-tie-broken` | the spare check's release 1.3 form with the plan (used spares as planned without dont_touch, every other spare tied and open, every tie net loaded, the registers that lost their complete group listed), and its runs on a copy with an unplanned spare wired and on a copy with an empty tie net, which must fail |
| `make ovf-status`, `make ovf-status-broken` | unit-level simulation of release 1.3's ingress and configuration unit: `OVF0` saturated at its port and `STATUS` read over AXI, and its run on a copy whose dropped term wraps at 65,535, which must fail |
| `make spare-check`, `make spare-check-broken` | own check of the spares on the final database (every register within 20 um of a whole group, inputs tied, outputs open, no spare on a chain, dont_touch set), and its run on a copy without the west third's groups, which must fail |
| `make ovf-sat`, `make ovf-sat-broken` | unit-level simulation of the patched ingress counter up to saturation and through clears, and its run on a copy whose count wraps, which must fail |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views in `build/bsr/views/`, their read-back into a small top, and that check failing on broken views |
| `make mux-gate`, `make mux-gate-broken` | gate-level clock switching on the routed netlist with SDF at SS and FF, and the same bench failing on a mux that cuts a pulse; `MUX_GATE_ID` gives the ID that the bench expects (0x42535201 unless given, 0x42535202 for release 1.3) |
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
| `tests/cases/` | generated vectors; `tests/scan/`, `tests/xcheck/`, `tests/ovf_sat/`, `tests/ovf_status/`, `tests/gatesim_mux/` own checks |
| `constraints/` | one SDC per mode, assembled by clock and interface |
| `flow/` | the Tcl flow, driven by the `Makefile` |
| `eco/` | the RTL and bench patches of ECO 1 (release 1.1) and ECO 2 (release 1.3), and ECO 2's spare plan |
| `signoff/` | sign-off configurations (`bsr.toml` for release 1.0, `bsr_eco1.toml` for release 1.1, `bsr_spares.toml` for release 1.2, `bsr_eco2.toml` for release 1.3) and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
