# Yerupaja-BSR

Yerupaja-BSR is the multi-TRP beam-switch receiver front end of an FR2 handset modem. It takes
both polarizations of the active antenna module from the front end through dual-clock FIFOs,
corrects gain, frequency and timing per transmission point with one shared AGC, NCO rotator and
8-tap fractional-delay interpolator, and hands one interleaved, corrected stream to the FFT.
Loop state is kept per TCI state in SRAM and swapped at each symbol strobe. The block is one flat
ASAP7 level with 11 SRAM macros, and one layout must close func_a (clk_core 1062.5 MHz), func_b
(491.52 MHz) and scan shift.

![Routed layout](doc/layout.png)

Routed layout of release run 13 (commit e57c738, the flow's final database, without spare cells),
drawn by `scripts/layout_png.py`: macros blue, standard cells grey, the top's M7 bands hatched
green and pins red. The clock unit is purple at
the south centre, between the clk_a and clk_b pins, and clock buffers are orange. The routed
clock tree is drawn in red: the heaviest lines carry the root from the clock unit to the tree's
centre, thin dark red lines its next levels and pale red lines the smaller trees below the clock
gates; nets that drive registers and macros directly are left out. Data flows west to east: FIFO
column on the west, schedule and context stores on the north edge, delay-profile stores on the
east, CP buffers on the south.

## Release 1.4

Release 1.4 is a new layout of the RTL by the flow, with spare cells added by the spare stage on
its final database. Its RTL repairs release 1.3's at the ports: the timing error is a Gardner
detector, a disabled chain follows the schedule and keeps its state, a chain-enable change
flushes only the changed chain, a chain enabled again pairs with the other chain's word of the
same clk_fe cycle without holding the other chain's reads, prior bursts are not cut, the
write-back holds every AGC delta at any rate and drops those of a state already written back,
the AXI outputs are 0 through `rst_n`, `rst_n` cuts no forwarded clock pulse, and a clock switch
completes within four cycles of each source counted from `clk_sel` (integration notes, Releases;
design review, Change review: release 1.4). `ID` reads 0x42535203.

**The flow's layout of release 1.4 is signed off: SIGNOFF PASS bsr, 28 passed, in release run
13**, one `make signoff` of commit e57c738 from an empty build folder, started 04:07 UTC on
2026-12-27, with its verdict at about 07:38 (record `runs/2026-12-27-release-13.rst`). Setup at SS
in func_a is met by 30.1 ps, hold at FF by 8.0 ps, and the port skew is 14.9 ps against 47.1.
The spare stage of the same run placed 64 groups (1,152 cells, 2.06% of the placed cells, worst
register 18.98 um from a whole group), `spare-check` passed, and the sign-off of the release
database (`signoff/bsr_spares.toml`) ended **SIGNOFF PASS bsr_spares: 29 passed**. **Release 1.4 is declared at commit
e57c738** (main merged it as b8ddb3f). The own row of `signoff/pending`, the gate-level
clk_core pulse, stays open as in every release.
Release run 14, one `make signoff` of commit 24a2455 (the bench with two frequency scenarios
added; RTL, constraints and flow unchanged), ended in both verdicts again with every sign-off
figure the same and gate simulation 24 of 24 (record `runs/2026-12-27-release-14.rst`).

Two changes of this run are for timing alone and keep the function. The rotator's fold select
picks between two finished phase sums instead of choosing an adder operand (commit 8b6a6d6),
since through the operand it set the setup miss of release run 10 (-8.3 ps on
`u_rotator/act_p[47]`). The two sums form module `bsr_phase_add`, and synthesis maps it and
`bsr_loop` with ABC's classic mapper for a delay of their own (`DELAY_MAP` in `flow/config.mk`)
before the rest (commit e57c738): ABC's `&nf` had mapped their 24-bit adders as chains of 17 to
20 cells, and release run 12 of commit fa79745, which has the first change but not the second,
missed setup by 0.05 ps on `u_loop/fi_sum[11]` (records `runs/2026-12-27-release-11.rst` and
`runs/2026-12-27-release-12.rst`). The useful-skew stage of commit 63cc232 (`flow/skew_eco.tcl`)
stays outside the build (record `runs/2026-12-27-skew-stage.rst`).

## Targets and measured results

| Target | Limit | Measured (release run 13, commit e57c738) | Status |
|---|---|---|---|
| Sign-off verdict, flow's layout | SIGNOFF PASS | SIGNOFF PASS bsr, 28 passed | met |
| func_a setup, SS | >= 0 | +30.1 ps (`u_rotator/y_chain` to `u_est/offset[18]`); +34.0 ps at outputs | met |
| func_b and shift setup, SS | >= 0 | +270.2 / +270.2 ps | met |
| Hold, FF, functional / shift | >= 0 | +8.0 / +8.0 ps | met |
| Port skew at clk_core port registers, func_a (sign-off) | <= 47.1 ps (5% of the period) | 14.9 ps at SS (`u_ctx/ce_prior_state[1]`), 12.9 ps at TT, 14.3 ps at FF | met |
| Slew, SS | <= 320 ps | 0 pins over, worst 259.5 ps; clock pins at TT 46.8 ps against 60 | met |
| clk_core skew, SS, func_a / func_b (own script) | <= 80 ps | 68.0 / 68.0 ps (45.7 ps at FF) | met |
| clk_core insertion from the pin, SS, func_a / func_b (same) | <= 350 ps | 312.6 / 315.0 ps | met |
| Crossings, clocks, equivalence, rtl, gate simulation, DRC, LVS | pass | pass (crossings 14 of 14, clocks 33 of 33) | met |
| SLVT share (own script) | <= 25% of cells | 3.16% | met |
| Static IR drop per rail (estimate) | <= 3% | VDD 1.86%, VSS 2.04% | met |
| Power, func_a workload (estimate) | | 68.36 mW | recorded |
| Throughput at the full func_a rate (bench) | >= 925 samples per kcycle | 925.21 | met |
| Lost samples (bench) | 0 | 0 | met |
| Clock switch from `clk_sel`, gate level with SDF, SS / FF (own script, estimate) | <= 4 cycles of each source | old 2.61 / 2.51, new 3.14 / 3.07 cycles; 30 reversals as specified; 0 lost | met |
| Clock switch from `clk_sel`, RTL bench | <= 4 cycles of each source | old 2.48, new 3.00 cycles | met |
| Narrowest clk_core pulse, gate level with SDF (own script, estimate) | >= 0.47 ns | low pulse 0.4432 / 0.4571 ns (SS / FF) at the mux output, 0.3934 / 0.4458 ns at clk_core_out, with no switch; no switch narrows a pulse | open |
| Narrowest forwarded clock phase across `rst_n`, RTL bench | >= 0.47 ns | 0.4706 ns on clk_core_out, 0.9412 ns on clk_cfg_out | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 18 of 20 (one equivalent); lines 98.80%, branches 97.64% | met |
| Outline, die | 1.6:1, at most 29,871 um2 | 218.592 x 136.620 um, 29,864 um2 | met |

The IR, power and gate-level mux figures rest on the fakeram Liberty views, which are typical
only, and on the assumed macro power, so they are estimates. The cell area is 7,485.6 um2
(55,984 placed cells), the wire length 400,565 um.

## What is open

- **Gate-level clk_core pulse (own check).** The low pulse is short of 0.47 ns without any switch,
  from the duty-cycle distortion of the OR3, the tree and clk_core_out's delay buffers against a
  limit 0.6 ps under half the clk_a period (three attempts in `runs/2026-12-23-clock-duty.rst`).
  It is the row of `signoff/pending` in every release, so `make signoff` exits non-zero.
- **Mutant survivors.** Four survivors are the ones traced in `runs/2026-12-22-mutants.rst`;
  the `sym_swapped` trace rests on the fold sample lying an even count after the tag, which was
  not traced again for a chain enabled inside a symbol. The drain counter's survivor of release
  run 6 is caught by a pass in the `funcb` run that disables chain 0 at the last edge that still
  lets its fold sample out. That pass rests on the fixed phase of clk_core, clk_cfg and clk_fe
  in func_b, and it fails with "expected 12" if a change moves that phase. The fifth,
  `idle` stuck at 1 in `u_ingress0`'s `rd_steady`, changes only the returning chain's
  `chain_on` during a flush in which nothing is read, so no bench run at the ports can catch it
  (record `runs/2026-12-27-rtl-repairs-3.rst`); no test was written for it.
- **Chain enables.** Up to eight AGC deltas of a chain disabled across a swap are dropped. The
  pairing of a chain enabled again rests on a margin of at least four clk_core cycles between
  the record of the other chain's write index and that chain's first read of it (4:1 clock ratio
  in func_b); no circuit checks it. The frequency half of the fold scenarios is not exercised,
  because their symbols are shorter than N + CP_LEN; that of a re-enable is exercised for chain 1
  only, and each chain's frequency fold alone, on one tone at N = 1024 (record
  `runs/2026-12-27-bench-frequency.rst`). A chain enabled again within 16 clk_core
  cycles of its disable, before its write-back, is not exercised either; the interface rule for
  it comes from reading the RTL.
- **Clock unit.** `clk_sel` must not change again until `clk_sel_ack` equals it (a withdrawn
  change can start a switch that no port shows). The clock outputs are free at power-up until the
  eighth clk_b edge with `rst_n` low, and `rst_n` recovers clk_core only from a clk_a stopped low.
  The controller's clear after `rst_n` relies on the clock frequencies, and its crossing entry is
  taken on its reason, not verified by sign-off.
- **Timing loop test.** The bench checks the direction of the pull for a ±0.35-sample offset at
  8 taps in func_a, not its size or convergence.
- **The sign-off bench is at its limit of 12 runs**; the new scenarios went into existing runs,
  which took 76 s together in release run 13's sign-off and 62 s in release run 14's, against the 40 s aim, and sign-off notes
  that this slows gate simulation and mutants.

## Earlier releases

| Release | Commit | Layout | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | 2f698f4 | the flow's layout of the frozen RTL | SIGNOFF PASS bsr, 28 passed | `runs/2026-12-24-release-3.rst` |
| 1.1 | f10a6d1 | ECO 1 on release 1.0: clearable counters | SIGNOFF PASS bsr_eco1, 29 passed | `runs/2026-12-25-eco1-2.rst` |
| 1.2 | 79cdeca | 58 spare groups on release 1.1 | SIGNOFF PASS bsr_spares, 29 passed | `runs/2026-12-25-release-4.rst` |
| 1.3 | ea8f776 | metal-only ECO 2 on release 1.2: `STATUS[6]`, ID 0x42535202 | SIGNOFF PASS bsr_eco2, 29 passed | `runs/2026-12-25-release-5.rst` |

Release run 5 rebuilt all four from an empty build folder with one `make signoff` of ea8f776.
Their ECO make files, patches and configurations (`flow/eco1.mk`, `flow/eco2.mk`, `eco/`,
`signoff/bsr_eco1.toml`, `signoff/bsr_eco2.toml`) stay in the tree, outside the build and CI, and
run at commit 9724457, where `make signoff` rebuilds releases 1.0 to 1.3. The useful-skew stage
`flow/skew_eco.tcl` stays outside the build too and runs at commit 63cc232. The history of the
closure fixes is in the run records (`runs/runs.rst` lists them all).

## Using it

Tools: the installed `signoff` command is the project's sign-off and is needed for the tests.
The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Python 3 with NumPy runs the model.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage, a read of the spare configuration, the flow through placement with the floorplan check, `signoff run --early` on the placed database, the four-state check, `ovf-sat` and `ovf-status` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under `build/bsr/`; `eco` repairs hold, slew and setup on the extracted routed database in two passes, each ending in a re-route, the second with hold repaired again after the slow session |
| `make spares`, `make signoff-spares`, `make spares-picture` | the spare groups on the flow's final database into `build/spares/` (the release database), their sign-off with `signoff/bsr_spares.toml` and the own checks, and the layout picture with the groups drawn |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run --record` on the flow's database and, beside it in three groups, every own check below, then `signoff-spares`; each failure is listed at the end |
| `make spare-check`, `make spare-check-broken` | own check of the spares on the final database (every register within 20 um of a whole group, inputs tied, outputs open, no spare on a chain, dont_touch set), and its run on a copy without the west third's groups, which must fail |
| `make ovf-sat`, `make ovf-sat-broken` | unit-level simulation of the ingress counter up to saturation and through clears, and its run on a copy whose count wraps, which must fail |
| `make ovf-status`, `make ovf-status-broken` | unit-level simulation of the ingress and configuration unit: `OVF0` saturated at its port and `STATUS` read over AXI, and its run on a copy whose dropped term wraps at 65,535, which must fail |
| `make views`, `make views-check`, `make views-check-broken` | the hand-off views in `views/` of the build folder, their read-back into a small top, and that check failing on broken views |
| `make mux-gate`, `make mux-gate-broken` | gate-level clock switching on the routed netlist with SDF at SS and FF, switches timed from the `clk_sel` change, and the same bench failing on a mux that cuts a pulse; `MUX_GATE_ID` gives the ID that the bench expects (0x42535203 unless given) |
| `make power-modes` | power estimates for func_a and func_b at TT |
| `make clock-report` | own skew and insertion report per mode and corner on the routed database; fails on a missed limit |
| `make clock-duty` | clk_core high and low pulses at the mux, the register clock pins and clk_core_out by STA at SS and FF, with optional clock-path edits for comparison |
| `make shift-sim`, `make shift-sim-broken` | own scan shift simulation, and its run on a cut chain, which must fail |
| `make slvt`, `make density`, `make mux-switch`, `make ir-report` | own checks of the targets that sign-off does not measure |
| `python3 scripts/cp_gain.py` | the gain of the 2-bit CP detector against the true phase, from which the specification derives the frequency loop's stable gains |

`build/` may be a link to a scratch folder. Every stage reruns when the content of its inputs
changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file but `bsr_phase_add` in `bsr_rotator.sv`; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python model and the table and vector generators |
| `tests/cases/` | generated vectors; `tests/scan/`, `tests/xcheck/`, `tests/ovf_sat/`, `tests/ovf_status/`, `tests/gatesim_mux/` own checks |
| `constraints/` | one SDC per mode, assembled by clock and interface |
| `flow/` | the Tcl flow, driven by the `Makefile` |
| `eco/` | the RTL and bench patches of ECO 1 (release 1.1) and ECO 2 (release 1.3), and ECO 2's spare plan, kept outside the build |
| `signoff/` | sign-off configurations (`bsr.toml` for the flow's layout and `bsr_spares.toml` for the release database; `bsr_eco1.toml` and `bsr_eco2.toml` of releases 1.1 and 1.3, kept outside the build), the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
