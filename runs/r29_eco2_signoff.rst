==================================================
r29: ECO 2 on both revisions, the whole sign-off
==================================================

The layouts of r28, built by ``make eco2_a eco2_b`` at commit 2f9d718, were signed off whole with
``signoff/iommu_eco2.toml`` (``iommu-a-eco2``) and ``signoff/iommu_b_eco2.toml`` (``iommu-b-eco2``), each including
the specification's limits unchanged, the patched design and bench of release 1.1 and its four planted faults, with
``--record`` and 4 threads. Both ran side by side from 19:09 at commit 2f9d718, with the mutant proofs and the path
table beside them, took 63 minutes and at most 40 GB together, passed, and wrote their figures into
runs/signoff.csv::

   PASS  frozen       6 of 6 items passed, 476 s
           note: clock_tree: frozen.except allows 83 changes
   PASS  coverage     3 of 3 items passed, 970 s
   PASS  electrical   13 of 13 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  clocks       16 of 16 items passed, 2348 s
   PASS  mutants      2 of 2 items passed, 3577 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 166 s
   SIGNOFF PASS iommu-a-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   SIGNOFF PASS iommu-b-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

A probe of try 5's revision B with ``--only slack,frozen`` (r28) had failed the frozen check on 129 flipped
downsized cells, whose left edge had moved; the script was mended before these runs.

Figures
=======

The main figures are compared below with release 1.1's (r27). Power and leakage of release 1.1 come from runs of
the command's power check alone on the 1.1 layouts (``--only power``), at the same activity.

==================================  ==================  ==================  ==================  ==================
Figure                              A, release 1.1      A with ECO 2        B, release 1.1      B with ECO 2
==================================  ==================  ==================  ==================  ==================
Setup slack, slow corner            +3.8 ps             +3.8 ps             +12.3 ps            +12.2 ps
Hold slack, fast corner             +6.3 ps             +6.8 ps             +6.5 ps             +6.3 ps
Clock slew (typical), skew          47.6, 43.7 ps       53.8, 44.5 ps       47.9, 43.3 ps       56.2, 44.3 ps
Static drop                         2.65% (VDD)         2.65% (VDD)         2.14% (VSS)         2.14% (VSS)
Power on the workload run           251.18 mW           251.36 mW           251.23 mW           251.37 mW
Leakage                             4.9647 mW           4.9653 mW           4.9647 mW           4.9644 mW
Cells added, resized, moved         (start)             1,004, 0, 0         (start)             1,004, 1,515, 0
Nets routed again                   (start)             919                 (start)             4,929
Mutants, all and control            29/30, 19/20        29/30, 19/20        29/30, 19/20        29/30, 19/20
Line and branch coverage            99.6%, 99.4%        99.6%, 99.4%        99.6%, 99.4%        99.6%, 99.4%
Planted faults caught               4 of 4              4 of 4              4 of 4              4 of 4
==================================  ==================  ==================  ==================  ==================

The frozen check held ports, pin shapes, outline, clock tree and placement against each revision's 1.1 final DEF,
with the 83 spare flops excepted from the clock tree; no released cell moved, and revision B's downsized cells keep
their places. The goals held ``cells_moved`` to 473 (0.5%) and the die area to each revision's, and recorded
``cells_added``, ``cells_resized`` and ``nets_rerouted``. The worst setup and hold stay within 0.5 ps of release 1.1
in revision A (hold +0.49 ps) and within 2 ps in revision B. The spare flops add about 0.06 mW of clock power and
0.13 mW in the registers; revision B's downsizing takes 0.03 mW from the gates and its leakage ends 0.3 uW below
release 1.1's. The clock slew at the registers rose by 6 to 8 ps: the worst sinks sit on the leaves that gained a
stub. It was not traced to a sink.

Mutant proofs on the patched RTL
================================

``make mutant_proofs_eco1`` ran the proofs of the two surviving mutants on the RTL with ECO 1's patch (9 minutes;
the package, the response port and the maintenance unit are unchanged by the patch, which the target checks)::

   rsp_port with head_age bit 1 inverted: proved (PASS 0 411)
   record 3 fact release: proved (PASS 0 21)
   record 3 fact free: proved (PASS 0 71)
   record 3 fact alloc: proved (PASS 0 31)
   miss handler record 3 with bit 1 of the written id lost: proved (PASS 0 20)

Paths before and after
======================

``make eco2_paths`` timed each 1.1 and 1.2 layout in OpenROAD as sign-off times it. The request handshake kept its
slack (+2.6 ps in A, +14.1 ps in B, changes of 0.0 and +0.1 ps), the credit counters moved by -0.1 and +1.1 ps, the
drain paths from ``wq_ready`` by +0.5 and +1.2 ps, and ECO 1's registers by -0.9 to +4.1 ps. The worst of the 1,515
downsized cells keeps +198.3 ps at the slow corner and +16.3 ps of hold at the fast corner.

Not run
=======

The release runs and CI are recorded below as they end.
