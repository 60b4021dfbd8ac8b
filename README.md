# Bangassou-DPAM

Bangassou-DPAM maps transmit samples to digital PA codes for the four transmit
chains of a cellular and Wi-Fi SoC. Each chain takes two complex 12-bit
samples per cycle, corrects them on its own 32 x 32 grid by bilinear
interpolation, and returns 292 code bits per cycle (sign, rotated thermometer
and binary bits per rail). The chain is the hardened partition `dpam_chain`,
placed four times under `dpam_top`, which adds an AXI4-Lite register port, a
table loader and a capture buffer. The block is built in ASAP7 at 1.125 GHz
with 40 SRAMs.

<img src="runs/images/r11_dpam_top_route.png" width="200" alt="dpam_top routed (run r11)">

Both levels give SIGNOFF PASS in a whole `signoff run`: the partition in
run r10 (on the layout that `make signoff` built from a clean checkout in
run r08) and the top in run r11, and every project script passes on run
r11's final netlists. The design is **not yet signed off as a whole**,
because no single `make signoff` from a clean checkout of the current commit
has given both passes: the top of run r11 was built on r08's partition, and
the stage scripts that the partition shares have changed since (see
`runs/r11-top-wire-length.rst`).

**RTL freeze** is declared at commit 002dca5: the RTL of both levels (`rtl/`)
has not changed since, and run r08's reports call for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets

Each figure names the run in `runs/` that made it and that run's commit.
r08 is `make signoff` from a clean checkout (partition inputs of commit
d9a6a57, flow of 0f1279d and 4006d2e; see its record). r10 and r11 built the
top again on r08's partition (r11 at commit f357072), each with one whole
`signoff run` of the top; r10 also ran the partition's whole sign-off again.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition | 888.8 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps | met, +14.6 ps after extraction | r08, 0f1279d |
| hold, partition | SS and FF, 8 ps | met, +4.1 ps at FF | r08, 0f1279d |
| setup, top | as above | met, +32.6 ps at SS | r11, f357072 |
| hold, top | SS and FF | met, +8.9 ps at FF, without an ECO | r11, f357072 |
| throughput | 2.25 GS/s per chain | 2.2502 GS/s | bench `+test=workload`, r08 |
| latency | 17 cycles, equal on all chains | 17 on all four chains | bench `+test=workload`, r08 |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels | r10, r11 (`signoff run` coverage) |
| SLVT share | at most 28% of instances | 0.06% over both levels (11 in the partition, 13 at the top) | `make size-report` in r11 |
| DFE input delay | 360 ps | constrained, sign-off sdc passes | r08 |
| code output delay | 490 ps | constrained, sign-off sdc passes | r08 |
| AXI4-Lite delays | 800 ps in and out | constrained, sign-off sdc passes | r08 |
| partition utilization | rectangular, 46% at start | 108.86 x 108.0 um core, 52.3% routed | r08 |
| outline | 12,800 um2 partition, 100,000 um2 top | 12,712 um2 (113.18 x 112.32 um) and 100,000 um2 (200 x 500 um) | r10, r11 |
| mutants | 26 of 30 and 14 of 20 | with the gated-clock bench: 30 of 30 and 19 of 20 (partition), 29 of 30 and 19 of 20 (top); the main bench alone 29/14 and 27/18 | r10, r11 |
| top channels | at most 12 um | 8.02 um | `make size-report`, r11 |
| static IR, partition | 0.4% at peak (its share of 3% at 1.25 x peak) | VDD 0.244%, VSS 0.238% (estimate: SRAMs at 3 mW) | r08 |
| static IR, whole path | 3% at 1.25 x peak | sign-off's figures summed: VDD 2.19%, VSS 2.52% (top at the partition pins plus the partition, estimate; `doc/results.rst`). The project's IR script is a second model and reads about half of sign-off's top drop (0.98% against 1.88% on VDD at 1.25 x peak), because it gives the SRAMs their figure alone, feeds each bump over a 20 um square and takes lower M8 and M9 resistance; its whole path is 1.27% and 1.28% | r11, `make figures` and `make power-checks` |
| static IR, top | 2.0% at peak (2.5% at 1.25 x peak) | met: VDD 1.51%, VSS 1.77% at peak (r08 read 2.53% and 2.73%; the fix is an M7 pair over the partitions' centre line) | r11, f357072 |
| idle standard-cell power | at most 15% of full load | 5.32% (final netlists, typical corner, estimate) | `make power-checks` in r11 |
| clock-pin slew, top | 60 ps at TT | met, 29.8 ps (capture leaves wider than 40 um split by location; r10 read 98.1 ps) | r11, f357072 |
| slew, top | 320 ps at SS | met, worst 229.8 ps (every wire kept under 80 um; r10 read 460.6 ps on the table bus) | r11, f357072 |
| size | about 22,000 cells a partition, 13,000 top | 21,999 and 15,262 routed | r08, r11 |
| DRC and LVS | no class beyond a stock block's | pass at both levels (r10 partition; r11 top, where the 78 nm cut pitch removed r09's V6.S.1-2-3 markers) | r10, r11 |
| scan shift | every chain shifts on the final netlists | 4 partition chains and 18 top chains pass | `make scan-shift` in r11 |
| flat timing | both modes, slow and fast | met in both modes at SS and FF (r08's -20.0 ps hold came from the script reading the SDC before the SPEF, and from the budgets; see *Partition timing budgets*) | `make flat-timing` in r11 |
| function | bench, coverage, mutants, gate-level | all runs pass at both levels, on RTL and on the synthesized and final netlists | r10, r11 |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  partition budgets (`doc/budgets.rst`), with the outline at RTL freeze.
- Bit-exact reference model (`model/`) with its vectors (`tests/cases/`).
- RTL of both levels (`rtl/`), frozen at 002dca5, the self-checking
  testbench and the gated-clock bench (`tb/`).
- Constraints by level and mode (`constraints/`), and the flow from
  synthesis through an ECO stage to GDS and hand-off views at both levels
  (`flow/`), driven by `make signoff`.
- SIGNOFF PASS of `dpam_chain` (29 checks, run r10) and of `dpam_top`
  (29 checks, run r11, recorded in `runs/signoff.csv`), and every project
  script on run r11's final netlists: scan shift, four-state reset, flat
  timing in both modes at SS and FF, size and channels, SLVT share, idle
  power, IR at 1.25 times peak. `signoff/pending` holds no row.
- Hand-off tools: `make handoff` (merged GDS, views, manifest) and
  `make figures` (`doc/results.rst`, from run r11).

Open:
- One `make signoff` from a clean checkout of the current commit, which
  must give both passes again; the partition's shared stage scripts changed
  after its last clean build (r08). Its placement from a clean clone is
  byte for byte r08's; its later stages were not run again. Both levels
  also pass `signoff run --release` on the r10 and r11 builds (a trial, not
  the release).
- Release 1.0 is not declared.
- The mutants that survive the benches are argued in `doc/plan.rst`
  ("Known weaknesses").

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys, Verilator, KLayout
with its Python module, Python 3 and GNU make, and ORFS's ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI runs, ending in "N passed, N failed" |
| `make test` | reference model self-test, then testbench, coverage and mutants at both levels |
| `make chain-place`, `make top-place` | a level through placement (`build/LEVEL/3_place.odb`) |
| `make chain-groute`, `make top-groute` | a level through global route, with the congestion map |
| `make early` | early sign-off of the placed partition and the synthesized top |
| `make chain-eco`, `make top-eco` | the routed level repaired on extracted wires where it misses (`flow/stages/eco.tcl`, settings in `flow/LEVEL/eco.tcl`) |
| `make chain-final`, `make top-final`, `make views` | GDS of each level and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's scripts |
| `make chain-check` | the placed partition against its floorplan and scan targets |
| `make pictures` | layout pictures of both GDS and congestion maps of the route stage's global route |
| `make scan-shift`, `make reset-x`, `make power-checks` | the project's scripts on the final netlists (also run by `make signoff`) |
| `make handoff` | the hand-off set of one `make signoff` build in `build/handoff/`: merged top GDS, LEF and Liberty of both levels at three corners, netlists, SPEF, SDC and a manifest with checksums and instance counts (`make handoff-bad` shows its check failing) |
| `make figures RUN=NAME` | IR, power and timing tables and maps of one run into `doc/results.rst` and `doc/images/` (`make figures-bad` shows it failing) |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. Run records are in `runs/`.
