Setup repair after placement
============================

After design repair alone (P5) one path group missed, the operand selects of ``u_window``, by 0.491 ns (TNS
-2.563 ns over 39 endpoints). The path has about 30 levels from the step fields through the step table and the tap
multiplexers, and one weak gate drives a long wire::

    0.314  v u_stall.stage_step[175]$_DFFE_PP_/Q
    4.486  ^ _219954_/Y (sg13g2_a22oi_1)
    5.590  v _231173_/Y (sg13g2_nand4_1)      0.067 pF, 1.104 ns
    7.585  v u_window.opnd[688]$_DFFE_PP_/D
   -0.491    slack (VIOLATED)

We added a setup repair after detailed placement (P7). It resized 10,900 cells and rebuilt 375 cones, and every
group then met. On netlist B the flow without it (P10) missed by 0.141 ns, again in the operand selects, and with it
(P9) met with 0.173 ns.

======================== ======== ======== ======== ======== ========
worst slack (ns)         P5       P7       P10      P9       P11
======================== ======== ======== ======== ======== ========
clk to clk               -0.491   +0.359   -0.141   +0.457   +0.314
SRAM read                +0.045   +0.140   +0.023   +0.173   +0.016
from input ports         +0.103   +0.559   -0.125   +0.896   +0.693
all                      -0.491   +0.140   -0.141   +0.173   +0.016
TNS                      -2.563   0.000    -1.258   0.000    0.000
on global routes         -1.273   -1.025   -0.564   -0.364   -0.680
======================== ======== ======== ======== ======== ========

The margin is thin. Estimates on the global routes still miss, and scan added about 0.18 ns to every path. We
propose two RTL changes:

* ``isp_window``: read each lane's step-table entry one stage earlier (its step is known at A) and register it, so
  that stage O holds only the tap multiplexer.
* ``isp_axis_out``: register ``m_axis_tready`` before it reaches the eight-beat buffer. The port's 3.8 ns budget
  left -0.467 ns at the buffer's enables in P1 and -0.125 ns in P10.

The SRAM read paths keep little room even with the capture registers at the pins: the read data is valid 6.4 to
6.7 ns after the clock. Clocking the SRAMs slightly early in the tree, as the plan allows, is the remedy there.

The floorplan check fails on utilization at 16 lanes. On netlist B the cells take 68.4% of the core less macros and
halos, against the 62% of the plan (2.19 mm2 against about 2.0 mm2), the spine north 77% and the south band 71.6%.
The same flow on the 12-lane trial netlist (P13) gives 59.1%, with the spine north at 64.1% and the south band at
62.5%, and every floorplan check passes. It places with +0.152 ns, reads -0.255 ns on the global routes and
overflows by 5,119 tracks, against 9,287 in P11.

Not run: the clock tree, routing, hold repair and extraction.
