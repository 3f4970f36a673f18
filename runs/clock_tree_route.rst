Clock tree and routing
======================

These runs take netlist D from placement through the clock tree, routing and fill to GDS. The stages are
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl``. From the tree on, both corners are loaded and repaired
together, with the SRAM's -55 C view standing in for the fast corner.

Tree depth and insertion delay
------------------------------

The first tree (T1) was built with every buffer size allowed. It met skew but took 35 levels, and the insertion
delay at the slow corner was far over the specification's 3.0 ns::

    [INFO CTS-0102]  Path depth 33 - 35
    [INFO CTS-0901]  Latency 4601.9 - 4927.7 ps, skew 325.8 ps, largest slew at a register 95.3 ps

We then built trees without repair on the same placement (of the RTL state before the output framing registers
got their reset, 117,773 cells) to compare the builder's settings. The figures are the builder's own, at the slow
corner on estimated wires.

===== ================================================= ========= ============= ========= ==========
tree  buffers and distance                              levels    latency (ns)  skew (ns) slew (ps)
===== ================================================= ========= ============= ========= ==========
T1    buf_2 to buf_16, 200 um                           33 to 35  4.60 to 4.93  0.326     95
T2    buf_8 and buf_16, 200 um                          13 to 17  2.09 to 2.43  0.340     86
T3    buf_16 only, 200 um                               12 to 16  1.74 to 2.26  0.522     95
T4    buf_2 to buf_16, 400 um, slew aim 0.25 ns         8 to 12   1.96 to 2.32  0.363     272
===== ================================================= ========= ============= ========= ==========

We took T2, since T3 spends most of the skew cap and T4 gives a clock-pin slew that would break the 150 ps limit at
the typical corner. On netlist D the same settings built 21 to 23 levels, read 2.98 ns by the builder and 3.106 ns
after routing (R1), so the margin was gone. Buffers 300 um apart (R2) cut two levels
and brought the routed insertion delay to 2.603 ns. A non-default rule on every tree level was also tried and gained
nothing (3.086 ns). The SRAM clock pins come out among the earliest sinks at both corners (2.35 ns latest against
2.60 ns for the flops at the slow corner), as the read paths want, without any pin moved by hand.

No clock gate drives a flop directly. The builder puts a buffer under each of the 97 gates, so no gate needed the
flow's own buffer. Every clock net has at most 8 loads, and ``scan_en`` reaches its 13,926 flops and 97 gates
through 2,385 buffers with at most 8 loads a net.

Global route
------------

Global routing of R1 with the adjustments of the settings (Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15) ends
with 5,124 tracks over the adjusted capacity on 4,487 gcell edges. Every one of those edges still has free tracks,
so the router accepts the route without ``-allow_congestion``::

    [INFO GRT-9010] 4487 gcell edges exceed the adjusted capacity by 5124 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1900.8, 777.6) (1929.6, 806.4) um: 128% of what detailed routing can fill

The worst spots lie under the inner corner of the east stack, where the capture registers of ``u_line7`` meet the
window's row registers, and in the window's operand selects. Lower adjustments reduce the overflow on the same tree
but never clear it:

======================================================== =================
adjustments (Metal1, Metal2, Metal3, upper layers)       overflow (tracks)
======================================================== =================
0.9, 0.65, 0.5, 0.15 (settings)                          5,124
0.9, 0.5, 0.4, 0.15                                      2,058
0.9, 0.55, 0.45, 0.1                                     1,675
0.9, 0.3, 0.2, 0.05                                      41
0.7, 0.3, 0.2, 0.05                                      29
0.9, 0, 0, 0                                             138
======================================================== =================

The detailed router closed the settings' route with no violation in under a minute, so we kept the settings. With
the tree of R2 the first global route reads 5,975 tracks on 5,091 edges. Of the 5,839 tracks left after repair,
3,264 lie in the south band and 1,755 in the spine north, spread thinly, and only 206 in the pin bands of the two
lowest SRAMs. A routability-driven global placement gave the same placement and the same overflow. The overflow
stays an open point: the adjusted capacity does not hold the design at this utilization, while the real tracks do.

A whole run from placement with 0.7, 0.3, 0.2 and 0.05 (R4) left 100 tracks after repair. Its detailed route took
the same 30 s with no violation, and it met timing with 1,573 fewer cells, since repair on the less crowded global
routes buffered less (setup +0.209 ns slow, hold +0.059 ns fast, insertion 2.661 ns). It was not kept, because the
settings' values are the ones planned for this kit and the route is clean with them. It is the first change to make
if the overflow must read zero before detailed routing, and a lower density in the south band would still be needed
for the rest.

On global routes the slow corner read -0.991 ns before repair. The worst path was a host read multiplexer into
``u_bridge.comp_rdata``, where a ``sg13g2_nor4_1`` drove 0.12 pF with a 3.1 ns slew. Repair on the global routes
mended it with 815 buffers, and extraction after detailed routing reads better than the global estimate.

Results
-------

========================== ========== ========== ========== ====================================
figure                     R1         R2         R3         note
========================== ========== ========== ========== ====================================
setup WNS slow (ns)        +0.183     +0.193     +0.197     extracted, 5% derates
setup WNS fast (ns)        +2.377     +2.405     +2.356
hold WNS slow (ns)         +0.095     +0.145     +0.159
hold WNS fast (ns)         +0.070     +0.069     +0.070
clk insertion slow (ns)    3.106      2.603      2.622      latest late arrival, cap 3.0
clk insertion fast (ns)    1.354      1.134      1.140
clk skew slow (ns)         0.398      0.376      0.392      spread of mid arrivals, cap 0.6
clk skew fast (ns)         0.178      0.162      0.166
router violations          0          0          0
antenna violations         0          0          0
cells                      137,581    136,859    136,863    fill left out, SRAMs in
cell area (mm2)            3.566      3.549      3.550      SRAMs included (1.501)
========================== ========== ========== ========== ====================================

R3 differs from R2 only in the slew and load margin of the repair on global routes (see the sign-off timing
record).

Hold repair after the tree added 1,254 buffers and 1,355 more on the global routes, at a margin of 0.1 ns. After
extraction the fast corner keeps 0.069 ns. The finish stage adds 137,535 fill cells (no decap cells), and the
router's checker finds no violation on the filled layout.

Not checked here: DRC and LVS by the kit's decks, and IR drop. The stage figures come from the flow's extraction
with the platform's rules. The sign-off's own timing of R2 and R3 is in its record.
