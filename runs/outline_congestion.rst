Frozen outline and global-route overflow
========================================

Runs O1 to O21 lay out the frozen outline, 2400 x 1920 um, and take the overflow that global routing leaves over
the adjusted capacity towards zero. O1 to O15 read netlist J (R12's RTL), O16 on netlist K, the RTL with the
step-issue change of review case S6 (118,193 cells). Each run is the whole flow to GDS on 8 threads, about six
minutes. Where a change did not touch placement it was judged on the tree stage's database by a global route
alone (marked "tree GR"), which holds the placement fixed. The overflow in the table is the route stage's, after
repair on the global routes, unless marked.

Outline first
-------------

O1 is R12's flow with the new die and nothing else. It routed clean with setup +0.182 ns (slow) and hold +0.052 ns
(fast), and left 56 tracks, so the outline itself routes. The placement trial showed where: at the west stack's
inner corner below S5, where ``u_line3``'s read and write buses turn into the spine, and over the east stack, whose
TopMetal1 columns carried nets from channel B down to the south band::

    Vertical comment: capacity:1 usage:2 congestion:1  bbox = (1922.4000, 698.4000) - (1929.6000, 705.6000)

The nets over the east stack came from cells that placement had put in channel B: the output registers
``u_axis_out.m_axis_tdata`` and buffers of the input writer's broadcast to every ``A_DIN``. The four stall copies sat
side by side in the spine north, the west and east copies up to 1,580 um from the SRAM enables they serve.

What failed
-----------

* Routability-driven placement (O2) changed nothing (57 tracks).
* An obstruction on TopMetal1 over both stacks (O3) pushed the crossings into the spine: 627 tracks in the first
  rounds, stopped.
* Soft blockages over the channels (O4) left the SRAM interface regions without rows (GPL-0303), and stall regions
  as large as the floorplan regions with port regions for the stream units (O5) overfilled the rest of the core
  (GPL-0301): the placer closes every region to all cells outside it, whatever its type.
* Channel heights of 121.68 and 121.32 um, which put each pin edge 0.54 um inside a gcell (O7), made it worse (65
  tracks): a gcell that an SRAM touches at all is blocked below TopMetal1.

What held
---------

O6 holds each stall copy in a 20 um box in the middle of its region and empties the rows below each stack's inner
corner, under the interface band (200 x 60 um): 24 tracks. From there the overflow moved with every small change
of placement, between 9 and 40 tracks for the same settings, so the next steps were judged on the edges that stayed
over in every run. Three causes showed:

* TopMetal1 has two tracks a gcell. The cut of 0.05 rounded them to one, which halved the columns over the stacks
  (tree GR of O6: 24 to 9 tracks with no cut).
* Each stack's inner edge cut into a gcell column along the whole spine edge. The stacks now stand with their inner
  edges on gcell lines (O11).
* Each TopMetal1 strap reaches every Metal1 rail through a stack of vias, which blocks Metal2 to Metal5 along it. The
  remaining edges lined up on those straps (x = 943 to 950 um beside the strap at 952.6 um in O11). At 201.6 um
  instead of 100.8 um (O14) the same placement left 8 tracks where it had left 28 (tree GR). The SRAM grid's straps
  also reached 10 um into the spine, and now end at the macro edge (O15).

============================= ====== ====== ====== ====== ====== ====== ====== ====== ======
figure                        O1     O6     O11    O14    O16    O17    O19    O20    O21
============================= ====== ====== ====== ====== ====== ====== ====== ====== ======
overflow (tracks)             56     24     28     8 (a)  16     9      23     34     16
setup WNS slow, routed (ns)   +0.182 +0.191 +0.115 no     +0.055 -0.586 +0.093 -0.040 +0.055
setup WNS slow, ECO (ns)      no ECO no ECO no ECO route  no ECO -0.012 +0.129 +0.201 +0.140
hold WNS fast, routed (ns)    +0.052 +0.042 +0.075        +0.058 +0.049 +0.070 +0.030 +0.058
hold WNS fast, ECO (ns)                                          +0.120 +0.114 +0.120 +0.124
============================= ====== ====== ====== ====== ====== ====== ====== ====== ======

(a) tree GR; O14 was not routed.

O16 combines O6, O11, O14 and O15 on netlist K. O17 also empties 80 um of the spine beside each corner (9 tracks,
but setup fell to -0.586 ns and the ECO stage left -0.012 ns), O19 adds TopMetal1 straps at 403.2 um to O17 (23
tracks) and O20 to O16 (34 tracks). None of them is kept. O21 is O16 as committed, with the ECO stage, and
reproduces O16's placement and route exactly.

The static drop with the chip's feed at TopMetal1 201.6 um is 0.485% on VDD and 0.264% on VSS (sign-off's ir check
on O17, 209 and 228 feed points), against 3%.

Open
----

O21 leaves 16 tracks, all on edges with free tracks, and the detailed route has no violation. Seven of them lie at
the east stack's inner corner, in the halo row below S5 where ``u_line7``'s buses turn into the spine, and most of
the rest are single-layer overflows at channel mouths, where an edge reads over on one layer with the others
half empty. The rule to start detailed routing only at zero overflow is not met, and the route stage reports the
miss (``overflow_tracks 16 <= 0``).
