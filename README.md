# chirp_acq

`chirp_acq` is the preamble acquisition engine of a LEO satellite IoT gateway. It finds chirp-spread (LoRa-type) preambles in the eight 500 kHz uplink channels: every symbol-length block of 12-bit I/Q samples is dechirped both ways, transformed by a 128- to 512-point FFT, squared and summed over 2 to 8 symbols, and the persistent down-chirp peaks are paired with the up-chirp peaks into reports of channel, timing, Doppler, score and block number. It is one flat block in IHP SG13G2 with nine SRAM macros, built for 115 MHz at the slow corner with a long-life aging derate.

<img src="doc/layout_routed.png" width="480" alt="routed layout of chirp_acq, run f6y">

The specification is `doc/spec.rst` with `doc/interface.rst`; the integration notes are `doc/integration.rst`, the verification plan `doc/verification.rst` and the review of the plan `doc/design_review.rst`. Runs and their records are in `runs/`; the placement with the macros named and the clock wiring by layer are `doc/layout_placement.png` and `doc/layout_clock.png`.

## Status

The delivered layout is run f6y: the flow of run f6 (commit 05cc914) and the ECO stage of this commit on its routed database, built on a clean clone ("Mend and corner passes after the leaf pass: runs f6x and f6y" in `runs/`). **`signoff run signoff/chirp_acq_eco.toml --record` gives SIGNOFF PASS on f6y** (30 checks, out folder `build/signoff/chirp_acq_eco_record`, recorded in `runs/signoff.csv`): setup, hold, slew, capacitance and fanout in both modes at the slow, typical and fast corners, DRC, LVS, antennas, IR drop, equivalence, crossings, the frozen logic, ports and pins of f6, the bench on RTL and netlists, coverage and mutants. **Every own check passes on f6y, the clock-trunk report among them with 0 findings** (f6u: 7, f6t: 21, f6s: 70, f6e: 1,545). The ECO stage routes the clock trunks first and alone, so that they reach their pins by via stacks, then the other nets in passes of their own; it feeds the macro clock pins for the plan's lead and trims the feeds against the skew on the extracted layout; two tidy passes then move the leaf buffers whose registers lie across the keep-out to their registers' side, route again the trunks left on Metal2 and Metal3 and those that feed the moved buffers, and route the leaves left on Metal4 and Metal5 and those of the moved buffers under obstructions over their guides; a mend pass routes again the signal nets that the leaf pass left shorted, with their neighbours, and a corner pass the signal nets too near a trunk's corner. All nine macros lie within the lead of 0.1 to 0.3 ns, and clk skew, port registers and clock slew pass. `make signoff` on the same build read SIGNOFF FAIL only on `rebuilt`, since the committed views, report and pictures were still f6u's; with f6y's committed, the recorded run passes `rebuilt`. Release 1.0 is not declared: the ECO stage is not incremental (9,262 nets rerouted, within the stage's own goal of 10,500; trials f6z1 and f6z2, which kept the frozen trunks that meet the rule, were stopped with shorts, record "ECO stage that keeps the frozen trunks: trials f6z1 and f6z2"; trial f6z4 routed the trunks in held sessions, where every other net keeps its wires as fixed metal, and its sign-off read 1,305 nets rerouted with setup and hold met and DRC and LVS clean, but it failed the antenna rule on one net and its clk skew read 0.619 ns at slow, record "ECO routing in held sessions: trials f6z3 and f6z4"), and mutant survivors stay listed; `signoff/pending` lists each open item with its figure and cause. The RTL and the outline (2,205.63 x 1,470.42 um) are frozen.

The clean clone was laid at commit 9173e75; its `make final` rebuilt f6's flow byte for byte, and its `make eco` after later commits resumed the ECO stage from the pass whose script had changed: f6t's stage from an empty build folder at commit 57544f3, then f6u's, f6w's and this commit's from the tidy passes or later. An uninterrupted `make signoff` of f6s (commit 9d1d70f) on a fresh clone took 183 minutes at eight threads and rebuilt f6s's routed ECO database, netlist, DEF and abstract byte for byte; one of commit 57544f3 (f6t's stage) on another fresh clone took 205 minutes, and its sign-off read SIGNOFF PASS. `make signoff` on a fresh clone rebuilt f6y from an empty build folder in two parts: the flow and the ECO stage up to the diode pass at commit e528db4, whose scripts for those stages are this commit's (13:50 to 16:27, stopped as the tidy pass began; its diode-pass database equal to f6y's byte for byte), then resumed at commit 0a65fc0 from the tidy passes (16:29 to 18:13), at eight threads beside other runs. It rebuilt f6y's netlist, DEF, abstract, timing views and SDC byte for byte, and its parasitics and GDS but for their dates; its sign-off read SIGNOFF PASS (31 checks, the record within its tolerance, `rebuilt` equal to the committed views and report), and every own check passed (exit 0). Run f6y2, this commit's stage (its tidy passes now sort nets by name) resumed from f6y's diode-pass database, rebuilt f6y's DEF, netlist, SDC, abstract and views byte for byte, and its sign-off read SIGNOFF PASS (31 checks; record "ECO stage that keeps the frozen trunks: trials f6z1 and f6z2"). Run f6y3 repeated it in a later session at commit 85e38ea, and every database that it wrote from the tidy pass on equals f6y2's byte for byte.

| area | state |
|---|---|
| RTL | frozen at `CANDIDATES` = 4; the bench also runs at K = 8 for the report latency |
| testbench | 12 runs on RTL and netlists, all pass; lines 99.8%, branches 98.2%; mutants 90% and 85% caught; survivors 7, 8, 28, 98, 102 and 109 listed with reasons; the term of survivor 102 is shown never to act by `make pairing-proof` (SymbiYosys, about 5 to 9 minutes), which fails on a broken copy (`make pairing-proof-bad`, 50 minutes); own proofs for survivors 7, 8 and 98 (`make survivor-proofs`) are decided in two runs each, 7 in 2 to 4 minutes per task, 8 in 6 to 10 minutes and 98 in three chained tasks of 3 to 10 minutes each; each fails on a planted change (`make survivor-proofs-bad`, about 3 to 5 minutes each) |
| flow | synthesis to GDS, about 1 h 15 min at 8 threads, then the ECO stage on the routed database in nine passes (about 2 h: 1 h 35 min for the seven passes of f6u's stage, and 14 and 12 min for f6y's mend and corner passes) and the hand-off views of its result |
| own checks | floorplan (28 items), four-state reset, scan shift, clock skew, clock slew, port registers, macro clock lead, clock-trunk report, abstract, timing views, run-time kit and keep-out power, each seen failing on a planted fault or on the layout |

## Targets and results

Every figure below is from run f6y unless named otherwise: f6's flow and this commit's ECO stage, built on a clean clone, judged by `signoff run signoff/chirp_acq_eco.toml --record` (out folder `build/signoff/chirp_acq_eco_record`) and by the project's checks on `build/flow/eco/results`. `function` is `make function` on the frozen RTL.

| target | limit | measured | source |
|---|---|---|---|
| clk period, slow corner with aging derate | 8.6956 ns | setup WNS +0.030 ns (func), +1.312 ns (shift) (f6u: +0.031) | sign-off |
| hold, every corner | >= 0 | +0.047 ns fast, +0.138 ns typical, +0.137 ns slow (f6u the same) | sign-off |
| max transition, data | 0.8 ns | met at every corner | sign-off |
| fanout | 8 | met | sign-off |
| clock-pin slew at typical | 150 ps | 76 ps | sign-off `clocks` |
| port registers against the mean arrival | 0.5 ns (sign-off) | 0.167 ns | sign-off `clocks` |
| port registers against the mean arrival | 0.17 ns (plan) | 0.148 ns slow, 0.074 typical, 0.055 fast (f6u the same; f6t: 0.151 slow; f6: 0.266 slow) | `make port-registers` |
| clock tree slew, every pin | 0.4 ns | 0.254 ns slow, 0.181 typical, 0.155 fast | `make clock-slew` |
| clk skew | 0.6 ns | 0.571 ns slow, 0.358 typical, 0.251 fast (f6u and f6t: 0.571 slow) | `make clock-skew` |
| macro clock lead over its flops | 0.1 to 0.3 ns (plan) | all 9 within, 0.113 to 0.270 ns (f6e: 7 outside) | `make macro-lead` |
| clock-trunk report | empty | 0 findings (f6u: 7; f6t: 21; f6s: 70; f6e: 1,545) | `make clock-trunk` |
| static IR drop | 2% per rail | 0.131% (1.57 mV) | sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | sign-off |
| power, workload | none set | 32.0 mW (clock 15.0 mW, macros 5.9 mW) | sign-off |
| keep-out among the hottest logic | ring at least as dense as the rest | 1.791 times denser (77th percentile of same-size tiles) | `make keepout-power` on the sign-off power table |
| longest spectrum | 3,600 cycles | 3,421 | function, `bench_spectrum_cycles` |
| engine load, 8 channels at SF9 | < 50% | 45.58% | function, `bench_load_pct` |
| report latency | 19 cycles | 18 at K = 8 (case crowd), 12 at K = 4 | function, `make bench-k8` and `bench_report_latency_cycles` |
| line and branch coverage | 90% | 99.8%, 98.2% | sign-off |
| mutants caught | 85% and 70% | 90%, 85% | sign-off |
| outline | 1.5 : 1 | 2,205.63 x 1,470.42 um, frozen | sign-off `goals` |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 63.7% routed | floorplan check, sign-off |
| ECO size | at most 20 cells added, none removed, 10,500 nets rerouted (own goals) | 4 cells added (f6u's one and the 3 leaf-buffer copies; sign-off does not count the 28 antenna diodes), 13 resized, 6 moved, none removed, 9,262 nets rerouted; logic, ports and pins of f6 kept | sign-off `frozen` and `goals` |
| keep-out | about 6%, at W/3 and H/2 | 6.02%, centre within 0.09 um; monitor access window 60 x 20 um | floorplan check |
| standard cells | about 31,000 | 39,977 logic cells at K = 4 (49,748 with synthesis buffers); the planned size is restated in the specification | sign-off |
| global route overflow | 0 | 0 | stage 5_1 |

## Tools

The project needs the installed tools of the machine, which no package registry serves:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/chirp_acq_eco.toml` on the ECO build, `signoff/chirp_acq.toml` on the flow's); only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock tree, routing, ECO |
| Verilator | the testbench |
| Icarus Verilog 13 | the four-state reset simulation and the scan shift simulation |
| SymbiYosys (SBY 0.68) with Yosys and ABC | the pairing proof and the survivor proofs (`make pairing-proof`, `make survivor-proofs` and their `-bad` targets), not part of `make ci` |
| KLayout | GDS and the layout picture |
| Python 3 with NumPy | the reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |

`.ci/run` installs the Debian packages that the checks use and checks that the tools above are present.

## Build

`build/` is the only output folder. Every result is rebuilt from committed files.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants through `signoff`, the bench at K = 8, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation, the scan shift simulation and the run-time kit check, each with its failing input |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, chain stitching, detailed placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make handoff` | the flow to GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/flow/results` |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views of its result, `signoff run signoff/chirp_acq_eco.toml` and every own check; fails if any one failed (f6y: every own check passes; sign-off failed only `rebuilt` before f6y's views were committed) |
| `make signed-picture`, `make signed-views` | the three layout pictures in `doc/`, the committed views in `signoff/views` and the committed clock-trunk report `doc/clock_trunk.rpt`, from the ECO build |
| `make eco` | the ECO stage on the routed database in nine passes, each saving its database so that make resumes at the pass whose script changed, and the hand-off views of its result, in `build/flow/eco` ("ECO stage on run f6 in five passes: run f6s" in `runs/`) |

The delivered results of run f6y lie in `build/flow/eco/results` after `make signoff` or `make eco`: the routed GDS `6_final.gds` (66,736,178 bytes), the netlist `6_final.v` without filler cells (6,869,266 bytes), the parasitics `6_final_slow.spef`, `6_final_typ.spef` and `6_final_fast.spef` (58,654,821, 58,665,588 and 58,690,855 bytes), the abstract `chirp_acq.lef` and the timing views `chirp_acq_slow.lib` and `chirp_acq_fast.lib`, which are also committed in `signoff/views`. The release notes list every deliverable and where it lies.
