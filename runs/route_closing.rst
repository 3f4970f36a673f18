Closing the routed timing
=========================

R3 met timing on netlist D. The RTL changes that followed (the throughput fix, gated capture registers, a prefix
subtractor in the lane) moved the worst paths, and runs R5 to R9 closed them again. Each run is the whole flow from
synthesis to GDS, about 2.5 minutes on 8 threads, so each fix went into the RTL and was judged on the routed result.

R5 took R4's lower global-route adjustments (Metal1 0.7, Metal2 0.3, Metal3 0.2, upper layers 0.05) as the settings
and missed by 0.064 ns. The worst path ran from the ACC bit of the step register in the stall unit to a lane's
accumulator::

    u_stall.stage_step[85]$_DFFE_PP_/Q   3.089   (launch, 1.1 ns of inverters and wire to the lane follow)
    u_lane[0].lane.acc[39]$_DFFE_PP_/D   9.633   required 9.569   slack -0.064

Each lane now keeps its own copy of the flag at X2 (R6). That path left the list, and a new one appeared at
-0.565 ns: the window's step-table read now ran into the 64-way coefficient select and its register in one cycle.
R7 moved the coefficient select back to W, beside the tap selects, and kept only the table read between C and W.
R7 missed by 0.058 ns on a gating check of a coefficient clock gate, whose enable came straight from the core's
write strobe while the gate sees its clock early. R8 registers coefficient writes for a cycle in the coefficient
unit, and meets timing:

========================= ========= ========= ========= ========= ==========
figure                    R5        R6        R7        R8        R9
========================= ========= ========= ========= ========= ==========
setup WNS, slow (ns)      -0.064    -0.565    -0.058    +0.126    +0.190
hold WNS, fast (ns)       +0.053    +0.038    +0.043    +0.058    +0.012
hold WNS, slow (ns)                           +0.145    +0.123    -0.007
overflow (tracks)         53        44        33        38        24
cells after routing       135,717                       134,517   134,504
clk insertion, slow (ns)  2.826     2.611     2.346     2.531     2.608
========================= ========= ========= ========= ========= ==========

The overflow is what global routing leaves over the adjusted capacity. It sits in a few gcells at the inner corner
of the west stack, where the capture registers of ``u_line3`` meet the window and the coefficient registers
(``Tightest area (921.6, 777.6) (950.4, 806.4) um: 115%``), and every edge still has free tracks, so the detailed
router closes it with no violation. R9 lowered the horizontal adjustments (Metal1 0.6, Metal3 0.1) and left 24
tracks, but hold at the slow corner fell to -0.007 ns, so R8's settings stay. Zero overflow is still open; the next
step is to spread the cells at that corner rather than to lower the adjustments further.

R10 added an AND gate on each scan output (held low in operation), and the placement moved enough to expose a core
path at -0.354 ns: load data from ``u_core.dmem_capture`` through alignment, forwarding, the branch comparator and
the fetch redirect into ``u_core.if2_valid``, ``if1_pc`` and the hardware loop's fetch-side counts. Placement had hidden
it by luck in R3 to R9. The core now makes a branch, JALR or LP.SETUP wait until its load result is registered, and
gives them their own operand copy, so the path no longer exists (R11, setup +0.176 ns, hold +0.074 ns, 135,875 cells,
overflow 50 tracks).

The sign-off's own extraction and checks run on R11's layout in the whole sign-off run.
