=====================================================================
r38: Release 1.4 from a clean clone, make signoff as one command
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once as one command in a clean clone of commit 4c2cf0b, with an empty
``HOME`` and an empty build folder, and ended with exit 0 after 1 h 11 min (4,238 s; its largest process held
13 GB). Commits after 4c2cf0b change only documents and run records. CI ran beside its layout phase in another clean
clone of the same commit.

Steps
=====

The command rebuilt revision A and B of release 1.0, ECO 1, ECO 2 and ECO 3 on both revisions and the 1.25 GHz grade
from the RTL, in 26 minutes, and compared every final DEF with ``runs/release_defs.sha256``::

   build/iommu/6_final.def: OK
   build/iommu_b/6_final.def: OK
   build/iommu_eco1/6_final.def: OK
   build/iommu_b_eco1/6_final.def: OK
   build/iommu_eco2/6_final.def: OK
   build/iommu_b_eco2/6_final.def: OK
   build/iommu_eco3/6_final.def: OK
   build/iommu_b_eco3/6_final.def: OK
   build/iommu_fast/6_final.def: OK

It then signed off release 1.4 at the release bars, one run with 8 threads, in 30 minutes::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS iommu-a-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there, since the clone stands outside the working checkout, where the record run (r37)
passed it. The figures equal the record run's: setup +14.5 ps, hold +8.1 ps, 265.9 mW, drop 2.96% on ``VDD``.

Then the grade's own checks and cases (``make fast_checks``), its class count and handshake path
(``make fast_classes``) and its views with their case (``make fast_views fast_views_case``) ran, with the results of
r37: routed setup +13.0 ps and hold +8.3 ps in OpenROAD, placed and routed utilization 58.0% and 59.0%, 16 chains
shifted, SLVT 12.59%, the four-state reset run, early drop 2.28% and 1.76% with 91.3 mW of macros, the proof of the
routed netlist against the patched RTL, clock slew 52.0 ps at typical, every spare item, 907 of 907 pins identical,
the handshake at 118.5 ps inside the block at global routing, no optimistic model arc and every item of the views'
reading. Each case was rejected as it must be.

CI
==

``.ci/run`` (``make test``) passed in a clean clone of 4c2cf0b with an empty ``HOME`` in 25 minutes (1,505 s), run
beside the layout phase of ``make signoff``. It ran the function checks of releases 1.0, 1.1, 1.3 and the grade, the
layout chain of revision A, revision B and the three ECOs on revision A with their checks, and the grade through its
routed hold repair with its routed check and equivalence proof, and compared the rebuilt DEFs of releases 1.0 to 1.3
on revision A and of revision B with the signed-off ones.

Not run
=======

The earlier releases were not signed off again (``SIGNOFF_RELEASES`` left at its default, 1.4); their DEFs were
compared byte for byte. The views of release 1.3 were not rewritten.
