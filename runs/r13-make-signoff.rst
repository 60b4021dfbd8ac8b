r13: make signoff from a clean checkout, release 1.0.1
======================================================

Commit 0da1703, one ``make signoff`` in a clean clone with an empty
``build/`` (linked to an empty folder), on a machine of the project's kind
(15 cores, 47 GB), with nothing else running until the partition's route
had ended. Commit 0da1703 changes only the flow's time-outs over release
1.0 (commit 8102dee): one table of time-outs in ``flow/timeouts.mk``, 280
minutes for the route and ECO stages, every stage's wall time written
beside its log, and the route stage keeps the router's markers of each
iteration. The build of commit 8102dee had been stopped on another machine
of this kind by the old 90-minute stage time-out, in the third iteration of
the partition's detailed route.

Verdicts and the summary of the run::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    STAGE TIMES PASS: 23 stages, least headroom 3.40
    dpam_chain exit 0
    scan-shift exit 0
    reset-x exit 0
    power-checks exit 0
    dpam_top exit 0

The run took 3 h 49 min, from 07:46 to 11:35. **Release 1.0.1 is commit
0da1703**, from this run. Its layout is release 1.0's.

Same databases as release 1.0
-----------------------------

Both levels came out as run r12, checked by sha256 against r12's record:

===========  ==================================================  ===============
level        equal to r12                                        differs
===========  ==================================================  ===============
dpam_chain   ``4_cts.odb``, ``6_final.v``, ``6_final.def``       ``5_route.odb``
dpam_top     ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,      ``5_route.odb``
             ``6_final.v``, ``6_final.def``
===========  ==================================================  ===============

The route stage's database now also stores the router's markers of each
iteration, one marker category a pass ("DRC - iter 1" to "DRC - iter 8" at
the partition, with 1,066 markers in the first). That is the only change to
the route stage, and the final DEF and netlist, which the final database,
GDS and views are read from, are byte for byte r12's. Sign-off's figures
equal r12's to the last digit, and ``record`` passed at both levels against
``runs/signoff.csv`` as it stands.

Stage times and time-outs
-------------------------

``make stage-times`` (printed by ``make signoff``) tables each stage's wall
time against its time-out. The two route stages take 147 of the run's 229
minutes::

    stage                             minutes  time-out  headroom exit
    dpam_chain/route                     82.3       280      3.40    0
    dpam_top/route                       64.7       280      4.33    0
    dpam_top/cts                          3.5        90     25.35    0
    dpam_top/final                        3.2        90     27.98    0
    dpam_chain/cts                        2.4        90     37.76    0
    dpam_chain/final                      1.7        90     52.43    0
    (17 more stages, each 1.7 minutes or less)
    STAGE TIMES PASS: 23 stages, least headroom 3.40

The partition's route stage has taken 38 minutes (r06), 85.2 (r08), 79.1
(r12), 93 (the stopped 1.0 build, resumed on its machine) and 82.3 (here).
The spread is the machines' speed: the flow is deterministic and pins 8
threads a stage.

Sign-off ran with ``-j 4``. Its longest checks, by the seconds in each
level's ``report.json``, and its longest single tool runs, by the times of
their logs (``scripts/tool_times.py``):

==========  =========================================  ============================================
level       longest checks (s)                         longest tool runs (s)
==========  =========================================  ============================================
dpam_chain  mutants 1,386, drc 1,372, ir 1,288,        yosys-abc (rtl) 334, bench (power) 226,
            gatesim 1,264                              openroad (timing audit, SS) 150
dpam_top    drc 3,627, mutants 2,363, ir 1,638,        yosys-abc (rtl) 898, yosys-abc (mutant
            macros 1,383                               proof) 306, openroad (ir, VDD) 228
==========  =========================================  ============================================

A check is made of many tool runs, and each run has its own time-out, which
``patience`` multiplies (2 at the partition, 4 at the top): a DRC run gets
90 minutes before that, an OpenROAD run 60 and a simulation 10 plus the
bench's time. The longest run of each kind here is far inside its time-out.

Partition detailed route
------------------------

The partition's route stage took 82.4 minutes: global route with its tree
and timing repairs 24 minutes, detailed route 58.5. The router needed nine
iterations. The first three took 40 of the 58.5 minutes and brought the
markers from 6,413 to 39; iteration 6, whose larger search window fixed the
last markers at the banks' pins, took 8.9 more::

    iteration        0      1      2      3     4     5     6     7     8
    markers       6413   1066    827     39     9     9     2     2     0
    minutes       14.7   15.6    9.4    6.5   1.4   1.3   8.9   0.0   0.6

The router writes no marker file for iteration 0, so its markers are known
by type and layer only, from the log. They are the usual first-pass misses
of dense cell rows on the lower layers: end-of-line keep-out on M2 (1,716),
M2 rechecks (1,058), metal spacing on M3 (790), shorts on M2 (384) and
end-of-line spacing on M2 (308). From iteration 1 on, the route stage keeps
each iteration's markers (``reports/route_drc_iterations``), and
``scripts/route_markers.py`` sorts them by region of the floorplan:

=========  =======  ==========  ============  =============  ==============  ===========
iteration  markers  east third  other logic   beside a bank  bank channel    bank pins
=========  =======  ==========  ============  =============  ==============  ===========
1          1,066    528         257           147            114             20
2          827      471         162           121            62              11
3          39       24          7             0              2               6
4, 5       9        1           1             0              1               6
6, 7       2        0           0             0              0               2
=========  =======  ==========  ============  =============  ==============  ===========

Half of the early markers lie in the east third of the core, where the
barrel shifters' wide, short-range logic fills the rows, mostly M2 and M3
end-of-line and spacing conflicts between cell pins. They cost the long
early iterations. The channels between facing banks hold about a tenth of
them and clear by iteration 3. The last markers, which keep the router
going from iteration 4 to 8, sit at the banks' M4 pins: pin access to the
SRAMs. The first cause is spread over the whole east third and the second
is two pins, so neither has a small layout change that is clearly right.
The layout stays as signed off in release 1.0.

The top's detailed route took 7 iterations (2,413 markers after the first,
0 after the last) and the route stage 64.7 minutes, against 51.6 in run r12.

Figures
-------

The figures equal r12's (see its record for the full tables):

======================================  ======================  ======================
figure                                  dpam_chain              dpam_top
======================================  ======================  ======================
setup slack, func, SS                   +14.6 ps                +32.6 ps
hold slack, FF                          +4.1 ps                 +8.9 ps
IR drop at peak, VDD / VSS              0.244% / 0.238%         1.506% / 1.774%
power, full-load window (estimate)      71.8 mW                 341.7 mW
wire length, router markers             126,293 um, 0           242,360 um, 0
congestion, gcells over 90% / 100%      18.55% / 0              9.14% / 0
======================================  ======================  ======================

The project's scripts on the final netlists, as the run printed them::

    SCAN SHIFT PASS: 4 chains, 1718 cycles, 3502 bits compared
    SCAN SHIFT PASS: 18 chains, 2688 cycles, 33474 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain
    FIGURE idle_full_ratio_pct 5.32 (limit 15.0%)
    FIGURE ir_total_VDD_pct 1.272 (top 6.84 mV at the partition pins + partition 2.07 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 1.276 (top 6.87 mV at the partition pins + partition 2.06 mV, limit 3.0%, estimate)
    size dpam_chain PASS
    size dpam_top PASS
    flat timing slow func PASS
    flat timing slow shift PASS
    flat timing fast func PASS
    flat timing fast shift PASS

Sign-off's own IR figures summed over the levels at 1.25 times peak, which
later commits make the whole-path target (``make ir-total`` on this
build)::

    FIGURE ir_total_VDD_pct 2.188 (1.25 x (dpam_top 1.506% + dpam_chain 0.244%) at peak, 15.26 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 2.516 (1.25 x (dpam_top 1.774% + dpam_chain 0.238%) at peak, 17.59 mV, limit 3.0%, estimate)
    IR TOTAL PASS

.. image:: images/r13_dpam_top_route.png
   :width: 160

.. image:: images/r13_dpam_chain_route.png
   :width: 300

The layout pictures are drawn by the later picture script (no text, SRAM
outlines, one colour a signal layer, no power nets); the congestion maps of
both levels are ``images/r13_dpam_chain_congestion.png`` and
``images/r13_dpam_top_congestion.png``.

What was not run
----------------

``signoff run --release`` and ``make handoff`` were not run on this build:
release 1.0.1 changes no layout, so release 1.0's release runs and
hand-off set (run r12) stand for its layout. Checks that the command judged
not applicable are those of r12, with the same reasons.
