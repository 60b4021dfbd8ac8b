Bangassou-DPAM integration notes
================================

``dpam_top`` is delivered as a hard block of 200 x 500 um with its four
``dpam_chain`` partitions inside. It maps the samples of the four transmit
chains to PA codes at 1.125 GHz and is configured over AXI4-Lite. Its ports
and registers are specified in *Bangassou-DPAM interface*, and its design in
*Bangassou-DPAM design plan*. Samples enter on the west edge and codes leave
on the east edge, each chain in its own row with chain 0 to the north. The
AXI, clock, reset and top scan pins sit on the west edge at mid height.
Positions below count from the south-west corner.

The views handed off are those of release 1.2, commit 4ff6224. Run r19,
one ``make signoff`` of that commit from a clean checkout, gives SIGNOFF
PASS at both levels, and the release bars pass on the same build. The
figures below come from run r19.

Ports
-----

Every signal pin is on M4 at the die edge (0.192 x 0.024 um), and the block
routes signals up to M7. Budgets are the time left outside the block, as
maximum input or output delays against the clock named. Every minimum delay
is 0 ps, so hold is checked with no delay outside. The block's own sign-off
sees the partitions as blocks and lowers the minimum on the sample and scan
inputs by 5 ps at FF and 20 ps at SS to stand for the partitions' registers,
as *Partition timing budgets* explains. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

==========================================  ===  =====  ===========  ===========================  ======================
ports                                       dir  edge   clock        functional budget            shift budget
==========================================  ===  =====  ===========  ===========================  ======================
``clk``                                     in   west   clock        888.8 ps period              10 ns (``scan_clk``)
``axi_clk``                                 in   west   clock        1777.6 ps period             10 ns (``scan_clk``)
``rst_n``                                   in   west   ``clk``      888.8 ps to its              888.8 ps
                                                                     synchronizer, no hold check
``axi_rst_n``                               in   west   ``axi_clk``  1777.6 ps to its             888.8 ps
                                                                     synchronizer, no hold check
``dfe_valid[3:0]``, ``dfe_sample[191:0]``   in   west   ``clk``      360 ps input                 5000 ps input
``pa_valid[3:0]``, ``pa_code[1167:0]``      out  east   ``clk``      490 ps output                5000 ps output
``s_axi_*`` inputs                          in   west   ``axi_clk``  800 ps input                 5000 ps input
``s_axi_*`` outputs                         out  west   ``axi_clk``  800 ps output                5000 ps output
``irq``                                     out  west   ``axi_clk``  800 ps output                5000 ps output
``scan_en``                                 in   west   static       held at 0                    held at 1
``scan_in[17:0]``                           in   west   ``clk``      444.4 ps input, no data      4000 ps input
``scan_out[17:0]``                          out  west   ``clk``      444.4 ps output, no data     4000 ps output
==========================================  ===  =====  ===========  ===========================  ======================

The sample, code and AXI budgets are the specification's. The ``irq`` budget
follows the register port, and the scan budgets leave the tester most of the
10 ns shift cycle. The AXI4-Lite port has no AWPROT or ARPROT inputs, serves
one transaction at a time and ignores ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]``, since every access is a word access.

A budget counts from the mean clock arrival at the block's registers on port
paths, not from the clock port. In run r19 the mean over the top's ``clk``
registers was 435.8 ps after the ``clk`` port at SS and 269.5 ps at FF.
The SoC should therefore balance the flops that talk to the block against
those arrivals. For example, at SS a sample launched by a SoC flop that is
clocked with the block's registers must reach the ``dfe_`` pins within
360 ps of that clock edge.

Flat timing of run r19, which times the top with the partitions' own
netlists and parasitics, meets setup and hold in both modes at SS and FF,
so hold at the ``dfe_`` pins is covered with the partitions' registers in
view.

The SoC's own constraints should give the block's inputs a minimum delay of
0 ps against the mean clock arrival over every register of the hierarchy,
the partitions' included, which is the reference that flat timing uses. On
the release layout that mean is 398.0 ps after the ``clk`` port at SS and
247.6 ps at FF (run r19). The 5 and 20 ps offsets in the block's own SDC
stand in for the partitions' registers where they are blocks, and do not
belong in the SoC's constraints (*Partition timing budgets*).

The pins lie in these bands (run r08's abstract, y from the south edge):

==============================================================  =====  ================  ============================
pins, from north to south                                       edge   y (um)            order
==============================================================  =====  ================  ============================
``dfe_sample[47:0]``, ``dfe_valid[0]``, ``scan_in[3:0]``,       west   484.2 to 375.9    bit 0 of each bus first
``scan_out[3:0]``
``dfe_sample[95:48]``, ``dfe_valid[1]``, ``scan_in[7:4]``,      west   364.0 to 272.0    as chain 0
``scan_out[7:4]``
``s_axi_*``                                                     west   270.0 to 252.0    by name, ``s_axi_araddr[0]``
                                                                                         first
``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n``                  west   251.0 to 249.0
``irq``, ``scan_en``, ``scan_in[16]``, ``scan_in[17]``,         west   248.0 to 244.0
``scan_out[16]``, ``scan_out[17]``
``dfe_sample[143:96]``, ``dfe_valid[2]``, ``scan_in[11:8]``,    west   242.0 to 135.3    as chain 0
``scan_out[11:8]``
``dfe_sample[191:144]``, ``dfe_valid[3]``, ``scan_in[15:12]``,  west   123.3 to 14.9     as chain 0
``scan_out[15:12]``
``pa_code[291:0]``                                              east   483.2 to 376.9    bit 0 first
``pa_code[583:292]``                                            east   362.9 to 256.6    bit 292 first
``pa_code[875:584]``                                            east   242.6 to 136.3    bit 584 first
``pa_code[1167:876]``                                           east   122.3 to 15.9     bit 876 first
``pa_valid[n]``                                                 east   430.1, 309.8,     on chain n's centre line
                                                                       189.5, 69.1
==============================================================  =====  ================  ============================

Clocks
------

``clk`` is 1.125 GHz (888.8 ps). ``axi_clk`` is ``clk`` divided by two in the
SoC clock controller, and every rising edge of ``axi_clk`` must fall on a
rising edge of ``clk``. The rising edges of the two clocks must reach their
ports at most 20 ps apart, in functional and in shift mode.

The block contains no clock divider or mux. Paths between ``clk`` and
``axi_clk`` are timed as synchronous single-cycle paths of 888.8 ps, and the
constraints add the 20 ps port skew to their uncertainty, which makes 47 ps
for setup and 28 ps for hold on those paths against 27 ps and 8 ps within one
clock. A larger skew at the ports is not covered by the block's sign-off.

In shift mode the tester drives both clock ports from one 100 MHz scan clock
(``scan_clk``), and ``scan_en`` is 1. In functional mode ``scan_en`` must be
tied or driven to 0.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low, may be asserted at any time without regard to the
clock, and are synchronized inside the block by two flops in their own
domain. The constraints bound each port only to its synchronizer, with no
hold check.

=============  ===========  =========================  ========================
reset          domain       low for at least           takes hold within
=============  ===========  =========================  ========================
``rst_n``      ``clk``      4 cycles of ``clk``        10 cycles of ``clk``
``axi_rst_n``  ``axi_clk``  4 cycles of ``axi_clk``    3 cycles of ``axi_clk``
=============  ===========  =========================  ========================

Both clocks must run during either reset. At power-up:

1. Start ``clk`` and ``axi_clk`` with ``rst_n``, ``axi_rst_n`` and
   ``scan_en`` at 0.
2. Hold both resets low for at least four cycles of their own clock.
3. Release them, in either order. The block holds AWREADY, WREADY and
   ARREADY at 0 until both domains are out of reset, so no software delay is
   needed. An access offered right after ``rst_n`` rises waits at most 16
   cycles of ``clk``.
4. Load the tables before any chain is started, because the correction
   banks, the staging grid and the capture buffer are undefined after
   power-up.

Either reset may also be used alone, with the results given in
*Bangassou-DPAM interface*, section "Resets". Both resets must be held high
during scan shift.

Supply and bumps
----------------

The block sits on one always-on supply (VDD and VSS, 0.7 V nominal, timed
down to 0.63 V). It has no supply pins on its edges and draws only from 40
bumps on a 50 um grid over the whole outline, VDD and VSS alternating as a
checkerboard. Bump centres lie 25 um plus a multiple of 50 um from the
origin, and VDD sits where the column and row numbers (from 0 at the
origin) add up to an even number:

=======  ========  ========  =========  =========
y (um)   x = 25    x = 75    x = 125    x = 175
=======  ========  ========  =========  =========
475      VSS       VDD       VSS        VDD
425      VDD       VSS       VDD        VSS
375      VSS       VDD       VSS        VDD
325      VDD       VSS       VDD        VSS
275      VSS       VDD       VSS        VDD
225      VDD       VSS       VDD        VSS
175      VSS       VDD       VSS        VDD
125      VDD       VSS       VDD        VSS
75       VSS       VDD       VSS        VDD
25       VDD       VSS       VDD        VSS
=======  ========  ========  =========  =========

The top's grid ends in a mesh on M8 (horizontal) and M9 (vertical) that
carries power only. Its straps are 2.0 um wide, with a VDD and VSS pair every
6.25 um and one pair centred on every bump row and column. Under the 20 um
bump footprint that our IR models assume there are therefore three M9 straps
of each net, and the bump must connect to the three of its own net only. For
example, the VDD bump at (25, 25) lands on the VDD straps at x = 20.3, 26.6
and 32.8 um and must clear the VSS straps at 17.2, 23.4 and 29.7 um. Sign-off's IR check feeds
each bump at nine points, on those three straps at the bump centre and 7 um
above and below it. The IR figures assume all 40 bumps connected.

At peak load (all four chains at full rate with capture running), sign-off's
power check of run r19 gives 347.4 mW, so the block draws about 496 mA at
0.7 V, or 25 mA per VDD bump on average. This is an estimate (see below).

The static drop limit is 3% of the supply on VDD and on VSS each, at 1.25
times peak power, counted from the bumps inward. Drop in the package and in
the SoC's bump supply is outside it. In run r19 the top dropped 1.51%
(VDD) and 1.77% (VSS) at peak to the worst partition against its share of
2.0%. With the partition's own drop, the worst path from a bump to a cell
reaches 2.17% and 2.51% at 1.25 times peak, against 3%. Both figures are
estimates.

Firmware sequences
------------------

A table is copied only to stopped chains. A copy that names a running or
draining chain is refused, and a chain cannot be started while a copy targets
it, so a chain always holds one whole table. Table loads therefore go in the
transmit gaps. Every AXI access gets a response, and firmware must wait for
it before the next access.

Starting a chain
~~~~~~~~~~~~~~~~

1. Load the chain's table (below) if it has none yet.
2. Read CTRL (0x0004), set RUN bit n and write it back. The write is refused
   if chain n is the target of a copy in progress.
3. The DFE can now send samples with ``dfe_valid[n]``, and their codes leave
   17 cycles later.

To stop chain n, clear RUN bit n and wait until STATUS (0x0008) ACTIVE bit n
is 0. Samples already accepted still leave as codes.

Loading a table by copy
~~~~~~~~~~~~~~~~~~~~~~~

1. Wait until STATUS.COPY_BUSY is 0.
2. Write the 1,024 grid points to the STAGING window, point (x, y) at
   0x4000 + 128 y + 4 x with corrected I in bits [15:0] and Q in bits
   [31:16], as full-word writes. This can overlap transmission.
3. In a transmit gap, clear the RUN bits of the target chains and wait until
   their ACTIVE bits are 0.
4. Write COPY (0x000C) with the target mask. SLVERR means that a target is
   still active or a copy is in progress.
5. Wait for IRQ_STATUS.COPY_DONE (bit 0, on ``irq`` if IRQ_ENABLE bit 0 is
   set) or poll STATUS.COPY_BUSY. The copy takes about 260 cycles. Clear
   COPY_DONE by writing 1 to bit 0 of IRQ_STATUS (0x0018).
6. Set the RUN bits of the targets again.

For example, loading chains 0 and 2 writes 0x5 to COPY, and the gap must
cover the drain, the copy and the AXI accesses around them, about 300 cycles
of ``clk`` plus the accesses.

Capturing
~~~~~~~~~

1. Write CAP_CTRL (0x0010) with SELECT = n and ARM = 1, that is 0x100 + n. The
   write is refused while a capture is active.
2. The capture records the first 1,024 pairs that chain n accepts after the
   write takes effect. It waits while the chain is stopped.
3. Wait for IRQ_STATUS.CAP_DONE (bit 1) or poll CAP_STATUS (0x0014). A write
   of CAP_CTRL with ARM = 0 ends the capture early, and CAP_STATUS.COUNT
   gives the entries written.
4. Read entry e as the four words at 0x8000 + 16 e. Reads are refused while
   the capture is active.

Each entry holds the chain's input samples, its corrected samples and a
stamp. Stamps differ by the cycles between samples, modulo 65,536, and
unwrap only between entries whose samples are less than 65,536 cycles apart,
since a longer gap is not marked in the entries. The code of every
sample leaves exactly 17 cycles after the sample, which lets the firmware
align a capture with its feedback receiver.

Scan
----

Every flop is a scan flop. ``scan_en`` drives the scan enable of every flop
and the test enable of every clock gate, so all gated clocks run during
shift. The SRAMs are not scanned. No chain mixes clock domains, so no chain
has a lockup latch.

=================================  ========================  ===========  ============  ===========
chain                              ports                     domain       flops (r19)   at scan_out
=================================  ========================  ===========  ============  ===========
4n and 4n + 2 (partition n)        ``scan_in``/``scan_out``  ``clk``      842           as shifted in
                                   bits 4n and 4n + 2
4n + 1 and 4n + 3 (partition n)    bits 4n + 1 and 4n + 3    ``clk``      843           inverted
16, the top's ``clk`` flops        bit 16                    ``clk``      1342          as shifted in
17, the top's ``axi_clk`` flops    bit 17                    ``axi_clk``  102           as shifted in
=================================  ========================  ===========  ============  ===========

Every stage is an ``SDFH`` flop whose QN feeds the next stage, so each stage
inverts. A bit shifted in appears at ``scan_out`` after as many cycles as
its chain has flops, inverted once per flop, which leaves it unchanged on an
even chain and inverted on an odd one.

To shift, the tester sets ``scan_en`` to 1, holds ``rst_n`` and ``axi_rst_n``
high and drives ``clk`` and ``axi_clk`` from one 10 ns clock. It changes
``scan_in`` after the falling edge and strobes ``scan_out`` before the rising
edge, within the 4000 ps budgets above. Loading the longest chain takes 1342
cycles. Our scan shift simulation of run r19's final netlists did exactly
this and passed on all 18 chains (2,716 cycles, 33,964 bits compared). The
order of the flops in each chain is written by the flow to
``build/dpam_top/reports/scan_chains.txt`` and, for the partition,
``build/dpam_chain/reports/scan_chains.txt``.

Hand-off files
--------------

``make handoff`` collects the hand-off of one ``make signoff`` run in
``build/handoff``, and never rebuilds anything. It checks that the views were
written from the same final layouts, and writes ``MANIFEST.txt``, which names
every file with its sha256, its size, the run and the commit. The run is
named on the command line (``make handoff HANDOFF_RUN=r19``).

========================================  ==================================================
file                                      contents
========================================  ==================================================
``dpam_top.gds``                          the top with its four partitions merged
``dpam_top/dpam_top.lef``                 abstract of the top
``dpam_top/dpam_top_slow.lib``,           timing models at the slow, typical and fast
``_typical.lib``, ``_fast.lib``           corners
``dpam_top/dpam_top.v``                   final netlist of the top, with ``dpam_chain`` as a
                                          module
``dpam_top/dpam_top_slow.spef``,          extracted parasitics per corner
``_typical.spef``, ``_fast.spef``
``dpam_top/dpam_top.func.sdc``,           functional and shift constraints
``dpam_top.shift.sdc``
``dpam_chain/...``                        the same views of the partition, which flat timing
                                          and gate-level simulation of the top need
``MANIFEST.txt``                          the list above with sums, run and commit, and the
                                          partitions and SRAMs counted in the GDS
========================================  ==================================================

The views of record are those of run r19, both levels built by one
``make signoff`` of commit 4ff6224 from a clean checkout; its
``MANIFEST.txt`` names the run and the commit.
The 40 SRAMs are the kit's ``fakeram7_256x32`` and ``fakeram_256x128``
abstracts, which have no layout, so their cells are empty in the GDS.

Estimates
---------

These figures rest on the SRAMs' stand-in models and are estimates:

- Timing of every path through an SRAM. The SRAMs have typical views only,
  which are derated by 10% at every corner (a 218 ps read access is timed
  as 240 ps, and the 50 ps input setup and hold times as 55 ps).
- Power at peak and the supply current. Sign-off counts each SRAM at its
  Liberty power plus a fixed 3 mW (256x32) or 6 mW (256x128) from its
  configuration, and each partition at the 71.7 mW of the partition's own
  run. *Bangassou-DPAM design plan* first estimated 200 to
  270 mW for the whole block.
- Static IR drop, which rests on that power.
