Bangassou-DPAM interface
========================

This is what is seen at the ports and registers of ``dpam_top`` and of its
partition ``dpam_chain``. A testbench can be written from it alone. The
internal structure that explains these rules is in the plan.

A cycle is one period of ``clk`` (888.8 ps). ``axi_clk`` has twice that
period, and each of its rising edges coincides with a rising edge of ``clk``.
All inputs are sampled, and all outputs change, on rising edges.

Top ports
---------

=================  =====  =======  ========  ==================================================
port               dir    width    clock     use
=================  =====  =======  ========  ==================================================
``clk``            in     1                  sample clock, 1.125 GHz
``axi_clk``        in     1                  register clock, ``clk`` divided by two
``rst_n``          in     1        async     reset of the ``clk`` domain, active low
``axi_rst_n``      in     1        async     reset of the ``axi_clk`` domain, active low
``dfe_valid``      in     4        clk       bit n qualifies the samples of chain n
``dfe_sample``     in     192      clk       chain n in bits [48n+47:48n]
``pa_valid``       out    4        clk       bit n qualifies the code of chain n
``pa_code``        out    1168     clk       chain n in bits [292n+291:292n]
``s_axi_awvalid``  in     1        axi_clk   write address channel
``s_axi_awready``  out    1        axi_clk
``s_axi_awaddr``   in     16       axi_clk   byte address
``s_axi_wvalid``   in     1        axi_clk   write data channel
``s_axi_wready``   out    1        axi_clk
``s_axi_wdata``    in     32       axi_clk
``s_axi_wstrb``    in     4        axi_clk
``s_axi_bvalid``   out    1        axi_clk   write response channel
``s_axi_bready``   in     1        axi_clk
``s_axi_bresp``    out    2        axi_clk
``s_axi_arvalid``  in     1        axi_clk   read address channel
``s_axi_arready``  out    1        axi_clk
``s_axi_araddr``   in     16       axi_clk   byte address
``s_axi_rvalid``   out    1        axi_clk   read data channel
``s_axi_rready``   in     1        axi_clk
``s_axi_rdata``    out    32       axi_clk
``s_axi_rresp``    out    2        axi_clk
``irq``            out    1        axi_clk   interrupt, active high
``scan_en``        in     1                  scan shift enable, 0 in functional mode
``scan_in``        in     18                 scan chain inputs
``scan_out``       out    18                 scan chain outputs
=================  =====  =======  ========  ==================================================

The rising edges of ``clk`` and ``axi_clk`` must reach their ports within
20 ps of each other.

``rst_n`` and ``axi_rst_n`` may be asserted at any time, must stay low for at
least four cycles of their own clock, and both clocks run during either
reset. ``scan_en``, ``scan_in`` and ``scan_out`` serve the tester only. In
functional mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.

Samples and codes
-----------------

Each chain has two lanes. Lane 0 carries the earlier sample of a cycle.

========================  ==============================================
field                     bits of chain n's 48-bit sample word
========================  ==============================================
lane 0 I                  [11:0]
lane 0 Q                  [23:12]
lane 1 I                  [35:24]
lane 1 Q                  [47:36]
========================  ==============================================

I and Q are two's complement. A chain's code word has 292 bits, lane l in
bits [146l+145:146l]. Within a lane, rail I is bits [72:0] and rail Q is
bits [145:73]. Within a rail:

=========  ==========================================================
bits       content
=========  ==========================================================
[8:0]      binary bits, the low nine bits of the magnitude
[71:9]     thermometer bits, position k of the rotated thermometer in bit 9+k
[72]       sign, 1 for a negative corrected value
=========  ==========================================================

Mapping one sample
~~~~~~~~~~~~~~~~~~

The grid is 32 by 32 points. Point (x, y) holds a corrected I and a corrected
Q, each a 16-bit two's complement value. The mapping of one lane's sample
(I, Q) is:

1. The coordinate of I is ``x = {~I[11], I[10:7]}`` and its fraction is
   ``fx = I[6:0]``. Likewise ``y`` and ``fy`` from Q. If ``x`` is 31, ``fx``
   is taken as 0. If ``y`` is 31, ``fy`` is taken as 0.
2. The upper neighbours are ``x1 = (x + 1) mod 32`` and ``y1 = (y + 1) mod
   32``. At coordinate 31 the wrapped neighbour 0 is read but has no weight,
   because its fraction is 0.
3. For each of I and Q, with ``step(a, b, f) = a + floor((b - a) * f / 128)``
   computed exactly on signed integers:
   ``r0 = step(P(x, y), P(x1, y), fx)``, ``r1 = step(P(x, y1), P(x1, y1), fx)``
   and the corrected value ``v = step(r0, r1, fy)``. ``v`` always lies between
   the four corner values, so it fits in 16 bits.
4. The sign bit is 1 when ``v`` is negative. The magnitude is ``|v|``,
   saturated to 32767, so a table word of -32768 read exactly gives 32767.
   ``N`` is the magnitude's top six bits (``mag[14:9]``, 0 to 63) and the
   binary bits are ``mag[8:0]``.
5. The thermometer has ``N`` ones at positions ``(s + k) mod 63`` for k from
   0 to N-1, where ``s`` is the lane's start pointer for that rail. All
   other positions are 0.

Rotation pointers
~~~~~~~~~~~~~~~~~

Each chain keeps one pointer ``p`` for rail I and one for rail Q, each in the
range 0 to 62. For an accepted pair of samples, lane 0 starts at ``p``, lane
1 starts at ``(p + N0) mod 63`` and ``p`` then becomes ``(p + N0 + N1) mod
63``, where N0 and N1 are the lanes' N on that rail. The pointers hold in
cycles without an accepted sample. A ``clk`` reset sets both to 0.

Example, rail I with p = 60: N0 = 5 sets positions 60, 61, 62, 0 and 1 in lane
0; N1 = 63 starts at 2 and sets all 63 positions in lane 1; p becomes
(60 + 5 + 63) mod 63 = 2.

Timing and hold
~~~~~~~~~~~~~~~

A chain accepts its samples in a cycle where its ``dfe_valid`` bit is 1 and
the chain is running (``CTRL.RUN``, below, as seen by the chain). Samples
offered to a chain that is not running are ignored: they produce no code,
move no pointer and make no capture entry.

The code of an accepted pair appears on ``pa_code`` with ``pa_valid`` at 1
exactly 17 cycles after the cycle in which it was on the ports, on every
chain. In every other cycle ``pa_valid`` is 0 and ``pa_code`` holds the last
code. After a ``clk`` reset ``pa_valid`` and ``pa_code`` are 0.

Accepted samples are coded in order, without gaps or repeats. A stopped
chain drains: every sample accepted before the stop still leaves with its
17-cycle latency, and ``pa_valid`` is 0 from then on.

Registers
---------

The register port is AXI4-Lite with a 16-bit byte address and 32-bit data.
Addresses are word addresses; ``awaddr[1:0]`` and ``araddr[1:0]`` are
ignored. Only full-word writes are taken: a write with ``wstrb`` other than
``4'b1111`` gets SLVERR and changes nothing. Every register write takes
effect before the next access is accepted, and a CTRL write takes effect in
the same cycle on every chain that it changes. Times after a write response
count from the cycle in which BVALID rises.

=================  ==========  ======  ====================================================
address            name        access  fields
=================  ==========  ======  ====================================================
0x0000             ID          RO      [31:0] 0x4450_4D31
0x0004             CTRL        RW      [3:0] RUN, bit n for chain n
0x0008             STATUS      RO      [3:0] ACTIVE, [4] COPY_BUSY, [11:8] COPY_TARGETS,
                                       [16] CAP_ACTIVE, [17] CAP_DONE
0x000C             COPY        RW      [3:0] TARGETS
0x0010             CAP_CTRL    RW      [1:0] SELECT, [6:4] DECIMATE, [8] ARM
0x0014             CAP_STATUS  RO      [10:0] COUNT, [16] CAP_ACTIVE, [17] CAP_DONE
0x0018             IRQ_STATUS  W1C     [0] COPY_DONE, [1] CAP_DONE
0x001C             IRQ_ENABLE  RW      [0] COPY_DONE, [1] CAP_DONE
0x4000 to 0x4FFC   STAGING     RW      staging grid, one word a point
0x8000 to 0xBFFC   CAPTURE     RO      capture buffer, four words an entry
=================  ==========  ======  ====================================================

Fields not listed read as 0 and ignore writes. All registers and windows
reset with ``rst_n`` to 0, except that the STAGING and CAPTURE windows keep
their contents through either reset and are undefined after power-up.

Responses:

- An address outside the table gets DECERR (``2'b11``), whatever the write
  strobes, and a read returns 0.
- A write to ID, STATUS, CAP_STATUS or the CAPTURE window gets SLVERR
  (``2'b10``) and changes nothing.
- Every refusal named below gets SLVERR, changes nothing, and a refused read
  returns 0.
- Everything else gets OKAY (``2'b00``).

CTRL
~~~~

RUN bit n set means chain n is running. Setting it lets the chain accept
samples. Clearing it stops the chain: no sample is accepted after the write
takes effect, and the samples already accepted drain (above). A CTRL write
takes effect at most 7 cycles after its write response, so the drain ends at
most 24 cycles after the response. While a chain is running or draining its
STATUS.ACTIVE bit is 1; it reads 1 at the latest 4 cycles after a start takes
effect and 0 at the latest 20 cycles after a stop takes effect.

A CTRL write that would set the RUN bit of a chain that the copy in progress
targets is refused.

STATUS
~~~~~~

ACTIVE bit n is 1 while chain n is running or draining. COPY_BUSY is 1 from
the accepted COPY write until the copy's last table write has left the top.
COPY_TARGETS holds the copy's targets while COPY_BUSY is 1 and reads 0
otherwise. CAP_ACTIVE and CAP_DONE are as in CAP_STATUS.

COPY
~~~~

A write with TARGETS not zero starts a copy of the whole staging grid into
the correction banks of every chain whose TARGETS bit is set. It is refused
if a copy is in progress or if any target is ACTIVE. A full-word write of 0
is always accepted and does nothing. A read returns COPY_TARGETS.

The copy sends the 256 words of each staging bank to the targets at one
address a cycle, and starts only when every target is out of reset. It takes
between 250 and 400 cycles with the targets out of reset. When it ends, COPY_BUSY falls and IRQ_STATUS.COPY_DONE is
set. A chain always holds one whole table: a copy can only reach stopped
chains, and a stopped chain cannot be started while it is a target.

CAP_CTRL and CAP_STATUS
~~~~~~~~~~~~~~~~~~~~~~~

SELECT names the chain to record and DECIMATE sets how many of its sample
pairs are kept. A write with ARM = 1 while no capture is active starts one on
chain SELECT: COUNT and CAP_DONE clear and CAP_ACTIVE is set. The write takes
effect at most 24 cycles after its response. The pairs that the selected
chain accepts after that are numbered from 0, and a capture armed with
DECIMATE = d records pairs 0, 2^d, 2 x 2^d and so on, one entry per recorded
pair, in entry 0 upwards. After entry 1023 CAP_ACTIVE falls and CAP_DONE and
IRQ_STATUS.CAP_DONE are set. Only accepted pairs are numbered, so the
spacing in cycles depends on the chain's traffic. With DECIMATE = 0 every
accepted pair is recorded.

The capture takes its own copy of DECIMATE when the arm takes effect, at the
same time as COUNT clears, and keeps it to the end. A capture therefore uses
the DECIMATE of the write that armed it, whatever later writes carry.

While a capture is active, a write with ARM = 0 stops it (COUNT keeps the
entries written, CAP_DONE stays 0), and a write with ARM = 1 is refused.
Every accepted write sets SELECT and DECIMATE, and a refused write changes
neither, so the DECIMATE of a stopping write applies only to the next
capture. While none is active, a write with ARM = 0 only sets SELECT and
DECIMATE. Reading CAP_CTRL returns SELECT, DECIMATE and, as ARM,
CAP_ACTIVE. DECIMATE resets to 0 with ``rst_n``, like SELECT.

A capture of a stopped chain stays active, with COUNT at 0, until that chain
runs or the capture is stopped. The pair count does not advance while the
chain is stopped.

COUNT is the number of entries written so far.

DECIMATE exists from release 1.1. On the release 1.0 top, bits [6:4] of
CAP_CTRL read 0 and ignore writes, and every capture records every accepted
pair. The release 1.0 top also writes entry COUNT when a stop takes effect
in the cycle in which an accepted pair leaves the capture's delay line, so
after a stop on 1.0 that entry can be overwritten.

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

A status bit is set by its event and cleared by writing 1 to it. ``irq`` is 1
while any bit of IRQ_STATUS and IRQ_ENABLE are both 1. It follows a change of
either register within four ``axi_clk`` cycles of the write response or event.

STAGING window
~~~~~~~~~~~~~~

Point (x, y) of the staging grid is the word at ``0x4000 + 128 * y + 4 * x``,
corrected I in bits [15:0] and corrected Q in bits [31:16]. Reads and writes
of the window are refused while COPY_BUSY is 1, so a copy always sends the
grid as it stood when the copy was accepted.

CAPTURE window
~~~~~~~~~~~~~~

Entry e (0 to 1023) is the four words at ``0x8000 + 16 * e``, word k holding
bits [32k+31:32k] of the 128-bit entry:

==========  =================================================================
bits        content
==========  =================================================================
[47:0]      the accepted sample word of the chain, as on its ``dfe_sample`` bits
[63:48]     lane 0 corrected I (``v`` above, before saturation)
[79:64]     lane 0 corrected Q
[95:80]     lane 1 corrected I
[111:96]    lane 1 corrected Q
[127:112]   stamp: cycles from the first cycle in which the capture can record
            a pair to the sample's cycle on the ports, modulo 65,536
==========  =================================================================

The stamps of two entries differ, modulo 65,536, by the number of cycles
between their samples on the ports. Stamps unwrap only between entries whose
samples are less than 65,536 cycles apart. A longer gap (a stopped chain, a
pause in ``dfe_valid``, or an arm long before the first pair) is not marked
in the entries. A capture can span more than 65,536 cycles (130,944 at
DECIMATE = 7 and full rate), and two entries far apart can carry the same
stamp.
Reads of the window are refused while a capture is active. A capture writes
only entries below COUNT, so entries at and above COUNT hold older data.

AXI4-Lite behaviour
-------------------

The port serves one transaction at a time. A write needs its address and
data, which may come in either order or together. When a write and a read
are both waiting, the write is served first, unless ARREADY is already 1 for
the read. A new transaction is accepted
only after the response of the last one has been taken. Responses hold
until the master takes them (BREADY, RREADY). The response latency is not
fixed, and firmware must wait for each response.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

A reset of the ``clk`` domain returns every chain, the loader, the capture
and the registers to their reset state: all RUN bits clear, pointers are 0,
``pa_valid`` and ``pa_code`` are 0, every sample in flight is dropped, a copy
in progress stops (its targets' tables are then undefined until the next
copy), an active capture stops, and IRQ_STATUS and IRQ_ENABLE clear. The
correction banks, staging grid and capture buffer keep their contents
otherwise.

The reset is synchronized, so it takes hold at most 10 cycles after
``rst_n`` falls. While any part of the ``clk`` domain is in reset, AWREADY,
WREADY and ARREADY are 0, so no transaction is accepted. A transaction that was accepted before
the reset was seen gets exactly one response, either the one it would get
without the reset or SLVERR, and a write answered SLVERR may still have taken
effect. The port is ready again after the reset. A transaction offered in the first cycle
after ``rst_n`` rises waits until the ``clk`` domain has left reset (at most
16 cycles), and is then served normally.

``axi_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

A reset of the ``axi_clk`` domain returns the AXI port to idle and drops any
transaction in progress without a response. A write that it drops may or
may not take effect. The reset is synchronized and
takes hold at most 3 ``axi_clk`` cycles after ``axi_rst_n`` falls. From then
until ``axi_rst_n`` rises, AWREADY, WREADY, ARREADY, BVALID, RVALID and
``irq`` are 0, and ``irq`` follows IRQ_STATUS and IRQ_ENABLE again within 4
``axi_clk`` cycles after the rise. Transmission, tables, copies, captures and
all registers carry on unchanged. A transaction offered in the first cycle
after ``axi_rst_n`` rises is served normally.

Where requests meet
-------------------

==============================================  ====================================================
case                                            outcome
==============================================  ====================================================
COPY naming a running or draining chain         SLVERR, no copy
COPY while a copy is in progress                SLVERR
CTRL setting RUN of a chain under copy          SLVERR, CTRL unchanged
CTRL clearing RUN during a copy                 accepted (the copy targets only stopped chains)
STAGING read or write during a copy             SLVERR
CAPTURE read during an active capture           SLVERR, data 0
CAP_CTRL with ARM = 1 during a capture          SLVERR
samples to a stopped chain                      ignored, also during a copy to it
capture of a stopped chain                      waits, COUNT stays 0
clearing RUN of the captured chain              capture waits for more samples
AXI during ``rst_n``                            not accepted until the ``clk`` domain leaves reset
AXI outstanding at ``rst_n``                    one response, as without the reset or SLVERR (a
                                                write answered SLVERR may have taken effect)
AXI during ``axi_rst_n``                        not accepted; outstanding ones are dropped
a write and a read offered together             write first
==============================================  ====================================================

Partition ports
---------------

``dpam_chain`` is the partition placed four times. Its ports, all on
``clk``, are:

=================  =====  =====  ===================================================
port               dir    width  use
=================  =====  =====  ===================================================
``clk``            in     1      clock, gated at entry by ``clk_en``
``rst_n``          in     1      synchronous reset, active low, from the top's stages
``clk_en``         in     1      entry clock gate enable
``run``            in     1      the chain accepts samples while this is 1
``dfe_valid``      in     1      samples valid
``dfe_sample``     in     48     two lanes of I and Q
``pa_valid``       out    1      code valid
``pa_code``        out    292    two lanes of two rails
``tbl_valid``      in     1      table write valid
``tbl_addr``       in     8      bank address
``tbl_data``       in     128    bank b's word in bits [32b+31:32b]
``tbl_ready``      out    1      table writes are taken
``cap_valid``      out    1      corrected samples valid
``cap_data``       out    64     corrected samples, as bits [111:48] of a capture entry
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ===================================================

A sample pair is accepted when ``dfe_valid`` and ``run`` are both 1 and
``clk_en`` is 1. ``clk_en`` must be 1 while ``run`` is 1, while any sample is
in flight, during table writes and during reset. ``cap_valid`` and
``cap_data`` show the corrected samples 11 cycles after the pair's cycle on
the ports, and hold otherwise.

Point (x, y) is held in bank ``b = 2 * y[0] + x[0]`` at address ``{y[4:1],
x[4:1]}``. A table write with ``tbl_valid`` and ``tbl_ready`` both 1 writes
``tbl_data[32b+31:32b]`` into bank b of every lane at ``tbl_addr``. A bank
word has the layout of a STAGING word (corrected I in bits [15:0], Q in
[31:16]), and the loader sends STAGING bank b unchanged.
``tbl_ready`` is registered: it is 1 in a cycle only if, in the cycle before,
``rst_n`` and the chain's own reset stage were released, ``run`` was 0 and no
sample was in flight.
