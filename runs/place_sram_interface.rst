SRAM interface registers and views
==================================

The first placement (P1) missed by 1.147 ns. Two faults stood out in the reports.

* A ``sg13g2_nor4_1`` in the operand selects drove 0.102 pF of wire with a slew of 2.66 ns, over the 2.51 ns limit.
  Legalizing had moved cells that global placement left over the halos by up to 209 um, after design repair had
  run. A second repair after legalizing (P2) mended it, and WNS went to -0.748 ns.
* The SRAM read paths missed by up to 0.317 ns. The capture registers stood hundreds of microns from the pins,
  because their other loads pulled them away, and the long wire took a buffer::

    6.758  ^ u_linebuf.u_line2.u_sram/A_DOUT[27]
    7.083  ^ max_cap45979/X (sg13g2_buf_2)
    7.446  ^ u_linebuf.capture[2][27]$_DFF_P_/D
   -0.317    slack (VIOLATED)

We now hold every register that captures read data, and every register that drives an SRAM input directly, in an
inclusive region along its SRAM's pin edge, from the halo to 50 um. The floorplan finds them by tracing the SRAM
pins (64 registers a line buffer, 96 at ``u_imem``). With the regions (P3) the worst read path improved to
-0.111 ns and WNS to -0.118 ns. The channels also emptied. General logic had filled them to 72%, and with the
regions they hold 30%.

An early sign-off run then read the platform's technology LEF, whose TopVia1 rule is ``viagen56``, and could not
read our DEF, which named the kit's ``viaTop1Array``. We switched the flow to the platform's views (P4). Their SRAM
Liberty gives the read data load limit as ``max_capacitance : "6.4e-14"`` in a library of picofarads, which repair
takes for zero, so it buffered every read data pin. P5 read a run-time copy that stated 0.064 pF, and the read paths
met (+0.045 ns).

A later early run read the kit's views again (sign-off takes them when its configuration names no platform LEF) and
now failed on ``viagen56``. The flow reads the kit's views since P11. Their SRAM Liberty states 0.064 pF itself, so
the copy went away.

===================== ======== ======== ======== ======== ======== ========
figure                P1       P2       P3       P4       P5       P11
===================== ======== ======== ======== ======== ======== ========
WNS (ns)              -1.147   -0.748   -0.118   -0.466   -0.491   +0.016
worst SRAM read (ns)  -0.317   -0.317   -0.111   -0.082   +0.045   +0.016
===================== ======== ======== ======== ======== ======== ========

P11 is on netlist B and has the setup repair of the third record, so its figures show where the read paths stand
now, not the effect of the views alone. Its worst path is the read of ``u_dmem`` into ``u_core.dmem_capture``.

Open: the sign-off configuration names no technology LEF. It should name the kit's, as the flow reads, so that the
two cannot part again.
