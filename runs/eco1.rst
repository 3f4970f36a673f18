ECO 1: input lines below the minimum width
==========================================

Release 1.0 took an input line of one beat, below the interface's minimum of 8 pixels, without any sign. A
sensor-receiver fault that cuts a line short must reach the host, so ECO 1 adds ERROR bit 5 (interface, Lines of
four pixels): it is set when the input accepts a beat with ``s_axis_tlast`` high that is the first beat of its
line, it is rw1c like the other ERROR bits, and IRQ_STATUS.ERROR and ``irq`` follow it. The line is still taken
and stored as in 1.0. The change is made on the routed database of release 1.0 (layout O21), not by a new
implementation, and release 1.1 is 1.0 with ECO 1.

This is the record of release 1.1. The ECO's scripts, patches, configuration
and make targets named below are at its commit, 6ff098d (tag ``v1.1``), and
build there. From release 1.2 on, ERROR bit 5 is part of the RTL and the
bench, and those files are no longer on ``main``.

The change
----------

* RTL (eco/rtl.patch, applied by ``make eco1-sources`` to a copy in build/eco1/): ``u_axis_in`` gains the
  register ``mid_line`` (set by an accepted beat without ``tlast``, cleared by one with it, reset by ``rst_n``) and
  the output ``short_line``; ``u_ctrl`` widens ``error_bits`` to six bits, with bit 5 set by ``short_line``.
* Bench (eco/tb.patch): run ``test=short_lines``, and ERROR checked with bit 5 in every other run. The sign-off
  allows twelve runs, so the patched bench runs ``errors`` and ``reset_hclk`` in one entry.
* Layout (eco/eco1.tcl, ``make eco1``): 16 gates and 2 scan flops written by hand into the netlist, found and
  joined by query, each placed in the fill nearest its place.

The gates take every input from the released netlist by query: the register outputs of ``c_addr``, ``c_write``,
``c_start``, ``c_wdata[5]`` and ``c_done``, the input ports' buffered nets, and the internal ``s_axis_tready``
behind its port buffer. Bit 5 joins the OR of the other bits at the input of the gate behind bit 0 whose output
reaches the ``irq`` register, so both the interrupt and the IRQ_STATUS read see it, and the ERROR read is ORed in
at the input of the bridge's read register ``comp_rdata[5]``, which takes the register read while ``c_done`` is
high. Equivalence proves each of these choices: the layout netlist against the patched RTL (``make eq-eco1``) and,
in the sign-off, against the synthesis of the patched RTL.

Each new flop takes reset and scan enable from the trees of its neighbour in the same unit, on a net with a free
load. The clock leaves near both units were full (the tree was built to the fanout limit of 8), so each flop takes
the net of the clk tree, within 500 um, whose arrival at the slow corner is nearest its neighbour's, and is placed
among that net's loads. Each flop enters the clk chain of its nearest scan flop just ahead of it, through a buffer
of its own, so that hold repair can lengthen that path without touching a net of 1.0: ``mid_line`` in chain 13 and
``error_bits[5]`` in chain 14, each now 872 flops long.

Repair ran with every cell and net of release 1.0 held (dont touch) and the margins of the flow's ECO stage (setup
0.2 ns, hold 0.1 ns). It added 5 buffers, on the new flops' scan and data inputs. Only the 47 nets whose pins
changed lost their wires, and the incremental global route and the detailed router wired them again. Fill cells
(``FILLER_*``) in the way of a new cell were taken out and the rest of their span filled again (``ECO1_FILL_*``):
45 taken out and 25 added. No other cell of release 1.0 was moved, resized or removed.

Layers: the new cells change the base layers (Activ, GatPoly, Cont and the cells' Metal1) at 23 places, and the
rerouted nets use Metal1 to TopMetal1 with their vias (TopMetal1 only for the two long nets between the input
port logic, the control registers and the bridge). Nothing is drawn on TopMetal2. It is an all-layer ECO, because
release 1.0 has no spare cells. The integration notes (ECO 1) say what a metal-only ECO would have needed.

Runs
----

The script was run on build/flow/final.odb, the layout of release 1.0 rebuilt exactly from commit ef918d7, with the
extraction of its ECO stage. Runs that stopped on an error of the script itself are not numbered.

==== ========================================================== ======== ======== ======== ======== ======================
run  clock of the new flops                                     setup    hold     clk skew clk ins. result
                                                                slow     fast     slow     slow
==== ========================================================== ======== ======== ======== ======== ======================
E1   nearest net with a free load whose loads are no repeaters  +0.140   +0.119   1.132    2.566    skew over the cap
E2   nearest leaf net with a free load that clocks flops alone  +0.140   -0.077   0.522    2.696    hold missed
E3   tree net with the nearest arrival, flop among its loads    +0.140   +0.126   0.398    2.566    met, as committed
==== ========================================================== ======== ======== ======== ======== ======================

Figures are the ECO script's own, on its fresh extraction (the ECO stage's figures of release 1.0 on the same
extraction: setup +0.140 ns, hold +0.124 ns, clk skew 0.398 ns, insertion 2.566 ns).

* E1 hung each flop on the nearest net of the clk tree with a free load and no repeater among its loads. Near both
  units that was a leaf of clock gates, which the tree clocks early, so the new flops sat 0.73 ns ahead of every
  other sink and the skew by the flow's measure rose from 0.398 to 1.132 ns.
* E2 took only leaves that clock scan flops alone. The nearest free ones clocked later than the neighbours,
  which raised the insertion to 2.696 ns and the skew to 0.522 ns, and the scan input of ``error_bits[5]``, joined straight to a net of release
  1.0 that repair could not touch, missed hold by 0.077 ns at the fast corner.
* E3 chooses the clock net by arrival and places the flop among its loads, and feeds each scan input through a
  buffer of its own. Clock figures equal those of release 1.0, every new path has margin (below), and the
  rebuilt ECO is bit-identical (the same DEF and netlist from two runs).

New paths of E3, read on its extraction with both corners loaded:

================================= ============ ============ ============ ============
endpoint                          setup slow   setup fast   hold slow    hold fast
================================= ============ ============ ============ ============
``u_ctrl.error_bits[5]`` D        +1.66        +3.25        +0.89        +0.33
``u_axis_in.mid_line`` D          +2.52        +3.60        +0.87        +0.35
``u_bridge.comp_rdata[5]`` D      +1.03        +4.84        +1.29        +0.49
``u_ctrl.irq`` D                  +5.79        +6.79        +0.68        +0.25
================================= ============ ============ ============ ============

In the shift mode the new chain links (the scan inputs of both new flops and of the two flops after them) hold by
+0.21 ns at worst at the fast corner.

Equivalence
-----------

``make eq-eco1`` proves the netlist of E3, with scan held off, equal to the patched RTL in 9 s. A copy of that
netlist with the gate in front of ``error_bits[5]`` inverted (``a21oi`` in place of ``a21o``) fails the same job
as not equivalent, so the job sees a fault in the new logic.

Sign-off
--------

signoff/pauillac_isp_eco1.toml includes the locked limits of its name, reads the patched RTL and bench
(designs/pauillac_isp_eco1.json), and takes the synthesis of the patched RTL as ``files.synth``, so that ``equiv``
proves the ECO's netlist against it. Its ``[frozen]`` table starts from the DEF of release 1.0 and keeps ports,
pins, pin order, outline, placement and the clock tree, except the two new flops, which the clock tree gains as
sinks. Its targets on the frozen figures were set from the script's own count before the whole run: a partial run
(S10) had read 95 rerouted nets against the script's 47, and the bound was set at 120.

S10 ran every check of the layout, timing and decks groups on E3 (goals could not be judged without the bench).
S11 was the whole run in the development checkout, with ``--record``::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS pauillac_isp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

========================= ============ =========== ============================
frozen figure (S11)       target       measured    note
========================= ============ =========== ============================
cells added               at most 28   23          fill is not counted
cells removed             0            0           45 fill cells taken out
cells resized             0            0
cells moved               0            0
nets rerouted             at most 120  95          47 by the script
========================= ============ =========== ============================

================================== ================ ================
figure                             release 1.0 (S8) ECO 1 (S11)
================================== ================ ================
setup, func, slow / typical / fast +0.142 / +1.607  +0.142 / +1.606
                                   / +2.299 ns      / +2.299 ns
hold, func, fast / typical / slow  +0.128 / +0.237  +0.128 / +0.239
                                   / +0.404 ns      / +0.408 ns
shift, setup slow / hold fast      +4.932 / +0.075  +4.932 / +0.075
clock-pin slew, typical            66 ps            71 ps
static IR drop, VDD                0.446%           0.446%
power, workload                    66.6 mW          66.6 mW
placed cells                       139,685          139,708
synthesized cells                  118,193          118,244
================================== ================ ================

The worst clock-pin slew is now at ``u_axis_in.mid_line``, which hangs on a net of the tree above the leaves with a
longer wire than a leaf's; it stays within the 150 ps limit. The own checks passed on E3 (clock insertion and skew
as in release 1.0, stall slack as in release 1.0, scan shift through 17 chains with chains 13 and 14 at 872 flops,
no unknown control output after reset in the patched RTL and the netlist of E3).

Not checked
-----------

* The kit's extra DRC rules, as for release 1.0 (the sign-off leaves them out at this size).
* A metal-only form of the ECO: 1.0 has no spare cells, so the base layers changed at the 23 new cells.
* The two surviving control mutants of release 1.0 survive in the ECO's draw too (no mutant was drawn in the new
  code); they change no output, as traces of every
  port in all twelve bench runs of release 1.0 show.

Release 1.1
-----------

Release 1.1 is commit 6ff098d (tag ``v1.1``). The runs below started from a clean clone of that commit with an
empty ``build/`` folder. ``make signoff`` rebuilt synthesis, layout O21, the patched sources, their synthesis and
layout E3, each bit-identical to the development builds (the same DEF and netlists), and ran the two sign-offs
side by side at four threads each. S14 ran in the same clone beside them once E3 was built, and C3 ran ``.ci/run``
in a clone of its own with an empty home folder, at the same time, so every run took longer than alone.

====== ================================================ ====================================== =========
run    command                                          verdict                                time
====== ================================================ ====================================== =========
S12    ``make signoff``, ``pauillac_isp``               SIGNOFF PASS, 29 passed, record within 72 min
                                                        2% of runs/signoff.csv
S13    ``make signoff``, ``pauillac_isp_eco1``          SIGNOFF PASS, 30 passed, record within 136 min
                                                        2% of runs/signoff.csv
S14    ``signoff run signoff/pauillac_isp_eco1.toml     no verdict: 9 passed, none failed,     over 112
       --release``                                      stopped before its end                 min
C3     ``.ci/run`` (``make ci``), empty home folder     16 passed, 0 failed (the route         38 min
                                                        stage's listed miss counted as passed)
S15    ``signoff run signoff/pauillac_isp_eco1.toml     SIGNOFF PASS, 30 passed with the       75 min
       --release``                                      release bars
C4     ``.ci/run`` on commit 5ce164a, empty home folder 16 passed, 0 failed (the route         19 min
                                                        stage's listed miss counted as passed)
====== ================================================ ====================================== =========

S12 on release 1.0: setup +0.142 ns at the slow corner and +2.299 ns at the fast corner, hold +0.128 ns at the fast
corner and +0.404 ns at the slow corner in the functional mode, shift mode setup +4.932 ns and hold +0.075 ns, as
in S8. C3 took 38 minutes, over the 30-minute aim, while it shared the machine with S12 to S14; C2 took 19 alone. Of the
ECO's steps, its bench check took 939 s in C3 (release 1.0's took 482 s in the same run), and its layout and
equivalence under a minute each. C3 ran its steps one after another; C4 below ran them side by side.

S13 gave the figures of S11 exactly (setup +0.142 ns slow, +1.606 typical, +2.299 fast; hold +0.128 ns fast,
+0.239 typical, +0.408 slow; shift mode setup +4.932 ns and hold +0.075 ns; frozen figures 23 added, 0 removed,
resized or moved, 95 nets rerouted; coverage 100% of lines and 99.6% of branches; mutants 30 of 30 and 18 of 20).
The whole ``make signoff``, with the own checks on both layouts (clock insertion 10, stall slack 16, scan shift 18,
reset unknowns 9 and 9 passed on each), the views read-back (38 of 38) and both pictures, took 150 minutes; the
picture of E3 equals doc/layout.png.

S14, the first release run of ECO 1, ran beside S12 and S13 and was still in its routing, DRC and simulation checks
when it was stopped, with design, size, structure, equiv, crossings, antenna, frozen, placement and grid passed and
no verdict.

S15 repeated it in the same clean clone of commit 6ff098d, on the files that ``make signoff`` had built there, and
gave SIGNOFF PASS with the release bars (``"release": true`` in its report); its lock check had nothing to compare in
a clone outside the development tree and reads not applicable, as in S12 and S13. Its excerpt::

    PASS  equiv        6 of 6 items passed, 1159 s
    PASS  frozen       7 of 7 items passed, 1656 s
    PASS  slack        42 of 42 items passed, 3787 s
    PASS  lvs          10 of 10 items passed, 3992 s
    PASS  drc          3 of 3 items passed, 4115 s
    PASS  gatesim      24 of 24 items passed, 4140 s
    PASS  mutants      2 of 2 items passed, 4399 s
    PASS  rtl          7 of 7 items passed, 4466 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pauillac_isp_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal S13's: setup +0.142 ns slow, +1.606 typical, +2.299 fast; hold +0.128 ns fast, +0.239 typical,
+0.408 slow in the functional mode; shift mode setup +4.932 ns, and the record's hold figure +0.075 ns; frozen
figures 23 cells added, 0 removed, resized or moved, 95 nets rerouted, against the goals of 28, 0, 0, 0 and 120; power
66.6 mW. For about 40 of its 75 minutes it shared the machine with two partial runs of the function checks in the
development checkout and then with C4.

C4 is CI after the release, on commit 5ce164a, whose only change is the CI script: the two function sign-offs start
first and run beside the layout flow, release 1.0's at twelve threads so that its bench, coverage and mutant builds
run at once. Each of them spends its time building the bench in one compiler process, since the bench's main process
compiles to one C++ function (in the build of the ECO's bench by a partial function run in the development
checkout, a coroutine of 229,841 lines in a file of 15.7 MB; release 1.0's bench gives 13.4 MB). In C4 the ECO's bench check took 1,133 s and set the time of the
whole run; release 1.0's function checks took 651 s, and the flow, the ECO layout, both equivalence runs and the early
sign-off were done 8 minutes in. C4 took 19 minutes, within the 30-minute aim, while S15 was still running beside it
for its first 17.
