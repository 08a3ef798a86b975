=======================================================
r33: make signoff of release 1.3 as one command, and CI
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once as one command in a clean
clone of commit a9a5e22 under ``/var/cache``, with an empty build folder
and an empty home, 8 layout threads and two sign-off runs of 4 cores side
by side. An earlier start at 02:27 was stopped when the disk filled (a CI
run and the earlier releases' sign-off outputs beside it) and is not
counted; the folders were cleared and the command started again at 02:51.

Rebuild
=======

The command rebuilt releases 1.0, 1.1, 1.2 and 1.3 from the RTL in about
23 minutes, and ``make release_defs`` found all eight final DEFs equal to
``runs/release_defs.sha256``::

   build/iommu/6_final.def: OK
   build/iommu_b/6_final.def: OK
   build/iommu_eco1/6_final.def: OK
   build/iommu_b_eco1/6_final.def: OK
   build/iommu_eco2/6_final.def: OK
   build/iommu_b_eco2/6_final.def: OK
   build/iommu_eco3/6_final.def: OK
   build/iommu_b_eco3/6_final.def: OK

Sign-off
========

Both revisions were then signed off at the release bars, side by side.
The last lines are given in the following table.

==========  ================================================  ===========
Revision    Last line of ``signoff run --release``            Time
==========  ================================================  ===========
A, ECO 3    SIGNOFF PASS iommu-a-eco3: 30 passed; not         about 71 min
            applicable: lock, antenna, rebuilt, levels
B, ECO 3    SIGNOFF PASS iommu-b-eco3: 30 passed; not         about 68 min
            applicable: lock, antenna, rebuilt, levels
==========  ================================================  ===========

``lock`` is not applicable in the clone, which stands outside the working
checkout; the record runs of r32 passed it. ``record`` passed 21 of 21 in
both, and each report marks a release run. The figures equal the record
runs' to the digit: setup +3.8 ps and +12.0 ps, hold +6.8 ps and +6.3 ps,
clock slew 53.8 ps and 56.2 ps, drop 2.65% and 2.14%, 0 cells added or
moved, 115 nets routed again. The memory in use peaked with about 5.9 GB
of 47 GB left.

Own checks and views
====================

The command then ran release 1.2's routed checks, release 1.3's own
checks and rejected cases (``eco3_checks``), its paths before and after,
the clock slew trace with its case, and the views of both revisions with their port
table and reading cases. Every check passed with the figures of r30 and r32: the
dry runs and their case, the proofs of both spliced lists, the swapped-read
case refused, the patched synthesis proved against the RTL, routed design,
floorplan and scan with the area file, spare check with the list and its
case, scan shift of 16 chains, SLVT 15.03%, the four-state reset run with
``csr_rdata`` known, early drop, both routed netlists proved, the pin
comparison, the path table (handshake unchanged, every new path positive)
and the clock slew (53.017 ps and 54.688 ps on the flow's extraction, as on
release 1.2). The views of both revisions were written, no model arc was
optimistic against the routed block (the port table fails on one), the
reading in OpenROAD passed, and both cases were rejected. The command ended with exit 0 after 2 h 40 min (9,622 s).

CI
==

``.ci/run`` (``make test``) ran in another clean clone of a9a5e22 with an
empty home, 4 layout threads, beside the first 20 minutes of the command
above, and passed in 1,255 s. It rebuilt revision A, revision B and the
three ECOs on revision A to the signed-off DEFs, proved ECO 2's and ECO 3's
routed netlists, passed the spare checks and their case, and the function
checks of release 1.0 and the lock, design and bench checks of releases 1.1
and 1.3.
