Release 1.2: the 1.1 function laid out again with spare cells
==============================================================

Release 1.1 has no spare cells, so ECO 1 changed every mask. Release 1.2 is the
tape-out base: the function of release 1.1, laid out again at the outline and
abstract of 1.1 with spare cells designed in, so that the next change can be
made in the metal layers alone. The plan of the spares is in the
specification (Spare cells), and the integration notes (Metal-only changes)
say how a change uses it.

The function
------------

ECO 1's RTL and bench patches went into ``rtl/`` and ``tb/`` as they were. The
patched RTL of release 1.1 and the new ``rtl/`` are the same text, and their
synthesis gives the same netlist, byte for byte (sha256 ``57bf6992edea``, 118,244
cells). We also ran the project's equivalence job (``tools/equiv.sh``) with
the new netlist against the patched RTL of release 1.1 as the reference,
written by ``make eco1-sources`` in a checkout of commit 6ff098d::

    tools/equiv.sh build/eq/rtl_1_1 build/synth/pauillac_isp.v build/synth/stages \
      <the 27 files of 1.1's designs/pauillac_isp_eco1.json, under that checkout's build/eco1/rtl/>

It proved them equivalent in 29 s (the excerpt is in tools/logs). The bench
runs ``test=short_lines`` and checks ERROR bit 5 in every run, as ECO 1's
bench did, and still has twelve runs, with ``errors`` and ``reset_hclk`` in
one entry.

ECO 1's patches, script, configuration and make targets have left ``main``.
runs/eco1.rst stays as the record of release 1.1, whose scripts are at its
commit.

Layout runs
-----------

Runs N1 to N6 lay out the 1.2 netlist on the frozen outline with the whole
flow, 8 threads, each from the one before with the change in its row. The
placed figures come from the floorplan check on the placed DEF, the route
figures from the route stage before its repair, and the last three columns
from the ECO stage (setup at the slow corner, hold at the fast corner, on the
flow's own extraction).

=== ============================================================================================= ================= ================= ======== =========== ========= ======== =======================
run change                                                                                        core placed       spine north       overflow route setup ECO setup ECO hold spare report
=== ============================================================================================= ================= ================= ======== =========== ========= ======== =======================
N1  spares, lattice 140 um, then 170 um and bound 190 um                                          69.9% (all)       80.3% (all), over 62       -0.055      +0.169    +0.112   not run
N2  corner keep-outs up to the bands, spares off the straps, no lattice point beside a unit group 69.7% (all)       79.5% (all)       57       -0.034      +0.147    +0.106   not run
N3  pins placed as in release 1.1                                                                 69.8% (all)       79.9% (all)       57       -0.033      +0.199    +0.059   fails, 204 to 225 um
N4  reach held on the flops as placed, bound 200 um, bridge group at the read registers           69.6% (all)       79.8% (all)       94       -0.255      +0.156    +0.007   one reset tap at 221 um
N5  stacks left out of the lattice                                                                70.1% (all), over 77.3% (all)       194      stopped     stopped   stopped  not run
N6  N4 with a reset tap split in the ECO stage                                                    68.8% / 69.6%     78.8% / 79.8%     94       -0.255      +0.156    +0.007   passes
N7  N6 with slew repaired again after hold                                                        68.8% / 69.6%     78.8% / 79.8%     94       -0.255      +0.157    +0.006   passes
=== ============================================================================================= ================= ================= ======== =========== ========= ======== =======================

Up to N5 the check counted the spares with the logic against the caps of 70%
and 80%. N6's figures give the logic alone and the layout with its spares,
against 70% and 80% and against 71% and 82%.

* N1 put 126 groups on a 140 um lattice first (1.7% of the cell area), then
  91 on 170 um. With those the spine north reached 80.3%, over its cap, as the
  review case R14 foresaw.
* N2 skipped lattice points with a unit group within half a pitch, which took
  the spine north to 79.5%.
* N3 placed the pins from the 1.1 abstract instead of the edge constraints of
  1.0, whose pin placer had moved 240 of them with the new netlist.
* N3's spare report failed: groups had been counted at their points, but a
  group lands on the nearest free site, up to 150 um away beside an SRAM or a
  fenced band, so some cells were 225 um from a spare of one master. N4 counts
  the reach on the flops as placed and adds a group at the farthest point
  until every point is within 180 um.
* N5 left the stacks out of the lattice, to leave the channels' free rows to
  the hold buffers of the SRAM inputs. Its placement moved logic south, the
  core went to 70.1% and the first global route to 194 tracks, so it was
  stopped and N4's lattice kept.
* N6 is N4 with the ECO stage's reset tap: N4's group ``grid82`` had its
  nearest free reset load 221 um away, and the stage split the nearest full
  reset net there. Every other stage is byte for byte N4's.

* N7 repairs slew and load once more after hold in the ECO stage. Sign-off
  run S20 on N4 had failed the slew limit at one SRAM pin: a hold buffer that
  found no room beside ``u_line5`` drove its ``A_DIN[10]`` from 400 um away at
  0.695 ns (limit 0.595 ns, 0.633 ns on the flow's own extraction). In N7 the
  worst slew at any SRAM input is 0.394 ns on the flow's extraction.

N7 is the layout of release 1.2.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

From N4 the worst hold at the fast corner is +0.007 ns on the flow's
extraction, at ``u_line2``'s ``A_DIN[55]``, against +0.124 ns in layout O21.
The ECO stage's hold repair reported that it found no room in the rows for
more hold cells there: the channels' spare groups take part of the free rows
beside the interface bands. Hold is met, with less margin than in 1.1.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

Every 1.2 run left overflow after global routing, and the detailed route was
clean in each. In N1 the 62 tracks stood at the inner corner of the east stack
below S5 (x 1577 to 1591 um, y 597 to 705 um, 30 tracks), at the west stack's
corner (8) and along the TopMetal1 straps in the lanes west of the reduction
(x 560 to 770 um, y 288 to 518 um, 15). We tried, from that map:

* closing the 10 um of rows between each corner keep-out and its interface
  band, and keeping spares a gcell off every TopMetal1 strap (N2: 57 tracks,
  24 of them at the east corner and 12 at the mouth of the east channel B);
* a lattice without the stacks, which moved the placement and gave 194 (N5).

N7 keeps N4's 94 tracks (signoff/pending, ``flow/route``): 16 at the east
stack's inner corner below S5, 5 at the west corner, 6 at the channel mouths,
and most of the rest beside the VSS strap at x = 675 um in the south band
(lanes and coefficients, y 150 to 550 um). The rule to start
detailed routing only at zero overflow is not met.

Spare figures
-------------

``make spare-report`` on the final DEF of layout N7 (reports/spares.txt)::

    spare master           kind   count   area um2
    sg13g2_a21o_1          gate      96     1219.3
    sg13g2_and2_1          gate     107      970.7
    sg13g2_and4_1          gate      96     1393.5
    sg13g2_buf_1           gate     107      776.6
    sg13g2_buf_4           gate      96     1393.5
    sg13g2_inv_1           gate     107      582.4
    sg13g2_inv_4           gate      96     1045.1
    sg13g2_mux2_1          gate      96     1741.8
    sg13g2_nand2_1         gate      96      696.7
    sg13g2_nor2_1          gate      96      696.7
    sg13g2_or2_1           gate      96      870.9
    sg13g2_xor2_1          gate      96     1393.5
    sg13g2_sdfrbpq_1       flop     102     6477.4
    sg13g2_tiehi           tie       96      696.7
    sg13g2_tielo           tie      395     2866.8
    all spares                     1778    22821.5
    spare area 0.0228 mm2, 1.10% of 2.0799 mm2 of standard cells

    region                          free mm2  spares  of spares  without    with
    core                               2.819    1778     100.0%    73.0%   73.8%
    spine north                        0.533     446      25.2%    85.6%   86.7%
    spine south and south band         1.971     949      53.2%    76.4%   77.1%
    channels                           0.314     369      21.1%    30.0%   31.5%

    distance to the nearest           spares   max um  farthest cell
    spare gate                          1185    172.3  _156386_
    spare sg13g2_a21o_1                   96    185.2  u_linebuf.capture[3][16]$_DFF_P_
    spare sg13g2_buf_4                    96    188.5  rebuffer18413
    spare flop on clk                     97    178.1  rebuffer18413
    spare flop on hclk, hclk flops         5    148.0  u_ahb.rdata_q[10]$_DFFE_PP0P_
    ...
    spares: 24 passed, 0 failed

The utilization of the report counts the final layout, after the tree and
every repair; the floorplan check counts the placed one (the logic 68.8% over
the core, 69.6% with the spares). Every group has a free ``scan_en`` load
within 89 um of its flops. 64 groups have a net of their clock's reset tree
within 200 um, and each of them a free load on one within 199.7 um; the other
32 lie where the registers have no reset. The report fails on exactly the ten
planted faults of its case (``make spare-report-case``).

Every spare flop is a clock sink and a chain member: the own clock check on N7
counts 14,044 sinks of ``clk`` (``clk`` insertion 2.449 ns and skew 0.387 ns
at the slow corner, 1.052 and 0.167 ns at the fast corner; release 1.1:
2.444 and 0.400, 1.095 and 0.221), and the scan shift check passes all 17
chains (877 or 878 flops on ``clk``, 111 on ``hclk``).

ECO 1 on the spares
-------------------

``make spare-map`` maps each of ECO 1's 23 cells onto a spare of layout N7.
The cells and the pins they join come from release 1.1's layout
(runs/eco1_cells.csv, written by scripts/eco1_cells.py from a build of commit
6ff098d). Only registers, ports and SRAMs keep their names in a new
synthesis, so a pin that joined combinational cells of 1.0 is followed within
three gate levels to the registers or ports behind them, and those are found
by name in N7 (all 17 found). Each cell takes the nearest free spare of its
master, or of a stand-in (``and3`` as an ``and4`` with an input doubled,
``nand4`` as an ``and4`` and an inverter, ``nor2b`` as a ``nor2`` and an
inverter, a hold ``buf_1`` as a ``buf_4``), within d = 200 um of the median
place of its anchors. A cell that joins other ECO 1 cells is placed after
them, with the spares chosen for them among its anchors.

================================================  =========  ========================================================  =====
ECO 1 cell                                        master     spare cells in layout N7                                  um   
================================================  =========  ========================================================  =====
``eco1_error5_next_gate``                         a21o_1     ``spare_ctrl_12`` (a21o_1)                                12.5 
``eco1_accept_and_gate``                          and2_1     ``spare_hclk3_3`` (and2_1)                                111.1
``eco1_error5_read_done_gate``                    and2_1     ``spare_hclk0_3`` (and2_1)                                53.0 
``eco1_error_select_gate``                        and2_1     ``spare_bridge_5`` (and2_1)                               8.8  
``eco1_last_accept_and_gate``                     and2_1     ``spare_hclk3_4`` (and2_1)                                25.2 
``eco1_error5_read_gate``                         and3_1     ``spare_hclk0_10`` (and4_1)                               110.1
``eco1_error_address_high_gate``                  and4_1     ``spare_bridge_11`` (and4_1)                              21.4 
``eco1_u_axis_in_mid_line_DFFE_PP0P__scan_gate``  buf_1      ``spare_grid26_13`` (buf_1)                               9.3  
``eco1_u_ctrl_error_bits_5_DFF_PP0__scan_gate``   buf_1      ``spare_ctrl_16`` (buf_1)                                 9.4  
``hold51139``                                     buf_1      ``spare_ctrl_17`` (buf_1)                                 10.4 
``hold51140``                                     buf_1      ``spare_ctrl_18`` (buf_4)                                 19.7 
``hold51141``                                     buf_1      ``spare_bridge_17`` (buf_1)                               80.1 
``hold51142``                                     buf_1      ``spare_hclk3_16`` (buf_1)                                6.7  
``hold51143``                                     buf_1      ``spare_hclk3_17`` (buf_4)                                8.6  
``eco1_s_axis_tlast_inv_gate``                    inv_1      ``spare_hclk3_13`` (inv_1)                                7.9  
``eco1_mid_line_mux_gate``                        mux2_1     ``spare_hclk3_9`` (mux2_1)                                7.4  
``eco1_error5_clear_gate``                        nand4_1    ``spare_ctrl_11`` (and4_1) + ``spare_bridge_14`` (inv_1)  77.5 
``eco1_error_address_low_gate``                   nor2_1     ``spare_bridge_8`` (nor2_1)                               17.3 
``eco1_short_line_gate``                          nor2b_1    ``spare_hclk3_7`` (nor2_1) + ``spare_hclk3_12`` (inv_1)   17.4 
``eco1_error_any_gate``                           or2_1      ``spare_grid27_4`` (or2_1)                                28.2 
``eco1_rdata5_merge_gate``                        or2_1      ``spare_grid75_4`` (or2_1)                                40.7 
``u_axis_in.mid_line$_DFFE_PP0P_``                sdfrbpq_1  ``spare_grid26_0`` (sdfrbpq_1)                            85.0 
``u_ctrl.error_bits[5]$_DFF_PP0_``                sdfrbpq_1  ``spare_ctrl_1`` (sdfrbpq_1)                              7.9  
================================================  =========  ========================================================  =====

The distance is from the spare to the median place of the cell's anchors.
All 23 cells found a spare within 200 um and no kind ran short, so the plan
needed no change. Four cells join others that lie far apart, as in ECO 1
itself (up to 1,143 um between the bridge's read register and the error bit's
read gate), and their long nets are those that ECO 1 also routed on TopMetal1.

The abstract
------------

The sign-off's frozen table starts from ``signoff/pauillac_isp_1_1_abstract.def``,
which ``make abstract-start`` cut from ECO 1's final DEF of a build of commit
6ff098d: outline, rows, the ten fixed SRAMs (the check needs a cell in its
start) and every pin. It keeps ``ports``, ``pins``, ``pin_order`` and
``outline``. Against release 1.1's own DEF and release 1.0's it passed; a
copy with one pin moved 20 um, one widened and two swapped failed exactly on
``pins`` and ``pin_order``, and one with the die 1 um taller on ``outline``
as well. The check compares signal pins only (a VDD strap moved by 10 um
passed it), so ``make abstract-check`` cuts the final DEF in the same way and
compares the two, supply pins included. On N7 both hold: the frozen check
reads 0 changes in each of its four items (S21), and the cut of N7 equals the
start line for line.

Checks added or mended
----------------------

* ``make check-clock-gate`` runs a short program on the RTL and holds every
  lane's gated clock to the lane's own enable: no rising edge in the 1,117
  cycles without a moving lane step, one in each of the 41 with one (27
  passed). Its case, the sign-off's surviving mutant 100 on lane 1, fails on
  ``lane 1 idle`` with 67 edges.
* ``make check-cases`` had failed since the clock insertion check gained
  ``hclk``: its case had no ``hclk`` and listed the old item names. The case
  now has two ``hclk`` flops on their port, and every case fails on exactly
  its planted faults again.
* The floorplan check holds the logic without the spares to 70% and 80%, and
  the layout with them to 71% and 82%.

Sign-off
--------

S20 ran the whole sign-off with the kit's extra DRC rules on layout N4 in the
development checkout. It failed the slew limit at one SRAM pin (above) and
the record, whose figures were release 1.1's (the wire length 3.5% longer).
Every other check passed, the DRC among them with no marker under the extra
rules. S21 ran the same on N7 with ``--record``::

    PASS  electrical   19 of 19 items passed, 464 s
    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 3390 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pauillac_isp: 30 passed; not applicable: rebuilt, levels, faults, record

Its DRC ran 862 rules of the kit's deck, against 590 in the normal runs
(S12), and found no marker. The record's figures do not depend on the deck,
so this run renewed runs/signoff.csv for the normal runs. The rows of
``pauillac_isp_eco1`` left the file with ECO 1's configuration; they stand at
commit 6ff098d.

The release
-----------

Release 1.2 is commit d381073 (tag ``v1.2``). Each run below started from a
clean clone of that commit with an empty ``build/`` folder, and the three ran
side by side.

====== ================================================ ====================================== =========
run    command                                          verdict                                time
====== ================================================ ====================================== =========
S22    ``make signoff``                                 SIGNOFF PASS, 30 passed, the record    71 min
                                                        within 2% of runs/signoff.csv
S23    ``make flow views power-sources``, then          SIGNOFF PASS, 30 passed with the       67 min
       ``signoff run signoff/pauillac_isp.toml          release bars
       --release``
C6     ``.ci/run`` (``make ci``), empty home folder     14 passed, 0 failed (the route         13 min
                                                        stage's listed miss counted as passed)
====== ================================================ ====================================== =========

Both clones rebuilt layout N7 byte for byte (the same final DEF as the
development build of S21), and S22 and S23 gave S21's figures exactly: setup
+0.163 ns at the slow corner, hold +0.009 ns at the fast corner, power 66.9 mW,
IR drop 0.393%, cell area 2.080 mm2. In S22 the own checks passed on the
rebuilt layout (clock insertion 10, stall slack 16, scan shift 18, reset
unknowns 9 and 9, lane clock gates 27), as did the abstract check, the views
read-back (38 of 38) and the spare report (24 of 24), and its picture equals
doc/layout.png. S23's excerpt::

    PASS  equiv        6 of 6 items passed, 363 s
    PASS  frozen       4 of 4 items passed, 439 s
    PASS  slack        42 of 42 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 2022 s
    PASS  gatesim      24 of 24 items passed, 2741 s
    PASS  mutants      2 of 2 items passed, 2999 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pauillac_isp: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the development tree
and reads not applicable in both. CI left out ECO 1's steps and took 13
minutes with both sign-offs beside it.

Release 1.2 against release 1.1
-------------------------------

================================== ====================== ======================
figure                             release 1.1 (S13, E3)  release 1.2 (S21, N7)
================================== ====================== ======================
setup, func, slow / typical / fast +0.142 / +1.606 /      +0.163 / +1.865 /
                                   +2.299 ns              +2.492 ns
hold, func, fast / typical / slow  +0.128 / +0.239 /      +0.009 / +0.045 /
                                   +0.408 ns              +0.111 ns
shift, setup slow / hold fast      +4.932 / +0.075 ns     +5.548 / +0.058 ns
clk insertion / skew, slow (own)   2.444 / 0.400 ns       2.449 / 0.387 ns
clk insertion / skew, fast (own)   1.095 / 0.221 ns       1.052 / 0.167 ns
hclk insertion / skew, slow (own)  0.424 / 0.007 ns       0.635 / 0.019 ns
stall worst slack, slow (own)      +0.707 ns              +0.833 ns
clock-pin slew, typical            71 ps                  59 ps
static IR drop, VDD / VSS          0.446% / 0.276%        0.393% / 0.217%
power, workload                    66.6 mW                66.9 mW
synthesized / placed cells         118,244 / 139,708      118,244 / 139,558
sign-off cell area                 2.066 mm2              2.080 mm2
global-route overflow              16 tracks (O21)        94 tracks
spare cells                        none                   1,778 (22,822 um2)
================================== ====================== ======================

The hold margin at the fast corner is the one figure that moved the wrong way
by much. Its worst endpoints are SRAM data inputs, whose hold buffers found
no room beside the pins (the ECO stage's repair said so), in part because the
channels' spare groups take free rows there. It is met.

Not checked or not done
-----------------------

* Zero global-route overflow (above and signoff/pending).
* The kit's density rules (``density was not checked`` in every run).
* A metal-only change itself: the plan is checked on ECO 1's cells by
  distance only, not by routing them.
* The spare flops' Q pins are chain links, and a change that uses one must
  keep that link while it joins the new loads.
