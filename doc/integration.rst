=====================================
Karonga-IOMMU integration notes
=====================================

.. sectnum::

Block
=====

Karonga-IOMMU is delivered as one hard block, ``iommu``, for each host bridge. Its outline is an L, a bounding box of
308 x 240 um whose northeast corner of 77 x 80 um is left for the host bridge's ordering block. The design plan gives
its corners (section 8.1). The outline is fixed for revision A, since RTL freeze left the placed design at 58% of
its core. Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so no chip
signal can be routed over the block.

The ports and registers are specified in the Karonga-IOMMU interface specification, and the construction in the
Karonga-IOMMU design plan. Two revisions are built. Revision B gives a full-width strip of 21 um along the south edge
to the root-port block and keeps every other pin in place (section 1.1). The README of the repository states which
revision is signed off, at which commit.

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

Clocks
======

Core clock
----------

``clk`` (851 ps) enters at the north edge. Every port budget counts from the mean arrival of ``clk`` at the block's
registers, not from the pin. The chip's clock tree must therefore clock each partner register together with the
block's registers, at the arrival at the ``clk`` pin plus the block's insertion delay, which the Liberty views carry
in their arcs. The block's tree holds its registers on port paths within 30 ps of the mean arrival.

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

Request and response ports
==========================

``req_ready[p]`` is combinational. In the same cycle it depends on the port's own ``req_page[p*36]`` and on
``req_valid`` and ``req_page[q*36]`` of the other three ports, because a request is accepted only in the cycle in
which its bank grants it. It does not depend on the port's own ``req_valid``. It is high when the port would win its
bank, and a request is accepted when ``req_valid`` is high as well. The path from these pins to ``req_ready`` has
146 ps inside the block, of which derates on the clock latency and the port buffers take about 80 ps (design plan,
section 11.3). It is the block's worst setup path in revision A, met by 3.8 ps at the slow corner. The requester must
meet the following obligations:

* ``req_valid`` must not depend on ``req_ready``, or the two form a combinational loop.
* A request, with every payload bit, is held stable until it is accepted.
* ``req_valid`` and ``req_page[p*36]`` are launched from registers and arrive within 340 ps of the clock.
* ``req_ready`` is captured by a register within 340 ps of the pin, setup included.
* The drivers of ``req_valid``, ``req_page[p*36]`` and the receivers of ``req_ready`` stand close to the middle of
  the block's south edge, where those 12 pins are grouped.

Responses are registered at the notch. Ports 0 and 1 stand on the notch's south edge and ports 2 and 3 on its west
edge, facing the ordering block. ``rsp_ready`` is timed into the block with a budget of 300 ps. A response is held
until it is taken. The hit latency is 6 cycles while the port's earlier responses are taken as they are presented,
and hits that follow a low ``rsp_ready`` can take longer (interface specification, section 2.2).

The memory read port is an AXI4 manager with read channels only. It has up to ``WALKERS`` reads outstanding, one for
each ID, and accepts read data of different IDs interleaved. The fabric must return beats only for outstanding
reads, which holds when it is reset with the core.

Resets
======

Each domain has its own reset pin, ``rst_n`` for the core and ``ctl_rst_n`` for the control port. Both are active low
and may be asserted and released asynchronously, since the block synchronizes the release. Each must be held low for
at least its minimum length (interface specification, section 6) with ``clk`` running and ``ctl_clk_en`` toggling.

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
``rst_n`` rises the block sweeps its arrays, and every port stays closed for about 260 core cycles. A core reset
alone leaves the control registers as they are. A control reset alone leaves translation running, and the control
port accepts no transfer for two control cycles after ``ctl_rst_n`` rises. Commands already written are carried out.

In test mode the reset pins act directly on the registers, so the tester holds them static during scan shift.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V typical and 0.63 V at the slow corner. They
are fed from the M9 straps of the block's own mesh, which run north to south. The straps of each rail are 1.6 um
wide on a 12.5 um pitch, with ``VDD`` centred at x = 5.68 + 12.5 k um and ``VSS`` at x = 3.08 + 12.5 k um.

The block's static drop limit is 3% on each rail, 21 mV at the typical supply, counted from the bump pads. The drop
in the bumps and the package is the chip's. The analysis adds 2.5 mW for each ``fakeram_256x64`` and 0.4 mW for each
``fakeram7_64x28``, 85.8 mW for the 36 macros. A bump array of another pitch, pad size or rail pattern changes the
block's drop, and the block's grid must then be analysed again.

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

In revision B the VSS row at y 22.5 um straddles the south edge and serves the neighbour. Revision B's grid adds M9
straps at half pitch from its core edge to y 85 um, so each pad in that band lies over three straps of its rail
rather than two (design plan, section 12.3).

The x positions put the centre lines of two straps of the pad's own rail under every pad, 12.5 um apart. Sign-off
feeds each pad at points every 2 um along both straps over the pad's full height, so each pad must be joined to both
straps along its whole length.

Pin edges
=========

The pins of each interface stand on one edge, as the following table gives them. Pins on the north and south edges
are on M5, and pins on the west edge and the notch's west edge are on M4.

============================  ======  ==========================  ================================================
Interface                     Pins    Edge                        Span (um)
============================  ======  ==========================  ================================================
AXI4 read (``mem_``)          332     West                        y 24 to 228
Requests (``req_``)           220     South                       x 2 to 306, 12 pins grouped at x 147.4 to 160.6
Responses 0 and 1 (``rsp_``)  104     Notch, south edge           y 160, x 232 to 307
Responses 2 and 3 (``rsp_``)  104     Notch, west edge            x 231, y 161 to 239
AXI4-Lite (``csr_``)          107     North                       x 2 to 229
Clock, resets, test           38      North                       x 2 to 229
============================  ======  ==========================  ================================================

In revision B the south edge moves north by 21 um, and the south pins move with it in the same order and at the same
x. The west, north and notch pins of revision B are identical to those of revision A, and no pin of those edges lies
below y 24.

Hand-off views
==============

The hand-off views are not built yet. They will be written from each revision's final database into
``build/``, and are build products that are not kept in the repository. The planned views are listed below.

========  ===================================  ====================================================================
View      File                                 Content
========  ===================================  ====================================================================
GDS       ``iommu.gds``                        Layout with the standard cells and macros merged
LEF       ``iommu.lef``                        Abstract with the L outline, pins and obstructions
Liberty   ``iommu_slow.lib``,                  Timing model at the slow and fast corners, each written alone, from
          ``iommu_fast.lib``                   the functional constraints without the driving cells
Netlist   ``iommu.v``                          Routed netlist without the physical-only cells
SPEF      ``iommu.spef``                       Parasitics of the routed block, from the kit's one set of rules
SDC       ``iommu_func.sdc``,                  Constraints of the functional and scan shift modes
          ``iommu_shift.sdc``
========  ===================================  ====================================================================

Timing budgets at the boundary
==============================

The block is timed with every input driven by a BUFx4 and every output loaded with 10 fF. The budgets in the
following table are the time that the chip may take outside the block, counted from the mean clock arrival at the
block's registers. The least input delay is 0 ps everywhere, so an input may change no earlier than that arrival.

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

A stronger load or a weaker driver than these uses part of the budget. The reset pins are not timed against a clock.
