=====================================================================
r31: Clock slew at the registers, traced to two spare flop stubs
=====================================================================

Sign-off's clock check read 53.8 ps (A) and 56.2 ps (B) at the typical corner with ECO 2 (r29), against 47.6 and
47.9 ps in release 1.1 (r27) and a limit of 60 ps. Its own report names the pin, item ``slew/func/TT`` of the clock
check, the same in shift mode::

   iommu-a-eco2   53.832 ps (at most 60), spare_068_flop/CLK; 0 of 19087 pins over
   iommu-b-eco2   56.22 ps (at most 60), spare_068_flop/CLK; 0 of 19087 pins over

The figure is the largest clock slew over the 19,087 register clock pins, the 36 macro clock pins aside, at
the typical corner. The new script ``scripts/clock_slew.tcl`` times one routed layout at one corner and writes the
worst register clock pins with their leaf net, its driver, sinks, wire length and load, and the spare flops on it,
and a what-if of one more flop on the worst leaves. It was run on the four final layouts of r28 and r29 (release 1.1
and 1.2 of both revisions) in the following sessions, 4 threads each.

===  ======================================================================  =============================
Run  Layout, parasitics and tool                                             Corners
===  ======================================================================  =============================
T1   Final databases, the flow's extraction (``6_final.spef``), layout tool  slow, typical, fast
T2   Final databases, sign-off's extraction of each layout, layout tool      slow, typical, fast
T3   Final DEFs, sign-off's extraction, OpenROAD                             typical; slow and fast of 1.2
T4   Release 1.1 databases with a flop where ECO 2 put two spare flops       typical
===  ======================================================================  =============================

Sign-off's extraction of the 1.2 layouts is the one of its r29 runs, and that of the 1.1 layouts comes from the
``--only power`` runs of r29, which extracted the same final DEFs. The kit has one set of extraction rules, so one
file serves every corner.

Cause
=====

ECO 2 put each spare flop on the nearest clock leaf that had none yet (r28, try 5). Two spare flops at the west
edge of the walker strip, ``spare_068_flop`` at (9.3, 210.6) um and ``spare_065_flop`` at (9.3, 190.6) um, found
their nearest free leaves, ``clknet_leaf_17_clk`` and ``clknet_leaf_22_clk``, 55.5 um and 32.1 um from the nearest
sink, among the walker 1 registers below them. These are the second and fifth longest of the 83 stubs, and they
stand on leaves that were already among the slower ones (36 and 41 ps). Each spare flop is now the worst sink of
its leaf, and the two are the worst of the block. On leaf 17 the stub added 56 um of wire and 7.3 fF to a 21.8 fF
leaf, which raised the driver's slew by 4 ps, and put the spare flop's pin at the end of about 850 ohm of stub.
The other sinks of leaf 22 rose by 10 ps with it, to 50.8 ps (A). Three spare flops stand farther from their
leaves (47.9 to 63.7 um), but on leaves that read 22 to 26 ps before, so they end at 29 to 38 ps. Release 1.1's
worst leaf, ``clknet_leaf_42_clk``, has no spare flop and stays at 47.7 ps (A) and 48.2 ps (B).

Revision B reads 2.4 ps more than A on the same sink. Its leaf 17 was routed with 1.3 um more wire and 0.9 fF more
wire load, and its driver's slew is 0.6 ps higher. At the slow corner sign-off's own per-pin tables read 60.4 ps
(A, ``spare_065_flop``) and 62.0 ps (B, ``spare_068_flop``); the limit applies at the typical corner only.

The same measure
================

Sign-off's figure was reproduced exactly, and the project's own figure differs from it by the extraction. The
flow extracts with the technology LEF, which holds no via resistance, while sign-off extracts afresh with the
kit's via resistances. The wire load of leaf 17 is 15.63 fF in the flow's extraction and 15.37 fF in sign-off's,
and its resistance 3,662 and 3,747 ohm. The flow's extraction reads the worst pin 0.8 ps (A) and 1.5 ps (B) low.
The layout tool's delay calculation reads 0.03 ps above OpenROAD's on the same parasitics. The traces below
therefore use T2, which is within 0.04 ps of sign-off.

======================================  ==========  ==========  ==========  ==========
Worst register clock slew, typical      A, 1.1      A, 1.2      B, 1.1      B, 1.2
======================================  ==========  ==========  ==========  ==========
Sign-off (r27, r29)                     47.6        53.832      47.9        56.22
T3: OpenROAD, sign-off's extraction     47.628      53.832      47.854      56.220
T2: layout tool, sign-off's extraction  47.652      53.863      47.879      56.256
T1: layout tool, flow's extraction      47.470      53.017      47.470      54.688
======================================  ==========  ==========  ==========  ==========

At every corner of release 1.2, the 20 largest register clock slews of T3 equal those of sign-off's per-pin tables
of r29 to 0.001 ps, the worst being 60.417 and 52.352 ps (A, slow and fast) and 61.991 and 54.722 ps (B).

Worst sinks by corner
=====================

The worst register clock pin at each corner is given in the following table (T2, slew in ps). Walker registers are
``g_walker[1].u_walker.group[N]$_DFFE_PP_``. Leaf 17 is driven by ``clkbuf_leaf_17_clk`` (BUFx12_ASAP7_75t_SL),
leaf 22 by ``clkbuf_leaf_22_clk`` (BUFx8_ASAP7_75t_SL) and leaf 42 by ``clkbuf_leaf_42_clk`` (BUFx12_ASAP7_75t_SL).

========  =======  ==================  ====  ===================  ====  ====================
Revision  Corner   Release 1.1 (leaf)  Slew  Release 1.2 (leaf)   Slew  Second in 1.2
========  =======  ==================  ====  ===================  ====  ====================
A         slow     group[106] (42)     52.7  spare_065_flop (22)  60.5  spare_068_flop, 59.6
A         typical  group[106] (42)     47.7  spare_068_flop (17)  53.9  spare_065_flop, 52.5
A         fast     group[106] (42)     46.9  spare_068_flop (17)  52.4  spare_065_flop, 49.9
B         slow     group[106] (42)     53.0  spare_068_flop (17)  62.0  spare_065_flop, 61.1
B         typical  group[106] (42)     47.9  spare_068_flop (17)  56.3  spare_065_flop, 53.5
B         fast     group[106] (42)     47.1  spare_068_flop (17)  54.7  spare_065_flop, 51.2
========  =======  ==================  ====  ===================  ====  ====================

The third worst sink in release 1.2 is a walker register on leaf 22 (group[983] in A, 50.8 ps; group[851] in B,
51.3 ps, typical), and release 1.1's worst leaf is now the third leaf.

Leaves before and after
=======================

The three leaves are compared in the following table at the typical corner (T2). Pin load is the sum of the sinks'
largest clock pin capacitance, and one SDFHx1 clock pin adds 0.49 fF.

====  ========  ========  =============  ==============  ==============  ================  ===============
Leaf  Revision  Sinks     Wire (um)      Pin load (fF)   Wire load (fF)  Driver slew (ps)  Worst sink (ps)
====  ========  ========  =============  ==============  ==============  ================  ===============
17    A         27 -> 28  61.7 -> 118.0  13.27 -> 13.76  8.56 -> 15.37   22.6 -> 26.6      36.2 -> 53.9
17    B         27 -> 28  61.7 -> 119.3  13.27 -> 13.76  8.73 -> 16.23   22.7 -> 27.2      36.4 -> 56.3
22    A         27 -> 28  59.8 -> 91.6   13.27 -> 13.76  8.35 -> 12.14   28.8 -> 32.3      40.8 -> 52.5
22    B         27 -> 28  59.8 -> 91.3   13.27 -> 13.76  8.42 -> 11.63   28.8 -> 31.7      40.9 -> 53.5
42    A         36        77.2           17.70           9.51 -> 9.51    25.1 -> 25.1      47.7 -> 47.7
42    B         36        77.2           17.70           9.64 -> 9.83    25.2 -> 25.4      47.9 -> 48.2
====  ========  ========  =============  ==============  ==============  ================  ===============

Taken as the difference of the leaf's totals between the releases, the stub of leaf 17 holds 15 ohm and 0.12 fF
a micron in both extractions, and that of leaf 22 22.5 to 23 ohm and 0.12 to 0.13 fF. Each of the 83 leaves with a
spare flop has exactly one, and half of the spare flops stand within 0.9 um of a sink of their leaf.

One more flop on the worst leaves
=================================

The what-if places one more SDFHx1 in the database held by the session, connects its clock pin to the leaf and
never writes the database. Two models were run, at the typical corner, each on the three worst leaves:

* Stub on the extracted leaf: the leaf keeps its extracted network, and a stub of 22.5 ohm and 0.13 fF a micron
  (the worse of the two ECO 2 stubs above) runs from the leaf's pin nearest the new flop, a sink or the driver, to
  the new clock pin in ten sections. The flop stands where that pin is 20 or 40 um away, either beyond the sink
  farthest from the driver (far end) or beside the leaf, on the shortest way out from the sinks' centroid. The
  leaf is read back as it was after each case.
* Placement estimate: every net is estimated from the placement with the platform's wire values, with and without
  the flop, and the difference is added to the extracted slew.

Before relying on either, both were run on release 1.1 with the flop placed where ECO 2 put ``spare_068_flop`` and
``spare_065_flop`` (T4, sign-off's extraction), which should read what release 1.2 reads. The results are given in
the following table, in ps, with the slew of the leaf's driver.

============  ========  ===========  ==========  ========  =============  ==============
Leaf (stub)   Revision  1.2, routed  Stub model  Estimate  Driver, model  Driver, routed
============  ========  ===========  ==========  ========  =============  ==============
17 (55.5 um)  A         53.9         59.1        89.7      26.6           26.6
17 (55.5 um)  B         56.3         59.3        90.0      26.8           27.2
22 (32.1 um)  A         52.5         53.1        65.9      32.7           32.3
22 (32.1 um)  B         53.5         53.2        66.0      32.8           31.7
============  ========  ===========  ==========  ========  =============  ==============

The stub model reads 3 to 5 ps high on leaf 17, whose stub was routed at 15 ohm a micron, and within 0.6 ps on leaf
22, from which its values were taken, so that case is no independent check. The placement estimate reads the
worst sinks of the three leaves at 88 to 120 ps where extraction reads 48 to 54 ps, and even as a difference it is
12 to 36 ps pessimistic, so it was not used for the result. With the stub model the new flop gives the worst slew
of its leaf, over the old sinks and the new pin, that the following table lists (T2, ps).

=====  =============  =============  ==============  ==============
Leaf   Beside, 20 um  Beside, 40 um  Far end, 20 um  Far end, 40 um
=====  =============  =============  ==============  ==============
17, A  59.0           62.6           65.9            62.9
17, B  61.5           65.3           68.1            65.4
22, A  58.2           67.1           63.2            74.9
22, B  59.5           69.3           64.6            76.8
42, A  55.0           64.5           55.7            65.5
42, B  55.6           65.0           56.3            66.1
=====  =============  =============  ==============  ==============

On leaves 17 and 22 one more sink with a 20 um stub beside the leaf reads 58.2 to 61.5 ps, which leaves at most 1.8
ps in revision A and breaks 60 ps on revision B's leaf 17. Where the same stub hangs off the far end it reads 63.2
to 68.1 ps. A 40 um stub reads 62.6 to 76.8 ps. The model's error on leaf 17 could bring its 40 um cases (62.6 to
65.4 ps) under the limit, but not those of leaf 22 (67.1 to 76.8 ps). On leaf 42 a 20 um stub reads 55.0 to 56.3 ps,
3.7 ps or more under the limit, and a 40 um stub 64.5 to 66.1 ps. The far-end cases of leaf 17 read less at 40 um
than at 20 um because 40 um north of ``spare_068_flop`` lies outside the core: the flop then stands 40 um south of
the walker registers, and its stub starts from one of them.

Commands
========

T1 and T2, for each layout and corner (``LAYOUT_RUN`` of ``tools/tools.mk``, one session at a time; 3 to 16 s each
with the what-if)::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SLEW_DB=build/iommu_eco2/6_final.odb \
     SLEW_SPEF=build/signoff/iommu-a-eco2/parasitics/TT.spef SLEW_CORNER=typical SLEW_WHATIF=3 \
     SLEW_OUT=worst.tsv SLEW_LEAVES=leaves.tsv $(LAYOUT_RUN) scripts/clock_slew.tcl

T3, two sessions side by side, about 90 s each::

   PLATFORM_DIR=... SLEW_DB=build/iommu_eco2/6_final.def SLEW_SPEF=build/signoff/iommu-a-eco2/parasitics/TT.spef \
     SLEW_CORNER=typical SLEW_OUT=worst.tsv openroad -no_init -threads 4 -exit scripts/clock_slew.tcl

T4 as T2 on ``build/iommu_eco1`` and ``build/iommu_b_eco1`` with the extraction of the power runs and
``SLEW_WHATIF_SITES="clknet_leaf_17_clk 9.342 210.6 clknet_leaf_22_clk 9.342 190.62"``.

The script was seen to fail on bad inputs, each with exit 1; the first three wrote no table, and the last wrote
the tables of the layout before it stopped::

   missing SPEF              clock_slew: build/iommu_eco2/missing.spef is missing
   SLEW_CORNER=nominal       clock_slew: corner nominal is none of slow, typical, fast
   SLEW_SDC with no clock    clock_slew: no clocked register clock pins in build/iommu_eco2/6_final.odb
   site on a missing leaf    clock_slew: no leaf clknet_leaf_999_clk for a what-if site

Not checked
===========

* No fix was routed. The stub model leaves the rest of the leaf as it was routed, attaches the stub to the nearest
  pin rather than to the nearest wire, ignores the coupling of the new wire and takes one value per micron; on the
  two ECO 2 stubs it read -0.3 to +5.2 ps off. A routed trial of a real fix is needed before a sink is added to
  leaves 17 or 22.
* The what-if covered the three worst leaves at the typical corner only. The other leaves read 42.8 ps or less
  (T2, typical), but were not tried.
* Shift mode was not run by the script; sign-off's shift figure equals its functional one.
* Release 1.1 was compared with sign-off on its worst figure only (r27), since no per-pin tables of sign-off's
  release 1.1 runs are in the build folder.
* The script's tables were not added to ``runs/runs.csv``, and no layout or constraint changed.
