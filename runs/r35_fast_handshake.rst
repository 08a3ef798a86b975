=====================================================================
r35: The request handshake of the 1.25 GHz grade, placed at its pins
=====================================================================

The first run of the grade (r34) met 800 ps everywhere but on the request handshake, which sign-off read at -20.2
ps on four endpoints. Its gates stood 60 um east of the request pins, pulled there by the bank arbiter, with the
input buffer 30 um and the output buffer 20 um from their pins. The fixes went to the placement and the floorplan,
in the order of the plan: no sizing, Vt or RTL change was needed.

Fixes
=====

1. Box above the strip (commit b06fd47 with ``handshake_box {138 21 170 33}``). ``flow/floorplan.tcl`` puts the
   cells that the cones from ``req_valid`` and the bank select bits (``req_page[0]``, ``[36]``, ``[72]``, ``[108]``)
   share with the cone to ``req_ready`` into an inclusive region around the pins' x range: 52 cells. The revision B
   strip still held the port buffers below y 21 um.
2. Box on the pins (``strip_region 0``, ``handshake_box {145 1.08 164 14}``). Revision B is not cut from the grade,
   so the strip need not stay clear of logic. With the strip freed the box sits on the pins and takes 64 cells,
   the port buffers among them.
3. The request outputs' drivers are held out of hold repair behind the tree and at global routing. A later run had
   hold repair make a delay cell (HB1xp67) of ``output580``, which put 115 ps on ``req_ready[0]``.

Handshake path
==============

The worst path from the request inputs to ``req_ready`` in the layout tool's timing at global routing
(``make fast_classes``), which reads this path 35 to 45 ps below sign-off, and sign-off's ``output_setup/func/SS``
where a routed layout was signed::

   req_page[36]  port     152.2, 0.0
   input336/Y    BUFx12f  160.1, 1.9    18.4 ps
   _126258_/Y    AND3x1   162.1, 1.9    23.0
   _131646_/Y    AOI221x1 162.4, 1.9    16.0
   _131719_/Y    AO22x2   163.1, 1.4    29.0
   output580/Y   BUFx6f   163.0, 1.1    23.1
   req_ready[0]  port     149.8, 0.0     4.0   (run 3, 114.8 ps inside the block)

=================================  ==============  ===============  ================  ===============
Run                                Gates at x, y   Inside (ps)      Layout tool (ps)  Sign-off (ps)
=================================  ==============  ===============  ================  ===============
r34, first run                     209-212, 21     204 (tree)       -66.2             -20.2
1, box above the strip             166-169, 22     135.3            -43.9             not run
2, box on the pins                 160-163, 1-2    114.8            -20.9             not run
Final, with spares and routed ECO  160-163, 2-3    118.5            -28.3             +14.5
=================================  ==============  ===============  ================  ===============

The final row is the layout of the record run (r37); its sign-off figure comes from ``signoff run --only
slack,electrical`` on that layout (``build/signoff/fast_r19``), ``req_page[36]`` to ``req_ready[0]``. Sign-off's
internal budget of 135 ps (800 - 320 - 320 - 25) is met with 14.5 ps to spare; release 1.3 used 142 ps at
851 ps.

The rest of the block
=====================

With the box on the pins every class other than the handshake was clean at global routing in the layout tool
(4 endpoints, all handshake). No RTL patch was made, so the frozen RTL with the patches of ECO 1 and ECO 3 is the
grade's RTL, and the bench, coverage and mutant checks ran on it unchanged (``build/signoff/function_fast``: lock,
design, bench, coverage and mutants passed).

Not checked
===========

Runs 1 and 2 were not taken to sign-off; their figures are the layout tool's. The strip's cells are counted by the
floorplan check of the grade, which reports the strip as not applicable (r37).
