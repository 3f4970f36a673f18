Integration notes
=================

Pauillac-ISP is delivered as one flat hard macro, ``pauillac_isp``, for the
camera SoC on IHP SG13G2. It sits between the sensor receiver (west) and the
scaler (east), with the host fabric to the north. These notes give what the
chip needs to place, power, clock and time the block.

Views
-----

``make views`` builds the hand-off views from the routed database:

================== ============================================================
view               use
================== ============================================================
GDS                the layout, merged with the kit's cells and SRAMs
LEF                abstract with pins, obstructions and supply pins
Liberty            timing models at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
netlist            the final Verilog netlist, scan included
SPEF               extracted parasitics at the slow and fast corners
SDC                the block's constraints for the ``func`` and ``shift`` modes
================== ============================================================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that the fast view keeps
the fast clock-to-output times.

Outline and pins
----------------

The block is 2500 x 2000 um. Its pins are grouped by interface:

=============================================== ======== ================================
pins                                            edge     partner
=============================================== ======== ================================
``s_axis_*``                                    west     sensor receiver, abutted
``m_axis_*``                                    east     scaler, across the die
``ahb_*``, ``irq``, ``hclk``, ``hresetn``       north    host fabric
``clk``, ``rst_n``, ``test_mode``, ``scan_*``   south    clock, reset and test control
=============================================== ======== ================================

Signal routing uses Metal1 to TopMetal1. TopMetal2 is left to the chip.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS). The
chip's TopMetal2 grid feeds them where its straps cross ours. The block's
static drop figure (0.15% at 66.8 mW, sign-off run S2) feeds every TopMetal1
strap along its whole length, so it is a lower bound: it does not model the
chip's straps as discrete feed points. We plan for horizontal TopMetal2 straps
of the chip at most 100 um apart for each supply over the block, and have not
yet measured the drop with feed points at that pitch. The 3% limit of each
rail is the block's own; the chip's drop is counted separately.

Clocks and resets
-----------------

* ``clk`` (130 MHz) and ``hclk`` (75 MHz) are asynchronous to each other. The
  block's insertion delay on ``clk`` is at most 3.0 ns and its skew at most
  0.6 ns, so that the receiver and scaler can be balanced against it; the
  measured figures are in the README.
* ``rst_n`` and ``hresetn`` are asserted asynchronously and released through
  synchronizers inside the block. Each must stay low for at least four
  ``hclk`` cycles with both clocks running.
* The host side leaves reset two ``hclk`` edges after ``hresetn`` rises. The
  fabric must not start a transfer to the block in those two cycles.
* The sensor must start only after the firmware has set the input ring
  (about 32 ``clk`` cycles after CTRL.RUN).

Test
----

In the ``shift`` mode, ``test_mode`` and ``scan_en`` are held at 1 and both
clocks run at 25 MHz. There are 16 scan chains on ``clk`` and one on ``hclk``,
from ``scan_in[16:0]`` to ``scan_out[16:0]``. Every SRAM enable is forced low
while ``test_mode`` is 1, so scan never writes a memory. The SRAMs' BIST
inputs are tied off.
