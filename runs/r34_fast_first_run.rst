=====================================================================
r34: First run of the 1.25 GHz grade, failing endpoints by class
=====================================================================

The 1.3 RTL (the frozen RTL with the patches of ECO 1 and ECO 3) was synthesized at 800 ps with the grade's
constraints and taken through revision A's flow unchanged: its floorplan, regions and macro places, scan flops and
chains, the control clock gate, 5% derates (10% on the SRAM views) and 25/8 ps of uncertainty. Nothing was changed
before the count below. The run is commit 1e8e293 (``make fast_gds fast_picture``), 8 threads.

Synthesis gave 81,704 cells with 36 macros and 6.3% SLVT. Its own estimate missed the clock by 90 ps on the path
from ``req_valid[0]`` to ``req_ready[3]``, as it missed 851 ps by 90 ps for release 1.3: its estimate of the ports
is the pessimistic one that the synthesis budget of the handshake stands in for.

Count by class
==============

Failing setup endpoints were counted by ``scripts/path_classes.tcl`` in the layout tool's timing at three points
of the flow. The layout tool reads port paths about 35 to 45 ps more pessimistically than sign-off (r07, r12 and
the sign-off column below). The classes follow the plan: the request handshake (request inputs to ``req_ready``),
response credits (from ``rsp_ready``), request inputs, the AXI4 port, other ports, crossings, S3 (SRAM to the S3
registers), other SRAM paths, walkers and miss handler, and the rest.

=====================  ==========================  =========================  =========================  ==========
Class                  Placement (before repair)   Behind the tree            Global routing             Sign-off
=====================  ==========================  =========================  =========================  ==========
Request handshake      4, -109.8 ps                4, -102.9 ps               4, -66.2 ps                4, -20.2 ps
Response credits       335, -149.3 ps              1, -0.6 ps                 0                          0
Request inputs         56, -121.5 ps               0                          4, -2.3 ps                 0
AXI4 port              49, -123.8 ps               0                          0                          0
Other ports            4, -103.3 ps                0                          0                          0
Crossings              0                           0                          0                          0
S3                     76, -401.4 ps               0                          4, -15.5 ps                0
Other SRAM paths       5, -27.2 ps                 0                          0                          0
Walkers, miss handler  5,078, -450.7 ps            0                          8, -23.5 ps                0
Other internal         134, -398.0 ps              0                          1, -0.8 ps                 0
=====================  ==========================  =========================  =========================  ==========

Placement is counted before any timing repair, as the flow places (repair_design only), so its figures are those
of the bare netlist on placed wires; release 1.0's placement read -441 ps by the same measure at 851 ps. The
global routing column comes from a fresh global route of the repaired database, without the flow's incremental
repair. The sign-off column is ``signoff run signoff/iommu_fast.toml --only slack,electrical,clocks`` on the routed
layout (``build/signoff/fast_r1``)::

   fail output_setup/func/SS: -0.020192 ns (at least 0), req_valid[2] to req_ready[3]; 4 of 320 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8 setup_slack_ns=-0.020192 hold_slack_ns=0.00304

Every internal path, S3 included, met 800 ps at sign-off. S3's worst path at global routing ran from the context
array of bank 0 (``rd_out[12]``) through a 39-load AND2x6 and an AO332 with 203 ps of slew into ``s3_data[59]``.

The handshake
=============

Only the handshake failed. Its gates stood 60 um east of their pins, following the bank arbiter, with the input
buffer 30 um from ``req_page[0]`` and the output buffer 20 um from ``req_ready[0]``::

   point         cell                 x (um)  y (um)  delay (ps)
   req_valid[1]  port                  151.0    0.0
   input472/Y    BUFx6f                                  19.5
   rebuffer (2)  INVx6, INVx6                            35.1
   _121588_/Y    AND3x1                                  26.4
   remap50437/Y  AO22x2                210.1   22.4     21.7
   remap50438/Y  NOR2x1                209.8   22.4      9.5
   _131719_/Y    AO22x2                209.0   21.9     29.1
   output580/Y   BUFx6f                208.8   20.5     24.1
   req_ready[0]  port                  149.8    0.0     36.3

The path took 204 ps inside the block behind the tree, against 150 ps for release 1.0 at the same stage, where
the gates stood at x 149 to 154 um beside the pins. The internal budget at 800 ps is 135 ps.

Area
====

Placed content against the L-shaped core of 66,581 um2, as the floorplan check counts it:

==========  ========  ============  ==========
Kind        Cells     Area (um2)    Core (%)
==========  ========  ============  ==========
Logic       88,337    14,187.0      21.31
Taps        11,114    324.1         0.49
Macros      36        24,051.7      36.12
Spares      0         0             0
Placed                38,562.8      57.92
==========  ========  ============  ==========

Release 1.0 placed 38,467 um2 (57.78%). The 83 spare groups of release 1.2 add 91.2 um2 (0.14%), so the grade's
placed content with its spares comes to about 58.06%, over the 58% that fixed the outline, as the review of the
plan foresaw. The picture of the routed first run is ``doc/images/layout_fast_first.png``.

Not checked
===========

The first run had no spare cells, no equivalence, scan or drop run, and its routed layout was timed by sign-off's
slack, electrical and clock checks only.
