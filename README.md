# Fjordic-QLB slice

Fjordic-QLB is the QUIC connection-ID dispatcher slice of a transport-offload load-balancer ASIC, one slice per 200G port. It takes a parsed IPv6 header descriptor, decrypts the 16-byte connection ID with one of two live AES-128 key generations, checks the recovered server ID against that generation's 1,024-entry server table, falls back to a 4-way, 4,096-entry affinity cache indexed by a Toeplitz hash of the 4-tuple, and returns a 40-bit decision. The host rewrites affinity entries over a migration port. The slice is built in ASAP7 at SS, 0.63 V and 100 C in two speed grades with one outline and one set of pins: 1.35 GHz, as the low-power revision that clocks each memory through a gate of its own (level `qlb_slice_lp`), and 1.50 GHz (level `qlb_slice_1500`). Each has six hardened AES decryption engines (`qlb_engine`), 24 `fakeram_256x64` memories, full scan and a march-based memory BIST run through an IEEE 1149.1 TAP. Release 1.4 is the current release of both.

<img src="doc/images/qlb_slice_lp.png" width="360" alt="Routed qlb_slice_lp of release 1.4: memory array in the north, six engines in two rows in the south centre, M7 bands reserved for the chip's port buses">

The picture shows the routed 1.35 GHz slice of release 1.4 (`make pictures-lp`, drawn from the release 1.4 layout): the 24 memories in three rows of back-to-back pairs, the six engines below them, the descriptor pins on the west edge, and the ten reserved M7 bands (the supply grid is hidden). `doc/images/qlb_slice_1500.png` shows the 1.50 GHz grade's release 1.4 layout (`make pictures-1500`), and `doc/images/qlb_slice.png` release 1.1's slice (`make pictures-eco1`).

## Status

Release 1.4 fixes four faults of the TAP and the BIST controller in both slices that the chip takes: the low-power revision at 1.35 GHz (IDCODE 32'h4001_0001) and the 1.50 GHz grade (IDCODE 32'h5001_0001), interface specification revision 1.4. The faults, their cases and their fixes are in `doc/design_review.rst` (section BIST fixes), and the runs in `runs/release_1_4.rst`. The fixes are patches in `bist_fixes/` that `make lowpower-sources` and `make grade-sources` apply after each slice's own patches (`doc/plan.rst`, section BIST fixes). Both slices were laid out again and signed off under the release bars in one clone whose build folder started empty: the layouts at commit bf11380 (`make release-1.4-layouts THREADS=4`, 2026-12-25 10:11 to 10:22 UTC), record rows renewed there, and the sign-off at commit 40f7626 (`make release-1.4-signoff THREADS=4 SIGNOFF_JOBS=10` from 11:09 UTC). That target stopped after the revision's workload configuration, because the BIST configuration's run failed its record check alone, on a row that its renewal had left out. The grade then ran by hand with `make signoff-1500 SIGNOFF_BARS=--release` from 12:11 UTC, and the BIST configuration's release bars ran again at commit 92d97cc, after that row was renewed, until 13:15 UTC. The commits after 40f7626 change no layout input, and of the sign-off's inputs only the BIST configuration's exception rows of `runs/signoff.csv` (commit 92d97cc). The figures below come from those runs.

**Signed off (release 1.4):** `qlb_engine` SIGNOFF PASS (28 checks), `qlb_slice_lp` SIGNOFF PASS (31 checks), `qlb_slice_lp_bist` SIGNOFF PASS (31 checks, in its second run), `qlb_engine_1500` SIGNOFF PASS (27 checks) and `qlb_slice_1500` SIGNOFF PASS (31 checks), each a run of the sign-off command's release bars (`--release`, nothing open, the lock and the record check among them) in the modes func, shift, capture, mbist and tap at SS, TT and FF. Every own check passed on both slices: floorplan, SLVT, hold buffers, chains and shift simulation, four-state reset simulation, BIST select paths, flow slack, flat timing, power comparison, the revision's memory gates' enables and power breakdown, and the supply-pin comparison with release 1.1's abstract. The hand-off packages (`make handoff-lp`, `make handoff-1500`) have 52 files each, and their manifests read "tree clean". `signoff/pending` is empty. Excerpts: `runs/excerpts/*_1_4_*.txt`. Release 1.4 is tagged `v1.4` on commit 92d97cc, the last commit that changed a layout or sign-off input; the later commits add the records and the grade-constraints check's twin for the fixed crossings file.

**Earlier releases carry the four faults.** Releases 1.0 to 1.3 stand as released, and every one of them shares the TAP and the BIST controller that had them:

1. A BIST_STATUS capture within about two `tck` cycles after `rst_n`, or after a run request, can read done as 1 with every fail bit and address cleared, which a tester takes for a pass.
2. A run requested while a HASH_KEY or AFFINITY_CLEAR sweeps keeps the previous done until the sweep ends, so a poll can read the previous run's result as the new one's.
3. A HASH_KEY or AFFINITY_CLEAR after a run clears done and the result.
4. After a power-up through `tms`, with `trst_n` high, a run bit that powered up as 1 makes the documented write of 1 start no run.

Release 1.1's 1.35 GHz slice (`qlb_slice_eco1`, IDCODE 32'h1001_0001) is not fixed. The low-power revision, which has its function, clock, outline and pins, takes its place in the chip. A tester tells an earlier slice by its IDCODE version (4'h0 to 4'h3), and `doc/integration.rst`, section Release 1.4, gives the rules that avoid the faults on one.

| Target | Limit | Revision 1.4 (`qlb_slice_lp`) | Revision 1.3 (release 1.3 run) | Grade 1.4 (`qlb_slice_1500`) | Grade 1.2 (release 1.2 run) |
|---|---|---|---|---|---|
| `clk` setup slack at SS, all modes | at least 0 | +32.2 ps | +33.9 ps | +25.3 ps | +18.6 ps |
| hold slack at FF | at least 0 | +13.8 ps | +13.4 ps | +14.5 ps | +14.1 ps |
| flat timing, setup at SS and hold at FF | within 10 ps of each level | +26.0 ps / +14.4 ps (gaps 0.0 and 0.0 ps) | +26.0 ps / +12.0 ps | +19.5 ps / +14.7 ps (gaps 1.1 and 0.0 ps) | +15.5 ps / +14.3 ps |
| sign-off's power on the workload | at most 110 mW (revision) | 98.87 mW | 98.49 mW | 199.0 mW | 197.9 mW |
| sign-off's power on the BIST run (`qlb_slice_lp_bist`) | under the drop limit | 175.8 mW | 175.7 mW | - | - |
| static drop, slice | 2.0% | 0.98% VDD, 1.00% VSS on the workload; 1.61% VDD, 1.72% VSS on the BIST run | 0.98%; 1.75% and 1.73% | 1.76% VDD, 1.69% VSS at 199.0 mW | 1.75% VDD, 1.70% VSS |
| memory gates' enables at SS | at least 0 in every mode | +88.1 ps in func, capture and mbist | +91.3, +76.5, +90.9 ps | - | - |
| power at TT, workload and BIST run (power comparison) | - | 59.3 mW and 115.3 mW | 58.8 mW and 115.2 mW | 158.7 mW and 128.7 mW | 157.6 mW and 127.6 mW |
| SLVT share of all cells | at most 25% | 7.9% | 6.9% | 7.6% | 7.7% |
| hold buffers, slice / engine | under 7% of cell area | 3.38% / 1.42% | 3.37% / 1.42% | 2.92% / 1.56% | 2.99% / 1.56% |
| cells in all levels | about 80,000 | 87,564 after synthesis, 103,998 after layout | 86,545 and 102,268 | 87,576 after synthesis, 104,849 after layout | 86,547 and 103,017 |
| scan chains | 24 within 2 flops | 403 to 404 flops, 31 lockup latches, shift simulated through every chain | 403 to 404 flops, 29 latches | 407 to 408 flops, 31 lockup latches, shift simulated through every chain | 407 to 408 flops |
| outline, pins, pin order, supply pins | release 1.1's | frozen check passed; supply pins identical to release 1.1's abstract, 74 shapes | the same | frozen check passed; supply pins identical to release 1.1's abstract, 74 shapes | the same |
| BIST status bench, one run a fix | every run passes, and fails without its fix | 4 of 4; each fails without its own fix (`make bist-status-before`) | - | 4 of 4; the request run cannot fail at 666.6 ps (below) | - |
| cycle for cycle with release 1.1 and the same fixes | every output, every cycle | lock-step, 12 of 12 bench runs (CI) | 12 of 12 | lock-step, 12 of 12 (CI) | 12 of 12 |
| bench, coverage, mutants | 90%, 85% and 70% of mutants | 16 of 16, 99.35% / 99.66%, 28 of 30, 16 of 20 | the same | 16 of 16, 99.30% / 99.55%, 29 of 30, 16 of 20 | 16 of 16, 99.30% / 99.55%, 29 of 30, 16 of 20 |
| hand-off package | every view | 52 files | 52 files | 52 files | 52 files |

Open, with the reason:

- The request run of the BIST status bench cannot fail on the grade at 666.6 ps. Without the fix, done stays 1 for at most about 174 ns after the request, and the quickest capture through the TAP at 50 MHz reads done as it was 180 ns after it, so the fault is not visible there. The run fails without the fix at 740.7 ps, and the grade's TAP and BIST controller are the revision's line for line (`doc/verification.rst`, section BIST status bench).
- The sign-off command's bench check runs the locked bench's twelve runs only, and its release bars leave the extra bench out of coverage and mutants. The BIST status bench therefore counts only in `make bench-lp` and `make bench-1500` and in its own CI steps.
- `qlb_slice_lp_bist`'s first run of the release bars failed the record check alone, on `excepted_endpoints` (14,726 against the recorded 14,736), because its record renewal had left out the exceptions check. The row was renewed by a run of that check and the release bars ran again (`runs/release_1_4.rst`).
- Global routing of both slices ended with 3 gcell edges over the adjusted capacity by 3 tracks, all with free tracks. Detailed routing left no violation.
- DRC ran on 125 of each slice's 625 windows, those that its sign-off run drew, with no violation. The other 500 windows of each layout are unchecked.
- The memory figures are estimates, because the memory's model is typical only and charges every clock edge.
- No chip floorplan has yet placed either slice's abstract.

### Release 1.3: the low-power revision as released

Release 1.3 adds the low-power revision of the 1.35 GHz slice to releases 1.0, 1.1 and 1.2, which stand as released. It was built and signed off in the release 1.3 run (`runs/release_1_3.rst`): a clean clone of commit 66d3237 and an empty build folder, one uninterrupted `make release-1.3 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`, 2026-12-24 22:43:50 to 2026-12-25 02:53:48 UTC. It rebuilt releases 1.0, 1.1 and 1.2 with their release runs' layout checksums, signed off the engine, both configurations of the revision with the own checks, flat timing, power comparison and hand-off, and ran the release bars of all three. The revision's figures below come from that run, and release 1.1's from the release 1.2 run.

**Signed off and released (release 1.3 run):** `qlb_engine` SIGNOFF PASS (28 checks), `qlb_slice_lp` SIGNOFF PASS (30 checks, in the modes func, shift, capture, mbist and tap at SS, TT and FF, with the frozen check against release 1.1's final layout) and `qlb_slice_lp_bist` SIGNOFF PASS (30 checks, the same layout with power and drop from the BIST run in the mbist mode). All three then passed the sign-off command's release bars (`make release-1.3`, nothing open, the lock and the record check among them): 28, 31 and 31 checks. Release 1.3 is tagged `v1.3` on commit 66d3237, the commit of the run. Excerpts: `runs/excerpts/*_1_3_*.txt`. `signoff/pending` is empty.

The low-power revision (level `qlb_slice_lp`, interface specification revision 1.3, IDCODE 32'h3001_0001) is release 1.1's function at 740.7 ps, cycle for cycle, in release 1.1's outline and pins, with each of the 24 memories clocked through a clock gate of its own on the enable that drives its `ce_in`. The engine is release 1.0's. It is built from release 1.1's sources with the patches in `lowpower/`, on the release flow with the settings of `flow/revision_lp.tcl` and the constraints of `constraints/slice_lp` (`doc/plan.rst`, section Low power 1350; `runs/lowpower.rst` for its layout runs). The release run's layout is byte-identical to layout run 3 of the working tree, and its checksums are in `lowpower/release_1_3.sha256`, which `make release-1.3-layout` checked until commit 417737f. Since the BIST fixes the sources build release 1.4's layout, and release 1.3's layout rebuilds from commit 66d3237. `doc/integration.rst`, section Release 1.3, says what changes for the chip.

| Target | Limit | Release 1.1 (release 1.2 run) | Revision (release 1.3 run) |
|---|---|---|---|
| sign-off's power on the workload (TT, 1.5 mW a memory, engines at their own run) | at most 110 mW | 176.5 mW | 98.49 mW |
| sign-off's power on the BIST run (`qlb_slice_lp_bist`, the march) | under the drop limit | - | 175.7 mW |
| power at TT, workload and BIST run, power comparison | - | 140.4 mW and 115.2 mW | 58.8 mW and 115.2 mW |
| workload power by kind at TT: memory clock, memory other, clock network, registers, logic, leakage, engines | - | 87.2, 3.3, 16.1, 1.1, 9.6, 0.1, 23.0 mW | 6.7, 3.2, 15.4, 1.1, 9.5, 0.1, 23.0 mW |
| `clk` setup slack at SS, all modes | at least 0 | +26.7 ps | +33.9 ps |
| hold slack at FF | at least 0 | +14.0 ps | +13.4 ps |
| flat timing, setup at SS and hold at FF | within 10 ps of each level | +26.0 ps / +12.4 ps | +26.0 ps / +12.0 ps (gaps 0.0 and 2.1 ps) |
| memory gates' enables at SS (`make memory-gates-lp`) | at least 0 in every mode | - | +91.3 ps func, +76.5 ps capture, +90.9 ps mbist |
| static drop, slice | 2.0% | 1.58% VDD, 1.70% VSS at 176.5 mW | 0.98% on each rail at the workload's 98.5 mW; 1.75% VDD, 1.73% VSS at the BIST run's 175.7 mW |
| SLVT share of all cells | at most 25% | 7.7% | 6.9% |
| hold buffers, slice / engine | under 7% of cell area | 3.13% / 1.42% | 3.37% / 1.42% |
| cells in all levels | about 80,000 | 86,607 after synthesis, 101,851 after layout | 86,545 after synthesis, 102,268 after layout |
| outline, pins, pin order, supply pins | release 1.1's | - | frozen check: 0 changes; supply pins identical to release 1.1's abstract, 74 shapes |
| scan chains | 24 within 2 flops | 403 to 404 flops | 403 to 404 flops, 29 lockup latches, shift simulated through every chain |
| cycle for cycle with release 1.1 | every output, every cycle | - | lock-step simulation, 12 of 12 bench runs (CI) |
| bench, coverage, mutants | 90%, 85% and 70% of mutants | 16 of 16, 99.35% / 99.66%, 28 of 30, 16 of 20 | 16 of 16 bench items, 99.35% of lines and 99.66% of branches, mutants 28 of 30 and 16 of 20 |
| hand-off package | every view | 52 files | 52 files (`make handoff-lp`, `build/handoff_lp/`) |

Open, with the reason:

- The memory figures are estimates: the memory's model is typical only and charges every clock edge whether the memory is enabled or not, so a real memory saves less than the 80.5 mW of memory clock shown here.
- DRC ran on the 124 windows of the slice's 625 that the sign-off runs drew (the same in both configurations); the other 501 windows of this layout are unchecked.
- No further cut was kept: gating the top's registers that rarely load was estimated at 7.4 mW (`runs/power_breakdown_1_1.rst`), and with 98.49 mW against the 110 mW goal it was not laid out (`doc/plan.rst`, section Low power 1350).
- No chip floorplan has yet placed the revision's abstract.

### Release 1.2: the 1.50 GHz grade as released

Release 1.2 holds two grades: the 1.35 GHz grade, release 1.1's layout unchanged, and the 1.50 GHz grade (levels `qlb_engine_1500` and `qlb_slice_1500`, interface specification revision 1.2) in the same outline and pins. Both were built and signed off from a clean checkout in the release 1.2 run (`runs/release_1_2.rst`): a clean clone of commit c93e016 and an empty build folder, `make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`, which stopped at the grade's engine sign-off on a missing dependency (fixed in commit 2b014ec, with no layout or sign-off input changed), then in the same clone at 2b014ec the grade's part of `make signoff` and `make release SIGNOFF_JOBS=12`. Its figures below come from that run: 1.35 GHz: `qlb_engine` SIGNOFF PASS (28 checks) and `qlb_slice_eco1` SIGNOFF PASS (30 checks); 1.50 GHz: `qlb_engine_1500` SIGNOFF PASS (26 checks) and `qlb_slice_1500` SIGNOFF PASS (30 checks). All four then passed the release bars (28, 31, 27 and 31 checks). Release 1.2 is tagged `v1.2` on commit 2b014ec.

The grade is release 1.1's function at 666.6 ps, cycle for cycle, with the IDCODE 32'h2001_0001. It is built from release 1.1's sources with the patches in `grade1500/` (the IDCODE, the bench's expected IDCODE, the design descriptions at 0.6666 ns, and nine RTL timing patches that add no cycle), on the release flow with the settings of `flow/grade_1500.tcl` and the constraints of `constraints/*_1500` (`doc/plan.rst`, section Grade 1500; `runs/grade1500.rst`). The clean build of the release run gave a different slice layout from the working tree's earlier build of the grade, with the same synthesis; the release run's layout is the grade's, and the cause of the difference was not traced (`runs/release_1_2.rst`, section Layout).

| Target | Limit | 1.35 GHz (release 1.2 run) | 1.50 GHz (release 1.2 run) |
|---|---|---|---|
| `clk` setup slack at SS, all modes | at least 0 | slice +26.7 ps, engine +31.8 ps | slice +18.6 ps, engine +27.0 ps |
| hold slack at FF | at least 0 | slice +14.0 ps, engine +14.6 ps | slice +14.1 ps, engine +14.7 ps |
| flat timing of both levels, setup at SS and hold at FF | within 10 ps of each level | +26.0 ps / +12.4 ps (gaps 0.0 and 1.9 ps) | +15.5 ps / +14.3 ps (gaps -0.4 and 0.0 ps) |
| static drop at the workload's power, slice / engine | 2.0% / 0.4% | 1.58% VDD, 1.70% VSS at 176.5 mW / 0.18% | 1.75% VDD, 1.70% VSS at 197.9 mW / 0.25% and 0.23% |
| SLVT share of all cells | at most 25% | 7.7% | 7.7% (engine 16.1%, top 1.3%) |
| hold buffers, slice / engine | under 7% of cell area | 3.13% / 1.42% | 2.99% / 1.56% |
| cells in all levels | about 80,000 | 86,607 after synthesis, 101,851 after layout | 86,547 after synthesis (top 48,219), 103,017 after layout (top 58,815, engine 7,367) |
| engine | 24 cycles per CID, same ports | two columns of S-boxes, 37.368 x 37.800 um | the same architecture, 37.476 x 37.800 um |
| power, workload and BIST run (TT) | under the drop check's | 140.4 mW and 115.2 mW | 157.6 mW and 127.6 mW, simulated at 0.666 ns |
| outline, pins, pin order, supply pins | release 1.1's | - | the frozen check against release 1.1's final layout: ports, pins, pin order and outline kept; supply pins identical to release 1.1's hand-off abstract, 74 shapes (`make supply-pins-1500`) |
| scan chains | 24 within 2 flops | 403 to 404 flops | 407 to 408 flops, shift simulated through every chain |
| cycle for cycle with release 1.1 | every output, every cycle | - | lock-step simulation, 12 of 12 bench runs without a mismatch (CI) |
| bench, coverage, mutants | 90% coverage, 85% and 70% of mutants | 16 of 16, 99.35% / 99.66%, 28 of 30, 16 of 20 | 16 of 16 bench items, 99.30% of lines and 99.55% of branches, mutants 29 of 30 and 16 of 20 |
| hand-off package | every view | 52 files (`make handoff-eco1`) | 52 files (`make handoff-1500`, `build/handoff_1500/`) |

Open, with the reason:

- The release 1.2 run was not one uninterrupted run: `make signoff` stopped at the grade's engine sign-off, because no target wrote the grade's engine description in a clean build. The fix (commit 2b014ec) changed no layout or sign-off input, and no layout stage ran again after it, but the grade's part and the release bars ran in the clone brought to that commit.
- The grade's slice layout from the clean build differs from the working tree's earlier build of it; each stage's stamp does not follow the flow's shared scripts under `flow/common`, which is the likely cause, and was not traced.
- The memory figures rest on the typical-only `fakeram_256x64` model, as in release 1.1.
- DRC ran on the windows that each sign-off run drew: for the release run's two slices these are listed in `runs/release_1_2.rst` (124 of 625 windows each); the release bars' draws were not placed.
- Global routing of the grade's slice ended with one gcell edge one track over its adjusted capacity, and the incremental router printed no overflow figure after its rerouting passes; detailed routing left no fault.
- The grade's surviving mutants (28, 90, 99, 102 and 103 of its draw) are release 1.1's survivors under new numbers. `make mutant-proofs-1500` runs the proofs on the grade's copy, with `m29_decision_count_1500` for the decision queue's count, since the `dec_ready` patch rewrote the lines that the release's mutant patch changes: 8 of 8 as expected, in CI in the grade's group.

### The 1.35 GHz grade, release 1.1

Release 1.1 is the ECO of change 1 on release 1.0: a HOST decision carries the reason of the failed server-ID check in backend bits 1:0, and the IDCODE's version field is 4'h1 (interface specification, revision 1.1). The frozen 1.0 RTL, flow scripts and sign-off configurations are unchanged, `make` still rebuilds the 1.0 layout with the release run's checksums, and the ECO is a scripted stage on that database with its own sign-off configuration, `signoff/qlb_slice_eco1.toml` (`runs/eco1.rst`).

The figures below come from the release 1.1 run (`runs/release_1_1.rst`): a clean clone of commit 26d1bc6 and an empty build folder, `make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`, which rebuilt both 1.0 layouts with the release run's checksums, ran the ECO, signed off the engine and the ECO's slice and ran the own checks, flow slack, flat timing and the power comparison; its last step, the hand-off package, stopped at the manifest script, which was fixed in commit b7241f5. The clone was then brought to commit 96c5f7e, which changes no layout or sign-off input, and `make handoff-eco1` and `make release` ran there. The release 1.2 run rebuilt release 1.1's layout to the same checksums and gave the same sign-off figures (`runs/release_1_2.rst`).

**Signed off:** `qlb_engine`, SIGNOFF PASS (27 checks); `qlb_slice_eco1`, the slice of release 1.1, SIGNOFF PASS (29 checks, in the modes func, shift, capture, mbist and tap at SS, TT and FF). Both passed the sign-off command's release bars too (`signoff run --release`, with nothing open): the engine with 28 checks and the ECO's slice with 31, the lock and the record check comparing with `runs/signoff.csv` among them. `signoff/pending` is empty.

**RTL freeze** of release 1.0 is declared on the RTL of commit 3291a59, unchanged since; change 1 is a patch in `eco/` that `make` applies to a copy. The outline is frozen with it: die 244.404 x 240.840 um (58,862 um2), core 240.084 x 236.520 um, held by the locked limits as a goal on `die_area_um2` at both levels (`doc/floorplan.rst`), and by the ECO's frozen check.

| Target | Limit | Measured (release 1.1 run) |
|---|---|---|
| `clk` setup slack at SS, 5% OCV, 22 ps uncertainty, all five modes | at least 0 at 740.7 ps | slice +26.7 ps (1.0: +28.1 ps), engine +31.8 ps |
| hold slack at FF (SS and TT too), 8 ps uncertainty | at least 0 | slice +14.0 ps, engine +14.6 ps |
| ECO: released cells kept | frozen ports, pins, pin order, outline, placement | kept; 17 cells added, 9 removed, 3 resized, 0 moved, 58 nets rerouted (goals 30, 9, 150) |
| ECO: worst path from `dec_ready` at SS, the stage's own timing | not worse than 1.0 | +27.4 ps before and after |
| flat timing of both levels' routed netlists and parasitics | agrees with each level within 10 ps | setup +26.0 ps at SS (gap 0.0 ps), hold +12.4 ps at FF (gap 1.9 ps) |
| BIST select registers' own paths (`make select-paths`, tap mode) | timed, not negative | 24 of 24 timed; setup +42.2 ps at SS, hold +20.1 ps at FF |
| sustained lookup interval (six engines) | at most 4.0 cycles | 3.999 cycles |
| decision latency without back-pressure | at most 32 cycles | 31 cycles |
| BIST run on all 24 memories | under 50,000 cycles | 10,534 cycles, fault named by the status |
| static IR drop, slice / engine | 2.0% / 0.4% | 1.58% VDD, 1.70% VSS at 176.5 mW, bumps as sources / 0.18% on each rail |
| SLVT share of all cells | at most 25% | 7.7% |
| hold buffers | under 7% of cell area | 3.13% slice, 1.42% engine |
| scan chains | 24, lengths within 2 flops | 24 chains of 403 to 404 flops, 30 lockup latches, shift simulated through every chain of the routed netlist with the reissued definition |
| outline | die area at most 58,863 um2 (slice), 1,413 um2 (engine) | 58,862 um2, 1,412.5 um2 |
| M7 tracks reserved | one third | 33.5% (10 bands of 128 tracks), no M7 wire of the slice in a band |
| global routing before detailed routing | no overflow | 1 gcell edge over its adjusted capacity by one track in the 1.0 layout (open, below) |
| DRC (kit deck) | no class of error beyond a stock block's | none judged; 315 of the 625 windows of the 1.0 layout checked over nine draws (open, below) |
| equivalence of the routed netlists with the RTL | equivalent | EQUIVALENT at both levels, the ECO's netlist against the patched RTL |
| bench and gate-level simulation of the ECO's netlist | passes | 16 of 16 bench items on the patched RTL, gatesim 24 of 24 on the synthesized and final netlists |
| four-state reset simulation | no control output unknown after reset | 0 unknown samples (patched RTL and the ECO's synthesized netlist) |
| coverage of RTL lines and branches | 90% | 99.35% of lines, 99.66% of branches |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 (93%), 16 of 20 (80%); engine 28 of 30 (93%), 20 of 20; each survivor has a closed proof on the patched copy (`make mutant-proofs-eco1`) |
| power, workload and BIST run (TT) | BIST within the grid's budget | 140.4 mW and 115.2 mW (ratio 0.82), under the 176.5 mW of the drop check |
| size | about 80,000 cells | 86,607 cells in all levels |

## Release 1.1

Release 1.1 is commit 96c5f7e, tagged `v1.1` in the repository where it was made (a fresh clone lists no tags, so the commit is what names it). `make handoff-eco1` writes its package from the ECO's database, with the reissued scan chain definition (also in `doc/scan/qlb_slice_1_1_chains.txt`), the TAP map with the new IDCODE and the revision 1.1 decision table. `doc/integration.rst` says what changed for the chip: the HOST backend, the IDCODE, the chain definition and two ports' timing in the Liberty views. The pins and the LEF are those of release 1.0.

Signed off: the engine and the ECO's slice in every mode and corner of the specification, under the release bars of the sign-off command, and the project's own checks on the ECO's database.

Open, with the reason:

- DRC: the deck has run on 315 of the slice's 625 windows of the 1.0 layout over nine draws, all clean, and the other 310 are unchecked. The release 1.1 run's DRC check drew its own windows and passed; which ones it drew is not recorded. Each draw takes about 45 minutes and favours some windows (`runs/slice_drc_windows.rst`).
- Global routing of the 1.0 layout ends with one gcell edge over its adjusted capacity by one track, in the array's central channel. Detailed routing left no violation (`runs/slice_congestion.rst`).
- The sign-off setup slack of the slice went from +28.1 ps to +26.7 ps on the same path, from `dec_ready` into `u_decision.count`, whose cells are all released ones. Traced since: every stage of the path is unchanged, and the port budgets' reference register (the one nearest the mean clock arrival) moved by 1.5 ps, because the two leaf buffers that took the ECO's new flops arrive about 1 ps later (`runs/eco1.rst`).
- The hold repair of the ECO padded four endpoints, which moved the setup and hold constraints of `desc_data[400]` and `desc_data[349]` in the Liberty views by up to 30 ps at SS (`doc/integration.rst`). The repair ran over the whole design because setup repair was needed, and padded endpoints that it judged narrow though they met the margin; a later ECO limits repair to the patch's endpoints (`runs/eco1.rst`). Release 1.1 is not reissued for it.
- The slice-24 mutant is caught by a check of the implementation's configuration latency, which the specification leaves free up to 32 cycles (`doc/verification.rst`).
- No chip floorplan has yet placed the abstract or routed over its M7 bands.
- `make model` runs outside CI by design; its last run passed (`doc/model.rst`). Change 1 does not touch the affinity ordering that the models check.

Estimates: the memories have only a typical-corner model (`fakeram_256x64`), so every memory path, the memories' power (which the model charges for every clock, enabled or not) and the drop computed at that power are estimates (`doc/integration.rst`, section Estimates).

## Release 1.0

Release 1.0 is commit c2d12f8 (`runs/release_1_0.rst`), tagged `v1.0` in the repository where it was made. `make signoff-1.0` and `make release-1.0` still sign it off from the frozen files, `signoff/qlb_slice.toml` among them, and `make handoff` writes its package.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, Verilator, OpenROAD and KLayout, and the four implementation tools listed with their versions and steps in `tools/README.rst`. The process kit is the installed ASAP7 platform.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: a clean build and `make ci`, which runs in groups side by side the stamp cases, the benches, coverage and mutants of the release, the patched copy, the 1.50 GHz grade and the low-power revision, the BIST status bench on both fixed slices and on the sources without each fix, their lock-step simulations and mutant proofs, synthesis and layout of every level with the checksums of releases 1.0, 1.1 and 1.4, flow slack, early sign-off, floorplan check, cells, equivalence of every layout's netlist, the own checks and their failure cases, and, at a lower priority, the sign-off prerequisites of every configuration with a short list of checks, each in a copy of the tree with an empty build folder. A clean clone of commit ef42b52 here, with an empty HOME and no other job on the machine, passed all 49 steps of `.ci/run` in 2,232 s (37 minutes). CI's run of the landing of release 1.3 (commit f1abcc5) passed in 4,676 s |
| `make synth layout` | synthesis and every layout stage of both levels of release 1.0, each rerun only when its inputs' content changes |
| `make eco1` | checks the 1.0 layout against the release run's checksums (`eco/release_1_0.sha256`), synthesizes the patched RTL, computes the patch and runs the ECO stage and its finish into `build/eco1/` |
| `make bench-eco1`, `make mutant-proofs-eco1` | the bench, coverage and mutants, and the mutant proofs, on the patched copy of the sources (`make eco1-sources` writes it from `eco/*.patch`) |
| `make signoff` | rebuilds both 1.0 levels, runs the ECO, and runs the whole sign-off of the engine and then of the ECO's slice, the own checks, flow slack, flat timing, the power comparison and the hand-off package of the ECO; `THREADS` sets the layout's threads (4 repeats the signed-off layout), `SIGNOFF_JOBS` the sign-off runs' cores, `SIGNOFF_RECORD=--record` renews the configuration's rows of `runs/signoff.csv` (with `ONLY`, those of the checks named) |
| `make release` | after `make signoff` on the same build, the sign-off command's release bars on the engine and then the ECO's slice |
| `make signoff-1.0`, `make release-1.0` | the same for release 1.0, with `signoff/qlb_slice.toml` |
| `make model` | the two Murphi models of the affinity ordering (needs Debian's `rumur`; outside CI) |
| `make pictures`, `make pictures-eco1` | layout pictures of both routed levels, with the 1.0 or the ECO's slice |
| `make power-compare-eco1` | power of the ECO's routed slice on the workload and on the BIST run, compared (`make power-compare` for 1.0) |
| `make handoff-eco1` | the hand-off package of release 1.1 (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints, timing, IR and power reports, scan chains, TAP map, manifest) in `build/handoff/`; `make handoff` writes that of 1.0, and `make handoff-cases` shows its scripts failing on bad inputs |
| `make flat-timing-eco1`, `make own-checks-eco1` | flat timing and the own checks on the ECO's database (without `-eco1`, on release 1.0) |
| `make mutant-proofs` | the proofs that the eight surviving mutants change no port where the slice uses them, each with a twin that must fail |
| `make select-paths` | times each BIST select register's own paths to its memory in the tap mode, at SS and FF |
| `make grade-sources` | writes the grade's source copy in `build/grade1500/src` from release 1.1's sources, `eco/*.patch`, `grade1500/*.patch`, the BIST fixes `bist_fixes/0*.patch` and the grade's IDCODE in `bist_fixes/grade1500/` |
| `make bench-1500`, `make lockstep-1500` | the grade's bench, coverage and mutants at 0.6666 ns, and the lock-step simulation against release 1.1 (`make lockstep-1500-case` plants a one-cycle delay that must fail) |
| `make layout-1500`, `make equivalence-1500` | synthesis and layout of both grade levels into `build/engine_1500` and `build/slice_1500`, and equivalence of their netlists with the grade's RTL |
| `make signoff-1500`, `make release-1500` | the grade's sign-off of both levels with its own checks, flat timing, power, hand-off and the supply-pin comparison, and its release bars; `make signoff` and `make release` include them |
| `make own-checks-1500`, `make flat-timing-1500`, `make power-compare-1500`, `make handoff-1500`, `make pictures-1500` | the own checks, flat timing, power comparison, hand-off package (`build/handoff_1500/`) and pictures of the grade |
| `make what-if-1500`, `make grade-constraints` | release 1.1's layout timed at the grade's period, by class, and the check that the grade's constraints differ from the release's only where the period enters |
| `make lowpower-sources`, `make bench-lp`, `make lockstep-lp` | the revision's source copy in `build/lowpower/src` (release 1.1's sources, `eco/*.patch`, `lowpower/*.patch`, the BIST fixes `bist_fixes/0*.patch` and the revision's IDCODE in `bist_fixes/lowpower/`), its bench, coverage and mutants, and the lock-step simulation against release 1.1 (`make lockstep-lp-case` plants a one-cycle delay that must fail) |
| `make layout-lp`, `make equivalence-lp`, `make mutant-proofs-lp` | synthesis and layout of the revision's slice into `build/slice_lp` on release 1.0's engine, equivalence of its netlist with the revision's RTL, and the surviving-mutant proofs on its copy |
| `make signoff-lp`, `make release-lp` | the revision's sign-off in both configurations (`qlb_slice_lp` on the workload, `qlb_slice_lp_bist` on the BIST run), with its own checks, flat timing, the memory gates' enable timing, the power comparison and breakdown before and after, the hand-off package (`build/handoff_lp/`) and the supply-pin comparison, and its release bars |
| `make release-1.4-layouts` | the layouts of release 1.4: releases 1.0 and 1.1 rebuilt against their checksums and then the revision's layout, beside the 1.50 GHz grade's layouts, with equivalence and cells of both |
| `make release-1.4-signoff` | the release 1.4 sign-off: the engine, then `make signoff-lp` and `make signoff-1500`, every whole run under the release bars (`SIGNOFF_BARS=--release`), with the own checks, flat timing, power, hand-off and supply pins of both slices |
| `make release-1.4-layout-lp`, `make release-1.4-layout-1500` | each fixed slice's layout checked against the release 1.4 build's checksums (`bist_fixes/*/release_1_4.sha256`) |
| `make bist-status-lp`, `make bist-status-1500`, `make bist-status-before` | the BIST status bench, one run for each BIST fix, on each fixed slice's sources, and on the released sources and on sources with each fix left out, where the fault's own run must fail |
| `make liberty-compare-lp` | the revision's Liberty views against release 1.1's, table by table and port by port, at SS, TT and FF (after `make handoff-lp supply-pins-lp`; `make liberty-compare-cases` shows it failing on bad views) |
| `make power-breakdown-eco1`, `make power-breakdown-lp` | power by kind and by unit on the power comparison's activity (`make power-before-lp` runs release 1.1's comparison and breakdown in a folder of its own) |
| `make stamp-cases` | the planted changes that each layout stamp must follow |
| `make signoff-CONFIGURATION [ONLY=CHECKS]`, `make prerequisites-CONFIGURATION` | one configuration's sign-off after everything it reads has been built, or its short list of checks in a copy of the tree with an empty build folder |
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
| `runs/eco1.rst` | the ECO of change 1: the patch, the ECO stage's runs and the before-and-after table |
| `runs/release_1_1.rst` | the release 1.1 run: commands, verdicts, figures and step times |
| `runs/grade1500_paths.rst` | release 1.1's layout at the grade's period, its failing endpoints by class |
| `runs/grade1500.rst` | the grade's engine and slice runs, from the first layout to the one signed off |
| `runs/release_1_2_checksums.rst` | the grade's layouts rebuilt from clean against the release 1.2 run |
| `runs/power_breakdown_1_1.rst` | where release 1.1's power goes, by kind and by unit, and the estimate of each cut |
| `runs/lowpower.rst` | the low-power revision's layouts and sign-off runs in the working tree |
| `runs/release_1_3.rst` | the release 1.3 run: commands, verdicts, figures and step times |
| `runs/release_1_4.rst` | the layouts and release bars of release 1.4's two fixed slices, with the record renewals and figures |
