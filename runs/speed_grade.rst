Release 1.5: the 140 MHz speed grade
====================================

Release 1.5 is release 1.4's function at the same abstract with ``clk`` at
140 MHz (7.143 ns) at the slow corner, setup uncertainty 0.214 ns (3%) and
hold uncertainty 50 ps. The fabric clock, scan shift, port budgets, clock caps,
layers, IR limit and throughput stay as they were. Release 1.4 closed at 7.692
ns with +0.055 ns at the slow corner (run S29), so the grade needed 0.53 ns
more on every path near its limit.

Runs
----

============ ========================================================================================================
run          what
============ ========================================================================================================
L5           trial: release 1.4's RTL synthesized at 7.143 ns and laid out with release 1.4's flow to GDS
T3           trial: the same netlist placed with the correlated flow (placement only)
L6           release 1.5's RTL, release 1.4's extraction, first SRAM clock lead (a buffer at the SRAM pin fed
             from any tree net within 600 um)
L7           L6 with the correlated flow, stopped in routing when the cell views were changed
L8           the correlated flow with the platform's cell views and the margins from the correlation, second
             lead (the buffer beside the driver of the tree net, the tree aimed at 0.25 ns of skew)
L9           third lead: set against the earliest capture register, and no SRAM pin earlier than the latest
             register less 0.55 ns
L10          fourth lead: the tap taken from the capture registers' own path up the tree
L11          fifth lead: each SRAM and its capture registers on a branch of their own from one tap
Q3 to Q7     partial sign-off runs (``--only parasitics,slack,clocks,electrical``) on L6, L8, L9, L10, L11;
             Q7 lost its report when the disk filled, its timing tables were read
L12          L11 with the SRAM's buffer outside the halo; 180 tracks of overflow after the route stage, judged no further
L13          sixth lead: the registers aimed at the later of their former mean and the mean of all registers,
             with the spare pin guards
L14          L13 with the lead tuned first, stopped after the ECO stage (-4.470 ns in the flow)
L15          L13 with the read trim of the ECO stage
L16          L15 with the branch kept behind the RTL's clock gates
L17          L16 with the branch moved to an earlier tap where its registers come late, the layout of release 1.5
Q8 to Q10    partial sign-off runs on L13, L15 and L17 (Q10 with the equivalence check)
S34          the whole sign-off on L15, stopped after its equivalence check failed
S35          the DRC check alone on L15's GDS with the kit's extra rules, stopped with S34
S36          the whole sign-off on L17 in the development checkout, with ``--record``
S37          ``make signoff`` in a clean clone of commit 922cd5f: the flow rebuilt L17 exactly, then the whole
             sign-off and the own checks
S38          the release run, ``signoff run signoff/pauillac_isp.toml --release``, in a clean clone of the release
             commit
S39          the DRC check alone on L17's GDS with the kit's extra rules on
W14          the sign-off's power check alone on L17 over the ``rates`` run's full-width bilinear frame
C9           CI in a clean clone of the release commit
C10          CI in a clean clone of cdac93f, which lists the flow's stage figures
============ ========================================================================================================

Every layout run is the whole flow to GDS on 8 threads, 10 to 20 minutes.
A tree-stage trial with the tree aimed at 0.15 ns of skew raised the
insertion delay to 4.1 ns and was dropped.

Correlation
-----------

Before any change we compared the layout flow's parasitics and timing with
the sign-off's on release 1.4's layout L4 at 7.692 ns, so that S29 is the
reference. The comparison is ``scripts/rc_correlation.py`` (with its Tcl
half), which fits each signal net's total R and C in each SPEF against its
routed length per layer and its vias per cut layer by least squares, over the
65,359 signal nets of 20 um and more, and times the sign-off's 100 worst setup
ends (slow corner) and 100 worst hold ends (fast corner) in the flow's own
sessions.

The wire resistance per um was the same in both extractions, since both use
the kit's extraction rules. The via resistance was not: the platform's wire
estimate script set the cut layers to 2 ohm without a corner, which writes
the value into the database, and every database since the floorplan carried
it into the flow's extraction. The kit's LEF and the sign-off give 20 ohm a
cut (TopVia1 4 ohm). That is the "third of the resistance" of release 1.4's
record: flow over sign-off was 0.14 on nets under 20 um, 0.29 at 100 to 500
um and 0.48 above 1 mm. The flow also read one SPEF at the nominal scale for
both corners, where the sign-off scales capacitance by 1.12 at slow and 0.88
at fast, its estimates priced TopMetal1 at nothing, and it timed the standard
cells with the kit's newer Liberty files, while the sign-off reads the flow
platform's.

Per layer and per via, on L4 (R in ohm/um or ohm a cut, C in fF/um, ground
and coupling, nominal scale):

=========  ======  ======  =========  ======  ======  =========  ==========  ==========
layer      R flow  R new   R sign-    C flow  C new   C sign-    estimates   estimates
           1.4             off        1.4             off        1.4 (R/C)   1.5 (R/C)
=========  ======  ======  =========  ======  ======  =========  ==========  ==========
Metal1     0.687   0.688   0.688      0.109   0.109   0.110      8.55/0.000  0.688/0.110
Metal2     0.437   0.437   0.441      0.178   0.178   0.168      2.54/0.169  0.441/0.168
Metal3     0.439   0.439   0.442      0.190   0.190   0.188      1.54/0.183  0.442/0.188
Metal4     0.440   0.440   0.441      0.178   0.178   0.181      0.63/0.166  0.441/0.181
Metal5     0.440   0.440   0.440      0.162   0.162   0.160      0.68/0.086  0.440/0.160
TopMetal1  0.0110  0.0110  0.0106     0.150   0.150   0.128      none        0.0110/0.128
Via1       1.9     19.9    20.1                                  2.0         20.0
Via2       2.0     20.0    20.1                                  2.0         20.0
Via3       2.0     20.0    20.1                                  2.0         20.0
Via4       2.0     19.9    20.1                                  2.0         20.0
TopVia1    0.3     3.9     4.0                                   0.4         4.0
=========  ======  ======  =========  ======  ======  =========  ==========  ==========

The fit leaves 0.2 to 0.9% of each net's R unexplained. Placement estimates
count no vias, so the per-um values of ``set_wire_rc`` carry them: 1.46
ohm/um and 0.174 fF/um for signals and 2.32 and 0.152 for clocks, per um of
Steiner length (release 1.4: 2.07/0.173 and 2.49/0.145).

The nets on the 200 paths, each extraction over the sign-off's at the corner
of its check:

===========  ===========  ====  =====  ========  =======  =====  ========  =======
paths        extraction   nets  R sum  R median  R worst  C sum  C median  C worst
===========  ===========  ====  =====  ========  =======  =====  ========  =======
setup, slow  flow 1.4     230   0.258  0.234     0.122    0.912  0.913     0.840
setup, slow  flow 1.5     230   0.994  0.993     1.053    1.022  1.022     1.308
hold, fast   flow 1.4     157   0.286  0.191     0.126    1.171  1.204     1.424
hold, fast   flow 1.5     157   0.995  0.995     1.081    1.030  1.059     1.253
===========  ===========  ====  =====  ========  =======  =====  ========  =======

Slack of the same ends, flow minus sign-off, in ns, at 7.692 ns:

==================================  ===========  ======  ======  ======  =======  ===========
timing in the flow                  check        mean    spread  lowest  highest  within 0.05
==================================  ===========  ======  ======  ======  =======  ===========
before: 1.4 extraction, kit cells   setup, slow  -0.004  0.072   -0.040  +0.237   89
before: 1.4 extraction, kit cells   hold, fast   +0.001  0.011   -0.010  +0.057   98
after: 1.5 extraction, same cells   setup, slow  -0.012  0.023   -0.148  +0.006   92
after: 1.5 extraction, same cells   hold, fast   +0.001  0.002   -0.004  +0.015   100
sign-off's SPEFs, same cells        setup, slow  +0.000  0.001   -0.007  +0.001   100
placement estimates, 1.4            setup, slow  +0.036  0.088   -0.013  +0.398   89
placement estimates, 1.5            setup, slow  -0.007  0.043   -0.189  +0.114   92
global-route estimates, 1.4         setup, slow  -0.008  0.118   -0.103  +0.493   11
global-route estimates, 1.5         setup, slow  -0.047  0.159   -0.672  +0.037   89
global-route estimates, 1.5         hold, fast   +0.006  0.016   -0.047  +0.090   97
==================================  ===========  ======  ======  ======  =======  ===========

Before the change the two errors cancelled on average (too little via
resistance, slower cell views) and the flow read up to 0.237 ns too much
slack, at ``u_bridge.comp_rdata[11]`` (flow +0.289 against S29's +0.055 ns).
After it the flow never reads more than 0.006 ns above the sign-off at slow.
The flow's timer on the sign-off's own SPEFs repeats S29 within 0.007 ns, so
what is left lies in the extraction: eight setup ends, deep paths into
``u_bridge.comp_rdata`` and ``u_window.opnd[318..330]``, read up to 0.148 ns
low, because the flow's extraction gives TopMetal1 wires and via stacks
about 3% more capacitance than the sign-off's (TopMetal1 +17%; a 924 um
TopMetal1 net reads 249 fF against 232 fF). No extraction option of the flow
removed it, and it errs on the safe side. The flow's one extraction follows
both corners, since the sign-off's corners differ only in the capacitance
scale, which the flow now applies in the same way.

Global-route estimates stay pessimistic on deep paths (about 23% more R and
19% more C in all, and twice the C on nets under 20 um), because they price
about 15% more length than is routed and 9% more vias.

The changes: ``flow/rc.tcl`` sets every layer, via and wire value for each
corner, with capacitance scaled by 1.12 at slow and 0.88 at fast, and writes
nothing into the database; ``flow/extract.tcl`` extracts as the sign-off
does (the kit's rules, the cut resistances of the kit's LEF set before each
extraction) and writes a SPEF at the nominal scale with a copy for each
corner; the flow reads the platform's standard-cell Liberty files, as the
sign-off does. The ECO stage's margins now come from the spread above: setup
0.10 ns (at most 0.057 ns optimistic routed, mean plus three deviations,
and 0.037 ns on global-route estimates), hold 0.10 ns (0.015 routed, 0.090
on global-route estimates), against 0.3 and 0.15 ns in release 1.4. The route
stage's setup margin went from 0.2 to 0.1 ns.

Trial at 7.143 ns
-----------------

Release 1.4's RTL synthesized at 7.143 ns gave 118,201 cells (release 1.4:
118,921 at 7.692 ns). Placed with scan flops, clock gates, derates and
uncertainty in and ideal clocks, only the SRAM reads failed, with the flow
of release 1.4 (L5) and with the correlated flow (T3) alike. Release 1.4's
own sign-off run read at 7.143 ns shows what the placement could not.

============= ======================= ======================= ========================
class         S29 less 0.532 ns       L5 placed (1.4 flow)    T3 placed (correlated)
============= ======================= ======================= ========================
SRAM read     688, worst -0.263       768, worst -0.177       768, worst -0.179
coefficient   10, worst -0.400        0                       0
operand       1, worst -0.061         0                       0
bridge read   9, worst -0.477         0                       0
enables       0                       0                       0
resets        1, worst -0.030         0                       0
core          4, worst -0.026         0                       0
rest          2, worst -0.058         0                       0
============= ======================= ======================= ========================

Setup slack histogram, every endpoint at the slow corner (bins of 0.1 ns, by
their lower edge):

========= ================= ============ ================
from (ns) S29 less 0.532 ns T3 placed    L17 (Q10)
========= ================= ============ ================
< -0.9    0                 0            0
-0.5      1                 0            0
-0.4      4                 0            0
-0.3      124               0            0
-0.2      196               768          0
-0.1      390               0            0
+0.0      108               2            53
+0.1      47                5            683
+0.2      88                25           32
+0.3      134               24           0
+0.4      254               32           3
+0.5      295               68           9
+0.6      397               116          30
+0.7      460               264          74
+0.8      401               333          142
>= +0.9   30,564            31,912       32,466
========= ================= ============ ================

Bins with no endpoint in any column are left out. The SRAM reads of L17
lie between +0.08 and +0.3 ns by design, since the lead is tuned to them, and
every other endpoint keeps at least 0.43 ns (the core's load path from the
data capture and the coefficient select into an operand register).

The classes are those of ``scripts/timing_classes.tcl`` (a stage database)
and ``scripts/signoff_classes.py`` (a sign-off timing table). L5 routed at
-0.365 ns in the flow's own (release 1.4) extraction, all of it on the SRAM
reads, with 39 tracks of overflow. The plan is in the specification (Timing).

Fixes
-----

Partial sign-off runs (``--only parasitics,slack,clocks,electrical``) judged
each layout, and the own clock check measured insertion, skew and lead.

========== ============= ========================================= ============ ============ =========
layout     sign-off run  worst setup at slow (ns), where           SRAM reads   skew, slow   overflow
                                                                   failing      (own check)  (tracks)
========== ============= ========================================= ============ ============ =========
L6         Q3            -0.573, ``rst_mem_n`` to the stall's      24           not run      49
                         step table through 13 slew buffers
L8         Q4            +0.004, an SRAM read (line 6)             0            0.639        16
L9         Q5            -0.079, an SRAM read (line 4)             67           0.711        15
L10        Q6            -0.093, an SRAM read (line 5)             138          0.588        17
L11        Q7            +0.006, an SRAM read (``dmem``)           0            0.631        83
L13        Q8            -0.024, an SRAM read (``dmem``)           76           0.540        16
L15        Q9, S34       +0.062, an SRAM read (line 2)             0            0.540        16
L16        not run       +0.074 in the flow                        not run      0.711 flow   6
L17        Q10, S36      +0.083, an SRAM read (line 2)             0            0.591        73
========== ============= ========================================= ============ ============ =========

* Bridge read and the stream handshakes (RTL). With the coefficient read word
  registered a cycle before the answer, the bridge read path left the list of
  failing paths in every layout from L6 on (it had -0.477 ns in S29 read at
  7.143 ns). The reset no longer reaches ``m_axis_tvalid`` or
  ``s_axis_tready`` through logic. The locked bench passes all 16 runs at
  7.143 ns on the new RTL.
* Correlated flow (L8 on). In L6, with release 1.4's extraction, the flow
  read a synchronous-reset path from ``u_rst_clk.sync_mem`` to the stall's
  step table as met, while the sign-off read -0.573 ns: the repair had
  strung 13 small slew buffers along a long wire whose via resistance it
  did not see. From L8 on, with the flow extracting as the sign-off does,
  every path but the SRAM reads met at the sign-off in every layout, the
  coefficient and operand paths included, and the flow's last setup figure
  lay within 0.01 ns of the sign-off's (L11: flow +0.006, Q7 +0.006).
* SRAM clock lead. The first lead (L6) fed the SRAM's buffer from any tree
  net within 600 um; the nets shared a name with their buffers, so the
  sign-off's extraction left them unannotated. L8's lead put the buffer
  beside the tap's driver and met setup (+0.004 ns) but left the SRAM pins
  too early for the skew cap (0.639 ns). L9 set the lead against the
  earliest capture register and capped how early a pin may be; L10 took the
  tap from the capture registers' own path. Both met the skew cap at best
  narrowly and failed the SRAM reads by up to 0.09 ns, because the
  sign-off's derates (5% late on the SRAM's clock path, 5% early on the
  registers', below the point they share) took about 0.15 ns of a nominal
  lead of 0.25 to 0.3 ns when the two parted high in the tree. L11 gives
  each SRAM and its capture registers a branch of their own from one tap,
  and every SRAM read met (worst +0.006 ns, ``dmem``; the line buffers
  +0.076 to +0.116 ns), but the skew rose to 0.631 ns and 83 tracks of
  overflow came with buffers in the crowded interface rows. L13 aimed every
  group of registers no earlier than the mean of all registers and took the
  skew to 0.540 ns, and its data memory missed by 0.024 ns. L15 added the ECO
  stage's read trim and met; its whole sign-off then found the gated
  captures fault below. L17 keeps the gates and moves the branch to an
  earlier tap where the registers come late.

The layout of release 1.5
-------------------------

L17 is the layout of release 1.5. Its ECO stage took two trim buffers, into
the branches of the instruction and data memories. A clean clone of the
commit that carries its scripts rebuilt it byte for byte (the final DEF).
The sign-off's figures below are those of run S36, the whole sign-off on
L17 with ``--record``.

============================ ========== ========== ==========
check (ns)                   slow       typical    fast
============================ ========== ========== ==========
setup, func                  +0.083     +1.524     +2.084
hold, func                   +0.301     +0.174     +0.079
setup, shift                 +5.281     +6.003     +6.412
hold, shift                  +0.364     +0.208     +0.102
============================ ========== ========== ==========

The worst setup end at the slow corner is an SRAM read (line buffer 2). The
next are the core's load path from the data capture (+0.439 ns) and the
coefficient select into an operand register (+0.442 ns); the bridge read
keeps more, and the reset paths have room (recovery +1.367 ns at slow,
removal +0.281 ns at fast; in the shift mode the reset pins' removal keeps
+0.068 ns at fast). Release 1.4's worst end at 7.692 ns, the bridge read, is no
longer near the limit.

Clocks (own check, nominal delays):

============================================ ============ ============
figure                                       slow         fast
============================================ ============ ============
``clk`` insertion, latest sink               2.974 ns     1.244 ns
``clk`` mean arrival                         2.735 ns     1.137 ns
``clk`` skew, flops and SRAM clock pins      0.591 ns     0.251 ns
SRAM lead over the earliest capture register 0.302 to     0.126 to
                                             0.460 ns     0.176 ns
clock gates, earliest to latest arrival      1.016 to     0.405 to
                                             2.292 ns     0.938 ns
``hclk`` insertion / skew                    0.436 /      0.189 /
                                             0.008 ns     0.006 ns
============================================ ============ ============

The lead and the registers' spread together stay within the 0.6 ns cap at
both corners, at the slow corner by 9 ps. The latest sinks are the data
memory's capture registers, which the trims made later, and the earliest
are SRAM clock pins (line buffer 4). The tree is about 0.7 ns longer than
L4's (2.253 ns): with the wires estimated as the sign-off extracts them and
the registers aimed at 0.25 ns of spread, the tree builder added levels, and
the insertion is within 26 ps of its cap.

Stall (own check): worst slack +0.642 ns at the slow corner and +4.380 ns at
the fast corner, 880 um from its copy; the farthest enable, 2,215 um away
(the stall's step table), +0.923 and +4.466 ns; the clock-gate enables
+0.904 and +4.732 ns. The SRAM enables that the lead shortens are inside
these figures.

Hold buffers: the ECO stage inserted 4,053 (L4: 6,189) with its margin at
0.10 ns instead of 0.15 ns, and the layout holds 5,528 cells that hold
repair named (L4: 7,730) and 268 delay gates (L4: 1,805). The fast-corner
hold keeps +0.079 ns against the specification's +0.050 ns.

Global routing left 73 tracks of overflow before detailed routing (L4: 12),
all but 2 horizontal: 26 beside the TopMetal1 strap at x = 474 um in the
south band (y = 100 to 550 um), 15 at the west stack's inner end and 8 at
the east stack's (y = 1,000 to 1,200 um), and 11 in the spine beside the
straps at x = 1,150 to 1,300 um. The detailed route is clean. The figure is
above L4's 12 tracks, against the plan, and stays open in the pending list.
Across the runs the route stage left 6 to 180 tracks (L15 16, L16 6): the
clock branches put buffers into the crowded interface rows at the stacks'
inner ends, and each change of the branch moved the repair buffers around
them. No run was made for overflow alone.

Spares: the guards left 7 of 1,200 gate and flop spares with a joined pin
that no via can reach (L4: 99 of 1,245). The nearest reachable spare of each
kind lies within 189 um of every cell except ``buf_1`` (283 um) and
``mux2`` (208 um), whose nearest spare has such a pin for a few cells; the
bound over all spares is 189 um, the second-nearest at most 350 um. The spare
report passed (24 of 24).

IR drop and power
-----------------

Static IR drop (the sign-off's ``ir`` check, fed at the chip's TopMetal2
crossings as in release 1.2): 0.354% on VDD (4.24 mV) and 0.235% on VSS, the
worst VDD node at the die's north-east corner (2,377, 1,645 um).

Release 1.4's drop rose (0.393% to 0.459% on VDD) while its power fell, and
release 1.5's fell (0.459% to 0.354%) while its power rose, so the static
drop here does not follow the block's power. We compared L4 (S29) and L17
(S36) by the sign-off's own instance voltages and powers. L4's worst node sat
at the east stack's inner edge in the spine north (1,580, 1,425 um), where the
200 um tile drew 0.589 mW, about the block's average density, and dropped
5.51 mV. In L17 the same tile draws 0.714 mW and drops 3.70 mV. More draw in
the same place gave less drop, so the change lies in how that area reaches
the feed, not in its current; the grid's connections there were not compared
between the two layouts, and the cause stays untraced. Release 1.3's
instance figures were not kept, so its side could not be compared.

Power (the sign-off's power check, mode ``func``, typical corner, the whole
``test=workload`` run at 7.143 ns; the bench's clock comes out at 7.144 ns,
since the simulator rounds the half period to 1 ps):

======================= ============ ============ ============
figure (mW)             L4 (S29),    L4 scaled to L17 (S36)
                        130 MHz      140 MHz
======================= ============ ============ ============
power                   35.225       37.94        40.456
internal                27.805       29.94        31.343
switching               7.388        7.96         9.081
clock                   13.515       14.55        16.983
sequential              19.594       21.10        21.144
combinational           1.254        1.35         1.427
macro                   0.862        0.93         0.902
======================= ============ ============ ============

The goal is 39.8 mW (35.23 mW scaled to 140 MHz, plus 5%), and L17 misses
it by 0.66 mW (1.6%). The excess lies in the clock: the 110 buffers of the
SRAM clock branches draw 2.26 mW (66 leaves 1.27 mW, 24 tuning buffers 0.33
mW, hubs and the SRAMs' own buffers the rest), while the tree leaves that
the capture registers left stay for their other registers. The sequential
and combinational power follow the clock frequency. The run is shorter
(219.4 us against 232.6 us) because the compute side runs faster while the
host traffic keeps its fabric-clock pace, so the energy of the run rose by
8% (8,876 against 8,194 nJ). The miss stands in the pending list. Two fixes
were not tried for lack of time: smaller leaf and tuning buffers (the
leaves drive eight registers over a few tens of microns), and a clock gate
on the line-buffer capture registers, which load every cycle although their
value changes only after a read.

The measurement windows of ``make power-WINDOW`` were derived again from
bench runs on the RTL at 7.143 ns with the sign-off's seed
(``make power-windows-derive``, which binds a monitor of RUN, the halt and the
output beats into the bench and checks the frame's cycle count). The
simulator rounds the half period to 1 ps, so these runs clock at 7.144 ns,
and so does the sign-off's own run (its power check reports 7.144 ns against
the mode's 7.143 ns).

============ ============================== ============================== ==================
window       release 1.4, ns at 7.692       release 1.5, ns at 7.144       cycles, 1.4 / 1.5
============ ============================== ============================== ==================
host         workload 0 to 138,900          workload 0 to 130,840.574      not whole cycles
between      workload 160,691.649 to        workload 151,079.526 to        2,277 / 2,379
             178,206.333                    168,075.102
case         workload 138,900.213 to        workload 130,840.574 to        2,833 / 2,833
             160,691.649                    151,079.526
setup        workload 145,592.253 to        workload 137,055.854 to        221 / 221
             147,292.185                    138,634.678
stream       workload 147,292.185 to        workload 138,634.678 to        48 / 48
             147,661.401                    138,977.590
frame        rates 147,769.089 to           rates 139,091.894 to           10,345 / 10,345
             227,342.829                    212,996.574
============ ============================== ============================== ==================

The window between two cases grows by 102 cycles because its host traffic
keeps the fabric clock's pace in ns. The frame keeps its 10,345 cycles and
now lasts 73.9 us.

Streaming figure (run W14, ``make power-frame`` on L17): 108.2 mW over the
frame, 7,996 nJ for its 36,864 output pixels, 217 pJ a pixel, against 98.2
mW and 212 pJ in release 1.4 (W10 on L4 at 130 MHz). Scaled to 140 MHz, L4's
98.2 mW would be 105.7 mW; the 2.5 mW more is the capture branches' clock
buffers, as on the workload. The other windows were not measured again.

What failed on the way
----------------------

* The first whole sign-off on L15 (S34, stopped after its equivalence check)
  found 256 registers whose next state differed from the synthesized
  netlist: the capture registers of the instruction and data memories sit
  behind the RTL's own clock gates (their load enables), and the capture
  branch had moved their clock pins off the gated nets, so they loaded every
  cycle. The bench had not yet run on the layout's netlist. The branch now
  drives the gate's clock pin where a capture register sits behind a gate, and
  never taps a net below a gate; L16 is L15 with that change. The checks that
  catch such a fault are the equivalence checks (every whole sign-off, and
  CI's proof of the flow's last netlist) and the bench on the netlists (every
  whole sign-off).
* L6's lead nets shared their names with their buffers, and the sign-off's
  extraction left them unannotated (Q3, Q4); every new name is now distinct.
* The tree aimed at 0.15 ns of skew reached 4.1 ns of insertion in a trial of
  the tree stage alone, and was dropped.
* L14 tuned the lead before the registers' aim and added up to seven buffers
  in front of the data memory's hubs; its registers came 0.5 ns late and the
  core's load path failed by 4.47 ns in the flow. It was dropped.
* A ``make views`` started on L8's build folder from the development checkout
  rebuilt that folder's first stages with newer scripts before it was
  stopped; L8's final database was kept.
* Run Q7 lost its report when the disk filled; its timing tables survived and
  were read.

What went unchecked
-------------------

* The lead is tuned on placement estimates and trimmed on the routed
  extraction at the slow corner only; the fast corner's lead (0.13 to 0.18
  ns) is measured, not aimed.
* The correlation was measured on L4 at 7.692 ns; on L17 the flow's last
  figures and the sign-off's agree (setup +0.086 against +0.083 ns, fast hold
  +0.085 against +0.079 ns), which was not tabulated path by path again.
* The flow now times the standard cells with the flow platform's Liberty
  files, as the sign-off does; the kit's newer release of the same views
  reads deep paths up to 0.17 ns slower (L4), and neither the flow nor the
  sign-off was run with it.
* No bench run paces the sensor at the line periods of the integration notes
  at 140 MHz; the line-rate figures are derived from the cycle counts.

Sign-off
--------

S36, the whole sign-off on L17 with ``--record``, passed 29 checks and
failed the goals on the power figure alone (40.456 mW against 39.8 mW). With
that miss in the pending list, ``make signoff`` in a clean clone (S37)
rebuilt L17 byte for byte and gave:

::

    FAIL  goals        5 of 6 items passed
            fail power_mw: 40.456 (at most 39.8) [open: ...]
    SIGNOFF OPEN pauillac_isp (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The own checks in the same run: clock insertion 10 passed, stall slack 16,
scan shift 18 (17 chains), reset unknowns 10 and 10, lane clock gates 27,
register-group gates 127, the abstract check, the views read-back 38 of 38,
the LEF check (277 pins and 26 other lines equal to release 1.2's; antenna
figures differ on 263 pins), the picture and the spare report (24 of 24),
all passed.

The release commit is 4b6d65f (tag ``v1.5``). In a clean clone of it, whose
flow, views and power feed had been built before the release commit's
documents were pulled (the flow's files are the same in both commits) and
rebuilt L17 byte for byte, the release run S38 gave:

::

    FAIL  goals        5 of 6 items passed
            fail power_mw: 40.456 (at most 39.8) [open: ...]
    SIGNOFF FAIL pauillac_isp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the listed power miss fails it there.

CI from a clean clone of the release commit with an empty home (C9) passed
11 steps and failed 3 in 18 minutes: the flow's own figures of the place,
tree and ECO stages (the placed setup before the SRAM lead, the derated
insertion figures, the ECO stage's slew cap), which were then added to the
pending list with their causes (commit cdac93f). CI from a clean clone of
cdac93f with an empty home (C10) then passed 14 steps with 0 failed, the four
listed flow steps among them, in 16 minutes.

The kit's extra DRC rules on L17's GDS (S39, ``--only drc`` with the extra
rules on, beside S38 and the CI runs): the run had not finished after 90
minutes (release 1.4's took 61) when the session had to end, so it gives no
verdict, and the extra rules stand unchecked on release 1.5's GDS.
