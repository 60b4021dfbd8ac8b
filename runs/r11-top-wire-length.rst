r11: top with a wire-length limit and split capture leaves
==========================================================

Commit f357072, ``make top-final top-views`` from synthesis (the top's
settings file changed) on run r08's partition, kept by ``-o`` as in r10.
Then one whole ``signoff run signoff/dpam_top.toml --record`` (``-j 6``) and
the project's scripts.

Cause and fix
-------------

Run r10 left two classes open, and both came from wires that the repairs
judged on estimates far below the extracted ones.

Table bus slew. In r10 every pin over the limit was the input of a pair
repeater, driven by a BUFx2 that repair had placed beside the loader, up to
172 um away. On that net the placement estimate read 295 ps at SS and the
extraction 461 ps. The extracted wire had 3.5 kohm and 42.7 fF, against the
estimate's 5.5 kohm and 29.8 fF: 128 wires run side by side, and their
coupling raises the capacitance to 0.25 fF/um, 43% over the estimate's
0.173 fF/um. Since the driver's resistance dominates, the capacitance sets
the slew. The top now has repair keep every wire under 80 um
(``max_wire_length`` in its settings, passed to ``repair_design`` at
placement and in the route stage), so no segment depends on its estimate
alone.

Capture clock slew. ``u_capture.corrected[55]`` sat on a leaf of nine
registers spread over 133 um of the column. The placement estimate read
10 ps of slew there and the extraction 103 ps at SS (98 ps at TT). Eight
leaves of the capture tree were wider than 40 um. The top's clock plan now
cuts such a leaf into groups of registers within 40 um along its long side
and gives each group a copy of the leaf buffer fed from the same net, so
every register keeps its number of stages. The tree stage split 8 leaves
with 10 buffers, and the route stage then found no clock pin over 45 ps on
global-route wires.

Flow
----

The wire-length limit inserted 923 buffers in 723 nets at placement and 226
in the route stage. The tree stage split 8 capture leaves with 10 buffers.
The route stage added 1,363 hold buffers and routed with 0 markers; its
first pass left 2,413 violations and the router needed more passes than in
r10 (58.6 minutes against 52.2). The ECO stage found no miss::

    before         setup WNS 40.4 ps, hold WNS 7.5 ps (extracted, every corner)
    action         none: no miss, 5_route.odb copied

Final: 15,262 cells, 1,766 um2 of cells, 61.5% utilization.

Sign-off
--------

A first whole run (``-j 6``) passed ``electrical`` and ``clocks`` on every
item and failed both only on their pending rows, which no longer matched a
miss. It was stopped, the rows were removed, and the whole run was started
again on the same build with ``--record``::

    PASS  size, structure, design, equiv, bench, placement, coverage, gatesim
    PASS  crossings, parasitics, electrical, slack, corners, rtl, power, grid
    PASS  clocks (13 of 13), exceptions, constrained, sdc, mutants, lvs
    PASS  routing, macros, ir (2 of 2), drc (3 of 3), levels, goals
    SIGNOFF PASS dpam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the top's rows to ``runs/signoff.csv``. The run's figures:

================================  =============================
figure                            value
================================  =============================
setup slack                       +32.6 ps (func, SS)
hold slack                        +8.9 ps (FF)
clock-pin slew at TT              29.8 ps (limit 60)
worst slew at SS                  229.8 ps (limit 320)
port skew                         33.1 ps
static IR at peak, VDD / VSS      1.51% / 1.77% (limit 2.0%)
power at peak                     341.7 mW (estimate)
die area                          100,000 um2 (goal 100,000)
================================  =============================

The project's scripts on the final netlists all pass (``make power-checks``,
``make scan-shift``, ``make reset-x``)::

    idle power PASS        idle_full_ratio_pct 5.32 (limit 15.0%)
    IR dpam_top PASS       ir_total_VDD_pct 1.272, ir_total_VSS_pct 1.276 (limit 3.0%)
    size dpam_top PASS     size_all_slvt_pct 0.06, size_channel_max_um 8.02
    flat timing slow func PASS, slow shift PASS, fast func PASS, fast shift PASS
    SCAN SHIFT PASS: 18 chains, 2688 cycles, 33474 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630

Before and after
----------------

====================================  ===================  ===================
item                                  r10                  r11
====================================  ===================  ===================
sign-off verdict                      FAIL, 25 passed      PASS, 29 passed
slew at SS                            34 pins, 460.6 ps    met, worst 229.8 ps
clock-pin slew at TT                  98.1 ps, 3 pins      met, worst 29.8 ps
setup / hold (sign-off)               met / met            +32.6 / +8.9 ps
IR at peak, VDD / VSS                 1.51% / 1.77%        1.51% / 1.77%
cells at the top                      14,135               15,262
congestion over 90% (tree stage)      8.4% of gcells       9.1% of gcells
====================================  ===================  ===================

Release bars, as a trial
------------------------

Both configurations were run whole with ``--release`` on the same builds
(the top of this run, the partition of run r08), where an open item fails
and only the main bench counts for mutants::

    SIGNOFF PASS dpam_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are not the release: that needs the same passes on one clean build.

A check of the shared stage scripts: the partition's placement, run again
from a clean clone of commit 2cb602c on r08's floorplan database, gave a
``3_place.odb`` byte for byte equal to r08's (sha256 1017501780...). Its
tree, route, ECO and final stages were not run again.

What was not run
----------------

This is not a ``make signoff`` from a clean checkout: the top was built on
run r08's partition, kept by ``-o``, and the partition's sign-off is run
r10's on that layout. The stage scripts that the partition shares changed
after r08 (placement, route, ECO and final stages), and its next build from
a clean checkout must show that they leave it as it was.

.. image:: images/r11_dpam_top_route.png
   :width: 300

.. image:: images/r11_dpam_top_congestion.png
   :width: 300

