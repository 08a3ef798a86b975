========================================================
r18: revision B, the cut and the cells above it
========================================================

Revision B was cut from the final database of r17 by working versions of
``eco/cut.tcl``, which differ from the one committed at a65788c only in the
placement step compared below and in the grid additions of r19. Each variant
was routed by revision A's routing stage with no router violation and timed
in OpenROAD as sign-off times it (``make check_flow_b``).

The strip's exclusive region in revision A ends at y 21.0 um, but revision
B's core must start on a row boundary a core margin above the new edge, at
y 22.14 um. The four rows between (y 21.06 to 22.14) hold 512 cells of the
south band, among them the S1 registers of the bank arbiter and the hold
buffers on their input paths, besides the 235 port buffers in the strip. The
rows above were 50 to 80% full, since the request pins pull their logic
south.

==========================================  =========  ==============  ===================================
Placement of the cells below the cut        Cells      Setup, slow     Worst endpoint
                                            moved      corner (ps)
==========================================  =========  ==============  ===================================
Port buffers up 21 um, row cells to the     747        -74.8 (global   ``u_bank_arbiter.s1_sid[1]``
first kept row, every other cell locked                route, layout
                                                       tool)
Port buffers to the first kept row, row     1,569      +0.1            ``u_bank_arbiter.s1_page[52]``
cells up four rows, 5.4 um band free
The same, and the band's placement          3,484      +6.4            ``u_miss_handler.dr_ppage[32]``
improved for wire length                                               (as in revision A)
As above with a 2.7 um band                 2,180      -34.0           ``u_bank_arbiter.s1_sid[4]``
==========================================  =========  ==============  ===================================

In the first variant the port buffers stood 14 um above the logic that they
feed, and the cells of the S1 input paths moved up to 27 um apart.
In the second, ``req_page[72]`` to ``s1_page[52]`` lost 20 ps against revision
A (+20.0 ps there): the AND2x6 that fans out to 34 S1 inputs gained 4 fF, the
AO32x1 after it 0.6 fF (+7 ps), and the last hold buffer 0.4 fF. The path is
::

   req_page[72] (in)           2.9   608.7
   input376/Y (BUFx6f)        20.7   629.4
   _139253_/Y (AND2x6)        44.6   799.6
   _142633_/Y (AO32x1)        54.0   853.6    revision A: 46.9
   _142740_/Y (AO221x1)       44.9   898.4
   hold53427 .. hold58331     154.2  1052.6   four hold buffers
   slack                              +0.1    revision A: +20.0

Improving the placement of the freed band put the path back at revision A's
slack and left the miss handler path, untouched by the cut, as the worst at
+6.4 ps. The request handshake ``req_ready[2]`` reads +14.8 ps, against +2.5
ps in revision A, since the pins now stand next to the arbiter. A thinner
band compresses the moved rows further and lost 34 ps. The third variant is
the one kept; it moves 3.7% of the cells, against the plan's estimate of 2%.

Sign-off on the second variant
==============================

Part of the sign-off ran on the second variant (``--only`` placement, grid,
frozen, routing, timing, power and ir), with the configuration later
committed at 005fbe2::

   PASS  placement    4 of 4 items passed, 57 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  frozen       3 of 3 items passed, 275 s
   PASS  slack        39 of 39 items passed, 702 s
   PASS  routing      6 of 6 items passed, 1004 s
   PASS  power        3 of 3 items passed, 1132 s
   FAIL  ir           1 of 2 items passed, 1301 s
         fail drop/VSS: 3.3366 % (at most 3), 23.4 mV at u_replacement_1.u_state.u_macro (174.44, 28.752)

The run was stopped after this, since the layout was being rebuilt under
it, and its clock, electrical and goal checks gave no result. The drop is
taken up in r19.
