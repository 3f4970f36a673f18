Whole sign-off run S2
=====================

S2 is the second whole run of the sign-off command, on layout run R12 (the route stage repairing setup to a 0.2 ns
margin) and the bench with the checks added for S1's surviving mutants, at commit 11cad85. It took 20 minutes on 12
cores and gave::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pauillac_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after, for the three checks that failed in S1:

================================== ===================== =====================
figure                             S1 (R11)              S2 (R12)
================================== ===================== =====================
setup slack, func, slow            -0.009 ns             +0.111 ns
hold slack, func, fast             +0.088 ns             +0.069 ns
unread inputs not listed           1 (``ahb_htrans[0]``) 0
mutants caught, general / control  23 of 30 / 14 of 20   28 of 30 / 18 of 20
placed cells                       135,865               137,502
================================== ===================== =====================

Other figures of S2: clock-pin slew 74 ps at the typical corner, the sign-off's clock skew 0.285 ns, clk mean
arrival 2.620 ns at the slow corner, port register skew 0.149 ns, power 66.8 mW on the workload, static IR drop
0.15% (1.8 mV), 100% of lines and 99.6% of branches covered, zero router violations and DRC markers.

The project's own checks on the same layout (make checks) passed: clk insertion 2.603 ns slow and 1.126 ns fast,
skew 0.407 and 0.180 ns, the stall's worst slack +0.616 ns slow at 335 um from its launching register (farthest
enable 2,445 um away), 17 scan chains shifted, and no control output unknown after reset in the RTL or the final
netlist. The clock-slew script found no clock-path slew limit in the constraints and measured nothing.

Not run here: the kit's extra DRC rules (decks.extra_rules = false, as the sign-off does at a release of this
size), and a rebuild from a clean checkout. The IR figure feeds every TopMetal1 strap along its length and is a lower
bound.
