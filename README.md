# Bangassou-DPAM

Bangassou-DPAM maps transmit samples to digital PA codes for the four transmit
chains of a cellular and Wi-Fi SoC. Each chain takes two complex 12-bit
samples per cycle, corrects them on its own 32 x 32 grid by bilinear
interpolation, and returns 292 code bits per cycle (sign, rotated thermometer
and binary bits per rail). The chain is the hardened partition `dpam_chain`,
placed four times under `dpam_top`, which adds an AXI4-Lite register port, a
table loader and a capture buffer. The block is built in ASAP7 at 1.125 GHz
with 40 SRAMs.

<img src="runs/images/r10_dpam_top_route.png" width="200" alt="dpam_top routed (run r10)">

The design is **not signed off**. Both levels are built from RTL to GDS by
`make signoff` and judged by the full `signoff run` at each level. The
partition gives SIGNOFF PASS (run r08 from a clean checkout, and again in
run r10 on its current configuration); the top does not yet: its misses are
listed below and in `signoff/pending`.

**RTL freeze** is declared at commit 002dca5: the RTL of both levels (`rtl/`)
has not changed since, and run r08's reports call for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets

Each figure names the run in `runs/` that made it and that run's commit.
r08 is `make signoff` from a clean checkout (partition inputs of commit
d9a6a57, flow of 0f1279d and 4006d2e; see its record). r10 is the top built
again on r08's partition, with its stages at cfde01c to bd8ac55 (see its
record), and one whole `signoff run` of the top.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition | 888.8 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps | met, +14.6 ps after extraction | r08, 0f1279d |
| hold, partition | SS and FF, 8 ps | met, +4.1 ps at FF | r08, 0f1279d |
| setup, top | as above | met in both modes at every corner | r10, bd8ac55 |
| hold, top | SS and FF | met in both modes at every corner without an ECO (+6.8 ps on the flow's extraction) | r10, bd8ac55 |
| throughput | 2.25 GS/s per chain | 2.2502 GS/s | bench `+test=workload`, r08 |
| latency | 17 cycles, equal on all chains | 17 on all four chains | bench `+test=workload`, r08 |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels | r08 (`signoff run` coverage) |
| SLVT share | at most 28% of instances | 11 of 21,999 (partition), under 0.1% at the top | r08 |
| DFE input delay | 360 ps | constrained, sign-off sdc passes | r08 |
| code output delay | 490 ps | constrained, sign-off sdc passes | r08 |
| AXI4-Lite delays | 800 ps in and out | constrained, sign-off sdc passes | r08 |
| partition utilization | rectangular, 46% at start | 108.86 x 108.0 um core, 52.3% routed | r08 |
| top channels | at most 12 um | 8.0 um | `make size-report`, r08 |
| static IR, partition | 0.4% at peak (its share of 3% at 1.25 x peak) | VDD 0.244%, VSS 0.238% (estimate: SRAMs at 3 mW) | r08 |
| static IR, whole path | 3% at 1.25 x peak | sign-off's figures summed: VDD 2.19%, VSS 2.52% (top at the partition pins plus the partition, estimate; `doc/results.rst`). The project's IR script is a second model and reads about half of sign-off's top drop (0.98% against 1.88% on VDD at 1.25 x peak), because it gives the SRAMs their figure alone, feeds each bump over a 20 um square and takes lower M8 and M9 resistance; its whole path is 1.27% and 1.28% | r10, `make figures` and `make power-checks` |
| static IR, top | 2.0% at peak (2.5% at 1.25 x peak) | met in sign-off: VDD 1.51%, VSS 1.77% at peak (r08: 2.53% and 2.73%). The project's IR script is a second model (SRAMs at their figure alone, bumps as 20 um squares) and reads lower; see the design plan, "Power grid" | r10, bd8ac55 |
| idle standard-cell power | at most 15% of full load | 5.12% (final netlists, typical corner, estimate) | `make power-checks` in r10 |
| clock-pin slew, top | 60 ps at TT | **missed**: 98.1 ps at three capture clock pins after the split at global route (r10); best 77.5 ps (r08) | r10 bd8ac55, r08 4006d2e |
| slew, top | 320 ps at SS | **missed**: 460.6 ps on 34 pins with the bus repeaters (r10); best 379.4 ps on 10 (r09); three attempts failed, see `signoff/pending` | r10 bd8ac55, r09 2dd45a6 |
| size | about 22,000 cells a partition, 13,000 top | 21,999 and 12,007 routed | r08 |
| DRC and LVS | no class beyond a stock block's | partition passes (r08, r10); top: drc, lvs and routing pass (the 78 nm cut pitch removed r09's 168 V6.S.1-2-3 markers) | r10, bd8ac55 |
| scan shift | every chain shifts on the final netlists | 4 partition chains and 18 top chains pass | `make scan-shift` in r08 |
| flat timing | both modes, slow and fast | met in both modes at SS and FF (r08's -20.0 ps hold came from the script reading the SDC before the SPEF, and from the budgets; see *Partition timing budgets*) | `make flat-timing` in r10 |
| function | bench, coverage, mutants, gate-level | all runs pass at both levels, on RTL and on the synthesized and final netlists | r08 |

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
  (`flow/`), driven by `make signoff` from a clean checkout (run r08).
- The partition `dpam_chain`: SIGNOFF PASS, 29 checks (run r10 on r08's
  layout).
- At the top (run r10): slack, hold without an ECO, static IR, drc, lvs
  and routing pass in one whole sign-off run, and flat timing passes.
- The project's own checks: floorplan and scan targets, scan shift through
  every chain, four-state reset, idle power, IR at 1.25 times peak, size and
  channels, flat timing (`scripts/`, `tests/`), congestion maps, the
  hand-off set (`make handoff`) and the figure tables (`make figures`).

Open (each miss is in `signoff/pending` with its figure):
- Top slew on the table bus (34 pins, 460.6 ps in r10; best 379.4 ps in
  r09). Three attempts have missed: the routed long segments are much
  slower than the estimates that the repairs use.
- Top clock-pin slew at three capture flops (98.1 ps in r10, best 77.5 ps).
- The top's first recorded row in `runs/signoff.csv`.
- One `make signoff` from a clean checkout on the current commit has not
  been run; release 1.0 is not declared.
- Surviving mutants are listed in `doc/plan.rst` ("Known weaknesses").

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
