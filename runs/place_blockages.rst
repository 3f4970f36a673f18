Blockages and regions
=====================

The trial global route of P5 ended with 23,351 tracks of overflow over the adjusted capacity on 17,229 gcell edges,
all with free tracks left. The densest spots were the inner corners below the stacks, where the capture buses of
``u_line3`` and ``u_line7`` turn into the spine, and the spine side of the channel mouths::

  comment: capacity:23 usage:44 congestion:21
  bbox = (799.2000, 770.4000) - (806.4000, 777.6000)

We tried soft placement blockages, 40 um deep, beside each channel mouth and at each inner stack corner (P6). Placed
WNS improved, but the overflow grew everywhere, the corners included, and timing on the global routes got worse.

=========================== ======== ========
figure                      P5       P6
=========================== ======== ========
placed WNS (ns)             -0.491   -0.252
WNS on global routes (ns)   -1.273   -1.801
overflow, all (tracks)      23,351   30,246
overflow, stack corners     4,648    5,513
overflow, channels          1,651    2,744
=========================== ======== ========

The blockages were taken out again. Most of the overflow lies in the south band and the spine, where the cells stand
at 74% and 82%, so it comes from the utilization and not from the mouths.

The spine north held 82% against the 53% of the plan. Its flops show why: 1,643 of the core's 1,792, but also all
four address generators, 812 of the window's 4,256 and 583 of the line buffers' 1,348. On netlist B we tried a
partial blockage of 65% over the spine north (P8). The placer took it as a full blockage. The spine north fell to
0.3%, the south band rose to 94%, and WNS to -2.768 ns. It was taken out too.

We then held the window's 4,256 registers in an inclusive region at the top centre of the south band, 1,300 by
400 um, where the plan puts the window (P12). The spine north did not empty (81.1% against 77.0%), and timing on the
global routes fell from -0.680 to -2.072 ns, so the region went too.

============================ ======== ========
figure (netlist B)           P11      P12
============================ ======== ========
placed WNS (ns)              +0.016   -0.067
WNS on global routes (ns)    -0.680   -2.072
spine north utilization      77.0%    81.1%
south band utilization       71.6%    71.3%
============================ ======== ========

Open: the spine north stays near 77%. It can only come down with the whole utilization.
