Runs
====

Each row is one flow run from a clean build of the named commit, with the
thread counts that the scripts pin (8). Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and 27 ps of setup
uncertainty. Before the clock tree the clocks are ideal and hold is not
judged. Area is standard-cell area without taps, then macro or partition area.
A star marks a run whose record names files that differed from the commit,
and a plus a run of that commit with the changes that its record lists.
r08 is ``make signoff`` from a clean checkout; its record says which commit
each part came from. r10 and r11 built the top again on r08's partition.
r12 is ``make signoff`` of commit 8102dee from a clean checkout, start to
end, and the release run. r13 is the same for commit 0da1703, which changes
only the flow's time-outs, and came out with r12's layout. r14 is the
release 1.1 ECO of the top on r13's build (commit 2458109 with the view
recipe of 7cdc447); its first sign-off failed, and its row gives that run's
sign-off figures. r15 is the ECO again on r13's build with the fixes of
commits 9cb64e8 (patch), c4bb860 and 9902458 (repair), and its release
sign-off run passed (SIGNOFF PASS ``dpam_top-eco``). r16 is ``make signoff`` of
commit cfc9b16, fast-forwarded to c9509ad before any part read the changed
file, from a clean checkout with the ECO, and the release runs.
r17 is ``make signoff`` of commit ca0757c, fast-forwarded to 7810e74 (bench
rows of ``runs/signoff.csv``) before any part read it, from a clean
checkout: the first build with the SRAM checks derated and the top laid out
from the 1.1 RTL. Its partition failed sign-off's routing check on one net
(6 router markers, the DRC column).
r18 is ``make signoff`` of commit 9d5f20c, fast-forwarded to 0b5615f
(``dpam_top`` rows of ``runs/signoff.csv``) during the partition's route:
wider reroutes of the route markers, which left 5; stopped after the
partition's route.
r19 is ``make signoff`` of commit 4ff6224 from a clean checkout, start to
end, and the release runs.

Release 1.2 is commit 4ff6224, from run r19: SIGNOFF PASS at both levels
in ``make signoff`` with the SRAM checks derated and the capture running
through the full-load window, every project script, then ``signoff run
--release`` passing at both levels and ``make handoff`` on the same build.

Release 1.1 is commit c9509ad, from run r16: SIGNOFF PASS at
``dpam_chain``, ``dpam_top`` and ``dpam_top-eco`` in ``make signoff``, every
project script on both tops, then ``signoff run --release`` passing at
``dpam_chain`` and ``dpam_top-eco`` and ``make handoff-eco`` on the same
build.

Release 1.0 is commit 8102dee, from run r12: SIGNOFF PASS at both levels in
``make signoff``, then ``signoff run --release`` passing at both levels on
the same build (see its record for the verdict lines).

Release 1.0.1 is commit 0da1703, from run r13: the time-outs of every stage
and script are set from recorded run times with a factor of at least 3, and
``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels
with release 1.0's databases (see its record).

RTL freeze: the RTL of both levels was frozen at commit 002dca5, the RTL of
run r08. Since then the top's RTL changed once, at commit ca0757c, which
takes in capture decimation and the stopping-write fix of release 1.1's
ECO (review rows E1 and E6).

=====  ========  ==========  ===========  ========  =========  =========  ==========  =====  ==========================  =====================================
run    commit    level       stage        WNS (ps)  TNS (ps)   hold (ps)  overflow    DRC    area (um2)                  record
=====  ========  ==========  ===========  ========  =========  =========  ==========  =====  ==========================  =====================================
r01    dd97c77   dpam_chain  synthesis    n/a       n/a        n/a        n/a         n/a    2,582 cells + 2,809 macros  `r01 <r01-trial-synthesis.rst>`_
r01    dd97c77   dpam_top    synthesis    n/a       n/a        n/a        n/a         n/a    5,306 cells (count)         `r01 <r01-trial-synthesis.rst>`_
r02    dd97c77   dpam_chain  global rte   0.0       0.0        not run    0           n/a    2,919 + 2,809               `r02 <r02-placement.rst>`_
r02    dd97c77   dpam_top    global rte   -23.2     -28.1      not run    0           n/a    1,088 + 57,874              `r02 <r02-placement.rst>`_
r03    2bd7ad3*  dpam_chain  sign-off     0.0       0.0        +6.4       0           2      3,210 + 2,809               `r03 <r03-partition-route-signoff.rst>`_
r04    2bd7ad3   dpam_chain  timing, lay  0.0       0.0        -8.1       0           2      3,206 + 2,809               `r04 <r04-partition-second-route.rst>`_
r05    4cfb09e   dpam_top    sign-off     -38.1     -153       -13.2      0           0      1,307 + 57,874              `r05 <r05-top-route-signoff.rst>`_
r06    2bd7ad3+  dpam_chain  sign-off     0.0       0.0        +4.1       0           0      3,232 + 2,809               `r06 <r06-partition-closed.rst>`_
r07    002dca5*  dpam_top    timing       -25.3     -49.7      -11.1      0           0      1,342 + 57,874              `r07 <r07-top-hold-repair.rst>`_
r08    0f1279d*  dpam_chain  sign-off     0.0       0.0        +4.1       0           0      3,232 + 2,809               `r08 <r08-make-signoff.rst>`_
r08    4006d2e*  dpam_top    sign-off     0.0       0.0        +5.2 eco   0           0      1,400 + 57,874              `r08 <r08-make-signoff.rst>`_
r09    2dd45a6   dpam_top    timing, lay  0.0       0.0        +2.6 eco   0           0      1,401 + 57,874              `r09 <r09-top-eco.rst>`_
r10    bd8ac55*  dpam_top    sign-off     0.0       0.0        +6.8       0           0      1,589 + 57,874              `r10 <r10-top-closure.rst>`_
r11    f357072*  dpam_top    sign-off     0.0       0.0        +8.9       0           0      1,766 + 57,874              `r11 <r11-top-wire-length.rst>`_
r12    8102dee   dpam_chain  sign-off     0.0       0.0        +4.1       0           0      3,232 + 2,809               `r12 <r12-make-signoff.rst>`_
r12    8102dee   dpam_top    sign-off     0.0       0.0        +8.9       0           0      1,766 + 57,874              `r12 <r12-make-signoff.rst>`_
r13    0da1703   dpam_chain  sign-off     0.0       0.0        +4.1       0           0      3,232 + 2,809               `r13 <r13-make-signoff.rst>`_
r13    0da1703   dpam_top    sign-off     0.0       0.0        +8.9       0           0      1,766 + 57,874              `r13 <r13-make-signoff.rst>`_
r14    2458109+  dpam_top    ECO          0.0       0.0        +11.3      0           0      1,786 + 57,874              `r14 <r14-top-eco.rst>`_
r15    9902458+  dpam_top    ECO          0.0       0.0        +12.9      0           0      1,786 + 57,874              `r15 <r15-top-eco-signoff.rst>`_
r16    c9509ad   dpam_top    ECO          0.0       0.0        +12.9      0           0      1,786 + 57,874              `r16 <r16-make-signoff-eco.rst>`_
r17    ca0757c*  dpam_chain  sign-off     0.0       0.0        +5.4       0           6      3,223 + 2,809               `r17 <r17-make-signoff-derate.rst>`_
r17    ca0757c*  dpam_top    sign-off     0.0       0.0        +15.9      0           0      1,783 + 57,874              `r17 <r17-make-signoff-derate.rst>`_
r18    9d5f20c*  dpam_chain  route        -1.1       -1.1       n/a        0           5      3,223 + 2,809               `r18 <r18-make-signoff-reroute.rst>`_
r19    4ff6224   dpam_chain  sign-off     0.0       0.0        +5.4       0           0      3,223 + 2,809               `r19 <r19-make-signoff.rst>`_
r19    4ff6224   dpam_top    sign-off     0.0       0.0        +15.9      0           0      1,783 + 57,874              `r19 <r19-make-signoff.rst>`_
=====  ========  ==========  ===========  ========  =========  =========  ==========  =====  ==========================  =====================================
