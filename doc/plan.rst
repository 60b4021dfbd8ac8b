Bangassou-DPAM design plan
==========================

Bangassou-DPAM turns transmit samples into digital PA codes for the four
transmit chains of the SoC. Each chain corrects every sample on its own 32 by
32 grid by bilinear interpolation, then converts the corrected I and Q into
sign, rotated thermometer and binary bits for its PA array. One chain is the
hardened partition ``dpam_chain``. It is placed four times under the top level
``dpam_top``, which adds the AXI4-Lite register port, a table loader and a
capture buffer for the adaptation firmware.

The block is built in ASAP7 and runs at 1.125 GHz (``clk``, 888.8 ps) on one
always-on supply. A chain takes two complex samples per cycle, which is
2.25 GS/s, and returns 292 code bits per cycle. The code of a sample pair
leaves 17 cycles after the pair arrived, on all four chains alike, because the
chains must stay aligned for beamforming. The ports and registers are
specified in *Bangassou-DPAM interface*, and this plan holds the rest of the
specification.

Chain
-----

A chain has two lanes (``LANES`` = 2), and lane 0 carries the earlier sample
of a cycle. Each lane has its own index logic, four correction banks,
interpolator and converter. The lanes share only the rotation pointers. Where
the sample fields and code bits sit on the ports is given in
*Bangassou-DPAM interface*, section "Samples and codes". The mapping written
there is the one that the RTL and the reference model implement bit for bit.

``LANES`` stays a parameter of the RTL, but only 1 and 2 fit the fixed parts
of the design. Three lanes would need a four-input pointer add, a 168-bit
capture entry against the 128-bit capture SRAMs and a third bank row, and one
lane cannot reach 2.25 GS/s.

Index and edge rule
~~~~~~~~~~~~~~~~~~~

The grid coordinate of I is ``x = {~I[11], I[10:7]}`` and its fraction is
``fx = I[6:0]``, and ``y`` and ``fy`` come from Q the same way. Inverting the
sign bit maps the two's complement range onto 0 to 31, so I = -2048 lands on
x = 0 and I = 0 on x = 16. The upper neighbour is ``x + 1`` modulo 32.

Coordinate 31 has no point above it, so the fraction of that axis is forced
to 0 there. The sample then takes the edge point's value exactly, and the
wrapped neighbour (coordinate 0) is read but carries no weight. For example
I = +2047 gives x = 31 and fx = 127, and the chain uses fx = 0. We wrap the
neighbour instead of clamping it to 31 because a clamped neighbour would put
two corners in the same bank.

Parity banks
~~~~~~~~~~~~

Each lane holds the whole grid in four single-port 256x32 banks, one word per
point, with corrected I in bits [15:0] and corrected Q in bits [31:16]. Point
(x, y) is stored in bank ``b = 2*y[0] + x[0]`` at address ``{y[4:1], x[4:1]}``.
The coordinates x and x + 1 always differ in parity, 31 + 1 wrapping to 0
included, so the four corners of a cell lie in four different banks and are
read in the same cycle. Each bank reads whichever of the two coordinates has
its parity. With x = 5, for instance, bank x[0] = 1 reads x = 5 (x[4:1] = 2)
and bank x[0] = 0 reads x = 6 (x[4:1] = 3). The read capture rank holds the
words as read, with nothing between the SRAM and the flop, and the x step
puts the corners back in order from x[0] (the y step uses y[0] for the rows).

Every lane has its own copy of the chain's table. A table write stores the
same word at the same address of bank b in every lane.

Interpolator
~~~~~~~~~~~~

The interpolator steps along x and then along y, for I and for Q. Each step
computes ``a + floor((b - a) * f / 128)`` on signed integers, which is a
17-bit difference, a 17 by 7 product, an arithmetic shift right by 7 and an
add. Four x steps per lane give the two rows (y and y + 1) of both rails, and
two y steps give the corrected I and Q. A step's result always lies between
its two inputs, so the corrected value fits in 16 bits without saturation.

The x steps of a row run in the channel of the bank pair that holds that row's
y parity. The y step therefore receives the rows by parity and uses y[0] to
tell which of them is row y.

Converter
~~~~~~~~~

For each rail the converter forms the sign and a 15-bit magnitude of the
corrected value. The magnitude saturates at 32767, because -32768 is a legal
table word. A word of -32768 read exactly then gives N = 63 and binary bits
511 instead of zero amplitude. The top six magnitude bits are N, the number of
thermometer ones, and the low nine bits are the binary bits. The N ones start
at the lane's start pointer and wrap around the 63 positions.

Rotation pointer
~~~~~~~~~~~~~~~~

A chain keeps one pointer p per rail, in the range 0 to 62. Lane 0 starts at
p, lane 1 at p + N0, and p then moves to p + N0 + N1, all modulo 63. The
pointer holds in cycles without an accepted pair and resets to 0.

The pointer update is the only loop in the chain, and it must close in one
cycle because the next pair can arrive in the next cycle. We build it as a
three-input six-bit add with end-around carry. A row of full adders reduces p,
N0 and N1 to a sum word and a carry word, and the carry out of bit 5 (weight
64, which is 1 modulo 63) wraps into bit 0. A six-bit adder with end-around
carry then adds the two words. Its result lies in 0 to 63, and 63 is the same
position as 0, so it is folded to 0. The start of lane 1 is a two-input add of
the same kind, outside the loop.

For example, p = 40, N0 = 30 and N1 = 20 add to 90, which is 64 + 26 in six
bits. The end-around carry adds the 1 back and gives 27, which is 90 modulo
63. Lane 1 starts at 70 modulo 63, which is 7. N = 63 is a legal input (a full
thermometer) and moves the pointer by a whole turn, that is, not at all.

Pipeline
~~~~~~~~

A pair on the ports in cycle t is held by rank k in cycle t + k, so rank 17
drives ``pa_code`` in cycle t + 17. The count includes the SRAM's own input
register as rank 3. The flop counts are estimates for two lanes and feed the
area estimate under Floorplan.

====  ====================================================  ================  =====
rank  content                                               place             flops
====  ====================================================  ================  =====
1     input rank, valid qualified by ``run``                west margin       49
2     coordinates with the edge rule, bank addresses,       bank channels     97
      corner parities (address flops beside the bank pins)
3     SRAM read (the macro's input register), fractions     banks, channels   33
      and parities alongside
4     read capture, the four bank words as read             bank channels     287
5     x differences, corners put back in order by x[0]      bank channels     295
6     x products, first stage                               bank channels     481
7     x products, second stage and add, giving the rows     bank channels     145
8     y difference, rows put back in order by y[0]          middle            147
9     y product, first stage                                middle            233
10    y product, second stage and add, giving corrected     middle            65
      I and Q
11    sign, saturated magnitude, N and binary bits          east third        65
11    capture register (``cap_valid``, ``cap_data``)        west margin       65
12    start pointers and pointer update (the loop)          centreline        101
13    thermometer decode                                    east third        317
14    rotate by 8 times s[5:3]                              east third        305
15    rotate by s[2:0]                                      east third        293
16    code assembly in port order                           east third        293
17    output rank                                           east edge         293
====  ====================================================  ================  =====

With the table write registers, reset stage and gating flags a chain holds
about 3,700 flops. The capture register is loaded from rank 10 at the same
edge as rank 11, so ``cap_data`` shows the corrected samples in cycle t + 11.

Memories
--------

==================  ===================  ===========  =====  ===========================
memory              macro                size (um)    count  where
==================  ===================  ===========  =====  ===========================
correction banks    ``fakeram7_256x32``  8.36 x 42    32     8 per partition
staging grid        ``fakeram7_256x32``  8.36 x 42    4      top, west column, middle
capture buffer      ``fakeram_256x128``  16.72 x 84   4      top, west column, north
==================  ===================  ===========  =====  ===========================

Every macro is used through its wrapper (``dpam_sram_256x32``,
``dpam_sram_256x128``). All pins are on one vertical edge on M4 (the west edge
at R0), and each macro blocks M1 to M4. The macros have typical timing views
only, so sign-off derates them by 10%. The read access of 218 ps becomes
240 ps and the 50 ps input setup becomes 55 ps. Figures that rest on these
views, and the macro power used for IR, are estimates.

The staging grid is organized like a lane's banks, so one staging address
read from all four banks is exactly one 128-bit ``tbl_data`` word. Capture
entry e is word ``e[7:0]`` of capture SRAM ``e[9:8]``.

Top
---

Register block
~~~~~~~~~~~~~~

The AXI4-Lite port runs on ``axi_clk`` and serves one transaction at a time.
The registers themselves (CTRL, COPY, CAP_CTRL, the interrupt registers and
status) live in the ``clk`` domain, next to the logic that they control, and
the SRAM windows are reached through the loader and capture. The AXI side
passes each access to the ``clk`` side as a request level and waits for an
acknowledge level that carries the read data and the response (a four-phase
handshake). Both levels are synchronous single-cycle paths, because the two
clocks are aligned, and the handshake takes each access exactly once
whatever the clock phase. ``irq`` is a flop on ``axi_clk`` fed from
IRQ_STATUS and IRQ_ENABLE.

The AXI side holds AWREADY, WREADY and ARREADY low while ``axi_rst_n`` is
active and while the ``clk`` domain reports that any part of it, partition
stages included, is in reset. No transfer is therefore accepted into logic
that is in reset.

Clock control
~~~~~~~~~~~~~

One flop per chain and per top pipeline in the ``clk`` domain drives each
clock gate enable, so every enable leaves a flop and crosses the top in one
cycle. Chain n gets two signals:

- ``run`` is CTRL.RUN bit n as a ``clk`` flop, 0 during reset.
- ``clk_en`` is 1 while ``run`` is 1, for 20 cycles after ``run`` falls (the
  drain), while the loader targets the chain, and during the chain's reset
  (see Resets).

STATUS.ACTIVE bit n is 1 while ``run`` is 1 or the drain count is running.
The loader's gate opens during a copy and for every AXI access to the staging
grid. The capture's gate opens while the selected chain's ``clk_en`` is 1 and
for every AXI access to the capture buffer.

Loader
~~~~~~

The loader holds the staging grid in four 256x32 SRAMs, written and read from
AXI through the STAGING window. A copy command names a set of stopped chains.
The loader waits until ``tbl_ready`` is 1 at every target, which also means
that every target is out of reset, and then sends the 256 staging addresses
to all targets at one address per cycle. One copy takes about 260 cycles. The
command and register rules (refusals, COPY_BUSY, COPY_DONE) are those of
*Bangassou-DPAM interface*, section "COPY".

Capture
~~~~~~~

The capture records the chain chosen by CAP_CTRL.SELECT into 1,024 entries of
four 256x128 SRAMs. An entry holds the accepted sample word (48 bits), the
corrected samples from ``cap_data`` (64 bits) and a 16-bit stamp. The inputs
are tapped from the top's ``dfe_sample`` bits of the selected chain into an
11-stage delay line, so each input meets its own corrected output. The delay
line's valid bits shift whenever the selected chain is clocked, and each data
stage loads only with its valid, so it never holds a stale sample when a
capture is armed mid-slot. The tap's valid is the same qualified valid as the
chain's rank 1 (see Settled cases). The stamp is the capture's cycle count in
the cycle that the sample was on the ports.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``axi_rst_n`` are each synchronized in their own domain by a
``dpam_sync`` two-stage synchronizer. All flops use synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The ``clk`` reset reaches
each partition through one registered stage in the top and one stage of the
partition's own.

Clocks
------

=============  ==========  =====  ============================================
clock          period      mode   source
=============  ==========  =====  ============================================
``clk``        888.8 ps    func   port ``clk``, 1.125 GHz
``axi_clk``    1777.6 ps   func   port ``axi_clk``, ``clk`` divided by two in
                                  the SoC, rising edges on ``clk`` rising edges
``scan_clk``   10 ns       shift  ports ``clk`` and ``axi_clk``, both driven by
                                  the tester from one 100 MHz clock
=============  ==========  =====  ============================================

``clk`` and ``axi_clk`` are created on their ports with aligned waveforms
and timed together. A path between them is a synchronous single-cycle path of
888.8 ps, from the closest pair of rising edges. The AXI port gets its own
clock at the boundary, and the block contains no clock divider or mux. In
shift mode the shift constraints create ``scan_clk`` on both clock ports.

The SoC must deliver ``clk`` and ``axi_clk`` to the ports within 20 ps of each
other (see Settled cases). The functional constraints add that skew to the
uncertainty of every path between the two clocks, in both directions, so
those paths carry 47 ps for setup (27 + 20) and 28 ps for hold (8 + 20).
Paths within one clock keep 27 ps and 8 ps.

``clk`` enters on the west edge at mid height. The top's tree feeds the
register block, loader, capture and each partition's ``clk`` pin, whose entry
clock gate is the partition's root. The top balances the partition pins
against its own flops with the partition's insertion delay in mind, and flat
timing is the judge. ``axi_clk`` has its own small tree, balanced to ``clk``
at the crossing flops.

Clock gating
------------

Clock gating is the only power technique used, since the block sits on one
always-on supply and has no power domains, isolation or retention. Every gate
is the latch-based ``ICGx1`` behind ``dpam_clock_gate``, with ``scan_en`` on
its test enable. A chain has three levels of gates:

1. The entry gate at the ``clk`` pin is enabled by ``clk_en``. Its output is
   the partition's clock root. It clocks only the input rank, the table write
   registers at the west edge, the reset stage, the busy flag and the busy
   gate.
2. The busy gate clocks everything else and is enabled by the chain's busy
   flag. The flag is 1 while a valid pair is in any rank from 1 to 17, a
   table write is in flight or a reset is in flight. It is set by the same
   edge that loads rank 1, so the first pair opens the busy gate in time for
   the edge that loads rank 2.
3. Leaf gates on each rank and on each lane's banks are enabled by the valid
   that feeds them, or by a table write for the banks and the write path. The
   valid bits themselves shift on the busy clock, so ``pa_valid`` returns to 0
   after the last code.

Every gate enable also takes the reset-in-flight term, which is 1 while the
partition's ``rst_n`` or its own reset stage is low. A synchronous reset then
reaches every flop of an idle chain, as long as ``clk_en`` is held at 1 during
the reset (see Resets). The top's own gates take the same term. Data ranks
that see no valid keep their contents, so ``pa_code`` holds the last code, as
specified.

Idle is every chain set to run but between slots, with AXI traffic going on.
Then only the entry gates, the input ranks, the busy flags and the AXI and
register logic are clocked, and the standard-cell power must stay under 15%
of full load.

Resets
------

Each domain can be reset alone, with the results that *Bangassou-DPAM
interface*, section "Resets", specifies. Both clocks keep running during
either reset.

A ``clk`` reset passes the two-stage synchronizer, then a registered stage per
chain in the clock control, which drives the partition's ``rst_n``, then the
partition's own stage. The clock control holds each ``clk_en`` at 1 from the
cycle after the synchronizer asserts until the partition's own stage has
cleared, so the entry gate is open before the partition sees its reset.

The ``clk`` domain reports "in reset" to the AXI side with one flag. It rises
with the synchronizer output and falls only after a count that covers every
later stage, partition stages included, has run out. ``tbl_ready`` resets to
0, so a copy cannot begin before its targets have left reset.

An ``axi_clk`` reset returns the AXI side to idle and drops its request level.
The ``clk`` side finishes an access that it has already taken and drops its
acknowledge when it sees the request low, and the AXI side raises no new
request until the acknowledge is low. Transmission, tables, copies, captures
and registers run on unchanged.

Settled cases
-------------

The five rules below settle cases found in the design review (see
*Bangassou-DPAM design review*, cases C1 to C5). They are part of the
specification.

C1, stop with samples in flight
  Clearing a RUN bit stops acceptance from the cycle that ``run`` falls, but
  ``clk_en`` stays 1 for the 20-cycle drain, so every accepted pair leaves
  with its 17-cycle latency and ``pa_valid`` then falls to 0. The chain
  counts as ACTIVE, and a copy to it is refused, until the drain ends. Gating
  the root as soon as RUN fell would freeze samples in the pipeline with
  ``pa_valid`` high.

C2, samples to a stopped chain
  Acceptance is qualified by the partition's ``run`` input, not by
  ``clk_en``. Rank 1 loads a valid pair only when ``dfe_valid`` and ``run``
  are both 1, and the capture tap uses the same ``run`` flop for its valid. A
  stopped chain whose clock is open for a copy, a drain or a reset therefore
  ignores samples, produces no code, moves no pointer and makes no capture
  entry.

C3, AXI access at a ``clk`` reset
  When the AXI side sees the ``clk`` domain in reset, it completes every
  outstanding access exactly once. The response is OKAY if the acknowledge
  had already arrived and SLVERR otherwise. It then drops its request and
  ignores any late acknowledge. Without this rule an access accepted just
  before the reset was seen could wait forever.

C4, AXI against a copy or a capture
  STAGING reads and writes are refused with SLVERR while a copy is in
  progress, so a copy always sends the grid as it stood when accepted.
  CAPTURE reads are refused with SLVERR while a capture is active, so they
  never collide with the capture's writes.

C5, skew between the clock ports
  The SoC must deliver ``clk`` and ``axi_clk`` to the ports at most 20 ps
  apart, in both modes. That skew is added to the setup and hold uncertainty
  of every path between the two clocks in both directions (see Clocks).

Scan
----

Every flop becomes a scan flop. Synthesis maps the flops to plain ASAP7
flops, and after placement they are swapped for ``SDFH`` scan flops and
stitched into chains. Each partition has 4 chains
(``scan_in[3:0]``, ``scan_out[3:0]``) of about 930 flops each. At the top,
partition n uses ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]``, chain 16
holds the top's ``clk`` flops and chain 17 its ``axi_clk`` flops. No chain
mixes clock domains, so no lockup latch is needed.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, so all gated clocks run during shift. The SRAMs are not
scanned. The tester holds ``rst_n`` and ``axi_rst_n`` high during shift.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is counted as synthesized cell area plus macro area, over core
area, and starts at 46%. The estimate for 22,000 cells is:

================================  ==========================  ===========
item                              basis                       area (um2)
================================  ==========================  ===========
correction banks                  8 x 8.36 x 42 um            2,809
scan flops                        3,700 x 0.365 (``SDFHx1``)  1,350
other cells                       18,300 x 0.11 (average)     2,010
total                                                         6,169
core area at 46%                  6,169 / 0.46                13,410
================================  ==========================  ===========

The height comes from the two bank rows and the strip between them:

========================  =======  =========================================
band (south to north)     height   holds
========================  =======  =========================================
south edge                2 um     macro halo
lane 1 bank row           42 um    four banks, two facing pairs
centre strip              20 um    all west-to-east traffic
lane 0 bank row           42 um    four banks, two facing pairs
north edge                2 um     macro halo
total                     108 um   400 rows of 0.27 um
========================  =======  =========================================

The width is then 13,410 / 108 = 124 um, which we round to 125 um, for a core
of 13,500 um2 at 45.7%. That was the first cut. Trial synthesis gave 18,100
cells and 2,582 um2 of cells (run r01), so the flow, which sizes the core from
the synthesized area at 46%, made the core 108.86 x 108.0 um (45.9%), and all
four copies are placed R0. The top keeps its 200 x 500 um die, and the
partitions' east edges stay at the die's east edge less the pin margin.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze (commit 002dca5) and held as a goal on
``die_area_um2`` at each level. It follows from the starting utilization and
the frozen netlist as the floorplan stage computes it:

=========  ==============================================================  ===============  ==========
level      derivation                                                      outline (um)     area (um2)
=========  ==============================================================  ===============  ==========
partition  (2,580 um2 cells + 2,809 um2 banks) / 0.46 gives 11,715 um2 of  113.18 x 112.32  12,712
           core. At the 108.0 um core height that is 108.48 um wide,
           rounded up to 108.86 um (0.432 um steps), plus a 2.16 um
           margin on each side.
top        Four partitions (112.32 um) and three 8 um channels are 473 um  200 x 500        100,000
           high. A 50 um column, an 8 um channel, the 113 um partition
           and a 17 um pin margin are 188 um wide. Both are rounded up to
           the 50 um bump grid.
=========  ==============================================================  ===============  ==========

The goals are at most 12,800 um2 for the partition and 100,000 um2 for the
top. The partition's core then runs at 45.9% of synthesized area, and the top
at the 60% that its floorplan check holds (four partitions and the SRAMs make
up most of it).

Lane 0 fills the north half and lane 1 the south half, mirrored about the
centreline. Each bank row is two facing pairs, one for each y parity. A pair
is a bank at MY, a 10 um channel and a bank at R0, so both pin edges face the
channel. The channel holds that pair's address and read capture ranks and
the x step of its row, about 325 flops and 200 um2 of cells. At 60% density
that needs 336 um2, which is 8 um over the 42 um height, and a 1 um halo on
each pin edge makes the channel 10 um. Elsewhere the banks keep a 2 um halo.
Along a row, from the west edge:

========================  ===============  ===================================
span (um)                 width (um)       holds
========================  ===============  ===================================
0 to 14                   14               west margin, pins, input rank
14 to 40.72               26.72            pair for y parity 0
40.72 to 44.72            4                halos between the pairs' backs
44.72 to 71.44            26.72            pair for y parity 1
71.44 to 83               11.6             y step (the middle)
83 to 125                 42               converters, pointers, barrels,
                                           output rank (the east third)
========================  ===============  ===================================

Partition signals reach only M5, M5 is vertical and M6 carries power, so no
signal crosses a bank from west to east. Everything that travels east or
west runs on M2 and M4 in the centre strip. The busiest cut is at the west
end of the bank rows:

================================================  ====
nets through the strip at x = 14 um               nets
================================================  ====
addresses, x fraction and x parity, both lanes    80
y fraction and y parity for the y step            16
valid                                             1
table writes (address, four bank words, valid)    137
capture (``cap_valid``, ``cap_data``), westward   65
gate enables, reset and scan                      12
total                                             311
================================================  ====

Past the bank rows only the x-interpolated rows (64 bits a lane) and the y
step's fraction and parity (8 bits a lane) continue east, about 220 nets with
the capture. A 20 um strip has 555 M2 tracks (0.036 um pitch) and 416 M4
tracks (0.048 um pitch). Leaving out one M2 follow-pin per 0.54 um and the
25% that global routing holds back on ASAP7 leaves about 700, so the through
traffic takes 44% and the strip's own cells keep the rest. The congestion map
at trial placement confirms this.

The west margin is 14 um wide. It holds the input rank, the table write and
capture registers (about 250 flops, 100 um2) and the entry clock gate, and
leaves most of its area to the routes that fan in from 265 pins and turn into
the strip. The east third is kept sparse (about 20% of it is cells) because
the barrels are wire-bound on M2 to M5. The pointer logic sits on the
centreline of the east third, where both lanes' converters meet.

====================================================  ========  =====
pins                                                  edge      count
====================================================  ========  =====
``dfe_``, ``tbl_``, ``cap_``, ``clk``, ``clk_en``,    west      265
``run``, ``rst_n``, ``scan_``
``pa_code`` in code order, bit 0 at the north end,    east      293
``pa_valid`` on the centreline
====================================================  ========  =====

Pins are on M4. With 2,250 M4 tracks along each 108 um edge, the west pins
take 12% of them and the east pins 13%.

Top level
~~~~~~~~~

The top has a west column over the full height. Its width is set by the
capture buffer, two 256x128 macros facing across a 10 um channel
(2 x 16.72 + 10 = 43.4 um) plus a 2 um halo on each side, 47.4 um, which we
round to 50 um. The capture pairs stand at the north end of the column
(2 x 84 um + 4 um). The staging pairs (2 x 42 um + 4 um) hang from just
south of the AXI and clock pins at mid height, so that the loader's
registers, which the placer draws toward those pins and toward all four
partitions, sit beside them; at the south end of the column (run r07) they
were 140 to 200 um away and the SRAM enable path missed setup. The register
block, clock control, loader and capture logic, delay line and reset
synchronizers take the rest of the column, most of it at mid height.

The four partitions are stacked east of the column, chain 0 to the north,
with 8 um plain channels between them and between the column and the
partitions. The sizes add up as follows:

====================================  =======================================
direction                             sum
====================================  =======================================
width                                 50 column + 8 channel + 125 partition
                                      = 183 um, rounded up to 200 um, which
                                      leaves a 17 um east margin
height                                4 x 108 + 3 x 8 = 456 um, rounded up to
                                      500 um, which leaves 22 um at the north
                                      and at the south
====================================  =======================================

Both die edges are multiples of 50 um so that the bump array covers the die
evenly. The die is 200 x 500 um (0.1 mm2). The east margin holds the output
buffers of the 1,172 ``pa_`` ports, so the partitions' east edges lie 17 um
from the die's east edge. The channels are well under the 12 um limit and
carry little, because no signal runs from one partition to another and the
north-south buses of the top run over the column on M5 and M7.

``dfe_`` pins for chain n are on the west edge in chain n's row, and cross the
column on M6 where they pass over the SRAMs. ``pa_`` pins are on the east
edge, opposite the partition's ``pa_`` pins. The AXI, clock, reset, ``irq``
and scan pins are on the west edge at mid height. The top routes signals up
to M7.

The capture and staging macros stand as facing pairs like the banks (MY and
R0, pins toward a 10 um channel), and all four partitions are placed R0.

The table bus (128 data bits, 8 address bits) and the partitions' reset and
scan enable run from the loader at mid height to all four partitions, up to
190 um each way. Each such net gets a repeater beside every partition pin
and one between each pair of partitions, and repair keeps every top wire
under 80 um. The limit comes from the bus's own coupling: 128 parallel wires
extract at about 0.25 fF/um, 43% above the estimate that repair works from,
and a BUFx2 left to drive 172 um of it missed the 320 ps slew limit by 141 ps
at SS (run r10). At 80 um the worst slew is 230 ps (run r11).

The capture block's registers stand along the column near the partitions
whose samples they take, so the tree builder grouped some of them on leaves
up to 133 um long, which the estimate read as 10 ps of slew and extraction as
103 ps. The top's clock plan therefore cuts every leaf wider than 40 um into
groups of registers within 40 um of each other and gives each group a copy
of the leaf buffer, so the registers keep the same number of stages. The
clock-pin slew at TT is then 30 ps against 60 ps (run r11).

Power grid
----------

Supply enters only from bumps on a 50 um grid over the whole die, VDD and VSS
alternating as a checkerboard, with centres 25 um plus a multiple of 50 um
from the die origin. The 200 x 500 um die carries 4 x 10 = 40 bumps, 20 of
each net. The IR analysis feeds each bump at the M9 points under its
footprint.

===========  ===================================================================
level        grid
===========  ===================================================================
partition    M1 and M2 follow-pins (0.54 um pitch), M5 vertical straps, and M6
             horizontal straps (0.288 um at 4.32 um pitch), which are the
             partition's power pins. The M5 straps (0.12 um) cross the banks
             to reach their M4 supply stripes. They are at 2.16 um pitch over
             the banks, channels and y step and at 4.32 um over the barrels,
             which are wire-bound on M5, with a pair close to each edge.
top          M7 vertical straps (0.288 um, a pair every 5.4 um) over the
             whole die join the partitions' M6 pins and leave about 82% of
             M7 to top signals. M8 horizontal and M9 vertical straps carry
             power only: 2.0 um wide (the widest the rules allow), a VDD and
             VSS pair every 6.25 um, eight pairs to the bump pitch with one
             pair centred on every bump row and column. M7 then carries
             current at most about 3 um to an M8 strap of its net. One more
             M7 pair straddles the partitions' centre line (x = 134.35 um).
             The via stacks from the M2 rails to M7 use a 78 nm cut pitch,
             since the default put V6 cuts 34 nm apart against 45 nm.
===========  ===================================================================

A VDD and VSS pair of M5 straps (0.12 um each, 0.072 um apart) takes about 4
of the 45 M5 tracks in a 2.16 um pitch, so 9% of M5, and half that over the
barrels. The first top grid had one M8 and M9 pair per bump row and column
(50 um apart) and dropped 5.5% (VDD) and 7.1% (VSS) at 1.25 times peak on the
placed top, mostly in M7 and M8 between the bump rows and the partitions'
pins; the dense M8 and M9 mesh took that to 1.6% and 1.7%.

Sign-off's IR solver treats a partition as one load. Its current enters the
partition's M6 pins on the partition's centre line, and the current file of
run r08 shows every VDD pin fed from the M7 strap at x = 132.49 um, 1.86 um
west of that line, and from the one at 137.89 um. That 1.86 um of M6 pin
(0.288 um wide, 2.5 ohm) carried up to 5.8 mA and held about 14 mV of the
17.7 mV that sign-off read at chain 1, so the top read 2.53% (VDD) and 2.73%
(VSS) at peak against its 2.0% share. The mesh above it dropped only a few mV.
The extra M7 pair over the centre line puts a via on every pin at that line.

The project's script is a second model and is not expected to match sign-off
exactly. It gives each active SRAM exactly its specification figure, where
sign-off adds the figure to the SRAM's Liberty power (a partition then draws
46.3 mW in our model and 71.8 mW in sign-off's, run r08). It feeds each bump
over a 20 um square source instead of nine points on the M9 straps, and it
gives M8 and M9 a far lower resistance than sign-off's 0.4 ohm per square.

The limit is a static drop of 3% of the supply, on VDD and on VSS each, at
1.25 times peak power. Static drop scales with current, so that is 2.4% at the
peak power that sign-off simulates. The levels share it, because their drops
add:

=============================================  ===========  ===============
part of the path                               at peak      at 0.7 V
=============================================  ===========  ===============
partition, M6 pins down to the cells           0.4%         2.8 mV
top, bumps down to partition pins and cells    2.0%         14.0 mV
total                                          2.4%         16.8 mV
=============================================  ===========  ===============

Peak load is all four chains at full rate on full-scale random samples with
capture running. The first estimate of peak power is:

==========================  ======================  ============
load                        basis                   power (mW)
==========================  ======================  ============
correction banks            32 x 3 mW               96
capture buffer              4 x 6 mW                24
logic                       estimate                80 to 150
total                                               200 to 270
==========================  ======================  ============

Over 0.1 mm2 that is 2.0 to 2.7 W/mm2. At 0.7 V the peak current is up to
390 mA, or about 19 mA per VDD bump. A partition draws about 24 mW in its
banks and, by its share of the cells (22,000 of 101,000), 17 to 33 mW of
logic. The staging SRAMs are idle at peak. Sign-off's power window covers only
the full-load part of the workload run, so its IR figure is a peak figure.
Our own IR script scales that to 1.25 times peak and reports figures and maps
there.

Timing budgets
--------------

Timing is closed at the SS corner (0.63 V, 100 C) for setup and at SS and FF
for hold, with 5% OCV on cells and nets and the 10% macro derate above.
Uncertainty is 27 ps for setup and 8 ps for hold, plus the 20 ps port skew
between the two clocks. The top's port budgets are the specification's, all
counted from the mean clock arrival at the port registers:

===============  =========  ==============  ===============
ports            clock      input delay     output delay
===============  =========  ==============  ===============
``dfe_*``        ``clk``    360 ps
``pa_*``         ``clk``                    490 ps
``s_axi_*``      axi_clk    800 ps          800 ps
``irq``          axi_clk                    800 ps
===============  =========  ==============  ===============

The ``irq`` budget is ours and follows the register port. The partition's
port budgets are split from these and written down in *Partition timing
budgets*.

The tight paths are:

- The bank read. Of the 888.8 ps, 27 ps go to uncertainty, 240 ps to the
  derated access and about 30 ps to the capture flop's setup, which leaves
  about 590 ps for the wire from the bank pins and the corner reorder. The
  read capture flops therefore sit beside the bank pins.
- The rotation pointer loop, which holds the end-around-carry add, the fold
  and the hold mux in one cycle.
- The barrel ranks, where wire, not logic, sets the delay.
- ``clk_en`` from the clock control to each partition's entry gate. The gate
  is clocked ahead of the partition's flops by the partition's insertion
  delay, so that much comes off the cycle.

Verification
------------

The specification and the bit-exact reference model (``dpam_model``) come
first. The model's generator writes the vector files in ``tests/cases``, a
grid table and the codes of a sample stream from reset, and the generated
files name their generator in their first line. The top testbench
``dpam_tb`` is written from the specification by an engineer other than the
RTL's author. It checks every code, capture entry and AXI response against
the model, and tests each partition where it stands.

=================  =============================================================
run                checks
=================  =============================================================
+test=workload     All four chains at full rate on full-scale random samples
                   with capture running, then every chain between slots with
                   AXI alive. Prints ``FIGURE chain_gsps`` (lowest chain),
                   ``FIGURE latency_cycles`` (port to port) and the window
                   bounds ``full_start_ns``, ``full_end_ns``, ``idle_start_ns``
                   and ``idle_end_ns``. Fails if the chains' latencies differ.
+test=vectors      The committed vector files through every chain.
+test=edges        I or Q from 1920 to 2047, point (31, 31) with a table whose
                   edge and wrap points differ, table words -32768 and +32767
                   read exactly and interpolated, pointer wrap.
+test=copy         Copy then run with the new table, copy to a running chain,
                   RUN set during a copy, STAGING access during a copy,
                   samples to a chain under copy.
+test=stop         RUN cleared mid-traffic, drain and ACTIVE within the
                   specified time, copy refused while draining, samples to a
                   stopped chain.
+test=capture      Arm mid-slot and pair the first 16 entries, stamps, CAPTURE
                   reads during a capture, reads while the pipelines are idle.
+test=clk_reset    ``rst_n`` alone mid-traffic with AXI traffic, idle chains
                   with nonzero pointers, an outstanding access, an access in
                   the first cycle after reset.
+test=axi_reset    ``axi_rst_n`` alone mid-traffic, an access in the first
                   cycle after reset.
+test=registers    Register map, responses, write strobes, ordering, ``irq``.
+test=random       Random samples, commands and accesses against the model.
=================  =============================================================

The sign-off command runs the testbench on the RTL and on the synthesized
and final netlists (from random starts and from all ones). It requires 90%
of the RTL's lines and branches to be covered, and the testbench to catch 85%
of 30 mutants over all modules and 70% of 20 more in control logic. Our own
scripts cover the rest:

- a four-state simulation in Icarus, in which no control output is unknown
  after reset,
- a scan shift simulation of the final netlist that shifts a pattern through
  all 18 chains and checks each chain's length and contents,
- flat timing of the top with the partitions' own netlists and parasitics,
- the IR figures at 1.25 times peak, the idle-to-full power ratio and the SLVT
  share,
- a check of the placed design against the floorplan and scan targets.

Known weaknesses
~~~~~~~~~~~~~~~~

The mutant runs of ``make function`` on the RTL of commit 002dca5 meet both
bars at both levels. With the gated-clock bench ``dpam_gate_tb`` listed
beside ``dpam_tb`` (see below), the benches catch:

=========  ===========  =============  ==================================
level      all modules  control logic  ``dpam_tb`` alone (binds at a
                                       release)
=========  ===========  =============  ==================================
partition  30 of 30     19 of 20       29 of 30, 14 of 20
top        29 of 30     19 of 20       27 of 30, 18 of 20
=========  ===========  =============  ==================================

These survive ``dpam_tb`` alone, numbered as in the runs:

=========  =======  ======  ===================================================
level      draw     number  mutant
=========  =======  ======  ===================================================
partition  all      11      test enable of the entry gate inverted
partition  control  93      reset-in-flight term of the entry gate's enable
                            stuck at 0
partition  control  104     ``busy`` loaded with 1 in reset
partition  control  105     ``write_accept`` stuck at 1 in the rank 2 gate
                            enable of lane 0
partition  control  109     input of lane 1's bank enable flop stuck at 1
partition  control  110     input of lane 0's bank enable flop stuck at 1
top        all      15      capture gate enable stuck at 1
top        all      19      bank gate enable of chain 2, lane 0, stuck at 1
top        all      22      capture's pending command dropped from the
                            register file's wait
top        control  102     empty-bus term of the copy's end dropped
top        control  106     input of chain 0, lane 1's bank enable flop
                            stuck at 1
=========  =======  ======  ===================================================

Clock gates held open
  Mutants 11, 104, 105, 109, 110, 15, 19 and 106 keep a gated clock running
  and change no port of the top. ``dpam_tb`` may not reach inside the
  design, and the mutant runs flatten the RTL, so the gated clocks are
  watched by a second bench, ``dpam_gate_tb``. It wraps ``dpam_tb``, binds a
  watch into every ICG and fails the run when a gated clock ticks while the
  rules of "Clock gating" have it off:

  ============  ==============================================================
  gate          must not tick when
  ============  ==============================================================
  entry         the chain has been stopped for longer than the drain, with no
                copy to it and no ``clk`` reset near
  busy          no pair that the chain could take was offered 2 to 18
                cycles before, no copy targets it and reset-in-flight has
                ended
  rank k        no such pair was offered k cycles before (the pointer gate
                counts as rank 12)
  bank          no such pair was offered 3 cycles before and no copy targets
                the chain
  table write   no copy targets the chain
  loader        no copy and no STAGING access is under way
  capture       no capture is armed or running, no CAPTURE access is under
                way and the selected chain's entry gate is off
  ============  ==============================================================

  Reset-in-flight is taken to end 4 cycles after ``rst_n`` rises (two
  synchronizer stages, the top's stage and the partition's own), which is
  what shows mutant 104. The capture gate may open while its chain's clock
  runs (see "Clock control"), and it must run through a whole capture
  because the stamps count every cycle, so it is held to be off only when
  neither applies. With ``dpam_gate_tb`` listed as an extra bench of both
  sign-off configurations (runs stop, copy, capture and clk_reset), it
  catches all eight, and at the partition also the table write gate held
  open, which the runs above set aside. The scores are then 30 of 30 and 19
  of 20 at the partition and 29 of 30 and 19 of 20 at the top. Both
  configurations list it, so ``make function`` and CI run it. Sign-off counts
  an extra bench only below a release, where the main bench's scores above
  stand alone.

Entry gate without its reset term (93)
  The partition's ports require ``clk_en`` at 1 during reset. The clock
  control raises ``clk_en`` at the same edge that lowers the partition's
  ``rst_n`` and holds it until the partition's own stage has cleared, so the
  entry gate is open in every cycle in which the dropped term is 1. Only a
  parent that breaks the port rule could show the mutant. The partition is
  judged alone, with ``clk_en`` free, so sign-off's equivalence proof
  cannot replace it.

Capture command acknowledged early (22)
  Let E be the cycle in which the register file executes a CAP_CTRL write
  that arms a capture while the capture gate is closed:

  =====  ==============================================  ======================
  cycle  capture                                         register file
  =====  ==============================================  ======================
  E+1    ``capture_arm`` is 1                            both wait
  E+2    ``arm_pending`` is 1, gate enable still 0       the mutant finishes
  E+3    gate enable is 1                                the mutant's ack is 1
  E+4    ``active`` is 1, so samples on the ports from   the design finishes
         E+4 on are recorded
  E+5                                                    the design's ack is 1
  =====  ==============================================  ======================

  BVALID rises at the first ``axi_clk`` edge after the ack, so the design
  answers in cycle E+6 or E+7 and the mutant in E+4 or E+5. The capture run
  shows it: 9 cycles from AW to BVALID in the design and 7 with the mutant,
  for every accepted CAP_CTRL write, whether it arms, stops or only selects.
  Even with the mutant the capture is armed by the first cycle in which
  BVALID can be seen, and a stop takes effect at E+3, since the gate of a
  running capture is open. The next request reaches the register file at
  least six cycles after the ack, so every later access reads the same
  state. What differs at the ports
  is only the write response, one ``axi_clk`` cycle sooner. The interface
  leaves the response latency open and asks only that the write take effect
  within 24 cycles of its response, so a test that caught this mutant would
  have to fix the latency at 9 cycles. We keep it as a survivor rather than
  test the implementation in place of the interface.

Copy end without the empty-bus term (102)
  With the term dropped, the copy ends on ``read_address[8] & ~read_issued &
  transfer``. This differs from the design only in a cycle with the copy
  active, ``read_address`` at 256, no read issued and the table bus empty,
  and that cycle never comes:

  - In the cycle k that loads the word of address 255 onto the bus, the
    next address is 256, so no further read is issued and ``read_address``
    moves to 256 at the end of the cycle.
  - At the edge that ends cycle k the bus takes ``copy_targets`` as its
    valid bits. They are not 0, because the register file starts a copy
    only with targets and only while none is busy, so they hold for the
    whole copy.
  - From k+1 on nothing loads the bus again. It empties only by a
    transfer, and that transfer ends the copy in both versions.
  - The loader's gate is open for the whole copy and during a ``clk``
    reset, which clears the copy state, the address and the bus together.

  The mutant is therefore equivalent in every state the top reaches.
  Sign-off's equivalence proof cuts the register file away and lets ``copy_start`` arrive during a
  copy with no targets, which empties the bus early, so it does not replace
  the mutant.

Targets
-------

=======================================  =================================  ===========================
target                                   value                              measured by
=======================================  =================================  ===========================
clock                                    888.8 ps (1.125 GHz)               sign-off timing
setup                                    SS, 0.63 V, 100 C, 5% OCV          sign-off timing
hold                                     SS and FF                          sign-off timing
uncertainty                              27 ps setup, 8 ps hold             sign-off timing
throughput                               2.25 GS/s per chain                ``chain_gsps``, workload
latency                                  17 cycles, the same on all chains  ``latency_cycles``
``dfe_`` input delay                     360 ps                             sign-off timing
``pa_`` output delay                     490 ps                             sign-off timing
AXI4-Lite input and output delay         800 ps                             sign-off timing
SLVT cells                               at most 28% of instances           own script
partition shape                          rectangular, 46% at start          floorplan check
top channels                             at most 12 um                      floorplan check
partition layers                         signals to M5, power on M6         floorplan check
top layers                               signals to M7, M8 and M9 power     floorplan check
pin edges                                samples and AXI west, codes east   floorplan check
supply                                   bumps at 50 um, VDD and VSS        floorplan check, IR script
                                         alternating
static IR drop                           3% on VDD and VSS at 1.25 x peak   own IR script
IR drop at peak, partition               0.4%                               sign-off ir
IR drop at peak, top                     2.0%                               sign-off ir
idle standard-cell power                 at most 15% of full load           own power script
scan                                     full scan, 18 chains               scan shift simulation
=======================================  =================================  ===========================

The design is signed off when every level meets these targets in one
sign-off run.
