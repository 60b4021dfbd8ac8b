# Bangassou-DPAM

Bangassou-DPAM maps transmit samples to digital PA codes for the four transmit
chains of a cellular and Wi-Fi SoC. Each chain takes two complex 12-bit
samples per cycle, corrects them on its own 32 x 32 grid by bilinear
interpolation, and returns 292 code bits per cycle (sign, rotated thermometer
and binary bits per rail). The chain is the hardened partition `dpam_chain`,
placed four times under `dpam_top`, which adds an AXI4-Lite register port, a
table loader and a capture buffer with decimation. The block is built in
ASAP7 at 1.125 GHz with 40 SRAMs.

<img src="runs/images/r19_dpam_top_route.png" width="160" alt="dpam_top routed (run r19)">

**Release 1.2** is commit 4ff6224 (tag v1.2). Both levels are laid out
from `rtl/` with the SRAM setup and hold checks derated by 10% in every SDC,
and the power figures come from a full-load window in which the capture runs
throughout. One `make signoff` from a clean checkout (run r19,
`runs/r19-make-signoff.rst`) gave SIGNOFF PASS at `dpam_chain` and at
`dpam_top`, and every project script passed. `signoff run --release` then
passed at both levels on that build, and `make handoff` built the hand-off
set (merged GDS with 4 partitions and 40 SRAMs, views of both levels,
manifest naming run r19 and the commit):

```
signoff run signoff/dpam_chain.toml --release
SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run signoff/dpam_top.toml --release
SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

`make signoff` took 1 h 32 min in run r19 on a machine of the project's kind
(15 cores), with the partition's route at 30 minutes and the top's at 24.
Earlier machines of the same kind took 3 h 22 min and 3 h 49 min (runs r12
and r13), and their partition routes 79 to 93 minutes, so stage time-outs
stay as set. `signoff/pending` holds no row.

Earlier releases, each from one `make signoff` of its commit from a clean
checkout (records in `runs/`):

| release | commit | run | what it was |
|---|---|---|---|
| 1.0 | 8102dee | r12 | first release |
| 1.0.1 | 0da1703 | r13 | time-outs from recorded run times, same layout |
| 1.1 | c9509ad | r16 | capture decimation as an ECO of the 1.0 top |

Releases 1.0 to 1.1 time the SRAM setup and hold checks at their library
values (50 ps, not the 55 ps that the design plan states), and their power
window runs its last third without the capture. The 1.0 and 1.0.1 tops also
write capture entry COUNT when a stop meets a pair leaving the capture's
delay line (interface specification, CAP_CTRL). The ECO of release 1.1
(`eco/`, `flow/eco/`, `flow/eco.mk`, `signoff/dpam_top_eco.toml`,
`designs/dpam_top_eco.json`) is no longer part of the build or CI, since
`rtl/` now holds its change; it runs at commit c9509ad.

## Targets

Each figure comes from run r19 (`make signoff` of commit 4ff6224 from a
clean checkout) unless the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| setup, partition | 888.8 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps | met, +12.3 ps after extraction | sign-off slack |
| hold, partition | SS and FF, 8 ps | met, +5.4 ps | sign-off slack |
| setup, top | as above | met, +11.6 ps | sign-off slack |
| hold, top | SS and FF | met, +15.9 ps | sign-off slack |
| SRAM setup and hold | library times derated by 10% (55 ps) | every SRAM check of both levels in both modes at 1.10 times its library time | `make sram-derate` |
| throughput | 2.25 GS/s per chain | 2.2502 GS/s | bench `+test=workload` |
| latency | 17 cycles, equal on all chains | 17 on all four chains | bench `+test=workload` |
| coverage | 90% of lines and branches | 100% lines and 100% branches at both levels | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | with the gated-clock bench: 30 of 30 and 19 of 20 (partition), 29 of 30 and 20 of 20 (top). The main bench alone, which binds at a release: 96.7% (all) and 70.0% (control) at the partition, 90.0% (all) and 95.0% (control) at the top | sign-off mutants |
| SLVT share | at most 28% of instances | 0.05% over both levels | `make size-report` |
| DFE input delay | 360 ps | constrained, sign-off sdc passes | sign-off sdc |
| code output delay | 490 ps | constrained, sign-off sdc passes | sign-off sdc |
| AXI4-Lite delays | 800 ps in and out | constrained, sign-off sdc passes | sign-off sdc |
| partition utilization | rectangular, 46% at start | 108.86 x 108.0 um core, 52.2% routed | `make size-report` |
| outline | 12,800 um2 partition, 100,000 um2 top | 12,712 um2 (113.18 x 112.32 um) and 100,000 um2 (200 x 500 um) | sign-off placement |
| top channels | at most 12 um | 8.02 um | `make size-report` |
| power at peak | all four chains at full rate, capture running | 347.4 mW (estimate) | sign-off power |
| static IR, partition | 0.4% at peak (its share of 3% at 1.25 x peak) | VDD 0.233%, VSS 0.238% (estimate: SRAMs at 3 mW) | sign-off ir |
| static IR, top | 2.0% at peak (2.5% at 1.25 x peak) | met: VDD 1.51%, VSS 1.77% at peak (estimate) | sign-off ir |
| static IR, whole path | 3% at 1.25 x peak | VDD 2.17%, VSS 2.51%: sign-off's worst drop at the top plus the partition's, times 1.25 (estimate) | `make ir-total` |
| idle standard-cell power | at most 15% of full load | 5.19% (final netlists, typical corner, estimate) | `make power-checks` |
| clock-pin slew, top | 60 ps at TT | met, 29.7 ps | sign-off clocks |
| slew, top | 320 ps at SS | met, worst 253.1 ps | sign-off electrical |
| size | about 22,000 cells a partition, 13,000 top | 21,867 and 15,482 routed | `make size-report` |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off drc, lvs |
| scan shift | every chain shifts on the final netlists | 4 partition chains and 18 top chains pass | `make scan-shift` |
| flat timing | both modes, slow and fast | met in both modes at SS and FF | `make flat-timing` |
| function | bench, coverage, mutants, gate-level | all 12 runs pass at both levels, on RTL and on the synthesized and final netlists | sign-off bench, gatesim |

The IR, power and timing tables and maps of run r19 are in
`doc/results.rst` (`make figures`).

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  partition budgets (`doc/budgets.rst`).
- Bit-exact reference model (`model/`) with its vectors (`tests/cases/`).
- RTL of both levels (`rtl/`) with capture decimation, the self-checking
  testbench and the gated-clock bench (`tb/`).
- Constraints by level and mode (`constraints/`), and the flow from
  synthesis through an ECO stage to GDS and hand-off views at both levels
  (`flow/`), driven by `make signoff`.
- Release 1.2 (run r19): SIGNOFF PASS at both levels with the SRAM checks
  derated, the full-load window with the capture running, every project
  script, the release runs and the hand-off.

Open and weak:
- The partition's route ends clean only in the router's 25th iteration:
  one net (`net2037`) still runs against the west edge of bank 3 in lane 1,
  where runs r17 and r18 ended with markers (run r19's record).
- Power and IR rest on the SRAMs' power figures, and paths through the
  SRAMs on their typical-only timing views; both are estimates.
- The mutants that survive the benches are argued in `doc/plan.rst`
  ("Known weaknesses"). At the partition the main bench alone catches 14
  of 20 control mutants, exactly the release bar of 70%.
- The top's SDC lowers the sample and scan inputs' minimum delay by 5 ps at
  FF and 20 ps at SS for the partitions' registers; on the release layout the
  difference is larger (`doc/budgets.rst`). Flat timing, which needs no
  offset, binds and meets hold at both corners.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 and GNU make, and ORFS's
ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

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
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's scripts, in one make process (`-j3`: the top's placement beside the partition's routing, each sign-off beside the next build); it fails when any part fails or did not run |
| `make chain-check` | the placed partition against its floorplan and scan targets |
| `make pictures` | layout pictures of both GDS and congestion maps of the route stage's global route |
| `make scan-shift`, `make reset-x`, `make sram-derate`, `make power-checks`, `make ir-total` | the project's scripts on the final netlists and databases, and the whole-path IR from both levels' sign-off reports (also run by `make signoff`); `make sram-derate-bad` shows the SRAM derate check failing |
| `make stage-times` | each flow stage's wall time against its time-out (`flow/timeouts.mk`) |
| `make handoff` | the hand-off set of one `make signoff` build in `build/handoff/`: merged top GDS, LEF and Liberty of both levels at three corners, netlists, SPEF, SDC and a manifest with checksums and instance counts (`make handoff-bad` shows its check failing) |
| `make figures RUN=NAME` | IR, power and timing tables and maps of one run into `doc/results.rst` and `doc/images/` (`make figures-bad` shows it failing) |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. Run records are in `runs/`.
