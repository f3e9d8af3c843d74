# Fjordic-QLB slice

Fjordic-QLB is the QUIC connection-ID dispatcher slice of a transport-offload load-balancer ASIC, one slice per 200G port. It takes a parsed IPv6 header descriptor, decrypts the 16-byte connection ID with one of two live AES-128 key generations, checks the recovered server ID against that generation's 1,024-entry server table, falls back to a 4-way, 4,096-entry affinity cache indexed by a Toeplitz hash of the 4-tuple, and returns a 40-bit decision. The host rewrites affinity entries over a migration port. The slice is built in ASAP7 for 1.35 GHz at SS, 0.63 V and 100 C, with six hardened AES decryption engines (`qlb_engine`), 24 `fakeram_256x64` memories, full scan and a march-based memory BIST run through an IEEE 1149.1 TAP.

<img src="doc/images/qlb_slice.png" width="360" alt="Routed qlb_slice: memory array in the north, six engines in two rows in the south centre, M7 bands reserved for the chip's port buses">

The picture shows the routed slice of the run in the table below: the 24 memories in three rows of back-to-back pairs, the six engines below them, the descriptor pins on the west edge, and the ten reserved M7 bands (the supply grid is hidden).

## Status

The figures below come from the release run of commit c2d12f8 (`runs/release_1_0.rst`): a clean checkout and an empty build folder, `make signoff THREADS=4 SIGNOFF_JOBS=8` (both levels rebuilt to GDS, the whole sign-off of the engine and then the slice with the record check comparing, the own checks, flat timing, the power comparison and the hand-off package), then `make release`. The run rebuilt the layout of commit 1d86cac exactly (the same DEF and GDS checksums at both levels). Later commits change only documents and run records.

**Signed off:** `qlb_engine`, SIGNOFF PASS (28 checks); `qlb_slice`, SIGNOFF PASS (30 checks, in the modes func, shift, capture, mbist and tap at SS, TT and FF). Both passed the sign-off command's release bars too (`signoff run --release`, with nothing open), with the same checks and figures. `signoff/pending` is empty.

**RTL freeze** is declared on the RTL of commit 3291a59, unchanged since, and the outline is frozen with it: die 244.404 x 240.840 um (58,862 um2), core 240.084 x 236.520 um, held by the locked limits as a goal on `die_area_um2` at both levels (`doc/floorplan.rst`).

| Target | Limit | Measured (release run) |
|---|---|---|
| `clk` setup slack at SS, 5% OCV, 22 ps uncertainty, all five modes | at least 0 at 740.7 ps | slice +28.1 ps, engine +31.8 ps |
| hold slack at FF (SS and TT too), 8 ps uncertainty | at least 0 | slice +14.0 ps, engine +14.6 ps |
| flat timing of both levels' routed netlists and parasitics | agrees with each level within 10 ps | setup +26.0 ps at SS (gap 0.0 ps), hold +8.2 ps at FF (gap 6.1 ps) |
| BIST select registers' own paths (`make select-paths`, tap mode) | timed, not negative | 24 of 24 timed; setup +42.2 ps at SS, hold +18.1 ps at FF |
| sustained lookup interval (six engines) | at most 4.0 cycles | 3.999 cycles |
| decision latency without back-pressure | at most 32 cycles | 31 cycles |
| BIST run on all 24 memories | under 50,000 cycles | 10,534 cycles, fault named by the status |
| static IR drop, slice / engine | 2.0% / 0.4% | 1.58% VDD, 1.70% VSS at 176.5 mW, bumps as sources / 0.18% on each rail |
| SLVT share of all cells | at most 25% | 7.7% |
| hold buffers | under 7% of cell area | 3.13% slice, 1.42% engine |
| scan chains | 24, lengths within 2 flops | 24 chains of 403 to 404 flops, 30 lockup latches, shift simulated through every chain of the routed netlist |
| outline | die area at most 58,863 um2 (slice), 1,413 um2 (engine) | 58,862 um2, 1,412.5 um2 |
| utilization with halos and engines | 62% starting | 62.0% placed |
| M7 tracks reserved | one third | 33.5% (10 bands of 128 tracks) |
| global routing before detailed routing | no overflow | 1 gcell edge over its adjusted capacity by one track (open, below) |
| DRC (kit deck) | no class of error beyond a stock block's | none judged; 315 of the 625 windows checked over nine draws (open, below) |
| equivalence of the routed netlists with the RTL | equivalent | EQUIVALENT at both levels |
| BIST run in simulation of the routed netlist | passes | passes, with each of three injected faults named (sign-off gatesim, final netlist) |
| four-state reset simulation | no control output unknown after reset | 0 unknown samples |
| coverage of RTL lines and branches | 90% | 99.3% of lines, 99.7% of branches |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 (93%), 16 of 20 (80%); engine 28 of 30 (93%), 20 of 20; each survivor has a closed proof (`make mutant-proofs`) |
| power, workload and BIST run (TT) | BIST within the grid's budget | 140.4 mW and 115.1 mW (ratio 0.82), under the 176.5 mW of the drop check |
| size | about 80,000 cells | 86,605 cells in all levels |

## Release 1.0

Release 1.0 is tagged `v1.0`. It hands over the slice at full size, with its six engines, as the package that `make handoff` writes (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and constraints of both levels, timing, IR and power reports, scan chains, TAP map and a manifest), described in `doc/integration.rst`.

Signed off: both levels, in every mode and corner of the specification, under the release bars of the sign-off command, and the project's own checks of the targets that sign-off does not measure (`doc/own_checks.rst`).

Open, with the reason:

- DRC: the deck has run on 315 of the slice's 625 windows over nine draws, all clean, and the other 310 are unchecked. Each draw takes about 45 minutes and favours some windows (`runs/slice_drc_windows.rst`).
- Global routing ends with one gcell edge over its adjusted capacity by one track, in the array's central channel. It has free tracks without the layer adjustments, and detailed routing left no violation; wider channels moved the edge elsewhere (`runs/slice_congestion.rst`).
- The slice-24 mutant is caught by a check of the implementation's configuration latency (edge 7 on a quiet slice), which the specification leaves free up to 32 cycles (`doc/verification.rst`).
- No chip floorplan has yet placed the abstract or routed over its M7 bands.
- `make model` runs outside CI by design; its last run passed (`doc/model.rst`).

Estimates: the memories have only a typical-corner model (`fakeram_256x64`), so every memory path, the memories' power (which the model charges for every clock, enabled or not) and the drop computed at that power are estimates (`doc/integration.rst`, section Estimates).

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, Verilator, OpenROAD and KLayout, and the four implementation tools listed with their versions and steps in `tools/README.rst`. The process kit is the installed ASAP7 platform.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: a clean build and `make ci` (bench, coverage and mutants, synthesis, layout of both levels to GDS, flow slack, early sign-off, floorplan check, equivalence, own checks and their failure cases, the surviving-mutant proofs); 2,598 s (11 of 11 steps) on a clean clone of commit c2d12f8, the release run's, with an empty HOME and no other run on the machine |
| `make synth layout` | synthesis and every layout stage of both levels, each rerun only when its inputs' content changes |
| `make signoff` | rebuilds both levels and runs the whole sign-off of the engine, then the slice, then the own checks, flow slack, flat timing, the power comparison and `make handoff`; `THREADS` sets the layout's threads (4 repeats the signed-off layout), `SIGNOFF_JOBS` the sign-off runs' cores |
| `make release` | after `make signoff` on the same build, the sign-off command's release bars on the engine and then the slice |
| `make model` | the two Murphi models of the affinity ordering (needs Debian's `rumur`; outside CI) |
| `make pictures` | layout pictures of both routed levels |
| `make power-compare` | power of the routed slice on the workload and on the BIST run, compared |
| `make handoff` | the hand-off package of the signed-off build (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints, timing, IR and power reports, scan chains, TAP map, manifest) in `build/handoff/`; `make handoff-cases` shows its scripts failing on bad inputs |
| `make flat-timing` | flat timing of both levels' routed netlists at SS and FF |
| `make mutant-proofs` | the proofs that the eight surviving mutants change no port where the slice uses them, each with a twin that must fail |
| `make select-paths` | times each BIST select register's own paths to its memory in the tap mode, at SS and FF |
| `tb/run_bench.sh` | every run of the top-level testbench in Verilator |

Put `build/` where you like (it may be a link to a cache folder); nothing in it is committed.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification of everything seen at the ports and registers |
| `doc/plan.rst` | the design plan: levels, pipelines, memories, clocks, resets, modes, test and power |
| `doc/floorplan.rst` | both floorplans with their derivation |
| `doc/constraints.rst` | port budgets and the reason for every timing exception |
| `doc/tap.rst` | the TAP instruction map and BIST procedure |
| `doc/model.rst` | the affinity model-checking notes |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/own_checks.rst` | the project's own checks of targets that sign-off does not measure |
| `doc/design_review.rst` | the design review table |
| `doc/integration.rst` | notes for chip integration |
| `runs/README.rst` | the table of runs and their records |
| `runs/release_1_0.rst` | the release 1.0 run: commands, verdicts, figures and step times |
