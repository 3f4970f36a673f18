ECO 2: CTRL bit 3 (HOLD_ON_ERROR) in metal only
================================================

Release 1.3 is release 1.2 with ECO 2. CTRL bit 3 (HOLD_ON_ERROR) holds the
core while an ERROR bit is set (interface, Holding the core on an error). The
change is made on the routed layout of release 1.2, layout N7, which
``make flow`` rebuilds from the same commit, using only its spare cells and
its metal layers: no cell is added, removed, moved or resized.

The function
------------

The RTL change is ``eco/rtl.patch`` on ``isp_ctrl`` and the bench change
``eco/tb.patch``; ``make eco2-sources`` applies both to copies of ``rtl/``
and ``tb/`` under ``build/eco2/``, which the ECO's synthesis, bench and
sign-off read (``designs/pauillac_isp_eco2.json``). The patched RTL adds one
register, ``u_ctrl.hold_on_error``, written with CTRL and reset by
``rst_clk_n``; the core-hold condition ORs in the bit ANDed with any ERROR bit,
and a CTRL read returns it as bit 3.

The bench adds the run ``hold_on_error`` (nine tasks: the basic holds and
releases, host reset, races of a clear against a new error, an over-long
line, errors from a step, from FREE, from a result conflict and from an
illegal instruction, and memory waits), reads CTRL with bit 3 in every run,
and kills five mutants that a probe found alive in release 1.2's bench
(design review, Surviving mutants). The new bench fails on the released RTL
in the ``short_lines,hold_on_error`` entry, as it must: 165 errors, the first
a CTRL read that gives bit 3 as 0 after a write of 1 (a Verilator build of
``rtl/`` with the patched bench, outside the sign-off).

Two equivalence runs bound the patch (excerpts in tools/logs):

* ``make eq-eco2-base``: the patched RTL's synthesis with
  ``u_ctrl.hold_on_error`` tied to 0 is equivalent to the RTL of release 1.2
  (10 s). Left as synthesized it is not (34 s, first difference at the
  instruction SRAM's read enable, which the core hold gates): the patch
  changes nothing but what the bit drives.
* ``make eq-eco2``: the ECO layout's netlist is equivalent to the patched RTL,
  with ``scan_en`` held at 0 (about a minute).

The sign-off's equiv check compares the ECO layout's netlist with the patched
RTL's synthesis (``build/eco2/synth``, 119,383 cells), and its rtl check with
the patched RTL.

The mapping
-----------

``eco/eco2.tcl`` reads release 1.2's routed database and the extraction of
its ECO stage. It finds every net that the patch joins from the registers that
it comes from, checks its structure (for example that the ``comp_rdata[3]``
next state is an ``o21ai`` loaded by ``c_done``), and takes for each new gate
the nearest free spare of its master to the mean place of the cells that the
gate joins (its anchors). The patch in stocked masters:

============================= =========================================== ================ =================== ============ ========== ========
new cell (output net)         function                                    spare master     spare               place (um)   from       farthest
                                                                                                                            anchors    anchor
                                                                                                                            (um)       (um)
============================= =========================================== ================ =================== ============ ========== ========
``u_ctrl.hold_on_error``      CTRL bit 3, reset by ``rst_clk_n``          ``sdfrbpq_1``    ``spare_grid27_0``  859.9,1551.7 38.5       43.3
``eco2_hold_on_error_next``   ``c_wdata[3]`` when CTRL is written, else   ``mux2_1``       ``spare_grid27_8``  856.3,1555.5 47.4       177.2
                              the bit
``eco2_any_error``            any ERROR bit set                           ``inv_1``        ``spare_hclk4_12``  890.2,1585.7 56.0       56.0
``eco2_core_hold_next``       core hold, or the bit with any ERROR bit    ``a21o_1``       ``spare_stall_12``  944.4,1442.1 176.7      513.1
``eco2_ctrl_word_hold``       the bit and ``c_addr[5:2]`` = 0             ``and4_1``       ``spare_ctrl_11``   853.4,1684.0 81.0       151.3
``eco2_ctrl_read_hold``       and ``c_addr[13:12]`` = 3 and a read        ``and4_1``       ``spare_bridge_11`` 860.2,1748.2 22.7       56.8
``eco2_ctrl_read_hold_n``     its inverse                                 ``inv_1``        ``spare_bridge_13`` 864.2,1733.1 19.2       19.2
``eco2_read_data_3_n``        read data bit 3, low when set               ``and2_1``       ``spare_bridge_4``  859.9,1733.1 34.5       62.6
============================= =========================================== ================ =================== ============ ========== ========

The table is ``reports/eco2_map.txt`` of the map stage, layout M3. Distances
are Manhattan, from the spare's centre to the mean of its anchors' centres and
to the farthest anchor. The four-input NAND of the CTRL read select is an
``and4`` and an inverter (specification, Spare cells). The ``a21o`` sits
between the core-hold next state and its loads, the copy in the spine and the
buffer that feeds the west, east and south copies; its farthest anchor is that
buffer. No kind ran short within the plan's d = 200 um.

Two nearest spares are left out, with their reasons in the map script and
its report: ``spare_grid32_10`` (``a21o``, 96.8 um), where a held Metal2 wire
of another net covers the only via place onto pin B1, and
``spare_grid27_11`` (inverter, 8.2 um), whose output via landed 0.14 um from
a tie net's via on the next spare (run M1 below).

The flop keeps its clock, its scan enable and its chain link: its Q net, the
chain's link to the next flop, is renamed ``u_ctrl.hold_on_error`` and gains
the three gates. Its RESET_B leaves the tie for ``net47159``, a net of the
``rst_clk_n`` tree that serves ``u_ctrl.run`` (6 loads, now 7). The write data
is ``net6843``, a leaf of ``c_wdata[3]``'s buffer tree with a free load and
no SRAM pin on it or behind its buffers, nearest the control registers.

Changed nets
------------

The mapping changes 30 nets (``changed_nets.txt``):

================================== ===== ==============================================================================
kind                               nets  names
================================== ===== ==============================================================================
new, on a spare's output           8     ``u_ctrl.hold_on_error`` (the flop's chain net, renamed), ``eco2_hold_on_error_next``,
                                         ``eco2_any_error``, ``eco2_core_hold_next``, ``eco2_ctrl_word_hold``,
                                         ``eco2_ctrl_read_hold``, ``eco2_ctrl_read_hold_n``, ``eco2_read_data_3_n``
a new load                         10    ``net6843`` (``c_wdata[3]``), ``_054803_`` (CTRL write strobe, low),
                                         ``_012760_`` (no ERROR bit), ``_013099_`` (``c_addr[5:4]`` = 0), ``net6734``
                                         and ``net6685`` (``c_addr[3]`` and ``[2]`` low), ``u_bridge.c_addr[13]``,
                                         ``u_bridge.c_addr[12]``, ``_011941_`` (a read), ``net47159`` (reset)
loads moved to a spare's output    2     ``_056764_`` (core-hold next state), ``_095867_`` (read data bit 3, low)
ties that lose a spare input       10    ``spare_bridge_19_tie``, ``spare_bridge_20_tie``, ``spare_bridge_21_tie``,
                                         ``spare_ctrl_20_tie``, ``spare_ctrl_21_tie``, ``spare_grid27_16_tie``,
                                         ``spare_grid27_1_tie``, ``spare_grid27_2_tie``, ``spare_hclk4_20_tie``,
                                         ``spare_stall_21_tie``
================================== ===== ==============================================================================

``spare_grid27_1_tie`` and ``spare_grid27_2_tie`` lose their last loads (the
flop's D and RESET_B); their tie cells stay in place on a net of one pin, with
no wire.

The route
---------

``eco/route.tcl`` removes the wires of the 30 nets and routes them again
whole, with every other net held: each of them becomes a special net for the
route, with a special box for each of its wire shapes and a grown box for the
extra spacing of the clock rule on clock wires, and gets its own regular wire
back afterwards. The router's check then runs on the whole layout with every
net regular. ``eco/splice_routes.py`` copies the routed nets into the mapped
DEF and refuses the result if any other net's statement differs by a
character (``make eco2-cases`` plants a held net moved by one database unit
and a changed net left unrouted, and both are refused). No antenna repair
runs, since its diodes would be new cells. ``eco/eco2_finish.tcl`` then runs
the router's check, the placement check and the antenna check on the spliced
layout, writes the final views, extracts the parasitics and times the result.

=== ============================================================ ============= ========== ================= =====================================
run change                                                       route layers  violations antenna nets      result
=== ============================================================ ============= ========== ================= =====================================
M1  first mapping                                                Metal1-Metal4 2          not run           a short at the ``a21o``'s B1 pin, a
                                                                                                            Metal1 spacing at the inverter's output
M2  spares ``grid32_10`` and ``grid27_11`` left out              Metal1-Metal4 0          not run           clean in 15 s
M3  M2 on Metal1 to Metal3                                       Metal1-Metal3 0          0                 clean in 14 s, the layout of release 1.3
M4  M2 on Metal1 to Metal2                                       Metal1-Metal2 213        not run           213 left after 7 rounds, then a pin
                                                                                                            with no access point ended the run
=== ============================================================ ============= ========== ================= =====================================

In M1 the router's second and third rounds routed the held nets near each
marker as regular wires; it moved some of them, whose wires were put back, and
the two markers stayed. Both lay on a spare's own pin, so M2 leaves those two
spares out. M3 is M2 with Metal3 as the highest layer and is the layout of
release 1.3; Metal2 alone (M4) does not route.

The new wires are 3,458 um: 2,175 um on Metal2, 1,252 um on Metal3 and 31 um
on Metal1, with 125 Via1 and 200 Via2 cuts. The longest are
``eco2_core_hold_next`` (690 um), ``net6843`` (575 um, the whole leaf net of
``c_wdata[3]``, routed again with its old loads) and ``u_ctrl.hold_on_error``
(351 um).

Changed masks
-------------

In release 1.2, 22 of the 30 nets had wires on Metal1 to Metal3, seven of them
also on Metal4 (``_013099_``, ``_056764_``, ``_095867_``, ``net47159``,
``net6734``, ``net6843``, ``u_bridge.c_addr[13]``) and three on Metal5
(``_056764_``, ``net47159``, ``net6843``). The whole-net route removes those,
so the changed masks are Metal1, Via1, Metal2, Via2 and Metal3 (new and
removed wires) and Via3, Metal4, Via4 and Metal5 (removed wires only). TopVia1,
TopMetal1, TopVia2 and TopMetal2 do not change, and the frozen check holds
them; the base layers (every cell, fill included, in the same place) do not
change either. Keeping the old wires of the ten nets that only gain a load
would have spared their Metal4 and Metal5 shapes, but ``_056764_`` and
``_095867_``, whose loads move, also had wires on Metal4 (and ``_056764_`` on
Metal5), so Metal4, Via3, Metal5 and Via4 would change all the same unless
wires were cut in part; the scripts do not do that.

Timing through the change
-------------------------

The finish stage times the ECO layout on a fresh extraction (layout M3,
``reports/eco2_endpoints.txt``), against the map stage's timing of release
1.2 on the extraction of its ECO stage (``reports/eco2_endpoints_before.txt``):

========================================== ================= =================
endpoint                                   setup slow (ns)   hold fast (ns)
                                           1.2 / 1.3         1.2 / 1.3
========================================== ================= =================
core-hold copy, spine (``cond_spine[0]``)  +2.607 / +2.295   +0.404 / +0.541
core-hold copy, west                       +1.774 / +1.334   +0.760 / +0.822
core-hold copy, east                       +1.696 / +1.261   +0.811 / +0.874
core-hold copy, south                      +1.696 / +1.260   +0.731 / +0.793
bridge read data bit 3 (``comp_rdata[3]``) +1.128 / +0.922   +0.281 / +0.282
the new register's D                       none / +4.336     none / +0.375
========================================== ================= =================

The core-hold copies lose 0.31 to 0.44 ns of setup to the ``a21o`` and its
route out and back, within the plan's budget of about 0.64 ns
(specification, Spare cells, The bound). The stall check on the ECO layout
gives the same worst slack as on layout N7 (+0.833 ns at the slow corner),
whose path starts at ``cond_spine[1]``, a copy that the ECO does not touch.

SRAM pins within four cells behind a changed net, fast-corner hold
(``reports/eco2_sram_hold.txt`` and ``eco2_sram_hold_before.txt``, the latter
timed on release 1.2's database by ``eco/sram_hold_before.tcl``):

=============================== ============ ============
SRAM pin                        release 1.2  release 1.3
=============================== ============ ============
``u_dmem.u_sram/A_DIN[35]``     +0.290 ns    +0.290 ns
``u_dmem.u_sram/A_DIN[3]``      +0.247 ns    +0.247 ns
``u_imem.u_sram/A_ADDR[0]``     +0.144 ns    +0.144 ns
``u_imem.u_sram/A_WEN``         +0.196 ns    +0.220 ns
=============================== ============ ============

No changed net carries an SRAM pin itself: the write-data tap ``net6843`` is a
leaf of ``c_wdata[3]``'s tree that reaches none. The worst hold at the fast
corner stays +0.009 ns at ``u_line2``'s data input, on a net that the ECO
does not touch.

Release 1.3 against release 1.2
-------------------------------

Sign-off figures from run S25 (the ECO layout M3) and from S26, the sign-off
of layout N7 in the clean checkout's ``make signoff`` (below); own checks on
M3 from ``make checks-eco2`` and on N7 from the same ``make signoff``.

================================== ====================== ======================
figure                             release 1.2 (S26, N7)  release 1.3 (S25, M3)
================================== ====================== ======================
setup, func, slow / typical / fast +0.163 / +1.877 /      +0.163 / +1.877 /
                                   +2.492 ns              +2.492 ns
hold, func, fast / typical / slow  +0.009 / +0.045 /      +0.009 / +0.045 /
                                   +0.111 ns              +0.111 ns
shift, setup slow / hold fast      +5.548 / +0.086 ns     +5.548 / +0.086 ns
clk insertion / skew, slow (own)   2.449 / 0.387 ns       2.449 / 0.387 ns
clk insertion / skew, fast (own)   1.052 / 0.167 ns       1.052 / 0.167 ns
hclk insertion / skew, slow (own)  0.635 / 0.019 ns       0.635 / 0.019 ns
hclk insertion / skew, fast (own)  0.276 / 0.005 ns       0.276 / 0.005 ns
stall worst slack, slow (own)      +0.833 ns              +0.833 ns
clock-pin slew, typical            59 ps                  59 ps
static IR drop, VDD / VSS          0.393% / 0.217%        0.393% / 0.217%
power, workload                    66.94 mW               66.93 mW
synthesized cells (sign-off's      118,244                119,383 (the patched
reference)                                                RTL's synthesis)
placed cells (flow's count)        139,568                139,568
sign-off cell area                 2.080 mm2              2.080 mm2
wire length                        9,421,380 um           9,422,700 um
timed endpoints                    65,932                 65,936
================================== ====================== ======================

No sign-off figure of timing, clocks or IR drop moves in the digits given.
Release 1.2's record (run record Release 1.2) gives the shift-mode hold at the
fast corner as +0.058 ns and typical setup as +1.865 ns; S26, on the same
layout N7 rebuilt byte for byte, reads +0.086 and +1.877 ns, and the ECO
layout reads the same. Which four endpoints the sign-off times in addition on
M3 was not traced.

The frozen table (S25)
----------------------

The start is the final DEF of release 1.2 that ``make flow`` rebuilds:

============== ====================================================
item           S25
============== ====================================================
base_layers    0 changes (every cell, fill included, in its place)
clock_tree     0 changes
ports          0 changes
pins           0 changes
pin_order      0 changes
outline        0 changes
TopVia1        0 changes
TopMetal1      0 changes
TopVia2        0 changes
TopMetal2      0 changes
cells added    0 (goal at most 0), and removed, moved, resized 0
nets rerouted  31 (goal at most 32)
============== ====================================================

The mapping gives 30 nets; the check counts 31, one more than the mapping,
which the margin of 2 in the goal allows for the chain net that the mapping
renames. Which net is the 31st the check's report does not say by name.

Sign-off runs
-------------

S24, the ECO's whole sign-off in the development checkout with ``--record``,
failed one check: the gate simulation of ``backpressure`` from random start 2
failed on both netlists with ``host: hreadyout low with no transfer in its
data phase``. The patched RTL with the same random start failed the same way,
and layout M3's netlist with release 1.2's bench passed. A monitor of the bus
showed the cause in the bench: the host engine started a list 0.1 ns before an
``hclk`` edge, so its drive fell in the edge's own time step; the slave took
the address phase at that edge while the engine, which compared times,
skipped it. The bench patch now judges the first address phase by the bus as
the slave samples it, and the patched RTL passed the same start afterwards.
The engine is release 1.2's; its bench never struck the race, and the ECO's
extra CTRL read at power-up moved the host's timing onto it.

S25, the same with the mended bench::

    PASS  slack        42 of 42 items passed, 518 s
    PASS  frozen       10 of 10 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  lvs          10 of 10 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  ir           2 of 2 items passed, 1916 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pauillac_isp_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the rows of ``pauillac_isp_eco2`` in runs/signoff.csv and took 33
minutes on 8 threads, with a peak of about 30 GB in use on the machine (a build
of release 1.2's views ran beside it).

The own checks on M3 (``make checks-eco2``): clock insertion 10 passed, stall
slack 16, scan shift 18 (17 chains, the new register in one of them), reset
unknowns 10 on the patched RTL and 10 on the ECO netlist
(CTRL reads 0 after both resets, bit 3 clear), lane clock gates 27. ``make
abstract-check-eco2`` found the outline, rows, SRAM places and every pin of
release 1.1, ``make views-check-eco2`` read the views back (38 of 38), and
``make lef-check-eco2`` found the LEF equal to release 1.2's.

The release
-----------

Release 1.3 is commit b3e5e32 (tag ``v1.3``). Each run below started from a
clean clone of that commit with an empty ``build/`` folder.

====== ================================================ ====================================== =========
run    command                                          verdict                                time
====== ================================================ ====================================== =========
S26    ``make signoff``, first part: release 1.2        SIGNOFF PASS, 30 passed, the record    109 min
       (``signoff/pauillac_isp.toml``)                  within 2% of runs/signoff.csv          for both
S27    ``make signoff``, second part: ECO 2             SIGNOFF PASS, 30 passed, the record
       (``signoff/pauillac_isp_eco2.toml``)             within 2%, 31 nets rerouted
S28    ``make eco2 views-eco2 power-sources-eco2``,     SIGNOFF PASS, 30 passed with the       58 min
       then ``signoff run                               release bars, the record 27 of 27      with its
       signoff/pauillac_isp_eco2.toml --release``                                              build
C7     ``.ci/run`` (``make ci``), empty home folder     21 passed, 0 failed (the route         22 min
                                                        stage's listed miss counted as passed)
====== ================================================ ====================================== =========

S26 and S27 are one ``make signoff``. It rebuilt layout N7 and then layout M3
byte for byte (the final DEFs of the development build), and gave the figures
of the development runs exactly: both layouts read setup +0.163 ns at the slow
corner and hold +0.009 ns at the fast corner, IR drop 0.393% and 0.217%. After
S26 the own checks passed on N7 (clock insertion 10, stall slack 16, scan
shift 18, reset unknowns 10 and 10, lane clock gates 27), as did the abstract
check, the views read-back (38 of 38) and the spare report (24 of 24). After
S27 the same own checks passed on M3, with the abstract check, the views
read-back (38 of 38), ``eq-eco2-base`` (equivalent with the bit tied), the
splice cases (both refused) and the LEF check (equal, and its planted case
failed); the ECO's picture equals doc/layout.png. S28 ran in a second clean
clone, whose build of N7 and M3 was also byte for byte the same, after
``make signoff`` had finished, and gave the same figures. Its excerpt::

    PASS  lvs          10 of 10 items passed, 1726 s
    PASS  gatesim      24 of 24 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 1825 s
    PASS  ir           2 of 2 items passed, 2071 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pauillac_isp_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the development
tree and reads not applicable in S26 to S28. C7 ran in a third clone beside the first
part of ``make signoff``, and its ECO steps (the ECO's synthesis and layout,
the splice cases, both equivalence runs and the early sign-off of the ECO's
configuration) passed with the rest in 22 minutes.

What failed on the way
----------------------

* Run M1: two router violations at the pins of the nearest ``a21o`` and
  inverter spares (above). Those spares are left out.
* Run M4: Metal1 to Metal2 alone leaves 213 violations.
* A first ECO sign-off, stopped after 11 checks had passed, listed Metal4, Via3, Metal5
  and Via4 as frozen layers. The whole-net route removes the old wires of
  seven changed nets there, so that frozen table could not hold; it names
  TopVia1 to TopMetal2 since.
* S24: the bench race above.
* A first CI start in a clone, with the environment emptied, failed at the
  floorplan for want of ``FLOW_HOME``, which the machine sets for the flow's
  platform files; it was stopped, and C7 ran with the machine's environment
  and an empty home, as ``.ci/run`` sets it. The stop also ended the first
  starts of ``make signoff`` and of S28's build, 10 minutes into their flows;
  both started again from fresh clones.
* The route's splice first refused the tie nets that lose their last load,
  which have nothing to route, and the GCELLGRID lines, which the global
  router writes for the layers that it was given; both are handled in
  ``eco/splice_routes.py``.

Not checked or not done
-----------------------

* The old wires of changed nets are removed whole; keeping those of the ten
  nets that only gain a load was not tried (Changed masks).
* The bench's new tests do not check the cycle-exact pixel-side timing of a
  hold, the number of instructions that leave the execute stage after ERROR
  bit 1 (the interface gives at most 3), or that a request meeting the hold
  is served without waiting where the interface says so.
* The sign-off's mutant check draws no mutant in the new logic of
  ``isp_ctrl`` in S25; the bench's kill of such mutants is untested.
* The kit's extra DRC rules did not run on the ECO layout (they ran on
  layout N7 in S21); the normal deck's 590 rules ran in S25.
* The 31st rerouted net of the frozen check is not named.
