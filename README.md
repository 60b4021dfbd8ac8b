# Bangassou-DPAM

Bangassou-DPAM maps transmit samples to digital PA codes for the four transmit
chains of a cellular and Wi-Fi SoC. Each chain takes two complex 12-bit
samples per cycle, corrects them on its own 32 x 32 grid by bilinear
interpolation, and returns 292 code bits per cycle (sign, rotated thermometer
and binary bits per rail). The chain is the hardened partition `dpam_chain`,
placed four times under `dpam_top`, which adds an AXI4-Lite register port, a
table loader and a capture buffer. The block is built in ASAP7 at 1.125 GHz
with 40 SRAMs.

<img src="runs/images/r12_dpam_top_route.png" width="200" alt="dpam_top routed (run r12)">

**Release 1.0** is commit 8102dee. One `make signoff` from a clean
checkout of that commit (run r12, `runs/r12-make-signoff.rst`) built both
levels from RTL to GDS and gave SIGNOFF PASS at `dpam_chain` (29 checks) and
at `dpam_top` (30 checks), and every project script passed on its final
netlists. On the same build, `signoff run signoff/NAME.toml --release`
gave SIGNOFF PASS at both levels (29 and 30 checks), and `make handoff`
built the hand-off set. `signoff/pending` holds no row. The release runs'
verdicts, on the build of run r12:

```
signoff run signoff/dpam_chain.toml --release
SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run signoff/dpam_top.toml --release
SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Later commits change only documents, run records and the generator of
`doc/results.rst` (`scripts/figures.py`, which now names the idle-power
corner); nothing that `make signoff` builds or checks.

**RTL freeze** is at commit 002dca5: the RTL of both levels (`rtl/`) has
not changed since. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

Each figure names the run in `runs/` that made it and that run's commit.
Run r12 is the release run: `make signoff` of commit 8102dee from a clean
checkout. Its databases, netlists and DEF files are byte for byte those of
run r08 (partition) and run r11 (top), and its sign-off figures equal theirs.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition | 888.8 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps | met, +14.6 ps after extraction | r12, 8102dee |
| hold, partition | SS and FF, 8 ps | met, +4.1 ps at FF | r12, 8102dee |
| setup, top | as above | met, +32.6 ps at SS | r12, 8102dee |
| hold, top | SS and FF | met, +8.9 ps at FF, without an ECO | r12, 8102dee |
| throughput | 2.25 GS/s per chain | 2.2502 GS/s | bench `+test=workload`, r12 |
| latency | 17 cycles, equal on all chains | 17 on all four chains | bench `+test=workload`, r12 |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels | r12 (`signoff run` coverage) |
| SLVT share | at most 28% of instances | 0.06% over both levels (11 in the partition, 13 at the top) | `make size-report` in r12 |
| DFE input delay | 360 ps | constrained, sign-off sdc passes | r12 |
| code output delay | 490 ps | constrained, sign-off sdc passes | r12 |
| AXI4-Lite delays | 800 ps in and out | constrained, sign-off sdc passes | r12 |
| partition utilization | rectangular, 46% at start | 108.86 x 108.0 um core, 52.3% routed | r12 |
| outline | 12,800 um2 partition, 100,000 um2 top | 12,712 um2 (113.18 x 112.32 um) and 100,000 um2 (200 x 500 um) | r12 |
| mutants | 26 of 30 and 14 of 20 | with the gated-clock bench: 30 of 30 and 19 of 20 (partition), 29 of 30 and 19 of 20 (top); the main bench alone (the release runs) 29 of 30 and 15 of 20 (partition), 27 of 30 and 18 of 20 (top) | r12 |
| top channels | at most 12 um | 8.02 um | `make size-report`, r12 |
| static IR, partition | 0.4% at peak (its share of 3% at 1.25 x peak) | VDD 0.244%, VSS 0.238% (estimate: SRAMs at 3 mW) | r12 |
| static IR, whole path | 3% at 1.25 x peak | sign-off's figures summed: VDD 2.19%, VSS 2.52% (top at the partition pins plus the partition, estimate; `doc/results.rst`). The project's IR script is a second model and reads about half of sign-off's top drop (0.98% against 1.88% on VDD at 1.25 x peak), because it gives the SRAMs their figure alone, feeds each bump over a 20 um square and takes lower M8 and M9 resistance; its whole path is 1.27% and 1.28% | r12, `make figures` and `make power-checks` |
| static IR, top | 2.0% at peak (2.5% at 1.25 x peak) | met: VDD 1.51%, VSS 1.77% at peak (r08 read 2.53% and 2.73%; the fix is an M7 pair over the partitions' centre line) | r12, 8102dee |
| idle standard-cell power | at most 15% of full load | 5.32% (final netlists, typical corner, estimate) | `make power-checks` in r12 |
| clock-pin slew, top | 60 ps at TT | met, 29.8 ps (capture leaves wider than 40 um split by location; r10 read 98.1 ps) | r12, 8102dee |
| slew, top | 320 ps at SS | met, worst 229.8 ps (every wire kept under 80 um; r10 read 460.6 ps on the table bus) | r12, 8102dee |
| size | about 22,000 cells a partition, 13,000 top | 21,999 and 15,262 routed | r12 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | r12 |
| scan shift | every chain shifts on the final netlists | 4 partition chains and 18 top chains pass | `make scan-shift` in r12 |
| flat timing | both modes, slow and fast | met in both modes at SS and FF | `make flat-timing` in r12 |
| function | bench, coverage, mutants, gate-level | all runs pass at both levels, on RTL and on the synthesized and final netlists | r12 |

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
- Closure: one `make signoff` of commit 8102dee from a clean checkout (run
  r12) gives SIGNOFF PASS at both levels, with every project script
  passing: scan shift, four-state reset, flat timing in both modes at SS
  and FF, size and channels, SLVT share, idle power, IR at 1.25 times peak.
  Both levels' figures are in `runs/signoff.csv`.
- Release 1.0 at commit 8102dee: `signoff run --release` passes at both
  levels on the r12 build, `make handoff` passes on it (merged GDS with 4
  partitions and 40 SRAMs, views, manifest), and `doc/results.rst` holds
  the IR, power and timing tables and maps of run r12 (`make figures`).

Open:
- Nothing blocks the release. Weaknesses that stay: the mutants that
  survive the benches, argued in `doc/plan.rst` ("Known weaknesses"); the
  project's IR script is a second model that reads about half of
  sign-off's top drop (see the table); power and IR rest on the SRAMs'
  power figures and are estimates; paths through the SRAMs rest on their
  typical-only timing views, derated by 10%.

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
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's scripts, in one make process (`-j3`: the top's placement beside the partition's routing, each sign-off beside the next build; about 3.5 hours in run r12); it fails when any part fails or did not run |
| `make chain-check` | the placed partition against its floorplan and scan targets |
| `make pictures` | layout pictures of both GDS and congestion maps of the route stage's global route |
| `make scan-shift`, `make reset-x`, `make power-checks` | the project's scripts on the final netlists (also run by `make signoff`) |
| `make handoff` | the hand-off set of one `make signoff` build in `build/handoff/`: merged top GDS, LEF and Liberty of both levels at three corners, netlists, SPEF, SDC and a manifest with checksums and instance counts (`make handoff-bad` shows its check failing) |
| `make figures RUN=NAME` | IR, power and timing tables and maps of one run into `doc/results.rst` and `doc/images/` (`make figures-bad` shows it failing) |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. Run records are in `runs/`.
