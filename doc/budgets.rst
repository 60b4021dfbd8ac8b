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

The release layout no longer has r09's trees: the capture leaves are split
by location and every top wire is kept under 80 um, and both move the top's
registers later. The flat timing script prints the three means
(``FIGURE flat_CORNER_clk_mean_arrival_*``), and on the release layout
(run r19) they are:

======  ===================  =====================  ======================  ==========
corner  top registers (ps)   partition registers    every register (ps)     difference
======  ===================  =====================  ======================  ==========
FF      269.5 (1,350)        245.4 (13,512)         247.6 (14,862)          21.9 ps
SS      435.8                394.3                  398.0                   37.8 ps
======  ===================  =====================  ======================  ==========

So the offsets of 5 and 20 ps are smaller than the difference they stand
for, and the top's own sign-off reads the sample and scan inputs' hold
more kindly than flat timing does. Flat timing of the same layout, which
counts every register and needs no offset, meets hold with no violating
endpoint at both corners in both modes (run r19), so the block as built
meets the specification's budgets. The offsets are a stand-in for the
partitions' registers in the top's own sign-off only, and flat timing is
the check that binds. An SoC must not copy them into its own constraints
(see the integration notes).
