Release 1.7: program 6 at W = 16
================================

Release 1.7 mends the shipped firmware image for program 6 (statistics) at its
smallest width. The RTL, constraints, flow and layout L17 are release 1.5's.

Fault
-----

The interface lets program 6 run at W = 16 with H a multiple of four. At that
width ``line_stats`` set up the fourth zone's load loop with a count of
W/16 - 1 = 0, and the core takes a count of 0 as 1 (Hardware loops). The zone
issued one load step in the loop and then its mirror-right step, two pushes
where it has one quad. Every raw line left as five beats, the fifth carrying
``m_axis_tlast``, the extra push went into zone 3's sum, and the load
generator stayed a word ahead, which spoiled the later zones and the focus
pass.

Runs
----

=========== =================================================================================================
run         what
=========== =================================================================================================
S40         the sign-off's lock, design and bench checks in a clean export of 88a6327, which has the new
            case and bench run and the old image
S41         ``make signoff-function`` (lock, design, bench, coverage, mutants) in a clean export of 8dc4139,
            the mended image
W18         the sign-off's power check alone on layout L17 over the whole workload, with the new image
W19         the same over the ``rates`` run's full-width bilinear frame, in the windows derived again
=========== =================================================================================================

S40 failed the new run and nothing else (bench 15 of 16 items):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 242 s
           fail run/test=host,stats_w16: BENCH FAIL t=620174.212 ns output: beat 3 (line 0): expected
           098c069809370634 tlast 1 tuser 0, seen 098c069809370634 tlast 0 tuser 0

The run's log holds 19 BENCH FAIL lines: a fifth beat with
``m_axis_tlast`` on each of the four lines, 20 output beats for 16, zone word
0x10C read as 0x49F0 against 0x1F8F, and 14 of the 17 statistics words wrong.
The bench prints the first four wrong words. The instruction-set simulator of
the model, run on the same case and image, gave the same 14 words, the focus
word at 0x140 among them (0x472A against 0x3FB8).

Mend
----

A branch around the fourth zone's loop when its count is 0 leaves that zone
its mirror-right step alone. Every LP.SETUP count that the firmware computes
from W or H was read at the smallest W and H that its program accepts. The
fourth zone of ``line_stats`` was the only one that can reach 0: the other
zones take W/16, the one-step, kernel and plane blocks W/4 - 1 or 3W/4 - 1 (2
and 8 at W = 12), and no count depends on H. The self-test's count of 0 is a
constant that tests the rule itself.

Figures
-------

========================================= ================== ================== =========
figure                                    release 1.5 image  release 1.7 image  run
========================================= ================== ================== =========
``stats_w16`` output beats                20 (expected 16)   16                 S40, S41
``stats_w16`` statistics words wrong      14 of 17           0                  S40, S41
bench items                               15 of 16           16 of 16           S40, S41
``stats`` case, RUN to last beat (W 64)   5,582 cycles       5,593 cycles       S40, S41
line set-up, bilinear / chue / median     227 / 962 / 218    227 / 962 / 218    S40, S41
frame rates, bilinear / chue / median     3.563 / 2.768 /    3.563 / 2.768 /    S40, S41
                                          2.957              2.957
coverage, lines / branches                100% / 96.7%       100% / 96.7%       S41
mutants, general / control                100% / 90%         100% / 90%         S41
power, whole workload                     40.456 mW (S36)    40.462 mW          W18
power, full-width bilinear frame          108.2 mW, 217 pJ   108.2 mW, 217 pJ   W14, W19
                                          a pixel            a pixel
========================================= ================== ================== =========

Program 6 spends one cycle more a line above W = 16, for the branch not
taken. The other programs execute the same instructions as before. The image
is one instruction longer, so its load moves every later event of the
workload and rates runs by about 120 ns. The power windows of the make
include were derived again (``make power-windows-derive``): each keeps its
cycle count, except the gap between the bilinear and median cases, 2,378
cycles against 2,379.

Unchecked
---------

* The gate-level runs of the bench (the sign-off's gatesim check) did not run
  on the new case in this release's own runs. The whole sign-off of release
  1.8 runs them.
* The other windows of the power make include (host, case, setup, stream,
  between) were not measured again.
