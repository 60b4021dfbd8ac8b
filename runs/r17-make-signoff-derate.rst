r17: make signoff with the SRAM checks derated and the top laid out from the 1.1 RTL
====================================================================================

One ``make signoff`` in a clean clone of commit ca0757c with an empty
``build/``, on a machine of the project's kind (15 cores, 47 GB), from
16:45 to 18:41 (1 h 56 min). At 16:52, during the partition's placement,
the clone was fast-forwarded to commit 7810e74, which changes only the
bench rows of ``runs/signoff.csv``; only sign-off's ``record`` check reads
that file, and it ran later. This is the first build with the SRAM setup
and hold checks derated in every SDC, the workload's full-load window
ending before the capture's last entry, and the top laid out from the RTL
that carries capture decimation and the stopping-write fix.

The run failed at the partition on one routed net, and the top failed on
that and on its recorded setup slack::

    SIGNOFF FAIL dpam_chain (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dpam_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    scan-shift exit 0
    reset-x exit 0
    sram-derate exit 0
    power-checks exit 0
    ir-total exit 0
    STAGE TIMES PASS: 23 stages, least headroom 4.64

Partition route
---------------

The detailed router went 1,089, 705, 21, 6, 6, 2 markers in its first six
iterations and then held 2 markers (one M4 metal spacing, one end-of-line
spacing) through iteration 64. The stage's two reroutes of the net with
markers gave 6 markers at the same place, and the stage took 60.3 minutes.
Sign-off's routing check::

    FAIL  routing      5 of 7 items passed, 283 s
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: inst:g_two_lanes.u_lane1.u_bank3.u_ram and net2037 at 65.555 31.212 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:g_two_lanes.u_lane1.u_bank3.u_ram and net2037 at 65.555 31.212 um

``net2037`` is a placement buffer (``place2037``, BUFx2) driving eleven
OR2 gates, four west of bank 3's SRAM in lane 1 (x = 62 um) and seven east
of it (x = 76 to 80 um). It crosses the SRAM on M5 and comes down to M4 at
x = 65.532 um, 24 nm from the SRAM's west edge, between the pins
``wd_in[21]`` (y = 30.96 um) and ``wd_in[22]`` (y = 31.49 um). The bank's
write data wires hold the M4 tracks around that via, so a reroute of
``net2037`` alone finds the same place again. Rerouting those nets by hand
on the read-back database stopped with DRT-1231 on an untouched scan pin,
so the fix went into the route stage itself (commit 9d5f20c): rounds 2
and 3 of the stage's reroute also free every signal net with a wire within
1 um, then 3 um, of a remaining marker (21 and 75 nets on this database).

Timing and figures
------------------

Every other check passed at both levels. With the SRAM checks at 55 ps the
partition's setup slack fell to +12.3 ps (+14.6 ps in run r13); the
flow's extracted reading after the route was +4.3 ps setup and +5.4 ps
hold, so its ECO stage made no change.

==========================  ==================  ==================
figure (sign-off)           dpam_chain          dpam_top
==========================  ==================  ==================
setup slack                 +12.3 ps            +11.6 ps
hold slack                  +5.4 ps             +15.9 ps
power at peak               71.7 mW             347.4 mW
wire length                 125,710 um          243,300 um
cell area                   3,223.1 um2         1,782.9 um2
synthesized cells           18,100              5,328
==========================  ==================  ==================

The top's setup slack lies 21 ps below release 1.0's recorded +32.6 ps,
outside the record check's 2% of the period. Its worst path runs at SS
from ``u_clock_control.chain_reset_n[2]`` into the reset input of
``u_chain0`` (+11.6 ps, then +18.0 ps into ``u_chain1``), a top route that
differs from release 1.0's. The figures of
this build were recorded (``signoff run --record`` on the top's sign-off
groups) before the next run.

The full-load power at the top rose from 341.7 to 347.4 mW (+1.7%), since
the capture now runs through the whole window. Project scripts on this
build: scan shift 4 partition chains and 18 top chains (2,716 cycles,
33,964 bits), four-state reset, SRAM derate (672 checks in each mode of the
partition, 1,440 at the top), idle power 5.19% of full load, flat timing in
both modes at SS and FF with no violating endpoint (mean clock arrival over
every register 398.0 ps at SS and 247.6 ps at FF), whole-path IR 2.173%
VDD and 2.513% VSS at 1.25 times peak.
