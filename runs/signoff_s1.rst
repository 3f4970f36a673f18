Whole sign-off run S1
=====================

S1 is the first whole run of the sign-off command on the full layout, run R11 of the flow (135,865 placed cells,
117,656 synthesized), from commit "Keep load data out of the branch decision in the core". It took 21 minutes on 12
cores. The verdict was SIGNOFF FAIL with 26 checks passed and three failed::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.009199 ns (at least 0), u_bridge.c_addr[2]$_DFFE_PP_/Q to
                 u_bridge.comp_rdata[2]$_DFFE_PP_/D; 1 of 28544 endpoints miss, by 0.009199 ns in all
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL pauillac_isp (not signed off): 26 passed; failed: mutants, structure, slack

Every layout and deck check passed (placement, grid, macros, antenna, routing, DRC, LVS), as did the bench, gate
simulation from random starts, coverage, equivalence, the RTL match, crossings, power, IR drop and the throughput
goals.

Causes and fixes:

* structure: the slave reads only ``ahb_htrans[1]``, since NONSEQ and SEQ are served alike. The bit joins the listed
  unread AHB inputs, with that reason.
* slack: the host read path from the bridge's address register through the control unit's read select, which takes
  in the coefficient registers' 64-way select in the south band, to the bridge's read-data register. The flow's own
  extraction read it at +0.317 ns, the sign-off's at -0.009 ns. The route stage now repairs setup to a margin of
  0.2 ns, and the flow's figure for that end rose above 0.64 ns.
* mutants: seven survivors in the general draw (address generator 3 at large widths, result writes through address
  generators 2 and 3, a hardware-loop fetch tag, one illegal opcode, a synchronizer's reset, the input skid
  register's tuser, and a coefficient write strobe that a read would also raise). Each gets a bench check.

Figures of S1:

============================== ===================== ==============================
figure                         value                 limit
============================== ===================== ==============================
setup slack, func, slow        -0.009 ns             >= 0
setup slack, func, typ / fast  +1.729 / +2.418 ns
hold slack, func, fast         +0.088 ns             >= 0
setup / hold slack, shift      +5.652 / +0.074 ns
clk mean arrival, slow / fast  2.615 / 1.092 ns
clock skew (sign-off's)        0.317 ns
clock-pin slew, typical        66 ps                 150 ps
power (workload)               66.8 mW
static IR drop                 0.14% (1.7 mV)        3%
lines / branches covered       100% / 99.6%          90%
mutants, general / control     76.7% / 70%           85% / 70%
router violations, DRC         0 / 0                 0
============================== ===================== ==============================

The IR figure feeds every TopMetal1 strap of the block along its whole length, the sign-off's default for block
pins. It does not model the chip's TopMetal2 straps as discrete feed points, so it is a lower bound; the
integration notes give the assumption that a chip grid must meet.
