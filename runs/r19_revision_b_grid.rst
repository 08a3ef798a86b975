========================================================
r19: revision B, the grid without the south VSS bumps
========================================================

Sign-off's drop on VSS was 3.34% on the first revision B (r18), against the
limit of 3% and 1.99% in revision A. The VSS bump row at y 22.5 um straddles
revision B's south edge and belongs to the neighbour, so the south band is
fed from the row at y 72.5 um, 50 um away, through the M9 straps of 0.4 ohm
a square. The worst points were the two replacement arrays. Each draws
3.3 mW by its Liberty view and 0.4 mW assumed, in 14.6 x 6 um, through M5
straps 0.12 um wide that reach a single M6 pair at the array's middle; that
path alone adds about 10 mV above the cells around it, in both revisions.

Two additions to the cut followed, both committed at a65788c.

* M9 straps of both rails at half pitch from the core edge to y 85 um, with
  vias to every M8 strap of their own rail. M9 carries only power, so no
  signal wire moved. The early drop analysis (``make early_ir_b``, with the
  tool's default activity and the assumed macro powers) read 2.62% on VSS
  before and 2.16% after, the south band falling from 17 to 13 mV.
* Two more M6 pairs across each replacement array, near its bottom and top,
  with vias to the array's M5 straps and to the M7 straps that cross them.
  About 300 signal nets in their way lost their wires and were routed again.

Sign-off's power and ir checks (``--only power,ir``) on each layout gave the
following figures.

=======  =====================  =====================  =====================
Rail     Without additions      With the M9 straps     With the M6 pairs as
         (r18)                                         well
=======  =====================  =====================  =====================
VDD      within 3%              2.54% (17.8 mV)        1.55% (10.9 mV)
VSS      3.34% (23.4 mV)        2.88% (20.2 mV)        2.14% (15.0 mV)
=======  =====================  =====================  =====================

::

   PASS  ir           2 of 2 items passed, 786 s
         note: static, with ideal supplies: VDD at the 400 points of power.sources; VSS at the 400 points of power.sources
   figures: power_mw=251.43

The worst point of both rails is still a replacement array, at (89.44,
28.75) on VSS. The figures rest on the assumed macro powers and the macros'
Liberty power, and are estimates. On the final layout the routed slack was
unchanged (+6.4 ps setup, +5.9 ps hold in OpenROAD), the router left no
violation, and global routing left 560 gcell edges over their adjusted
capacity, all with free tracks.
