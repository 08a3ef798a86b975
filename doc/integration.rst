=====================================
Karonga-IOMMU integration notes
=====================================

.. sectnum::

Block
=====

Karonga-IOMMU is delivered as one hard block, ``iommu``, for each host bridge. It comes in three revisions. Revision A
is an L, a bounding box of 308 x 240 um whose northeast corner of 77 x 80 um is left for the host bridge's ordering
block. Revision B is the same block less a full-width strip of 21 um along the south edge, which is given to the
root-port block. Both revisions have the same netlist, macros and pins, except that the south pins of revision B
move north with its edge. Revision A passed the whole sign-off in run r21 and revision B in run r22, on the layouts
of runs r17 and r20, and both passed again at the release bars in the release run r24 (release 1.0, commit fbf5320).
Release 1.1 delivers both revisions with ECO 1, which adds the access type to the fault record and changes nothing
at the pins (section 12). Release 1.2 adds ECO 2, groups of spare cells for fixes in metal only, and changes
nothing at the pins either (sections 13 and 14). Release 1.3 adds ECO 3, an interrupt for a completed context write,
in metal only (section 15). Release 1.4 adds a 1.25 GHz grade of revision A with the same outline and pins
(section 16). Release 1.5 adds revision C, the block in a rectangle of 272 x 219 um with its responses on the east
edge (section 17). Release 1.6 is ECO 4 on every layout, which mends invalidation completion and changes nothing at
the pins (section 18).

The ports and registers are specified in the Karonga-IOMMU interface specification, and the construction in the
Karonga-IOMMU design plan, whose section 12 describes revision B, section 13 ECO 1 and section 14 ECO 2. Both
outlines are fixed.

Coordinate frame
----------------

Both revisions use one coordinate frame, revision A's, with its origin at revision A's south-west corner. Revision A
spans y 0 to 240 um and revision B y 21 to 240 um, and every pin of the west, north and notch edges and every macro
has the same coordinates in both. The databases, DEFs and GDS files of both revisions keep this frame, so either is
placed with its origin at the same chip point, and revision B's south edge then lies 21 um above revision A's. An
abstract of revision B has its own origin at its south-west corner (LEF SIZE 308 BY 219 and ORIGIN 0 -21), so its
placement point is 21 um higher than that of revision A's abstract. The outlines are given in the following table.

==========  ==============================================================  ===================
Revision    Corners (um), counterclockwise                                  Bounding box (um)
==========  ==============================================================  ===================
A           (0, 0), (308, 0), (308, 160), (231, 160), (231, 240), (0, 240)   308 x 240
B           (0, 21), (308, 21), (308, 160), (231, 160), (231, 240),         308 x 219
            (0, 240)
==========  ==============================================================  ===================

Strip, notch and keep-outs
--------------------------

In the common frame the strip runs from x 0 to 308 um and from y 0 to 21 um. In revision A it is part of the block.
It holds no macro, and an exclusive placement region keeps every logic cell out of it except the 235 request port
buffers, which stand beside the south pins. Its rows still hold tap and fill cells, and the block's grid and the
wires of the request nets cross it, so the chip may place nothing in it. In revision B the strip belongs to the
root-port block. The DEF of r20 holds no cell, wire or pin below y 21 um, and revision B's core starts at y 22.14 um
(design plan, section 12.1). The root-port block then lies directly under the request pins, which it drives.

Pins keep clear of the strip's height on every edge but the south. The west pins start at y 24.0 um in both
revisions, and the east edge of the south leg (x 308 um, y 0 to 160 um) holds no pin.

The notch, x 231 to 308 um and y 160 to 240 um, lies outside both outlines and is left to the ordering block. The
response pins face it from the notch's south and west edges (section 6).

The 36 macros stand at least 2 um inside every edge of both outlines. The lowest are the two context arrays, from
y 23.04 um. Their placement halos of 1 um therefore lie inside the block, and no macro keep-out reaches the chip.

Routing layers
--------------

The block uses every routing layer of the kit. Signals and the clock tree use M1 to M7, and M8 and M9 carry only the
block's power mesh. The chip may therefore route nothing over either outline, on any layer. Its only connection from
above is the join of the bump pads to the M9 straps (section 5). Sign-off found no signal net above M7 and no supply
net above M9 in either revision (r21, r22).

Clocks
======

Core clock
----------

``clk`` (851 ps) enters at the north edge. Every port budget counts from the mean arrival of ``clk`` at the block's
registers, not from the pin. The chip's clock tree must therefore clock each partner register together with the
block's registers, at the arrival at the ``clk`` pin plus the block's mean insertion delay of section 2.4. Both
clocks carry an uncertainty of 25 ps for setup and 8 ps for hold, in functional mode and in scan shift.

Control clock phase
-------------------

The block makes its own control clock (1,702 ps) from ``clk`` and takes its phase from ``ctl_clk_en``. The host
bridge's clock controller must drive ``ctl_clk_en`` from a register on ``clk``, high in every core cycle that begins
on a rising edge of the control clock and low in every other cycle (interface specification, section 1). The
AXI4-Lite master must be clocked by a control clock made from the same ``clk`` whose rising edges fall on those core
edges. The waveform below shows the relation at the block's pins.

::

    core edge     0       1       2       3       4       5       6
    clk           |‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾
    control clock |‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾
    ctl_clk_en    _/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾
    control edge  ^               ^               ^               ^

A master whose control clock rises on the odd core edges is in antiphase with the block. Its transfers would have 1 ps
for the 850 ps budget, and it is not supported. The enable has no reset inside the block, so the phase is kept through
either reset, and ``ctl_clk_en`` must go on toggling while a reset is low. In scan shift ``ctl_clk_en`` is ignored.

Generated control clock
-----------------------

The control clock has no pin. The functional constraints create it as ``ctl_clk`` at the output of the divider's
clock gate, generated from ``clk`` with ``-edges {1 2 5}``. It rises with the first rising edge of ``clk``, falls
with the first falling edge and rises again with the third rising edge. Its period is therefore 1,702 ps, and it is
high for 425.5 ps, a quarter of the period. Its rising edges are the control edges of the waveform in section 2.2,
and the control port is timed against them. The control registers are a branch of the one clock tree behind the
gate, and every crossing between the two clocks is timed as an ordinary path of one core period.

In scan shift the gate is held open by ``test_mode``. The scan shift constraints then create ``ctl_clk`` at the same
pin with ``-divide_by 1 -combinational``, so every register shifts on ``clk``.

Clock tree figures
------------------

The clock tree figures of both revisions are given in the following table. The insertion delay is the mean clock
arrival at the registers' clock pins, measured from the ``clk`` pin. The skew is the largest spread of those
arrivals at any corner, and the port registers' spread is the largest distance of a register on a port path from the
mean.

========================================  ========================  ========================  ==========
Figure                                    Revision A (r21)          Revision B (r22)          Limit
========================================  ========================  ========================  ==========
Clock pins of registers and macros        19,023                    19,023
Insertion delay of ``clk``, slow,         247.9, 193.0, 163.1       248.6, 193.6, 163.6
typical, fast corner (ps)
Insertion delay of ``ctl_clk``, slow,     252.2, 197.3, 167.4       253.2, 198.1, 168.1
typical, fast corner (ps)
Skew of the register arrivals (ps)        43.1                      42.9
Port registers' spread, slow corner,      22.8                      22.7                      42.6
``clk`` (ps)
Port registers' spread, slow corner,      15.0                      14.9                      85.1
``ctl_clk`` (ps)
Clock slew at register pins, typical      47.6                      47.9                      60
corner (ps)
========================================  ========================  ========================  ==========

The limits on the port registers' spread are 5% of each clock's period.

Request and response ports
==========================

``req_ready[p]`` is combinational. In the same cycle it depends on the port's own ``req_page[p*36]`` and on
``req_valid`` and ``req_page[q*36]`` of the other three ports, because a request is accepted only in the cycle in
which its bank grants it. It does not depend on the port's own ``req_valid``. It is high when the port would win its
bank, and a request is accepted when ``req_valid`` is high as well. The path from these pins to ``req_ready`` has
146 ps inside the block, of which derates on the clock latency and the port buffers take about 80 ps (design plan,
section 11.3). The requester must meet the following obligations:

* ``req_valid`` must not depend on ``req_ready``, or the two form a combinational loop.
* A request, with every payload bit, is held stable until it is accepted.
* ``req_valid`` and ``req_page[p*36]`` are launched from registers and arrive within 340 ps of the clock.
* ``req_ready`` is captured by a register within 340 ps of the pin, setup included.
* The drivers of ``req_valid``, ``req_page[p*36]`` and the receivers of ``req_ready`` stand close to the middle of
  the block's south edge, where those 12 pins are grouped.

The timing of the request handshake in both revisions is given in the following table. The request pins of
revision B stand 21 um nearer the bank arbiter, so the path gains slack there.

==============================================  ===============================  ===============================
Figure                                          Revision A (r21)                 Revision B (r22)
==============================================  ===============================  ===============================
Setup slack, slow corner, ``req_page[0]`` to    +3.8 ps, the block's worst       +15.2 ps
``req_ready[2]``                                setup path
Hold slack of the handshake, fast corner        +39.8 ps, ``req_page[36]`` to    +34.5 ps, ``req_valid[3]`` to
                                                ``req_ready[1]``                 ``req_ready[1]``
Worst setup path of the block, slow corner      The handshake above              +13.3 ps, ``rsp_ready[2]`` to
                                                                                 request port 2's credit count
==============================================  ===============================  ===============================

Responses are registered at the notch. Ports 0 and 1 stand on the notch's south edge and ports 2 and 3 on its west
edge, facing the ordering block. ``rsp_ready`` is timed into the block with a budget of 300 ps. A response is held
until it is taken. The hit latency is 6 cycles while the port's earlier responses are taken as they are presented,
and hits that follow a low ``rsp_ready`` can take longer (interface specification, section 3.2).

The memory read port is an AXI4 manager with read channels only. It has up to ``WALKERS`` reads outstanding, one for
each ID, and accepts read data of different IDs interleaved. The fabric must return beats only for outstanding
reads, which holds when it is reset with the core.

Resets
======

Each domain has its own reset pin, ``rst_n`` for the core and ``ctl_rst_n`` for the control port. Both may be
asserted and released asynchronously, since the block synchronizes the release. Each must be held low for at least
its minimum length with ``clk`` running and ``ctl_clk_en`` toggling. The reset pins are given in the following table,
with the minimum lengths of the interface specification, section 7.

=============  =========  ======  =====================  ==============================  =========================
Pin            Domain     Active  Minimum low time       Synchronizer                    In test mode
=============  =========  ======  =====================  ==============================  =========================
``rst_n``      Core       Low     4 core cycles          Two flops on ``clk``,           Bypasses the synchronizer
                                  (3.4 ns)               asserted at once, released      and drives the core's
                                                         after two edges                 synchronous resets
``ctl_rst_n``  Control    Low     4 control cycles       Two flops on ``ctl_clk``,       Bypasses the synchronizer
                                  (8 core cycles)        asserted at once, released      and drives the control
                                                         after two edges                 registers' resets
=============  =========  ======  =====================  ==============================  =========================

The constraints bound the path from each reset pin to its synchronizer to one core period, 851 ps, without clock
latency. The reset pins are not timed against a clock. In scan shift the tester holds both high (section 8).

Both ends of an AXI4 interface are reset together. The following table gives the reset of each partner.

========================================  ====================  ==================================================
Partner                                   Interface             Reset with
========================================  ====================  ==================================================
Root-port complex (requesters)            ``req_``              ``rst_n``
Ordering block (response receiver)        ``rsp_``              ``rst_n``
Coherent fabric (AXI4 subordinate)        ``mem_``              ``rst_n``
AXI4-Lite master and interrupt receiver   ``csr_``              ``ctl_rst_n``
========================================  ====================  ==================================================

Requests, responses and reads in flight at a core reset are lost, so their partners must not keep them. After
``rst_n`` rises the block sweeps its arrays, and every port stays closed until the sweep ends. A core reset alone
leaves the control registers as they are. A control reset alone leaves translation running. The interface
specification, section 7, gives the edge at which the sweep ends, the control port's first transfer after a control
reset and what becomes of a command in flight at either reset.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V typical and 0.63 V at the slow corner. Both
rails are fed from the bumps through the M9 straps of the block's own mesh, which are its supply pins. The workload
run drew 251 mW at the typical corner in both revisions (r21, r22), of which the 36 macros took 205 mW. The analysis
adds 2.5 mW for each ``fakeram_256x64`` and 0.4 mW for each ``fakeram7_64x28`` to the macros' Liberty power, 85.8 mW
for the 36 macros, so the power and the drop are estimates.

Bump array
----------

The block is analysed with the bump array below, and the chip must place the block's supply bumps at exactly these
centres. Each rail has square pads of 16 um on a 50 um square pitch, and the two rails are offset by half a pitch in x
and in y. Only pads that lie wholly over the revision's outline are used. The centres are given in the following
table, in the common frame of section 1.1, with i and j counting from 0.

========  ======  =====  ===========================  ======================================================
Revision  Rail    Pads   Centre (um)                  Pads used
========  ======  =====  ===========================  ======================================================
A and B   VDD     22     (35.5 + 50 i, 47.5 + 50 j)   i = 0 to 3 with j = 0 to 3, and i = 4, 5 with j = 0 to 2
A         VSS     28     (10.5 + 50 i, 22.5 + 50 j)   i = 0 to 4 with j = 0 to 4, and i = 5 with j = 0 to 2
B         VSS     22     (10.5 + 50 i, 22.5 + 50 j)   i = 0 to 4 with j = 1 to 4, and i = 5 with j = 1, 2
========  ======  =====  ===========================  ======================================================

In revision B the VSS row at y 22.5 um straddles the south edge and serves the neighbour, so the south band is fed
from the VSS row at y 72.5 um (design plan, section 12.3).

The x positions put the centre lines of two straps of the pad's own rail under every pad, 12.5 um apart. Sign-off
feeds each pad at points every 2 um along every strap of its rail under the pad, over the pad's full height. Each
pad must therefore be joined to every such strap along its whole length.

Supply straps
-------------

The M9 straps of both rails run north to south, 1.6 um wide on a 12.5 um pitch for each rail. Their positions in the
common frame and the feed points that sign-off used are given in the following table, with k counting from 0.

====================================  ====================================  ====================================
Item                                  Revision A (r17, r21)                 Revision B (r20, r22)
====================================  ====================================  ====================================
``VDD`` supply pin straps, centre x   5.68 + 12.5 k, k = 0 to 24            Same
``VSS`` supply pin straps, centre x   3.08 + 12.5 k, k = 0 to 24            Same
Extent of the supply pin straps, y    1.07 to 238.69, or to 159.00 where    22.13 to 238.69, or to 159.00 where
                                      x exceeds 229                         x exceeds 229
Straps added at half pitch, centre x  None                                  ``VDD`` 11.93 + 12.5 k and ``VSS``
                                                                            9.33 + 12.5 k, k = 0 to 23
Extent of the added straps, y                                               22.13 to 85.00
Feed points, ``VDD`` and ``VSS``      352 and 448                           400 and 400
====================================  ====================================  ====================================

The straps added in revision B carry the south band's current from the pads above it. Each pad in that band
therefore lies over three straps of its rail rather than two, and must be joined to all three. In the DEF of r20 the
added straps are grid wires of their nets, not shapes of the supply pins. Below M9 the block's mesh reaches down to
the cell rails on M1 and M2 (design plan, section 9), so the chip's grid need provide nothing inside the outline
beyond the pads and their joins to M9.

Static drop
-----------

The static drop limit is 3% on each rail, 21 mV at the typical supply. Sign-off measures the block's drop with ideal
sources at the feed points of section 5.2, so the figures include the block's own M9 mesh and everything below it,
but not the bumps, the package or the chip's grid. The drop that each revision uses, and what remains of the 3% for
the path outside the block, are given in the following table.

========  ======  ======================  ======================  ===================================
Revision  Rail    Drop in the block       Left for the chip       Worst point
========  ======  ======================  ======================  ===================================
A (r21)   VDD     2.65% (18.5 mV)         0.35% (2.5 mV)          Replacement array of bank 1
A (r21)   VSS     1.99% (14.0 mV)         1.01% (7.0 mV)          Replacement array of bank 0
B (r22)   VDD     1.55% (10.9 mV)         1.45% (10.1 mV)         Replacement array of bank 1
B (r22)   VSS     2.14% (15.0 mV)         0.86% (6.0 mV)          Replacement array of bank 0
========  ======  ======================  ======================  ===================================

The least margin is revision A's on ``VDD``. A bump array of another pitch, pad size or rail pattern changes the
block's drop, and the block's grid must then be analysed again.

Pin edges
=========

The pins of each interface stand on one edge, as the following table gives them from the final DEFs of r17 and r20.
Positions are pin centres in the common frame. Every signal pin is 0.024 um wide and 0.084 um deep and touches its
edge, except the response pins, which stand 0.12 um inside the notch's edges because the router treats the notch as
an obstruction.

============================  ====  =====  =================  ==========================  =========================
Interface                     Pins  Layer  Edge               Revision A (um)             Revision B (um)
============================  ====  =====  =================  ==========================  =========================
AXI4 read (``mem_``)          332   M4     West               x 0.04, y 24.0 to 227.9     Same
Requests (``req_``), grouped  12    M5     South              y 0.04, x 147.4 to 160.6    y 21.04, x 147.4 to 160.6
Requests (``req_``), others   208   M5     South              y 0.04, x 139.4 to 232.3    y 21.04, x 139.4 to 232.3
Responses 0 and 1 (``rsp_``)  104   M5     Notch, south edge  y 159.84, x 232.4 to 306.6  Same
Responses 2 and 3 (``rsp_``)  104   M4     Notch, west edge   x 230.84, y 161.4 to 238.6  Same
AXI4-Lite (``csr_``)          107   M5     North              y 239.96, x 216.6 to 229.0  Same
Clock, resets, test           38    M5     North              y 239.96, x 2.1 to 225.9    Same
``VDD``, ``VSS``              2     M9     Whole block        Section 5.2                 Section 5.2
============================  ====  =====  =================  ==========================  =========================

The grouped request pins are ``req_valid[p]``, ``req_page[p*36]`` and ``req_ready[p]`` of the four ports, in that
order for each port from port 0 at x 147.42 um, on a 1.2 um pitch. The other request pins lie on both sides of them.
The south pins of revision B keep their x, layer, shape and order, and the pin comparison found every other pin
identical in both revisions (r20). The clock, reset and test pins stand at the following positions on the north
edge.

===========================  ================
Pin                          x (um)
===========================  ================
``rst_n``                    127.12
``ctl_rst_n``                130.28
``clk``                      130.57
``test_mode``                143.34
``scan_out[0]`` to ``[15]``  149.29 to 153.04
``ctl_clk_en``               220.04
``scan_in[0]``               225.61
``scan_en``                  225.90
``scan_in[1]`` to ``[15]``   2.12 to 3.47
===========================  ================

Timing budgets at the boundary
==============================

The budgets in the following table are the time that the chip may take outside the block, counted from the mean
clock arrival at the block's registers. The constraints express that arrival with a reference pin
(``at_mean_arrival``), the register clock pin of the port's clock whose arrival, over all corners, lies nearest the
mean of the clock's register pins.

===============================  ========  ===========  ===========  ===============================================
Interface                        Clock     Input (ps)   Output (ps)  Note
===============================  ========  ===========  ===========  ===============================================
Requests (``req_``)              clk       340          340          ``req_valid`` to ``req_ready`` has 146 ps inside
Responses (``rsp_``)             clk       300          300
AXI4 read (``mem_``)             clk       465          465          The fabric is far from the block
AXI4-Lite (``csr_``)             ctl_clk   850          850          Against the control clock's rising edge
``ctl_clk_en``, scan             clk       300          300
Every port in scan shift         clk       3,000        3,000        10 ns tester clock
===============================  ========  ===========  ===========  ===============================================

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF in both modes. A stronger load
or a weaker driver than these uses part of the budget. The least input and output delays are 0 ps everywhere, so an
input may change no earlier than the mean clock arrival, and an output changes no earlier than that arrival either.
The partner's hold time and the skew between the partner and the block must therefore be covered outside the block.

Test pins and scan chains
=========================

The block has 16 scan chains, with ``scan_in[n]`` and ``scan_out[n]`` at the ends of chain n. The flops were swapped
for scan flops after the floorplan and stitched by location after the first global placement (design plan, section
6.4). The four flops of the reset synchronizers are the only flops outside the chains. ECO 1 added its 17 flops and
ECO 2 its 83 spare flops to the chains, and the scan check of both revisions with ECO 2 (r28) found the chains given
in the following table, with the same order in both revisions. In release 1.1, chains 0, 1, 4, 8, 10, 11, 13 and 14
held 1,187 flops and the others 1,188; in release 1.0, chains 0 to 6 held 1,187 flops and chains 7 to 15 held 1,186.

=================================  ======  ==========  ============================
Chains                             Count   Flops each  ``scan_out`` against
                                                       ``scan_in``
=================================  ======  ==========  ============================
8, 10, 11, 13, 14                  5       1,192       Not inverted
0 to 7, 9, 12, 15                  11      1,193       Inverted
All                                16      19,083
=================================  ======  ==========  ============================

The scan flops (SDFH) have only an inverted output, so every flop inverts the bit it passes on. The inverters on the
links come in pairs in every chain, so a chain inverts exactly when its length is odd. The test program must take
this polarity into account for each flop as well.

Shift runs on ``clk`` with a 10 ns tester clock, and a pattern load takes 1,193 cycles, 11.9 us. The control
registers shift on the same tree through the open clock gate, so the chains need no lockup latches. Sign-off met
setup in scan shift by 3.83 ns (r21) and 3.84 ns (r22) at the slow corner, and hold by 6.3 ps and 6.5 ps at the fast
corner. The scan shift simulation of each routed netlist shifted all 16 chains and passed (r17, r20). During shift
the tester must hold the following pins:

* ``test_mode`` and ``scan_en`` at 1.
* ``rst_n`` and ``ctl_rst_n`` at 1, since in test mode they would act directly on every synchronous reset.
* ``clk`` at the tester clock of at most 100 MHz. ``ctl_clk_en`` is ignored.

The shift simulation held every other input at 0. Revision B keeps the netlist, and with it the chains, of revision
A, and sign-off's frozen check found no change of ports or logic (r22).

Known weaknesses and estimates
==============================

The following figures and checks carry caveats that the chip's integration must allow for.

* The SRAMs are the kit's fakeram macros, which have a LEF abstract and typical-only timing views but no layout, so
  DRC and the wire trace took them as their LEF pins (r21, r22). The project wrote their behavioural models. Paths
  through an SRAM and the clock figures at the SRAM pins are estimates, with the SRAM delays derated by 10%, twice
  the standard cells' derate. The block's worst hold path ends on SRAM write data (+6.3 ps in r21, +6.5 ps in r22).
* Power and drop are estimates. They rest on the assumed macro powers of section 5 and on activity from a run
  without cell delays, which leaves glitch power out.
* One set of extraction rules serves the slow and the fast corner, so the wire capacitance is the same at both
  (r21, r22).
* Revision A's setup margin of section 3 is small, and it moved by about 10 ps between runs with small netlist
  changes.
* The layout tool times the request handshake about 35 ps worse than sign-off, so the flow's own slack check times
  the routed design in OpenROAD as sign-off does.
* The DRC deck ran on 149 of 744 windows in revision A (r21) and 137 of 682 in revision B (r22). The 179,892
  markers of 15 rules in revision A and the 166,298 of 16 rules in revision B lie in rules that stock blocks also
  break, and were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted.
* Sign-off's equivalence checks compare the routed netlists with ``scan_en`` at 0 and leave the scan outputs out
  (r21, r22). The scan shift simulation covers the chains. One of 59,902 compare points against the RTL rests on
  20,000 random cycles rather than a proof.
* The constraints time functional mode and scan shift only. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has
  no constraints of its own.
* The timing models cover functional mode only. They are never optimistic against the routed block, and up to 38 ps
  pessimistic on the AXI4-Lite inputs (section 11). They were checked against the block alone in one context of
  drivers and loads, not against flat timing of a chip.
* ECO 1 costs revision B's drain paths from the write queues' ready registers 1.3 to 1.8 ps of setup slack in
  sign-off's timing, since the new bit shares their entry selects (section 12).

Hand-off views
==============

``make views`` writes the views of each revision with ECO 2 from its final routed database, revision A's into
``build/iommu_eco2/views`` and revision B's into ``build/iommu_b_eco2/views``. ``VIEWS_A_DIR`` and ``VIEWS_B_DIR``
give an earlier release's (``build/iommu_eco1`` and ``build/iommu_b_eco1`` for 1.1, ``build/iommu`` and
``build/iommu_b`` for 1.0). They are build products and are not kept in the repository, and
``make signoff`` builds them last.
The views are given in the following table.

==========  ==================================  =========================================  =====================
View        File                                Content                                    Corner and mode
==========  ==================================  =========================================  =====================
GDS         ``iommu.gds``                       The merged layout that sign-off checked    All
LEF         ``iommu.lef``                       Abstract with the outline, pins and        All
                                                obstructions (section 10.1)
Liberty     ``iommu_ss.lib``,                   Timing model, each corner written in a     SS, TT, FF;
            ``iommu_tt.lib``,                   session of its own from the functional     functional mode
            ``iommu_ff.lib``                    constraints without the driving cells
Netlist     ``iommu.v``                         Routed netlist without supply pins and     Simulation
                                                without fill, tap and decap cells
Netlist     ``iommu_pg.v``                      Routed netlist with ``VDD`` and ``VSS``    Physical checks
                                                and every physical cell
SPEF        ``iommu_SS.spef``,                  Parasitics of the routed block, extracted  SS, TT, FF
            ``iommu_TT.spef``,                  with the kit's rules and via resistances
            ``iommu_FF.spef``
SDC         ``iommu_func.sdc``,                 The constraints as sign-off reads them     Functional, scan
            ``iommu_shift.sdc``                                                            shift
SDC         ``iommu_func.written.sdc``,         The same constraints written back with     Functional, scan
            ``iommu_shift.written.sdc``         every budget's reference register named    shift
SDC         ``iommu_model.sdc``                 The functional constraints less the        Functional
                                                drivers, for the timing models
==========  ==================================  =========================================  =====================

The kit has one set of extraction rules, and sign-off extracted every corner with it, so the three SPEF files are
one file under three names. The constraints as sign-off reads them source sign-off's SDC procedures for the mean
clock arrival (section 7). The written copies name the reference register that those procedures chose at the slow
corner and can be read without them. No model is written for scan shift, whose timing is the block's own (section 8).

Abstract
--------

The abstract is written by the layout tool and then given the block's own outline. Its size, origin and
obstructions for each revision are given in the following table.

==========================  ==========================================  ==========================================
Item                        Revision A                                  Revision B
==========================  ==========================================  ==========================================
SIZE                        308 BY 240                                  308 BY 219
ORIGIN and FOREIGN offset   0 0                                         0 -21
Obstructions, M1 to M9      (0, 0) to (308, 160) and                    (0, 21) to (308, 160) and
                            (0, 160) to (231, 240)                      (0, 160) to (231, 240)
Signal pins                 905, on M4 (west edges) and M5 (north and   Same, the south pins 21 um higher
                            south edges)
Supply pins                 ``VDD`` and ``VSS``, the M9 straps of       Same, from y 22.13
                            section 5.2
==========================  ==========================================  ==========================================

The obstructions cover the L alone, so the notch is free for the ordering block. The pad layer above M9 is not
obstructed, since the chip's bump pads land on the supply straps from above. The obstruction and pin coordinates are
in the common frame of section 1.1, and the ORIGIN of revision B moves them so that its placement point is its own
south-west corner.

Using the timing models
-----------------------

The models were checked against the routed block as section 11 describes, and are never optimistic against it when
the chip uses them as follows:

* The clock is propagated. The models carry the block's clock insertion as clock tree arcs of ``clk``, which count
  only under a propagated clock.
* The block's instance is derated as a cell, ``set_timing_derate -early 0.95 -late 1.05 -cell_delay``. The
  models' delay arcs carry no derate, while their setup and hold checks include it. Without the derate the
  clock-to-output arcs read up to 22 ps optimistic for setup and 18 ps for hold (revision A, slow corner, r23).
* The control port is timed against ``clk`` with two core cycles for setup and none for hold, as the control clock
  has no pin. This reads the control port's inputs up to 38 ps pessimistic.
* The chip's own drivers and loads are given at the pins. The models contain no driver.
* The partner registers of each interface are clocked at the block's reference latency, which the following table
  gives for each revision. Late latencies apply to setup launch and capture, early ones to hold.

==========  ======  ====================  ====================  ====================  ====================
Revision    Corner  ``clk`` late (ps)     ``clk`` early (ps)    ``ctl_clk`` late      ``ctl_clk`` early
                                                                (ps)                  (ps)
==========  ======  ====================  ====================  ====================  ====================
A           SS      266.0                 230.3                 270.1                 234.7
A           TT      206.5                 178.8                 210.5                 183.3
A           FF      173.9                 151.0                 178.0                 155.3
B           SS      265.9                 230.3                 270.0                 234.7
B           TT      206.2                 179.0                 210.5                 183.3
B           FF      173.8                 151.0                 178.0                 155.3
==========  ======  ====================  ====================  ====================  ====================

These latencies are the arrivals at the budgets' reference register with the block's derates, so they lie above and
below the mean insertion delays of section 2.4.

Timing model accuracy
=====================

``scripts/port_timing.tcl`` times every interface of each revision at each corner twice, in sessions of their own.
The routed block is timed from its netlist and SPEF under the functional constraints as sign-off reads them. The
model is timed in a wrapper with the same clock, uncertainty, drivers, loads and budgets, used as section 10.2 asks.
Every port is compared at each edge and check, and the error is the model's slack less the block's, positive where
the model is optimistic. Paths launched at ``rst_n`` and ``ctl_rst_n`` are left out of these slacks on both sides.
The delay from each reset to every output that it reaches is compared separately, the block's path against the
model's arc under the reset's maximum delay. ``scripts/port_table.py`` fails on any optimistic arc. The errors of
revision A with ECO 1 over its ports, from the views of r27, are given in the following table, and revision B's agree
within 1 ps.

===================  =====  ================  ================  ================
Interface            Check  SS (ps)           TT (ps)           FF (ps)
===================  =====  ================  ================  ================
Request inputs       setup  -1.3 to -11.8     -1.4 to -8.5      -1.5 to -6.8
Request inputs       hold   -1.0 to -15.0     -1.1 to -11.3     -1.1 to -9.2
``req_ready``        setup  -1.7 to -2.0      -1.7 to -1.8      -1.7 to -1.9
``req_ready``        hold   -1.0 to -1.5      -1.1 to -1.2      -1.1 to -1.4
``rsp_ready``        setup  -1.3 to -15.4     -1.4 to -11.7     -1.5 to -9.9
``rsp_ready``        hold   -1.4 to -1.9      -1.4 to -1.6      -1.5 to -1.5
Response outputs     setup  -1.5 to -7.2      -1.6 to -5.9      -1.6 to -5.3
Response outputs     hold   -1.2 to -1.6      -1.3 to -1.6      -1.4 to -1.6
AXI4 read inputs     setup  -1.4 to -11.2     -1.4 to -8.2      -1.5 to -6.8
AXI4 read inputs     hold   -1.3 to -8.2      -1.5 to -6.2      -1.5 to -5.2
AXI4 read outputs    setup  -1.3 to -6.9      -1.3 to -5.6      -1.4 to -5.1
AXI4 read outputs    hold   -1.2 to -1.6      -1.3 to -1.6      -1.4 to -1.6
AXI4-Lite inputs     setup  -26.4 to -38.0    -21.0 to -28.8    -18.1 to -24.6
AXI4-Lite inputs     hold   -26.5 to -36.6    -21.1 to -32.9    -18.1 to -32.1
AXI4-Lite outputs    setup  -0.7 to -1.9      -0.9 to -1.8      -1.1 to -1.9
AXI4-Lite outputs    hold   -1.1 to -1.9      -1.3 to -2.0      -1.4 to -1.9
``ctl_clk_en``       setup  -5.8 to -6.9      -6.3 to -7.3      -5.5 to -6.4
``ctl_clk_en``       hold   -5.7 to -6.3      -6.1 to -6.8      -7.5 to -8.3
===================  =====  ================  ================  ================

No arc of any model is optimistic, and the nearest reads 0.65 ps pessimistic. Each model carries a guard band of
1.5 ps on every check and delay arc, and leaves out the early delay of the input port wires, which the chip's driver
already counts (r26). The pessimism on the AXI4-Lite inputs comes from timing the control port against ``clk`` and
from their long port wires. Release 1.0's models read hold on ``ctl_clk_en`` up to 7.5 ps optimistic and the setup
of ``rsp_ready[2]`` up to 5.9 ps optimistic (r23, r26); their views should not be used.

Views read by the chip's tools
------------------------------

``scripts/read_views.tcl`` reads each revision's abstract with the kit's technology LEF and its three models into
OpenROAD, links a chip that holds the block as its one instance, places it as a hard macro at (20, 20) um and times
through each model. It holds the abstract's size against the outline, the supply pins, the obstruction layers, the
905 signal pins against the netlist's ports and against each model's pins, and the placed outline against the
placement point, and it passes for both revisions (r23). The netlist without supply pins and the SPEF are read into
OpenSTA by the port timing. Every net with a load carries parasitics there. The 513 drivers without any are outputs
that drive nothing, mostly the unused carry outputs of full adders.

The following were not tried: routing a chip to the block's pins, flat timing of a chip with the netlist and SPEF,
a chip-level merge or DRC of the GDS, an LVS with ``iommu_pg.v`` (ASAP7 has no LVS deck), and simulation of
``iommu.v``.

Changes in release 1.1
======================

Release 1.1 is ECO 1 on both revisions: ``FAULT_INFO[4]`` gives the access type of the head record's request, and
``ID[15:8]`` reads 0x02, so ``ID`` reads 0x00000204 in both revisions (interface specification, sections on the
control registers and the fault log). The change was made as a script on each revision's routed database of release
1.0, and sign-off's frozen check holds the following against release 1.0 (r27). The drain paths from the write
queues' ready registers lose up to 1.8 ps in revision B, where the new bit shares their entry selects.

==============================  ===================================================================================
Item                            Change from release 1.0
==============================  ===================================================================================
Ports, pin shapes, outline      None. The abstract, the pin tables of section 6 and the bump plan stand.
Placement                       No released cell moved. 128 cells were added, 115 of them the patch's own logic,
                                and 1,423 (A) and 1,461 (B) nets were routed again.
Clock tree                      Unchanged but for 17 new sinks on the leaf nets of their neighbouring registers:
                                ``u_miss_handler.flt_write`` and ``u_fault_log.entry[0..15][72]``
Scan chains                     The 17 new flops joined the chains, which hold 1,187 and 1,188 flops (section 8)
Timing at the boundary          The port budgets of section 7 and the reference latencies stand within 0.5 ps.
                                Sign-off's worst setup path is +3.8 ps in revision A, as before, and +12.3 ps in
                                revision B (+13.3 ps before).
Static drop                     Sign-off's drop is unchanged: 2.65% in revision A, 2.14% in revision B
Hand-off views                  Rewritten from the patched databases, with models that are never optimistic
==============================  ===================================================================================

Software tells the versions apart by ``ID[15:8]``: with 0x01, ``FAULT_INFO[4]`` reads 0 whatever the access type.

Spare cells
===========

Both revisions carry 83 groups of spare cells for fixes in metal only (design plan, section on ECO 2). Each group
``spare_NNN`` holds two each of ``NAND2xp33``, ``NOR2xp33`` and ``INVxp33``, one each of ``AOI22xp33``,
``OAI21xp33``, ``XOR2xp5`` and ``BUFx2``, one scan flop ``SDFHx1`` and one ``TIELOx1``, all LVT. Every input of the
group, the flop's D included, is held low by the tie cell's net ``spare_NNN_tie``. Gate outputs are unconnected.
Each flop is clocked from a leaf of the core clock (78 groups) or of the gated control clock (5 groups, nearest the
control registers), as the only spare flop on that leaf, and stands in a scan chain. The groups stand on a 20 um
grid and at most 30 um apart along each way channel, and none within 10 um of the request handshake or the credit
counters. The largest distance from a standard cell to the nearest spare of a type, by region, is given in the
following table as the range over the nine types (spare check, r28). The grid points that the keep-outs of the handshake and the credit counters
barred, one in the south band and eight in the east leg, leave the largest reaches there.

================  ===============  ===============
Region            Revision A (um)  Revision B (um)
================  ===============  ===============
Way channels      17.2 to 20.9     17.2 to 20.9
North band        17.8 to 19.1     17.8 to 19.1
Walker strip      25.4 to 26.3     25.4 to 26.3
Notch channel     35.1 to 36.7     35.1 to 36.7
South band        40.7 to 43.4     42.4 to 46.1
East leg          43.8 to 46.1     43.8 to 46.1
Other rows        58.2 to 60.1     44.2 to 46.3
================  ===============  ===============

Revision A's other rows include its strip, where no spare may stand.

The inventory of each layout is ``eco2_spares.tsv`` in its build folder (name, cell, place, group, region, clock
domain and chain), written by the script that placed the spares. The chip's ECO engineer finds the spares in the
database by query, for example in OpenROAD:

.. code-block:: tcl

   # groups within 30 um of a cell, nearest first
   set here [[[ord::get_db_block] findInst $name] getLocation]
   foreach inst [[ord::get_db_block] getInsts] {
     if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
     lassign [$inst getLocation] x y
     set reach [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
     if {$reach < [ord::microns_to_dbu 30]} { lappend found [list $reach $group $kind [$inst getName]] }
   }
   lsort -integer -index 0 $found

A fix that uses a spare gate disconnects the inputs that it needs from ``spare_NNN_tie`` and connects its own nets,
connects the output, and leaves the tie cell in place for the inputs that stay unused. A fix that uses the flop
moves D from the tie net to its data, keeps CLK, SE, SI and QN as they are, and so stays in its chain and on its
clock. Only the nets whose pins change are routed again, in metal, and the base layers stay as they are. The spare
flops on the control clock are listed in the inventory with clock ``control``, and only those may take a fix in
the AXI4-Lite domain: a core clock flop there would launch in the middle of a control cycle.

Changes in release 1.2
======================

Release 1.2 is ECO 2 on both revisions of release 1.1: 83 groups of spare cells in each (section 13), and in
revision B 1,515 cells downsized where they stand to pay for them. The function, the registers and the pins do not
change, and sign-off's frozen check holds the following against release 1.1 (r29).

==============================  ===================================================================================
Item                            Change from release 1.1
==============================  ===================================================================================
Ports, pin shapes, outline      None. The abstract, the pin tables of section 6 and the bump plan stand.
Placement                       No released cell moved. 1,004 cells were added (996 spares and 8 delay cells on new
                                scan links), 1,515 cells in revision B took a smaller size in place, and 919 (A) and
                                4,929 (B) nets were routed again.
Clock tree                      Unchanged but for 83 new sinks, the spare flops, one on each of 83 leaf nets
Scan chains                     The spare flops joined the chains, which hold 1,192 and 1,193 flops (section 8)
Timing                          Sign-off's worst setup is +3.8 ps (A) and +12.2 ps (B), hold +6.8 ps and +6.3 ps.
                                Clock slew at the registers is 53.8 ps and 56.2 ps at the typical corner.
Static drop                     Unchanged: 2.65% in revision A, 2.14% in revision B
==============================  ===================================================================================

Changes in release 1.3
======================

Release 1.3 is ECO 3 on both revisions of release 1.2: a completed context write raises ``IRQ_STATUS[3]``, which
``IRQ_ENABLE[3]`` lets through to ``csr_irq``, and ``ID[15:8]`` reads 0x03, so ``ID`` reads 0x00000304 in both
revisions (interface specification, section on registers). A context write that a core reset drops sets no bit. The
change is made in metal only from spare cells, and sign-off's frozen check holds the following against release 1.2
(r32).

==============================  ===================================================================================
Item                            Change from release 1.2
==============================  ===================================================================================
Registers                       ``IRQ_STATUS[3]`` (R/W1C) and ``IRQ_ENABLE[3]`` (RW, reset 0), version 0x03. Every
                                other register, field and reset value is as in release 1.2.
Ports, pin shapes, outline      None. The abstract, the pin tables of section 6 and the bump plan stand.
Cells and fill                  None added, removed, moved or resized; 55 spare cells are wired in their places.
Clock tree                      Unchanged. The two new registers are spare flops that were already clock sinks.
Scan chains                     Unchanged: 1,192 and 1,193 flops, the two new registers among them.
Wires                           65 nets routed again whole and 29 tapped nets with a new stub, on M2 to M7.
==============================  ===================================================================================

Software tells the versions apart by ``ID[15:8]``: with 0x01 or 0x02, ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]`` read
0 and a context write's end is seen only as ``STATUS[2]`` falling.

The spares that ECO 3 used are given in the following table; the design plan, section on ECO 3, lists each cell
and its nets. The flops of groups 048 and 053 hold ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``, so three control-clock
spare flops remain (groups 061, 067 and 082).

=========================================  ===========================  ============================================
Groups                                     Region                       Cells used
=========================================  ===========================  ============================================
080, 081, 082                              North band                   16 gates and 2 ``BUFx2``
067, 070                                   Notch channel                6 gates and 2 ``BUFx2``
048, 049, 053, 057                         East leg                     27 gates and 2 ``SDFHx1`` (control clock)
=========================================  ===========================  ============================================

Every other spare input stays on its tie net. The reach of the spares that remain, as the range over the nine types
by region (spare check, r30), is given in the following table. Only the regions whose groups ECO 3 used changed.

================  ===============  ===============
Region            Revision A (um)  Revision B (um)
================  ===============  ===============
Way channels      17.2 to 20.9     17.2 to 20.9
North band        18.3 to 47.0     18.3 to 47.0
Walker strip      25.4 to 26.3     25.4 to 26.3
Notch channel     35.5 to 48.8     35.5 to 48.8
South band        40.7 to 43.4     42.4 to 46.1
East leg          44.1 to 48.8     44.1 to 48.8
Other rows        58.2 to 60.1     44.2 to 46.3
================  ===============  ===============

The farthest control register from a free control-clock spare flop is now ``u_ctl_reset_sync.stage2``, 80.1 um from
group 061's (53.6 um in release 1.2). No placement rule bounds this figure, since control flops stand only where
the control chain segment has room, so the spare check reports it without a limit.

Clock slew at the registers is 53.8 ps (A) and 56.2 ps (B) at the typical corner, against a limit of 60 ps, and
ECO 3 leaves it as it was (r31, r32). Both figures are set by spare flops of the walker strip, ``spare_068_flop`` on
``clknet_leaf_17_clk`` and ``spare_065_flop`` on ``clknet_leaf_22_clk``, whose clock stubs run 55 and 32 um from
the nearest register of their leaf. A fix that uses these two flops keeps their clock pins and leaves the figure as
it is. A fix must not add a clock sink to these two leaves: in the model of r31, one more ``SDFHx1`` with a 20 um
stub reads 58 to 62 ps there, and 63 to 77 ps with a 40 um stub. ``make clock_slew`` lists the worst clock pins and
their leaves of each layout of releases 1.2 and 1.3.

The 1.25 GHz grade
==================

Release 1.4 adds a 1.25 GHz grade of revision A for the processor's faster part. It takes revision A's slot in the
host bridge: the outline, the notch, the 905 signal pins and the supply straps and bumps are those of revision A, and
its abstract is byte for byte revision A's (r37). Its function and registers are those of release 1.3, version 0x03,
and ``ID`` does not tell the grades apart. It is a layout of its own, implemented again from synthesis, so its
netlist, clock tree, spares and timing differ from revision A's. Revision B is not offered at this grade: the grade's
logic fills the strip that revision B gives away, so no revision B can be cut from it.

Clocks and budgets
------------------

``clk`` runs at 800 ps and the control clock at 1,600 ps, with the same divider, gate and phase rule as section
2.2 describes. Uncertainty, derates and corners are as in release 1.0. The budgets at the boundary scale with the
period and are given in the following table with the release grade's.

===============================  =========  ================  ================
Interface                        Clock      Release grade     1.25 GHz grade
===============================  =========  ================  ================
Request inputs, ``req_ready``    clk        340               320
Response ports                   clk        300               282
AXI4 read port                   clk        465               437
AXI4-Lite port, ``csr_irq``      ctl_clk    850               799
``ctl_clk_en``, scan ports       clk        300               282
Reset inputs, assertion          (none)     851               800
Every port in scan shift         clk        3,000             3,000
===============================  =========  ================  ================

The request handshake has 135 ps inside the block at this grade and uses 118.5 ps in the layout tool's timing; sign-off
reads it with 14.5 ps to spare (r35, r37). The chip's partner logic of ``req_valid`` and ``req_ready`` must keep to
320 ps on each side.

Clock tree, power and spares
----------------------------

The grade's clock tree figures and static drop are given in the following table with revision A's of release 1.3.

=======================================  =========================  =========================  ==========
Figure                                   Revision A, 1.3            1.25 GHz grade (r37)       Limit
=======================================  =========================  =========================  ==========
Reference latency of ``clk``, late and   266.0, 230.3               302.2, 264.4
early, slow corner (ps)
Reference latency of ``ctl_clk``, late   270.1, 234.7               309.1, 271.7
and early, slow corner (ps)
Clock slew at register pins, typical     53.8                       52.0                       60
corner (ps)
Static drop, worst rail (sign-off)       2.65%                      2.96% (VDD)                3%
Macro power (mW)                         85.8                       91.3
=======================================  =========================  =========================  ==========

The grade's reference latencies are about 36 ps longer than revision A's, so a chip that balances its partner
registers to the block must use the grade's figures (section 10.2's table holds revision A's). The grid and the
bumps are revision A's, and the drop counts the grade's macro powers of 2.66 and 0.43 mW. It leaves the chip
0.04% (0.3 mV) on ``VDD`` within the block's 3%, against 0.35% for revision A, at the replacement array of bank 1.

The grade holds 86 spare groups of the twelve cells of release 1.2, 8 of them with a control-clock flop, placed by
its own flow before the clock tree (design plan, section on the 1.25 GHz grade). Their flops are clock sinks
among registers and sit in the scan chains, which hold 1,193 flops each. A metal-only fix on the grade uses these
groups as on revision A, with the grade's own spare report.

Views and models
----------------

``make fast_views`` writes the grade's views into ``build/iommu_fast/views``, named as section 10 gives, with the
grade's SDC at 800 ps, and reads them back in OpenROAD (every item passes). The models are used as section 10.2
asks, with the grade's reference latencies above. Each model carries a guard band of 3.0 ps on every check and delay
arc, against 1.5 ps for revision A, since with 1.5 ps the grade's output hold read up to 0.63 ps optimistic. The
error of every port of the grade's models against the routed block, as the least and the most pessimistic over the
interface's ports, is given in the following table (ps, negative where the model is pessimistic).

===================  =====  ==================  ==================  ==================
Interface            Check  SS                  TT                  FF
===================  =====  ==================  ==================  ==================
Request inputs       setup  -3.24 to -10.84     -3.22 to -9.23      -3.24 to -8.43
Request inputs       hold   -2.42 to -14.92     -2.49 to -12.05     -2.58 to -10.66
``req_ready``        setup  -3.19 to -3.72      -3.21 to -3.52      -3.24 to -3.50
``req_ready``        hold   -2.56 to -2.59      -2.60 to -2.66      -2.60 to -2.70
``rsp_ready``        setup  -4.77 to -9.09      -5.10 to -5.48      -5.30 to -6.27
``rsp_ready``        hold   -3.48 to -9.48      -3.83 to -6.28      -4.34 to -6.10
Response outputs     setup  -3.67 to -9.61      -4.08 to -8.30      -4.54 to -8.40
Response outputs     hold   -0.98 to -1.34      -1.12 to -1.43      -1.10 to -1.38
AXI4 read inputs     setup  -4.77 to -5.65      -5.10 to -6.38      -5.26 to -6.15
AXI4 read inputs     hold   -3.41 to -8.83      -3.85 to -6.97      -4.31 to -6.69
AXI4 read outputs    setup  -3.63 to -9.59      -4.02 to -8.43      -4.49 to -8.29
AXI4 read outputs    hold   -0.91 to -1.34      -1.09 to -1.39      -1.09 to -1.38
AXI4-Lite inputs     setup  -29.55 to -39.80    -24.35 to -32.87    -21.45 to -28.50
AXI4-Lite inputs     hold   -28.30 to -39.92    -23.19 to -31.93    -20.59 to -31.01
AXI4-Lite outputs    setup  -3.22 to -4.35      -4.08 to -4.61      -4.59 to -5.12
AXI4-Lite outputs    hold   -0.79 to -1.48      -1.04 to -1.57      -1.04 to -1.37
``ctl_clk_en``       setup  -14.25 to -15.09    -12.34 to -13.34    -10.57 to -11.84
``ctl_clk_en``       hold   -14.05 to -14.38    -17.01 to -17.72    -19.51 to -20.59
===================  =====  ==================  ==================  ==================

``rst_n`` reaches six outputs, ``rsp_valid[0]`` to ``[3]``, ``mem_arvalid`` and ``mem_rready``, through the reset
gates that close the handshakes. Its arcs in the models read 5.6 to 7.3 ps longer than the block's paths.

Revision C
==========

Release 1.5 adds revision C, the block in a rectangular slot of 272 x 219 um for a host bridge that places the
ordering block beside the block's east edge. Its function and registers are those of release 1.3, version 0x03, and
``ID`` does not tell the revisions apart. It is a layout of its own, implemented again from synthesis at 851 ps, so
its netlist, clock tree, spares and timing differ from revision A's. Its ports, clocks, resets, modes and timing
budgets at the boundary are those of sections 2, 3, 4 and 7.

Outline and frame
-----------------

Revision C has its own frame, with its origin at its south-west corner. The die runs from (0, 0) to (272, 219) um
and the core from (1.08, 1.08) to (270.92, 217.92) um. Its abstract has SIZE 272 BY 219 and ORIGIN 0 0, with
obstructions on M1 to M9 over the whole outline. There is no notch and no strip: the ordering block stands beside
the east edge, and every edge carries pins. Signals use M1 to M7, and M8 and M9 carry only the grid, as in the
other revisions.

Pins
----

Each interface stands on one edge, as the following table gives it from C's final DEF (r40). Positions are pin
centres. Every signal pin is 0.024 um wide and 0.084 um deep and touches its edge. The full table of every pin's
layer and shape is ``c/pins_revision_c.tsv``, written by ``make c_pin_table`` from the final DEF.

============================  ====  =====  ======  ==========================
Interface                     Pins  Layer  Edge    Position (um)
============================  ====  =====  ======  ==========================
Requests (``req_``), grouped  12    M5     South   y 0.04, x 129.4 to 142.6
Requests (``req_``), others   208   M5     South   y 0.04, x 152.2 to 220.8
Responses (``rsp_``)          208   M4     East    x 271.96, y 104.9 to 180.0
AXI4 read (``mem_``)          332   M4     West    x 0.04, y 2.0 to 214.0
AXI4-Lite (``csr_``)          107   M5     North   y 218.96, x 3.7 to 241.0
Clock, resets, test           38    M5     North   y 218.96, x 2.0 to 224.5
``VDD``, ``VSS``              2     M9     Whole   Section 17.3
============================  ====  =====  ======  ==========================

The grouped request pins are ``req_valid[p]``, ``req_page[p*36]`` and ``req_ready[p]`` of the four ports on a
1.2 um pitch, centred on x 136 um at the middle of the south edge, with the handshake's gates beside them. The
response pins of the four ports are interleaved over their span, each placed toward its cells. The clock, reset and
test pins stand at the following positions on the north edge.

===========================  ================
Pin                          x (um)
===========================  ================
``scan_in[0]`` to ``[15]``   2.03 to 3.47
``scan_en``                  3.56
``scan_out[0]`` to ``[15]``  132.68 to 144.88
``clk``                      133.26
``rst_n``                    133.55
``ctl_rst_n``                154.48
``test_mode``                159.37
``ctl_clk_en``               224.46
===========================  ================

Power
-----

The block is analysed with the bump array of section 5.1 kept on revision C's own origin: pads of 16 um on a 50 um
pitch, the two rails offset by half a pitch. Only pads that lie wholly over the rectangle are used, as the following
table gives them, with i and j counting from 0.

======  =====  ===========================  ========================  ============  ================
Rail    Pads   Centre (um)                  Pads used                 Feed points   Current per pad
======  =====  ===========================  ========================  ============  ================
VDD     20     (35.5 + 50 i, 47.5 + 50 j)   i = 0 to 4, j = 0 to 3    360           17.9 mA
VSS     24     (10.5 + 50 i, 22.5 + 50 j)   i = 0 to 5, j = 0 to 3    432           15.0 mA
======  =====  ===========================  ========================  ============  ================

Each pad feeds every M9 strap of its rail under it at points 2 um apart (``signoff/iommu_c_bumps.toml``). Besides
revision A's grid, C has M9 straps of both rails at half pitch from the core edge to y 60 um, under the VDD row at
y 47.5 um, and two more M6 pairs across each replacement array (design plan, section on revision C). The current per
pad is the workload's power of 251.2 mW at 0.7 V shared equally. Sign-off's static drop, with ideal sources at the
feed points, and what remains of the 3% for the path outside the block are given in the following table (r40).

======  ======================  ======================  ===========================================
Rail    Drop in the block       Left for the chip       Worst point
======  ======================  ======================  ===========================================
VDD     1.96% (13.7 mV)         1.04% (7.3 mV)          Replacement array of bank 1, (168.4, 22.1)
VSS     1.46% (10.2 mV)         1.54% (10.8 mV)         Replacement array of bank 0, (83.4, 21.7)
======  ======================  ======================  ===========================================

Clock tree and spares
---------------------

The clock tree figures and reference latencies of revision C are given in the following table with revision A's
of release 1.3 (r32, r40 and C's views). The reference latencies are the arrivals at the budgets' reference register
with the block's derates, late for setup and early for hold, as section 10.2 uses them.

=======================================  =========================  =========================  ==========
Figure                                   Revision A, 1.3            Revision C                 Limit
=======================================  =========================  =========================  ==========
Reference latency of ``clk``, late and   266.0, 230.3               253.6, 220.2
early, SS (ps)
Reference latency of ``clk``, TT (ps)    206.5, 178.8               194.0, 169.3
Reference latency of ``clk``, FF (ps)    173.9, 151.0               162.5, 141.7
Reference latency of ``ctl_clk``, late   270.1, 234.7               251.7, 220.2
and early, SS (ps)
Reference latency of ``ctl_clk``, TT     210.5, 183.3               193.0, 169.2
(ps)
Reference latency of ``ctl_clk``, FF     178.0, 155.3               161.4, 141.6
(ps)
Clock slew at register pins, typical     53.8                       43.3                       60
corner (ps)
Port register skew, slow corner (ps)                                21.1                       42.6
=======================================  =========================  =========================  ==========

C's reference latencies are 10 to 18 ps shorter than revision A's, so a chip that balances its partner registers to
the block must use C's figures.

Revision C holds 96 spare groups of the twelve cells of release 1.2, 9 of them with a control-clock flop, placed by
its own flow before the clock tree. Their flops are clock sinks among registers and sit in the scan chains, which
hold 1,193 and 1,194 flops. The reach of each region is given in the design plan's section on revision C. A
metal-only fix on C uses these groups as on revision A, with C's own spare report.

Views and models
----------------

``make c_views`` writes C's views into ``build/iommu_c/views``, named as section 10 gives, with the release's SDC at
851 ps, and reads them back in OpenROAD (every item passes, the abstract 272 x 219 um with 905 pins). The models are
used as section 10.2 asks, with C's reference latencies above. Each model carries a guard band of 5.0 ps on every
check and delay arc, against 1.5 ps for revision A, since with 1.5 ps C's output hold read up to 3.2 ps optimistic.
The error of every port of C's models against the routed block, as the least and the most pessimistic over the
interface's ports, is given in the following table (ps, negative where the model is pessimistic).

===================  =====  ==================  ==================  ==================
Interface            Check  SS                  TT                  FF
===================  =====  ==================  ==================  ==================
Request inputs       setup  -5.29 to -17.80     -5.33 to -16.22     -5.33 to -15.86
Request inputs       hold   -4.32 to -20.23     -4.40 to -17.07     -4.48 to -14.78
``req_ready``        setup  -5.26 to -5.89      -5.30 to -5.91      -5.29 to -5.94
``req_ready``        hold   -4.30 to -4.47      -4.40 to -4.55      -4.44 to -4.60
``rsp_ready``        setup  -10.30 to -18.73    -10.98 to -19.05    -12.04 to -20.23
``rsp_ready``        hold   -7.84 to -8.65      -8.09 to -8.61      -7.84 to -8.13
Response outputs     setup  -8.33 to -12.60     -8.42 to -12.01     -8.13 to -11.51
Response outputs     hold   -0.16 to -0.56      -0.67 to -1.00      -1.36 to -1.62
AXI4 read inputs     setup  -10.24 to -10.61    -10.98 to -11.31    -11.97 to -14.26
AXI4 read inputs     hold   -7.81 to -12.74     -8.10 to -11.16     -7.84 to -10.58
AXI4 read outputs    setup  -8.25 to -12.76     -8.40 to -12.03     -8.04 to -11.19
AXI4 read outputs    hold   -0.32 to -0.57      -0.77 to -1.11      -1.42 to -1.72
AXI4-Lite inputs     setup  -29.38 to -35.29    -25.70 to -31.22    -24.27 to -29.12
AXI4-Lite inputs     hold   -27.07 to -37.08    -22.88 to -34.16    -20.20 to -32.75
AXI4-Lite outputs    setup  -7.98 to -8.97      -8.28 to -8.91      -7.99 to -8.47
AXI4-Lite outputs    hold   -0.12 to -0.81      -0.74 to -1.12      -1.36 to -1.62
``ctl_clk_en``       setup  -10.94 to -11.34    -11.98 to -12.43    -12.86 to -13.29
``ctl_clk_en``       hold   -8.66 to -8.90      -8.99 to -9.32      -8.99 to -9.36
===================  =====  ==================  ==================  ==================

``rst_n`` reaches ten outputs, ``rsp_valid[0]`` to ``[3]``, ``req_ready[0]`` to ``[3]``, ``mem_arvalid`` and
``mem_rready``, through the reset gates that close the handshakes. Its arcs in the models read 7.6 to 14.1 ps longer
than the block's paths.

Known weaknesses of revision C
------------------------------

* The response pins of the four ports crowd 75 um of the east edge, y 104.9 to 180.0 um, at a mean pitch of
  0.36 um, interleaved between ports, where the pin placer put them toward their cells. The chip's routing to them
  must reach that stretch.
* The models carry a 5.0 ps guard band, so every arc is that much more pessimistic than revision A's.
* The SRAM, power and drop caveats of section 9 apply to revision C as to the others.

Changes in release 1.6
======================

Release 1.6 is ECO 4 on every delivered layout: revisions A and B of release 1.3, the 1.25 GHz grade and revision C.
A request that merges after an invalidation's sweep with a walk that the invalidation marked now holds the
invalidation back until its response has been taken, and ``ID[15:8]`` reads 0x04, so ``ID`` reads 0x00000404
(interface specification, sections on registers and on invalidation and context writes). The change adds cells where
cells were free to stand, and sign-off's frozen check holds each layout against the one it was made from (r45).

==============================  ===================================================================================
Item                            Change from releases 1.3, 1.4 and 1.5
==============================  ===================================================================================
Registers                       Version 0x04. Every register, field and reset value is as before.
Invalidation completion         Can come later, by up to the remaining walk time of the marked walks and the
                                taking of the responses merged onto them after the sweep.
Ports, pin shapes, outline      None. The abstracts, pin tables and bump plans stand.
Cells                           About 290 added in each layout (six of them flops), none moved or removed. Revision
                                B downsizes 500 cells where they stand to stay at its 64% target.
Clock tree                      Six new sinks on leaf nets of neighbouring registers, none on the two walker-strip
                                leaves that set the clock slew of revisions A and B.
Scan chains                     Six more flops in the shortest chains: 1,193 and 1,194 flops in each layout.
Spare cells                     Unused by ECO 4, and every spare item passes as before.
Wires                           About 450 nets routed again in A, the grade and C, 2,167 in B, on M2 to M7.
Hand-off views                  Rewritten from the patched databases (``make views_eco4``).
==============================  ===================================================================================

Software tells the versions apart by ``ID[15:8]``: with 0x01 to 0x03, a response taken after completion can still
carry a translation that the invalidation covered, when its request merged after the sweep with a walk in progress
and its port held ``rsp_ready`` low.

The timing and power of the patched layouts are given in the following table (sign-off, r45), with the released
figures in parentheses.

======================================  ================  ================  ================  ================
Figure                                  A                 B                 1.25 GHz grade    C
======================================  ================  ================  ================  ================
Setup slack, slow corner (ps)           +3.8 (+3.8)       +12.0 (+12.0)     +14.0 (+14.5)     +14.6 (+15.8)
Hold slack, fast corner (ps)            +6.8 (+6.8)       +6.7 (+6.3)       +8.2 (+8.1)       +8.3 (+8.3)
Clock slew at registers, typical (ps)   53.8 (53.8)       56.3 (56.2)       50.5 (50.5)       43.3 (43.3)
Static drop, VDD and VSS                2.65%, 1.99%      1.55%, 2.14%      2.96%, 2.14%      1.96%, 1.46%
Power, workload at typical (mW)         251.4 (251.4)     251.4 (251.4)     266.0 (265.9)     251.2 (251.2)
======================================  ================  ================  ================  ================

The views of each layout were written again (r45), and no arc of the timing models is optimistic against the routed
block. A chip that integrated a layout of releases 1.3 to 1.5 takes the views of release 1.6 in their place; the
abstract, the pin tables and the bump plan do not change.
