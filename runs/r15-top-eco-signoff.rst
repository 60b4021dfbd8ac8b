r15: the capture decimation ECO with its fixes, and its sign-off
===================================================================

The ECO steps of release 1.1 run again on the build of run r13 (the
released top database and the 1.0 partition, as ``make signoff`` of commit
0da1703 built them), now with the fixes that run r14's first sign-off asked
for. Each step ran by ``make eco`` with 8 OpenROAD threads:

=======  ========  ===================================================================
step     commit    what it adds over run r14
=======  ========  ===================================================================
patch    9cb64e8   a pin reference that meets a net already made brings that net's
                   loads onto the patch's net (r14 left the 14 new registers' loads
                   undriven)
repair   9902458   the top's global connection rules before the last
                   ``global_connect``, and a stop on any open supply pin (c4bb860);
                   sample and scan input hold judged from the mean clock arrival
                   over every register (9902458)
final    9902458   none (the released final stage and views)
=======  ========  ===================================================================

Commit cfc9b16 changes only the order of ``make signoff``'s parts. This is
not a ``make signoff`` from a clean checkout: the released levels were taken
from run r13's build, and the ECO's steps and sign-off ran on top of them.
Sign-off's ``levels`` check read run r13's sign-off of the partition, whose
folder was copied into this build beside the partition's GDS (the same
file, sha256 ``0f3a34cf...``, as run r13's).

**Outcome.** ``signoff run signoff/dpam_top_eco.toml --release`` passes on
this ECO: SIGNOFF PASS dpam_top-eco, 31 checks, with the ECO's goals (cells
added 300, removed 89, moved 0, resized 0, nets rerouted 11,900). Every
project script passes on its netlist, flat timing included (+1.6 ps of hold
at FF). This is the ECO's layout signed off on run r13's build; the done
criterion of release 1.1, one ``make signoff`` from a clean checkout, is a
run of its own (run r16).

The ECO's steps
---------------

The patch step (``make eco``, 50.6 minutes, 3,035 s)::

    cells added    165 (14 registers)
    cells removed  89
    wires removed  17553 nets, routed again whole
    hold repair    104 buffers on global-route wires (margin 30 ps)
    DRC markers    0
    unrouted nets  0
    cells moved    0

Router markers after each pass: 2,556, 424, 265, 9, 0; wire length
244,429 um. No input pin of the patch database is undriven (24,938
checked). The 14 new registers joined their clocks' nearest leaves: the 11
capture registers ``clknet_6_36__leaf_u_capture.capture_clk`` and
``clknet_6_38__leaf_u_capture.capture_clk`` at 26.2 to 29.4 um from the
leaf's buffer, the three register-file bits ``clknet_5_5__leaf_clk_regs``
at 5.2 to 5.3 um (within 40 um, none moved). All 14 went into chain 16.

The repair step (56.4 minutes, 3,385 s) first derives the minimum input
delay of the sample and scan inputs from the mean clock arrival over every
register (see *Partition timing budgets* for the method), then repairs on
its own extraction at SS and FF together::

    clk means      slow: reference register 443.1 ps, top registers 442.1 ps (1350), partition clk pins 144.8 ps + 243.0 ps inside (13512 registers), every register 392.8 ps, offset 50.4 ps
    clk means      fast: reference register 270.0 ps, top registers 272.1 ps (1350), partition clk pins 93.0 ps + 150.9 ps inside (13512 registers), every register 246.5 ps, offset 23.5 ps
    input hold     dfe_* and scan_in* minimum input delay -23.5 ps from the SDC's reference register (fast corner's offset; the SDC has -5)
    before         setup WNS 34.1 ps, hold WNS -5.7 ps (extracted, every corner)
    cells added    31
    cells resized  3
    nets changed   55
    wires removed  17789 nets, routed again whole
    DRC markers    0
    unrouted nets  0
    open supplies  0 supply pins on no net
    after          setup WNS 31.7 ps, hold WNS -2.4 ps (extracted, every corner)

The three resized cells are patch cells (AO32x1 to AO32x2), not start cells.
Router markers after each pass of its whole route: 2,698, 386, 242, 5, 0;
wire length 244,264 um. The hold figure after the step is against the
step's own reference for the input ports: the capture's tap registers
``u_capture.tap_sample[2]``, ``[1]`` and ``[30]`` read -2.4, -2.3 and
-0.3 ps there. The step repairs before its last route and does not repair
again after it, and the route moved those paths by several ps. Against the
SDC's reference the released final stage reads no negative slack at SS or
FF (``reports/final.rpt``), and flat timing, below, meets hold with
+1.6 ps.

The released final stage (137 s) and views (36, 42 and 33 s) followed, and
``make eco-except`` passed (89 removed cells, each a frozen exception).

The clock tree's arrivals after the final stage (``reports/final_clock.rpt``,
ps; run r14 and release 1.0 in brackets):

=======  ====================  =====  =====================  ====================  =====================
clock    sinks                 count  mean, FF               skew, FF              mean, SS
=======  ====================  =====  =====================  ====================  =====================
clk      partitions            4      92.0 (92.2, 98.1)      5.3 (5.0, 28.9)       143.5 (143.9, 148.6)
clk      registers             1342   273.2 (273.3, 271.5)   48.4 (48.3, 48.3)     442.8 (443.1, 440.8)
clk      SRAMs                 8      298.4 (299.6, 295.7)   44.3 (46.9, 48.9)     474.2 (475.9, 471.1)
axi_clk  registers             102    277.0 (276.9, 276.5)   3.1 (3.1, 2.9)        475.3 (475.2, 474.6)
=======  ====================  =====  =====================  ====================  =====================

.. image:: images/r15_dpam_top_eco_route.png
   :width: 160
   :alt: dpam_top after the ECO (run r15)

Timing before and after
-----------------------

Sign-off's slack at the top (all corners and both modes):

==============  ==========================  ==========================
figure          release 1.0 (r12, r13)      ECO (r15)
==============  ==========================  ==========================
setup           +32.6 ps                    +31.7 ps
hold            +8.9 ps                     +12.9 ps
wire length     242,360 um                  244,264 um (router)
cells (top)     15,262 (size report, r13)   15,473
==============  ==========================  ==========================

The project's scripts on the ECO netlist
----------------------------------------

``make scan-shift-eco``, ``make reset-x-eco`` and ``make power-checks-eco``
on this run's netlist::

    SCAN SHIFT PASS: 18 chains, 2716 cycles, 33964 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain
    idle power PASS        (idle 5.34% of full load, limit 15%)
    size dpam_top PASS     (15,473 cells, 1,786 um2, SLVT 0.08%); all levels 103,469 cells, SLVT 0.06%
    flat timing slow func PASS, slow shift PASS, fast func PASS, fast shift PASS

Flat timing's worst hold: +1.6 ps at FF and +11.6 ps at SS in function
mode (``u_capture.tap_sample[2]`` at FF), +25.2 and +64.0 ps in shift mode.
Its means over every register are 250.0 ps at FF and 400.1 ps at SS (the
top's registers 272.9 and 442.1 ps).

Sign-off of this ECO
--------------------

``signoff run signoff/dpam_top_eco.toml --record --only
bench,design,size,placement,power,routing,slack,exceptions,constrained,goals``
(21:09 to 21:17) wrote the row ``dpam_top-eco`` of ``runs/signoff.csv``
(commit c9509ad). Its goals item erred, since the figures of the goals come
from the frozen check, which that run left out; the release run below
judged them.

``signoff run signoff/dpam_top_eco.toml --release -j 4`` (21:17 to 22:22,
on the working tree of commit c9509ad: documents changed only)::

    PASS  frozen       6 of 6 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  rtl          6 of 6 items passed, 870 s
    PASS  grid         7 of 7 items passed, 679 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 2113 s
    PASS  drc          3 of 3 items passed, 3860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dpam_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every other check passed too: lock, size, design, structure, crossings,
coverage, bench, placement, power (341.7 mW with the four partitions),
parasitics, electrical, slack (setup +31.7 ps, hold +12.9 ps), corners,
lvs, clocks, constrained, exceptions, sdc, routing and macros. The goals'
figures: cells added 300 (165 patch cells, 104 hold buffers of the patch
step's route, 31 of the repair), removed 89, moved 0, resized 0, nets
rerouted 11,900 (sign-off counts the nets whose wires differ from the
release's, of 17,789 routed again).

``levels`` read the partition's sign-off of run r13 (see above), whose
power it adds to the top's: 341.7 mW against 341.7 mW for release 1.0.

``make ir-total IR_TOTAL_TOP=build/signoff/dpam_top-eco/report.json``, the
whole-path drop at 1.25 times peak from sign-off's worst drop at each
level::

    FIGURE ir_total_VDD_pct 2.188 (1.25 x (dpam_top-eco 1.506% + dpam_chain 0.244%) at peak, 15.26 mV, limit 3.0%, estimate)
    FIGURE ir_total_VSS_pct 2.516 (1.25 x (dpam_top-eco 1.774% + dpam_chain 0.238%) at peak, 17.59 mV, limit 3.0%, estimate)
    IR TOTAL PASS

``make handoff-eco HANDOFF_RUN=r15`` built the hand-off set of this build
(``build/handoff-eco/``: the merged top GDS with 4 partitions and 40 SRAMs,
views of both levels, a manifest of 21 files; it names the working tree of
commit c9509ad as modified, since the documents were being written).

What stays weak
---------------

- Flat hold at FF is met with 1.6 ps, below the repair's 5 ps margin: the
  repair step fixes hold before its last whole route and does not check
  it after that route against the flat reference.
- The repair step keeps the FF offset at SS (one minimum input delay serves
  both corners); flat timing at SS shows 11.6 ps of hold slack.
- The partition's internal mean is measured on its stand-alone netlist,
  3.5 ps earlier at FF than inside the hierarchy (*Partition timing
  budgets*); the offset is conservative by as much.
- Each of the ECO's two whole routes takes about 20 minutes of detailed
  routing at 20 GB; the issue asked for an incremental route, which did
  not converge (run r14's record).
