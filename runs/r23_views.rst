=====================================================
r23: hand-off views and the timing models' accuracy
=====================================================

``make views`` (commit 3f60cee) wrote the views of both revisions from their final databases, revision A's of r17
and revision B's of r20, in about two minutes each on 4 threads. Every view was written and read back. The file sizes
are given in the following table.

========================================  =============  =============
View                                      Revision A     Revision B
========================================  =============  =============
``iommu.gds``                             174.6 MB       173.3 MB
``iommu.lef``                             143 kB         143 kB
``iommu_ss.lib``, ``_tt``, ``_ff``        2.41, 2.35,    2.41, 2.34,
                                          2.31 MB        2.32 MB
``iommu.v``, ``iommu_pg.v``               13.3, 26.7 MB  13.3, 25.2 MB
``iommu.spef`` (one file, three names)    191.6 MB       191.8 MB
========================================  =============  =============

Abstract
========

The layout tool's abstract sized revision B from the frame's origin (SIZE 308 BY 240) and obstructed every layer in
use, the implant, well and pad layers included, over the whole bounding box, the notch too.
``scripts/abstract_lef.py`` rewrites it from the final DEF's outline::

   abstract_lef: build/iommu/views/iommu.lef, outline 308 x 240 at (0, 0), 2 slabs, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   abstract_lef: build/iommu_b/views/iommu.lef, outline 308 x 219 at (0, 21), 2 slabs, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9

Reading the views
=================

``scripts/read_views.tcl`` read each abstract and the three models into OpenROAD, placed the block in an empty chip
and timed through each model. Revision B's log::

   PASS abstract_size          SIZE 308.0 BY 219.0, outline 308 x 219
   PASS abstract_supplies      supply pins VDD VSS
   PASS abstract_obstructions  layers M1 M2 M3 M4 M5 M6 M7 M8 M9
   PASS abstract_netlist_pins  905 netlist ports, 905 abstract pins
   PASS model_pins_SS          905 ports found in the model
   PASS placed_outline         placed at 20 20, outline 20.0 20.0 328.0 239.0
   PASS model_timed_SS         worst setup 200.0 ps with no external delay
   read_views: every item passed

Revision A's passed the same items. The netlist and SPEF read into OpenSTA left 513 drivers without parasitics, all
of them outputs without a load (496 unused carry outputs of full adders and the buffers behind 16 tie cells).
``make read_views_case`` showed the reading fail on an abstract that lost ``req_ready[1]`` and was sized 10 um too
tall, and ``make port_table_case`` the table fail on a lost row and an unparsed slack.

Model against block
===================

The first comparison timed the models under an ideal clock, which leaves out their clock tree arcs, and was some
200 ps off. Under a propagated clock, the clock-to-output and combinational arcs still read 18 to 23 ps optimistic
at the slow corner of revision A (response outputs setup +22.2 ps and hold +17.7 ps, request handshake +6.2 ps),
because the models' delay arcs carry no derate. With the block's instance derated as a cell, as the integration
notes now ask, the errors are those of the tables below. The AXI4-Lite inputs are pessimistic because the control
clock has no pin on the model and the port is timed against ``clk`` over two cycles. The one optimistic hold error
of note is on ``ctl_clk_en``, up to +7.5 ps.

.. The tables below were written by scripts/port_table.py (make views).

Revision A
==========

Revision A, worst port path of each interface and check (ps). Arrival and required times of the block are at its registers, those of the model at its pins. Error is the model's slack less the block's, positive where the model is optimistic.

=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====
Interface          Check  Corner  Block arr.  Block req.  Block slack  Model arr.  Model req.  Model slack  Error
=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====
Request inputs     setup  SS      749.7       752.1       2.5          750.0       752.1       2.1          -0.4
Request inputs     setup  TT      653.4       692.3       38.9         653.6       692.3       38.7         -0.2
Request inputs     setup  FF      601.0       659.5       58.5         601.1       659.5       58.3         -0.2
Request inputs     hold   SS      346.9       286.0       60.9         231.7       170.7       61.0         +0.1
Request inputs     hold   TT      261.8       226.7       35.1         180.2       144.9       35.3         +0.2
Request inputs     hold   FF      214.6       191.2       23.4         152.2       128.7       23.5         +0.1
req_ready          setup  SS      749.7       752.1       2.5          750.0       752.1       2.1          -0.4
req_ready          setup  TT      653.4       692.3       38.9         653.6       692.3       38.7         -0.2
req_ready          setup  FF      601.0       659.5       58.5         601.1       659.5       58.3         -0.2
req_ready          hold   SS      309.7       238.0       71.8         310.1       237.9       72.1         +0.3
req_ready          hold   TT      238.4       186.9       51.4         238.6       186.9       51.7         +0.3
req_ready          hold   FF      199.4       159.3       40.2         199.6       159.3       40.4         +0.2
rsp_ready          setup  SS      1019.8      1030.6      10.8         567.3       579.7       12.4         +1.6
rsp_ready          setup  TT      826.4       989.3       162.9        507.0       671.8       164.8        +1.9
rsp_ready          setup  FF      724.9       967.9       243.0        474.0       711.0       237.0        -6.0
rsp_ready          hold   SS      362.0       281.1       80.9         230.9       149.9       81.0         +0.1
rsp_ready          hold   TT      275.2       222.8       52.4         179.6       127.1       52.5         +0.1
rsp_ready          hold   FF      232.0       194.7       37.3         151.6       114.3       37.3         +0.0
Response outputs   setup  SS      583.9       792.1       208.2        589.6       792.1       202.5        -5.7
Response outputs   setup  TT      442.9       732.3       289.3        447.3       732.3       285.0        -4.3
Response outputs   setup  FF      365.9       699.5       333.6        369.3       699.5       330.1        -3.5
Response outputs   hold   SS      337.9       238.0       100.0        338.0       237.9       100.1        +0.1
Response outputs   hold   TT      255.4       186.9       68.5         255.3       186.9       68.4         -0.1
Response outputs   hold   FF      208.9       159.3       49.7         208.9       159.3       49.7         +0.0
AXI4 read inputs   setup  SS      970.3       1020.0      49.8         737.7       786.8       49.0         -0.8
AXI4 read inputs   setup  TT      843.4       977.6       134.2        675.9       809.6       133.6        -0.6
AXI4 read inputs   setup  FF      773.2       953.1       179.9        642.1       818.2       176.1        -3.8
AXI4 read inputs   hold   SS      327.7       270.5       57.2         236.1       182.4       53.7         -3.5
AXI4 read inputs   hold   TT      246.9       210.2       36.8         183.3       146.3       37.0         +0.2
AXI4 read inputs   hold   FF      202.4       177.2       25.2         152.5       127.1       25.4         +0.2
AXI4 read outputs  setup  SS      592.7       627.1       34.5         598.0       627.1       29.1         -5.4
AXI4 read outputs  setup  TT      458.5       567.3       108.8        462.5       567.3       104.7        -4.1
AXI4 read outputs  setup  FF      386.4       534.5       148.1        389.9       534.5       144.6        -3.5
AXI4 read outputs  hold   SS      336.0       238.0       98.1         336.0       237.9       98.1         +0.0
AXI4 read outputs  hold   TT      254.2       186.9       67.3         254.1       186.9       67.2         -0.1
AXI4 read outputs  hold   FF      207.1       159.3       47.8         207.0       159.3       47.7         -0.1
AXI4-Lite inputs   setup  SS      1472.8      1928.5      455.7        1121.0      1551.7      430.7        -25.0
AXI4-Lite inputs   setup  TT      1308.4      1870.9      562.5        1061.1      1604.0      542.9        -19.6
AXI4-Lite inputs   setup  FF      1222.0      1841.5      619.5        1028.0      1631.0      602.9        -16.6
AXI4-Lite inputs   hold   SS      316.2       262.7       53.5         246.2       214.2       32.1         -21.4
AXI4-Lite inputs   hold   TT      242.2       206.7       35.5         198.1       177.6       20.6         -14.9
AXI4-Lite inputs   hold   FF      201.5       175.1       26.4         166.9       152.9       13.9         -12.5
AXI4-Lite outputs  setup  SS      560.6       1096.8      536.2        560.4       1096.8      536.4        +0.2
AXI4-Lite outputs  setup  TT      408.7       1037.4      628.7        408.4       1037.4      628.9        +0.2
AXI4-Lite outputs  setup  FF      323.3       1004.4      681.1        323.1       1004.4      681.3        +0.2
AXI4-Lite outputs  hold   SS      357.9       242.5       115.4        358.0       242.5       115.5        +0.1
AXI4-Lite outputs  hold   TT      270.3       191.2       79.2         270.4       191.2       79.2         +0.0
AXI4-Lite outputs  hold   FF      220.9       163.6       57.3         220.9       163.6       57.4         +0.1
ctl_clk_en         setup  SS      720.9       1035.9      315.0        596.2       907.0       310.9        -4.1
ctl_clk_en         setup  TT      618.0       993.9       375.9        524.4       894.6       370.2        -5.7
ctl_clk_en         setup  FF      559.7       969.3       409.6        487.1       892.0       404.9        -4.7
ctl_clk_en         hold   SS      367.7       282.3       85.4         255.8       162.9       92.9         +7.5
ctl_clk_en         hold   TT      278.8       221.9       56.9         196.9       133.0       64.0         +7.1
ctl_clk_en         hold   FF      228.3       187.1       41.3         164.8       117.9       46.9         +5.6
=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====

Largest setup error: +1.9 ps optimistic, -25.0 ps pessimistic.
Largest hold error: +7.5 ps optimistic, -21.4 ps pessimistic.

Revision B
==========

Revision B, worst port path of each interface and check (ps). Arrival and required times of the block are at its registers, those of the model at its pins. Error is the model's slack less the block's, positive where the model is optimistic.

=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====
Interface          Check  Corner  Block arr.  Block req.  Block slack  Model arr.  Model req.  Model slack  Error
=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====
Request inputs     setup  SS      1031.8      1042.5      10.7         608.2       619.1       10.8         +0.1
Request inputs     setup  TT      644.3       692.2       47.8         644.4       692.2       47.8         +0.0
Request inputs     setup  FF      593.3       659.3       66.0         593.4       659.4       66.0         +0.0
Request inputs     hold   SS      335.3       273.8       61.4         231.1       169.7       61.4         +0.0
Request inputs     hold   TT      251.4       215.5       35.9         179.6       143.7       35.9         +0.0
Request inputs     hold   FF      204.7       182.6       22.1         151.8       129.8       22.1         +0.0
req_ready          setup  SS      737.8       751.8       14.0         737.8       751.8       14.0         +0.0
req_ready          setup  TT      644.3       692.2       47.8         644.4       692.2       47.8         +0.0
req_ready          setup  FF      593.3       659.3       66.0         593.4       659.4       66.0         +0.0
req_ready          hold   SS      301.6       238.0       63.5         301.7       238.0       63.7         +0.2
req_ready          hold   TT      232.1       186.8       45.3         232.2       186.8       45.4         +0.1
req_ready          hold   FF      194.1       159.2       34.8         194.2       159.2       34.9         +0.1
rsp_ready          setup  SS      1019.5      1030.5      11.0         566.9       579.2       12.3         +1.3
rsp_ready          setup  TT      826.3       989.2       162.9        506.9       671.8       164.9        +2.0
rsp_ready          setup  FF      724.7       967.8       243.1        473.9       711.0       237.1        -6.0
rsp_ready          hold   SS      362.1       281.0       81.1         231.0       149.8       81.2         +0.1
rsp_ready          hold   TT      275.1       222.7       52.3         179.5       127.0       52.4         +0.1
rsp_ready          hold   FF      232.0       194.7       37.3         151.6       114.3       37.3         +0.0
Response outputs   setup  SS      583.9       791.8       207.9        589.6       791.8       202.2        -5.7
Response outputs   setup  TT      442.9       732.2       289.3        447.3       732.2       284.9        -4.4
Response outputs   setup  FF      365.9       699.3       333.5        369.3       699.4       330.0        -3.5
Response outputs   hold   SS      337.9       238.0       99.8         338.0       238.0       99.9         +0.1
Response outputs   hold   TT      255.3       186.8       68.5         255.3       186.8       68.4         -0.1
Response outputs   hold   FF      208.9       159.2       49.7         208.9       159.2       49.6         -0.1
AXI4 read inputs   setup  SS      969.9       1020.0      50.1         737.4       786.7       49.4         -0.7
AXI4 read inputs   setup  TT      843.3       977.6       134.3        676.1       809.9       133.7        -0.6
AXI4 read inputs   setup  FF      773.1       953.1       180.0        642.0       818.2       176.2        -3.8
AXI4 read inputs   hold   SS      328.0       270.5       57.5         236.2       182.4       53.8         -3.7
AXI4 read inputs   hold   TT      247.0       210.1       36.8         183.2       146.3       36.9         +0.1
AXI4 read inputs   hold   FF      202.5       177.2       25.3         152.5       127.0       25.5         +0.2
AXI4 read outputs  setup  SS      592.7       626.8       34.1         598.0       626.8       28.7         -5.4
AXI4 read outputs  setup  TT      458.5       567.2       108.7        462.6       567.2       104.6        -4.1
AXI4 read outputs  setup  FF      386.4       534.3       147.9        389.9       534.4       144.4        -3.5
AXI4 read outputs  hold   SS      336.1       238.0       98.0         336.1       238.0       98.0         +0.0
AXI4 read outputs  hold   TT      254.2       186.8       67.4         254.2       186.8       67.3         -0.1
AXI4 read outputs  hold   FF      207.1       159.2       47.9         207.0       159.2       47.8         -0.1
AXI4-Lite inputs   setup  SS      1472.6      1928.4      455.8        1120.8      1551.6      430.8        -25.0
AXI4-Lite inputs   setup  TT      1308.3      1870.8      562.5        1061.0      1604.0      542.9        -19.6
AXI4-Lite inputs   setup  FF      1222.3      1841.4      619.1        1028.4      1630.9      602.5        -16.6
AXI4-Lite inputs   hold   SS      316.0       262.6       53.5         246.1       214.0       32.1         -21.4
AXI4-Lite inputs   hold   TT      242.1       206.6       35.5         198.1       177.5       20.5         -15.0
AXI4-Lite inputs   hold   FF      201.0       175.0       26.0         166.4       152.9       13.5         -12.5
AXI4-Lite outputs  setup  SS      560.5       1096.7      536.2        560.3       1096.7      536.4        +0.2
AXI4-Lite outputs  setup  TT      408.6       1037.3      628.7        408.3       1037.3      628.9        +0.2
AXI4-Lite outputs  setup  FF      323.2       1004.8      681.5        323.0       1004.8      681.7        +0.2
AXI4-Lite outputs  hold   SS      357.8       242.4       115.4        357.9       242.4       115.5        +0.1
AXI4-Lite outputs  hold   TT      270.3       191.1       79.2         270.3       191.1       79.3         +0.1
AXI4-Lite outputs  hold   FF      220.8       163.1       57.8         220.9       163.1       57.8         +0.0
ctl_clk_en         setup  SS      720.5       1035.8      315.3        595.8       906.9       311.1        -4.2
ctl_clk_en         setup  TT      617.9       993.9       375.9        524.3       894.6       370.3        -5.6
ctl_clk_en         setup  FF      559.5       969.2       409.7        487.0       892.0       405.0        -4.7
ctl_clk_en         hold   SS      367.8       282.2       85.6         255.9       162.8       93.1         +7.5
ctl_clk_en         hold   TT      278.8       221.8       56.9         196.9       132.9       64.0         +7.1
ctl_clk_en         hold   FF      228.3       187.0       41.3         164.8       117.8       47.0         +5.7
=================  =====  ======  ==========  ==========  ===========  ==========  ==========  ===========  =====

Largest setup error: +2.0 ps optimistic, -25.0 ps pessimistic.
Largest hold error: +7.5 ps optimistic, -21.4 ps pessimistic.

Not run
=======

The views were not used to route a chip to the block's pins, to time a chip flat, to merge or check a chip's GDS,
or for LVS or simulation.
