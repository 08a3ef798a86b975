========================================================
r27: ECO 1 on both revisions, the whole sign-off
========================================================

The layouts of r25, built by ``make eco1_a eco1_b`` at commit a5dbb62 and rebuilt byte-identical in a clean clone
at commit cd3f34b (CI for revision A, ``make eco1_b`` in the same clone for revision B), were signed off whole with
``signoff/iommu_eco1.toml`` (name ``iommu-a-eco1``, at commit cd3f34b) and ``signoff/iommu_b_eco1.toml``
(``iommu-b-eco1``, at commit 114a659), each including the specification's limits unchanged, with ``--record`` and
4 threads. Both passed and wrote their figures into runs/signoff.csv::

   PASS  frozen       6 of 6 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  slack        39 of 39 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  gatesim      24 of 24 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  mutants      2 of 2 items passed, 2979 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 180 s
   SIGNOFF PASS iommu-a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

   SIGNOFF PASS iommu-b-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Release runs
============

Each configuration was then run at the release bars (``signoff run --release``, 4 threads), revision A from 13:37
and revision B from 14:15, both at commit 114a659; the first ran beside revision B's record run. The record check
compared 21 figures with runs/signoff.csv, and report.json marks both as release runs::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-a-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   (51 minutes)

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-b-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   (51 minutes)

Failed runs
===========

Three earlier attempts decided how the runs are made:

* The first two runs, started side by side at commit c236158 (11:29 and 11:33), were killed by the kernel for want
  of memory about 25 minutes in, while they checked rules and mutants. Two further sign-off runs had been started by
  mistake beside them, from ``make -n signoff``, whose recipe lines that call make run even under ``-n``. The four
  main processes held 10 to 13 GB each. ``make signoff`` now runs its four sign-off runs one after the other, and two
  runs side by side, with nothing else large beside them, finished without trouble (revision B's record run beside
  revision A's release run).
* ``signoff run --release --record`` stops at once: a release run compares its figures with the record and cannot
  write it (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). Each
  configuration was therefore recorded first and then run at the release bars.

Figures
=======

The main figures of both patched revisions are compared below with release 1.0's (r24).

==================================  ==================  ==================  ==================  ==================
Figure                              A, release 1.0      A with ECO 1        B, release 1.0      B with ECO 1
==================================  ==================  ==================  ==================  ==================
Setup slack, slow corner            +3.8 ps             +3.8 ps             +13.3 ps            +12.3 ps
Hold slack, fast corner             +6.3 ps             +6.3 ps             +6.5 ps             +6.5 ps
Clock slew (typical), skew          47.6, 43.1 ps       47.6, 43.7 ps       47.9, 42.9 ps       47.9, 43.3 ps
Static drop                         2.65% (VDD)         2.65% (VDD)         2.14% (VSS)         2.14% (VSS)
Power on the workload run           251 mW              251 mW              251 mW              251 mW
Cells added, moved, removed         (start)             128, 0, 0           (start)             128, 0, 0
Nets routed again                   (start)             1,423               (start)             1,461
Mutants, all and control            29/30, 19/20        29/30, 19/20        29/30, 19/20        29/30, 19/20
Planted faults caught               (none listed)       4 of 4              (none listed)       4 of 4
Bench cycles of the workload run    13,548              14,127              13,548              14,127
==================================  ==================  ==================  ==================  ==================

The frozen check held ports, pin shapes, outline, clock tree and placement against each revision's 1.0 final DEF,
with the 17 new flops excepted from the clock tree; no released cell moved. The goals held ``cells_moved`` to 472
(0.5%) and the die area to each revision's. The bench's workload run is longer by the checks that the patched bench
adds at its end. The equivalence and RTL checks compared the routed netlists with the patched synthesis and the
patched RTL; one of 59,953 RTL compare points rests on 20,000 random cycles (``u_maintenance.held_ctx_word[63]``,
as in release 1.0). The DRC deck ran on 149 of 744 windows in revision A and 137 of 682 in revision B. The two
surviving mutants are release 1.0's (miss handler line 688, response port line 163). Paths through an SRAM, the
clock at the SRAM pins, power and drop are estimates.

Worst paths
===========

The worst setup paths at the slow corner, as sign-off timed them (``scripts/worst_paths.py``), are given below for
revision B with ECO 1. The request handshake keeps +15.2 ps, and the drain paths from ``wq_ready`` lost 1.3 ps
(``dr_ppage[32]``, +17.4 to +16.1 ps) and 1.8 ps (``dr_ppage[9]``, +17.7 to +15.9 ps), where OpenROAD's timing of
r25 read 1.5 ps. The credit counter paths from ``rsp_ready``, which the patch does not reach, moved by -1.0 and
-0.7 ps in revision B and by +0.8 ps in revision A with the rerouting around the patch's nets.

========================================  =========================================  ==========
Startpoint                                Endpoint                                   Slack (ps)
========================================  =========================================  ==========
rsp_ready[2] (input port clocked by clk)  u_req_port_2.credit_base[3]$_SDFF_PP1_          +12.3
rsp_ready[0] (input port clocked by clk)  u_req_port_0.credit_base[3]$_SDFF_PP1_          +14.3
req_page[0] (input port clocked by clk)   req_ready[2] (output port clocked by clk)       +15.2
g_rsp[0].u_rsp_port.wq_ready$_SDFF_PP0_   u_miss_handler.dr_ppage[9]$_DFFE_PP_            +15.9
g_rsp[0].u_rsp_port.wq_ready$_SDFF_PP0_   u_miss_handler.dr_ppage[32]$_DFFE_PP_           +16.1
========================================  =========================================  ==========

In revision A with ECO 1 the handshake ``req_page[0]`` to ``req_ready[2]`` binds at +3.8 ps, as in release 1.0,
followed by the credit counter paths at +15.3 and +15.9 ps. Hold binds on SRAM write data in both revisions
(+6.3 and +6.5 ps), an estimate, as in release 1.0.

Views
=====

``make views`` wrote the views of both patched revisions with the model writing of r26 (commit 3a7adfc), in about
4 minutes a revision. The port table compared every arc of every interface at SS, TT and FF and found none
optimistic: the errors lie from -0.65 to -37.99 ps for setup and -0.97 to -36.62 ps for hold in revision A, and
from -0.67 to -37.83 ps and -1.08 to -36.62 ps in revision B. The reading in OpenROAD passed every item on both.

Not run: ``make signoff`` as one command from a clean checkout. Its parts ran on layouts that a clean clone rebuilt
byte-identical: the build of all four layouts, the four sign-off runs (release 1.0's at r24), the own checks of r25
and the views.
