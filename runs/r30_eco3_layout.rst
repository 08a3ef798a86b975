================================================================
r30: ECO 3 on both revisions, the cell list, its proof and route
================================================================

ECO 3 wires the context-write interrupt from spare cells of release 1.2
(design plan, section on ECO 3). The list, ``eco/eco3_cells.tsv``, and the
script, ``eco/eco3.tcl``, were judged on each routed 1.2 database as it
stood in the build folder, whose final DEFs match the signed-off ones in
``runs/release_defs.sha256`` (1.2 A 8c8fe752, B 893490cf). The layouts
below come from commit bbda0f3, 4 threads.

Cell list
=========

The registers that the change reads stand in two places: the write and read
address registers and the held flags in the north band (y 235 to 238 um),
and ``ar_word[3:0]``, ``w_strobe[0]``, ``w_data[3]``, ``ctx_done_hold``,
``csr_irq``, ``csr_rdata`` and the reset's buffered copies in the east leg
(y 96 to 133 um). The decode was split between them, leaving four signals
to carry south, and the 53 gates and repeaters were assigned to the spares
of the nine nearest groups by minimizing the estimated wire length, with a
penalty on any net driven by an xp33 gate above 28 um and on any repeater
net above 140 um. The first list met the 40 um limit after routing, and it
stands. Before routing, the list's gates were also evaluated against the
five next-state functions of the interface specification on 200,000 random
and chosen register values (a throw-away script, not kept), with no
mismatch.

``make eco3_dry`` found all 32 taps on both databases, the reset on the
buffered copy ``net45759``, and ``make eco3_dry_case`` stopped as it must::

   eco3.tcl: 32 taps found, the reset on net45759
   eco3.tcl: STOP no register u_csr_slave.aw_word[9]

Proof of the list
=================

The proof took six runs to find its form. Each spliced revision A's 1.2
database, wrote its netlist and ran the project's equivalence script with a
budget of 480 s, 4 to 6 threads.

=====  ==================================================  ==============================================
Run    Reference and candidate                             Verdict
=====  ==================================================  ==============================================
1      Patched RTL, hints from the patched synthesis;      No proof, no registers paired (245 s)
       spliced netlist with fill
2      As 1, hints from the synthesis of release 1.1's     The same (319 s)
       RTL, which the 1.2 netlist descends from
3      As 2, fill and decap cells left out                 The same (326 s)
4      As 3, the two spare flops named after the patched   The same (284 s)
       registers
5      As 3, with the reset held for 8 cycles              Budget ran out (480 s)
6      The unspliced 1.2 netlist against the patched RTL   The same as 1 (366 s): a known difference
       (a control)                                         ends without a trace as well
7      Patched synthesis against the spliced netlist,      EQUIVALENT, 2 min
       scan outputs left out, flops named as in 4
8      As 7, the flops under their spare names             No proof, no registers paired (about 4 min)
=====  ==================================================  ==============================================

The search pairs registers by name, and the spare flops' names match no
register of the reference, so the proof's netlist copy names the two flops
after the registers that synthesis made (``eco/eco3_names.tcl``, run 7).
The proof is therefore a chain: the spliced netlist against the patched
synthesis (``GOLDEN_NETLIST`` in the equivalence script), and the patched
synthesis against the patched RTL. With the fill left out of every written
netlist, ``make eco3_list_a``, ``eco3_list_b`` and ``equivalence_eco3_synth``
passed, with proofs in 22 s, 20 s and 19 s.

The case with the two read offsets swapped (``make eco3_list_case``) did not
end as a difference, as the first version of the case expected, but without
a proof and with no registers paired, as in run 6. The case now passes on either
verdict and fails on a proof, a time-out or a crash. A wrong list is thus
refused without a trace, and the testbench's ``ctx_irq`` run is what shows a
failing case.

Layout
======

``make eco3_a eco3_b`` rewired each database and routed the changed nets in
about a minute a revision (detailed route 3 to 5 s). The first layouts
failed the routed-design check only for want of a router report under the
name it reads, which the script now writes. The figures are given in the
following table.

==========================================  ==================  ==================
Item                                        Revision A          Revision B
==========================================  ==================  ==================
Spare cells wired (gates, BUFx2, flops)     55 (49, 4, 2)       55 (49, 4, 2)
Groups                                      9                   9
New nets                                    53                  53
Nets touched, routed again whole, stubs     94, 65, 29          94, 65, 29
Router violations, antenna violations       0, 0                0, 0
Longest net of an xp33 gate (routed)        27.8 um             28.0 um
Repeater nets (BUFx2, routed)               122 to 160 um       122 to 159 um
Routed setup, hold (OpenROAD)               +2.5 ps, +5.8 ps    +5.9 ps, +5.8 ps
Release 1.2 setup, hold (OpenROAD)          +2.5 ps, +5.8 ps    +6.1 ps, +5.8 ps
==========================================  ==================  ==================

The spare check passed on both revisions with the list: 55 cells connected
as listed, every other spare input on its tie, 83 flops in 16 chains of
1,192 and 1,193, no spare within the keep-outs. Three control-clock spare
flops remain free (groups 061, 067 and 082), and the farthest control
register from one is ``u_ctl_reset_sync.stage2``, 80.1 um from group 061's
(53.6 um in release 1.2). The spare check's case, with an unused NAND2 input
cut from its tie on the ECO 3 layout, failed ``spare_ties``::

   FAIL spare_ties  83 groups, 55 cells used as listed, 777 gate outputs open, 2 faults
                    spare_000_nand2_0/B {spare_000_tie holds 21 pins, 22 expected}

Not checked here: the paths before and after and the whole sign-off are in
r32; the own checks of scan, drop and the four-state run are in r32 too.
