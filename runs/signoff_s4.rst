Sign-off runs S4 and S5 on the frozen outline
=============================================

S4 is the first whole run of the sign-off command on the frozen outline, layout run O21 (2400 x 1920 um, with the
ECO stage) at commit b0bf3a4, from ``make signoff``. It took 21 minutes on 8 threads. Every check passed but the
record, whose figures were still those of R12 (die 5.0 mm2, core 4.81 mm2, constant hue 0.259 pixels a cycle) and
which has no entry yet for the new line-rate figures::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       14 of 19 items passed
    SIGNOFF FAIL pauillac_isp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

S5 is the same layout with ``--record``, which wrote runs/signoff.csv from the run's 25 main figures. It took 21
minutes and gave::

    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pauillac_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing and clocks
-----------------

========================================== ===================== =====================
figure (O21)                               slow 1.08 V 125 C     fast 1.32 V -40 C
========================================== ===================== =====================
setup slack, func                          +0.142 ns             +2.299 ns
hold slack, func                           +0.404 ns             +0.128 ns
setup / hold slack, shift                  +4.932 / +0.280 ns    +6.724 / +0.075 ns
clk insertion, max / mean (own check)      2.444 / 2.278 ns      1.095 / 0.984 ns
clk skew over 13,945 sinks (own check)     0.400 ns              0.221 ns
clk earliest sink                          2.043 ns (u_imem)     0.874 ns (u_imem)
hclk insertion, max / mean (own check)     0.424 / 0.421 ns      0.183 / 0.182 ns
hclk skew over 106 sinks (own check)       0.007 ns              0.002 ns
stall, worst slack (own check)             +0.707 ns             +4.605 ns
stall, at the farthest endpoint            +2.252 ns, 1,723 um   +5.309 ns, 1,723 um
========================================== ===================== =====================

The clk sinks include the ten SRAM clock pins, which the tree clocks earliest (the earliest sink is
``u_imem.u_sram/A_CLK`` at both corners). The sign-off's own clock figures agree: mean clk arrival 2.396 ns slow and
1.008 ns fast over the port registers, clock skew 0.297 ns, clock-pin slew 66 ps at the typical corner.

The stall's worst slack is on ``u_reduce.stat[3][26]`` from copy 3 (``u_stall.cond_south[3]``), 1,072 um away; its
farthest endpoint is ``u_median.o_thresh[8]`` at 1,723 um with +2.252 ns. Each copy sits in its region. Their loads
lie where placement puts the units: 95 endpoints of copy 0 outside the spine north (75 of them in the window's
southern part and 11 in the median, written through the core's strobes), 323 and 253 of copies 1 and 2 outside
their stacks (the line buffers' hold registers, which placement keeps beside the row multiplexers in the spine), and
643 of copy 3 in the spine north (stall pipeline 194, reduction 128, address generators 156, line buffers 94, window
50, median 11, output buffer 10), where placement drew those units. All have at
least +0.707 ns at the slow corner.

Other figures
-------------

Static IR drop with the chip's feed at 209 VDD and 228 VSS crossings of its TopMetal2 straps (100 um apart a rail)
with the block's TopMetal1 straps: 0.446% (5.35 mV) on VDD and 0.276% (3.31 mV) on VSS. Power 66.6 mW on the
workload at the typical corner. 139,685 placed cells, 9.10 m of wire, zero router violations and DRC markers, LVS
clean over 231,642 instances. Lines 99.85% and branches 99.26% covered; 30 of 30 general and 18 of 20 control
mutants caught. The gate-level runs pass on the synthesized and the final netlist from three random states and all
ones.

The project's own checks passed on the same layout: clock insertion and skew (10 items), stall slack and placement
(16), scan shift through 17 chains (18), and reset unknowns in the RTL and the final netlist (9 and 9). The views
read back with the open tools in 22 items, 0 failed.

Not run: the kit's extra DRC rules (decks.extra_rules = false, as the sign-off does at a release of this size).
The global route left 16 tracks of overflow before detailed routing (`Frozen outline and global-route overflow <outline_congestion.rst>`_), which the
sign-off does not judge.
