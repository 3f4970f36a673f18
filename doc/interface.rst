Pauillac-ISP interface
======================

Pauillac-ISP is the programmable image-pipeline processor between the sensor
receiver and the scaler. Raw Bayer pixels arrive on a 64-bit AXI4-Stream input,
are held in eight line buffers, pass through a five-row window into a SIMD
array of ``LANES`` lanes or a median network, and leave on a 64-bit
AXI4-Stream output. An RV32I core runs the firmware and issues one pixel step
per cycle. The host loads firmware, writes coefficients and reads results over
AHB-Lite.

This document gives what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model.

Ports
-----

=================== ===== ====== ======================================================
port                dir   clock  function
=================== ===== ====== ======================================================
``clk``             in           compute clock, 140 MHz
``rst_n``           in           compute reset, active low, asynchronous assertion
``hclk``            in           fabric clock, 75 MHz, asynchronous to ``clk``
``hresetn``         in           fabric reset, active low, asynchronous assertion
``s_axis_tdata``    in    clk    64 bits, four pixels, pixel 0 in bits 15:0
``s_axis_tvalid``   in    clk
``s_axis_tready``   out   clk
``s_axis_tlast``    in    clk    last beat of a line
``s_axis_tuser``    in    clk    first beat of a frame
``m_axis_tdata``    out   clk    64 bits, four pixels, pixel 0 in bits 15:0
``m_axis_tvalid``   out   clk
``m_axis_tready``   in    clk
``m_axis_tlast``    out   clk    last beat of an output line
``m_axis_tuser``    out   clk    first beat of a frame
``ahb_hsel``        in    hclk
``ahb_haddr``       in    hclk   16 bits
``ahb_hwrite``      in    hclk
``ahb_htrans``      in    hclk   2 bits
``ahb_hsize``       in    hclk   3 bits
``ahb_hburst``      in    hclk   3 bits, not used
``ahb_hprot``       in    hclk   4 bits, not used
``ahb_hmastlock``   in    hclk   not used
``ahb_hwdata``      in    hclk   32 bits
``ahb_hready``      in    hclk
``ahb_hrdata``      out   hclk   32 bits
``ahb_hreadyout``   out   hclk
``ahb_hresp``       out   hclk
``irq``             out   hclk   level, active high
``test_mode``       in           0 in operation
``scan_en``         in           0 in operation
``scan_in``         in           17 bits, scan chain inputs
``scan_out``        out          17 bits, scan chain outputs, 0 in the RTL
=================== ===== ====== ======================================================

Unused inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) are ignored.
Scan chains are stitched after synthesis. In the RTL the scan inputs are read by
nothing and the scan outputs are tied low.

Pixel streams
-------------

Pixels are 16-bit containers. Raw sensor pixels are 12-bit unsigned. A line
has ``W`` pixels, a multiple of four from 8 to 2,048, so a line is ``W/4``
beats and no beat is partial.

* The input accepts a beat when ``s_axis_tvalid`` and ``s_axis_tready`` are
  both high. ``s_axis_tlast`` ends the line. ``s_axis_tuser`` on the first
  beat of a line marks the first line of a frame and is recorded with the line.
* The output holds ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser``
  stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.
  ``m_axis_tvalid`` never falls without a transfer, except in reset.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low while the compute domain is
  in reset.
* What the output carries (planes, ``tlast`` and ``tuser``) is set by the
  firmware through the flags of its pixel steps. The shipped programs frame
  their output as given under Firmware programs.

Lines of four pixels
~~~~~~~~~~~~~~~~~~~~

A line of one beat is below the minimum width, and the shipped programs do
not process it, but the input takes it like any other line. The input writer
stores the beat in word 0 of the next ring slot once that slot is free, marks
the slot full and records the beat's ``s_axis_tuser`` in SOF. This holds as
well for a beat that has waited in the input skid buffer while the ring was
full.

Release 1.1 flags such a line in ERROR bit 5. The bit is set at the rising
``clk`` edge at which the input accepts a beat with ``s_axis_tlast`` high that
is the first beat of its line. The first beat of a line is the first beat
accepted after ``rst_n``, or the first after an accepted beat with
``s_axis_tlast``. A RING write does not change which beat is first. The bit
is set when the beat is accepted at the port, also when the beat then waits
in the skid buffer. Like every ERROR bit it sets IRQ_STATUS.ERROR, and
``irq`` when that bit is enabled. The line is taken and stored exactly as in
release 1.0, which sets no ERROR bit for it.

Host port
---------

The AHB-Lite slave runs on ``hclk``. It accepts 32-bit transfers
(``ahb_hsize`` = 2) at word-aligned addresses. IDLE and BUSY transfers get a
zero-wait OKAY. A NONSEQ or SEQ transfer is served on its own; burst type is
ignored. Every access that reaches the compute domain waits with
``ahb_hreadyout`` low until the compute side has answered, so reads and writes
take a variable number of cycles (about 8 to 20 ``hclk`` cycles when the
compute side is free).

An ERROR response is the two-cycle response of AHB-Lite: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. A read that gets ERROR returns
zero. A write that gets ERROR has no effect, except a write caught by a reset
(see Resets), which may or may not have been done.

ERROR is returned for:

* a size other than a word, or an address that is not word-aligned;
* an address outside the map below;
* any access to the compute domain while ``rst_n`` holds it in reset, or that
  was in progress when either reset was asserted (see Resets).

Address map
~~~~~~~~~~~

=============== ========= ============================================================
address         space     contents
=============== ========= ============================================================
0x0000-0x0FFF   imem      1,024 instructions, word ``n`` at ``4n``
0x1000-0x1FFF   dmem      4 KB of data and statistics, the core's data memory
0x2000-0x20FC   coef      64 coefficient registers, one a word, bits 15:0
0x3000-0x303C   ctrl      control and status registers below
=============== ========= ============================================================

Reads of a coefficient return it zero-extended. Writes keep bits 15:0.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All are in the compute domain except ``HOST_STATUS``.

========= ============== ====== ========================================================
address   name           access fields
========= ============== ====== ========================================================
0x3000    CTRL           rw     bit 0 RUN: 1 lets the core run, 0 holds it (core hold).
                                bit 1 STEP: write 1 while RUN is 0 to release the
                                core hold for one ``clk`` cycle; reads 0.
                                bit 2 RESTART: write 1 to set the PC to 0 and clear
                                the halt state; reads 0.
                                bit 3 HOLD_ON_ERROR: 1 holds the core while any ERROR
                                bit is set (see Holding the core on an error). 0 after
                                ``rst_n``. Added in release 1.3, reads 0 in release 1.2.
0x3004    STATUS         ro     bit 0 running (RUN and not halted).
                                bit 1 halted (EBREAK, ECALL or an illegal instruction).
                                bit 2 pixel pipeline busy.
                                bits 7:4 stall conditions now: bit 7 input empty,
                                bit 6 output full, bit 5 window not ready, bit 4
                                core hold, which includes the hold on an error.
                                bits 23:16 slot full flags (slot ``n`` in bit 16+n).
0x3008    IRQ_STATUS     rw1c   bit 0 DONE (core halted), bit 1 ERROR (any ERROR bit
                                set), bit 2 SOFT (PIRQ executed).
0x300C    IRQ_ENABLE     rw     one enable for each IRQ_STATUS bit.
0x3010    PC             ro     program counter of the instruction in the execute stage;
                                after a halt, the address of the EBREAK, ECALL or
                                illegal instruction.
0x3014    ERROR          rw1c   bit 0 illegal instruction, bit 1 line-buffer port
                                conflict, bit 2 window read of an incomplete result
                                line, bit 3 input line longer than 2,048 pixels,
                                bit 4 free of a slot that the input writer is filling,
                                bit 5 input line below the minimum width (added in
                                release 1.1, reads 0 in release 1.0).
0x3018    ID             ro     0x5049_0000 + ``LANES``.
0x301C    CYCLES         ro     free-running ``clk`` cycle count since reset, 32 bits.
0x303C    HOST_STATUS    ro     ``hclk`` domain. bit 0: the compute domain is in reset,
                                as the host side sees it. Never gets ERROR.
========= ============== ====== ========================================================

Unlisted addresses and bits read 0, and writes to them are ignored.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, seen
through a two-flop synchronizer, so it follows a change with a latency of two
to three ``hclk`` cycles.

Holding the core on an error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds CTRL bit 3 (HOLD_ON_ERROR). With the bit at 0 the block
behaves exactly as in release 1.2. While the bit is 1 and any ERROR bit is
set, the core is held exactly as with RUN at 0. The core-hold condition is
raised, the pixel pipeline stops with the core, STATUS bit 4 reads 1 and PC
holds the instruction in the execute stage. The input writer, the output drain
and the host port run on, as in every stall. The hold changes no other
register. CTRL.RUN and STATUS bit 0 keep their values, so STATUS bit 0 reads 1
while a running core is held on an error.

Pixel steps in flight stay where they are, and STATUS bit 2 stays 1 while any
are held. Instructions that have left the execute stage but not completed
wait as well and complete after the release. A store that leaves the execute
stage in the last cycle before the hold therefore writes ``dmem`` only after
the release.

The host releases the core in either of two ways:

* It writes 1 to every set ERROR bit (0x3F clears them all). ERROR is
  write-1-to-clear, so a write of 0 leaves the core held. A write to
  IRQ_STATUS does not release it, because IRQ_STATUS.ERROR only follows the
  ERROR bits.
* It writes CTRL with bit 3 at 0 and RUN at 1. The ERROR bits stay set.

Every CTRL write sets RUN, STEP, RESTART and bit 3 together. A host that keeps
the hold on therefore writes bit 3 in every CTRL write, for example 0xD in
place of 0x5 to restart and run.

The hold is a registered stall condition like the other three. Cycles are
counted as in the table of requests that meet, from the cycle in which the
compute side performs a host access.

* An ERROR bit that is set while bit 3 is 1 holds the core from the second
  cycle in which the bit reads 1. One more instruction can leave the execute
  stage in the first of those cycles.
* A CTRL write of bit 3 at 1 while an ERROR bit is set holds the core from the
  second cycle after the write, as a write of RUN at 0 does. One more
  instruction can leave the execute stage in the cycle after the write.
* After the write that releases the core, an instruction can leave the
  execute stage again from the second cycle after the write.

For an error caused by an instruction, the table gives the number of
instructions that can leave the execute stage after it, counted from the cycle
in which it left the execute stage. PC then holds the instruction after the
last of them, or for bit 0 the illegal instruction itself. The number is a
maximum, and it is reached when the instructions that follow leave without a
bubble or another stall.

========= ============================================ =========================
ERROR bit the bit reads 1 from                         instructions after it
========= ============================================ =========================
0         the second cycle after the illegal           none, because the core
          instruction leaves the execute stage         halts at once
1         the third cycle after a step leaves the      3
          execute stage, when its window load meets a
          write on the same line buffer
2         the second cycle after the step leaves the   2
          execute stage
4         the second cycle after the PCFG of FREE      1, after the PCFG's own
          leaves the execute stage                     cycle of core hold
========= ============================================ =========================

The other errors are raised by the pixel side, and for them the first rule
above gives the count. Bit 1 is raised there when the input writer and the
result writer meet. Bit 3 reads 1 from the third cycle after the input
accepts a beat beyond 2,048 pixels of its line, and bit 5 from the cycle after
the input accepts its one-beat line.

Requests that meet
~~~~~~~~~~~~~~~~~~

===================================== ==================================================
case                                  outcome
===================================== ==================================================
host and core on ``imem`` or ``dmem`` The core has the port. The host access waits for a
                                      cycle in which the core does not use that memory.
                                      After 8 cycles without one the host side raises
                                      core hold for one cycle and takes that cycle.
                                      The host therefore always completes, and a core
                                      access and a host access to one word are done in
                                      the order the memory sees them. The firmware sees
                                      a host write at an unspecified instruction.
host and core write one coefficient   Both land, the core's first, so the host's value
in the same cycle                     stands.
host reads a coefficient that the     The read returns the value before a PCOEF done in
core writes (PCOEF)                   the cycle of the read or the cycle before, and the
                                      value after an earlier one.
host writes a coefficient that a      The order is free: steps issued before or after
pixel step in flight reads            the write may use either value. Write coefficients
                                      while the pixel pipeline is idle.
host writes CTRL while the core runs  Takes effect in the next ``clk`` cycle.
two ports on one line buffer in one   A programming error. The input writer wins, then
cycle                                 the result writer, then the window load. The
                                      losing access is dropped and ERROR bit 1 is set.
configuration write (PCFG) that the   The write takes effect for every later step. It
pixel side reads                      raises core hold for one cycle so that the stall
                                      conditions are recomputed from the new value.
                                      Steps issued before a PCFG of K0 to K3, THRESH or
                                      RESULT may use the new value; a PSYNC before the
                                      PCFG keeps the old one for them.
PTAB or PCOEF while steps are in      The core first waits until the pixel pipeline is
flight                                empty, so earlier steps use the old entries.
host writes 1 to an ERROR bit in the  The new event wins over the clear, so the bit
cycle in which its event occurs       stays set. This holds for every ERROR bit, and
                                      for IRQ_STATUS DONE and SOFT. A one-beat line
                                      accepted in the cycle of a write that clears
                                      bit 5 leaves bit 5 set.
host reads ERROR in the cycle in      The read returns ERROR as it stands after that
which a one-beat line is accepted     cycle, so bit 5 is set. An event in a later
                                      cycle is not in the value read.
host clears ERROR in the cycle of a   The new event wins over the clear, so an ERROR bit
new error event, with CTRL bit 3 at 1 stays set and the core stays held without a free
                                      cycle. An over-long input line sets ERROR bit 3
                                      again with every further beat, so a clear in the
                                      cycle of such a beat does not release the core,
                                      and one between two beats releases it only until
                                      the next (the rules under Holding the core on an
                                      error give the cycles). The host
                                      releases it with CTRL bit 3 at 0, or clears
                                      ERROR after the line's last beat.
host writes CTRL with bit 3 at 1      The core is held as after a write of RUN at 0, in
while an ERROR bit is set             the cycles given under Holding the core on an
                                      error.
STEP while the core is held on an     With bit 3 at 1 in the same write, no instruction
error                                 is executed. The write leaves RUN at 0, so the
                                      core stays held after ERROR is cleared, until a
                                      write of RUN at 1. With bit 3 at 0 the write
                                      clears the bit and the core steps one
                                      instruction as in release 1.2. The ERROR bits
                                      stay set.
RESTART while the core is held on an  PC is set to 0 and the halt state is cleared,
error                                 and the core stays held. The steps in the pixel
                                      pipeline and the instructions past the execute
                                      stage are kept, and they complete after the
                                      release, ahead of the restarted program.
illegal instruction with CTRL bit 3   The core halts at once as in release 1.2, and
at 1                                  ERROR bit 0 then holds it as well. Steps still in
                                      the pixel pipeline stop there, with STATUS bit 2
                                      at 1. PC holds the illegal instruction.
RESTART after an illegal-instruction  The host first writes 1 to every set ERROR bit
halt with CTRL bit 3 at 1             and waits until STATUS bit 2 reads 0, so that the
                                      steps of the failed frame leave the pixel
                                      pipeline while the core stays halted. It then
                                      writes CTRL with RESTART, RUN and bit 3 (0xD).
                                      A RESTART while ERROR is still set leaves those
                                      steps in the pipeline, and they complete after
                                      the release, ahead of the new frame.
host reads or writes ``imem`` or      The held core uses neither memory, so the access
``dmem`` while the core is held on    is served without waiting and never needs the
an error                              forced cycle. An access that was waiting when the
                                      hold began is done in the first held cycle. The
                                      forced cycle only adds core hold and never
                                      releases a held core.
``rst_n`` alone while the core is     The reset clears bit 3, ERROR and the pixel
held on an error                      pipeline, so the held state and the steps in
                                      flight are lost. The core is then held at PC 0
                                      by RUN at 0, as after every ``rst_n``, and the
                                      host sets bit 3 again if it wants the hold.
``hresetn`` alone while the core is   The compute side keeps bit 3, ERROR and the hold.
held on an error                      A releasing write caught by the reset may or may
                                      not have been done, so the host reads ERROR and
                                      STATUS once the bridge has re-armed.
===================================== ==================================================

The compute side performs each host access in one ``clk`` cycle, and that is
the cycle meant in the table above. A register write takes effect at the end
of it, and a read returns the registers as they stand after it, except that a
coefficient read misses a PCOEF of its own cycle and of the cycle before. A
host read and a host write whose address phases start at the same phase of
``hclk`` against ``clk``, each with the bridge idle, are performed the same
number of ``clk`` cycles after the address phase, because both take the same
request path through the bridge.

Core
----

The core is RV32I with two nested hardware loops and the custom-0 and custom-1
instructions below. There are no CSRs, interrupts or exceptions: CSR
instructions, SYSTEM instructions other than EBREAK and ECALL, and undefined
encodings are illegal. FENCE and FENCE.I are executed as no-ops.

* After ``rst_n`` the core is held (CTRL.RUN = 0) with PC 0.
* EBREAK and ECALL wait until the pixel pipeline is empty, then halt the core:
  STATUS.halted and IRQ_STATUS.DONE are set. An illegal instruction halts the
  core at once and sets ERROR bit 0 and IRQ_STATUS.ERROR.
* A halted core restarts from PC 0 with CTRL.RESTART, then CTRL.RUN.
  RESTART also clears both loop counts. RESTART and both resets leave x1 to
  x31 as they are.
* The program counter is 12 bits wide. PC reads it zero-extended, and AUIPC
  and the link of JAL and JALR use it, so the link of a jump at 0xFFC is
  0x1000.
* An instruction that uses a load result waits two cycles if it directly
  follows the load, one cycle if it is the second instruction after the load,
  and not at all after that. A branch, JALR or LP.SETUP waits one cycle more:
  three, two and one cycles as the first, second and third instruction after
  the load. Every other result is forwarded, so no other instruction waits.
* A taken branch or jump takes four cycles (three bubbles).
* Instructions are fetched from ``imem`` at byte addresses 0x000 to 0xFFF
  (address bits above 11 are ignored). Loads and stores go to ``dmem``, and use
  address bits 11:0 only, so the firmware's data at 0x1000 aliases to offset 0.
* Loads and stores are aligned down to their size (bits below the size are
  ignored). Byte and halfword stores write only their bytes.

Hardware loops
~~~~~~~~~~~~~~

Two loops, 0 (inner) and 1 (outer), each with a start, an end and a count.
``LP.SETUP`` sets a loop: its body is the ``N`` instructions after it, run
``rs1`` times. When the instruction at the loop's end completes with a count
above 1, the next instruction is the loop's start and the count drops by one.
With a count of 1 the loop ends and the count becomes 0. A loop with count 0 is
inactive. There is no cycle lost at the loop end.

Rules for the firmware:

* ``rs1`` must be at least 1. A count of 0 is taken as 1.
* A nested inner loop ends before the outer loop's last instruction.
* The last instruction of a loop body is not a branch, jump, LP.SETUP or
  EBREAK.
* ``LP.SETUP`` takes four cycles (the fetch is restarted after it).

Both loops ending on one instruction
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rules above exclude it, but the outcome is fixed. While loop 0 is active,
it alone takes the shared end. The instruction then loops back to loop 0's
start, or with a count of 1 ends loop 0, and loop 1's count stays as it was.
Once loop 0 has ended, execution goes on after the end with loop 1 still
active. The next time the instruction completes with loop 0 inactive, it is
loop 1's end as usual.

Custom-1 instructions (opcode 0x2B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written in I or R form. ``imm`` is bits 31:20.

======== ======= =================================================================
funct3   name    effect
======== ======= =================================================================
0        LPSETUP loop ``rd[0]`` (bit 7): start = pc + 4, end = pc + 4 x imm,
                 count = ``rs1``. imm must be 1 to 4095; imm 0 is illegal. No
                 register is written.
1        PCFG    pixel configuration register ``imm`` = ``rs1`` (table below).
2        PRD     ``rd`` = pixel register ``imm`` (table below).
3        PSYNC   waits until the pixel pipeline is empty.
4        PTAB    R form. For every lane ``l`` with bit ``l`` of ``rs1[19:0]`` set,
                 step-table entry ``rs1[22:20]`` = ``rs2[19:0]``. Waits for an
                 empty pixel pipeline first.
5        PCOEF   coefficient ``imm[5:0]`` = ``rs1[15:0]``. Waits for an empty
                 pixel pipeline first.
6        PIRQ    sets IRQ_STATUS.SOFT.
7        --      illegal.
======== ======= =================================================================

"Empty" means that no pixel step is between the execute stage and the result
stage. Results that have been pushed into the output stream buffer count as
done.

Pixel configuration registers (PCFG and PRD)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= =========== ======================================================================
imm       name        fields
========= =========== ======================================================================
0x000     ROWMAP      window row ``r`` (0 to 4) reads slot ``ROWMAP[3r+2:3r]``
0x001     RING        bits 2:0 first slot, bits 6:4 count (1 to 8, 0 means 8); 0 after
                      reset. Writing it sets the input writer to the ring's first
                      slot. Write it only while the writer is between lines, before
                      the sensor starts.
0x002     RESULT      bits 2:0 result slot, bits 5:4 the address generator for result
                      writes
0x003     FREE        write only: each set bit ``n`` of bits 7:0 sets slot ``n`` free
0x004-7   K0-K3       16-bit constants for operand B
0x008     THRESH      16-bit defect threshold
0x010+4a  BASE a      9 bits (a = 0 to 3 for the four address generators). Writing
                      any field of a generator zeroes its x and y counters.
0x011+4a  STRIDE a    9 bits
0x012+4a  WIDTH a     10 bits, 1 to 512 (0 means 512)
0x013+4a  HEIGHT a    10 bits, 1 to 512 (0 means 512)
0x020-23  STAT0-3     read only, statistics accumulators
0x024-27  STATC0-3    read only, the same, and clears the accumulator
0x030     SLOTS       read only, two bits a slot (slot n in bits 2n+1:2n): 0 free,
                      1 filling, 2 full, 3 result
0x031     SOF         read only, bit n: the line in slot n began with ``tuser``
0x032     WRITER      read only, bits 2:0 the writer's current slot, bits 24:16 words
                      written of the current line
========= =========== ======================================================================

Reads of write-only or unlisted addresses return 0. Writes to read-only or
unlisted addresses are ignored.

Line buffers and slots
----------------------

The eight line buffers are slots 0 to 7 (``u_line0`` to ``u_line7``), each
512 words of four pixels, so one line of up to 2,048 pixels. A slot is free,
filling, full or result.

* **Input writer.** It writes the input stream into the ring of slots set by
  RING, one slot a line, in ring order. It starts a line only in a free slot
  (the slot becomes filling), writes beat ``n`` of the line to word ``n``, and
  at ``tlast`` marks the slot full and moves to the next ring slot. While the
  next ring slot is not free, ``s_axis_tready`` stays low. The writer runs
  independently of the stall.
* **Window load.** A pixel step with a load reads one word from each slot named
  in ROWMAP, at the address of the step's address generator. All five rows
  read the same word address. A slot that appears in two rows is read once.
* **Result writer.** A pushed beat with the result destination is written into
  the RESULT slot at the address of the result address generator. The first
  such write makes the slot a result slot; a beat with EOL marks it full.
* **FREE.** The firmware frees a slot when no later step reads it.

Address generators
~~~~~~~~~~~~~~~~~~

Each of the four address generators gives ``BASE + y * STRIDE + x`` modulo 512.
It advances once for each load that uses it (or each result write, for the
result generator): ``x`` counts from 0 to ``WIDTH - 1``, then returns to 0 and
``y`` advances; ``y`` counts to ``HEIGHT - 1`` and returns to 0. A load with the
mirror-right mode reads no memory and does not advance its generator.
Result writes advance their generator in the result stage, so loads must not
use that generator while a result write is in flight.

Stall
~~~~~

The whole pixel pipeline and the core stop together while any of four
conditions holds. They are shown in STATUS bits 7:4.

==================== ===============================================================
condition            raised when
==================== ===============================================================
input empty          the next load reads a slot that is filling
output full          the step about to reach the result stage pushes to the output
                     and the output buffer (8 beats, the one on ``m_axis_tdata``
                     included) has no free place
window not ready     the next load reads a free slot of the input ring, whose line
                     the writer has not started
core hold            CTRL.RUN is 0, CTRL bit 3 is 1 while an ERROR bit is set, a PCFG
                     write (one cycle), or the host port's forced memory cycle
==================== ===============================================================

The input writer, the output drain and the host port keep running during a
stall, so every condition clears by itself once the stream partners move.

A load that reads the RESULT slot before it is full, while a result write is
in flight, is held in the core, which issues bubbles until every result write
in flight has been done. If the slot is still not full then, the load goes
ahead, and ERROR bit 2 is set. A load that reads a free slot outside the input
ring goes ahead and sets ERROR bit 2.

Pixel steps (custom-0, opcode 0x0B)
-----------------------------------

One pixel step a cycle. Every step flows through the same pipeline, so its load
reaches the window before its own taps are taken.

======== ======= ======================================================================
bits     field   meaning
======== ======= ======================================================================
6:0      opcode  0001011
9:7      STEP    step-table entry (PSTEP); the entry used is STEP + pass, modulo 8
                 (see Passes)
11:10    LD      window load: 0 none, 1 load, 2 load-left, 3 mirror-right
14:12    FUNC    0 PSTEP (lanes), 1 PMED (3x3 median), 2 PDPC (defect correction),
                 3 to 7 illegal
16:15    AGU     address generator of the load
17       ACC     PSTEP: 1 adds the product to the accumulator, 0 starts from zero
18       PUSH    the step ends a result: reduce, round and send it to DST
21:19    DST     bit 19 output stream, bit 20 result slot, bit 21 statistics;
                 bits may be combined
22       EOL     with PUSH: the beat ends a line (``m_axis_tlast``, result slot full);
                 a step that ends a pass ends a line as well
23       SOF     on a step that pushes to the output stream, the beat is the first
                 of a frame (``m_axis_tuser``); on any other step it marks the
                 next beat pushed to the output instead, until that push or
                 ``rst_n`` clears the mark
28:24    SHIFT   PSTEP: right shift of the pixel sum, rounding half up
29       SAT     PSTEP: 0 saturate to 0..65535, 1 saturate to -32768..32767
30       WRAP    with LD = load: a load at word 0 of its generator's row ends a pass
31       --      0
======== ======= ======================================================================

Window
~~~~~~

The window holds five rows by twelve columns of pixels. The quad of four
output pixels sits in row 2, columns 4 to 7, so pixel ``j`` (0 to 3) of the
quad is at column ``4 + j``. On a load every row moves four columns left and
takes the new word into columns 8 to 11 (pixel 0 in column 8).

=================== ============================================================
LD                  columns after the shift
=================== ============================================================
load                8 to 11 get the word read
load-left           8 to 11 get the word read, column 6 gets its pixel 2 and
                    column 7 its pixel 1
mirror-right        8, 9, 10, 11 get the old columns 10, 9, 8, 7; no memory is
                    read
load, end of pass   8 and 9 get the old columns 10 and 9, and the word read is
                    kept: pixels 0 and 1 in columns 0 and 1, 2 and 3 in 10 and 11
load after it       8 to 11 get the word read, columns 2 to 7 get pixels 2, 1,
                    0, 1, 2, 3 of the kept word
=================== ============================================================

A line is processed with one load-left of word 0, then one load on the first
step of each quad (word ``x + 1`` for quad ``x``), with mirror-right in place of
the load for the last quad. This mirrors the line without repeating the edge
pixel (pixel -1 is pixel 1, pixel ``W`` is pixel ``W - 2``), which keeps the
Bayer phase. Rows are mirrored the same way by the firmware through ROWMAP.

Passes
~~~~~~

A line that leaves as several planes makes one pass over the same window
rows for each plane, and all its passes can run in one loop of identical
steps. The loads' address generator has WIDTH = ``W/4``, so it is back at
word 0 after the last word of the line. A load step with WRAP set that reads
word 0 of its generator's row is the last quad of a pass:

* its own window is mirrored at the right edge, as with mirror-right, while
  the word 0 that it reads is kept in columns 0, 1, 10 and 11, which no tap
  or median reads;
* its push ends a line, as if EOL were set;
* the pass count rises by one after it, so the steps that follow take
  entry STEP + pass.

The next load builds the left edge of the new pass from the kept word and
reads word 1, which leaves the same window as a load-left followed by a
load. A line of ``P`` planes is thus one load-left of word 0, one loop of
``P x W/4 - 1`` load steps with WRAP, and a mirror-right step with EOL for
the last quad, and its planes follow each other without an idle cycle. The
generator is then at word 0 again.

Load-left sets the pass count to 0, and ``rst_n`` clears it. A program that
never sets WRAP keeps pass 0, so its steps take their entries as written.

Lane step
~~~~~~~~~

Lane ``l`` serves pixel ``j = l mod 4`` of the quad. Each lane has eight
step-table entries of 20 bits, and a step reads entry STEP + pass:

======== ====== ==============================================================
bits     field  meaning
======== ====== ==============================================================
4:0      TAPA   tap ``5r + c``: row ``r``, column ``4 + j + c - 2``; 25 to 31 give 0
9:5      TAPB   as TAPA; 25 to 28 give K0 to K3, 29 to 31 give 0
12:10    OP     0 A+B, 1 A-B, 2 min, 3 max, 4 abs(A-B), 5 A, 6 B, 7 zero
18:13    COEF   coefficient register
19       CSGN   0 the coefficient is unsigned (4.12 gain), 1 signed
======== ====== ==============================================================

Taps and K are unsigned 16-bit. The ALU result is 18-bit signed, so a sum of
two taps never wraps. The product of the ALU result and the coefficient (17-bit
signed after zero or sign extension) is added to the lane's 40-bit
accumulator, or starts it when ACC is 0. The accumulator holds 64 full-scale
products without overflow; beyond that it wraps.

On PUSH the pixel sum of pixel ``j`` is the sum of the accumulators of lanes
``j, j+4, ...`` (``LANES/4`` lanes), after this step's products. It is shifted
right by SHIFT with rounding half up (``(s + 2^(SHIFT-1)) >> SHIFT``, an
arithmetic shift; SHIFT 0 takes ``s`` as is) and saturated as SAT says. The
16-bit results form the beat, pixel 0 in bits 15:0.

Median and defect correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PMED gives, for each pixel ``j``, the median of the 3x3 window of rows 1 to 3
and columns ``3 + j`` to ``5 + j``.

PDPC takes, for each pixel ``j``, the median ``m`` of the nine same-colour
pixels in rows 0, 2, 4 and columns ``2 + j``, ``4 + j``, ``6 + j`` (the centre
included). The result is ``m`` when ``|p - m| > THRESH`` and the centre ``p``
otherwise.

Both push on PUSH like a lane step. Their STEP, ACC, SHIFT and SAT fields are
ignored and they leave the accumulators unchanged.

Statistics
~~~~~~~~~~

A pushed beat with the statistics destination adds each result pixel ``j`` to
accumulator STAT ``j`` (32 bits, wrapping). The value added is the 16-bit
result, zero-extended after unsigned saturation and sign-extended after signed
saturation. PMED and PDPC results are added zero-extended. PRD of STATC ``j``
reads and clears it. The firmware adds these into zone sums in ``dmem``.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Neither reset clears ``imem``,
``dmem`` or the line buffers.

=================== =====================================================================
reset               effect
=================== =====================================================================
``rst_n`` alone     A write caught by the reset may or may not have been done; a read
                    has no effect. The core is held at PC 0, the pixel pipeline, slots (all free),
                    stream ports, coefficients, step tables, both loop counts and
                    CTRL/STATUS/IRQ/ERROR are cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are low. Beats in
                    the output buffer are lost. The host side answers ERROR to every
                    access that needs the compute domain, from the cycle it sees the reset
                    until the bridge has re-armed after the release.
``hresetn`` alone   The AHB slave and the host half of the bridge are cleared, and
                    ``ahb_hreadyout`` is high. A transfer in progress ends without a
                    response on the bus. The compute side finishes any access that it
                    had started, so a write caught by ``hresetn`` may or may not have
                    been done; a read has no effect. The core and pixel side run on.
both                Both of the above.
=================== =====================================================================

Each side of the bridge, after its own reset, waits to see the other side's
handshake line low before it acts on it, so a reset never repeats or completes
a transfer. Each side takes the other domain as in reset until it has seen
otherwise. The address, data and control registers of the bridge have no
reset and are loaded only when the other side has let go of the previous
transfer, so a reset does not change a payload that the other side may still
read.

Reset assertion is made synchronous to ``clk`` for every register that feeds a
memory input (address, data, mask and enable) and for the stall condition
registers. Those registers are cleared by the synchronized reset one cycle
after it asserts, so an asynchronous ``rst_n`` cannot move a memory input inside
its setup or hold window. Memory contents therefore survive ``rst_n`` at any
phase.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must stay asserted for at least four ``hclk`` cycles (53.3 ns), with
both clocks running. This covers, in ``clk`` cycles of 7.143 ns, the two-flop
reset synchronizer and the synchronous assertion stage (three cycles, 21.4 ns),
and in ``hclk`` cycles the two-flop view of the other domain's reset plus one
cycle (three cycles, 40 ns). The host side leaves reset two ``hclk`` edges
after ``hresetn`` rises, so the first transfer may start in the third ``hclk``
cycle after that. An address phase in the two cycles before is not seen by
the block (OKAY, no effect), so the fabric must release ``hresetn`` at least
two cycles before its first transfer to the block. A transfer that starts
before the host side has seen the compute domain leave reset gets ERROR. An
access in the third cycle after ``hresetn`` rises waits until the host side's
view of the compute reset has settled, then gets OKAY unless the compute
domain is in reset.

Firmware programs
-----------------

The shipped firmware (fw/) is one image of at most 1,024 instructions that
holds every program. The host writes the image into ``imem``, the parameters
into ``dmem``, and for the 3x3 kernel coefficients 0 to 8, then sets
CTRL.RUN. The program selected by ``dmem`` word 0x000 processes one frame and
ends with EBREAK, which sets IRQ_STATUS.DONE. Results that are not pixels are
left in ``dmem`` from offset 0x100. For the next frame the host sets
CTRL.RESTART and CTRL.RUN again.

Each program writes RING before anything else, within 32 ``clk`` cycles of
CTRL.RUN. The first input beat of the frame must not arrive before that,
because a RING write restarts the input writer at the ring's first slot. A
sensor that starts later, or stops after the frame's last line, is waited for
and never deadlocks the programs: mirrored rows at the top and bottom of the
frame are taken from lines already stored.

Parameters
~~~~~~~~~~

Offsets are in bytes from ``dmem`` offset 0 (0x1000 on the host port and in
the core's address space).

======= =================================================================
offset  parameter
======= =================================================================
0x000   program select, 0 to 7 (a larger value halts at once)
0x004   ``W``, pixels a line
0x008   ``H``, lines a frame, at least 3
0x00C   black level (program 4)
0x010   gain R, 4.12 unsigned, bits 15:0 (program 4)
0x014   gain G (program 4)
0x018   gain B (program 4)
0x01C   kernel SHIFT, 0 to 15, bits 3:0 used (program 2)
0x020   defect threshold (program 3)
0x100   results, per program below
======= =================================================================

Programs
~~~~~~~~

======= ============================ ====== ===== ================================== ========
select  function                     window ring  output for each image line         results
======= ============================ ====== ===== ================================== ========
0       bilinear demosaic            3x3    0-7   R, G, B planes                     none
1       3x3 median                   3x3    0-7   one plane                          none
2       3x3 kernel, 9 MACs           3x3    0-7   one plane                          none
3       defect correction            5x5    0-7   one plane                          none
4       black level, white balance   1x1    0-7   one plane                          6 words
5       constant-hue demosaic        3x3    0-3   R, G, B planes                     none
6       exposure zones and focus     5x5    0-7   the raw line                       17 words
7       core self-test               none   none  none                               22 words
======= ============================ ====== ===== ================================== ========

Every plane line is ``W/4`` beats with ``m_axis_tlast`` on its last beat.
``m_axis_tuser`` is set on the first beat of the frame only (plane R of line 0
for the demosaic programs). The programs set SOF on the load-left step of the
frame's first line, so no loop set-up sits between the frame's first two
beats. The programs need ``W`` from 12 to 2,048 in steps
of four. Program 6 needs ``W`` to be a multiple of 16 and ``H`` a multiple of
four.

Every window line is taken from the ring by ROWMAP. Lines above the frame and
below it are mirrored without repeating the edge line (line -1 is line 1,
line ``H`` is line ``H - 2``), as columns are by the load modes. A slot is
freed as soon as no later output line reads it, so frames taller than the ring
run without limit.

Lane use and rates
~~~~~~~~~~~~~~~~~~

The step tables are written for ``LANES`` = 12, so each pixel ``j`` of the
quad has three lanes, ``j``, ``j + 4`` and ``j + 8`` (lane groups 0 to 2).
The programs first set every entry of every lane to the zero operation, with
all 20 mask bits of PTAB set, and then fill lane groups 0 to 2 only. The same
image therefore runs unchanged with more lanes, where the extra lanes add
nothing.

A step issues in one cycle, so a program's steps a quad are its cycles a
quad within a plane line.

======= ================================ ============ ============ ============
program steps                            MACs a pixel lane groups  steps a quad
======= ================================ ============ ============ ============
0       each plane                       1 or 2       0, 1         1
1       PMED                             none         none         1
2       kernel, one kernel row a step    9            0 to 2       3
3       PDPC                             none         none         1
4       black level and gain             1            0            1
5       pass 1                           1 or 3       0 to 2       1
5       pass 2, each plane               1 to 3       0 to 2       1
6       raw line                         1            0            1
6       focus                            2            0, 1         1
======= ================================ ============ ============ ============

Within a plane line the bilinear demosaic and the median therefore give four
output pixels a cycle, as do defect correction and the gains. The kernel
takes three cycles a quad. In step ``s`` of a quad, lane group ``k`` takes
the tap of kernel row ``s`` and column ``k``.

Constant hue spends four steps a quad on an image line: one in pass 1 and
one for each output plane in pass 2. The plane of the line's other colour (B
on red lines, R on blue lines) takes the raw pixel of the red or blue site
from window row 4, so it needs three MACs there (see Arithmetic).

The demosaic programs issue the three planes of an image line as one loop
(see Passes), so an image line leaves at four pixels a cycle from its first
beat to its last. Entries 0 to 2 hold R, G and B for red lines and 4 to 6
for blue lines, and constant hue keeps its pass 1 in entries 3 and 7.
Between image lines the programs spend about 220 cycles (ROWMAP, FREE, the
line loop, the load-left step and the loop set-up), and constant hue about
``W/4 + 450``, because it runs pass 1 of the next line there (bench run
``test=rates`` at ``W`` = 2,048: 227 cycles for bilinear, 218 for the median,
962 for constant hue). Programs 4 and 6 wait for the
pixel pipeline to empty before they read the statistics accumulators.
Program 6 does so after each quarter of the raw line (a zone width) and
after the focus pass, so its raw output line leaves in four bursts.

Arithmetic
~~~~~~~~~~

The Bayer order is RGGB: line 0 starts with R, line 1 with G. Every step
rounds half up and saturates to 0 to 65535.

* Bilinear (program 0): a sample of the plane's own colour is passed (times
  four, SHIFT 2). A missing colour is the mean of its two or four nearest
  samples of that colour, each sum formed by the two-tap pre-adder.
* Median (1): the median of the 3x3 neighbourhood (PMED).
* Kernel (2): the sum of the nine taps times signed coefficients 0 to 8 in
  row-major order (coefficient 4 at the centre), shifted by SHIFT.
* Defect correction (3): PDPC with THRESH from offset 0x020.
* Black level and gains (4): ``(p - black) x gain`` with the black level in K0
  (operand B), shifted by 12. The accumulators collect the output of each
  line, so the results are the sums of R, of G (both green sites) and of B,
  then the gains for the next frame. With ``g`` half the green sum, the new R
  gain is ``min(65535, (gain_R x q + 2048) >> 12)`` with
  ``q = floor(g x 4096 / sum_R)``, and ``q`` = 65535 when ``sum_R`` is 0 or
  ``g >> 4`` is at least ``sum_R``. B is done the same way, and the G gain is
  kept. The division is shift and subtract. The host copies the new gains to
  offsets 0x010 to 0x018 for the next frame.
* Constant hue (5): pass 1 writes, for each line, a plane into slots 4 to 7,
  and pass 2 reads that plane's 3x3 neighbourhood, with the raw line in window
  row 4, and sends R, G and B. The
  plane is offset binary, so that the unsigned taps read it: 32768 + G at green
  sites and 32768 + (interpolated green - raw) at red and blue sites, where the
  interpolated green is the rounded mean of the four green neighbours. The
  difference is stored with its sign reversed, so that pass 2 forms each
  output from sums and differences of taps taken by the lanes' pre-adders.
  Saturation to 0 to 65535 of the offset value equals signed saturation of
  the value. PSYNC separates the passes. Pass 2 forms each output from the
  plane's centre ``C``, the sum ``X`` of its four cross neighbours (``Xh`` of
  the two beside it, ``Xv`` of the two above and below), the sum ``Q`` of
  its four diagonal neighbours and the raw pixel ``r`` of the site, and
  shifts the sum below right by 2 with rounding.

  ============================ ================================================
  output                       sum
  ============================ ================================================
  G at green sites             ``4 C - 4 x 32768``
  G at red and blue sites      ``X - 4 x 32768``
  R at red, B at blue sites    ``X - 4 C``
  R or B at green sites        ``4 C - 2 Xh`` where the colour lies beside,
                               ``4 C - 2 Xv`` where it lies above and below
  R at blue, B at red sites    ``4 (C + r) - Q``
  ============================ ================================================

  ``C + r - 32768`` is the G output of a red or blue site, so the last row is
  that G plus the mean of the four diagonal colour differences. It replaced
  ``X - Q``, which needs four MACs a pixel, and differs from it by at most
  one, where the rounded mean of the four green neighbours differs from
  their exact mean (70 of the 1,536 pixels of the ``chue`` case).
* Zones and focus (6): the frame is cut into a 4 x 4 grid of zones of
  ``W/4`` x ``H/4`` pixels. Each zone word is the sum of the zone's raw pixels.
  The focus word is the sum over the frame of ``|p(x, y) - p(x + 2, y)| +
  |p(x, y) - p(x, y + 2)|``, mirrored at the edges. All sums are 32 bits,
  wrapping.

The firmware loads coefficient registers 48 to 50 (gains) and 56 to 61
(1, 2, 4, -1, -2, -4) itself, and overwrites what the host put there. The
kernel uses only registers 0 to 8.

Results
~~~~~~~

======= ============ =============================================================
program offset       contents
======= ============ =============================================================
4       0x100-0x108  sums of R, G and B after the gains
4       0x10C-0x114  gains R, G and B for the next frame, 4.12
6       0x100-0x13C  zone sums, zone row 0 first, four zones a row from the left
6       0x140        focus sum
7       0x100-0x150  21 result words of the tests in the order of fw/firmware.S
7       0x154        the sum of the 21 result words
======= ============ =============================================================

The self-test covers load-use (ALU, store data and branch after a load),
forwarding from three stages, every branch, a backward loop, JAL and JALR
(link values and the JALR bit 0 rule), byte and halfword loads and stores
with sign and zero extension, and hardware loops with one-instruction bodies,
counts 0, 1 and 5, nesting, and a load-use across the loop end.
