r19: make signoff of release 1.2
================================

One ``make signoff`` in a clean clone of commit 4ff6224 with an empty
``build/``, on a machine of the project's kind (15 cores, 47 GB), from
19:54 to 21:26 (1 h 32 min). Nothing was changed in the clone during the run.
Commit 4ff6224 keeps M4-M5 vias 60 nm clear of every bank's east and west
edge in the partition (run r18's record). **Release 1.2 is commit
4ff6224** (tag v1.2), from this run.

Verdicts and the summary of the run::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN SHIFT PASS: 4 chains, 1718 cycles, 3502 bits compared
    SCAN SHIFT PASS: 18 chains, 2716 cycles, 33964 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain
    SRAM DERATE PASS: 672 SRAM checks at 1.10 times their library time      (each partition mode)
    SRAM DERATE PASS: 1440 SRAM checks at 1.10 times their library time     (each top mode)
    FIGURE idle_full_ratio_pct 5.19 (limit 15.0%)
    flat timing slow func PASS, slow shift PASS, fast func PASS, fast shift PASS
    FIGURE ir_total_VDD_pct 2.174 (1.25 x (dpam_top 1.506% + dpam_chain 0.233%) at peak, 15.16 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 2.513 (1.25 x (dpam_top 1.773% + dpam_chain 0.238%) at peak, 17.57 mV, limit 3.0%, estimate)
    STAGE TIMES PASS: 23 stages, least headroom 9.42
    dpam_chain exit 0
    scan-shift exit 0
    reset-x exit 0
    sram-derate exit 0
    power-checks exit 0
    dpam_top exit 0
    ir-total exit 0

Partition route
---------------

The router's markers by iteration::

    1090 707 22 4 4 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0

From the sixth iteration the one marker left was ``net2037`` again, now an
M2 wire end 13 nm from bank 3's west edge in lane 1 (M2 spacing to the
SRAM's blockage), and the router cleared it in its 25th iteration. The
stage took 29.7 minutes with no reroute round. So the V4 strips removed
the via that runs r17 and r18 could not move, but the net still runs
against that bank edge, and the route ends clean only once the router
finds its way past it. A wider strip, which also bars M1 to M3 and M5
along the bank edges, was started as a run of its own (branch commit
851de9a, not on main) and stopped at its first routing iteration when this
run's route came out clean.

Figures
-------

==========================  ==================  ==================
figure (sign-off)           dpam_chain          dpam_top
==========================  ==================  ==================
setup slack                 +12.3 ps            +11.6 ps
hold slack                  +5.4 ps             +15.9 ps
power at peak               71.7 mW             347.4 mW
static IR at peak           0.233% / 0.238%     1.51% / 1.77%
routed cells                21,867              15,482
==========================  ==================  ==================

The partition's setup slack is 2.3 ps below release 1.0's (+14.6 ps) with
the SRAM checks at 55 ps, and the top's worst setup path is the reset of
chain 2 into ``u_chain0`` at SS, as in run r17. Peak power is 1.7% above
release 1.0's 341.7 mW, since the capture now runs through the whole
full-load window (14,955.4 to 15,822.9 ns, 976 cycles).

Project scripts on this build: scan shift of 4 partition chains and 18 top
chains (2,716 cycles, 33,964 bits compared), the four-state reset, SRAM
derate (672 checks in each mode at the partition, 1,440 at the top, each
at 1.10 times its library time), idle power 5.19% of full load, flat
timing in both modes at SS and FF with no violating endpoint, and
whole-path IR of 2.17% VDD and 2.51% VSS at 1.25 times peak (limit 3%).

Stage times (``make stage-times``, printed by ``make signoff``)::

    stage                             minutes  time-out  headroom exit
    dpam_chain/route                     29.7       280      9.42    0
    dpam_top/route                       23.9       280     11.72    0
    dpam_top/cts                          1.3        90     71.05    0
    dpam_top/final                        1.3        90     71.05    0
    dpam_chain/cts                        1.1        90     80.60    0
    (18 more stages, each 0.8 minutes or less)
    STAGE TIMES PASS: 23 stages, least headroom 9.42

Release runs and hand-off
-------------------------

On the same build, each in its own folder beside ``make signoff``'s own
sign-off runs:

``signoff run signoff/dpam_chain.toml --release -j 4 --out
build/signoff/dpam_chain-release``::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dpam_top.toml --release -j 4 --out
build/signoff/dpam_top-release``::

    PASS  gatesim      24 of 24 items passed, 317 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(excerpt; every other check passed too). The main bench alone caught 96.7%
and 70.0% of the partition's mutants (all, control; release bars 85% and
70%) and 90.0% and 95.0% of the top's.

``make handoff HANDOFF_RUN=r19`` then built ``build/handoff``::

    handoff: dpam_chain                4 in the GDS, 4 in the netlists
    handoff: fakeram7_256x32          36 in the GDS, 36 in the netlists
    handoff: fakeram_256x128           4 in the GDS, 4 in the netlists
    handoff: build/handoff/dpam_top.gds: 4 partitions, 40 SRAMs (10 s)
    handoff: build/handoff/MANIFEST.txt, 21 files, run r19, commit 4ff6224628290d09ce2bf7a04a2479ea64fcca19 (clean) (10 s)

Layout pictures: ``runs/images/r19_dpam_chain_route.png``,
``runs/images/r19_dpam_top_route.png``, and the partition's congestion map
at its route stage's global route, ``runs/images/r19_dpam_chain_congestion.png``.
