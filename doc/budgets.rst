Partition timing budgets
========================

``dpam_chain`` is timed alone against port budgets that we derive from the
top's. Every budget counts from the mean clock arrival at the partition's own
registers, like the top's, so a top budget and the partition budget derived
from it describe the same path seen from the two sides. The clock is 888.8 ps
with 27 ps of setup uncertainty, and every minimum delay is 0 ps, which keeps
the hold check at each port.

Functional mode
---------------

=========================================  ======  ======  ===========================================
port group                                 dir     max ps  derivation
=========================================  ======  ======  ===========================================
``dfe_valid``, ``dfe_sample``              in      430     top budget 360 ps plus 70 ps for the west
                                                           column crossing
``pa_valid``, ``pa_code``                  out     540     top budget 490 ps plus 50 ps for the east
                                                           margin
``tbl_valid``, ``tbl_addr``, ``tbl_data``  in      444.4   half the cycle
``tbl_ready``                              out     444.4   half the cycle
``cap_valid``, ``cap_data``                out     444.4   half the cycle
``clk_en``, ``run``, ``rst_n``             in      444.4   half the cycle
``scan_in``                                in      444.4   half the cycle (no data in this mode)
``scan_out``                               out     444.4   half the cycle (no data in this mode)
=========================================  ======  ======  ===========================================

Samples cross the top's west column, about 50 um, from the ``dfe_`` pins on
the die edge to the partition's west pins. At the slow corner a BUFx4 driving
50 um of wire (about 9 fF) takes 55 ps, and the wire itself adds about 7 ps
(Elmore, 32 ohm and 0.17 fF per um). With the 5% late derate that is 65 ps,
which we round up to 70 ps, so the partition sees 360 + 70 = 430 ps.

Codes leave the partition a few um from the die's east edge. The top adds one
output buffer, which drives the 10 fF port load in 55 ps. The partition's own
driver then sees one buffer input instead of the 10 fF that its SDC sets, which
gives back about 10 ps. We allow 50 ps, so the partition sees 490 + 50 = 540 ps.

The table, capture and control ports run between top registers and partition
registers in one cycle, with no budget from the specification. We split the
cycle evenly, so both sides get 444.4 ps. Note that ``clk_en`` feeds the
partition's entry clock gate, whose clock pin sits at the root of the
partition's tree. Its check is therefore earlier than the registers' mean
arrival by the partition's insertion delay, and the clock tree stage has to
keep that delay small.

Scan shift mode
---------------

==========================  ======  ======  ==============================================
port group                  dir     max ps  derivation
==========================  ======  ======  ==============================================
``scan_in``                 in      4500    top budget 4000 ps plus 500 ps for the top's
                                            scan wiring
``scan_out``                out     4500    top budget 4000 ps plus 500 ps
every other port            in/out  5000    half the 10 ns scan period
==========================  ======  ======  ==============================================

The shift clock is 10 ns, so the scan allowances are generous. The top gives
the tester 4000 ps on each side, and the partition adds 500 ps for the wiring
and buffers between the top's scan pins and its own west edge.

The partitions' registers in the top's budgets
----------------------------------------------

The top's port budgets count from the mean clock arrival at its registers
too. When the top is timed alone, the partitions are blocks with Liberty
views, so the mean covers only the top's 1,328 ``clk`` registers. Flat timing
of the hierarchy, which is what the SoC will see, also counts the
partitions' 13,480 registers. The two means differ, and an input's minimum
delay then means a different instant in the two analyses. On the routed trees
of run r09 (flat timing, final netlists and SPEF of both levels) they were:

======  ===================  =====================  ======================  ==========
corner  top registers (ps)   partition registers    every register (ps)     difference
======  ===================  =====================  ======================  ==========
FF      265.7                262.3                  262.6                   3.1 ps
SS      431.4                410.1                  412.0                   19.4 ps
======  ===================  =====================  ======================  ==========

At SS the top's delay chains, which hold its registers back to the
partitions' insertion, are slower than the partitions' trees. The top's SDC
therefore lowers the minimum input delay of ``dfe_*`` and ``scan_in*`` by
5 ps at FF and 20 ps at SS when the partitions are blocks, and the top's
repair pads those paths by as much. Flat timing reads the same SDC with
the partitions' netlists and needs no offset. The flow repairs hold with the
slow and fast corners loaded together and takes the FF figure, since hold
binds there.

The release layout no longer has r09's trees. Run r10 split the wide
capture leaves and run r11 kept every top wire under 80 um, and both moved
the top's registers later. The flat timing script prints the three means
(``FIGURE flat_CORNER_clk_mean_arrival_*``), and on the release 1.0 layout
(run r13, the same databases as run r12) they are:

======  ===================  =====================  ======================  ==========
corner  top registers (ps)   partition registers    every register (ps)     difference
======  ===================  =====================  ======================  ==========
FF      271.2 (1,336)        254.5 (13,512)         256.0 (14,848)          15.2 ps
SS      440.2                402.8                  406.1                   34.0 ps
======  ===================  =====================  ======================  ==========

So the offsets of 5 and 20 ps do not hold on the release layout: the top's
own sign-off reads the sample and scan inputs' hold 10 ps too kindly at FF
and 14 ps at SS. Flat timing of the same layout, which counts every
register and needs no offset, meets hold with no violating endpoint at both
corners (run r13), so the block as built meets the specification's budgets.
The SDC stays as released, because the 1.0 top must rebuild byte for byte
from it. The offsets are a stand-in for the partitions' registers in the
top's own sign-off only, and flat timing is the check that binds. An SoC
must not copy them into its own constraints (see the integration notes).

The release 1.1 ECO routes the top again on its placement. Its first full
ECO (run r14), whose netlist still had the undriven loads that commit
9cb64e8 fixes, gave these means from the same script (``make
power-checks-eco``):

======  ===================  =====================  ======================  ==========
corner  top registers (ps)   partition registers    every register (ps)     difference
======  ===================  =====================  ======================  ==========
FF      273.1 (1,350)        247.9 (13,512)         250.2 (14,862)          22.9 ps
SS      442.4                396.3                  400.5                   42.0 ps
======  ===================  =====================  ======================  ==========

The new route brought the partitions' clock pins about 6 ps earlier at FF
(mean 92.2 against 98.1 ps, skew 5.0 against 28.9 ps), so the offsets hold
even less. On that layout flat timing missed hold at FF on two sample
inputs into the capture's tap registers (``dfe_sample[0]`` to
``u_capture.tap_sample[0]``, -3.4 ps, and ``dfe_sample[162]``, -2.7 ps),
while the top's own sign-off timing passed with the offsets.

The ECO's repair step therefore derives the offset itself, on the layout
that it repairs, and no longer takes the SDC's 5 ps (commit 9902458,
``flow/eco/repair.tcl``). ``flow/eco/partition_clock.tcl`` measures the
mean clock arrival over the released partition's 3,378 registers, counted
from its ``clk`` pin, on its routed netlist and SPEF with the SDC that its
views were written from: 150.9 ps at FF and 243.0 ps at SS. On its own
extraction the repair step adds each partition's ``clk`` pin arrival to
that, takes the mean over every register with the top's 1,350, and sets
the minimum input delay of ``dfe_*`` and ``scan_in*`` to minus the
difference between the SDC's reference register and that mean, at FF,
where hold binds. On run r15 it printed (``reports/eco_repair.rpt``)::

    clk means      slow: reference register 443.1 ps, top registers 442.1 ps (1350), partition clk pins 144.8 ps + 243.0 ps inside (13512 registers), every register 392.8 ps, offset 50.4 ps
    clk means      fast: reference register 270.0 ps, top registers 272.1 ps (1350), partition clk pins 93.0 ps + 150.9 ps inside (13512 registers), every register 246.5 ps, offset 23.5 ps

Flat timing of the same layout gives 250.0 ps for the mean over every
register at FF and 400.1 ps at SS (difference 22.9 and 42.1 ps), so the
step's estimate of that mean is 3.5 ps early at FF and its offset
conservative by as much: inside the hierarchy a partition's ``clk`` pin
sees the top's slew, which its stand-alone netlist does not. At SS the
step keeps the FF offset, since one minimum input delay serves both
corners; flat timing at SS has 11.6 ps of hold slack in function mode.

On run r15 the repair step repaired hold to its 5 ps margin before its
last whole route; after that route the capture's tap registers read
-2.4 ps against the step's own reference (the route moves hold by several
ps), and
flat timing, which counts from the true mean, reads +1.6 ps at FF
(``u_capture.tap_sample[2]``). So the ECO meets flat hold with 1.6 ps to
spare, less than the repair's 5 ps margin: a weakness of the step, which
repairs before its last route and does not check hold after it against
the flat reference. The figures of run r15, flat timing of the ECO top with
the four partitions:

======  ===================  =====================  ======================  ==========
corner  top registers (ps)   partition registers    every register (ps)     difference
======  ===================  =====================  ======================  ==========
FF      272.9 (1,350)        247.7 (13,512)         250.0 (14,862)          22.9 ps
SS      442.1                395.9                  400.1                   42.1 ps
======  ===================  =====================  ======================  ==========

Worst hold in flat timing on run r15: +1.6 ps at FF and +11.6 ps at SS in
function mode, +25.2 ps at FF and +64.0 ps at SS in shift mode; setup is
met at both corners in both modes.

The first flat timing of the hierarchy (runs r08 and r09) read the SDC
before the SPEF. The reference register of each budget was then chosen on
unannotated arrivals, and at FF it was 38 ps ahead of the mean, which showed
hold misses of -20.0 ps on the samples into chain 0. With the parasitics read
first, as in sign-off, the same layout misses by 1.2 ps at FF on two sample
bits of chain 0 and meets hold at SS. That residue comes from the partitions'
clock pins, which spread from 20 ps at FF on global-route wires to 47 ps
after extraction in run r09 (35.5 ps in run r10), with chain 0 the latest.
