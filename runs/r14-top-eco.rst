r14: the capture decimation ECO on the released top
=====================================================

The ECO steps of release 1.1 (``flow/eco.mk``, ``flow/eco/``) on the build
of run r13: the released top database ``build/dpam_top/6_final.odb`` and the
1.0 partition, as ``make signoff`` of commit 0da1703 built them (their
netlists and DEF are release 1.0's). Each step ran by ``make`` at the commit
named with it, with 8 OpenROAD threads. This is not a ``make signoff`` from
a clean checkout: the released levels were taken from run r13's build, and
the ECO steps and sign-off ran on top of them.

**Outcome.** The ECO's steps ran end to end on the released database:
165 cells added and 89 removed by the patch, 14 new scan flops in chain 16,
the level routed whole on the unchanged placement with 0 router markers, no
start cell moved. Its first sign-off failed: the patch left the 14 new
registers' loads undriven, and every new and fill cell's supply pins open,
and flat timing missed hold by 3.4 ps at FF. The first two are fixed in
commits 9cb64e8 and c4bb860; a run of the ECO's steps with both fixes was
started and stopped unfinished (its patch step checked: no undriven input
pin among 24,938). **Release 1.1 is not signed off.**

Trials of the incremental route
-------------------------------

The issue asks for an incremental route of the changed nets on the routed
database. Six trials on this database did not give a routed level; each
read of the router's markers and wires led to the next change.

=====  ========  ==============================================================  ==================================================
trial  commit    what was routed again                                           outcome
=====  ========  ==============================================================  ==================================================
1      (work)    the nets that the patch touched                                 DRT-1231 at an SRAM's ``wd_in`` pin, ten minutes in
2      (work)    and the nets of every changed SRAM                              DRT-1231 at ``u_regs.command_data[2]/D``, a
                                                                                 register beside a new cell
3      (work)    and the nets of every cell within 1.5 um of a new one           484, 102, 99, 95, 94 markers in 72 minutes; stopped
4      7cef84b   and the nets of removed cells and of wires over new cells;      0 markers in 46 minutes, but 1,689 of the 1,945
                 clock root nets without their spacing rule while routing        released nets left without a wire
5      96ea775   as 4, each released net routed globally twice (one pin off,     1,950 then 78 markers; DRT-1231 again at
                 then on)                                                        ``command_data[2]/D``; the second attempt stayed at
                                                                                 78 markers for 60 passes and left 10,378 nets open
=====  ========  ==============================================================  ==================================================

What the markers showed:

- Trial 4's first passes (and trial 3's) kept 46 M1 and 48 M2 metal
  spacing markers. 94 of the 100 markers after its second pass named clock
  root nets (``clknet_0_clk``, ``delaynet_*_clk``, ``clock_delay_*_net``) with
  VDD or VSS: the output pins of the root's buffers stand 25 nm from the
  rail, and the router judged them by the tree's non-default rule (36 nm on
  M1 to M3) wherever a changed net shared a routing tile with them. The
  release's route, which routed those nets itself, never reported them.
  Without the rule on the nets that were not routed again, trial 4 had no M1
  marker and ended with none.
- Trial 4's wire length (228,571 um against the release's 242,360) came from
  open nets: the global router's incremental step routes a changed net again
  only when its pins' places differ from the step's start, so a net that
  lost its wire with its pins in place got no guide. Trial 5 took each such
  net through two incremental steps, one pin off and then on, and every one
  of the 1,945 nets got guides (16,542 in all, against 4,049).
- Trial 5 then stopped with DRT-1231 at the same register pin as trial 2,
  in the router's third pass. Its retry released that cell's nets and
  routed again; it held 78 markers (M2 and M3 end-of-line keep-out and
  shorts at 30 nets) for 60 passes, and the database it left had 10,378
  nets without a wire: a stopped detailed route does not leave the wires
  it had.
- Each detailed route on this database takes 17 minutes for its first pass
  whatever the number of nets (4,049 or 16,542 guides), at about 20 GB.

Trial 4 ran beside a second copy of the same step for 30 minutes (a make
call for another target rebuilt the step), which was stopped; its figures
are those of the copy that ran to the end.

The route that the ECO keeps
----------------------------

Trial 6 (commit 2458109) keeps the ECO's placement and routes the level
whole, as the top's route stage routed the release: every wire is taken up,
the level is routed globally, hold is repaired on global-route wires at the
route stage's 30 ps margin with every start cell locked, and the level is
routed in detail. The clock tree keeps its cells and places, and its wires
are drawn again with their rule. The patch step (``make eco-patch``) took
48.2 minutes::

    cells added    165 (14 registers)
    cells removed  89
    wires removed  17553 nets, routed again whole
    hold repair    123 buffers on global-route wires (margin 30 ps)
    DRC markers    0
    unrouted nets  0
    cells moved    0

The router's markers after each pass (``reports/eco_patch_drc_iterations/``):
2,535 (from the log; pass 0 writes no report), 398, 264, 14, 0, against the
release route's 2,413, 376, 187, 13, 1, 1, 0. Wire length 244,198 um
against 242,360.

The 14 new registers joined their clocks' nearest leaves: the 11 capture
registers the leaf ``clknet_6_36__leaf_u_capture.capture_clk`` at 29.2 to
29.5 um from its buffer, the three register-file bits
``clknet_5_4__leaf_clk_regs`` at 3.3 um (review row E5: within 40 um, none
moved). All 14 went into chain 16 (``clk``), each after the nearest
register of that chain, and the step wrote the ECO's own scan report
(``reports/scan_chains.txt``, review row E4).

The repair step (``make eco-repair``, 50.8 minutes) read the routed level's
extracted wires at SS and FF together: setup +37.8 ps and hold +8.2 ps
before it. The hold margin of 5 ps, the top's own ECO stage margin, found
no hold endpoint to repair; slew and capacitance at the route stage's
margins found 4 slew misses and 5 long wires on the patch's nets, which got
13 buffers, and three patch cells (AO32x1) were sized up. Since it changed
19 nets, the step routed the level whole again: 2,715, 329, 238, 6, 2, 2, 0
markers. After it, on its own extraction::

    before         setup WNS 37.8 ps, hold WNS 8.2 ps (extracted, every corner)
    cells added    13
    cells resized  3
    nets changed   19
    wires removed  17838 nets, routed again whole
    DRC markers    0
    unrouted nets  0
    after          setup WNS 33.3 ps, hold WNS 11.8 ps (extracted, every corner)

The three resized cells are patch cells, not start cells.

The released final stage and views then ran on the ECO database (``make
eco-final``, ``make eco-views``: 2.7 and 1.5 minutes), and ``make
eco-except`` passed (89 removed cells, each a frozen exception). The ECO's
steps took 103.2 minutes in all (stage times from ``logs/*.seconds``:
patch 2,889 s, repair 3,050 s, final 163 s, views 93 s; each under its
time-out with a headroom of 5.5 or more).

The clock tree's arrivals after the final stage (``reports/final_clock.rpt``,
ps; release 1.0 in brackets). Routing the level again moved the
partitions' clock pins at FF closer together:

=======  ====================  =====  =============  ==============  =============
clock    sinks                 count  mean, FF       skew, FF        mean, SS
=======  ====================  =====  =============  ==============  =============
clk      partitions            4      92.2 (98.1)    5.0 (28.9)      143.9 (148.6)
clk      registers             1342   273.3 (271.5)  48.3 (48.3)     443.1 (440.8)
clk      SRAMs                 8      299.6 (295.7)  46.9 (48.9)     475.9 (471.1)
axi_clk  registers             102    276.9 (276.5)  3.1 (2.9)       475.2 (474.6)
=======  ====================  =====  =============  ==============  =============

.. image:: images/r14_dpam_top_eco_route.png
   :width: 160
   :alt: dpam_top after the ECO (run r14)

Scan shift through every chain (``make scan-shift-eco``, on the ECO's own
scan report with chain 16 grown by 14) and the four-state reset on the
patched RTL (``make reset-x-eco``) passed.

Sign-off of this ECO
--------------------

``signoff run signoff/dpam_top_eco.toml --release -j 6`` on the ECO of
commit 2458109 (views recipe of 7cdc447), 18:27 to 19:05::

    SIGNOFF FAIL dpam_top-eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, frozen, grid, ir, levels, record; not applicable: antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  goals        8 of 8 items passed
    FAIL  levels       dpam_chain: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for dpam_top-eco

Figures of the ECO's goals: cells added 301, removed 89, moved 0, resized 0,
nets rerouted 11,899 (of 17,838; sign-off counts the nets whose wires
differ from the release's).

What failed, and the fix of each:

- **structure**: 14 undriven pins (``eco__4447_.A`` and others), the loads of
  the 14 new registers. The patch names a register's output as a "pin"
  reference before it connects that output to the patch's own net; the
  reference made a net for the loads, and the later connection moved the
  register's output off it. **equiv** (30 registers and the four capture
  SRAMs' ``ce_in`` against the synthesized netlist), **rtl** (36 registers
  and 20 SRAM inputs against the RTL) and **gatesim** (every final-netlist
  run reads CAP_CTRL wrong or never ends a capture) failed with it. Commit
  9cb64e8 merges such a net into the patch's net; its patch database has no
  undriven input pin (all 24,938 checked).
- **ir** and **grid**: every new cell and every fill cell (2,098,150 supply
  pins) on no supply net. The released final database is read back from
  its DEF and keeps no global connection rules, so the ECO's
  ``global_connect`` did nothing. Commit c4bb860 gives the repair step the
  top's rules and fails the step on any open supply pin (the released
  database has none).
- **frozen**: ``FILLER_*`` was listed as an exception and matched no change
  (sign-off does not count fill). The list no longer has it; placement
  passed with the 89 removed cells excepted, and no start cell moved.

Passed on this ECO: lock, size, design, bench, coverage, crossings,
parasitics, electrical, slack (setup +33.3 ps, hold +11.3 ps), placement,
corners, power, macros, clocks, exceptions, constrained, sdc, routing
(0 markers), lvs, mutants, drc and goals.

- **levels**: this build had no sign-off run of the partition on its GDS
  (run r13's is in r13's folder); ``make signoff`` runs it. Without it the
  partitions' power is left out of the top's figure (54.6 mW against
  341.7 mW in run r13).
- **record**: no row for ``dpam_top-eco``. A ``--record`` run with the
  figure checks wrote one, and it was not committed, since its netlist had
  the undriven loads and its power lacked the partitions

The project's scripts on this ECO's netlist (``make scan-shift-eco``,
``make reset-x-eco``, ``make power-checks-eco``)::

    SCAN SHIFT PASS: 18 chains, 2716 cycles, 33964 bits compared
    RESET X PASS: control outputs known from cycle 10 to 630, second rst_n at cycle 499, 4 codes a chain
    idle power PASS        (idle 5.33% of full load, limit 15%)
    size dpam_top PASS     (15,474 cells, 1,786 um2, SLVT 0.08%)
    flat timing slow func PASS, slow shift PASS, fast shift PASS
    flat timing fast func FAIL: hold -3.4 ps, 2 endpoints

The flat miss is at FF from ``dfe_sample[0]`` and ``dfe_sample[162]`` into
the capture's tap registers (``u_capture.tap_sample[0]`` and ``[162]``,
-3.4 and -2.7 ps). The new route brought the partitions' clock pins 6 ps
earlier at FF, which moved flat timing's reference, the mean arrival over
every register, from 256.0 to 250.2 ps; the top's own timing, with the
SDC's offsets, passed. The ECO's repair judges hold with the top's SDC and
did not see these two paths. Open: repair them against flat timing, or
give the repair the flat reference (*Partition timing budgets* gives the
means).
