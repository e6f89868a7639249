# chirp_acq

`chirp_acq` is the preamble acquisition engine of a LEO satellite IoT gateway. It finds chirp-spread (LoRa-type) preambles in the eight 500 kHz uplink channels: every symbol-length block of 12-bit I/Q samples is dechirped both ways, transformed by a 128- to 512-point FFT, squared and summed over 2 to 8 symbols, and the persistent down-chirp peaks are paired with the up-chirp peaks into reports of channel, timing, Doppler, score and block number. It is one flat block in IHP SG13G2 with nine SRAM macros, built for 115 MHz at the slow corner with a long-life aging derate.

<img src="doc/layout.png" width="480" alt="routed layout of chirp_acq, run f3c">

The specification is `doc/spec.rst` with `doc/interface.rst`; the verification plan is `doc/verification.rst` and the review of the plan `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

**The design is not signed off.** The RTL is frozen, and so is the outline (2,205.63 x 1,470.42 um). The flow runs from synthesis to GDS, and whole `signoff run`s in both modes at all three corners judged runs f2 and f3c (`runs/r10_routed_pass.rst`). The best routed database is f3c's: setup and hold are met everywhere, and 26 checks pass, DRC, LVS, antennas, IR drop, crossings, equivalence, the RTL comparison and the bench on the netlist among them. SIGNOFF FAIL comes from 5 data slew misses, 10 clock fanout misses and 16 port registers too early, and the run record is still open. The project's own clock skew, clock slew and clock-trunk checks fail. `signoff/pending` lists every miss with its figure and cause.

| area | state |
|---|---|
| RTL | frozen at `CANDIDATES` = 4 (the count nearest the planned 31,000 cells) |
| testbench | 12 runs, all pass; lines 99.8%, branches 98.2%; mutants 90% and 85% caught, survivors answered in `doc/verification.rst` except one |
| flow | synthesis to GDS and hand-off views; detailed routing in about 50 minutes at 8 threads; an ECO stage exists but breaks clock nets and is left out of the result |
| own checks | floorplan (27 items), four-state reset simulation, scan shift through all 8 chains, clock skew, clock slew, clock-trunk report and keep-out power density, each seen failing on a planted fault |

## Targets and results

Figures name their source: `f3c` is the flow run of commit 3aedb35's flow (`build/f3c`), judged by `signoff run` (out folder `build/signoff/f3c`) and by the project's checks; `f2` is the run of commit 59adbb6, given where it differs. `function` is `make function` on the frozen RTL.

| target | limit | measured | source |
|---|---|---|---|
| clk period, slow corner with aging derate | 8.6956 ns | setup WNS +0.018 ns (func), +1.327 ns (shift); f2 -0.205 ns | f3c, sign-off |
| hold, every corner | >= 0 | +0.032 ns fast, +0.128 ns typical, +0.156 ns slow; f2 -0.031 ns | f3c, sign-off |
| max transition, data | 0.8 ns | 5 pins over at slow (worst 1.025 ns), none at typical and fast; f2 54 | f3c, sign-off |
| fanout | 8 | 10 clock driver pins over (worst 18); f2 none | f3c, sign-off |
| clock-pin slew at typical | 150 ps | met | f3c, sign-off `clocks` |
| clock tree slew, every pin | 0.4 ns | 0.465 ns at slow on 5 pins; 0.394 typical, 0.349 fast; f2 0.431 at slow | f3c, `make clock-slew` |
| clk skew | 0.6 ns | 1.347 ns slow, 0.858 typical, 0.635 fast; f2 0.683, 0.468, 0.378 | f3c, `make clock-skew` |
| port registers against the mean arrival | 0.5 ns (sign-off) | 0.645 ns, 16 of 136; f2 met | f3c, sign-off `clocks` |
| clock-trunk report | empty | 813 findings: 769 trunk segments on Metal2 or Metal3 (659 under 5 um at buffer inputs), 44 leaf segments on Metal4 or Metal5 | f3c, `make clock-trunk` |
| static IR drop | 2% per rail | 0.126% (1.5 mV) | f3c, sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | f3c, sign-off |
| power, workload | none set | 32.2 mW (clock 15.2 mW, macros 5.9 mW) | f3c, sign-off |
| keep-out among the hottest logic | ring at least as dense as the rest | 1.691 times denser (77th percentile of same-size tiles) | f3c, `make keepout-power` on the sign-off power table |
| longest spectrum | 3,600 cycles | 3,421 | function, `bench_spectrum_cycles` |
| engine load, 8 channels at SF9 | < 50% | 45.58% | function, `bench_load_pct` |
| report latency | 19 cycles | 12 (at K = 4) | function, `bench_report_latency_cycles` |
| line and branch coverage | 90% | 99.8%, 98.2% | f3c, sign-off |
| mutants caught | 85% and 70% | 90%, 85% | f3c, sign-off |
| outline | 1.5 : 1 | 2,205.63 x 1,470.42 um, frozen | f3c, sign-off |
| utilization at the floorplan | 52% | 52.0% | floorplan of f2 and f3c |
| keep-out | about 6%, at W/3 and H/2 | 6.02%, centre within 0.09 um | floorplan check |
| standard cells | about 31,000 | 39,977 logic cells (49,748 with synthesis buffers) | f3c, sign-off |
| global route overflow | 0 | 0 | f3c, stage 5_1 |

## Tools

The project needs the installed tools of the machine, which no package registry serves:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/chirp_acq.toml`); only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock tree, routing, ECO |
| Verilator | the testbench |
| Icarus Verilog 13 | the four-state reset simulation and the scan shift simulation |
| KLayout | GDS and the layout picture |
| Python 3 with NumPy | the reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells and SRAM macros |

`.ci/run` installs the Debian packages that the checks use and checks that the tools above are present.

## Build

`build/` is the only output folder. Every result is rebuilt from committed files.

| command | result |
|---|---|
| `make ci` | the test command (about 13 minutes in a clean clone at commit 7d87d3a): lock, design, testbench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check, the four-state reset simulation and the scan shift simulation, each with its failing input |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, chain stitching, detailed placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make handoff` | the flow to GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/flow/results` |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` and every own check; fails if any one failed |
| `make eco` | the ECO stage on the routed database, into `build/flow/eco` (breaks clock nets, see `runs/r10_routed_pass.rst`) |
