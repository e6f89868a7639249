# chirp_acq

`chirp_acq` is the preamble acquisition engine of a LEO satellite IoT gateway. It finds chirp-spread (LoRa-type) preambles in the eight 500 kHz uplink channels: every symbol-length block of 12-bit I/Q samples is dechirped both ways, transformed by a 128- to 512-point FFT, squared and summed over 2 to 8 symbols, and the persistent down-chirp peaks are paired with the up-chirp peaks into reports of channel, timing, Doppler, score and block number. It is one flat block in IHP SG13G2 with nine SRAM macros, built for 115 MHz at the slow corner with a long-life aging derate.

<img src="doc/layout.png" width="480" alt="placed layout of chirp_acq">

The specification is `doc/spec.rst` with `doc/interface.rst`; the verification plan is `doc/verification.rst` and the review of the plan `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

The RTL, its reference model, the testbench and the flow through the clock tree, repair and global routing are in place. Detailed routing of run f1 was stopped at 20% of its first iteration (`runs/r08_detailed_route_time.rst`), so there is no routed database or GDS yet. **The design is not signed off**: no whole `signoff run` has been made on a routed GDS yet, so only the checks listed below as measured have been judged. `signoff/pending` lists each known miss with its figure.

| area | state |
|---|---|
| RTL | complete at `CANDIDATES` = 4 (the count nearest the planned 31,000 cells), not yet frozen |
| testbench | 12 runs, all pass; lines 99.4%, branches 97.7%; mutants 27 of 30 and 17 of 20 caught |
| flow | synthesis, floorplan, scan, grid, placement, clock tree, repair and global routing (no overflow) run; detailed routing is too slow so far, and finishing, views and GDS have not run on the design |
| own checks | floorplan check (27 items), four-state reset simulation, scan shift through all 8 chains, each seen failing on a planted fault; clock skew, clock slew and clock-trunk scripts exist and need the routed database |

## Targets and results

Figures name their source: `function` is `signoff run --only lock,design,bench,coverage,mutants` at commit 7b11cce (`make function`, out folder `build/signoff/function`), `f1` is the flow run of that commit recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| clk period, slow corner with aging derate | 8.6956 ns | WNS -1.04 ns placed with ideal clocks before repair; -0.026 ns after the clock tree and repair; -0.374 ns after global route and repair (estimated parasitics) | f1, stages 3_3, 4_2, 5_1 |
| hold, fast corner | >= 0 | +0.045 ns after repair (estimated parasitics) | f1, stage 4_2 |
| longest spectrum | 3,600 cycles | 3,421 | function, `bench_spectrum_cycles` |
| engine load, 8 channels at SF9 | < 50% | 45.58% | function, `bench_load_pct` |
| report latency | 19 cycles | 12 (at K = 4) | function, `bench_report_latency_cycles` |
| line and branch coverage | 90% | 99.4%, 97.7% | function |
| mutants caught | 85% and 70% | 90%, 85% | function |
| outline | 1.5 : 1 | 2,205.63 x 1,470.42 um | f1, floorplan check |
| utilization at the floorplan | 52% | 51.95% | f1, floorplan check |
| keep-out | about 6%, at W/3 and H/2 | 6.02%, centre 0.09 um from the target | f1, floorplan check |
| standard cells | about 31,000 | 39,804 logic cells (49,535 with synthesis buffers) | f1, synthesis |
| max transition | 0.8 ns data, 0.4 ns clock | none after the repair at the clock tree; 4 slew and 3 fanout violations after global route | f1, stages 4_2, 5_1 |
| clk skew at the clock tree | 0.6 ns | 0.596 ns slow, 0.344 ns fast (estimated) | f1, stage 4_1 |
| global route overflow | 0 | 0 | f1, stage 5_1 |
| clk skew, routed | 0.6 ns | not measured on a routed layout yet | |
| static IR drop | 2% per rail | not measured by sign-off yet | |
| DRC, LVS, antennas | none | not run yet | |
| clock-trunk report | empty | not run yet | |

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
| `make ci` | the test command (about 15 minutes in a clean clone at commit 4a25d43): lock, design, testbench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check and its failing input |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, chain stitching, detailed placement |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` and the project's own checks |
