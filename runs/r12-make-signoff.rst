r12: make signoff from a clean checkout, release 1.0
====================================================

Commit 8102dee, one ``make signoff`` in a clean clone with an empty
``build/`` (linked to an empty folder), from RTL to GDS and hand-off views at
both levels, ``signoff run`` in full at each level (``-j 4``, every mode and
corner), then the project's scripts. The flow pins 8 threads a stage. No
file differed from the commit and nothing was built before the run. Commit
8102dee changes only the ``signoff`` target of the Makefile over the inputs
of runs r10 and r11: one make process (``-j3``) now holds both levels, so
the top's synthesis and placement ran beside the partition's tree and
routing, the partition's sign-off beside the top's tree and routing, and the
project's scripts beside the top's sign-off.

Verdicts::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``build/signoff/summary.txt`` of the run::

    dpam_chain exit 0
    scan-shift exit 0
    reset-x exit 0
    power-checks exit 0
    dpam_top exit 0

The run took 3 h 22 min from the clone (21:14) to the summary (00:37).
Stage order as the log printed it: the top's synthesis, the partition's
synthesis, floorplan, placement and tree, its placement views, the top's
floorplan and placement, the partition's route (79.1 min), ECO, final and
views, then the top's tree (2.4 min), route (51.6 min), ECO, final (1.3
min) and views.

Then, on the same build, ``signoff run signoff/NAME.toml --release`` at each
level, each with its own ``--out`` (the release bars: nothing may be open,
only the main bench counts for mutants)::

    signoff run signoff/dpam_chain.toml --release -j 4 --out build/signoff/dpam_chain-release
    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/dpam_top.toml --release -j 4 --out build/signoff/dpam_top-release
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and no check left out. With the main
bench alone, the release runs killed 29 of 30 mutants and 15 of 20 control
mutants at the partition (96.7% and 75%), and 27 of 30 and 18 of 20 at the
top (90% and 90%). The partition's release run took 19 minutes beside the
top's build, the top's 60 minutes beside the top's plain sign-off and the
project's scripts.

**Release 1.0 is commit 8102dee**, from this run.

Partition
---------

The partition's stage scripts had changed since its last clean build
(r08: the placement, route, ECO and final stages that it shares with the
top). Built again from a clean checkout, it came out byte for byte as r08:
the same ``4_cts.odb``, ``5_route.odb``, ``6_final.v`` and ``6_final.def``
(sha256 46c056e26cff, 6aaa23181f0e, 46eda6604a15, 570ba2b0e7c1), and SPEF
files that differ only in their date line. The settings that changed after
r08 are the top's own (bus repeaters, the 80 um wire limit, the capture leaf
split) or leave the partition where it was. The route stage took 79.1
minutes and left 0 markers; the ECO stage found no miss and copied the
routed database::

    before         setup WNS 6.7 ps, hold WNS 4.1 ps (extracted, every corner)
    action         none: no miss, 5_route.odb copied

======================================  ===================================
figure                                  r12 (``signoff run``, dpam_chain)
======================================  ===================================
cells                                   21,999 placed, 18,095 logic, 3,370
                                        registers, 11 SLVT
setup slack, SS / TT / FF (ps)          +14.6 / +120.6 / +177.0
hold slack, SS / TT / FF (ps)           +24.7 / +11.8 / +4.1
clock-pin slew, TT                      32.7 ps (limit 60)
clock skew / insertion, SS              94.0 ps / 263.7 ps
port skew, SS                           22.0 ps
IR drop at peak                         VDD 0.244% (limit 0.4%)
power, full-load window                 71.8 mW (49.4 mW SRAMs, estimate)
wire length                             126,293 um, 0 router markers
die area                                12,713 um2 (goal 12,800)
======================================  ===================================

``record`` passed against the partition's rows in ``runs/signoff.csv``
(figures equal to run r10's to the last digit).

Top
---

The top came out as run r11: the same ``1_synth.v``, ``3_place.odb``,
``4_cts.odb``, ``5_route.odb``, ``6_final.v`` and ``6_final.def``
(sha256 3ef829fa0342, b34a29b965d8, 5d564aaace28, 8f2b90963cc4,
c2c53ec52b3f, 978b1c813887); the GDS differs in its header dates. The ECO
stage found no miss::

    before         setup WNS 40.4 ps, hold WNS 7.5 ps (extracted, every corner)
    action         none: no miss, 5_route.odb copied

======================================  ===================================
figure                                  r12 (``signoff run``, dpam_top)
======================================  ===================================
cells                                   15,262 placed, 1,766 um2, 13 SLVT
setup slack (func, SS)                  +32.6 ps
hold slack (FF)                         +8.9 ps
clock-pin slew, TT                      29.8 ps (limit 60)
port skew                               33.1 ps
IR drop at peak, worst net              1.77% (VSS; limit 2.0%)
power at peak                           341.7 mW (estimate)
wire length                             242,360 um, 0 router markers
die area                                100,000 um2 (goal 100,000)
======================================  ===================================

This is the first ``make signoff`` in which ``record`` passes at the top:
its figures equal the rows that run r11 wrote.

The project's scripts on the final netlists (``make scan-shift``,
``make reset-x``, ``make power-checks``, as the run printed them)::

    SCAN SHIFT PASS: 4 chains, 1718 cycles, 3502 bits compared
    SCAN SHIFT PASS: 18 chains, 2688 cycles, 33474 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain
    FIGURE idle_full_ratio_pct 5.32 (limit 15.0%)
    idle power PASS
    IR dpam_chain PASS
    FIGURE ir_total_VDD_pct 1.272 (top 6.84 mV at the partition pins + partition 2.07 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 1.276 (top 6.87 mV at the partition pins + partition 2.06 mV, limit 3.0%, estimate)
    IR dpam_top PASS
    size dpam_chain PASS
    size dpam_top PASS
    flat timing slow func PASS
    flat timing slow shift PASS
    flat timing fast func PASS
    flat timing fast shift PASS

Hand-off
--------

``make handoff HANDOFF_RUN=r12`` on the same build::

    handoff: dpam_chain                4 in the GDS, 4 in the netlists
    handoff: fakeram7_256x32          36 in the GDS, 36 in the netlists
    handoff: fakeram_256x128           4 in the GDS, 4 in the netlists
    handoff: build/handoff/dpam_top.gds: 4 partitions, 40 SRAMs (31 s)
    handoff: build/handoff/MANIFEST.txt, 21 files, run r12, commit 8102dee1f85f2f6a1cf063bd18d58d4da0340fb4 (clean) (33 s)

``make figures RUN=r12 COMMIT=8102dee`` wrote ``doc/results.rst`` and its
IR maps from this build's sign-off folders and script folders; every figure
there equals run r11's and r10's, as the layouts do.

Worst paths
-----------

The worst path of each level and check in mode ``func``, from the run's
sign-off reports (times in ns); every mode and corner is tabled in
*Bangassou-DPAM results, run r12*, section Timing::

    dpam_chain, setup at SS: tbl_valid (input port) to u_busy_gate.u_icg (clock gating check)
      0.8462 data arrival time, 0.8608 data required time, 0.0146 slack (MET)
    dpam_chain, hold at FF: u_lane0.u_convert_q.binary[6]$_SDFF_PP1_ to u_lane0.bank3_word[23]$_DFF_P_
      0.1980 data arrival time, 0.1939 data required time, 0.0041 slack (MET)
    dpam_top, setup at SS: dfe_sample[105] (input port) to u_chain2 (partition register)
      1.0449 data arrival time, 1.0775 data required time, 0.0326 slack (MET)
    dpam_top, hold at FF: u_capture.capture_count[5]$_SDFFE_PP0P_ to u_regs.command_address[6]$_DFFE_PP_
      0.3354 data arrival time, 0.3265 data required time, 0.0089 slack (MET)

What was not run
----------------

Nothing of ``make signoff`` was left out or run from elsewhere. Checks that
the command judged not applicable, with its reasons: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is listed for rebuilding), ``faults`` (no project
fault is listed) and, at the partition, ``levels`` (it holds no hardened
block). The SRAMs are stand-in abstracts: their timing is typical-only and
derated, and power and IR rest on their power figures, so those figures
are estimates. The mutants that survive the benches are argued in the
design plan ("Known weaknesses").

.. image:: images/r12_dpam_top_route.png
   :width: 300

.. image:: images/r12_dpam_chain_route.png
   :width: 300

Congestion of the route stage's global route on the tree stage's database
(``make pictures``): the top has 9.14% of its gcells over 90% and the
partition 18.55%, and neither has any over 100%.

.. image:: images/r12_dpam_top_congestion.png
   :width: 300

.. image:: images/r12_dpam_chain_congestion.png
   :width: 300
