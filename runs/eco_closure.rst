ECO stage on the routed layout
==============================

The ECO stage (flow/eco.tcl) takes the routed database of the route stage and its extraction, and repairs what
is left by class, in this order: slew, load and fanout, then setup to the 0.2 ns margin, then hold to the 0.1 ns
margin, with both corners loaded. Only new and resized cells are legalized (every other cell is locked around the
detailed placement), the wires of each net whose pins changed are taken off, the incremental global route plans
those nets, and the detailed router wires them again. A fresh extraction then gives the stage's figures. Layout run
O21 is the first committed layout that runs it. The trial runs O17, O19 and O20 (see Frozen outline and
global-route overflow) ran it before it was committed.

Before it, the route stage had met setup and hold on its own extraction, but by less than the margins, and two
SRAM inputs broke the 0.6 ns slew limit of their pins::

    u_linebuf.u_line4.u_sram/A_DIN[19]      0.60    0.73   -0.13 (VIOLATED)
    u_linebuf.u_line2.u_sram/A_MEN          0.60    0.66   -0.07 (VIOLATED)

========================================= ============== ==============
figure (O21)                              route stage    ECO stage
========================================= ============== ==============
setup WNS, slow (ns)                      +0.055         +0.140
setup WNS, fast (ns)                      +2.231         +2.232
hold WNS, fast (ns)                       +0.058         +0.124
hold WNS, slow (ns)                       +0.158         +0.349
slew and load misses                      2 and 1        0
cells                                     136,699        139,695
nets rerouted                                            5,678
router violations                         0              0
========================================= ============== ==============

Design repair resized 13 cells and buffered 8 nets, setup repair took 73 endpoints from under the 0.2 ns margin to
+0.140 ns at worst and stopped there (the rest of the margin would have cost more area than it gained), and hold
repair added 2,987 delay buffers for 93 endpoints below the 0.1 ns margin. The detailed
route of the changed nets took 4.5 s and left no violation. Sign-off run S4 reads this layout.
