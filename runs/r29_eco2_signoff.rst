==================================================
r29: ECO 2 on both revisions, the whole sign-off
==================================================

The layouts of r28, built by ``make eco2_a eco2_b`` at commit 2f9d718, were signed off whole with
``signoff/iommu_eco2.toml`` (``iommu-a-eco2``) and ``signoff/iommu_b_eco2.toml`` (``iommu-b-eco2``), each including
the specification's limits unchanged, the patched design and bench of release 1.1 and its four planted faults, with
``--record`` and 4 threads. Both ran side by side from 19:09 at commit 2f9d718, with the mutant proofs and the path
table beside them, took 63 minutes, passed, and wrote their figures into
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

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone at commit 40bbed6 with an empty HOME, from 20:44,
beside CI runs for its first 16 and last 25 minutes. It rebuilt releases 1.0, 1.1 and 1.2 in 16 minutes, and all
six final DEFs equalled ``runs/release_defs.sha256``. Both revisions then ran at the release bars side by side
(60 minutes) and compared 21 figures each with the record::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-a-eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-b-eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone stood outside the working checkout, where the command finds no lock to compare with, so ``lock`` was not
applicable there; the record runs above, in the working checkout, passed it. The own checks of both revisions and
the views then passed: routed design (+2.5 and +6.1 ps setup, +5.8 ps hold in OpenROAD), floorplan with the area
file (57.94%, 64.00%), spares, scan shift of all chains, SLVT share, four-state reset run, early drop, equivalence,
pin comparison, and the rejected cases of the floorplan, spare, port table and view reading checks. The views of
both revisions have no optimistic arc: -0.66 to -38.01 ps of setup and -0.97 to -36.61 ps of hold error in
revision A, -0.67 to -37.85 ps and -1.08 to -36.63 ps in revision B.

The run ended with an error after 102 minutes: ``make eco2_paths`` found no routed check of release 1.1
(``build/iommu_eco1/check_flow/check_flow.def is missing``), which only ``eco1_checks`` had made. ``make signoff``
now runs the routed checks of the release each one starts from first. In the same clone, ``make check_flow_eco1_a
check_flow_eco1_b eco2_paths`` then passed in 25 minutes with the same table as above: the handshake within
0.1 ps, and every downsized cell at +198.3 ps or more at the slow corner.

CI
==

``make test`` passed in a clean clone of commit 999a76f with an empty HOME in 17 minutes 24 seconds, while the
release run's own checks shared the machine. Its layout chain runs two targets at a time beside the function checks,
which ended after 6 minutes, and the rebuilt DEFs of revision A, revision B and both ECOs on revision A equalled the
signed-off ones. An earlier form of the target, which ran the chain one target at a time with the routed checks of
revision B and ECO 1, passed at commit 40bbed6 in 46 minutes beside the release run's rebuild.

Memory
======

The machine's memory in use peaked at 46.6 of 47 GB at 19:38, while both record runs, the path table and the mutant
proofs ran together, and at about 40 GB with the two sign-off runs alone. ``make signoff`` therefore runs two
sign-off runs side by side with nothing else large beside them.
