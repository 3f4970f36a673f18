Runs
====

Every numbered run of the layout flow, of the sign-off and of CI stands in the table below, in the order of its
series. Runs P1 to P13 stop after detailed placement. Runs R1 to R12 go on through the clock tree and routing on the
first outline, and all but R1 and R4 through fill and GDS. Runs O1 to O21 lay out the frozen outline, 2400 x 1920 um,
each as the whole flow to GDS on 8 threads unless its row says otherwise. Sign-off runs S1 to S9 read a routed
layout, and C1 and C2 are the CI command in clean clones. A row whose figures no record gives says "not recorded".

Netlists
--------

======= ============ ===== ============ ============ ====================================================
netlist sha256       LANES cells        flops        RTL change
======= ============ ===== ============ ============ ====================================================
A       ac024cf3c5bd 16    140,956      16,123
B       8b1d9350d3c7 16    136,493      15,245
C       277482e22e0b 12    115,367      13,569       trial synthesis, from an earlier state of the RTL
D       e72abd9da7c7 12    116,982      13,926       output framing registers reset
E       not recorded 12    not recorded not recorded lane prefix subtractor and gated core capture registers
F       not recorded 12    not recorded not recorded accumulate flag kept at the lane
G       not recorded 12    not recorded not recorded coefficient selected at W again
H       not recorded 12    not recorded not recorded coefficient writes registered
I       not recorded 12    not recorded not recorded ``m_axis_tvalid`` gated with the reset
J       f28c9d458b1c 12    117,656      not recorded load data kept out of the branch decision (R12's RTL)
K       4d18542dac4a 12    118,193      14,041       step issue of review case S6
L       57bf6992edea 12    118,244      14,043       ECO 1 merged into the RTL (release 1.2), the same netlist as 1.1's patched RTL
M       a659108f6c96 12    119,383      14,044       ECO 2's patched RTL (CTRL bit 3), the sign-off's reference for layout M3, which is L on spares
N       8ab94a1c42be 12    118,921      14,044       register-group clock gates (release 1.4); M is also the folded RTL of release 1.4's reference L1
O       01d7cf2a63b4 12    118,201      14,044       N's RTL synthesized at 7.143 ns (release 1.5's trial)
P       de35559126e4 12    118,310      14,060       coefficient read word registered, stream handshakes without the reset AND (release 1.5), at 7.143 ns
======= ============ ===== ============ ============ ====================================================

R10 on netlist I also gates each scan output in the flow.

Table of runs
-------------

Placed runs are timed at the slow corner (``slow_1p08V_125C``) with the 5% derates, the 0.231 ns setup uncertainty
and ideal clocks, and their hold is read with ideal clocks. From R1 on, the flow gives setup at the slow corner and
hold at the fast corner (``fast_1p32V_m40C``, SRAM at -55 C), with propagated clocks on its own extraction. Where a
run has the ECO stage, WNS and hold are those after it, and the change column gives the route stage's. Overflow is
what global routing leaves over the adjusted capacity, in tracks summed over gcell edges, and for R1 to R4 and the O
runs it is the figure after repair on the global routes. DRC is the router's count of violations, and area counts
every cell but fill, the ten SRAMs included.

A sign-off row gives the sign-off's own figures: setup in the functional mode at the slow corner, hold in the
functional mode at the fast corner, the DRC markers of the kit's decks and the cell area that the sign-off writes to
runs/signoff.csv. The sign-off does not judge overflow, so its rows give it only where the same run rebuilt the
layout. The verdict stands in the change column. A CI row names the commit that it checked out.

=== ======= =================== ============ ============ ============ ================= ============ ============ ========================================================================================================================
run netlist stage reached       WNS (ns)     TNS (ns)     hold (ns)    overflow (tracks) DRC          area (mm2)   change or verdict
=== ======= =================== ============ ============ ============ ================= ============ ============ ========================================================================================================================
Placement on the first outline (5.0 mm2 die)
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
P1  A       placed              -1.147       -88.571      -0.344       not run           no route     3.811        first floorplan
P2  A       placed              -0.748       -89.778      -0.344       not run           no route     3.812        second repair after legalizing
P3  A       placed              -0.118       -0.805       -0.680       not run           no route     not recorded SRAM interface regions
P4  A       placed              -0.466       -3.476       -0.587       not run           no route     not recorded platform views
P5  A       placed              -0.491       -2.563       -0.631       23,351            no route     3.793        SRAM load limit mended in a copy
P6  A       placed              -0.252       -2.283       -0.656       30,246            no route     3.793        soft blockages at channel mouths
P7  A       placed              +0.140       0.000        -0.631       20,625            no route     3.785        setup repair after placement
P8  B       placed              -2.768       -343.639     not recorded 421,552           no route     not recorded partial blockage over spine north
P9  B       placed              +0.173       0.000        -0.530       9,614             no route     3.698        P7 on netlist B
P10 B       placed              -0.141       -1.258       -0.530       9,412             no route     3.714        P9 without setup repair
P11 B       placed              +0.016       0.000        -0.638       9,287             no route     3.694        kit views again
P12 B       placed              -0.067       -0.084       -0.646       not recorded      no route     3.715        window registers in a region
P13 C       placed              +0.152       0.000        -0.589       5,119             no route     3.396        P11's flow at 12 lanes
Routing on the first outline
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
R1  D       routed              +0.183       0.000        +0.070       5,111             0            3.566        clock tree, route, fill
R2  D       filled              +0.193       0.000        +0.069       5,839             0            3.549        tree buffers 300 um apart
R3  D       filled              +0.197       0.000        +0.070       5,839             0            3.550        slew and load margin in repair
R4  D       routed              +0.209       0.000        +0.059       100               0            3.533        lower global-route adjustments
R5  E       filled              -0.064       not recorded +0.053       53                0            not recorded R4's adjustments on netlist E
R6  F       filled              -0.565       not recorded +0.038       44                0            not recorded accumulate flag kept at the lane
R7  G       filled              -0.058       not recorded +0.043       33                0            not recorded coefficient selected at W again
R8  H       filled              +0.126       0.000        +0.058       38                0            not recorded coefficient writes registered
R9  H       filled              +0.190       0.000        +0.012       24                0            not recorded Metal1 0.6 and Metal3 0.1, hold -0.007 ns at the slow corner
R10 I       filled              -0.354       not recorded +0.073       65                0            not recorded scan outputs gated by test_mode
R11 J       filled              +0.176       0.000        +0.074       50                0            3.527        load kept out of the branch decision
R12 J       filled              +0.184       0.000        +0.073       77                0            3.55         setup repaired to a 0.2 ns margin, the layout at RTL freeze
Frozen outline, 2400 x 1920 um
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
O1  J       filled              +0.182       not recorded +0.052       56                0            not recorded R12's flow on the new die
O2  J       filled              not recorded not recorded not recorded 57                not recorded not recorded routability-driven placement, changed nothing
O3  J       global route        not recorded not recorded not recorded 627 (a)           no route     not recorded TopMetal1 obstruction over both stacks, stopped
O4  J       placement failed    not recorded not recorded not recorded not run           no route     not recorded soft blockages over the channels left the interface regions without rows
O5  J       placement failed    not recorded not recorded not recorded not run           no route     not recorded stall and port regions as large as the floorplan regions overfilled the core
O6  J       filled              +0.191       not recorded +0.042       24                not recorded not recorded stall copies in 20 um boxes, rows emptied below each inner corner, 9 tracks with no TopMetal1 cut (b)
O7  J       filled              not recorded not recorded not recorded 65                not recorded not recorded channels 121.68 and 121.32 um tall, pin edges inside a gcell
O8  J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O9  J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O10 J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O11 J       filled              +0.115       not recorded +0.075       28                not recorded not recorded stack inner edges on gcell lines
O12 J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O13 J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O14 J       tree, global route  not recorded not recorded not recorded 8 (b)             no route     not recorded TopMetal1 straps 201.6 um apart instead of 100.8 um, 28 tracks before on the same placement
O15 J       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded SRAM grid straps end at the macro edge
O16 K       filled              +0.055       not recorded +0.058       16                not recorded not recorded O6, O11, O14 and O15 together on netlist K
O17 K       ECO, filled         -0.012       not recorded +0.120       9                 not recorded not recorded 80 um of spine emptied beside each corner, route stage -0.586 and +0.049 ns, sign-off ir check 0.485% VDD and 0.264% VSS
O18 K       not recorded        not recorded not recorded not recorded not recorded      not recorded not recorded not recorded
O19 K       ECO, filled         +0.129       not recorded +0.114       23                not recorded not recorded TopMetal1 straps at 403.2 um on O17, route stage +0.093 and +0.070 ns
O20 K       ECO, filled         +0.201       not recorded +0.120       34                not recorded not recorded TopMetal1 straps at 403.2 um on O16, route stage -0.040 and +0.030 ns
O21 K       ECO, filled         +0.140       not recorded +0.124       16                0            3.567        O16 as committed with the ECO stage, route stage +0.055 and +0.058 ns, layout of release 1.0
Sign-off
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
S1  R11     sign-off            -0.009       -0.009       +0.088       not recorded      0            2.026 (c)    SIGNOFF FAIL, 26 passed, failed structure, slack and mutants (76.7%), commit 45675bc
S2  R12     sign-off            +0.111       not recorded +0.069       not recorded      0            2.039 (c)    SIGNOFF PASS, 29 passed, commit 11cad85
S3  R12     make signoff        not recorded not recorded not recorded 77                not recorded not recorded SIGNOFF PASS, 30 passed with the record, clean clone of 320df2e rebuilt R12 exactly (flow setup +0.184 ns)
S4  O21     make signoff        +0.142       not recorded +0.128       16                0            not recorded SIGNOFF FAIL, 29 passed, failed record (the figures were R12's), commit b0bf3a4
S5  O21     sign-off, --record  +0.142 (c)   not recorded +0.075 (d)   not recorded      not recorded 2.066 (c)    SIGNOFF PASS, 29 passed, wrote runs/signoff.csv
S6  O21     make signoff        not recorded not recorded not recorded 16                not recorded not recorded SIGNOFF PASS, 29 passed, own checks and views read-back passed, clean clone of 5b9cd58 rebuilt O21 exactly
S7  O21     sign-off, --release not recorded not recorded not recorded not recorded      not recorded not recorded SIGNOFF PASS, 29 passed, commit 5b9cd58
S8  O21     make signoff        +0.142       not recorded +0.128       16                0            not recorded SIGNOFF PASS, 29 passed, own checks and views read-back passed, clean clone of ef918d7 (tag v1.0) rebuilt O21 exactly
S9  O21     sign-off, --release not recorded not recorded not recorded not recorded      not recorded not recorded SIGNOFF PASS, 29 passed (drc 3 of 3 items), commit ef918d7, the release run
CI
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
C1  5b9cd58 CI                  not recorded not recorded not recorded not recorded      not recorded not recorded 12 passed, 1 failed (the ECO stage repeated the route stage's zero-overflow bound)
C2  ef918d7 CI                  not recorded not recorded not recorded not recorded      not recorded not recorded 13 passed, 0 failed, the route stage's overflow miss listed
Release 1.1, ECO 1 on layout O21
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
E1  K+ECO 1 ECO, routed         +0.140       0.000        +0.119       not judged        0            3.567        new flops on a clock-gate leaf of the tree, clk skew 1.132 ns over the cap (ECO 1 record)
E2  K+ECO 1 ECO, routed         +0.140       0.000        -0.077       not judged        not recorded 3.567        leaves of scan flops only, clk skew 0.522 ns, a new scan input held on a 1.0 net misses hold
E3  K+ECO 1 ECO, routed         +0.140       0.000        +0.126       not judged        0            3.567        clock net by arrival, own scan buffers, the layout of release 1.1
S10 E3      sign-off, partial   +0.142       not recorded +0.128       not judged        0            2.066        SIGNOFF FAIL: 23 checks passed, goals unmeasured without the bench (layout, timing and decks only)
S11 E3      sign-off, --record  +0.142       not recorded +0.128       not judged        0            2.066        SIGNOFF PASS, 30 passed, wrote the rows of pauillac_isp_eco1 in runs/signoff.csv (development checkout)
S12 O21     make signoff        +0.142       not recorded +0.128       16                0            2.066        SIGNOFF PASS, 29 passed, clean clone of 6ff098d (tag v1.1) rebuilt O21 exactly, 72 min
S13 E3      make signoff        +0.142       not recorded +0.128       not judged        0            2.066        SIGNOFF PASS, 30 passed, clean clone of 6ff098d rebuilt E3 exactly, beside S12, 136 min
S14 E3      sign-off, --release not recorded not recorded not recorded not judged        not recorded not recorded no verdict: 9 checks passed and none failed when the session landed, and it ended with the session
C3  6ff098d CI                  not recorded not recorded not recorded 16                not recorded not recorded 16 passed, 0 failed (the route stage's overflow miss listed), 38 min beside S12 to S14
S15 E3      sign-off, --release +0.142       not recorded +0.128       not judged        0            2.066        SIGNOFF PASS, 30 passed with the release bars, clean clone of 6ff098d (tag v1.1), the release run, 75 min
C4  5ce164a CI                  not recorded not recorded not recorded 16                not recorded not recorded 16 passed, 0 failed (the route stage's overflow miss listed), 19 min, the function sign-offs beside the flow
After release 1.1: the bench in one process a test
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
S16 O21     sign-off, partial   not run      not run      not run      not judged        not run      not run      SIGNOFF PARTIAL, 6 passed (lock, design, bench, gatesim, coverage, mutants), bench of 8ae7cb5, 9 min
S17 E3      sign-off, partial   not run      not run      not run      not judged        not run      not run      SIGNOFF PARTIAL, 6 passed (the same groups) for pauillac_isp_eco1, beside S16, 9 min
C5  992c7a5 CI                  not recorded not recorded not recorded 16                not recorded not recorded 16 passed, 0 failed (the route stage's overflow miss listed), 7 min
S18 O21     make signoff        +0.142       not recorded +0.128       16                0            2.066        SIGNOFF PASS, 29 passed, clean clone of 992c7a5 rebuilt O21 exactly, 53 min for make signoff
S19 E3      make signoff        +0.142       not recorded +0.128       not judged        0            2.066        SIGNOFF PASS, 30 passed, clean clone of 992c7a5 rebuilt E3 exactly, beside S18
Release 1.2, a new layout with spare cells
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
N1  L       ECO, filled         +0.169       not recorded +0.112       62                0            not recorded spare cells, lattice 170 um and bound 190 um; spine north 80.3% placed, over its cap
N2  L       ECO, filled         +0.147       0.000        +0.106       57                0            3.600        corner keep-outs up to the interface bands, spares off the TopMetal1 straps, no lattice point beside a unit group
N3  L       ECO, filled         +0.199       not recorded +0.059       57                0            not recorded pins placed as in release 1.1; spare report fails (a cell 225 um from a spare of one master)
N4  L       ECO, filled         +0.156       0.000        +0.007       94                0            3.581        reach held on the spare flops as placed, bound 200 um, bridge group at its read registers; one reset tap 221 um
N5  L       global route        not recorded not recorded not recorded 194 (a)           no route     not recorded stacks left out of the lattice: core 70.1% placed, stopped
N6  L       ECO, filled         +0.156       0.000        +0.007       94                0            3.581        N4 with a reset tap split in the ECO stage, spare report passes
N7  L       ECO, filled         +0.157       0.000        +0.006       94                0            3.581        N6 with slew repaired again after hold in the ECO stage, the layout of release 1.2
S20 N4      sign-off, extra     +0.163       not recorded +0.011       94                0            2.080        SIGNOFF FAIL, 29 passed (the kit's extra DRC rules on, no marker), failed electrical (an SRAM pin's slew) and record, development checkout
S21 N7      sign-off, extra     +0.163       not recorded +0.009       94                0            2.080        SIGNOFF PASS, 30 passed with the kit's extra DRC rules on (862 rules, no marker), --record wrote runs/signoff.csv, development checkout, 64 min
S22 N7      make signoff        +0.163       not recorded +0.009       94                0            2.080        SIGNOFF PASS, 30 passed with the record, clean clone of d381073 (tag v1.2) rebuilt N7 exactly, own checks and views read-back passed, 71 min
S23 N7      sign-off, --release +0.163       not recorded +0.009       not judged        0            2.080        SIGNOFF PASS, 30 passed with the release bars, second clean clone of d381073, the release run, 67 min with its build
C6  d381073 CI                  not recorded not recorded not recorded 94                not recorded not recorded 14 passed, 0 failed (the route stage's overflow miss listed), clean clone of the release commit (tag v1.2), 13 min beside S22 and S23
Release 1.3, ECO 2 on layout N7
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
M1  L+ECO 2 ECO 2, routed       not recorded not recorded not recorded not judged        2            not recorded first mapping, changed nets on Metal1 to Metal4: a short at an a21o spare's B1 pin, a Metal1 spacing at an inverter spare's output
M2  L+ECO 2 ECO 2, routed       not recorded not recorded not recorded not judged        0            not recorded the two spares left out, Metal1 to Metal4
M3  L+ECO 2 ECO 2, finished     +0.157       0.000        +0.006       not judged        0            3.581        M2 on Metal1 to Metal3, 0 antenna nets, the layout of release 1.3
M4  L+ECO 2 ECO 2, route        not run      not run      not run      not judged        213          not recorded M2 on Metal1 to Metal2, stopped by a pin without access after 7 rounds
S24 M3      sign-off, --record  +0.163       not recorded +0.009       not judged        0            2.080        SIGNOFF FAIL, 29 passed, failed gatesim (backpressure from random start 2: a race in the bench's host engine), development checkout
S25 M3      sign-off, --record  +0.163       not recorded +0.009       not judged        0            2.080        SIGNOFF PASS, 30 passed with the mended bench, wrote the rows of pauillac_isp_eco2 in runs/signoff.csv, development checkout, 33 min
S26 N7      make signoff        +0.163       not recorded +0.009       94                0            2.080        SIGNOFF PASS, 30 passed with the record, clean clone of b3e5e32 (tag v1.3) rebuilt N7 exactly, own checks and views read-back passed
S27 M3      make signoff        +0.163       not recorded +0.009       not judged        0            2.080        SIGNOFF PASS, 30 passed with the record, the same make signoff after S26 rebuilt M3 exactly, own checks, views read-back and LEF check passed, 109 min for both
S28 M3      sign-off, --release +0.163       not recorded +0.009       not judged        0            2.080        SIGNOFF PASS, 30 passed with the release bars, second clean clone of b3e5e32 (tag v1.3) rebuilt M3 exactly, the release run, 58 min with its build
C7  b3e5e32 CI                  not recorded not recorded not recorded 94                not recorded not recorded 21 passed, 0 failed (the route stage's overflow miss listed), clean clone of the release commit (tag v1.3), 22 min beside S26
Release 1.4, power recovery on a new layout
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
L1  M       ECO, filled         +0.202       0.000        +0.120       25                0            3.599        the reference: release 1.3's RTL folded into rtl/, release 1.2's flow as it stands; 67.12 mW (W1)
L2  N       ECO, filled         +0.213       0.000        +0.105       12                0            3.602        register-group clock gates; 35.22 mW (W9)
Q1  L2      sign-off, --only    -0.073       not recorded +0.105       not judged        not run      not recorded slack, clocks and electrical: setup miss on the window's operand path, four SRAM inputs over their slew limit
L3  N       ECO, filled         +0.215       0.000        +0.036       12                0            3.608        L2 to the route; ECO stage with signal edges under 1.0 ns, slew repaired after the second hold repair, delay cells beside SRAM inputs
Q2  L3      sign-off, --only    -0.007       not recorded +0.043       not judged        not run      not recorded slack, clocks and electrical: electrical passed, setup miss on the bridge's read path, fast hold under +0.050 ns
L4  N       ECO, filled         +0.244       0.000        +0.104       12                0            3.633        L3 with ECO margins of 0.3 ns (setup) and 0.15 ns (hold), the layout of release 1.4
S29 L4      sign-off, --record  +0.055       not recorded +0.106       not judged        0            2.132        SIGNOFF PASS, 30 passed, 35.225 mW, wrote the rows of pauillac_isp in runs/signoff.csv, development checkout, 32 min
S30 L4      sign-off, --only    not run      not run      not run      not judged        0            not run      DRC alone with the kit's extra rules on (862 rules), no marker, development checkout, 61 min
S31 L4      make signoff        not run      not run      not run      12                not run      not run      killed when memory ran out during the sign-off (beside S30 and W13); the flow of a clean clone of ab970d9 had rebuilt L4 exactly
S32 L4      make signoff        +0.055       not recorded +0.106       12                0            2.132        SIGNOFF PASS, 31 passed with the record, the same clone with its flow and views kept, own checks, views read-back and LEF check passed, 41 min
S33 L4      sign-off, --release +0.055       not recorded +0.106       not judged        0            2.132        SIGNOFF PASS, 31 passed with the release bars, clean clone of 21836bb (tag v1.4) rebuilt L4 exactly, the release run, 52 min with its build
C8  21836bb CI                  not recorded not recorded not recorded 12                not recorded not recorded 14 passed, 0 failed (the route stage's overflow miss listed), clean clone of the release commit (tag v1.4), rebuilt L4 exactly, 16 min beside S33
Release 1.5 at 7.143 ns
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
L5  O       ECO, filled         -0.365       not recorded +0.077       39                0            3.617        trial: release 1.4's flow at 7.143 ns
T3  O       placed              -0.179       -125.9       not judged   not run           no route     not recorded trial: the correlated flow, placement only; only the SRAM reads fail
L6  P       ECO, filled         -0.391       not recorded +0.126       49                0            not recorded first SRAM clock lead, release 1.4's extraction
L7  P       routing             not recorded not recorded not recorded not recorded      not run      not recorded the correlated flow, stopped when the cell views changed
L8  P       ECO, filled         -0.090       not recorded +0.128       16                0            not recorded correlated flow with the sign-off's cell views and measured margins, second lead
L9  P       ECO, filled         -0.081       not recorded +0.103       15                0            not recorded third lead, against the earliest capture register, skew floor
L10 P       ECO, filled         -0.090       not recorded +0.118       17                0            not recorded fourth lead, tap on the capture registers' own path
L11 P       ECO, filled         +0.006       not recorded +0.077       83                0            not recorded fifth lead, a branch of its own for each SRAM and its capture registers
L12 P       routed              -0.130       not recorded +0.041       180               not recorded not recorded L11 with the SRAM's buffer outside the halo, judged no further
L13 P       ECO, filled         -0.023       not recorded +0.113       16                0            not recorded sixth lead, registers aimed at the mean of all registers; spare pin guards
L14 P       ECO, filled         -4.470       not recorded not recorded 177               not recorded not recorded L13 with the lead tuned first, dropped
L15 P       ECO, filled         +0.063       0.000        +0.109       16                0            3.649        L13 with the ECO stage's read trim
L16 P       ECO, filled         +0.074       0.000        +0.107       6                 0            3.651        the branch kept behind the RTL's clock gates
L17 P       ECO, filled         +0.086       0.000        +0.085       73                0            3.637        L16 with an earlier tap where the registers come late, the layout of release 1.5
Q3  L6      sign-off, --only    -0.573       not recorded not recorded not judged        not run      not run      a synchronous reset path through 13 slew buffers and 24 SRAM reads fail; lead nets unannotated
Q4  L8      sign-off, --only    +0.004       not recorded +0.131       not judged        not run      not run      slack passed; lead nets unannotated; own skew 0.639 ns
Q5  L9      sign-off, --only    -0.079       not recorded +0.107       not judged        not run      not run      67 SRAM reads fail; own skew 0.711 ns
Q6  L10     sign-off, --only    -0.093       not recorded not recorded not judged        not run      not run      138 SRAM reads fail; own skew 0.588 ns
Q7  L11     sign-off, --only    +0.006       not recorded not recorded not judged        not run      not run      slack met; the report was lost when the disk filled; own skew 0.631 ns
Q8  L13     sign-off, --only    -0.024       not recorded not recorded not judged        not run      not run      76 reads of the data memory fail; own skew 0.540 ns
Q9  L15     sign-off, --only    +0.062       not recorded +0.111       not judged        not run      not run      slack passed; own skew 0.540 ns
Q10 L17     sign-off, --only    +0.083       not recorded +0.079       not judged        not run      not run      slack and equivalence passed; own skew 0.591 ns
S34 L15     sign-off            not recorded not recorded not recorded not judged        not run      not run      stopped after equivalence failed: 256 gated capture registers loaded every cycle
S35 L15     sign-off, --only    not run      not run      not run      not judged        not run      not run      DRC with the kit's extra rules, stopped with S34
S36 L17     sign-off, --record  +0.083       not recorded +0.079       not judged        0            2.136        SIGNOFF FAIL on the power goal alone (40.456 mW against 39.8), 29 passed, wrote runs/signoff.csv, development checkout
S37 L17     make signoff        +0.083       not recorded +0.079       73                0            2.136        SIGNOFF OPEN, 30 passed with the record, the power goal listed; clean clone of 922cd5f rebuilt L17 exactly; own checks, views read-back and LEF check passed
W14 L17     power, --only       not run      not run      not run      not judged        not run      not run      108.2 mW over the rates run's full-width bilinear frame (10,345 cycles at 7.144 ns), 217 pJ a pixel
S38 L17     sign-off, --release +0.083       not recorded +0.079       not judged        0            2.136        SIGNOFF FAIL, 30 passed, the power goal failed under the release bars; clean clone of 4b6d65f (tag v1.5) rebuilt L17 exactly, the release run
C9  4b6d65f CI                  not recorded not recorded not recorded 73                not recorded not recorded 11 passed, 3 failed (the flow's place, tree and ECO stage figures, then listed), clean clone of the release commit, 18 min beside S38 and S39
C10 cdac93f CI                  not recorded not recorded not recorded 73                not recorded not recorded 14 passed, 0 failed (the place, tree, route and ECO stage figures listed in signoff/pending), clean clone with an empty home, 16 min
S39 L17     sign-off, --only    not run      not run      not run      not judged        not run      not run      DRC alone with the kit's extra rules on; not finished after 90 min when the session ended, no verdict
Release 1.7: program 6 at W = 16
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
S40 L17     sign-off, --only    not run      not run      not run      not judged        not run      not run      lock, design and bench on 88a6327 (the new case, the old firmware image): bench 15 of 16 items, test=host,stats_w16 failed with a fifth beat a line and 14 statistics words wrong
S41 L17     sign-off, --only    not run      not run      not run      not judged        not run      not run      make signoff-function on 8dc4139 (the mended image): lock, design, bench 16 of 16, coverage 100% / 96.7%, mutants 100% / 90%
W18 L17     power, --only       not run      not run      not run      not judged        not run      not run      40.462 mW over the whole workload with release 1.7's image (40.456 mW in S36)
W19 L17     power, --only       not run      not run      not run      not judged        not run      not run      108.2 mW over the rates run's full-width bilinear frame in the windows derived for the new image, 217 pJ a pixel
Release 1.8: CI's stage figures and the hand-off on the sign-off's parasitics and cells
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
C11 e7d335b CI, stage loop      +0.086       0.000        +0.085       73                0            3.637        11 passed, 0 failed on a copy of a baseline build with L17's figures, one pending row a missed stage figure; planted misses, rows and script failures failed as its record shows; no layout stage, synthesis or proof ran
V1  L17     views, own checks   +0.086       not recorded +0.085       not judged        not run      not run      views and own clock and stall checks on the sign-off's cell views and each corner's SPEF: read-back 38 passed, 0 failed (its netlist rows give setup and hold), clock insertion 10 and stall slack 16 passed
S42 L17     make signoff        +0.083       not recorded +0.079       73                0            2.136        SIGNOFF OPEN, 30 passed with the record, the power goal listed (40.462 mW); clean clone of 95c44db rebuilt L17 exactly; own checks, views read-back 38 of 38, LEF check and spare report passed
C12 95c44db CI                  not recorded not recorded not recorded 73                not recorded not recorded 14 passed, 0 failed, each missed stage figure on its own row; clean clone with an empty home, 28 min beside S42
S43 L17     sign-off, --release +0.083       not recorded +0.079       not judged        0            2.136        SIGNOFF FAIL, 30 passed, the power goal failed under the release bars; clean clone of 319fde8 (tag v1.8) rebuilt L17 exactly, the release run, 69 min with its build
C13 319fde8 CI                  not recorded not recorded not recorded 73                not recorded not recorded 14 passed, 0 failed, clean clone of the release commit (tag v1.8) with an empty home, 18 min beside S43
Release 1.9: coefficient reads in the interface and specification
-------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
S44 L17     sign-off, --only    not run      not run      not run      not judged        not run      not run      lock and design on the release commit 924c797 (tag v1.9, documents only) in a clean clone: 3 and 14 items passed
=== ======= =================== ============ ============ ============ ================= ============ ============ ========================================================================================================================

(a) In the first rounds of a global route that was stopped.

(b) A global route alone on the tree stage's database, which holds the placement fixed. O14 was not routed.

(c) From runs/signoff.csv as committed with the run (fa0f172 for S1, 320df2e for S2, 5b9cd58 for S5). The sign-off's
cell area is counted otherwise than the flow's area column, which reads 3.527 mm2 for R11 against 2.026 mm2 in S1.

(d) The ``hold_slack_ns`` figure of runs/signoff.csv, whose mode the record does not give. S4 on the same layout
reads +0.128 ns in the functional mode and +0.075 ns in the shift mode at the fast corner.

P6, P8, P12, R4 and R9 were not kept, nor were O17, O19 and O20. R12 was the flow at RTL freeze, and O21 is the flow
as committed and the layout of release 1.0. R3 was the first flow through fill and GDS, and the floorplan check passes
on its placement in full (41 checks). An early sign-off run (SIGNOFF PARTIAL, with lock, sdc, constrained and
exceptions passed) read the placement of P11. P13 previewed the lane count that the specification now gives, and the
floorplan check passes on it in full. The sign-off's timing groups alone also ran on R2 (SIGNOFF FAIL on the slew of
one net) and on R3 (SIGNOFF PARTIAL, 3 passed), and these runs have no S number.

S3 is ``make signoff`` in a clean clone of commit 320df2e. Synthesis, the flow and the views were rebuilt from the
committed files and the layout came out identical to R12. The sign-off gave SIGNOFF PASS with 30 checks passed, the
record included (every figure within 2% of runs/signoff.csv), and the own checks passed (clock insertion, stall
slack, scan shift through 17 chains, reset unknowns in the RTL and the final netlist). It took 32 minutes.

The runs of release 1.1 go in the last group of the table. Its ECO runs on layout O21 are named E1, E2 and so on, and
the sign-off runs of the ECO continue the S numbering from S10. S15 repeats the release run S14, which had no
verdict, in the same clean clone of the release commit; for about 40 of its 75 minutes two partial runs of the
function checks in the development checkout and then CI run C4 shared the machine with it. C4
is CI on commit 5ce164a, which changes only the CI script after the release (the order and thread counts of its steps).

The runs of release 1.2 lay out netlist L, the RTL with ECO 1 merged, again on the frozen outline with spare cells,
as N1, N2 and so on, and its sign-off runs continue the S numbering from S20.

The runs of release 1.3 apply ECO 2 to layout N7 as M1, M2 and so on, each from the map stage on, and its sign-off
runs continue the S numbering from S24. Their WNS and hold are the ECO's finish stage's, on a fresh extraction.

The runs of release 1.4 lay out netlist N, the RTL with register-group clock gates, as L2 and on, after the
reference L1 of netlist M; Q1 and Q2 are partial sign-off runs between layouts, and the sign-off runs continue the
S numbering from S29. The power runs W1 to W13 are the sign-off's power check alone, over the whole workload or a
window, and stand in their record.

S16 to S19 and C5 follow the release: commit 8ae7cb5 runs each test of the bench in a process of its own, which
cuts each build of the bench from over seven minutes to about one, and 992c7a5 sets CI's threads for it. S16 and S17
are the function groups alone in the development checkout; S18 and S19 are ``make signoff`` in a clean clone of
992c7a5, and C5 is CI in another.

V1 makes the hand-off views and the own clock and stall checks of L17 again, on the sign-off's cell views and each
corner's parasitics. Its WNS and hold are the views read-back's netlist rows (the open timer on the hand-off SPEF of
each corner), not the sign-off's.

Records
-------

* `SRAM interface registers and views <place_sram_interface.rst>`_ (P1 to P5, P11)
* `Blockages and regions <place_blockages.rst>`_ (P6, P8, P12)
* `Setup repair after placement <place_setup_repair.rst>`_ (P7, P9 to P11, P13)
* `Clock tree and routing <clock_tree_route.rst>`_ (R1, R2, R4)
* `Sign-off timing of the routed layout <signoff_timing.rst>`_ (R2, R3)
* `Closing the routed timing <route_closing.rst>`_ (R5 to R12)
* `Frozen outline and global-route overflow <outline_congestion.rst>`_ (O1 to O21)
* `ECO stage on the routed layout <eco_closure.rst>`_ (O21)
* `Whole sign-off run S1 <signoff_s1.rst>`_ (S1)
* `Whole sign-off run S2 <signoff_s2.rst>`_ (S2, and S3 above)
* `Sign-off runs S4 and S5 on the frozen outline <signoff_s4.rst>`_ (S4, S5)
* `Release 1.0 <release_1_0.rst>`_ (S6 to S9, C1, C2)
* `ECO 1, input lines below the minimum width <eco1.rst>`_ (E1 to E3, S10 to S15, C3, C4)
* `Bench build time after release 1.1 <bench_build.rst>`_ (S16 to S19, C5)
* `Release 1.2: the 1.1 function laid out again with spare cells <release_1_2.rst>`_ (N1 to N7, S20 to S23, C6)
* `ECO 2: CTRL bit 3 (HOLD_ON_ERROR) in metal only <eco2.rst>`_ (M1 to M4, S24 to S28, C7)
* `Release 1.4: power recovery <power.rst>`_ (L1 to L4, Q1, Q2, W1 to W13, S29 to S32, C8)
* `Release 1.5: the 140 MHz speed grade <speed_grade.rst>`_ (L5 to L17, T3, Q3 to Q10, W14 to W17, S34 to S38, C9)
* `Release 1.7: program 6 at W = 16 <firmware_w16.rst>`_ (S40, S41, W18, W19)
* `Release 1.8: CI's stage figures and the hand-off by corner and cell release <release_1_8.rst>`_ (C11, V1, S42, C12, S43, C13)
