# Bangassou-DPAM

Bangassou-DPAM maps transmit samples to digital PA codes for the four transmit
chains of a cellular and Wi-Fi SoC. Each chain takes two complex 12-bit
samples per cycle, corrects them on its own 32 x 32 grid by bilinear
interpolation, and returns 292 code bits per cycle (sign, rotated thermometer
and binary bits per rail). The chain is the hardened partition `dpam_chain`,
placed four times under `dpam_top`, which adds an AXI4-Lite register port, a
table loader and a capture buffer. The block is built in ASAP7 at 1.125 GHz
with 40 SRAMs.

<img src="runs/images/r15_dpam_top_eco_route.png" width="160" alt="dpam_top of release 1.1 routed (runs r15 and r16)">

**Release 1.1** is commit c9509ad: capture decimation (CAP_CTRL DECIMATE,
`doc/interface.rst`) as a functional ECO of the released top
(`eco/`, `flow/eco/`, `signoff/dpam_top_eco.toml`), with the partition and
its views those of release 1.0. One `make signoff` from a clean checkout
(run r16, `runs/r16-make-signoff-eco.rst`) gave SIGNOFF PASS at
`dpam_chain`, at `dpam_top` (1.0, unchanged) and at `dpam_top-eco`, and
every project script passed on both tops' netlists; `signoff run --release`
then passed at `dpam_chain` and `dpam_top-eco` on that build, and `make
handoff-eco` built the 1.1 hand-off set (merged GDS with 4 partitions and
40 SRAMs, views, manifest naming run r16 and the commit):

```
signoff run signoff/dpam_chain.toml --release
SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run signoff/dpam_top_eco.toml --release
SIGNOFF PASS dpam_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
```

The ECO's figures beside release 1.0's (sign-off, run r16; its ECO
databases are byte for byte run r15's):

| figure | release 1.0 (r12, r13) | release 1.1 ECO (r16) |
|---|---|---|
| cells added / removed by the ECO | - | 300 / 89 (165 patch cells, 104 + 31 hold and repair buffers) |
| start cells moved / resized | - | 0 / 0 |
| nets rerouted | - | 11,900 (the level routed whole, 17,789 nets) |
| setup, top (all corners, both modes) | +32.6 ps | +31.7 ps |
| hold, top | +8.9 ps | +12.9 ps |
| flat hold, FF / SS (function mode) | met (r13) | +1.6 / +11.6 ps |
| wire length, top | 242,360 um | 244,265 um |
| top cells (size report) | 15,262 | 15,473 |
| power at peak, whole block | 341.7 mW | 341.7 mW (estimate) |
| whole-path static IR at 1.25 x peak | VDD 2.19%, VSS 2.52% | VDD 2.19%, VSS 2.52% (estimate) |

**Release 1.0.1** is commit 0da1703. It sets every stage's and script's
time-out from recorded run times with a factor of at least 3
(`flow/timeouts.mk`), and changes nothing that is built. One `make signoff`
from a clean checkout of that commit (run r13, `runs/r13-make-signoff.rst`)
gave SIGNOFF PASS at `dpam_chain` (29 checks) and at `dpam_top` (30
checks), every project script passed, and both levels came out with release
1.0's netlists and DEF.

**Release 1.0** is commit 8102dee. One `make signoff` from a clean checkout
of that commit (run r12, `runs/r12-make-signoff.rst`) gave SIGNOFF PASS at
both levels, `signoff run signoff/NAME.toml --release` passed at both levels
on the same build, and `make handoff` built the hand-off set. The release
runs' verdicts, on the build of run r12:

```
signoff run signoff/dpam_chain.toml --release
SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run signoff/dpam_top.toml --release
SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

`make signoff` takes about 4 hours on a machine of the project's kind (15
cores): 3 h 22 min in run r12, 3 h 49 min in run r13, and about 4 hours on a
slower machine of the same kind, where the build of release 1.0 was first
stopped by the old 90-minute stage time-out and then resumed (3 h 55 min
after the stages before the partition's route). The two route stages take
most of it (82 and 65 minutes in r13), and the partition's route has taken
between 79 and 93 minutes on such machines. `signoff/pending` holds no row.

Release 1.1 also changes the project's scripts that `make signoff` runs:
the whole-path IR target reads sign-off's own drops (`make ir-total`) and
the project's second IR model is dropped, the flat timing script prints
the mean clock arrival by register group, and the layout pictures are
drawn without text. Nothing that the released levels are built from has
changed: `make signoff` rebuilds release 1.0's databases byte for byte
(run r16) and signs them off with `signoff/dpam_top.toml` as before.
`make signoff` took 6 h 7 min in run r16, on a machine shared with other
runs for its first 2 h 50 min; the ECO adds about 2 h 10 min to the
1.0 build (its steps 101 minutes, then its sign-off, about an hour).

**RTL freeze** is at commit 002dca5: the RTL of both levels (`rtl/`) has
not changed since. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

Each figure names the run in `runs/` that made it and that run's commit.
Run r13 is the release 1.0.1 run: `make signoff` of commit 0da1703 from a
clean checkout. Its netlists and DEF files are byte for byte those of run
r12 (release 1.0), and its sign-off figures equal r12's.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, partition | 888.8 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps | met, +14.6 ps after extraction | r13, 0da1703 |
| hold, partition | SS and FF, 8 ps | met, +4.1 ps at FF | r13, 0da1703 |
| setup, top | as above | met, +32.6 ps at SS | r13, 0da1703 |
| hold, top | SS and FF | met, +8.9 ps at FF, without an ECO | r13, 0da1703 |
| throughput | 2.25 GS/s per chain | 2.2502 GS/s | bench `+test=workload`, r13 |
| latency | 17 cycles, equal on all chains | 17 on all four chains | bench `+test=workload`, r13 |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels | r13 (`signoff run` coverage) |
| SLVT share | at most 28% of instances | 0.06% over both levels (11 in the partition, 13 at the top) | `make size-report` in r13 |
| DFE input delay | 360 ps | constrained, sign-off sdc passes | r13 |
| code output delay | 490 ps | constrained, sign-off sdc passes | r13 |
| AXI4-Lite delays | 800 ps in and out | constrained, sign-off sdc passes | r13 |
| partition utilization | rectangular, 46% at start | 108.86 x 108.0 um core, 52.3% routed | r13 |
| outline | 12,800 um2 partition, 100,000 um2 top | 12,712 um2 (113.18 x 112.32 um) and 100,000 um2 (200 x 500 um) | r13 |
| mutants | 26 of 30 and 14 of 20 | with the gated-clock bench: 30 of 30 and 19 of 20 (partition), 29 of 30 and 19 of 20 (top). The main bench alone, which binds at a release: 29 of 30 and 14 of 20 (partition; 15 of 20 in r12's release run), 27 of 30 and 18 of 20 (top) | r13 (r12 for the release runs) |
| top channels | at most 12 um | 8.02 um | `make size-report`, r13 |
| static IR, partition | 0.4% at peak (its share of 3% at 1.25 x peak) | VDD 0.244%, VSS 0.238% (estimate: SRAMs at 3 mW) | r13 |
| static IR, whole path | 3% at 1.25 x peak | VDD 2.19%, VSS 2.52%: sign-off's worst drop at the top plus the partition's, times 1.25 (estimate; `make ir-total`). Release 1.0.1 still ran the project's own IR model, a second model that read about half of sign-off's top drop (1.27% and 1.28%); later commits drop it | r13, `make ir-total` |
| static IR, top | 2.0% at peak (2.5% at 1.25 x peak) | met: VDD 1.51%, VSS 1.77% at peak (r08 read 2.53% and 2.73%; the fix is an M7 pair over the partitions' centre line) | r13, 0da1703 |
| idle standard-cell power | at most 15% of full load | 5.32% (final netlists, typical corner, estimate) | `make power-checks` in r13 |
| clock-pin slew, top | 60 ps at TT | met, 29.8 ps (capture leaves wider than 40 um split by location; r10 read 98.1 ps) | r13, 0da1703 |
| slew, top | 320 ps at SS | met, worst 229.8 ps (every wire kept under 80 um; r10 read 460.6 ps on the table bus) | r13, 0da1703 |
| size | about 22,000 cells a partition, 13,000 top | 21,999 and 15,262 routed | r13 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | r13 |
| scan shift | every chain shifts on the final netlists | 4 partition chains and 18 top chains pass | `make scan-shift` in r13 |
| flat timing | both modes, slow and fast | met in both modes at SS and FF | `make flat-timing` in r13 |
| function | bench, coverage, mutants, gate-level | all runs pass at both levels, on RTL and on the synthesized and final netlists | r13 |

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
- Release 1.0.1 at commit 0da1703: time-outs from recorded run times
  (`flow/timeouts.mk`, factor 3, `make stage-times` tables the headroom of
  every stage), and one clean `make signoff` (run r13) with SIGNOFF PASS at
  both levels and release 1.0's layout. The partition's detailed route is
  read in the r13 record: its long early passes are spent on M2 and M3
  spacing in the barrels of the east third, and its tail on two markers at
  the banks' M4 pins. The layout is unchanged.
- Release 1.1 at commit c9509ad: capture decimation as an ECO of the
  released top (interface specification, RTL and testbench patches in
  `eco/`, 12 bench runs, 100% lines and branches, review rows E1 to E6),
  the ECO's make steps, its own sign-off configuration with every removed
  cell a frozen exception and the ECO's goals, one clean `make signoff`
  (run r16) with SIGNOFF PASS at all three configurations and every script
  on both tops, the release runs, `make handoff-eco`, and CI steps for
  the ECO. Run r14's first sign-off failed and its causes were fixed
  (undriven loads of the new registers, open supply pins, flat hold at
  FF); run r15 is the fixed ECO on r13's build, and r16 rebuilt it byte
  for byte from a clean checkout.

Open:
- The ECO routes the level whole. Five incremental routes of the changed
  nets on the released database did not give a routed level (run r14's
  record: DRT-1231 at untouched pins, the clock roots judged by their
  spacing rule, released nets left without guides, a stopped route that
  left 10,378 nets open). The ECO keeps every start cell's place and the
  clock tree's cells, and routes the level as the top's route stage did:
  0 markers, no moved cell. So every net is routed again (sign-off counts
  11,900 nets whose wires differ from the release's in run r15; goal
  `nets_rerouted` at most 18,000), against the issue's incremental route.
- Weak in release 1.1 (runs r15 and r16, the same ECO layout): flat hold at FF is met by 1.6 ps, less than the repair's
  5 ps margin, because the repair fixes hold before its last whole route
  and does not check it against the flat reference after it; the repair
  uses the FF offset at SS too (flat hold at SS +11.6 ps).
- Release 1.0 and 1.0.1 write capture entry COUNT when a stop takes effect
  in the cycle in which a pair leaves the capture's delay line (review row
  E6). Release 1.1 fixes it; the interface specification states it.
- The top's SDC offsets for the partitions' registers (5 ps at FF, 20 ps at
  SS) are smaller than on the release layout (15.2 and 34.0 ps, run r13);
  flat timing, which binds, meets hold at both corners
  (`doc/budgets.rst`).
- At the partition the main bench alone catches 14 of 20 control mutants in
  r13, exactly the release bar of 70%, against 15 of 20 in r12's release
  run.
- Weaknesses that stay: the mutants that survive the benches, argued in
  `doc/plan.rst` ("Known weaknesses"); power and IR rest on the SRAMs'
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
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's scripts, then the ECO top of release 1.1 with its own sign-off and scripts, in one make process (`-j4`: the top's placement beside the partition's routing, each sign-off beside the next build; 3 h 22 min to 3 h 49 min in runs r12 and r13 without the ECO, whose steps took 111 minutes in run r15: patch 51, repair 56, final and views 4); it fails when any part fails or did not run |
| `make chain-check` | the placed partition against its floorplan and scan targets |
| `make pictures` | layout pictures of both GDS and congestion maps of the route stage's global route |
| `make scan-shift`, `make reset-x`, `make power-checks`, `make ir-total` | the project's scripts on the final netlists, and the whole-path IR from both levels' sign-off reports (also run by `make signoff`) |
| `make stage-times` | each flow stage's wall time against its time-out (`flow/timeouts.mk`) |
| `make eco-sources`, `make eco-diff`, `make eco-patch`, `make eco-repair`, `make eco-final`, `make eco-views`, `make eco` | release 1.1: the patches applied to a copy, the changed endpoints, and the ECO's steps on the released top database in `build/eco/` (`make eco` runs them all and checks the removed cells against the sign-off configuration; `make eco-diff-bad` and `make eco-except-bad` show those checks failing) |
| `make scan-shift-eco`, `make reset-x-eco`, `make power-checks-eco`, `make handoff-eco` | the project's scripts on the ECO top's netlist and the patched RTL, and its hand-off set in `build/handoff-eco/` |
| `make handoff` | the hand-off set of one `make signoff` build in `build/handoff/`: merged top GDS, LEF and Liberty of both levels at three corners, netlists, SPEF, SDC and a manifest with checksums and instance counts (`make handoff-bad` shows its check failing) |
| `make figures RUN=NAME` | IR, power and timing tables and maps of one run into `doc/results.rst` and `doc/images/` (`make figures-bad` shows it failing); `make figures-eco RUN=NAME` the same for the ECO top into `doc/results-eco.rst` and `doc/images/eco/` |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. Run records are in `runs/`.
