=====================================================================
r47: Release 1.6 from a clean clone as one command, exit 0
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once as one command in a clean clone of commit abbd2d7, with an empty
``HOME`` and an empty build folder, 8 threads, and ended with exit 0 after 14,320 s (3 h 59 min). Nothing was run
by hand beside it. Commits after ef6bd6b, the commit of r46, change only documents, run records and the number of
CI's job slots. At least 90 GB of disk was free at the start; the clone held 53 GB at the end.

Layouts
=======

The command rebuilt releases 1.0 to 1.5 from the RTL and ECO 4 on revisions A and B, the grade and revision C, in
54 minutes, and every final DEF equalled ``runs/release_defs.sha256`` (14 ``OK`` lines)::

   build/iommu/6_final.def: OK
   ...
   build/iommu_eco4/6_final.def: OK
   build/iommu_b_eco4/6_final.def: OK
   build/iommu_fast_eco4/6_final.def: OK
   build/iommu_c_eco4/6_final.def: OK

Sign-off
========

The command signed off revisions A and B side by side with 4 threads each, and then the grade and revision C. The
last lines are given in the following table; the times are from each output folder's first and last file.

=======  ==================================  ================================================  ===========
Layout   Configuration                       Last line of ``signoff run --release``            Time
=======  ==================================  ================================================  ===========
A        ``signoff/iommu_eco4.toml``         SIGNOFF PASS iommu-a-eco4: 30 passed; not         76 min
                                             applicable: lock, antenna, rebuilt, levels
B        ``signoff/iommu_b_eco4.toml``       SIGNOFF PASS iommu-b-eco4: 30 passed; not         73 min
                                             applicable: lock, antenna, rebuilt, levels
Grade    ``signoff/iommu_fast_eco4.toml``    SIGNOFF PASS iommu-a-fast-eco4: 29 passed; not    61 min
                                             applicable: lock, antenna, rebuilt, levels,
                                             faults
C        ``signoff/iommu_c_eco4.toml``       SIGNOFF PASS iommu-c-eco4: 29 passed; not         54 min
                                             applicable: lock, antenna, rebuilt, levels,
                                             faults
=======  ==================================  ================================================  ===========

``record`` passed 21 of 21 in all four. ``lock`` is not applicable, since the clone stands outside the working
checkout, where the record runs (r45) passed it. Every figure of each report equals r46's, but for the time of the
RTL simulation, so the figures of r45 stand:

================================  =============  =============  =============  =============
Figure                            A              B              Grade          C
================================  =============  =============  =============  =============
Setup slack, slow corner (ps)     +3.8           +12.0          +14.0          +14.6
Hold slack, fast corner (ps)      +6.8           +6.7           +8.2           +8.3
Clock slew, typical (ps)          53.8           56.3           50.5           43.3
Drop, worst rail (%)              2.65           2.14           2.96           1.96
Power (mW)                        251.4          251.4          266.0          251.2
Wire length (m)                   1.222          1.217          1.065          1.155
================================  =============  =============  =============  =============

In A and B the sixteen planted faults were caught (``faults`` 16 of 16), and the frozen check passed its six items
in every layout.

Own checks and views
====================

The command's checks of release 1.6 (``equivalence_eco4_synth``, ``eco4_checks_a`` to ``eco4_checks_c``, the two
cases, ``mutant_proofs_eco4`` and ``views_eco4``) ran in 47 minutes after the sign-offs and passed with the figures
of r45 and r46::

   PASS flow_setup_slack   worst setup slack 2.5 ps, ... (A; B 5.2, grade 12.6, C 1.6 ps)
   PASS utilization        57.98% placed ... target 58.0%, 59.2% routed (A)
   SCAN PASS 16 chains                                           (each layout)
   Verdict: EQUIVALENT (exit 0)                                  (synthesis and each layout)
   PASS slvt_share 14.98% ... (A and B; grade 12.55%, C 14.57%)
   eco4.tcl rejects tests/cases/eco1_wrong_clock.tcl
   check_floorplan rejects an area file with a missing cell
   miss handler record 3 with bit 1 of the written id lost: proved (PASS 0 18)
   read_views: every item passed                                 (each layout)

No arc of the four timing models is optimistic: setup errors -0.65 to -45.46 ps, hold -0.12 to -39.92 ps and reset
arcs -4.24 to -14.13 ps over the four layouts, as in r46.

Not run
=======

The earlier releases were not signed off again (``SIGNOFF_RELEASES`` left at 1.6); their DEFs were compared byte for
byte. CI was not run for commit abbd2d7, whose change against r46's CI commit is a document alone. The largest
process's memory and the disk's peak use were not measured.
