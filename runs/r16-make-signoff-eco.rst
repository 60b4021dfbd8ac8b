r16: make signoff from a clean checkout with the ECO, release 1.1
==================================================================

One ``make signoff`` in a clean clone of commit cfc9b16 with an empty
``build/`` (linked to an empty folder), on a machine of the project's kind
(15 cores, 47 GB), started at 19:54. The run shared the machine with run
r15's ECO repair and sign-off until 22:22 and with a CI run from 22:24 to
22:44, so its stages ran slower than alone. At 21:20, while the partition
was routing, the clone was fast-forwarded to commit c9509ad, which adds
only the ``dpam_top-eco`` rows of ``runs/signoff.csv`` (run r15's record
run); nothing that is built or run reads that file except sign-off's
``record`` check, which ran later. **Release 1.1 is commit c9509ad**, from
this run. Its partition and its 1.0 top are release 1.0's, and its ECO top
is the layout that run r15 signed off, byte for byte.

Verdicts and the summary of the run::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpam_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS: 18 chains, 2716 cycles, 33964 bits compared          (ECO top)
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain   (patched RTL)
    FIGURE idle_full_ratio_pct 5.34 (limit 15.0%)                          (ECO top)
    flat timing slow func PASS, slow shift PASS, fast func PASS, fast shift PASS   (ECO top)
    FIGURE ir_total_VDD_pct 2.188 (1.25 x (dpam_top-eco 1.506% + dpam_chain 0.244%) at peak, 15.26 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 2.516 (1.25 x (dpam_top-eco 1.774% + dpam_chain 0.238%) at peak, 17.59 mV, limit 3.0%, estimate)
    STAGE TIMES PASS: 29 stages, least headroom 3.12
    dpam_chain exit 0
    scan-shift exit 0
    reset-x exit 0
    power-checks exit 0
    dpam_top exit 0
    dpam_top-eco exit 0
    scan-shift-eco exit 0
    reset-x-eco exit 0
    power-checks-eco exit 0
    ir-total exit 0
    ir-total-eco exit 0

``make signoff`` exited 0 at 02:01, 6 h 7 min after it started (the
lines marked with a level in brackets are taken from the parts' logs; the
project's scripts on the 1.0 top passed as in run r13). Flat timing of the
ECO top: worst hold +1.6 ps at FF and +11.6 ps at SS in function mode,
+25.2 and +64.0 ps in shift mode, as in run r15. The figures generator
(``scripts/figures.py`` of commit 5a5fe4a, which reads the top's sign-off
name; the run's commit predates it) wrote ``doc/results-eco.rst`` from this
build.

Same databases as releases 1.0 and r15
--------------------------------------

Checked by sha256 against run r13's build (release 1.0's databases) and run
r15's ECO. The ECO top's GDS has the same size and differs in 968 of its
144,544,566 bytes, from byte 16 on: the write dates that GDS keeps in its
library and cell headers.

================  ============================================================  ===============
level             equal                                                         differs
================  ============================================================  ===============
dpam_top (1.0)    ``6_final.v``, ``6_final.def``, ``6_final.odb``
                  (the ECO's start), against r13
ECO top           ``eco_patch.txt``, ``eco_2_route.odb``, ``5_eco.odb``,        ``6_final.gds``
                  ``6_final.v``, ``6_final.def``, against r15                   (dates)
================  ============================================================  ===============

The ECO's steps gave run r15's figures: patch 165 cells added (14
registers), 89 removed, 104 hold buffers, router markers 2,556, 424, 265,
9, 0; repair 31 cells added, 3 patch cells resized, markers 2,698, 386, 242,
5, 0; setup +31.7 ps after the repair; 0 unrouted nets, 0 open supply pins,
0 start cells moved.

Stage times
-----------

``make stage-times`` (printed by ``make signoff``)::

    stage                             minutes  time-out  headroom exit
    dpam_chain/route                     89.7       280      3.12    0
    dpam_top/route                       70.1       280      3.99    0
    dpam_top/eco_patch                   50.9       280      5.50    0
    dpam_top/eco_repair                  46.5       280      6.03    0
    dpam_chain/cts                        3.6        90     24.66    0
    dpam_top/eco_final                    3.0        90     30.17    0
    (23 more stages, each 2.6 minutes or less)
    STAGE TIMES PASS: 29 stages, least headroom 3.12

Release runs and hand-off
-------------------------

On the same build, after ``make signoff``'s own sign-off runs had written
their reports (the partition's at 21:59, the ECO top's at 01:37), each in
its own folder and beside the build's later steps:

``signoff run signoff/dpam_chain.toml --release -j 4 --out
build/signoff/dpam_chain-release`` (22:00 to 22:40)::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dpam_top_eco.toml --release -j 4 --out
build/signoff/dpam_top-eco-release`` (00:33 to 01:37, beside ``make
signoff``'s own sign-off of the ECO top)::

    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  frozen       6 of 6 items passed, 429 s
    PASS  slack        36 of 36 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  clocks       13 of 13 items passed, 1003 s
    PASS  rtl          6 of 6 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 2594 s
    PASS  drc          3 of 3 items passed, 3728 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dpam_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

(excerpt; every other check passed too). The ECO's goals in both runs: cells added 300, removed 89, moved 0,
resized 0, nets rerouted 11,900; setup +31.7 ps, hold +12.9 ps; power
341.7 mW with the four partitions; wire length 244,265 um. The figures
equal the ``dpam_top-eco`` row of ``runs/signoff.csv`` (run r15), and
``record`` passed.

``make handoff-eco HANDOFF_RUN=r16`` then built the 1.1 hand-off set::

    handoff: dpam_chain                4 in the GDS, 4 in the netlists
    handoff: fakeram7_256x32          36 in the GDS, 36 in the netlists
    handoff: fakeram_256x128           4 in the GDS, 4 in the netlists
    handoff: build/handoff-eco/dpam_top.gds: 4 partitions, 40 SRAMs (32 s)
    handoff: build/handoff-eco/MANIFEST.txt, 21 files, run r16, commit c9509ad0aaa9c4dafdce1eb6a072d54a15181026 (clean) (35 s)

What stays weak
---------------

The weaknesses of run r15's ECO stand, since this is its layout: flat hold
at FF is met by 1.6 ps, below the repair's 5 ps margin, because the repair
fixes hold before its last whole route; the repair keeps the FF input
offset at SS; and the ECO routes the level whole, not incrementally (run
r14's record).
