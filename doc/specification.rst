Pauillac-ISP specification
==========================

Pauillac-ISP is one flat hard block, ``pauillac_isp``, on IHP SG13G2. The
compute clock ``clk`` runs at 140 MHz (7.143 ns) and the fabric clock ``hclk``
at 75 MHz (13.333 ns), asynchronous to each other. What is seen at the ports
and registers is in the interface document (Pauillac-ISP interface). This
document gives how the block is built: the units, the pixel pipeline, the
memories, resets, clocks, and the floorplan.

Units
-----

================== ====================== ===========================================
instance           module                 contents
================== ====================== ===========================================
``u_core``         ``isp_core``           RV32I, hardware loops, custom dispatch
``u_agu0..3``      ``isp_agu``            2D address generators
``u_linebuf``      ``isp_linebuf``        ``u_line0``..``u_line7``, slot states, input
                                          writer, result writer, capture and hold
``u_window``       ``isp_window``         5 x 12 window, step tables, operand selects
``u_coef``         ``isp_coef``           64 coefficient registers
``u_lane[l]``      ``isp_lane``           ALU, 18 x 17 multiplier, 40-bit accumulator
``u_reduce``       ``isp_reduce``         lane sums, rounding, saturation, statistics
``u_median``       ``isp_median``         four 3x3 medians, defect correction
``u_stall``        ``isp_stall``          step issue, control pipeline, stall conditions
``u_axis_in``      ``isp_axis_in``        input skid buffer
``u_axis_out``     ``isp_axis_out``       eight-beat output buffer, the output drain
``u_ahb``          ``isp_ahb_slave``      AHB-Lite slave on ``hclk``
``u_bridge``       ``isp_cdc_bridge``     four-phase bridge, both halves
``u_ctrl``         ``isp_ctrl``           CTRL, STATUS, IRQ, ERROR, host memory port
``u_imem``         ``isp_sram_512x64``    instruction memory
``u_dmem``         ``isp_sram_512x64``    data memory
================== ====================== ===========================================

Wrappers: ``isp_sram_512x64`` (``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST inputs
tied off, ``A_DLY`` tied to 1), ``isp_clock_gate`` (``sg13g2_slgcp_1``),
``isp_sync_2ff`` and ``isp_reset_sync``. Common widths and the step format are
in ``isp_pkg``.

Pixel pipeline
--------------

A pixel step leaves the core's execute stage (EX) and passes eleven registered
stages. All of them hold while ``stall`` is high.

====== ============== ===================================================================
stage  unit           register contents
====== ============== ===================================================================
A      agu, linebuf   word address, the five row slots, step fields, window edge
M      SRAM           the SRAM samples the address (enable = load and not stall)
C      linebuf        capture register at each line-buffer's pins, hold register behind it
W      window         window rows shifted and loaded; per lane the step-table entry,
                      read while the step was in C
O      window, coef   per lane: tap A, tap B (or K), coefficient, OP, CSGN; median inputs
T      lane           lane operand registers (at the lane)
X1     lane           ALU result (18-bit signed) and coefficient (17-bit signed)
X2     lane           product, first half of the multiplier
X3     lane           product added into the 40-bit accumulator
R1     reduce         pixel sums (42-bit), or the median beat
R2     reduce         rounded and saturated result beat: the result stage
====== ============== ===================================================================

From the address register (A) to the lane operand (T) there are five cycles,
the limit set for the neighbourhood load path. A step's result reaches R2
eleven cycles after it leaves EX. In the cycle a step is in R2 its beat is
pushed into the output buffer, written into the result slot, or added to the
statistics, as its DST says.

``isp_stall`` keeps the control pipeline: a valid bit and the step fields for
every stage from A to R2. The units take their stage's control from it.

Step issue
~~~~~~~~~~

A step is issued in the cycle it enters A, and ``isp_stall`` completes its
fields there from two registers of its own:

* ``pass`` (3 bits) is added to STEP. Load-left clears it, and a step that
  ends a pass raises it for the steps after it.
* ``kept`` is set by a step that ends a pass and cleared by any other load.

A step ends a pass when it has WRAP, loads, and its address generator is at
word 0 of its row. Each generator gives this as ``row_start``, a register
that is set by a field write and, at each advance, takes whether the row
wrapped. Such a step gets EOL. The window edge of every step is chosen at
issue:

============ ============================================= =====================
edge         chosen for                                    columns at W
============ ============================================= =====================
none         a load with ``kept`` clear, or no load         8 to 11 from the word
left         load-left                                     6, 7 mirrored
right        mirror-right                                  8 to 11 mirrored
end          a load that ends a pass                       8, 9 mirrored, the
                                                           word in 0, 1, 10, 11
start        any other load with ``kept`` set              2 to 7 from 0, 1,
                                                           10, 11
============ ============================================= =====================

The edge code (3 bits) follows the step through A, M and C beside the
control pipeline, and the window's row multiplexers decode it when the step
enters W. No tap, median or DPC input reads columns 0, 1, 10 or 11 of a
step's own window, so the word kept there never reaches a lane, and the
start edge needs no register beyond the window. The edge multiplexers lie
in the C to W load path of each row, not in the tap broadcast from W to O.
The loop that issues a line is the core's hardware loop, so the core only
accepts bit 30 (WRAP) in a pixel step.

Capture and hold
~~~~~~~~~~~~~~~~

Each SRAM port (window load, input writer, result writer, core, host) has its
own capture register, loaded in the cycle after its own enabled read and never
gated by the stall. The SRAM read data is valid 6.4 to 6.7 ns after the clock
at the slow corner, so nothing else sits in that path. A read that was made
just before a stall can arrive while the window is held. The word then waits
in a hold register behind the capture register, and the window takes it from
there when the stall ends.

Stall
~~~~~

``stall`` is the OR of four registered conditions (input empty, output full,
window not ready, core hold). Each condition is computed one cycle ahead from
the stage before: the load conditions from the step that will be in A (the
step in EX, or the step held in A during a stall), output full from the step
that will be in R2, with the output buffer's count as if nothing is drained.
The value is exact or early, never late.

Four copies of the condition registers are kept, one for each floorplan
region, and each region ORs its own copy:

==== ================================================================
copy region and loads
==== ================================================================
0    spine north: core (pipeline, imem and dmem enables), control
1    west channels: ``u_line0`` to ``u_line3`` enables and capture
2    east channels: ``u_line4`` to ``u_line7`` enables and capture
3    south band: AGUs, window, lanes, median, reduce, output buffer
==== ================================================================

The stall reaches every pipeline enable, clock-gate enable and SRAM enable in
the cycle it is high. Copy 0 also reaches the step-table and coefficient
clock gates in the south band, through the core's write strobes; the
coefficient writes are registered once in the coefficient unit, so those
gate enables start from local registers. A condition never waits on logic that the stall
freezes: the input writer, the output drain and the host port run outside it.
A load that reads a result slot is held inside the core while result writes
are in flight, so that they drain (bubbles flow), instead of raising a
condition.

Core and pixel side
~~~~~~~~~~~~~~~~~~~

The core presents its EX-stage step combinationally from its pipeline
registers: ``step_valid`` and the instruction bits 31:7. The step enters A at
the next edge when ``stall`` is low. PCFG, PRD, PTAB, PCOEF and PIRQ are done
in EX. The pixel side returns ``pix_busy`` (a step in A to R2), and
``load_hold`` (the step in EX loads a result slot that is not full while a
result write is in flight), which the core uses as local interlocks.

Memories
--------

All ten memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
pins on one long edge on Metal2, supplies on Metal4).

====================== ================== ===================================================
instance               use                ports
====================== ================== ===================================================
``u_line0..u_line7``   one line each      window load, input writer, result writer
``u_imem``             instruction pairs  core fetch, host
``u_dmem``             data, statistics   core load and store (byte masks), host
====================== ================== ===================================================

* Registers that drive an SRAM's address, data, mask or enable have no
  asynchronous reset.
* The core has priority on ``u_imem`` and ``u_dmem``. ``isp_ctrl`` gives the
  host a cycle the core leaves free, or forces one through core hold after
  8 cycles of waiting.
* Line-buffer port conflicts are programming errors. The priority is input
  writer, result writer, window load.

Resets
------

``isp_reset_sync`` in each domain gives a reset that asserts asynchronously and
releases after two flops (``rst_clk_n``, ``rst_hclk_n``). In the compute domain
it also gives ``rst_mem_n``, the same reset passed through one more flop, so it
asserts and releases on a ``clk`` edge. ``rst_mem_n`` is a synchronous reset for
every register that feeds a memory input and for the stall condition
registers. ``rst_clk_n`` clears the rest of the compute domain, the registers that drive
``s_axis_tready`` and ``m_axis_tvalid`` among them, so both fall as the reset
asserts. (Until release 1.4 an AND gate with ``rst_clk_n`` stood in front of
each port as well, which put the reset tree into the port budgets.) In test mode both
synchronizers are bypassed, so the tester drives the resets.

The bridge's payload registers (address, write data, write flag, read data)
have no reset. Each side loads them only when the other side's handshake line
is seen low.

Clocks
------

Everything except the AHB slave and the host half of the bridge runs on
``clk``. Clock gates (``isp_clock_gate``) sit in front of large register groups
whose enables are known a cycle ahead: each lane's pipeline, each window row,
the step tables and the coefficient registers. Their enables include
``~stall``. Since release 1.4 the register file, the median stages, the output
queue entries, the line-buffer hold and write registers, and the reduce stages
and statistics have gates too, each opening on its group's own load enable
(Power). The gate's test enable is ``scan_en``.

Crossings, all through ``isp_sync_2ff`` or qualified by one:

============================== ================= =======================================
signal                         direction         scheme
============================== ================= =======================================
request                        hclk to clk       two-flop synchronizer
address, write data, write     hclk to clk       held while request is high (qualified)
acknowledge                    clk to hclk       two-flop synchronizer
read data, error               clk to hclk       held while acknowledge is high
compute reset state            clk to hclk       two-flop synchronizer, starts asserted
host reset state               hclk to clk       two-flop synchronizer, starts asserted
interrupt                      clk to hclk       two-flop synchronizer
============================== ================= =======================================

Modes
-----

* ``func``: ``test_mode`` = 0 and ``scan_en`` = 0.
* ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1, both clocks at 40 ns.
* 16 scan chains on ``clk`` (chains 0 to 15) and one on ``hclk`` (chain
  16), balanced, through ``scan_in[16:0]`` and ``scan_out[16:0]``. Flops are
  replaced after the floorplan and stitched by location after a first
  placement. No chain ends on a synchronizer's first stage.
* Each scan output passes an AND with ``test_mode``, so it is 0 in operation,
  as in the RTL.
* Every SRAM enable is forced low while ``test_mode`` is 1.

Size
----

Trial synthesis at the slow corner, with every register kept, gave these
counts (the synthesis log excerpt in tools/ holds the run). Placed cells add
15 to 20% for scan, the clock tree and repair.

====== =============== ================ ================ ==================
LANES  cells           of them buffers  cell area mm2    placed (estimate)
====== =============== ================ ================ ==================
4      72,634          6,608            1.08             84,000 to 87,000
8      95,973          8,967            1.36             110,000 to 115,000
12     115,357         10,843           1.62             133,000 to 138,000
16     136,493         17,205           1.91             157,000 to 164,000
20     157,665         20,791           2.20             181,000 to 189,000
====== =============== ================ ================ ==================

Each lane costs about 5,300 cells: 2,200 in the lane itself, 1,800 in its two
tap selects and its step table beside the window, and 1,300 in its
coefficient read port. The window unit (29,800 cells at 16 lanes) and the
coefficient unit (21,600) are far above the plan's estimates for that reason.

``LANES`` is 12. Eight lanes would come nearest 105,000 placed cells, but a
nine-MAC kernel then takes ceil(36 / 8) = 5 cycles a quad, above the
specification's three. Twelve is the smallest count that keeps three cycles a
quad (ceil(36 / 12) = 3). Sixteen lanes would match the planned cell area
(1.9 mm2) but not the planned count.

The plan's estimate of about 105,000 placed cells therefore does not hold.
The corrected planned size, from trial synthesis and the scan-inserted
netlist of the layout runs, is:

====== ============ ============== ================ ========================
LANES  synthesized  scan-inserted  placed           die at 62%
====== ============ ============== ================ ========================
12     118,193      1.77 mm2       about 137,000    2400 x 1920 um (4.61 mm2)
16     136,493      about 2.06 mm2 about 160,000    about 2520 x 2020 um
====== ============ ============== ================ ========================

The 12-lane row is the RTL as frozen (118,193 cells after the step-issue
change of review case S6, 1.67 mm2 of cells and 1.77 mm2 once scan flops are
swapped in). The 16-lane row scales the scan cost of 12 lanes.

At 12 lanes the demosaic programs and the median give four output pixels a
cycle within a line, but less over a frame, because every image line is
followed by a line set-up that sends no beat. Constant hue also runs pass 1
of the next line's colour-difference plane in its set-up. Writing that plane
in an output step would need four MACs at some pixels, and a pixel has three
lanes. Bench run ``test=rates`` measures one frame of six 2,048-pixel lines
for each program. Release 1.0 sign-off run S8 gave:

============== ============= ============= ==============
program        within a line line set-up   six-line frame
============== ============= ============= ==============
bilinear       4.000         227 cycles    3.563
median         4.000         218 cycles    2.957
constant hue   4.000         962 cycles    2.768
============== ============= ============= ==============

Rates are output pixels a cycle. A line's rate is its output pixels over the
cycles from the first beat of its first plane to the last beat of its last
plane, and the table gives the lowest in the frame. The set-up is the number
of cycles without an output beat between one image line and the next, the
longest in the frame. The frame rate counts every output pixel over the cycles
from the frame's first output beat to its last. Six lines hold only five
set-ups, and the set-up before constant hue's last line has no plane pass, so
a taller frame comes out lower (3.485, 2.805 and 2.460 pixels a cycle, derived
in the integration notes, Line rate). Constant hue's shortfall is listed as
open in signoff/pending.

Floorplan
---------

The die is 2400 x 1920 um (4.61 mm2, 1.25:1) with the core 20 um inside it,
so the core is 2360 x 1880 um (rows from y = 22.7 to 1897.6 um). The outline
was fixed at RTL freeze from the scan-inserted cell area at 62% utilization
(standard-cell area over the core area less macros and halos).

The ten SRAMs stand in two stacks of five against the north edge of the core.
From the north each stack holds S1 (pins south), channel A, S2 (pins north)
back to back with S3 (pins south), channel B, S4 (pins north) back to back
with S5 (pins south). Channels A and B are 120 um tall and hold only SRAM
interface logic.

============ ================ ================
place        west stack       east stack
============ ================ ================
S1           ``u_imem``       ``u_dmem``
S2 to S5     ``u_line0..3``   ``u_line4..7``
============ ================ ================

The global router counts a gcell (7.2 um, from the die origin) that an SRAM
touches at all as blocked below TopMetal1. Each stack is therefore placed so
that its inner edge lies on a gcell line: the west stack at x = 21.6 um and
the east stack at x = 1591.2 um, 1.4 and 4.2 um inside the core edges, both
on the 0.48 um vertical tracks. The main sizes follow from the macro
(784.48 x 191.34 um):

* stack height: 5 x 191.34 + 2 x 120 = 1196.7 um, so the stacks end at
  y = 1897.6 - 1196.7 = 700.9 um;
* spine width: 1591.2 - (21.6 + 784.48) = 785.1 um;
* south band: 680.9 um tall (22.7 to 700.9 um), 670.9 um below the halo;
* macro area: 10 x 0.150 mm2 = 1.50 mm2, 1.62 mm2 with the 10 um halos that
  fall inside the core;
* area left for cells: 4.44 - 1.62 = 2.82 mm2. The scan-inserted netlist
  takes 1.77 mm2 (62.8%), and design repair at placement brings it to about
  1.94 mm2 (69%).

========================== ======== ========================================== ====== ===== ======= ==========
region                     free mm2 contents                                   placed util. spares  with them
========================== ======== ========================================== ====== ===== ======= ==========
spine north (y > 1203.5)   0.53     core, host port, control, the northern     0.420  78.8% 25.2%   79.8%
                                    part of the window and coefficient units,
                                    line-buffer hold registers
spine south and south band 1.97     window, operand selects, coefficients,     1.424  72.3% 53.2%   72.9%
                                    lanes, median, reduction, address
                                    generators, streams
channels A and B (four)    0.31     capture and write registers, their buffers 0.096  30.5% 21.1%   32.0%
core                       2.82                                                1.940  68.8% 100%    69.6%
========================== ======== ========================================== ====== ===== ======= ==========

The placed figures (mm2 of cells, spares aside) are those of layout run N7,
the layout of release 1.2 (see Runs), and the spares column gives each
region's share of the spare cells' area (Spare cells below). The floorplan
check holds the logic to 70% over the core and 80% in each region after
placement, since the tree and hold buffers add about 3 points later, and the
layout with its spares to 71% and 82%, since the spares take under a point of
the core and under two points of any region.

The sensor pins are on the west edge of the south band, the output pins on
its east edge, the host pins on the north edge of the spine, and the clock,
reset and test pins at the centre of the south edge. Capture and write
registers of each SRAM lie within 50 um of its pins. The four copies of the
stall conditions are held in 20 um boxes: copy 0 in the middle of the spine
north, copies 1 and 2 in the middle of channel B of their stack, copy 3 at
the middle of the spine, 100 um below the stacks. Below each stack's inner corner a
200 x 60 um keep-out under the interface band leaves its rows empty, so that
S5's buses turn into the spine on free horizontal tracks.

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a later fix can be
made in the metal layers alone and the base layers of the block stay as taped
out. Release 1.1 had none, and its ECO 1 (ERROR bit 5) added 23 cells and
changed every mask.

The spares stand in groups of their own, named ``spare_GROUP_N``:

* one group beside each unit that later fixes are most likely to touch, at
  the median place of that unit's registers after the scan stage's first
  placement;
* a staggered grid over the rest of the rows: points of a square lattice of
  170 um pitch whose index sum is even, so that every point of the rows lies
  within 170 um (Manhattan) of one, leaving out points far from any row and
  points that have a unit group within half a pitch;
* a group at the farthest point of the rows, over and over, while any point
  is more than 180 um from a spare flop as placed (groups land on the nearest
  free site, which beside an SRAM or a fenced band can lie far from their
  point), and the same for ``hclk`` at every ``hclk`` register.

=========== =========================================== ===== ===========
group       placed beside                               clock spare flops
=========== =========================================== ===== ===========
``axisin``  input stream (``u_axis_in``)                clk   2
``axisout`` output stream (``u_axis_out``)              clk   2
``ctrl``    control and status registers (``u_ctrl``)   clk   2
``bridge``  bridge read registers (``comp_rdata``)      clk   2
``stall``   stall conditions (``u_stall``)              clk   2
``agu``     address generators (``u_agu``)              clk   2
``hclkN``   AHB slave and the bridge's host side (five) hclk  1 each
``gridN``   the grid (85)                               clk   1 each
=========== =========================================== ===== ===========

No spare lies within a gcell of a TopMetal1 strap, whose via stacks block
Metal2 to Metal5, nor in the corner keep-outs or the fenced interface bands
and stall boxes. The groups in the channels take part of the rows that the
hold buffers of the SRAM inputs need (see the run record Release 1.2).

Each group holds the gates that a small fix needs. ECO 1 took 14 logic gates
(four two-input AND gates, two two-input OR gates, a mux, a four-input AND
and NAND, a three-input AND, an ``a21o``, a NOR, a NOR with an inverted
input and an inverter), two buffers into the scan path, two scan flops with
reset and five hold buffers. The mix follows it and the other small fixes we
expect:

==================== ==== ==== ================================================================================
master               unit grid why
==================== ==== ==== ================================================================================
``sg13g2_and2_1``    2    1    enables and qualifiers, ECO 1's most used gate
``sg13g2_or2_1``     1    1    a new bit into an existing OR (ECO 1's interrupt and read data)
``sg13g2_nand2_1``   1    1    inverted conditions, and a NAND to build other gates
``sg13g2_nor2_1``    1    1    decodes, and with an inverter ECO 1's ``nor2b``
``sg13g2_xor2_1``    1    1    compares, parity and toggles
``sg13g2_mux2_1``    1    1    load and hold of a register, and select fixes
``sg13g2_and4_1``    1    1    address decodes; with an input doubled an ``and3``, with an inverter a ``nand4``
``sg13g2_a21o_1``    1    1    set and clear of a sticky bit (ECO 1's error bit)
``sg13g2_inv_1``     2    1    polarity
``sg13g2_inv_4``     1    1    polarity with fanout
``sg13g2_buf_1``     2    1    hold and scan-path delay (ECO 1 used seven)
``sg13g2_buf_4``     1    1    a long new net
``sg13g2_sdfrbpq_1`` 2    1    a new register: a scan flop with reset, as ECO 1 used
``sg13g2_tielo``     5    4    one ties D of the flops, the rest the gate inputs, at most 8 loads each
``sg13g2_tiehi``     1    1    ties RESET_B of the flops
==================== ==== ==== ================================================================================

Every gate input and the D pin of every spare flop is tied low, and the
RESET_B pin of every spare flop high, through tie cells of the same group
(``sg13g2_tielo``, ``sg13g2_tiehi``) with at most 8 loads each, the kit's
fanout limit. No input is tied straight to a rail, so a fix only cuts a tie
net's wire and joins the pin elsewhere. Gate outputs stay open. Gates and
ties are dont_touch, so repair never sizes, buffers or removes them.

The spare flops are made in the scan stage after its first placement and
before the chains are stitched: each is clocked from its clock's port net and
takes ``scan_en`` like any other flop, so the tree builder balances it as a
sink and the stitcher puts it on a chain. A metal-only change that uses one
therefore keeps the clock tree, the chains and the scan shift test. Hanging a
new flop on the tree later cost ECO 1 two layouts (runs E1 and E2: skew 1.132
ns, hold -0.077 ns). The Q pin of a spare flop drives only the next flop of
its chain.

The bound
~~~~~~~~~

Every placed cell lies within ``d`` = 200 um (Manhattan) of a spare of each
gate master and of a spare ``clk`` flop, and every ``hclk`` register within
``d`` of a spare ``hclk`` flop. The grid's 170 um and the reach of 180 um
leave the rest for the spread of a group's own cells.

A spare put between a driver and its load adds a route out and back, so a
fix is budgeted 2d = 400 um of routing on Metal2 to Metal5 plus one spare
gate, at the slow corner:

* 400 um of wire at the platform's 0.173 fF/um and 2.07 ohm/um is 69 fF and
  0.83 kohm, so the wire's own delay is 0.5 RC = 29 ps;
* a ``sg13g2_and2_1`` driving that wire and one input takes about 0.46 ns
  (kit's slow Liberty, 0.1 ns input slew);
* the driver that now reaches the spare sees up to d of wire more, about
  35 fF, about 0.15 ns for a weak driver.

That is about 0.64 ns, below the worst slack of the stall at the slow corner,
the tightest of the paths that such fixes touch (+0.833 ns in the own check on
layout N7), and below that of the paths that ECO 1 added in release 1.1
(+1.03 to +5.79 ns at the slow corner, run E3). A fix on a tighter path takes
a spare of the group beside its unit.

The reset and scan-enable trees keep free loads beside the groups, so that a
spare flop's RESET_B or a spare gate can join them: a net with fewer than 8
loads. Every group has a free ``scan_en`` load within 89 um of its flops.
Where a net of its clock's reset tree comes within d of a group, a free reset
load lies within d as well: the flow's ECO stage splits the nearest full net
where none has one (one group in layout N7). 32 groups, in the lanes, the
window, the median and the channels, have no reset net within d, because the
registers around them have no reset, and a spare flop that replaces one keeps
its reset tied.

Area
~~~~

In layout run N7 the spares are 1,778 cells of 22,822 um2, 1.10% of the
standard-cell area of the final layout (2.080 mm2):

================== ===== ========
spare cells        count area um2
================== ===== ========
gates (12 masters) 1,185 12,781
scan flops         102   6,477
tie cells          491   3,563
all                1,778 22,822
================== ===== ========

The 96 groups are 85 of the grid, five on ``hclk`` and the six unit groups.
Their share of each region stands in the region table above.

Use in release 1.3
~~~~~~~~~~~~~~~~~~

ECO 2 (CTRL bit 3, release 1.3) took eight spares: a scan flop, a mux, two
``and4``, two inverters, an ``and2`` and an ``a21o``, each the nearest free
spare of its master to the pins that it joins, at 19 to 177 um from their
centre (run record ECO 2). No kind ran short within d. Two nearest spares
could not be reached: a held Metal2 wire of another net ran over the only
place for a via onto the pin of the ``a21o`` in ``grid32``, and the via onto
the output of an inverter in ``grid27`` landed too near a tie net's via on
the next spare's input. The next ``a21o`` (``stall``, 177 um) and inverter
(``hclk4``, 56 um) routed clean. The bound counts the nearest spare of each
master only; for the next base, the spare report should also give the
distance to the second nearest, since a held wire can close the nearest
spare's pins.

Release 1.4
~~~~~~~~~~~

Release 1.4 places the spares as above on its new layout L4: 1,720 cells in
93 groups, 1.04% of the standard-cell area. The spare report gives, for each
kind, the largest distance from a cell to its nearest and to its second
nearest spare (at most 189 and 369 um), and lists the spares that a change
could not reach: a spare whose joined pin (a gate's inputs and output, a
flop's D and RESET_B) lies under another net's Metal1 or Metal2 wire at every
place where a Via1 fits on it. In L4 that holds for 99 of the 1,245 gate and
flop spares, mostly under straight Metal2 wires of other nets, and without
them the nearest ``a21o`` lies up to 432 um from a cell, the nearest ``and4``
393 um and the nearest ``buf_1`` 361 um. The bound above still counts every
spare. A held wire is a fact of the routed layout, not of the plan, so the
report lists these spares for the next change instead of failing on them.

The covered pins are the narrow ones (``and4`` B and C, ``a21o`` A1 and B1,
``mux2`` A1, ``inv_1``, ``buf_1``, ``nor2`` B), whose every via place lies
under one vertical Metal2 track, since the tracks follow the cells' grid; a
wire of another net on that track takes the whole pin. Padding or turning a
spare does not move its pins off the track. Since release 1.5 the place stage
therefore puts a Metal2 guard, an obstruction one wire wide on one track and
owned by the spare, over each such pin and each open output: over the whole
cell height for an output, and from the cell edge to 0.3 um short of the pin
for a tied input, so that the tie net still reaches it from the other side.
A metal-only change removes the guards of every cell that it takes before it
routes (``eco/route.tcl``). On release 1.4's placement the guards left 6
covered spares of 1,245, and 4 of 1,313 on the 1.5 netlist (layouts of the
spare trial, see the speed-grade record).


Power grid
----------

TopMetal2 belongs to the chip, so the block uses Metal1 to TopMetal1 for
signals and supplies. Metal1 followpins carry the rails. Horizontal Metal5
straps (1.8 um every 60.48 um, between two rails) cross the rows, and Metal5
straps of 2 um every 20 um cross the SRAMs' Metal4 supply pins and end at the
macro edge. Vertical TopMetal1 straps (2.2 um every 201.6 um for each rail)
are the block's supply pins, fed by the chip's TopMetal2 grid where its straps
cross ours. Each TopMetal1 strap reaches every Metal1 rail through a stack of
vias, which blocks Metal2 to Metal5 along it. At 100.8 um those walls were
where global routing overflowed (run O14), and at 201.6 um the static drop
with the chip's feed is still well inside the limit. The static drop limit is
3% of the supply on each rail, with no other level to share it. The SRAM
layouts use Metal1 to Metal4 only, so the block draws nothing on TopMetal2.

Clock tree
----------

The ``clk`` pin is at the centre of the south edge. A trunk runs up the spine
on the upper metals with branches into the south band and each channel. The
caps are 3.0 ns of insertion delay and 0.6 ns of skew at both corners.
Fanout is at most 8 everywhere, clock nets included. ``sg13g2_slgcp_1`` has a
weak output, so a clock gate drives a buffer of the tree rather than more than
six flops. Clock-pin slew stays within 150 ps at the typical corner.

Skew is the spread of the clock arrival over every flip-flop of ``clk`` and
the ten SRAM clock pins, each taken as the midpoint of its early and late
arrival. The clock-gate pins are not sinks. The tree clocks them about 0.7 ns
ahead of their flops on purpose, so that the gate enables have time, and their
arrivals are reported apart with the enable slacks.

Since release 1.5 each SRAM clock pin is clocked ahead of its capture
registers by design. The tree is built for the registers alone, with the SRAM
clock pins off the net. Each SRAM and its capture registers then get a branch
of their own from one net of that tree (the tap): an ``sg13g2_buf_8`` just
outside the halo in front of the clock pin, and one ``sg13g2_buf_16`` hub for
each 64 capture registers, which feeds ``sg13g2_buf_8`` leaves of up to eight
registers each. Where capture registers sit behind one of the RTL's clock
gates (the instruction and data captures of the core and of the host side,
whose gates are their load enables), the leaves drive the gate's clock pin
instead, so that the gate keeps its enable, and the tap never lies below a
gate, since the SRAM must see every edge. The registers are aimed at their
former mean arrival or the mean arrival of all registers, whichever is later,
and the SRAM pin 0.32 ns ahead of them at the slow corner. The tap is the
latest net above the capture registers, with room for the new loads, from
which the SRAM pin is not later than that. Where the registers then come more
than half a buffer later than their aim, as behind a gate, the branch moves to
the next earlier tap. Buffers in front of the SRAM's buffer then bring the
pin within half a buffer of its aim, and buffers in front of the hubs do the
same for the registers, or lengthen a lead that is short by as much.

The tree stage tunes the lead on placement estimates. The ECO stage, on the
routed extraction, adds one buffer in front of the hubs of any SRAM whose read
has less than 0.06 ns of setup slack at its capture registers (the routed
timing's spread against the sign-off), which moves the registers a buffer
later and lengthens the lead by as much.

The branch is there because the sign-off derates clock paths by 5%, early on
the capture side and late on the SRAM side, below the point that they share.
With the SRAM fed from a net high in the tree (layouts L9 and L10), 2.2 to 2.5
ns of separate path took about 0.15 ns of a 0.25 to 0.3 ns lead. On its own
branch the SRAM and its registers part at the tap, about 0.1 ns apart from
the registers in the tree.

The lead counts in the skew figure. Aiming every group of capture registers
no earlier than the mean of all registers keeps every SRAM pin within the lead
of the middle of the tree, and no SRAM pin is clocked earlier than the latest
register less 0.5 ns (derated, at the tree stage), which leaves the rest of
the 0.6 ns cap to routing and repair. Tree buffers whose loads all moved to
the new branches are removed. At the fast corner the lead shrinks with the
buffer delays.

Timing
------

Release 1.5 is the 140 MHz speed grade: ``clk`` at 7.143 ns at the slow corner
with 0.214 ns of setup uncertainty (3%) and 50 ps for hold, hold met at the
fast corner too, and everything else as in release 1.4. The sign-off derates
cells and nets by 5% early and late.

Where 7.143 ns fails
~~~~~~~~~~~~~~~~~~~~

We sorted the failing setup endpoints at the slow corner into classes twice
before any change. First, release 1.4's sign-off run S29 on layout L4 read at
7.143 ns (every slack less 0.532 ns, the change of period and uncertainty).
Second, release 1.4's RTL synthesized and placed at 7.143 ns (trial L5, with
scan flops, clock gates, derates and uncertainty in, clocks ideal).

============= ====================== ==========================
class         S29 at 7.143 ns        trial L5, placed
============= ====================== ==========================
SRAM read     688, worst -0.263 ns   768, worst -0.177 ns
coefficient   10, worst -0.400 ns    0
to lane
operand       1, worst -0.061 ns     0
selects
bridge read   9, worst -0.477 ns     0
enables       0 (stall +0.229 ns)    0
resets        1, worst -0.030 ns     0
core          4, worst -0.026 ns     0
rest          2, worst -0.058 ns     0
============= ====================== ==========================

Release 1.4's worst end at the slow corner was the bridge read path (+0.055
ns at 7.692 ns), not a reset; its recovery checks had +1.094 ns.

The plan
~~~~~~~~

* SRAM read. The macro's read delay at the slow corner is 6.42 to 6.73 ns,
  by clock slew and output load, and 6.74 to 7.06 ns with the late derate.
  With the capture flop's setup and the uncertainty it does not fit (budget
  below). The fix is the designed lead of the SRAM clock pins (Clock tree),
  with the capture registers kept at the pins. Gain expected: the designed
  lead less the lead that layout L4 had by chance (0.03 to 0.22 ns over the
  mean of the capture registers).
* Coefficient to lane and operand selects. The operand register takes a
  coefficient selected from 64 by the step's entry, and two taps. The flow's
  extraction read these long broadcast wires at about a third of the
  sign-off's resistance, so the repair stopped short. The fix is the
  correlated flow (Correlation in the speed-grade record) and repair at
  7.143 ns with placement that keeps the operand registers at their loads.
  Gain expected: the 0.45 ns that the flow and the sign-off differed by on
  such paths in release 1.4.
* Bridge read. The host's coefficient read passed the 64-entry select and the
  answer select in one cycle, through weak fanout buffers (6.5 ns of logic).
  The fix is in the RTL: the selected coefficient is registered in the cycle
  after the request, a cycle before the answer is taken, so each select gets
  a cycle. The host sees no change of latency, but a coefficient read misses
  a PCOEF of the cycle before its own as well as one of its own. Gain
  expected: about 3 ns.
* Enables. The stall's worst slack in L4 was +0.761 ns (+0.229 ns at 7.143
  ns), and the lead takes about 0.32 ns more from the stall's copies 1 and 2 where
  they reach the line-buffer enables (``A_REN`` +2.03 ns and ``A_MEN`` +2.30
  ns in L4, about +1.15 and +1.42 ns with the new period and the lead). No
  change.
* Resets. The one failing path ran from the compute reset synchronizer
  through the reset tree and an AND gate to ``m_axis_tvalid``. The gate added
  nothing, since the registers behind both stream handshakes are cleared by
  the same reset, so the AND gates on ``m_axis_tvalid`` and ``s_axis_tready``
  were removed. Recovery and removal (+1.094 and +0.266 ns in L4) have room,
  and the reset tree stays as it is.
* Core and the rest. Single paths of the forwarding muxes and the reduce
  sums, within 0.06 ns. Repair at 7.143 ns and the correlated flow.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner, against 7.143 ns:

================================================= ==============
item                                              ns
================================================= ==============
read delay, late derate included                  6.74 to 7.06
capture setup, ``sg13g2_sdfrbpq_1``               about 0.32
setup uncertainty                                 0.214
sum                                               7.27 to 7.59
lead needed, before clock derate                  0.13 to 0.45
================================================= ==============

The derate of the clock paths below the point that the SRAM and its capture
registers share adds about 5% of their own length (0.05 to 0.1 ns). The
capture registers are scan flops with reset (``sg13g2_sdfrbpq_1``, one load
each on short wires at the pins), and the read delay is lowest with a sharp
clock edge, so the SRAM clock buffer stands at the pin. On the SRAM's
own branch the registers of a group lie within a few picoseconds of each
other and the clock derate takes little of the lead, so 0.32 ns covers the
budget with a light load. The lead comes out of the paths into the SRAM (address, data and
``A_MEN``, whose setup at slow is 0.3 to 0.5 ns), which had at least 1.3 ns
in L4, and it adds to their hold margin.

Power
-----

Power is judged by the sign-off's power check on the bench's workload run
(mode ``func``, typical corner, the whole run of 232.6 us). Release 1.3
gave 66.93 mW there (run S27). Release 1.4 must give at most 56.8 mW on the
same run, 15% less, with the same function, clocks, constraints and abstract.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The reference layout L1 (release 1.3's function laid out with release 1.2's
flow) gave 67.12 mW (run W1), within 0.3% of release 1.3:

==================== ======== ===================================================
part                 mW       note
==================== ======== ===================================================
clock tree buffers   23.56    ``clk`` and ``hclk`` trees and the gated branches
flip-flops           41.25    14,144 flops, almost all of it at the clock pin
clock gates          0.19     97 gates
other logic          1.26     combinational cells, hold and repair buffers
SRAMs                0.86     ``u_imem`` 0.77 mW, the rest under 0.1 mW
==================== ======== ===================================================

An ungated flop costs about 5.4 uW at 130 MHz whether its data moves or not,
and the tree's leaf buffers about 1 uW more for each flop they clock. The
workload spends 76% of its time with the core held and the pixel side idle
(the firmware load, then each case's set-up over the host port), and most
large register groups load in a few percent of the cycles. The flops that
already stand behind gates (lanes, window rows, coefficients) cost 0.1 to
1.3 uW each. So the saving lies in the clock pins of register groups that
hold by a feedback mux.

Plan of savings
~~~~~~~~~~~~~~~

Each group below goes behind clock gates of its own. The gate opens on
exactly the load enable that its registers still decode, so no register
behind a gate would change state while the gate is closed. The figures are
the group's flop power in run W1 and the expected saving, which counts the
cycles in which the group loads and about 1 uW a flop for the leaf buffers
that stop with it.

============================ ======= ======= ====== ============ ======================================
group                        gates   flops   W1 mW  expected mW  loads when
============================ ======= ======= ====== ============ ======================================
register file                31      992     5.43   6.2          a write to that register
median stages O to R1        6       1,536   8.12   9.0          a median or DPC step moves through
output queue entries         7       462     2.61   2.9          a beat is written into the entry
line-buffer hold registers   8       512     2.87   3.3          a read lands while its side stalls
line-buffer write registers  2       146     0.78   0.9          an input beat or a result write
reduce R1, R2, statistics    6       364     1.97   2.2          a push, an add or a STATC clear
total                        60      4,012   21.78  24.5
============================ ======= ======= ====== ============ ======================================

The expected total is about 24 mW, so the target of 56.8 mW leaves room for
a large error in the estimate. We leave these candidates out, for the
reasons given:

* The line-buffer capture registers (512 flops) load from the SRAM pins in
  every cycle with no enable, because the read data arrives too late for a
  mux. A gate opened only after reads would leave a capture register
  different from the SRAM output after power-up and after scan, so it breaks
  the rule above.
* A gate for the whole core while it is held, or for the window, lanes,
  median and reduce while no step is in flight, must open for every set-up
  write, RESTART and STEP, host memory access and synchronous reset, each
  decoded a cycle ahead (review R24, R25). The group gates above reach the
  target without such a condition.
* Operand isolation finds almost nothing to save: all combinational logic
  takes 1.26 mW.
* SRAM enables: the two memories that the workload reads take 0.84 mW
  together, so enabling them only for real accesses would save little.
* The clock tree's shape and the hold buffers are left as the flow builds
  them; the stopped leaves already take part of the tree's power.

Gates
~~~~~

Every new gate is an ``isp_clock_gate`` (``sg13g2_slgcp_1``) with its test
enable on ``scan_en``, so that shift mode clocks every flop. The synthesis
script infers no gates of its own (review R26). Each gate drives a buffer of
the tree, as the clock tree section requires. Its enable comes from
registers through a little logic and, where the group stalls, from
``stall``, so its path is timed like the stall's, with the gate seeing its
clock early. Registers with an asynchronous reset (R2 and the statistics)
clear without a clock edge; no register behind a new gate has a synchronous
reset. The core, the window, the lanes and the coefficients keep the gates
they had.

The final layout L4 gives 35.23 mW on the workload (run S29), 31.9 mW below
the reference, of which 21.5 mW in the gated flops and 10.4 mW in the clock
tree, which lost half its buffers; the run record Power recovery gives the
figures by unit and by window.

A stuck-on fault in such an enable changes nothing at the ports, because the
registers still decode their own enable. The own check ``make
check-power-gates`` runs a program on the RTL and counts, in every cycle,
the edges of each new gated clock against the load computed from signals
outside the gated module: one edge in each cycle with a load and none in
any other.
