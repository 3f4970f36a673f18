Release 1.8: CI's stage figures and the hand-off by corner and cell release
===========================================================================

Release 1.8 mends three faults in CI and the hand-off, with no change of RTL
or of layout L17. CI judges each layout stage's missed figures one by one
(run C11), and the hand-off views and the own clock and stall checks are made
on the sign-off's cell views and each corner's parasitics (run V1).

CI's judgement of the stage figures (C11)
-----------------------------------------

Up to C10, CI counted a layout stage whose make step failed as passed
whenever signoff/pending held a row under the stage's name. The rows
``flow/place``, ``flow/cts``, ``flow/route`` and ``flow/eco`` each stated one
or two figures, but each excused all that its stage judges: setup and hold at
both corners, the router's violations, whether the routed timing was read,
the skew cap, and a crash of the stage's script. With the committed list, an
ECO stage whose script failed, or whose figures held -0.412 ns of setup at
the slow corner and 37 router violations, printed "flow/eco failed, and is
listed in signoff/pending" and counted as passed. A stage that wrote no
database ended the stage loop, so the stages after it were neither run nor
counted, and the equivalence step proved the last database present as if the
flow had finished.

Commit e7d335b mends this:

* The figure check ends a missed figure's line in MISSED with its name first,
  and exits 1 on misses alone and 2 on an unread line or an empty file.
* A stage that fails passes only when its database is newer than its stamp
  (make deletes a database that a failing script wrote), its figures file is
  read to the last line, and every missed figure has a row of its own,
  ``flow/STAGE/FIGURE``. The rest of the stage's target is then made without
  the figure check, which builds the finish stage's GDS and picture.
* A whole-stage row, or a row of a figure that the stage meets, fails the
  stage.
* Each stage after one that wrote no database fails as not reached, and the
  equivalence step proves the netlist of the last database written and names
  it.

The four rows became six, with the same figures and causes:

=============================== ======== =======
row                             figure   limit
=============================== ======== =======
flow/place/setup_wns_default    -0.181   >= 0
flow/cts/clk_insertion_slow     3.103    <= 3.0
flow/route/overflow_tracks      73       <= 0
flow/route/clk_insertion_slow   3.060    <= 3.0
flow/eco/slew_violations        10       <= 0
flow/eco/clk_insertion_slow     3.095    <= 3.0
=============================== ======== =======

C11 ran ``scripts/ci.sh`` of commit e7d335b in a throwaway copy of the
checkout, whose build folder was a copy of a baseline build of the same
design (synthesis and every stage to GDS, with L17's figures). Every stage
stamp matched, so no stage was rebuilt, and the synthesis, layout, GDS,
picture and equivalence commands were set to ``false`` as make command-line
variables so that none could run. The function sign-off, the early sign-off
and the spare report were left out, and eq-flow was printed with ``make -n``,
not proved. Each case was planted in the copy and undone before the next, and
the cases that show the change were also run with the script and list of
commit ed6c400. For the two script failures a comment was added to the
stage's script in the copy, so that its stamp changed and make ran it again:
the route stage then ran ``false``, and the ECO stage a stand-in that touched
its database, wrote its figures and exited 1.

========================================= ================================ ================================
case                                      ed6c400                          e7d335b
========================================= ================================ ================================
baseline, six listed misses               11 passed, 0 failed              11 passed, 0 failed
row flow/eco/slew_violations removed      not run                          10 passed, 1 failed (flow/eco)
ECO setup -0.412 ns, 37 router violations 11 passed, 0 failed, flow/eco    10 passed, 1 failed, flow/eco
                                          listed                           on the two unlisted misses
ECO router_violations unread              11 passed, 0 failed, flow/eco    10 passed, 1 failed, flow/eco
                                          listed                           with a line unread
route script fails, old database kept     10 passed, 1 failed (finish),    8 passed, 3 failed: route, then
                                          route and ECO listed             ECO and finish not reached,
                                                                           eq-flow on 5_cts
ECO script writes its database, fails     10 passed, 0 failed, ECO         9 passed, 2 failed: ECO, then
                                          listed, finish not counted       finish not reached, eq-flow on
                                                                           6_route
whole-stage row, row of a met figure      not run                          9 passed, 2 failed (flow/eco,
                                                                           flow/finish)
finish miss listed, GDS missing           not run                          10 passed, 1 failed (flow/finish)
========================================= ================================ ================================

The baseline with the new rows:

::

    ci: flow/route missed overflow_tracks, listed in signoff/pending as flow/route/overflow_tracks
    ci: flow/route missed clk_insertion_slow, listed in signoff/pending as flow/route/clk_insertion_slow
    ci: flow/route ran to its end, and each figure that it missed is listed
    ci: flow/route passed
    ci: flow/eco missed slew_violations, listed in signoff/pending as flow/eco/slew_violations
    ci: flow/eco missed clk_insertion_slow, listed in signoff/pending as flow/eco/clk_insertion_slow
    ci: flow/eco ran to its end, and each figure that it missed is listed
    ci: flow/eco passed

The planted ECO figures:

::

    ci: flow/eco missed setup_wns_slow, which signoff/pending does not list
    ci: flow/eco missed slew_violations, listed in signoff/pending as flow/eco/slew_violations
    ci: flow/eco missed clk_insertion_slow, listed in signoff/pending as flow/eco/clk_insertion_slow
    ci: flow/eco missed router_violations, which signoff/pending does not list
    ci: flow/eco FAILED

The ECO script that rewrites its database and fails:

::

    make: *** [flow/stages.mk:61: build/flow/6_eco.odb] Error 1
    make: *** Deleting file 'build/flow/6_eco.odb'
    ci: flow/eco wrote no database build/flow/6_eco.odb
    ci: flow/eco FAILED
    ci: flow/finish is not reached, since flow/eco wrote no database
    ci: flow/finish FAILED
    ci: the flow stopped (flow/eco wrote no database), so eq-flow proves the netlist of 6_route

With ed6c400 the same case printed "flow/eco failed, and is listed in
signoff/pending" and counted the finish stage nowhere, and its eq-flow would
have proved the finish database left from the baseline build. With the route
script failing, ed6c400 went on past the route stage because its earlier
database was still there, counted the ECO stage as listed when make failed
on the route stage again, and failed only on the unlisted finish stage.

Not run: a whole CI run in a clean clone with the new script, the
equivalence proof of an early netlist, and any layout stage. CI tells a
database left from an earlier run by its date against the stage's stamp, as
make does, so a database touched by hand after a failed run would pass as
new.

Views and own checks (V1)
-------------------------

Run V1 makes the hand-off views of layout L17, the layout of release 1.5, and
the own clock and stall checks on it again, after two faults were found in
how they were made. Neither fault touched the layout, the RTL, the
constraints or the sign-off: both concern the files that the views and the
own checks read. The runs are listed at the end.

L17 was rebuilt from the committed flow of commit ed6c400 in a folder of its
own (setup +0.086 ns at slow, hold +0.085 ns at fast, 145,545 cells, as in
the runs table). The own checks as they stood before the change (commit
ed6c400's scripts) gave S37's figures on it to the picosecond (``clk``
insertion 2.974 ns, skew 0.591 ns, stall +0.642 ns at slow), and its SDC
step gave S37's arrivals (2.619 ns at slow, 1.157 ns at fast), so every
difference below comes from the change alone.

Nominal parasitics at both corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standalone SDC of each mode and corner writes the arrival of the clock at
the register nearest the mean into every port delay. The Makefile gave
``scripts/views_sdc.tcl`` the ECO stage's ``6_eco.spef``, which holds the
nominal capacitance, at both corners. The Liberty models and the sign-off time
the slow corner with the capacitance scaled by 1.12 and the fast corner with
it scaled by 0.88. So the tree's wires were priced light at the slow corner
and heavy at the fast one: the ``clk`` reference came out at 2.619 ns at slow,
below the own check's mean of 2.735 ns on the scaled parasitics, and at 1.157
ns at fast, above its 1.137 ns, and ``hclk`` showed the same. The read-back
timed the standalone SDC and the source SDC on the same unscaled hand-off
SPEF, so their agreement (38 of 38 items in S37) held by construction.

Another cell release
~~~~~~~~~~~~~~~~~~~~

The flow reads the standard cells from the flow platform's Liberty files,
revision 0.1.3 (``flow/settings.tcl``), and so does the sign-off. Its kit
table for IHP, in the installed command, names
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib``, and it
takes a kit macro's Liberty from the first of the platform folder and the
kit's SRAM folder that holds it, which is the platform folder. The views
(``scripts/views.tcl``, ``views_sdc.tcl``, ``views_readback.tcl``) and the own
checks through ``scripts/check_design.tcl`` read the kit's own release, 0.1.4,
from ``$PDK_ROOT/ihp-sg13g2/libs.ref``.

Both releases hold the same 84 cells with the same pins and functions (0.1.3
writes a flop's clear as ``RESET_B'``, 0.1.4 as ``!RESET_B``); the timing
tables differ. The platform's SRAM files are the kit's, except that the
``max_capacitance`` of ``A_DOUT`` is written as ``"6.4e-14"`` instead of
``0.064``, so the flow (kit copy) and the sign-off (platform copy) time the
SRAM alike.

Failing read-back lines
~~~~~~~~~~~~~~~~~~~~~~~

Both one-off runs used the new views of V1 and ``scripts/views_check.py
--sdc-only`` with two sessions at a time, in folders of their own.

Nominal SPEF on both sides. The corner SPEFs of a copy of the views were
links to the nominal ``pauillac_isp.spef``, so the standalone SDCs, resolved
on the scaled parasitics, were read back against the source SDC on the
unscaled SPEF: 16 passed, 4 failed.

::

    FAIL  sdc/ports/func/slow: port/test/input/setup 2.4703 against 2.5648 ns; port/sensor/output/setup 2.7272
          against 2.6327 ns; port/sensor/input/setup 1.0517 against 1.1462 ns; port/pixel/input/setup 0.4698 against
          0.5643 ns
          func/slow: late/early clock arrival clk 2.8449/2.5740, hclk 0.4470/0.4044 ns in the SDC, clk 2.7504/2.4884,
          hclk 0.4393/0.3974 ns under the source
    FAIL  sdc/ports/func/fast: port/pixel/output/setup 2.5675 against 2.6072 ns; port/pixel/input/setup 2.0935
          against 2.0538 ns; port/sensor/output/setup 3.2801 against 3.3198 ns; port/sensor/input/setup 2.6757 against
          2.6360 ns
    FAIL  sdc/ports/shift/slow: port/test/output/setup 27.8970 against 27.8025 ns; ...
    FAIL  sdc/ports/shift/fast: port/pixel/input/setup 27.7645 against 27.7248 ns; ...
    16 passed, 4 failed

The other release on the reference side. A copy of
``scripts/views_readback.tcl`` read the kit's 0.1.4 files in the reference
session alone, on the corner SPEFs: 16 passed, 4 failed.

::

    FAIL  sdc/ports/func/slow: port/pixel/input/setup 0.5169 against 0.3794 ns; port/sensor/input/setup 1.0438
          against 0.9160 ns; port/pixel/input/hold 0.6361 against 0.5659 ns; port/sensor/input/hold 0.7140 against
          0.6481 ns
          func/slow: late/early clock arrival clk 2.8449/2.5740, hclk 0.4470/0.4044 ns in the SDC, clk 2.8737/2.5429,
          hclk 0.4536/0.3972 ns under the source
    FAIL  sdc/ports/func/fast: port/pixel/input/setup 2.0727 against 1.9924 ns; port/sensor/input/setup 2.6900
          against 2.6102 ns; port/sensor/input/hold 0.2822 against 0.2417 ns; port/pixel/input/hold 0.2293 against
          0.1892 ns
    FAIL  sdc/ports/shift/slow: port/compute_reset/input/setup 21.7610 against 21.5126 ns; ...
    FAIL  sdc/ports/shift/fast: port/compute_reset/input/setup 26.0339 against 25.8711 ns; ...
    16 passed, 4 failed

On the nominal SPEF the port slacks move by the change of the reference
arrival alone, 0.095 ns at slow and 0.040 ns at fast. On the other release
they move by 0.04 to 0.25 ns, the clock and the data paths together. The text,
read and unconstrained items passed in both runs, as they must.

The fix
~~~~~~~

* ``scripts/corner_libraries.tcl`` names the sign-off's Liberty files of each
  corner, the platform's standard cells and SRAM. The views and the own
  checks source it and name no Liberty file of their own.
* The SDC of each corner is resolved on the ECO stage's SPEF copy of that
  corner (``6_eco_slow.spef``, ``6_eco_fast.spef``), which the flow scales
  as the sign-off does. Each timing view writes its corner's copy of the
  hand-off SPEF (``pauillac_isp_slow.spef``, ``pauillac_isp_fast.spef``),
  which are now handed off, and the read-back times both sides of its
  comparison on that copy. The ECO stage's copy and the hand-off copy hold
  the same parasitics: the same 145,209 nets, every total capacitance equal
  within 1e-6 pF.
* The own checks fail when the corner copy of the given SPEF is missing,
  instead of timing that corner on the nominal file.
* The planted clock and stall cases have targets of their own and no longer
  read the layout's SPEF, which they had read whenever ``FLOW_DIR`` held a
  routed layout. Tried once on the clock case, that gave about 1,000
  warnings a session and the same result.

Synthesis and the equivalence check still read the kit's 0.1.4 files. Changing
synthesis would make a new layout. The equivalence check takes only the cells'
functions from them, and those equal 0.1.3's, so its proof is unaffected and
it was not run again.

Before and after
~~~~~~~~~~~~~~~~

Own checks on L17 (nominal delay, the corner's SPEF copy); before is S37 on
the kit's 0.1.4, after is V1 on the platform's 0.1.3:

============================================ =============== =============== =============== ===============
figure                                       slow, before    slow, V1        fast, before    fast, V1
============================================ =============== =============== =============== ===============
``clk`` insertion, latest sink               2.974 ns        2.947 ns        1.244 ns        1.227 ns
``clk`` mean arrival                         2.735 ns        2.709 ns        1.137 ns        1.120 ns
``clk`` earliest sink (an SRAM clock pin)    2.383 ns        2.365 ns        0.993 ns        0.982 ns
``clk`` skew                                 0.591 ns        0.582 ns        0.251 ns        0.245 ns
SRAM lead over the earliest capture register 0.302 to 0.460  0.298 to 0.449  0.126 to 0.176  0.124 to 0.170
clock gates, earliest to latest arrival      1.016 to 2.292  1.010 to 2.274  0.405 to 0.938  0.401 to 0.926
``hclk`` insertion / mean / skew             0.436 / 0.432   0.429 / 0.426   0.189 / 0.186   0.186 / 0.183
                                             / 0.008         / 0.007         / 0.006         / 0.005
stall, worst slack                           +0.642 ns       +0.930 ns       +4.380 ns       +4.541 ns
stall, farthest enable                       +0.923 ns       +1.191 ns       +4.466 ns       +4.636 ns
stall, worst clock-gate enable               +0.904 ns       +1.016 ns       +4.732 ns       +4.808 ns
============================================ =============== =============== =============== ===============

The farthest enable is the stall's step table (``u_stall.stage_step[118]``),
2,215 um from the register that starts its path (2,219 um at fast). The
flow's own ECO stage, which times on the platform's files, gives the same
earliest sink (2.365 and 0.982 ns) and skew (0.582 and 0.245 ns). The stall's
worst end at slow moves from the south copy's reduction statistics
(``u_reduce.g_stat[1].value[31]``, 880 um from its register) to the east
copy's line-buffer hold register (``u_linebuf.g_hold[6].word[5]``, 1,058 um),
which had +0.800 ns before. The check reports no clock slew; the sign-off's
clock-pin slew (66 ps at typical) was not measured again.

SDC arrivals (the same in both modes), in ns, as mean / late / early at the
register nearest the mean; the middle column is the new cell views on the
nominal SPEF, a one-off run of the SDC step:

====== ====== ==================== ==================== ==================== ========================================
clock  corner before               0.1.3, nominal SPEF  V1                   register in V1 (before)
====== ====== ==================== ==================== ==================== ========================================
clk    slow   2.619 / 2.781 /      2.619 / 2.750 /      2.710 / 2.845 /      ``u_window.g_row[3].row_reg[5][15]``
              2.456                2.488                2.574                (``u_median.o_rows[0][3][8]``)
clk    fast   1.157 / 1.233 /      1.158 / 1.216 /      1.121 / 1.177 /      ``u_window.g_row[0].row_reg[11][7]``
              1.082                1.100                1.065                (``u_ctrl.c_done``)
hclk   slow   0.418 / 0.446 /      0.418 / 0.439 /      0.426 / 0.447 /      ``u_ahb.rdata_q[4]``
              0.390                0.397                0.404                (``u_ahb.rdata_q[29]``)
hclk   fast   0.185 / 0.199 /      0.186 / 0.195 /      0.183 / 0.192 /      ``u_bridge.host_wdata[9]``
              0.172                0.176                0.174                (the same)
====== ====== ==================== ==================== ==================== ========================================

The corner's parasitics move the ``clk`` reference by +0.09 ns at slow and
-0.04 ns at fast. With the cell release the mean stays, and the early and late
arrivals lie closer together (0.26 against 0.33 ns apart at slow). Together,
the input delays of the old SDCs were 0.064 ns short for setup at slow and
0.018 ns long for hold at fast, both optimistic, and the output delays were
pessimistic by the same amounts. The SDC's mean now lies within 1 ps of the
own check's mean at both corners, against 0.116 ns below it at slow and 0.020
ns above it at fast before.

Read-back rows (worst slack, ns, setup / hold):

================================ ================= =================
read-back                        before (S37)      V1
================================ ================= =================
wrapper, slow                    +3.031 / +0.550   +3.065 / +0.561
wrapper, fast                    +5.500 / +0.183   +5.521 / +0.189
wrapper, slow, no chip tree      +2.901 / -1.792   +2.927 / -1.767
wrapper, fast, no chip tree      +5.282 / -0.788   +5.300 / -0.773
netlist and SPEF, func, slow     +0.074 / +0.212   +0.086 / +0.317
netlist and SPEF, func, fast     +1.974 / +0.083   +2.073 / +0.085
netlist and SPEF, shift, slow    +5.250 / +0.184   +5.238 / +0.232
netlist and SPEF, shift, fast    +6.371 / +0.033   +6.405 / +0.069
================================ ================= =================

The netlist rows now stand closer to the sign-off's own figures (run S36:
setup +0.083 ns at slow and hold +0.079 ns at fast in the functional mode,
removal +0.068 ns and hold +0.102 ns at fast in the shift mode). The shift
row's hold at fast is the removal check of the ``hresetn`` synchronizer, and
its worst data hold is +0.10 ns.

What was run
~~~~~~~~~~~~

With ``B`` a build folder of this run's own and ``L`` the folder of the
rebuilt layout, which no step wrote into:

* ``make views views-check views-check-case views-check-sdc-case BUILD=$B
  VIEWS_FLOW_DIR=$L READBACK_JOBS=2``: views in 16 minutes, read-back 38
  passed, 0 failed; the planted abstract failed on its three items; the
  planted SDCs gave 14 passed, 6 failed, on the same six items as before.
  ``FLOW_DIR`` was left at its default here, since with ``FLOW_DIR=$L``
  ``make -n`` showed synthesis and every flow stage of that folder being
  stamped and rebuilt (its stamps name the paths of the build that made it).
* ``make check-clock-insertion check-stall-slack check-case-clock-insertion
  check-case-stall-slack BUILD=$B FLOW_DIR=$L``: clock insertion 10 passed, 0
  failed; stall slack 16 passed, 0 failed; ``clock_insertion_bad`` 7 passed,
  3 failed and ``stall_slack_bad`` 6 passed, 2 failed, exactly the listed
  items.
* The previous clock and stall checks (commit ed6c400's scripts) on the same
  layout: 10 and 16 passed, with S37's figures.
* The SDC step of commit ed6c400 (``func``, both corners) and the new one on
  the nominal SPEF, for the table above.
* The two read-backs that must fail, above.

Not run: the whole sign-off, which reads neither the views nor the own
checks; the equivalence check; scan shift, reset unknowns and the clock-gate
checks, which read no Liberty timing. The pending list's rows on the flow's
stage figures, and the README's item on them, still quote the own check's
old ``clk`` insertion of 2.974 ns at nominal delay (now 2.947 ns). No chip-level run has read
the corner SPEFs or the new SDCs.

Sign-off and CI (S42, C12, S43, C13)
------------------------------------

S42 is ``make signoff`` in a clean clone of commit 95c44db, which holds the
scripts, pending list and records of this release. The flow rebuilt L17, its
final DEF byte for byte equal to the baseline build's, and the views, the
whole sign-off and the own checks ran on it. The whole run took 100 minutes
(the sign-off command 56 of them), the first 28 beside C12.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 765 s
   PASS  sdc          23 of 23 items passed, 1260 s
   PASS  power        4 of 4 items passed, 2048 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 3351 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 40.462 (at most 39.8) [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN pauillac_isp (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The sign-off's figures are S36's, but for the power (40.462 mW against
40.456 mW, from release 1.7's firmware image). The own checks in the same run
gave V1's figures to the picosecond (clock insertion 10 of 10, stall slack 16
of 16), and scan shift (18), reset unknowns (10 and 10), the lane clock gates
(27), the register-group gates (127), the views read-back (38), the LEF check
and the spare report (24) passed. Its read-back lines agree with V1's.

In the shift mode the sign-off's worst hold figure at the fast corner,
+0.068 ns, is the removal check of the ``hresetn`` synchronizer. Its data hold
there is +0.102 ns, the figure that the README's table gives with the
removal beside it.

C12 is ``.ci/run`` in another clean clone of 95c44db with an empty home. It
passed 14 steps with 0 failed in 28 minutes beside S42. Each stage that missed
a figure printed it with its row and passed:

.. code-block:: text

   ci: flow/eco missed slew_violations, listed in signoff/pending as flow/eco/slew_violations
   ci: flow/eco missed clk_insertion_slow, listed in signoff/pending as flow/eco/clk_insertion_slow
   ci: flow/eco ran to its end, and each figure that it missed is listed
   ci: flow/eco passed
   ci: flow/finish passed
   eq-flow: the netlist of 7_finish
   ci: eq-flow passed
   ci: 14 passed, 0 failed

S43 is the release run, ``signoff run signoff/pauillac_isp.toml --release``,
in a clean clone of the release commit 319fde8 (tag ``v1.8``), after its flow,
views and feed points were built there. The flow rebuilt L17 exactly again.
The release bars allow no open item, so the power goal fails:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 40.462 (at most 39.8) [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL pauillac_isp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

C13 is ``.ci/run`` in another clean clone of 319fde8 with an empty home: 14
passed, 0 failed in 18 minutes beside S43.

Not run for this release: the kit's extra DRC rules (unchecked since release
1.5, run S39), a chip-level run that reads the corner SPEFs and the new SDCs,
and the equivalence check with the platform's cell files (both releases hold
the same cell functions).
