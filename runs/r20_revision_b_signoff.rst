========================================================
r20: revision B, the whole sign-off
========================================================

The layout of r19, built by ``make revision_b`` at commit a65788c from the
r17 database of revision A, was signed off whole with the configuration of
commit 005fbe2 (``signoff run signoff/iommu_b.toml -j 4 --record``), on 4
threads in about 48 minutes. It passed, and wrote revision B's figures into
runs/signoff.csv::

   PASS  frozen       3 of 3 items passed, 336 s
   PASS  slack        39 of 39 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 1740 s
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2015 s
   PASS  mutants      2 of 2 items passed, 2831 s
   PASS  drc          3 of 3 items passed, 2837 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS iommu-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of both revisions are compared below. Revision A's come
from r17.

==================================  ==================  ==================
Figure                              Revision A (r17)    Revision B (r20)
==================================  ==================  ==================
Die area (bounding box, um2)        73,920              67,452
Setup slack, slow corner            +3.8 ps             +13.3 ps
Hold slack, fast corner             +6.3 ps             +6.5 ps
ctl_clk latency SS, skew, slew TT   252, 43.1, 47.6 ps  253, 42.9, 47.9 ps
Static drop                         2.65% (VDD)         2.14% (VSS)
Power on the workload run           251 mW              251 mW
Cells moved, added, removed         (start)             3,597, 0, 0
Nets routed again                   (start)             7,267
Mutants, all and control            29/30, 19/20        29/30, 19/20
==================================  ==================  ==================

Paths through an SRAM, the clock figures at the SRAM pins, power and drop
rest on typical-only SRAM views and the assumed macro powers, and are
estimates. The frozen check held ports, logic and the south pin order
against revision A's final DEF, and the goals held ``cells_moved`` (3,597,
3.8%) to a quarter of revision A's standard cells and the die area to
67,452 um2. The pin comparison, the floorplan and scan checks, the scan
shift simulation, the SLVT share (15.2%), the equivalence proof of the
routed netlist and the early drop analysis (2.09% on VDD, 2.16% on VSS)
passed on the same layout.

Notes from the run: the DRC deck ran on 137 of the die's 682 windows, and
166,298 markers in 16 rules that stock blocks also break were not judged;
one of 59,902 RTL compare points rests on 20,000 random cycles; mutants 19
and 98 survive in sign-off's count (their proofs are outside the command).

Worst paths
===========

The worst setup paths of the core clock at the slow corner and the worst
hold paths at the fast corner, in functional mode, as sign-off timed them
(tabulated by ``scripts/worst_paths.py``), are given below. The request
handshake ``req_page[0]`` to ``req_ready[2]`` gained 11.4 ps over revision A,
since its pins now stand beside the arbiter. Setup binds on ``rsp_ready[2]``
into the credit counter of request port 2, a path that the cut did not touch
(+14.5 ps in revision A). Hold binds on SRAM write data, an estimate.

========================================  =========================================  ==========
Startpoint                                Endpoint                                   Slack (ps)
========================================  =========================================  ==========
rsp_ready[2] (input port clocked by clk)  u_req_port_2.credit_base[3]$_SDFF_PP1_          +13.3
rsp_ready[0] (input port clocked by clk)  u_req_port_0.credit_base[3]$_SDFF_PP1_          +15.0
req_page[0] (input port clocked by clk)   req_ready[2] (output port clocked by clk)       +15.2
g_rsp[0].u_rsp_port.wq_ready$_SDFF_PP0_   u_miss_handler.dr_ppage[32]$_DFFE_PP_           +17.4
g_rsp[0].u_rsp_port.wq_ready$_SDFF_PP0_   u_miss_handler.dr_ppage[9]$_DFFE_PP_            +17.7

Arrival of the worst setup path, from the port's reference register (ns)::

                                 0.3000    0.5658 ^ input external delay
        1    0.5980    0.0112    0.0011    0.5668 ^ rsp_ready[2] (in)
        1    0.5500    0.0152    0.0220    0.5888 ^ hold57657/Y (HB1xp67_ASAP7_75t_L)
        1    1.3041    0.0130    0.0280    0.6168 ^ hold57486/Y (BUFx4_ASAP7_75t_L)
        4    4.6231    0.0134    0.0174    0.6343 ^ input481/Y (BUFx6f_ASAP7_75t_SL)
        2    2.7889    0.0545    0.0425    0.6768 ^ hold58254/Y (HB1xp67_ASAP7_75t_L)
        2    1.6738    0.0269    0.0162    0.6930 v _082134_/Y (INVx1_ASAP7_75t_SL)
        1    5.2886    0.0560    0.0580    0.7510 v _110407_/Y (OR3x1_ASAP7_75t_L)
        1    1.5143    0.0681    0.0449    0.7959 ^ _110408_/CON (FAx1_ASAP7_75t_L)
        2    0.9822    0.0469    0.0239    0.8198 v _110408_/SN (FAx1_ASAP7_75t_L)
        2    2.5057    0.0199    0.0404    0.8602 v _110409_/Y (OR2x2_ASAP7_75t_L)
        1    1.8718    0.0776    0.0394    0.8995 ^ _110412_/CON (FAx1_ASAP7_75t_L)
        1    1.8406    0.0562    0.0372    0.9368 v _110414_/CON (FAx1_ASAP7_75t_L)
        1    0.9832    0.0486    0.0607    0.9975 v _110416_/SN (FAx1_ASAP7_75t_L)
        1    0.6102    0.0295    0.0196    1.0171 ^ _110417_/Y (NAND2x1_ASAP7_75t_L)
                       0.0295    0.0000    1.0171 ^ u_req_port_2.credit_base[3]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)

=========================================  =========================================  ==========
Startpoint                                 Endpoint                                   Slack (ps)
=========================================  =========================================  ==========
u_maintenance.mop_tag_word[120]$_DFF_P_    u_lookup_pipe_1.u_tag_way_6.u_macro              +6.5
u_miss_handler.slot_valid[9]$_SDFFE_PP0P_  u_miss_handler.slot_valid[8]$_SDFFE_PP0P_        +6.9
u_maintenance.mop_tag_word[47]$_DFF_P_     u_lookup_pipe_0.u_tag_way_5.u_macro              +7.0
u_miss_handler.dr_ppage[19]$_DFFE_PP_      u_miss_handler.dr_ppage[39]$_DFFE_PP_            +7.0
u_miss_handler.entry_port[4][0]$_DFFE_PP_  u_miss_handler.entry_port[5][0]$_DFFE_PP_        +7.7
