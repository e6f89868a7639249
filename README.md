# chirp_acq

`chirp_acq` is the preamble acquisition engine of a LEO satellite IoT gateway. It finds chirp-spread (LoRa-type) preambles in the eight 500 kHz uplink channels: every symbol-length block of 12-bit I/Q samples is dechirped both ways, transformed by a 128- to 512-point FFT, squared and summed over 2 to 8 symbols, and the persistent down-chirp peaks are paired with the up-chirp peaks into reports of channel, timing, Doppler, score and block number. It is one flat block in IHP SG13G2 with nine SRAM macros, built for 115 MHz at the slow corner with a long-life aging derate.

<img src="doc/layout_routed.png" width="480" alt="routed layout of chirp_acq, run f6z7h">

The specification is `doc/spec.rst` with `doc/interface.rst`; the integration notes are `doc/integration.rst`, the verification plan `doc/verification.rst` and the review of the plan `doc/design_review.rst`. Runs and their records are in `runs/`; the placement with the macros named and the clock wiring by layer are `doc/layout_placement.png` and `doc/layout_clock.png`.

## Status

The delivered layout is run f6z7h: run f6z7 with the functional ECO of this commit on its final database. Run f6z7 is the flow of run f6 (commit 05cc914) with the ECO stage on its routed database ("ECO trunks over displaced signal metal: runs f6z5 to f6z7" in `runs/`). The functional ECO keeps the settings holding register's clock gate closed while `presetn` is asserted (`eco/hold_gate_reset.patch`), so that a reset never changes a set that the clk domain may still be capturing. `make` applies the patch to a copy of the frozen RTL and constraints in `build/feco_src`, which the testbench, the proofs and sign-off read, and `flow/feco.tcl` writes the change into f6z7's final database by hand: one AND gate beside the gate cell and its three nets, and the two clock port trunks routed again alone, with every other cell and wire kept ("Settings hold gate closed during presetn: functional ECO run f6z7h" in `runs/`). The frozen RTL and the scripts of the flow and the ECO stage are unchanged, so `make` builds f6z7 first. **`signoff run signoff/chirp_acq_feco.toml --record` gives SIGNOFF PASS on f6z7h** (31 checks, out folder `build/signoff/chirp_acq_feco_record`, recorded in `runs/signoff.csv`). It judges setup, hold, slew, capacitance and fanout in both modes at the slow, typical and fast corners, DRC, LVS, antennas, IR drop, equivalence with the synthesis of the patched copy and with its RTL, crossings, the frozen ports, pins, placement and clock tree of f6z7 (1 cell added, 3 nets rerouted), the bench on RTL and netlists, coverage and mutants. **Every own check passes on f6z7h, the clock-trunk report among them with 0 findings** on 955 trunk and 1,401 leaf nets. Release 1.0 is not declared while `signoff/pending` holds rows: the ECO stage still reroutes more nets than it selects, mutant survivors stay listed, and the crossing proof's ratio task with `rst_n` free fails for the statistics crossing; each row has its figure and cause. The RTL and the outline (2,205.63 x 1,470.42 um) are frozen.

For run f6z7h, f6z7 was rebuilt with `make eco` on a fresh clone of commit 6a0a43c from an empty build folder (about 5 hours at eight threads beside other runs): its final GDS, netlist and parasitics have f6z7's sizes to the byte, and its abstract and three timing views equal the committed views of f6z7 byte for byte. Earlier rebuilds of f6z7 and of the layouts before it are in their run records, the last one "Clean rebuild of run f6z7: make signoff from an empty build folder" (274 minutes at eight threads, SIGNOFF PASS, every database equal byte for byte).

| area | state |
|---|---|
| RTL | frozen at `CANDIDATES` = 4; the bench also runs at K = 8 for the report latency |
| testbench | 12 runs on RTL and netlists, all pass; lines 99.8%, branches 98.2%; mutants 90% and 85% caught; survivors 7, 8, 28, 98, 102 and 109 listed with reasons; the snapshot proof (`make snapshot-proof`, a few seconds) shows that every statistics snapshot was loaded after its own request and fails on survivor 28 (`make snapshot-proof-bad`); the crossing proof (`make crossing-proof`, about 3 minutes) shows that neither holding register changes while the other domain can still take it, with both resets free, at the clocks' periods, and fails on the frozen register file (`make crossing-proof-bad`); the term of survivor 102 is shown never to act by `make pairing-proof` (SymbiYosys, about 5 to 9 minutes), which fails on a broken copy (`make pairing-proof-bad`, 50 minutes); own proofs for survivors 7, 8 and 98 (`make survivor-proofs`) are decided in two runs each, 7 in 2 to 4 minutes per task, 8 in 6 to 10 minutes and 98 in three chained tasks of 3 to 10 minutes each; each fails on a planted change (`make survivor-proofs-bad`, about 3 to 5 minutes each) |
| flow | synthesis to GDS, about 1 h 15 min at 8 threads, then the ECO stage on the routed database: placement of the change (about 30 min on f6y), the trunk step in held sessions (12 min on f6z5) and eleven routing passes (about 2 h on f6z5 and f6z7), then the functional ECO on its final database (20 minutes for its placement and routing on f6z7h, 4 for the hand-off), and the hand-off views of its result |
| own checks | floorplan (28 items), four-state reset, scan shift, clock skew, clock slew, port registers, macro clock lead, clock-trunk report, abstract, timing views, run-time kit and keep-out power, each seen failing on a planted fault or on the layout |

## Targets and results

Every figure below is from run f6z7h unless named otherwise: f6's flow, the ECO stage and this commit's functional ECO, judged by `signoff run signoff/chirp_acq_feco.toml --record` (out folder `build/signoff/chirp_acq_feco_record`) and by the project's checks on `build/flow/feco/results`. Every figure that f6z7h shares with f6z7 (timing, clocks, IR drop, power, keep-out) came out equal on both. `function` is `make function` on the patched copy of the RTL.

| target | limit | measured | source |
|---|---|---|---|
| clk period, slow corner with aging derate | 8.6956 ns | setup WNS +0.057 ns (func), +1.302 ns (shift) (f6y: +0.030) | sign-off |
| hold, every corner | >= 0 | +0.050 ns fast, +0.136 ns typical, +0.159 ns slow (f6y: +0.047 fast) | sign-off |
| max transition, data | 0.8 ns | met at every corner | sign-off |
| fanout | 8 | met | sign-off |
| clock-pin slew at typical | 150 ps | 79 ps (f6y: 76) | sign-off `clocks` |
| port registers against the mean arrival | 0.5 ns (sign-off) | 0.172 ns (f6y: 0.167) | sign-off `clocks` |
| port registers against the mean arrival | 0.17 ns (plan) | 0.154 ns slow, 0.093 typical, 0.075 fast (f6y: 0.148 slow; f6: 0.266 slow) | `make port-registers` |
| clock tree slew, every pin | 0.4 ns | 0.263 ns slow, 0.221 typical, 0.192 fast (f6y: 0.254 slow) | `make clock-slew` |
| clk skew | 0.6 ns | 0.587 ns slow, 0.347 typical, 0.242 fast (f6y: 0.571 slow; f6z5: 0.598; f6z4: 0.619) | `make clock-skew` |
| macro clock lead over its flops | 0.1 to 0.3 ns (plan) | all 9 within, 0.117 to 0.205 ns (f6z5: u_acc2 at 0.308; f6e: 7 outside) | `make macro-lead` |
| clock-trunk report | empty | 0 findings on 955 trunk and 1,401 leaf nets (f6z6: 5; f6y: 0; f6e: 1,545) | `make clock-trunk` |
| static IR drop | 2% per rail | 0.130% (1.56 mV) | sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | sign-off |
| power, workload | none set | 32.0 mW (clock 15.0 mW, macros 5.9 mW) | sign-off |
| keep-out among the hottest logic | ring at least as dense as the rest | 1.793 times denser (77th percentile of same-size tiles) | `make keepout-power` on the sign-off power table |
| longest spectrum | 3,600 cycles | 3,421 | function, `bench_spectrum_cycles` |
| engine load, 8 channels at SF9 | < 50% | 45.58% | function, `bench_load_pct` |
| report latency | 19 cycles | 18 at K = 8 (cases collide, crowd and paused), 14 at K = 4 (cases collide, crowd, detect_sf9, paused and wrap; the workload's figure `bench_report_latency_cycles` is 12) | `STAT_SPECTRUM[23:16]` in the bench's runs at K = 4 (function) and at K = 8 (`make bench-k8`) |
| line and branch coverage | 90% | 99.8%, 98.2% | sign-off |
| mutants caught | 85% and 70% | 90%, 85% | sign-off |
| outline | 1.5 : 1 | 2,205.63 x 1,470.42 um, frozen | sign-off `goals` |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 63.7% routed | floorplan check, sign-off |
| ECO stage size | at most 20 cells added, none removed, 2,200 nets rerouted (own goals of the ECO stage) | 6 cells added (f6u's one, the 3 leaf-buffer copies and the 2 lead buffers of the setup pass; sign-off does not count the antenna diodes), 16 resized, 6 moved, none removed, 2,078 nets rerouted (f6y: 9,262); logic, ports and pins of f6 kept | sign-off `frozen` and `goals` on f6z7 |
| functional ECO size | at most 1 cell added, none removed or resized, 5 nets rerouted (own goals of the functional ECO) | 1 cell added (`u_regs.hold_load_cell`), none removed, resized or moved, 3 nets rerouted (the gate's three; the two clock port trunks routed again to their former shapes); ports, pins, placement and clock tree of f6z7 kept | sign-off `frozen` and `goals` on f6z7h |
| keep-out | about 6%, at W/3 and H/2 | 6.02%, centre within 0.09 um; monitor access window 60 x 20 um | floorplan check |
| standard cells | about 31,000 | 39,860 logic cells at K = 4 (49,536 with synthesis buffers) in the synthesis of the patched copy, which sign-off compares with; the layout keeps f6z7's cells and adds one (f6z7's synthesis: 39,977 and 49,748); the planned size is restated in the specification | sign-off |
| global route overflow | 0 | 0 | stage 5_1 |

## Tools

The project needs the installed tools of the machine, which no package registry serves:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/chirp_acq_feco.toml` on the functional ECO's build, `signoff/chirp_acq_eco.toml` on the ECO stage's, `signoff/chirp_acq.toml` on the flow's); only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock tree, routing, ECO |
| Verilator | the testbench |
| Icarus Verilog 13 | the four-state reset simulation and the scan shift simulation |
| SymbiYosys (SBY 0.68) with Yosys, ABC, Z3 and Yices | the snapshot and crossing proofs (`make snapshot-proof`, `make crossing-proof` and their `-bad` targets, part of `make ci`), and the pairing proof and the survivor proofs (`make pairing-proof`, `make survivor-proofs` and their `-bad` targets), not part of `make ci` |
| KLayout | GDS and the layout picture |
| Python 3 with NumPy | the reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |

`.ci/run` installs the Debian packages that the checks use and checks that the tools above are present.

## Build

`build/` is the only output folder. Every result is rebuilt from committed files.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants through `signoff` on the patched sources, the bench at K = 8, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation, the scan shift simulation, the run-time kit check and the snapshot and crossing proofs, each with its failing input |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, chain stitching, detailed placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make handoff` | the flow to GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/flow/results` |
| `make signoff` | the whole flow to GDS, the ECO stage, the functional ECO, the hand-off views of its result, `signoff run signoff/chirp_acq_feco.toml` and every own check; fails if any one failed (on f6z7h its steps were run one by one: `make eco`, then the stage's script, `make feco`, `make signed-views`, the sign-off with `--record` and the own checks) |
| `make signed-picture`, `make signed-views` | the three layout pictures in `doc/`, the committed views in `signoff/views` and the committed clock-trunk report `doc/clock_trunk.rpt`, from the functional ECO's build |
| `make eco` | the ECO stage on the routed database: the change, the trunk step and eleven routing passes, each saving its database so that make resumes at the pass whose script changed, and the hand-off views of its result, in `build/flow/eco` ("ECO stage on run f6 in five passes: run f6s" and "ECO trunks over displaced signal metal: runs f6z5 to f6z7" in `runs/`) |
| `make feco-sources`, `make feco` | the patched copy of the RTL and constraints in `build/feco_src`; the functional ECO on the ECO stage's final database, the synthesis of the patched copy that sign-off compares with, and the hand-off views of its result, in `build/flow/feco` |

The delivered results of run f6z7h lie in `build/flow/feco/results` after `make signoff` or `make feco`: the routed GDS `6_final.gds` (66,845,524 bytes), the netlist `6_final.v` without filler cells (6,869,337 bytes), the parasitics `6_final_slow.spef`, `6_final_typ.spef` and `6_final_fast.spef` (58,716,044, 58,726,857 and 58,753,035 bytes), the abstract `chirp_acq.lef` and the timing views `chirp_acq_slow.lib`, `chirp_acq_typ.lib` and `chirp_acq_fast.lib`, which are also committed in `signoff/views`. The constraints are `constraints/chirp_acq.sdc` with the ECO's patch, in `build/feco_src/constraints`. The release notes list every deliverable and where it lies.
