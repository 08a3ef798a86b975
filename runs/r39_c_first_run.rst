=====================================================================
r39: First run of revision C, failing endpoints by class
=====================================================================

The 1.3 RTL (the frozen RTL with the patches of ECO 1 and ECO 3) was synthesized at 851 ps with the release's
constraints and placed on revision C's designed floorplan (design plan, section on revision C): the 272 x 219 um
rectangle, a walker strip of 40 um, the banks at x 42 and 127 um, the slice rows 18 um lower than revision A's,
both context arrays upright in the east column at x 222 um, the replacement arrays at the top of the south band,
the pins by edge, the handshake's region on the request pins and the grid with revision B's two additions. Scan
flops and chains, the control clock gate, 5% derates (10% on the SRAM views) and 25/8 ps of uncertainty were in;
spares were not, since their groups come after placement. The flow's stages ran as the 1.25 GHz grade runs them,
through the routed hold repair, on 8 threads. The scripts were those of commit b728802 less two later changes:
``spare_groups`` was 0, and the M6 pairs across the replacement arrays were drawn where revision B's cut draws
them, without the search for clearance from the core straps. Nothing was changed before the count below.

Synthesis gave 80,669 cells with 36 macros and 3.1% SLVT, the same count as release 1.3's synthesis of revision A.

Count by class
==============

Failing setup endpoints were counted by ``scripts/path_classes.tcl`` in the layout tool's timing, which reads port
paths about 35 ps more pessimistically than sign-off (r07, r12). The response outputs to the east edge are a class
of their own in this count.

=====================  ==========================  ===================  ===================  ==========
Class                  Placement (before repair)   Behind the tree      Global routing       Sign-off
=====================  ==========================  ===================  ===================  ==========
Request handshake      4, -35.8 ps                 4, -9.2 ps           4, -8.8 ps           0
Response credits       246, -203.7 ps              0                    0                    0
Request inputs         94, -42.6 ps                0                    0                    0
AXI4 port              54, -121.4 ps               0                    0                    0
Response outputs       0                           0                    0                    0
Other ports            117, -212.9 ps              0                    0                    0
Crossings              0                           0                    0                    0
S3                     30, -201.9 ps               0                    0                    0
Other SRAM paths       535, -431.0 ps              0                    0                    0
Walkers, miss handler  6,324, -372.2 ps            0                    0                    0
Other internal         197, -217.5 ps              0                    0                    0
=====================  ==========================  ===================  ===================  ==========

The worst path of each class at placement ran as follows (``classes/placement.tsv.paths`` holds each in full)::

   handshake             req_page[108] to req_ready[0]
   response credits      rsp_ready[1] to g_rsp[1].u_rsp_port.rsp_ppage[6]
   request inputs        req_page[72] to u_bank_arbiter.s1_sid[12]
   AXI4 port             rst_n to mem_arvalid
   other ports           rst_n to u_mem_read_port.above_last[3]
   S3                    u_lookup_pipe_0.u_context.u_macro/rd_out[2] to u_lookup_pipe_0.s3_data[16]
   other SRAM paths      u_maintenance.mop_kind[1] to u_lookup_pipe_0.u_tag_way_6.u_macro/wd_in[18]
   walkers, miss handler g_rsp[1].u_rsp_port.wq_ready to u_miss_handler.dr_ppage[21]
   other internal        u_lookup_pipe_0.s2_page[35] to u_lookup_pipe_0.s3_data[8]

The sign-off column is ``signoff run signoff/iommu_c.toml --only slack,electrical`` on the routed layout
(``build/signoff/c_first``)::

   PASS  slack        39 of 39 items passed, 338 s
   FAIL  electrical   11 of 13 items passed, 337 s
         fail slew/func/SS: 1 pins over; worst g_walker[0].u_walker.group[912]$_DFFE_PP_/SI 0.325 ns (at most 0.32)
   figures: period_ns=0.851 setup_slack_ns=0.001712 hold_slack_ns=0.004534

The worst setup path ran from ``req_page[0]`` to the bank arbiter's ``s1_sid[8]`` (+1.7 ps); hold was +4.5 ps.
The one slew miss is a scan link in the walker strip, 5 ps over the library's limit.

Detailed routing ended with two violations, both VDD-to-VSS shorts on M6 across the replacement arrays
(``build/iommu_c/reports/route_drc.rpt``)::

   violation type: Short
        srcs: net:VDD net:VSS
        bbox = (74.6250, 23.6880) - (90.7550, 23.7210) on Layer M6
   violation type: Short
        srcs: net:VDD net:VSS
        bbox = (159.6250, 23.6880) - (175.7550, 23.7210) on Layer M6

The upper pair across each array, drawn 1.32 um below the array's top edge as in revision B, overlapped a core M6
strap of the other rail at C's array height. Sign-off's drc check was not run on this layout, and its ir check
analyses each rail alone, so neither saw the short.

The handshake took 114.1 ps inside the block at global routing, its gates at x 141 to 143 um beside their pins::

   point          cell        x (um)  y (um)  delay (ps)
   req_valid[0]   port         129.4    0.0
   input471/Y     BUFx6f       141.4    3.0     19.9
   _112921_/Y     AND3x2       142.4    3.0     29.1
   _129893_/Y     AO22x2       142.8    3.0     21.2
   _130005_/Y     OAI22x1      142.8    2.4     15.2
   output582/Y    BUFx6f       142.5    2.2     25.1
   req_ready[2]   port         139.0    0.0      2.2

Area
====

Placed content against the rectangular core of 58,512 um2, as the floorplan check counts it:

==========  ========  ============  ==========
Kind        Cells     Area (um2)    Core (%)
==========  ========  ============  ==========
Logic       87,717    14,116.5      24.13
Taps        10,424    304.0         0.52
Macros      36        24,051.7      41.11
Spares      0         0             0
Placed                38,472.1      65.75
==========  ========  ============  ==========

The spare groups of release 1.2 add about 105 um2 (0.18 point). By region (``make c_regions``):

============  ==========================  ============  ============  =========
Region        Box (um)                    Cells (um2)   Macros (um2)  Density
============  ==========================  ============  ============  =========
Walker strip  0 to 40, 0 to 208           2,600.1       0             31.7%
South band    40 to 210, 0 to 26          2,041.6       175.6         48.4%
Way rows      40 to 210, 26 to 208        3,089.9       22,471.7      38.5%
North band    0 to 210, 208 to 219        828.1         0             36.1%
East column   210 to 272, 0 to 219        5,556.8       1,404.5       46.3%
============  ==========================  ============  ============  =========

Density counts cells and taps over the region's area less its macros.

Congestion and drop
===================

Global routing ended without overflow. It left 11 gcell edges over their adjusted capacity before the repair and
9 after it, all with free tracks, against 82 in revision A and 560 in revision B. The congestion report
(``reports/congestion.rpt``) places them in bank 0's second way channel and bank 1's first, and in the row gap
between slice rows 2 and 3, where bank 0's results and the walker buses cross east::

   gcell (um, lower left)   capacity  usage      where
   (99.18, 78.09)           8         9          bank 0, second channel
   (99.18, 85.50)           8         9          bank 0, second channel
   (151.62, 86.64)          8         9          bank 1, first channel
   (152.19, 86.64)          8         9          bank 1, first channel
   (151.62, 91.20)          8         9          bank 1, first channel
   (99.75, 111.72)          15        15         row gap
   (99.18, 112.86)          27        27         row gap
   (99.18, 113.43)          24        24         row gap
   (98.04, 116.85)          23        24         row gap
   (99.18, 119.70)          19        20         row gap
   (143.07, 128.82)         8         9          bank 1, first channel

Sign-off's power and ir checks ran on this layout (``build/signoff/c_first_ir``, 547 and 788 s)::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.962 % (at most 3), 13.7 mV at u_replacement_1.u_state.u_macro (168.44, 22.128)
         drop/VSS 1.4573 % (at most 3), 10.2 mV at u_replacement_0.u_state.u_macro (83.44, 21.744)
   figures: power_mw=250.08

Both worst points are the replacement arrays, as in revision A. The early analysis (``make c_early_ir``) read
1.86% on VDD, 0.1 point below sign-off, and 2.61% on VSS, 1.15 points above it, with its worst VSS point in the
north band at (182.3, 208.4), 36 um above the highest VSS bump row. The grid meets the working goal of 2.5% per
rail at sign-off with 0.5 and 1.0 point to spare, so it was kept.

The picture of the routed first run is ``doc/images/layout_c_first.png``.

Not run: the bench, equivalence and the other own checks, which waited for the layout with spares.
