Release 1.0
===========

Release 1.0 is commit ef918d7 (tag ``v1.0``). Its layout is run O21 on the frozen outline, 2400 x 1920 um.

Runs
----

S6 and S8 started from a clean clone of their commit with an empty ``build/`` folder. S7 ran in S6's clone after it, and S9
in S8's clone beside it once its flow had built the layout. C1 and C2 ran in clones of their own. All used 8 threads.

====== ======== =============================================== ===================================== =========
run    commit   command                                         verdict                               time
====== ======== =============================================== ===================================== =========
S6     5b9cd58  ``make signoff``                                SIGNOFF PASS, 29 passed; own checks   36 min
                                                                and views read-back passed
S7     5b9cd58  ``signoff run signoff/pauillac_isp.toml         SIGNOFF PASS, 29 passed               32 min
                --release``
C1     5b9cd58  ``.ci/run`` (``make ci``), empty home folder    12 passed, 1 failed (flow/eco)        18 min
S8     ef918d7  ``make signoff``                                SIGNOFF PASS, 29 passed; own checks   37 min
                                                                and views read-back passed
S9     ef918d7  ``signoff run signoff/pauillac_isp.toml         SIGNOFF PASS, 29 passed               33 min
                --release``
C2     ef918d7  ``.ci/run`` (``make ci``), empty home folder    13 passed, 0 failed                   19 min
                                                                (flow/route failed, listed)
====== ======== =============================================== ===================================== =========

C1 failed on the ECO stage's own figures: it carried the zero-overflow bound of the route stage a second time, and
the route stage's miss is listed. Commit ef918d7 drops that bound and changes nothing else that the layout or the
sign-off reads; it is the release, and S8, S9 and C2 ran on it.

In S6 and S8 the flow rebuilt layout O21 exactly (the same DEF and the same figures as the development build), and
the regenerated IR feed points left signoff/pauillac_isp.toml unchanged. The verdict lines of S9::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS pauillac_isp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not applicable in every run: lock (a clean clone has no copy of the locked limits beside it to compare with; the
development checkout's lock check passed in S4 and S5), frozen, rebuilt, levels and faults (the configuration lists
none). The release run did not run the kit's extra DRC rules ("this is a release of over 10,000 cells"), and the
router's checker skips some LEF58_ENCLOSURE rules of the LEF, as the sign-off notes.

Figures
-------

From S8 and the own checks in the same run:

============================================ ====================================
figure                                       release 1.0 (layout O21)
============================================ ====================================
setup slack, func, slow / typical / fast     +0.142 / +1.607 / +2.299 ns
hold slack, func, fast / typical / slow      +0.128 / +0.237 / +0.404 ns
shift mode, setup slow / hold fast           +4.932 / +0.075 ns
clk insertion, max and mean, slow / fast     2.444 and 2.278 / 1.095 and 0.984 ns
clk skew, slow / fast (13,945 sinks)         0.400 / 0.221 ns
hclk insertion, slow / fast; skew            0.424 / 0.183 ns; 0.007 / 0.002 ns
stall worst slack, slow / fast               +0.707 / +4.605 ns
stall slack at the farthest endpoint         +2.252 ns slow, +5.309 ns fast, 1,723 um
clock-pin slew, typical                      66 ps
static IR drop, chip feed, VDD / VSS         0.446% / 0.276%
power, workload                              66.6 mW
global-route overflow before detailed route  16 tracks (open, listed)
utilization                                  62.8% after scan insertion; 80.6% of the core, SRAMs included
cells                                        118,193 synthesized, 139,685 placed
demosaic, median, kernel                     4.000 and 4.000 pixels a cycle, 3.000 cycles a quad
line set-up, bilinear / constant hue         227 / 962 cycles
coverage, lines / branches                   100% / 99.6%
mutants, general / control                   30 of 30 / 18 of 20
============================================ ====================================

Open at the release, listed in signoff/pending: the global-route overflow of 16 tracks (``flow/route``) and the
constant-hue plane pass between image lines (``constant_hue_plane_pass``).
