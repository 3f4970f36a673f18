Layout runs
===========

Each run starts from a synthesized netlist and the functional constraints. Runs P1 to P13 stop after detailed
placement, runs R1 to R4 go on to the routed layout, R2 and R3 to fill and GDS. Netlist A (sha256 ``ac024cf3c5bd``)
has 140,956 cells and 16,123 flops, netlist B (``8b1d9350d3c7``) 136,493 cells and 15,245 flops, both at ``LANES`` =
16. Netlist C (``277482e22e0b``) is the trial synthesis at ``LANES`` = 12, 115,367 cells and 13,569 flops, from an
earlier state of the RTL. Netlist D (``e72abd9da7c7``) is the RTL at 12 lanes with the output framing registers reset,
116,982 cells and 13,926 flops. Timing of the placed runs is at the slow corner (``slow_1p08V_125C``) with the 5%
derates, the 0.231 ns setup uncertainty and ideal clocks, and hold is read with ideal clocks. The routed runs give
setup at the slow corner and hold at the fast corner (``fast_1p32V_m40C``, SRAM at -55 C), with propagated clocks on
the flow's extraction. Overflow is that of a global route (for R1 to R4 the one left after repair on the global
routes), in tracks over the adjusted capacity, summed over gcell edges. DRC is the router's count of violations. Area
counts every cell but fill, the ten SRAMs included.

===== ======= ============= ========= ========= ========= ========= ========= ======== ==================================
run   netlist stage reached WNS (ns)  TNS (ns)  hold (ns) overflow  DRC       area mm2 change
===== ======= ============= ========= ========= ========= ========= ========= ======== ==================================
P1    A       detailed      -1.147    -88.571   -0.344    not run   no route  3.811    first floorplan
P2    A       detailed      -0.748    -89.778   -0.344    not run   no route  3.812    second repair after legalizing
P3    A       detailed      -0.118    -0.805    -0.680    not run   no route  not read SRAM interface regions
P4    A       detailed      -0.466    -3.476    -0.587    not run   no route  not read platform views
P5    A       detailed      -0.491    -2.563    -0.631    23,351    no route  3.793    SRAM load limit mended in a copy
P6    A       detailed      -0.252    -2.283    -0.656    30,246    no route  3.793    soft blockages at channel mouths
P7    A       detailed      +0.140    0.000     -0.631    20,625    no route  3.785    setup repair after placement
P8    B       detailed      -2.768    -343.639  not read  421,552   no route  not read partial blockage over spine north
P9    B       detailed      +0.173    0.000     -0.530    9,614     no route  3.698    P7 on netlist B
P10   B       detailed      -0.141    -1.258    -0.530    9,412     no route  3.714    P9 without setup repair
P11   B       detailed      +0.016    0.000     -0.638    9,287     no route  3.694    kit views again
P12   B       detailed      -0.067    -0.084    -0.646    not read  no route  3.715    window registers in a region
P13   C       detailed      +0.152    0.000     -0.589    5,119     no route  3.396    P11's flow at 12 lanes
R1    D       routed        +0.183    0.000     +0.070    5,111     0         3.566    clock tree, route, fill
R2    D       filled        +0.193    0.000     +0.069    5,839     0         3.549    tree buffers 300 um apart
R3    D       filled        +0.197    0.000     +0.070    5,839     0         3.550    slew and load margin in repair
R4    D       routed        +0.209    0.000     +0.059    100       0         3.533    lower global-route adjustments
R5    E       filled        -0.064    not read  +0.053    53        0         not read R4's adjustments on netlist E
R6    F       filled        -0.565    not read  +0.038    44        0         not read accumulate flag kept at the lane
R7    G       filled        -0.058    not read  +0.043    33        0         not read coefficient selected at W again
R8    H       filled        +0.126    0.000     +0.058    38        0         not read coefficient writes registered
R9    H       filled        +0.190    0.000     -0.007    24        0         not read Metal1 0.6 and Metal3 0.1
R10   I       filled        -0.354    not read  +0.073    65        0         not read scan outputs gated by test_mode
R11   J       filled        +0.176    0.000     +0.074    50        0         3.527    load kept out of the branch decision
R12   J       filled        +0.184    0.000     +0.073    77        0         3.55     setup repaired to a 0.2 ns margin
===== ======= ============= ========= ========= ========= ========= ========= ======== ==================================

Netlists E to H follow the RTL commits of the same day: E adds the lane's prefix subtractor and gated core capture
registers, F keeps the accumulate flag at the lane, G selects the coefficient at W again and H registers coefficient
writes, I gates m_axis_tvalid with the reset (R10 also gates each scan output in the flow) and J keeps load data out
of the core's branch decision. For R5 to R11 the columns give the flow's own figures after routing (setup at the slow corner, hold at the fast
one) and the cell count is in the record.

P6, P8, P12, R4 and R9 were not kept. R12 is the flow as committed, and sign-off run S2 reads its layout. R3 was the first flow through fill and GDS, and the floorplan check passes on
its placement in full (41 checks). An earlier early sign-off run (SIGNOFF PARTIAL, with lock, sdc, constrained and
exceptions passed) read the placement of P11. P13 previews the lane count that
the specification now gives: the floorplan check passes on it in full. The records below give the cause and fix of
each step.

* `SRAM interface registers and views <place_sram_interface.rst>`_ (P1 to P5, P11)
* `Blockages and regions <place_blockages.rst>`_ (P6, P8, P12)
* `Setup repair after placement <place_setup_repair.rst>`_ (P7, P9 to P11, P13)
* `Clock tree and routing <clock_tree_route.rst>`_ (R1, R2, R4)
* `Sign-off timing of the routed layout <signoff_timing.rst>`_ (R2, R3)
* `Closing the routed timing <route_closing.rst>`_ (R5 to R12)

Runs O1 to O21 lay out the frozen outline, 2400 x 1920 um: O1 to O15 on netlist J (``f28c9d458b1c``), O16 to O21 on netlist K, the
RTL with the step-issue change of review case S6 (``4d18542dac4a``, 118,193 cells and 14,041 flops). O21 is the
flow as committed, with the ECO stage, and sign-off runs S4 and S5 read its layout.

* `Frozen outline and global-route overflow <outline_congestion.rst>`_ (O1 to O21)
* `ECO stage on the routed layout <eco_closure.rst>`_ (O21)

Sign-off runs
-------------

========= ======== ================= =========================================== ==================================
run       layout   verdict           failed checks                               record
========= ======== ================= =========================================== ==================================
S1        R11      SIGNOFF FAIL      structure, slack (-0.009 ns), mutants 76.7% `S1 <signoff_s1.rst>`_
S2        R12      SIGNOFF PASS      none                                        `S2 <signoff_s2.rst>`_
S3        R12      SIGNOFF PASS      none                                        `S2 <signoff_s2.rst>`_ (clean)
S4        O21      SIGNOFF FAIL      record (figures of R12)                     `S4 <signoff_s4.rst>`_
S5        O21      SIGNOFF PASS      none (figures recorded)                     `S4 <signoff_s4.rst>`_
S6        O21      SIGNOFF PASS      none                                        `release 1.0 <release_1_0.rst>`_
S7        O21      SIGNOFF PASS      none (--release)                            `release 1.0 <release_1_0.rst>`_
S8        O21      SIGNOFF PASS      none                                        `release 1.0 <release_1_0.rst>`_
S9        O21      SIGNOFF PASS      none (--release)                            `release 1.0 <release_1_0.rst>`_
========= ======== ================= =========================================== ==================================

S3 is ``make signoff`` in a clean clone of commit 320df2e: synthesis, the flow and the views were rebuilt from the
committed files, the layout came out identical to R12 (setup +0.184 ns and 77 tracks of overflow in the flow's own
figures), the sign-off gave SIGNOFF PASS with 30 checks passed (record included: every figure within 2% of
runs/signoff.csv), and the own checks passed (clock insertion, stall slack, scan shift through 17 chains, reset
unknowns in the RTL and the final netlist). It took 32 minutes.
