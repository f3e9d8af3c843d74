# Fjordic-QLB slice

Fjordic-QLB is the QUIC connection-ID dispatcher slice of a transport-offload load-balancer ASIC, one slice per 200G port. It takes a parsed IPv6 header descriptor, decrypts the 16-byte connection ID with one of two live AES-128 key generations, checks the recovered server ID against that generation's 1,024-entry server table, falls back to a 4-way, 4,096-entry affinity cache indexed by a Toeplitz hash of the 4-tuple, and returns a 40-bit decision. The host rewrites affinity entries over a migration port. The slice is built in ASAP7 for 1.35 GHz at SS, 0.63 V and 100 C, with six hardened AES decryption engines (`qlb_engine`), 24 `fakeram_256x64` memories, full scan and a march-based memory BIST run through an IEEE 1149.1 TAP.

<img src="doc/images/qlb_slice.png" width="360" alt="Routed qlb_slice: memory array in the north, six engines in two rows in the south centre, M7 bands reserved for the chip's port buses">

The picture shows the routed slice of the run in the table below: the 24 memories in three rows of back-to-back pairs, the six engines below them, the descriptor pins on the west edge, and the ten reserved M7 bands (the supply grid is hidden).

## Status

The figures below come from one layout: both levels built from an empty build folder by `make layout THREADS=4` at commit 1d86cac (the floorplan of the congestion run record and the new ECO stage), with the whole sign-off of the engine and then of the slice run on it (excerpts in `runs/excerpts/`, rows in `runs/README.rst`), and the project's own checks on the same build. Later commits change only tests, documents and records, which no layout stage reads.

**Signed off:** `qlb_engine`, SIGNOFF PASS (28 checks); `qlb_slice`, SIGNOFF PASS (30 checks, in the modes func, shift, capture, mbist and tap at SS, TT and FF). The record check compared both runs with `runs/signoff.csv`; the slice's slack, area, wire length and power figures were renewed first (`--only placement,routing,power,ir,slack --record`), because the new floorplan moved them. `signoff/pending` is empty.

**RTL freeze** is declared on the RTL of commit 3291a59, unchanged since. The outline is frozen with it, and the locked limits now hold it as a goal on `die_area_um2` at both levels: die 244.404 x 240.840 um (58,862 um2), core 240.084 x 236.520 um (56,785 um2), aspect 1.015 (`doc/floorplan.rst`, section Slice). Inside that outline the array now stands at the top of the core, its channels are 7.08 um, and the engines sit 17.28 um east of the centre with 10.8 um channels (`runs/slice_congestion.rst`). A later RTL change needs a reason from a report, a review or a failing test, and is listed with it.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup slack at SS, 5% OCV, 22 ps uncertainty, all five modes | at least 0 at 740.7 ps | slice +28.1 ps, engine +31.8 ps |
| hold slack at FF (SS and TT too), 8 ps uncertainty | at least 0 | slice +14.0 ps, engine +14.6 ps |
| flat timing of both levels' routed netlists and parasitics | agrees with each level within 10 ps | setup +26.0 ps at SS (gap 0.0 ps), hold +8.2 ps at FF (gap 6.1 ps) |
| BIST select registers' own paths (`make select-paths`, tap mode) | timed, not negative | 24 of 24 timed; setup +42.2 ps at SS, hold +18.1 ps at FF |
| sustained lookup interval (six engines) | at most 4.0 cycles | 3.999 cycles |
| decision latency without back-pressure | at most 32 cycles | 31 cycles |
| BIST run on all 24 memories | under 50,000 cycles | 10,534 cycles, fault named by the status |
| static IR drop, slice / engine | 2.0% / 0.4% | 1.58% VDD, 1.70% VSS at 176.5 mW, bumps as sources / 0.18% VDD, 0.18% VSS |
| SLVT share of all cells | at most 25% | 7.7% |
| hold buffers | under 7% of cell area | 3.13% slice, 1.42% engine |
| scan chains | 24, lengths within 2 flops | 24 chains of 403 to 404 flops, 30 lockup latches, shift simulated through every chain of the routed netlist |
| outline | die area at most 58,863 um2 (slice), 1,413 um2 (engine) | 58,862 um2, 1,412.5 um2 |
| utilization with halos and engines | 62% starting | 62.0% placed |
| M7 tracks reserved | one third | 33.5% (10 bands of 128 tracks) |
| global routing before detailed routing | no overflow | 1 gcell edge over its adjusted capacity by one track (was 59), see Open items |
| DRC (kit deck) | no class of error beyond a stock block's | none judged in any of the nine draws (the sign-off run and seeds 1 to 8), which together covered 315 of the 625 windows |
| equivalence of the routed netlists with the RTL | equivalent | EQUIVALENT at both levels (`make equivalence` in the CI run of commit 2dfeffd, which rebuilt the same layout) |
| BIST run in simulation of the routed netlist | passes | passes, with each of three injected faults named (sign-off gatesim, final netlist) |
| four-state reset simulation | no control output unknown after reset | 0 unknown samples |
| coverage of RTL lines and branches | 90% | 99.3% of lines, 99.7% of branches (sign-off coverage check) |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 (93%), 16 of 20 (80%); engine 28 of 30 (93%), 20 of 20; every survivor at both levels has a closed proof that it changes no port in the cycles where the slice uses it (`make mutant-proofs`, 8 proofs, each with a failing twin) |
| size | about 80,000 cells | 86,605 cells in all levels (sign-off levels check) |

Open items and what is not done yet:

- Global routing ends with one gcell edge over its adjusted capacity by one track, in the array's central channel of the lowest row, both in the first route and after repair (59 and 28 edges on the frozen outline). The edge has free tracks without the layer adjustments, and detailed routing left no violation; wider array channels moved the last edge elsewhere (`runs/slice_congestion.rst`).
- DRC: the deck ran on 315 of the 625 windows over nine draws, all clean; the other 310 windows are unchecked, because the draws favour some windows and each costs about 45 minutes (`runs/slice_drc_windows.rst`).
- The slice-24 mutant is caught by a bench check that holds the implementation's configuration latency (edge 7 on a quiet slice), which the specification leaves free up to 32 cycles (`doc/verification.rst`).
- Memory figures rest on the kit's typical-only `fakeram_256x64` model and are estimates, and its Liberty charges the same energy for every clock whether a memory is accessed or not.
- Hand-off: `make handoff` built the whole package from this signed-off layout (`runs/handoff.rst`, `doc/integration.rst`). Its own IR estimate reads VSS 2.03%, over the 2.0% limit, where sign-off reads 1.70%; the cause of the gap is not traced, and sign-off's figure is the one signed off. `make handoff-cases` passes on this build (ten failure cases as expected). The release run (`make signoff`, then `signoff run --release`) is not done.
- `make model` runs outside CI by design; its last run passed (`doc/model.rst`).

### Power: workload and BIST run

`make power-compare` on the routed netlists of this layout (TT, 2,000-cycle windows simulated in the routed netlists, each run's activity read in its own mode):

| Run | Total | Memories | Engines | Rest of the slice | Clock network (inside the rows) |
|---|---|---|---|---|---|
| functional workload | 140.4 mW | 90.5 mW | 23.0 mW | 26.9 mW | 8.0 mW |
| BIST (March C-, all 24 memories) | 115.1 mW | 90.6 mW | 0.1 mW | 24.4 mW | 6.4 mW |

The BIST run draws 0.82 times the workload's power, so the grid that passes static IR on the workload (sign-off: 177 mW with a memory allowance of 1.5 mW each) also covers the BIST run. The memories' Liberty charges the same energy for every clock whether a memory is enabled or not (7.7% of the workload's memory cycles are enabled, 100% of the BIST run's); scaled by the enable share with the 1.5 mW allowance, the BIST run reads 151.1 mW against the workload's 143.1 mW, still under the 177 mW that the IR check used. Both memory figures are estimates from a typical-only model.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, Verilator, OpenROAD and KLayout, and the four implementation tools listed with their versions and steps in `tools/README.rst`. The process kit is the installed ASAP7 platform.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: a clean build and `make ci` (bench, coverage and mutants, synthesis, layout of both levels to GDS, flow slack, early sign-off, floorplan check, equivalence, own checks and their failure cases, the surviving-mutant proofs); 2,951 s (11 of 11 steps) on a clean clone of commit c6bd04b with an empty HOME, beside sign-off runs on the same machine |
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
