Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. A second review of the plan added the
cases S1 to S6. Each row gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. "Open" means that the run
named has not been made yet or that the case still fails.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At frame start the window is not ready, the stall freezes the input
       writer and ``s_axis_tready`` stays low: deadlock on the first line.
     - serious
     - The input writer, the output drain, the stream ports and the host port
       run outside the stall. A condition waits only on them.
     - bench run ``test=backpressure`` (sensor starting late after reset)
   * - R2
     - After the last input beat, input empty freezes the mirrored border
       rows, so the last lines, ``tlast`` and the interrupt never leave.
     - serious
     - Input empty only for a load of a slot that is still filling. Border
       rows are mirrored through ROWMAP onto complete lines.
     - bench run ``test=backpressure`` (one frame, then an idle sensor)
   * - R3
     - A host read of ``u_dmem`` during a stall never runs, or replaces the
       SRAM output under a stalled core load.
     - serious
     - Own capture register for every memory port, never stalled. The host
       takes free cycles, or one forced by core hold after 8 cycles.
     - bench run ``test=host`` (reads during output-full stalls and a core
       load loop)
   * - R4
     - With toggle handshakes, ``rst_n`` alone replays the last host write,
       and ``hresetn`` alone makes the compute side run a phantom transfer.
     - serious
     - Four-phase bridge, re-arm after each reset, each side's view of the
       other reset starting asserted, ERROR for a caught transfer.
     - bench run ``test=reset_sweep``
   * - R5
     - One tap a lane-step gives bilinear two cycles a quad and constant hue
       five, below four pixels a cycle.
     - serious
     - Two taps a step through the ALU as pre-adder, ``LANES/4`` lanes a
       pixel, one colour plane a pass, constant hue in two passes.
     - bench run ``test=workload`` (FIGURE lines)
   * - R6
     - A signed 16x16 multiplier reads a gain of 0xFFFF as -1; an unsigned
       one turns a coefficient of -1.0 into a large positive product.
     - serious
     - 18 x 17 signed multiplier, coefficient zero- or sign-extended by CSGN,
       saturation by SAT.
     - bench runs ``test=arith`` (limits program, ``blcwb`` case) and
       ``test=workload`` (kernel case), against the model
   * - R7
     - The spine held 80 to 95% of its area while four channels were under
       10% full.
     - serious
     - Stacks against the north edge, 120 um channels, a full-width south
       band for the lanes.
     - placement runs P1 to P13 (runs): region utilization measured by the
       floorplan check; channels near 28%, the spine north 64 to 77%
   * - R8
     - Lanes in the channels need all taps and coefficients, about 2,430
       wires through a channel mouth of about 2,440 tracks.
     - serious
     - Operand selects beside the window, stages O and T, about 50 bits a
       lane.
     - global routes of R1 to R4 (runs): the worst crowding is under the
       inner corner of the east stack and in the operand selects, not at
       the channel mouths
   * - R9
     - A registered core hold that includes load-use misses timing by about
       1.1 ns.
     - serious
     - Load-use and branch interlocks stay inside the core.
     - bench run ``test=selftest``; the own stall-slack check (+1.675 ns at
       the slow corner on R3)
   * - R10
     - The outline was sized before scan and without halos, so the design
       would start near 69%.
     - serious
     - First outline 2500 x 2000 um; the outline at RTL freeze comes from the
       scan-inserted area with halos.
     - utilization of the scan-swapped placement: 59.1% at 12 lanes (P13)
   * - R11
     - ``sg13g2_slgcp_1`` reaches 150 ps of clock slew at about 35 fF; eight
       scan flops pass that.
     - serious
     - A clock gate drives a tree buffer, not more than six flops.
     - clock tree of R3: no gate drives a flop directly, clock-pin slew
       65 ps at the typical corner
   * - R12
     - The SRAM has no view at ``fast_1p32V_m40C``; a path built from the
       corner name finds nothing.
     - minor
     - The SRAM's fast view is taken by role.
     - sign-off timing of R3: fast-corner hold +0.052 ns, worst end an SRAM
       data input
   * - R13
     - ``rst_n`` near a clock edge during a store moves an SRAM enable inside
       its setup and hold window.
     - minor
     - Registers that drive SRAM enables have no asynchronous reset.
     - bench run ``test=reset_clk`` (``rst_n`` at random phases during stores)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Window not ready stalls the lanes and the result stage that would
       complete the row that pass 2 of constant hue waits for.
     - serious
     - Window not ready only for free slots of the input ring. A load of a
       result slot is held inside the core while result writes are in flight,
       so the pipeline drains.
     - bench run ``test=chue``
   * - S2
     - Asynchronous ``rst_n`` clears address and data registers inside the
       SRAM hold window, or raises an enable through the stall terms.
     - serious
     - ``rst_mem_n`` asserts on a clock edge and is a synchronous reset for
       every register feeding a memory input and for the stall conditions.
     - bench run ``test=reset_clk``; the reset paths are timed as ordinary
       synchronous paths
   * - S3
     - ``hresetn`` clears the bridge payload while the compute side still
       reads it, so a write can land at a mixed address.
     - serious
     - Payload registers have no reset and are reloaded only when the other
       side has let go.
     - bench run ``test=reset_sweep``
   * - S4
     - The sum of two bright taps overflows a 17-bit multiplier input.
     - serious
     - 18-bit signed ALU result into an 18 x 17 multiplier; headroom of 64
       full-scale products.
     - bench run ``test=arith``, case ``blcwb`` (raw 4000 at gain 10.0)
   * - S5
     - No constant can enter a lane, so black level cannot be subtracted.
     - serious
     - Operand B can be one of the constants K0 to K3.
     - bench run ``test=arith``, case ``blcwb`` (1000 to 936, 2000 to 1936)
   * - S6
     - Constant hue writes an intermediate plane and three output planes, so
       it sustains three output pixels a cycle, while the figure counts only
       one output line.
     - serious
     - The planes of an image line run as one loop. A load with WRAP at
       word 0 of its row ends a pass: it mirrors the right edge, keeps the
       word for the next pass in window columns that no tap reads, ends the
       plane line and moves the step entry on. Constant hue reads the raw
       line in window row 4, so its other-colour plane needs three MACs and
       one step a quad, and those pixels change by at most one. Its plane
       pass still runs between image lines, because writing the plane in an
       output step needs four MACs at some pixels, one more than the three
       lanes a pixel has, so over a frame constant hue gives 2.768 pixels a
       cycle. That part stays open (signoff/pending). Trial synthesis gave
       118,193 cells, 537 more than before.
     - bench run ``test=rates`` on 2,048-pixel lines: 4.000 pixels a cycle
       for bilinear, constant hue and median, line set-up 962 cycles for
       constant hue
