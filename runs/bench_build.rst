Bench build time after release 1.1
==================================

Release 1.1 left one weakness that set the time of CI and much of the sign-off: the bench's main process compiled to
one C++ function. The simulator inlines every task into the process that calls it, so the process that ran whichever
of the twelve tests ``+test`` named held all of them, with every host access, case run and check expanded in place. In
release 1.0's bench that process was most of a file of 202,800 lines (13.4 MB), and in release 1.1's patched bench a
coroutine of 229,841 lines in a file of 15.7 MB. One compiler process built each file alone, for over seven minutes a
build; the bench, coverage, mutant and netlist-simulation checks of the sign-off each build the bench at least once.

The change
----------

Commit 8ae7cb5 changes the bench alone: the RTL, constraints, flow and layouts are untouched.

* tb/pauillac_isp_tb.sv: each test runs in a process of its own (``initial forever``, waiting for its number). The
  main process powers up as before and calls ``run_test``, which looks the name up (``test_number``), starts that
  process and waits for it to end; an unknown name still fails with "no such test". Each process then compiles to a
  function of its own, and the sign-off's build splits them over its compiler processes: the largest file of release
  1.0's bench is now 2.2 MB.
* eco/tb.patch: the ECO's bench keeps its list of tests a run (``+test=errors,reset_hclk``) and calls ``run_test`` for
  each; its ``short_lines`` run is test 13. The patch applies to the new bench with no offset.

Commit 992c7a5 then changes CI: both function sign-offs run at four threads beside the flow's eight, since twelve
threads for the builds of release 1.0 would now oversubscribe the machine, and ECO 1's function target runs the
coverage and mutant checks of the patched RTL and bench as well as its bench.

What was checked
----------------

* Same behaviour. Before the commit, in the development checkout, every run of both benches was built with the
  sign-off's own build command and run with its own command lines, old bench and new: the twelve runs of release 1.0's
  bench and the twelve of ECO 1's bench printed the same logs line for line, apart from the source path of ``$finish``
  and the run times. A run with ``+test=bogus`` ends in BENCH FAIL with "no such test".
* Build time. The old bench's coroutine took 7 min 26 s to compile on its own in the partial function run of release
  1.0 that shared the machine with S15; the new bench took 64 s to build, Verilator included, with four compiler
  processes, by hand in the development checkout.
* S16 and S17: ``signoff run signoff/pauillac_isp.toml`` and ``signoff/pauillac_isp_eco1.toml`` with ``--only
  lock,design,bench,gatesim,coverage,mutants`` in the development checkout, on the bench of 8ae7cb5 and layouts O21
  and E3, side by side at four threads each. Both gave SIGNOFF PARTIAL with all 6 groups passed (bench 16 of 16 items,
  gatesim 24 of 24 on the synthesized and the final netlists, coverage 3 of 3, mutants 2 of 2), in 9 min 10 s and 9
  min 29 s. Every mutant has the verdict that it had in S12 and S13 (release 1.0: all 30 general mutants caught, one
  more proved equivalent, 18 of 20 control mutants caught, the same two survivors; ECO 1 the same), and every bench
  figure is unchanged (4.000 pixels a cycle within a line for each program, 3.000 cycles a quad, line set-up 227, 962
  and 218 cycles, 3.563, 2.768 and 2.957 pixels a cycle over a frame).
* C5: ``.ci/run`` in a clean clone of 992c7a5 with an empty home: 16 passed, 0 failed (the route stage's overflow miss
  listed), in 7 min 23 s against C4's 19 minutes. Its bench checks took 97 s (release 1.0) and 99 s (ECO 1) against
  475 s and 1,133 s in C4, and its mutant checks ended 417 s and 439 s in. It rebuilt layouts O21 and E3 with DEFs
  identical to the development builds.

Sign-off in a clean checkout
----------------------------

S18 and S19 are ``make signoff`` in a clean clone of commit 992c7a5 with an empty ``build/`` folder, alone on the
machine. It rebuilt synthesis, layout O21, the patched sources, their synthesis and layout E3, each with a DEF
identical to the development builds (and the layout picture identical to the committed one), and ran the two sign-offs
side by side at four threads each: SIGNOFF PASS for ``pauillac_isp`` (S18, 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults) and SIGNOFF PASS for ``pauillac_isp_eco1`` (S19, 30 passed; not applicable: lock, rebuilt,
levels, faults), each with the record within 2% of runs/signoff.csv. The own checks passed on both layouts (clock
insertion 10 passed, stall slack 16, scan shift 18, reset unknowns 9 in the RTL and 9 in the netlist, each with 0
failed) and the views read-back passed (38 passed, 0 failed). The whole ``make signoff`` took 53 minutes, against 150
for S12 and S13 in the clean clone of the release, which shared the machine with S14 and C3; the mutant checks, the
last of the function checks, ended 2,297 s and 2,383 s into the two sign-offs, against 4,320 s and 8,056 s then.

Every figure of both reports equals S12's and S13's but the simulation time (rtl_simulation_s), and every mutant has
the same verdict: setup +0.142 ns slow, +1.606 typical, +2.299 fast (ECO 1: +0.142, +1.606, +2.299); hold +0.128 ns
fast, +0.237 typical, +0.404 slow (ECO 1: +0.128, +0.239, +0.408) in the functional mode; shift mode setup +4.932 ns
slow and hold +0.075 ns fast; frozen figures of ECO 1 23 cells added, 0 removed, resized or moved, 95 nets rerouted;
IR drop 0.446% VDD; power 66.6 mW.

Excerpt of the two reports (report.json of each, some checks; the time is when the check ended, counted from the
start of its sign-off):

::

    S18, pauillac_isp
      PASS  bench      16 of 16 items passed, 1342 s
      PASS  gatesim    24 of 24 items passed, 2106 s
      PASS  coverage   3 of 3 items passed, 1652 s
      PASS  mutants    2 of 2 items passed, 2297 s
      PASS  slack      42 of 42 items passed, 730 s
      PASS  drc        3 of 3 items passed, 1822 s
      PASS  lvs        10 of 10 items passed, 1145 s
      PASS  record     27 of 27 items passed, 0 s
      verdict: PASS
    S19, pauillac_isp_eco1
      PASS  bench      16 of 16 items passed, 139 s
      PASS  gatesim    24 of 24 items passed, 2156 s
      PASS  coverage   3 of 3 items passed, 498 s
      PASS  mutants    2 of 2 items passed, 2383 s
      PASS  slack      42 of 42 items passed, 497 s
      PASS  drc        3 of 3 items passed, 1907 s
      PASS  lvs        10 of 10 items passed, 1256 s
      PASS  record     27 of 27 items passed, 0 s
      verdict: PASS

Not changed
-----------

The two control mutants that survive (the lane 1 clock gate's enable stuck on, and the core's ``rs1`` capture during a
wait taken in every cycle) survive as before. The bench is black-box, since the sign-off runs the same bench on the
synthesized and final netlists, where the RTL's hierarchy is gone; these mutants change only which registers load in
cycles whose values no output uses, and traces of every port in all twelve bench runs equal the RTL's, so no test at
the ports can catch them.
