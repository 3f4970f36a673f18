Release 1.4: power recovery
===========================

Release 1.4 lays out release 1.3's function again at the abstract of release
1.1, with register groups behind clock gates, so that the chip gets the same
block for less power. The target is at most 56.8 mW on the sign-off's
workload (mode ``func``, typical corner, the whole ``test=workload`` run),
15% below release 1.3's 66.93 mW (run S27). The final layout L4 gives
35.23 mW there (run S29), 47% below release 1.3.

Runs
----

============ ========================================================================================================
run          what
============ ========================================================================================================
L1           the reference: release 1.3's RTL folded into ``rtl/`` (netlist M, byte for byte release 1.3's patched
             synthesis), laid out with release 1.2's flow as it stands
L2           netlist N (the register-group gates), the same flow
L3           netlist N again, the ECO stage with the slew cap, a third slew repair and the delay cells beside
             SRAM inputs; its stages up to the route came out as L2's
L4           L3 with the ECO stage's margins widened, the layout of release 1.4
W1 to W8     the sign-off's power check alone (``--only power``) on L1, over the whole workload or a window
W9           the same on L2, whole workload
W10 to W13   the same on L4, over the windows of W3 to W6
Q1, Q2       partial sign-off runs (``--only slack,clocks,electrical``) on L2 and L3
S29          the whole sign-off on L4 in the development checkout, with ``--record``
S30          the DRC check alone on L4's GDS with the kit's extra rules on
S31          ``make signoff`` in a clean clone of commit ab970d9: the flow rebuilt L4 exactly, and the sign-off was
             killed when the machine ran out of memory
S32          ``make signoff`` again in the same clone, with its flow and views kept
S33          the release run, ``signoff run signoff/pauillac_isp.toml --release``, in a clean clone of the release
             commit
C8           CI in a clean clone of the release commit
============ ========================================================================================================

Every layout run is the whole flow to GDS on 8 threads; L4 reran only the ECO
and finish stages of L3.

The reference
-------------

The folded RTL synthesizes to the same netlist as release 1.3's patched RTL,
byte for byte, and the equivalence checker finds the two equal (tools, logs).
Its layout L1 gave 67.12 mW (W1), 0.29% above release 1.3: the ``clk`` tree
has 1,241 buffers taking 22.86 mW against 1,219 and 22.65 mW in S27, and every
unit lies within 0.02 mW of S27. L1's flow figures: setup +0.202 ns (slow),
hold +0.120 ns (fast), 25 tracks of overflow after global routing.

Power by kind
-------------

======================= ========= ========= =========
figure (mW)             L1 (W1)   L4 (S29)  change
======================= ========= ========= =========
power                   67.123    35.225    -31.898
internal                55.062    27.805    -27.257
switching               12.031    7.388     -4.643
leakage                 0.031     0.031     0.000
clock                   23.755    13.515    -10.240
sequential              41.246    19.594    -21.652
combinational           1.261     1.254     -0.007
macro                   0.862     0.862     0.000
workload energy (nJ)    15,614    8,194     -7,420
======================= ========= ========= =========

Power by unit
-------------

``scripts/power_table.py`` (``make power``) sorts every instance of the check's
table: registers, gates, SRAMs, spares and tree buffers by name, and the
unnamed logic to the unit whose registers it feeds, traced through the
netlist. The table adds up to the check's total within 0.1%.

====================== ======== ======== ======== ======== ========
unit                   flops    L1 flops L4 flops L1 total L4 total
====================== ======== ======== ======== ======== ========
clk tree buffers       --       --       --       22.861   12.502
hclk tree buffers      --       --       --       0.267    0.247
gated clock buffers    --       --       --       0.433    0.454
clock gates            --       --       --       0.194    0.312
u_core                 646      3.049    3.043    3.338    3.340
u_core.u_regfile       992      5.426    0.023    5.479    0.080
u_core.u_hwloop        176      0.969    0.969    1.003    0.998
u_median               1,552    8.204    0.153    8.266    0.229
u_linebuf              1,348    7.176    3.536    7.244    3.608
u_window               3,808    5.062    5.057    5.353    5.300
u_lane[*]              2,496    0.521    0.517    0.676    0.665
u_reduce               364      1.971    0.036    2.008    0.078
u_coef                 1,070    0.506    0.504    0.671    0.678
u_axis_in              136      0.724    0.724    0.732    0.730
u_axis_out             542      3.010    0.414    3.028    0.426
u_stall                224      1.251    1.253    1.258    1.261
u_agu*                 308      1.691    1.691    1.712    1.716
u_ctrl                 186      0.335    0.338    0.341    0.344
u_ahb                  51       0.159    0.159    0.166    0.166
u_bridge               140      0.609    0.608    0.634    0.640
u_imem, u_dmem         --       --       --       0.876    0.875
spares                 99       0.557    0.548    0.558    0.553
rest                   5        0.024    0.024    0.024    0.024
total                  14,143   41.246   19.594   67.123   35.225
====================== ======== ======== ======== ======== ========

The tree lost 610 of its 1,241 buffers: the 4,012 flops behind the new
gates hang below 60 gates instead of on the tree's own leaves, and a closed
gate stops its branch.

Saving of each technique
------------------------

Each group's own saving is measured on its flops (W1 against S29). The tree's
saving of 10.36 mW cannot be measured group by group, since the groups share
its upper levels; the column below shares it out by the flops moved behind
gates (2.58 uW a flop), as an estimate.

================================ ======= ======= ============= ============== ===========
group                            gates   flops   flops (mW)    tree (est.)    expected
================================ ======= ======= ============= ============== ===========
register file                    31      992     -5.40         -2.56          -6.2
median stages O to R1            6       1,536   -8.05         -3.96          -9.0
output queue entries             7       462     -2.60         -1.19          -2.9
line-buffer hold, input, result  10      658     -3.64         -1.70          -4.2
reduce R1, R2, statistics        6       364     -1.94         -0.94          -2.2
new gates' own power             60      --      +0.12         --             --
total                            60      4,012   -21.51        -10.36         -24.5
================================ ======= ======= ============= ============== ===========

The measured total, 31.9 mW, is larger than the plan's 24.5 mW because the
tree shrank by half where the plan counted only its leaves.

Split in time
-------------

The phases of the workload come from a run of the bench on the RTL with the
sign-off's seed, whose case times equal the activity run's to the picosecond.
The streaming phase counts each image line from the first beat of its first
plane to the last beat of its last, and line set-up is the rest of the time
in which the core runs.

============================================ ========= ===================================================
phase                                        share     parts
============================================ ========= ===================================================
host traffic with the core held              75.17%    firmware load and the first set-up writes 59.71%,
                                                       status reads and set-up writes between cases
                                                       15.07%, the end 0.39%
line set-ups, core running                   21.92%    frame starts 6.15%, 21 gaps between image lines
                                                       15.33%, last beat to halt 0.44%
pixel streaming                              2.91%     24 image lines, 880 cycles
============================================ ========= ===================================================

Each phase is measured over one window of the same run, the same on both
layouts:

======================================= ============================ ============= ============= =========
window                                  ns                           L1 (mW)       L4 (mW)       change
======================================= ============================ ============= ============= =========
host traffic, core held (``host``)      0 to 138,900                 65.374 (W4)   32.603 (W11)  -50%
bilinear line 1 set-up (``setup``)      145,592.253 to 147,292.185   81.842 (W3)   49.147 (W12)  -40%
bilinear line 1 streaming (``stream``)  147,292.185 to 147,661.401   137.766 (W6)  105.101 (W13) -24%
======================================= ============================ ============= ============= =========

The window figures do not add up to the whole-run figure: weighted by the
time shares, W4, W3 and W6 give 71.1 mW against W1's 67.12 mW, and W11, W12
and W13 give 38.3 mW against S29's 35.23 mW. One set-up
window stands for all set-ups, and the check's state-dependent internal
power takes probabilities over its window, so a short window differs from
its share of the whole run. A window is therefore compared only with the
same window on the other layout, and the target is judged on the whole run.

Streaming power
---------------

For the chip's budget we also give the power of the ``rates`` run's
full-width bilinear frame (3.563 pixels a cycle over the frame, as in 1.3),
over a window from the frame's first output beat to its last, 147,769.089 to
227,342.829 ns (10,345 cycles), the same on both layouts (``make
power-frame``). That run prints no time figure that the check could name,
and an entry of ``[vars]`` cannot give a window (run W2 ended with an error,
since the check takes a string for the name of a figure), so the make rule
writes a configuration of its own with the window in ``[power]``. The frame
takes 98.18 mW on L4, 25% less than on L1, or 212 pJ for each output pixel
against 282 pJ. The saving is smaller than on the whole workload, because
the lanes and the window run in most cycles of the frame; the SRAMs take
19.2 mW of it on both layouts.

======================= ========= ========= =========
figure (mW)             L1 (W5)   L4 (W10)  change
======================= ========= ========= =========
power                   130.666   98.184    -32.482
internal                102.837   76.176    -26.661
switching               27.798    21.977    -5.821
leakage                 0.031     0.031     +0.000
clock                   35.427    25.159    -10.268
sequential              64.772    43.205    -21.567
combinational           11.291    10.645    -0.646
macro                   19.176    19.175    -0.001
======================= ========= ========= =========

Layouts
-------

The gates change the clock tree, so the new netlist was laid out with the
flow as it stood (L2). It gave 35.22 mW (W9), but the sign-off's timing
(Q1) found a setup miss and four SRAM inputs over their slew limit:

::

  fail setup/func/slow_1p08V_125C: -0.073167 ns (at least 0), u_window.g_lane[10].coef_w[0]$_DFFE_PP_/Q
       to u_window.opnd[66]$_DFFE_PP_/D
  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_linebuf.u_line6.u_sram/A_ADDR[1] 0.8056 ns
       (at most 0.5952), u_linebuf.u_line4.u_sram/A_DIN[27] 0.6407 ns (at most 0.5952)

The setup path runs through a ``nand4_1`` that drives 91 fF with a 1.64 ns
edge. The flow's extraction gives the net the same capacitance, but the
sign-off reads the path 0.45 ns later, so the flow saw +0.213 ns. The slew
misses come from the second hold repair of the ECO stage, which put a
``buf_1`` on an 81 fF wire into ``A_ADDR[1]``; the repair step warned of
it in its log, and the flow's own summary listed two of the four pins. L3 held
every signal edge under 1.0 ns before the ECO stage's repair, repaired slew
once more after the second hold repair, and gave each SRAM input still
short of hold a delay cell beside its pin. Q2 on L3:

::

  PASS  electrical   19 of 19 items passed
  fail setup/func/slow_1p08V_125C: -0.007474 ns (at least 0), u_bridge.c_addr[2]$_DFFE_PP_/Q
       to u_bridge.comp_rdata[11]$_DFFE_PP_/D

with fast hold +0.043 ns, below the +0.050 ns that this release asks for.
The sign-off extracts with the kit's rules and via resistances and takes 1.12
times the capacitance at the slow corner (its note says so); on the window's
operand net its resistance is 679 ohm against the flow's 208. The bridge's
read path, which crosses the spine, came out 0.22 ns slower than the flow's
+0.207 ns, more than the setup margin of 0.2 ns. Hold fell from +0.110 ns on
the global router's estimate to +0.036 ns after the detailed route. L4 takes
setup and hold margins of 0.3 and 0.15 ns in the ECO stage alone, and the
sign-off run S29 on it gave SIGNOFF PASS:

=================================== ========== ========== ========== ==========
figure                              L2 (Q1)    L3 (Q2)    L4 (S29)   1.3 (S27)
=================================== ========== ========== ========== ==========
setup, func, slow (ns)              -0.073     -0.007     +0.055     +0.163
setup, func, typical / fast         +1.655 /   +1.654 /   +1.644 /   +1.877 /
                                    +2.315     +2.315     +2.309     +2.492
hold, func, fast / typ / slow (ns)  +0.105 /   +0.043 /   +0.106 /   +0.009 /
                                    +0.216 /   +0.115 /   +0.222 /   +0.045 /
                                    +0.349     +0.222     +0.407     +0.111
hold, shift, fast (ns)              +0.072     +0.072     +0.072     +0.086
SRAM inputs over slew               4          0          0          0
hold buffers (ECO stage)            4,203      4,257      6,189      --
cells placed                        143,142    143,852    145,790    139,568
overflow after global routing       12         12         12         94 (N7)
=================================== ========== ========== ========== ==========

Setup at the slow corner keeps 0.055 ns, less than release 1.3's 0.163 ns.
That worst end is a recovery check, from the compute reset synchronizer's
output to the reset pin of a coefficient register; the worst data path,
+0.132 ns, runs from the window's coefficient registers to a lane operand,
and the bridge's read path follows it.
The ECO stage's delay cells beside SRAM inputs found no input short of its
margin in L3 or L4. On release 1.2's layout N7, whose hold buffers for the
SRAM inputs had stood 50 um or more from the pins, the same step raised the
worst SRAM input from +0.006 to +0.097 ns in a trial of the ECO stage alone
(flow extraction, 4 threads, not signed off).

Global routing left 25 tracks of overflow in L1, most of them along the
stacks' inner edges (x = 799 to 814 and 1577 to 1598 um), 6 in the spine at
x = 849 to 878 um, y = 460 to 583 um, and 1 north of ``u_imem``. It left 12
in L2 to L4 (94 in N7), one track on each of 12 gcell edges: 4 beside the TopMetal1 strap at
x = 675 um in the south band, 6 along the stacks' inner edges, 1 at the
pixel output pins and 1 in the spine. The detailed route is clean.

Clocks, stall and IR drop
-------------------------

The own checks on L4 (``make checks``):

=================================== ====================== ======================
figure                              slow                   fast
=================================== ====================== ======================
clk insertion, max / mean (ns)      2.253 / 2.132          0.972 / 0.920
clk skew (ns)                       0.329                  0.148
hclk insertion / skew (ns)          0.485 / 0.013          0.212 / 0.009
stall, worst slack (ns)             +0.761 (south copy,    +4.612
                                    ``u_reduce`` STAT0)
stall, farthest enable, 1,872 um    +1.993                 +5.194
clock-gate enables, worst (ns)      +1.230                 +4.861
=================================== ====================== ======================

Release 1.3 had 2.449 ns of insertion and 0.387 ns of skew at the slow
corner. The sign-off measured a clock-pin slew of 58 ps at the typical
corner. The static drop at 35.2 mW, fed at the chip's TopMetal2 crossings as
in release 1.2, is 0.459% on VDD and 0.235% on VSS (S29), against 0.393% and
0.217% at 66.9 mW in release 1.3, against the limit of 3%. The worst VDD
point moved from (1575, 1750) to (1576, 1426) um, at the east stack's inner
edge. We have not traced why the drop rose while the power fell.

Function and checks
-------------------

The locked bench passes on the RTL and on both netlists (S29: bench 16 of 16,
gatesim 24 of 24). Mutants are caught as in release 1.3 (30 of 30, and 18 of
20 in control logic, with the same two survivors, review table). Line
coverage is 99.8% and branch coverage 96.5%, against 99.5% in release 1.3:
17 of the 19 branches left are the hold arms of the registers behind the new
gates, which the RTL simulation never takes, since a gated clock rises only
in a cycle in which its registers load. The own check ``make
check-power-gates`` passes with 127 items and fails on its case with two
enables stuck on. The scan shift through all 17 chains, reset unknowns (RTL
and netlist), the lane clock gates, the abstract check, the views read-back
(38 of 38), the LEF check against release 1.2 (277 pins and 26 other lines
equal, antenna figures listed for 258 pins) and the spare report (24 of 24)
pass on L4. The kit's extra DRC rules ran once on L4's GDS (S30, the DRC
check alone): 862 rules, no marker, in 61 minutes.

Release runs
------------

``make signoff`` in a clean clone of commit ab970d9 rebuilt L4 (the DEF byte
for byte, the GDS but for 220 date records) and gave SIGNOFF PASS with 31
checks passed, the record among them (S32, after S31 was killed, see below);
the own checks, the abstract check, the views read-back, the LEF check, the
picture and the spare report passed in the same run. The release commit
21836bb (tag ``v1.4``) adds documents to ab970d9. In a clean clone of it,
``make flow views power-sources`` rebuilt L4 exactly and ``signoff run
signoff/pauillac_isp.toml --release`` gave SIGNOFF PASS with 31 checks
passed under the release bars (S33, 52 minutes with the build). CI from a
third clean clone of the release commit, with an empty home, passed 14 steps
with 0 failed, the route stage's listed overflow counted as passed, in 16
minutes beside S33 (C8); its flow rebuilt L4 exactly too.

::

  S32  PASS  power        4 of 4 items passed, 1141 s
       PASS  goals        6 of 6 items passed, 0 s
       PASS  record       27 of 27 items passed, 0 s
       SIGNOFF PASS pauillac_isp: 31 passed; not applicable: rebuilt, levels, faults
       (report.json, goals) power_mw: 35.225 (at most 56.8)
  S33  SIGNOFF PASS pauillac_isp: 31 passed; not applicable: rebuilt, levels, faults
  C8   ci: 14 passed, 0 failed

What failed or went unchecked
-----------------------------

* L2 and L3 failed the sign-off's timing as above; L4 is the third layout of
  the gated netlist.
* S31, the first ``make signoff`` in a clean clone, was killed by the kernel
  when memory ran out: it ran beside S30's DRC and a power window (W13), and
  the sign-off's main process held 11.4 GB when it was stopped. Its flow had
  rebuilt L4 by then, the DEF byte for byte and the GDS equal but for 220
  date records. S32 ran the same ``make signoff`` again in that clone with
  nothing heavy beside it.
* The windowed figures are the check's own over a window; they do not add up
  to the whole run, and no window was measured for the median and kernel
  cases.
* The share of the tree's saving by group is an estimate.
* The delay cells beside SRAM inputs were not exercised on L3 or L4, since no
  input fell short; their effect is shown only on N7 with the flow's timing.
* Of 1,245 gate and flop spares, 99 have a joined pin under another net's Metal1 or Metal2
  wire with no via place left (spare report). Counting only the others, the
  nearest ``a21o`` lies up to 432 um and the nearest ``and4`` 393 um from a
  cell, beyond the plan's 200 um. The plan's bound holds for every spare
  (at most 189 um, second-nearest at most 369 um).
