Bangassou-DPAM design review
============================

The plan was reviewed before design work by reviewers who took no part in
it and who worked concrete cases through it. Rows R1 to R11 are the findings
of that review, and rows C1 to C5 those of a second review of the stop, copy,
reset and clocking rules. Each fix is in the plan,
and C1 to C5 are settled there as part of the specification. Rows E1 to E6
cover capture decimation, first made as an ECO of the release 1.0 top
(release 1.1) and now part of the RTL (see "Capture decimation" below).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
     - status
   * - R1
     - I = +2047 gives x = 31 and fx = 127. With the neighbour clamped to 31,
       both x corners come from one bank and the reorder takes the other
       corner from the wrong point, so the code flips sign at full scale.
       About 6% of full-scale samples sit on coordinate 31.
     - high
     - At coordinate 31 the fraction is forced to 0 and the neighbour wraps
       to 0. The result is exactly the edge point, and the four corners always
       lie in four banks.
     - ``+test=edges``, ``+test=vectors``
     - covered: both runs pass
   * - R2
     - A table word of -32768 read exactly (I = -2048, f = 0) has magnitude
       0x8000, which is 0 in 15 bits, so a full-scale sample leaves as zero
       amplitude.
     - high
     - The magnitude saturates at 32767 (N = 63, binary 511) in the RTL and
       the model.
     - ``+test=edges``
     - covered: passes
   * - R3
     - An idle chain with its pointer at 37 gets ``rst_n`` for 16 cycles. Its
       gates stay shut, so the pointer keeps 37 (or X after power-up) and the
       first codes after the reset are rotated wrongly.
     - high
     - Every gate enable takes the reset-in-flight term, and ``clk_en`` stays
       1 until the partition's last reset stage has cleared.
     - ``+test=clk_reset``, the four-state reset simulation, sign-off gate
       simulation from random starts
     - covered: bench run, four-state run and sign-off's gate-level runs
       (synthesized and final netlists, random starts) pass at both levels
       (run r08)
   * - R4
     - ``rst_n`` is low for 20 cycles while ``axi_rst_n`` stays high. The
       register port accepts a staging write or a copy command and answers
       OKAY, and the ``clk`` logic in reset drops it. A copy started one cycle
       after the top leaves reset writes into partitions still in reset.
     - high
     - AWREADY, WREADY and ARREADY stay low while any part of the ``clk``
       domain, partition stages included, is in reset. ``tbl_ready`` resets
       to 0, and a copy starts only when its targets are out of reset.
     - ``+test=clk_reset``, ``+test=axi_reset``
     - covered: both runs pass
   * - R5
     - A copy started during a slot with bubbles (valid 7 cycles in 8) writes
       one address per bubble over about 2,000 cycles, and a copy stalled by
       traffic leaves half a new table for the whole slot. Cells then
       interpolate old rows against new ones.
     - high
     - A copy is accepted only for stopped chains, and a CTRL write that sets
       RUN of a chain under copy is refused, both with SLVERR. A chain always
       holds one whole table.
     - ``+test=copy``
     - covered: passes
   * - R6
     - In idle with RUN still set, the entry gate stays open, so every bank
       and the whole chain tree keep clocking. That is at least 30 to 40% of
       full load against the 15% limit.
     - high
     - Only the input rank sits behind the ``clk_en`` gate. The rest of the
       chain is behind the busy gate, and ranks and banks have leaf gates on
       their valid or a table write.
     - idle-to-full power script on the ``+test=workload`` windows
     - covered: idle power 5.04% of full load on the final netlists (run r08)
   * - R7
     - Ranks at edges 0 to 17 are 18 ranks, so a sample on the port in cycle t
       gives its code in cycle t + 18, over the 17-cycle limit.
     - high
     - 17 ranks in series, the SRAM's input register included, with latency
       counted port to port.
     - ``+test=workload`` (``latency_cycles``, goal of exactly 17),
       ``+test=vectors``
     - covered: 17 cycles on every chain
   * - R8
     - Two 42 um bank rows in a 96 um tall partition leave a 12 um strip for
       all west-to-east traffic, about 363 nets against about 404 usable M2
       and M4 tracks.
     - medium
     - The strip is at least 20 um (partition about 125 x 108 um), and each
       pair's channel does its row's x step, so only the x-interpolated rows
       cross eastward.
     - global route congestion map of ``dpam_chain`` at trial placement
     - covered: no overflow in the strip (run r02)
   * - R9
     - A 420 um die is covered unevenly by 50 um bumps, and with 20 um M8 and
       M9 straps the top's drop comes to 2.36% against a 2.25% share at 1.25
       times peak. A workload that ends in idle also gives sign-off an average
       power instead of the peak.
     - medium
     - Both die edges are multiples of 50 um. The limit is split 0.4%
       partition and 2.0% top at peak, and sign-off's power window covers only
       the full-load part of the workload.
     - ``signoff`` ir at both levels, the IR script at 1.25 times peak
     - partition 0.244% at peak, passes (r08); top 1.51% VDD and 1.77% VSS
       at peak in sign-off against 2.0%, passes (r10, with an M7 pair over
       the partitions' centre line; r08 read 2.53% and 2.73%)
   * - R10
     - A capture armed mid-slot pairs its first 10 or so entries with the
       inputs from before the arming, because the delay line was frozen while
       disarmed. AXI reads of the staging grid or capture buffer fail while
       the pipeline gates are closed.
     - medium
     - The delay line runs whenever the selected chain is clocked, and the
       first entry is the first sample accepted after arming. The loader and
       capture gates open for AXI accesses.
     - ``+test=capture``
     - covered: passes
   * - R11
     - ``LANES`` = 3 needs a 168-bit capture entry against 128-bit SRAMs, a
       third 42 um bank row and a four-input pointer add, against the fixed
       three-input loop.
     - medium
     - ``LANES`` is 2. The fixed parts allow only 1 or 2, and one lane misses
       2.25 GS/s.
     - trial synthesis cell count in the run records
     - covered: run r01
   * - C1
     - Clearing RUN mid-traffic closes the partition's root gate through
       ``clk_en`` at once, so samples freeze in the pipeline with
       ``pa_valid`` high.
     - high
     - ``clk_en`` stays 1 while the chain drains (about 20 cycles), and the
       chain counts as active, with copies refused, until then.
     - ``+test=stop``
     - covered: passes
   * - C2
     - A stopped chain accepts DFE samples while ``clk_en`` is open for a
       table copy or after a reset.
     - high
     - A ``run`` input, separate from ``clk_en``, qualifies rank 1, and the
       capture tap uses the same qualified valid.
     - ``+test=copy``, ``+test=stop``, ``+test=clk_reset``
     - covered: all three runs pass
   * - C3
     - A reset of the ``clk`` domain alone can leave an accepted AXI access
       waiting forever for its acknowledge.
     - high
     - When the AXI side sees the ``clk`` domain in reset, it completes every
       outstanding access exactly once (OKAY or SLVERR) and ignores late
       acknowledges.
     - ``+test=clk_reset``
     - covered: passes
   * - C4
     - AXI writes to the staging grid during a copy can load a mixed table,
       and reads of the capture window during a capture collide with the
       capture's writes.
     - high
     - Both are refused with SLVERR.
     - ``+test=copy``, ``+test=capture``
     - covered: both runs pass
   * - C5
     - The skew between the ``clk`` and ``axi_clk`` ports was taken as zero.
     - medium
     - Integration must keep the ports within 20 ps of each other, and that
       skew is added to the setup and hold uncertainty of every path between
       the two clocks, in both directions.
     - the functional constraints and sign-off timing
     - covered: in the constraints, and sign-off slack passes in both modes
       at every corner at both levels (run r08)

Capture decimation
------------------

The change to CAP_CTRL was reviewed as first written against the released
interface specification and RTL. Rows E1 to E5 are that review's findings.
Row E6 was found by the testbench of the change, which was written from the
interface specification, and is a defect of release 1.0 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
     - status
   * - E1
     - A capture armed with DECIMATE = 1 is stopped by the usual write of 0.
       The register file takes the new DECIMATE at once, while the capture
       still records for one more cycle, so that cycle's pair is recorded
       whatever its number.
     - high
     - The capture keeps its own copy of DECIMATE, loaded when the arm takes
       effect, with the COUNT clear. A stopping write's DECIMATE applies to
       the next capture.
     - ``+test=decimate_stop``: four d = 1 captures at full rate stopped on
       alternating pair parity, every entry below COUNT checked
     - covered: passes
   * - E2
     - A patch made only from the changed registers' cones leaves the old
       record term on the capture SRAM enables, which are macro pins. At
       d = 1 pair 1 is then written at address COUNT and overwritten by pair
       2, and equivalence fails.
     - medium
     - The ECO finds every changed endpoint: registers, SRAM and partition
       input pins, clock gate enables and output ports. The four capture
       SRAMs' ``ce_in`` pins are among its 48 changed endpoints.
     - sign-off equiv at ``dpam_top-eco``; ``+test=decimate_stop`` reads
       the entries at and above COUNT after each stop
     - bench: passes. equiv, rtl and the gate-level runs pass on run r15's
       ECO (release 1.1) and at ``dpam_top`` in run r19, whose top is
       synthesized from the RTL
   * - E3
     - At d = 7 and full rate a capture spans 130,944 cycles, so the 16-bit
       stamp wraps and two entries can carry the same stamp.
     - low
     - The interface specification gives stamp differences modulo 65,536 and
       unwraps them only between entries whose samples are less than 65,536
       cycles apart.
     - ``+test=decimate``: entries at d = 3 to 7, stamps checked between
       neighbours; ``+test=decimate_stop`` checks a wrap across a stopped
       chain
     - covered: passes
   * - E4
     - The scan shift script takes chain lengths and inversions from the
       released scan report, so new scan flops on chain 16 or 17 would be
       checked against the wrong chain.
     - medium
     - The ECO writes its own scan report for its netlist, and make passes
       it to the scan shift script.
     - ``make scan-shift-eco`` (release 1.1); ``make scan-shift`` on the
       flow's own scan report since release 1.2
     - passes on run r15's ECO netlist and on run r19's final netlist: 18
       chains, chain 16 with the 14 registers
   * - E5
     - New flops on the capture clock placed away from the existing leaves
       repeat the clock-pin slew miss of run r09. Resizing for slew can move
       a start cell when it is legalized.
     - medium
     - New flops join the nearest existing leaf of their clock and are moved
       beside its buffer if it lies over 40 um away. Start cells are locked
       while the new cells are legalized, and slew is repaired by buffering.
     - sign-off clocks and frozen at ``dpam_top-eco``
     - run r15: the 11 capture flops 26.2 to 29.4 um from their leaf's
       buffer, none moved, and sign-off's clocks and frozen passed. Since
       release 1.2 the flow's own tree clocks them: clocks passes at
       ``dpam_top`` in run r19 (clock-pin slew 29.7 ps at TT)
   * - E6
     - A pair that leaves the capture's delay line in the cycle in which a
       stop takes effect is written to entry COUNT, which COUNT does not
       count, so an entry at COUNT no longer holds older data. This happens
       at every DECIMATE, and in release 1.0.
     - medium
     - The stop clears the capture's take flag, so no SRAM write happens in
       the stop cycle. Releases 1.0 and 1.0.1 keep the defect (see the
       interface specification); release 1.1 fixes it by ECO and release 1.2
       is laid out from the fixed RTL.
     - ``+test=decimate_stop``, at d = 0 and d = 1, in the function
       sign-off of both levels
     - covered: passes on the RTL (run r19's function sign-off), fails on
       the 1.0 RTL
