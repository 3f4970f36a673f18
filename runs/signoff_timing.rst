Sign-off timing of the routed layout
====================================

We ran the sign-off's timing groups alone on the final layout of R2
(``signoff run signoff/pauillac_isp.toml --only slack,electrical,clocks``). The sign-off extracts the layout afresh
and times each mode at the slow, typical and fast corners with 5% derates. The verdict was SIGNOFF FAIL, on two
pins of the electrical group alone::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _125374_/A 2.566 ns (at most 2.507),
                 _125373_/Y 2.564 ns (at most 2.507)

The two pins are one net, a ``sg13g2_a22oi_1`` driving a long wire into a ``sg13g2_inv_4``. The flow's own
extraction put it just under the limit, so repair on the global routes left it. The route stage now repairs slew
and load with 10% of each limit in hand (R3). On R3 all three groups pass (SIGNOFF PARTIAL, 3 passed), and the same
pin reads 2.46 ns against 2.507 ns.

The figures below are those of R3, with R2's in brackets where they differ.

=============================== ================ ================ ================ ===============================
figure (ns unless given)        slow             typical          fast             worst end
=============================== ================ ================ ================ ===============================
setup, func                     +0.179 (+0.201)  +1.821 (+1.885)  +2.453 (+2.503)  SRAM read into its capture flop
hold, func                      +0.282 (+0.279)  +0.144 (+0.126)  +0.052 (+0.053)  bridge write data into ``u_imem``
setup, shift                    +5.228 (+5.177)  +6.171 (+6.144)  +6.726 (+6.710)
hold, shift                     +0.328 (+0.320)  +0.193 (+0.185)  +0.108 (+0.111)
clk mean arrival                2.487 (2.474)    1.573 (1.565)    1.065 (1.061)
hclk mean arrival               0.437            0.281            0.194
port register skew, clk         0.093 (0.088)                                      limit 0.5
clock-pin slew (ps)                              65 (57)                           limit 150, typical corner only
worst fanout                    8                8                8                limit 8
=============================== ================ ================ ================ ===============================

The sign-off's clock skew figure is 0.233 ns (0.221 ns). Recovery and removal pass at every corner, the least being
about 0.34 ns of removal at the fast corner on the ``hclk`` reset synchronizer's loads.

The worst setup path at the slow corner is still an SRAM read into its capture register, as in placement. With the
SRAM clock pins among the earliest sinks it keeps 0.179 ns. The worst hold end is an SRAM data input at the fast
corner, 0.052 ns against the 0.1 ns margin that the flow repairs to, because the sign-off's extraction reads the
wire a little faster than the flow's.

Not run here: every other group of the sign-off (function, equivalence, layout checks, DRC, LVS, power and IR drop).
