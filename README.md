# chirp_acq

`chirp_acq` is the preamble acquisition engine of a LEO satellite IoT gateway. It finds chirp-spread (LoRa-type) preambles in the eight 500 kHz uplink channels: every symbol-length block of 12-bit I/Q samples is dechirped both ways, transformed by a 128- to 512-point FFT, squared and summed over 2 to 8 symbols, and the persistent down-chirp peaks are paired with the up-chirp peaks into reports of channel, timing, Doppler, score and block number. It is one flat block in IHP SG13G2 with nine SRAM macros, built for 115 MHz at the slow corner with a long-life aging derate.

<img src="doc/layout_routed.png" width="480" alt="routed layout of chirp_acq, run f6z7">

The specification is `doc/spec.rst` with `doc/interface.rst`; the integration notes are `doc/integration.rst`, the verification plan `doc/verification.rst` and the review of the plan `doc/design_review.rst`. Runs and their records are in `runs/`; the placement with the macros named and the clock wiring by layer are `doc/layout_placement.png` and `doc/layout_clock.png`.

## Status

The delivered layout is run f6z7: the flow of run f6 (commit 05cc914) and the ECO stage of this commit on its routed database, first built in a scratch clone from f6z4's placed database ("ECO trunks over displaced signal metal: runs f6z5 to f6z7" in `runs/`) and rebuilt byte for byte by `make signoff` from an empty build folder. **`signoff run signoff/chirp_acq_eco.toml --record` gives SIGNOFF PASS on f6z7** (30 checks, out folder `build/signoff/chirp_acq_eco_record`, recorded in `runs/signoff.csv`): setup, hold, slew, capacitance and fanout in both modes at the slow, typical and fast corners, DRC, LVS, antennas, IR drop, equivalence, crossings, the frozen logic, ports and pins of f6, the bench on RTL and netlists, coverage and mutants. **Every own check passes on f6z7, the clock-trunk report among them with 0 findings** on 955 trunk and 1,401 leaf nets (f6z6: 5, f6y: 0). The ECO stage reroutes only the trunks that the change alters or that break the trunk rule on the frozen layout (580 of 953), in held sessions where every other net is fixed metal and signal nets are held below Metal4, so that the trunks take straight ways and reach their pins by via stacks; the signal nets that the trunks meet and the altered nets follow in passes of their own. It feeds the macro clock pins for the plan's lead and trims the feeds against the skew on the extracted layout; two tidy passes move the leaf buffers whose registers lie across the keep-out and route the leaves left on Metal4 and Metal5 under obstructions; a mend pass repairs antennas and routes again the signal nets left shorted; a corner pass routes the signal nets too near a trunk's corner; a setup pass adds a buffer ahead of the two macro clock pins that their feeds' masters cannot slow further and sizes the cells of the last setup paths on the extracted layout; and the port trunks are routed last. Sign-off reads 2,078 nets rerouted on f6z7, against 9,262 on f6y, the layout delivered before, whose stage routed every trunk again among nets that the router could move. Release 1.0 is not declared: the stage still reroutes more than the nets that it selects (the router moves the wires of nets that keep their guides in the signal, antenna and diode passes), and mutant survivors stay listed; `signoff/pending` lists each open item with its figure and cause. The RTL and the outline (2,205.63 x 1,470.42 um) are frozen.

**`make signoff` on a fresh clone of commit eb15b8c rebuilt f6z7 from an empty build folder in one uninterrupted run of 274 minutes at eight threads and read SIGNOFF PASS** (31 checks; `lock` not applicable in that clone, which lies outside the project's workspace), every own check passing (exit 0): every database of the flow and of the ECO stage, the routed database, DEF, netlist, SDC, timing views and abstract equal f6z7's byte for byte, the parasitics and the GDS but for their dates (record "Clean rebuild of run f6z7: make signoff from an empty build folder" in `runs/`). f6z7 itself was first built in a scratch clone whose ECO stage resumed from f6z4's placed database. The commits after eb15b8c change no script of the flow or the ECO stage; their sign-off of f6z7's build (`--record`, commit 9d95fc6) read SIGNOFF PASS with `lock` passing. Earlier layouts were rebuilt in parts. f6y, the layout delivered before: its clean clone was laid at commit 9173e75; its `make final` rebuilt f6's flow byte for byte, and its `make eco` after later commits resumed the ECO stage from the pass whose script had changed: f6t's stage from an empty build folder at commit 57544f3, then f6u's, f6w's and f6y's from the tidy passes or later. An uninterrupted `make signoff` of f6s (commit 9d1d70f) on a fresh clone took 183 minutes at eight threads and rebuilt f6s's routed ECO database, netlist, DEF and abstract byte for byte; one of commit 57544f3 (f6t's stage) on another fresh clone took 205 minutes, and its sign-off read SIGNOFF PASS. `make signoff` on a fresh clone rebuilt f6y from an empty build folder in two parts: the flow and the ECO stage up to the diode pass at commit e528db4, whose scripts for those stages are those of commit 0a65fc0 (13:50 to 16:27, stopped as the tidy pass began; its diode-pass database equal to f6y's byte for byte), then resumed at commit 0a65fc0 from the tidy passes (16:29 to 18:13), at eight threads beside other runs. It rebuilt f6y's netlist, DEF, abstract, timing views and SDC byte for byte, and its parasitics and GDS but for their dates; its sign-off read SIGNOFF PASS (31 checks, the record within its tolerance, `rebuilt` equal to the committed views and report), and every own check passed (exit 0). Run f6y2, the stage of commit ef4ef56 (its tidy passes sort nets by name), resumed from f6y's diode-pass database, rebuilt f6y's DEF, netlist, SDC, abstract and views byte for byte, and its sign-off read SIGNOFF PASS (31 checks; record "ECO stage that keeps the frozen trunks: trials f6z1 and f6z2"). Run f6y3 repeated it in a later session at commit 85e38ea, and every database that it wrote from the tidy pass on equals f6y2's byte for byte.

| area | state |
|---|---|
| RTL | frozen at `CANDIDATES` = 4; the bench also runs at K = 8 for the report latency |
| testbench | 12 runs on RTL and netlists, all pass; lines 99.8%, branches 98.2%; mutants 90% and 85% caught; survivors 7, 8, 28, 98, 102 and 109 listed with reasons; the snapshot proof (`make snapshot-proof`, a few seconds) shows that every statistics snapshot was loaded after its own request and fails on survivor 28 (`make snapshot-proof-bad`); the term of survivor 102 is shown never to act by `make pairing-proof` (SymbiYosys, about 5 to 9 minutes), which fails on a broken copy (`make pairing-proof-bad`, 50 minutes); own proofs for survivors 7, 8 and 98 (`make survivor-proofs`) are decided in two runs each, 7 in 2 to 4 minutes per task, 8 in 6 to 10 minutes and 98 in three chained tasks of 3 to 10 minutes each; each fails on a planted change (`make survivor-proofs-bad`, about 3 to 5 minutes each) |
| flow | synthesis to GDS, about 1 h 15 min at 8 threads, then the ECO stage on the routed database: placement of the change (about 30 min on f6y), the trunk step in held sessions (12 min on f6z5) and eleven routing passes (about 2 h on f6z5 and f6z7), and the hand-off views of its result |
| own checks | floorplan (28 items), four-state reset, scan shift, clock skew, clock slew, port registers, macro clock lead, clock-trunk report, abstract, timing views, run-time kit and keep-out power, each seen failing on a planted fault or on the layout |

## Targets and results

Every figure below is from run f6z7 unless named otherwise: f6's flow and this commit's ECO stage, judged by `signoff run signoff/chirp_acq_eco.toml --record` (out folder `build/signoff/chirp_acq_eco_record`) and by the project's checks on `build/flow/eco/results`. `function` is `make function` on the frozen RTL.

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
| ECO size | at most 20 cells added, none removed, 2,200 nets rerouted (own goals; 10,500 before this commit) | 6 cells added (f6u's one, the 3 leaf-buffer copies and the 2 lead buffers of the setup pass; sign-off does not count the antenna diodes), 16 resized, 6 moved, none removed, 2,078 nets rerouted (f6y: 9,262); logic, ports and pins of f6 kept | sign-off `frozen` and `goals` |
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
| SymbiYosys (SBY 0.68) with Yosys, ABC, Z3 and Yices | the snapshot proof (`make snapshot-proof` and `make snapshot-proof-bad`, part of `make ci`), and the pairing proof and the survivor proofs (`make pairing-proof`, `make survivor-proofs` and their `-bad` targets), not part of `make ci` |
| KLayout | GDS and the layout picture |
| Python 3 with NumPy | the reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |

`.ci/run` installs the Debian packages that the checks use and checks that the tools above are present.

## Build

`build/` is the only output folder. Every result is rebuilt from committed files.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants through `signoff`, the bench at K = 8, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation, the scan shift simulation, the run-time kit check and the snapshot proof, each with its failing input |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, chain stitching, detailed placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make handoff` | the flow to GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/flow/results` |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views of its result, `signoff run signoff/chirp_acq_eco.toml` and every own check; fails if any one failed (on f6z7 its steps were run one by one in the run's clone, as in "ECO trunks over displaced signal metal: runs f6z5 to f6z7") |
| `make signed-picture`, `make signed-views` | the three layout pictures in `doc/`, the committed views in `signoff/views` and the committed clock-trunk report `doc/clock_trunk.rpt`, from the ECO build |
| `make eco` | the ECO stage on the routed database: the change, the trunk step and eleven routing passes, each saving its database so that make resumes at the pass whose script changed, and the hand-off views of its result, in `build/flow/eco` ("ECO stage on run f6 in five passes: run f6s" and "ECO trunks over displaced signal metal: runs f6z5 to f6z7" in `runs/`) |

The delivered results of run f6z7 lie in `build/flow/eco/results` after `make signoff` or `make eco`: the routed GDS `6_final.gds` (66,841,852 bytes), the netlist `6_final.v` without filler cells (6,869,200 bytes), the parasitics `6_final_slow.spef`, `6_final_typ.spef` and `6_final_fast.spef` (58,713,170, 58,723,995 and 58,750,141 bytes), the abstract `chirp_acq.lef` and the timing views `chirp_acq_slow.lib`, `chirp_acq_typ.lib` and `chirp_acq_fast.lib`, which are also committed in `signoff/views`. The release notes list every deliverable and where it lies.
