# Fjordic-QLB slice

Fjordic-QLB is the QUIC connection-ID dispatcher slice of a transport-offload load-balancer ASIC, one slice per 200G port. It takes a parsed IPv6 header descriptor, decrypts the 16-byte connection ID with one of two live AES-128 key generations, checks the recovered server ID against that generation's 1,024-entry server table, falls back to a 4-way, 4,096-entry affinity cache indexed by a Toeplitz hash of the 4-tuple, and returns a 40-bit decision. The host rewrites affinity entries over a migration port. The slice is built in ASAP7 for 1.35 GHz at SS, 0.63 V and 100 C, with six hardened AES decryption engines (`qlb_engine`), 24 `fakeram_256x64` memories, full scan and a march-based memory BIST run through an IEEE 1149.1 TAP.

<img src="doc/images/qlb_slice.png" width="360" alt="Routed qlb_slice: memory array in the north, six engines in two rows in the south centre, M7 bands reserved for the chip's port buses">

The picture shows the routed slice of the run in the table below: the 24 memories in three rows of back-to-back pairs, the six engines below them, the descriptor pins on the west edge, and the ten reserved M7 bands (the supply grid is hidden).

## Status

The figures below come from commit ebfcc61: both levels built from an empty build folder by `make layout THREADS=4` (no layout input differs from commit 3291a59), the whole sign-off of the engine and then of the slice run on that layout (excerpts in `runs/excerpts/`, records in `runs/README.rst`), and the project's own checks on the same build.

**Signed off:** `qlb_engine`, SIGNOFF PASS (26 checks); `qlb_slice`, SIGNOFF PASS (29 checks, in the modes func, shift, capture, mbist and tap at SS, TT and FF). `signoff/pending` is empty.

**RTL freeze** is declared on the RTL of commit 3291a59, unchanged since. The outline is frozen with it: die 244.404 x 240.840 um (58,862 um2), core 240.084 x 236.520 um (56,785 um2), aspect 1.015, taken at 62% starting utilization with the SRAM halos and the engine partitions counted (derivation in `doc/floorplan.rst`, section Slice). A later RTL change needs a reason from a report, a review or a failing test, and is listed with it.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup slack at SS, 5% OCV, 22 ps uncertainty, all five modes | at least 0 at 740.7 ps | slice +48.7 ps, engine +31.8 ps |
| hold slack at FF (SS and TT too), 8 ps uncertainty | at least 0 | slice +13.6 ps, engine +13.1 ps |
| flat timing of both levels' routed netlists and parasitics | agrees with each level within 10 ps | setup +26.0 ps at SS, hold +13.8 ps at FF (gap 0.0 ps to the levels' own) |
| clock tree of the top (own report, routed) | SRAMs, engines and flops on one `clk` tree | skew over flops, SRAM pins and engine flops 37.8 ps late (SS), 30.3 ps early (FF); mean insertion 265.0 ps late |
| sustained lookup interval (six engines) | at most 4.0 cycles | 3.999 cycles |
| decision latency without back-pressure | at most 32 cycles | 31 cycles |
| BIST run on all 24 memories | under 50,000 cycles | 10,534 cycles, fault named by the status |
| static IR drop, slice / engine | 2.0% / 0.4% | 1.62% VDD, 1.59% VSS at 176.1 mW, bumps as sources / 0.18% VDD, 0.18% VSS |
| SLVT share of all cells | at most 25% | 7.2% |
| hold buffers | under 7% of cell area | 2.90% slice, 1.39% engine |
| scan chains | 24, lengths within 2 flops | 24 chains of 403 to 404 flops, 30 lockup latches, shift simulated through every chain of the routed netlist |
| outline | aspect at most 1.2 | 244.404 x 240.840 um, 1.015 (frozen) |
| utilization with halos and engines | 62% starting | 61.9% placed |
| M7 tracks reserved | one third | 33.5% (10 bands of 128 tracks) |
| signal layers | M1 to M7 (M1 to M5 in the engine) | M2 to M7, engine M2 to M5 |
| DRC (kit deck) | no class of error beyond a stock block's | none judged in the 125 windows that the deck ran on |
| equivalence of the routed netlists with the RTL | equivalent | EQUIVALENT at both levels (`make equivalence`) |
| BIST run in simulation of the routed netlist | passes | passes with each of three injected faults named (sign-off gatesim, final netlist) |
| four-state reset simulation | no control output unknown after reset | 0 unknown samples |
| coverage of RTL lines and branches | 90% | 99.3% of lines, 99.7% of branches (sign-off coverage check) |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 16 of 20 (80%); of the seven survivors, five are proved to change no port in the cycles where the slice uses it |
| size | about 80,000 cells | 86,605 cells in all levels (sign-off levels check) |

Open items and what is not done yet:

- Four surviving mutants are open: 24 and 102 in the slice, 4 and 29 in the engine (`doc/verification.rst`, section Surviving mutants). The proof for 102 finds a counterexample in an internal relation of its miter and is undecided; `make mutant-proofs-open` fails on it, and it is kept out of CI.
- Hand-off views: `make handoff` wrote the GDS, LEF, SS and FF Liberty views, netlists, parasitics, constraints and scan chains of this signed-off layout into `build/handoff/`; they are not committed.
- Memory figures rest on the kit's typical-only `fakeram_256x64` model and are estimates, and its Liberty charges the same energy for every clock whether a memory is accessed or not.
- The deck ran on 125 of the die's 625 windows, as sign-off draws them; the other windows were not checked in this run.
- `make model` runs outside CI by design; its last run passed (`doc/model.rst`).

### Power: workload and BIST run

`make power-compare` on the routed netlists of this layout (TT, 2,000-cycle windows simulated in the routed netlists, each run's activity read in its own mode):

| Run | Total | Memories | Engines | Rest of the slice | Clock network (inside the rows) |
|---|---|---|---|---|---|
| functional workload | 139.9 mW | 90.5 mW | 23.0 mW | 26.4 mW | 7.6 mW |
| BIST (March C-, all 24 memories) | 114.6 mW | 90.6 mW | 0.1 mW | 23.9 mW | 6.0 mW |

The BIST run draws 0.82 times the workload's power, so the grid that passes static IR on the workload (sign-off: 176 mW with a memory allowance of 1.5 mW each) also covers the BIST run. The memories' Liberty charges the same energy for every clock whether a memory is enabled or not (7.7% of the workload's memory cycles are enabled, 100% of the BIST run's); scaled by the enable share with the 1.5 mW allowance, the BIST run reads 150.6 mW against the workload's 142.6 mW, still under the 176 mW that the IR check used. Both memory figures are estimates from a typical-only model.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, Verilator, OpenROAD and KLayout, and the four implementation tools listed with their versions and steps in `tools/README.rst`. The process kit is the installed ASAP7 platform.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: a clean build and `make ci` (bench, coverage and mutants, synthesis, layout of both levels to GDS, flow slack, early sign-off, floorplan check, equivalence, own checks and their failure cases, the surviving-mutant proofs); 19 minutes on this machine at commit 1ecfed0 |
| `make synth layout` | synthesis and every layout stage of both levels, each rerun only when its inputs' content changes |
| `make signoff` | rebuilds both levels and runs the whole sign-off of the engine, then the slice, then the own checks |
| `make model` | the two Murphi models of the affinity ordering (needs Debian's `rumur`; outside CI) |
| `make pictures` | layout pictures of both routed levels |
| `make power-compare` | power of the routed slice on the workload and on the BIST run, compared |
| `make handoff` | hand-off views of the routed slice for chip integration, in `build/handoff/` |
| `make flat-timing` | flat timing of both levels' routed netlists at SS and FF |
| `make mutant-proofs` | the proofs of the surviving mutants that close; `mutant-proofs-open` runs the one that does not |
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
