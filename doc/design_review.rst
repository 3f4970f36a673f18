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

Release 1.2 review
------------------

Release 1.2 lays out the function of release 1.1 again with spare cells, at
the same outline and abstract. Its plan was read against the requirements,
the sign-off's notes and the released layout before the layout work, and the
five cases below were fixed in the plan. The run record Spare cells of
release 1.2 (see Runs) holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - Spares of 2% of the cell area, placed after global placement, push
       the core past the floorplan check's 70% and the spine north past its
       80%.
     - serious
     - About 1% in all, with each region's share stated in the
       specification (Spare cells). The caps are not changed.
     - floorplan check on layout N7: the logic 68.8% over the core and 78.8%
       in the spine north, 69.6% and 79.8% with the spares
   * - R15
     - A spare scan flop with clock and scan enable tied fails the scan
       checks, stops the stitcher, or, hung on the tree later, repeats ECO 1's
       runs E1 and E2 (skew 1.132 ns, hold -0.077 ns).
     - serious
     - Spare flops are clock sinks and chain members from the start, made in
       the scan stage after its first placement and before stitching. Their
       data and reset inputs are tied, at most 8 loads a tie cell.
     - own scan shift check on layout N7 (17 chains of 877 or 878 and 111
       flops), own clock check (``clk`` skew 0.387 ns slow, 0.167 ns fast),
       sign-off hold in both modes (run S21)
   * - R16
     - ECO 1's cells mapped to spares near their 1.1 places pass, while in
       the new placement the pins that they must join lie up to twice as far
       away.
     - serious
     - Each of ECO 1's cells is mapped against the 1.2 positions of the
       registers and ports that it would join, found by name.
     - ``make spare-map`` on layout N7: all 23 cells within 200 um, and no
       kind ran short
   * - R17
     - A marker of the kit's extra DRC rules listed in signoff/pending breaks
       every normal and release run, which leave those rules out, since a
       row under which nothing fails is an error.
     - serious
     - Every marker is fixed. One that stays is written as open in the run
       record and the README, never in the pending list.
     - the sign-off run with the extra rules on the 1.2 GDS (run S21, layout
       N7): 862 rules against 590 without them, no marker; run S20 on layout
       N4 found none either
   * - R18
     - A spare distance budgeted as one route plus a gate leaves a fix short,
       because a spare between a driver and its load adds a route out and
       back, and a straight-line distance understates the route.
     - serious
     - The bound d is Manhattan and the budget is 2d of Metal2 to Metal5 plus
       one gate against the slack of the paths that fixes touch
       (specification, Spare cells).
     - ``make spare-report`` on layout N7 (d = 200 um): at most 172 um to a
       spare gate, 189 um to a spare of each master, 178 um to a spare
       ``clk`` flop, 148 um from an ``hclk`` register to a spare ``hclk``
       flop

Release 1.3 review
------------------

Release 1.3 is release 1.2 with ECO 2, CTRL bit 3 (HOLD_ON_ERROR), made in
metal only on the 1.2 layout from its spare cells. Its plan was read against
the requirements, the sign-off's notes, the 1.2 RTL and the 1.2 records before
the work, and the five cases below were fixed in the plan. The run record
ECO 2 (see Runs) holds the figures, with the layout runs M1 to M4 and the
sign-off runs from S24. The ECO's make targets named below build from tag
``v1.3``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The frozen table's layer list holds the layers that it names. Listing
       the layers that the ECO changes fails the check on every new wire,
       while TopMetal1, which must not change, goes unchecked.
     - serious
     - The list names every layer that must stay: TopVia1, TopMetal1,
       TopVia2 and TopMetal2. The changed nets are routed again whole, with
       their new wires on Metal1 to Metal3, but seven of them had wires on
       Metal4 and three on Metal5 in release 1.2, which go; so Metal1 to
       Metal5 and Via1 to Via4 are the changed masks.
     - the ECO's frozen check in S25 (every kept item and the four layers
       unchanged), and the changed masks in the ECO 2 record
   * - R20
     - ERROR is write-1-to-clear: a host that releases the hold by writing 0
       to ERROR leaves every bit set and the core held for good.
     - serious
     - The interface (Holding the core on an error) releases the core by a
       write of 1 to each set ERROR bit, or by CTRL with bit 3 at 0 and RUN
       at 1.
     - bench run ``test=hold_on_error`` (``hold_basics``: writes that do
       not release, release by clearing every set bit, release by CTRL
       without bit 3 after RESTART), in S25
   * - R21
     - A diff of the patched synthesis against the 1.2 netlist covers nearly
       every gate and uses masters that no spare stocks (``a22oi``,
       ``nand2b``), so the ECO would need a new cell and the base layers
       would change.
     - serious
     - The patch is the fan-in of the registers whose next state changes,
       found by name in the 1.2 netlist and written in stocked spare masters
       (an ``and4`` and an inverter stand in for a ``nand4``), and proved
       against the patched RTL's synthesis.
     - the sign-off's equiv and frozen checks in S25 (cells added, removed,
       moved and resized 0), ``make eq-eco2`` (the ECO netlist against the
       patched RTL) and ``make eq-eco2-base`` (the patched synthesis with the
       bit tied to 0 against release 1.2's RTL, and not equal untied)
   * - R22
     - A spare flop joined to the raw ``rst_n`` port fails the reset
       crossing scheme and equivalence (the control registers reset from the
       synchronized ``rst_clk_n``), has no removal check, and lies 1,200 um
       from the pin.
     - serious
     - RESET_B joins a free load of the ``rst_clk_n`` tree beside the control
       registers (the net of ``u_ctrl.run``'s reset pin, 6 to 7 loads).
     - the sign-off's crossings, equiv and slack (removal) checks in S25, and
       the reset check on the ECO netlist: CTRL reads 0 with bit 3 clear after
       both resets
   * - R23
     - A long new net on low layers into a small spare input breaks the
       antenna rule, and the flow's repair inserts a diode: a new cell.
     - serious
     - No antenna repair in the ECO's scripts; a violation would be fixed by
       a layer jump beside the gate or a spare buffer, and the antenna check
       runs in the ECO's finish stage before the sign-off.
     - the finish stage of M3 (no net over the antenna rule) and the
       sign-off's antenna and frozen checks in S25

Minor points taken into the plan: the new bit's write data also drives SRAM
data inputs, so the mapping taps a leaf of ``c_wdata[3]``'s tree that reaches
no SRAM pin, and the record lists the fast-corner hold at every SRAM pin
within four cells behind a changed net; each spare stage on the core-hold
path is budgeted with its own route out and back (the core-hold copies keep
1.26 ns or more of setup at the slow corner); the tie nets that lose a spare
input count among the rerouted nets; and RESTART after an illegal-instruction
halt with the bit on, and a reset of one domain while held, have outcomes in
the interface (Holding the core on an error) and runs in the bench
(``hold_illegal``, ``hold_host_reset``, ``hold_step_error``).

Release 1.4 review
------------------

Release 1.4 recovers power: release 1.3's function laid out again at the
same abstract with at least 15% less power on the sign-off's workload, with
the bench locked. Its plan was read against the requirements, the
sign-off's notes, the 1.3 RTL, firmware, scripts and records before any
change, and the four cases below were fixed in the plan. The run record
Power recovery (see Runs) holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - A gate that stops the window, lanes, median and reduce while no step
       is in flight also stops their set-up writes, which the firmware makes
       exactly then (PTAB, PCFG of K0 and THRESH, PRD clearing the
       statistics): every lane keeps its reset entry and the workload's
       first case mismatches the model.
     - serious
     - No unit-wide gate. Each new gate stands in front of one register
       group and opens on exactly the load enable that the group still
       decodes, so a set-up write opens the gate of the register that it
       writes (the statistics gates open on the STATC clear), and THRESH,
       K0, the step tables and the coefficients keep the clocks they had.
     - every bench run on the RTL and on both netlists in the sign-off of
       release 1.4; ``make check-power-gates`` (an edge in every cycle
       with a load, none in any other)
   * - R25
     - A core gate closed while the core is held with no host access
       pending swallows RESTART: the CTRL write's one-cycle ``restart``
       pulse finds no clock edge, PC stays where the core was held, and the
       bench's ``hold_on_error`` run fails.
     - serious
     - No gate for the core as a whole. In the core only the register file
       gets gates, one a register, each opening on a write to that register;
       RESTART, STEP, host memory accesses, the hold's release and the
       synchronous resets reach the core's registers on the free clock as
       before.
     - bench run ``short_lines,hold_on_error`` on the RTL and both
       netlists; the reset runs at the minimum length
   * - R26
     - The synthesis script's clock gating can use only ``sg13g2_slgcp_1``
       and leaves its test pin open, so a gate follows its functional
       enable in shift mode and the register file's 992 flops miss shift
       edges.
     - serious
     - New gates only in the RTL, through ``isp_clock_gate`` with the test
       enable on ``scan_en``; the synthesis script infers none.
     - ``make check-scan-shift`` through every chain; the sign-off's shift
       mode
   * - R27
     - With ECO 2 leaving the main line, CI's splice cases have no map DEF
       or changed-net list and the LEF check has no release 1.2 LEF in a
       clean checkout, so CI and ``make signoff`` fail.
     - serious
     - The splice cases leave CI until the next metal-only change, which
       gives them a mapped DEF and a changed-net list (``make splice-cases``
       takes both on the command line); release 1.2's LEF is kept in
       ``signoff/`` with the commit and command that made it, and ``make
       lef-check`` compares against it.
     - CI from a clean clone; ``make lef-check`` in ``make signoff``

Minor points taken into the plan: the target is stated on one basis, 56.8 mW,
15% below release 1.3's 66.93 mW (run S27), and the reference layout is used
for the breakdown only; the streaming figure uses the ``rates`` run's
full-width bilinear frame over a window in ns that is the same on both
layouts; and a stuck-on fault in a power-only enable changes no port, so
such a survivor is answered by an own check on the RTL and listed.

Release 1.5 review
------------------

Release 1.5 is the 140 MHz speed grade of release 1.4's function at the same
abstract, with the limits at 7.143 ns and the bench locked. Its plan was read
against the requirements, the sign-off's notes, the SRAM and cell timing
models, the 1.4 constraints, scripts and records before any change, and the
four cases below were fixed in the plan. The run record Speed grade (see
Runs) holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - The limits bound the longest ``set_max_delay`` in any mode to one
       compute period, now 7.143 ns, while both SDCs bounded the reset
       inputs and both crossings at 7.692 ns, so the constraint check failed
       in both modes at every early and full run.
     - serious
     - The three functional and two shift bounds are 7.143 ns, with the new
       period and uncertainty, and nothing else in the SDCs changed.
     - ``signoff run --early`` before the first layout; the constraint check
       of the full sign-off in both modes
   * - R29
     - A skew figure that counts the clock-gate pins cannot meet 0.6 ns: the
       tree clocks the gates about 0.7 ns ahead of their flops on purpose
       (ECO 1's run E1 rose from 0.398 to 1.132 ns when flops hung on a
       gate's leaf net).
     - serious
     - Skew is taken over the flops and the SRAM clock pins, as the
       specification defines it (Clock tree); the gate arrivals are reported
       apart with their enable slacks.
     - own clock insertion and skew check at both corners
   * - R30
     - An SRAM clock lead sized from 6.4 to 6.7 ns of read delay fails: the
       sign-off derates the macro by 5% (6.74 to 7.06 ns) and the capture
       scan flop needs about 0.32 ns of setup, against 7.143 - 0.214 =
       6.929 ns, so the lead must be about 0.15 to 0.45 ns plus the derate
       on the divergent clock paths, close to the skew cap with the flops'
       spread, and it comes out of the paths into the SRAM.
     - serious
     - The SRAM read budget counts the derated macro delay, the flop's
       setup, the uncertainty and the clock derate (specification, Timing);
       the lead and the flops' spread share the 0.6 ns skew cap; the paths
       into the SRAM are budgeted with the lead.
     - the sign-off's setup at slow on the capture registers and the SRAM
       inputs; own skew and stall checks
   * - R31
     - The power windows were in ns of a 7.692 ns run. At 7.143 ns the frame
       lasts 73.9 us instead of 79.6 us and starts earlier, so the 1.4
       window averages about 795 cycles of set-up into the frame and divides
       by the wrong time.
     - serious
     - The windows are derived again from a run at 7.143 ns with the
       sign-off's seed by ``make power-windows-derive``, which checks that
       the frame spans its 10,345 cycles.
     - the streaming power run at 140 MHz and its cycle count

Minor points taken into the plan: a fallback to a longer period cannot sign
off under the locked limits and would relax the target, so on a miss the SDC
stays at 7.143 ns and the negative slack is listed with its cause; the record
of figures is renewed by a ``--record`` run at the new period before the
clean-checkout run; and the flow's one extraction for both corners may not
follow the sign-off's per-corner extractions, so the correlation is shown at
each corner with any residual stated.

Surviving mutants
-----------------

Two control mutants survive the sign-off's mutant check in every run since
release 1.0. Neither changes an output port in any bench run, and the bench
sees only the ports, because the sign-off also runs it on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mutant
     - what it changes
     - covered by
   * - lane 1 clock-gate enable stuck on (``isp_lane``, ``|lane_step``
       stuck at 1)
     - The gated clock of lane 1 runs in cycles without a lane step. Nothing
       is seen at the ports, but the gate is a power function.
     - own check ``make check-clock-gate`` on the RTL: for every lane, no
       rising edge of its gated clock in any cycle without a moving lane step
       and exactly one in every cycle with one. It fails on its case (the
       mutant on lane 1) with 67 edges in 1,117 idle cycles.
   * - core ``rs1`` capture during a wait taken in every cycle
       (``isp_core``, ``!stall && ex_wait`` stuck at 1)
     - No program can make it change a port, a register that the host reads
       or a memory. Under a stall every source of the forwarded operands
       holds (the MEM and WB results load only without stall, and the load
       data sits in the WB hold register), so the register loads exactly the
       operand that the design still forwards when EX next reads it. Without
       a stall and without a wait, EX either retires its instruction or holds
       a bubble, and EX becomes valid again only on an edge that reloads the
       register from ID, while a bubble's operands reach no write, memory
       access or forward. The control operands differ from the forwarded ones
       only with a load in WB, and the MEM2 interlock keeps a branch, JALR or
       LP.SETUP out of EX then. The one exception, an illegal instruction with
       the JALR opcode, halts the core and redirects a fetch that RESTART or
       ``rst_n`` clears before it is used.
     - no test can see it. In scratch runs whose files are not kept in the
       project, three lemmas of this argument were proved by k-induction on a
       copy of ``isp_core`` (depth 8), and a lockstep simulation of the core
       against the mutant over 9 random programs of 1 to 2 million cycles
       found no difference where a result takes effect. A two-copy proof of
       the whole core did not finish. The rest rests on reading the RTL.

A probe of the mutant check with a draw other than the configured one left
five more mutants alive in the bench of release 1.2. The sign-off's own draw
does not pick them, so its mutant check passes either way. The bench of
release 1.3 (the ECO's bench patch) kills each of them in the ``arith`` run;
the bench of release 1.2 (``tb/``) stays as released, without these tests.
The mutants were rebuilt by hand in scratch copies of the RTL, on one copy
of each repeated unit that the old bench let through, and each passed the old
bench in all twelve runs and failed the new one:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mutant (copy used)
     - new test in run ``arith``
     - first failure on the mutant
   * - window row bit 155 stuck at 1 (``isp_window``, row 1)
     - ``test_window_taps``: every tap through every lane, at two windows
       that hold each pixel and its inverse
     - beat 5 of line 0: a pixel reads 0x27EA for 0x0FEA
   * - ``entry_load`` inverted (``isp_window``, the signed-coefficient field
       of lane 5)
     - ``test_window_taps``, last round: entries that differ from the zero
       entry in every field, one lane group at a time
     - beat 66 of line 8
   * - ``core_idx_q == 6'(i)`` stuck at 1 (``isp_coef``, register 9)
     - ``test_core_coefficients``: PCOEF writes of registers 21 and 42, with
       all 64 read back after each
     - coefficient 9 reads 0x0000C35A after the core write of 21
   * - ``y_left != '0`` stuck at 1 (``isp_agu``, generator 1)
     - ``test_generator_frames``: each generator over a whole frame of
       height 4 and the first word after its wrap
     - beat 17 of line 1
   * - a bit of the constant in ``y_left - 10'd1`` flipped (``isp_agu``,
       bit 1, generator 1)
     - ``test_generator_frames``
     - beat 13 of line 1

With switchable copies the new tests also killed the mutant in every other
copy tried: all rows and the tap-readable columns 2 to 9 for the window bit,
all 64 registers, all four generators with every bit of the constant, and
all 12 lanes for each entry field. Not checked: the sign-off's mutant check
with these draws (its draws are inferred from the copies that survive the old
bench), window columns 0, 1, 10 and 11, which only the WRAP pass reaches, and
any lane count but 12.
