=====================================================================
r46: Release 1.6 from a clean clone at the release bars
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit ef6bd6b, with an empty ``HOME`` and an empty
build folder, 8 threads. It rebuilt every layout, signed off revisions A and B, and ran the own checks and views, but
the first runs of the 1.25 GHz grade and revision C ended in errors when the machine's disk filled. Those two were
stopped and run again by hand with the command's own arguments on the same build folder, and passed. The command
itself ended with exit 2. Commits after ef6bd6b change only documents, run records and the number of CI's job slots.

Layouts
=======

The command rebuilt releases 1.0 to 1.5 from the RTL and ECO 4 on revisions A and B, the grade and revision C, in
59 minutes, and every final DEF equalled ``runs/release_defs.sha256`` (14 ``OK`` lines)::

   build/iommu/6_final.def: OK
   ...
   build/iommu_eco4/6_final.def: OK
   build/iommu_b_eco4/6_final.def: OK
   build/iommu_fast_eco4/6_final.def: OK
   build/iommu_c_eco4/6_final.def: OK

Sign-off
========

The command signs off the four layouts two at a time with 4 threads each. Revisions A and B passed in 86 and 81
minutes. The grade and revision C then ran side by side, and after 25 minutes the simulator's compile of C's
activity run stopped with ``No space left on device`` in ``/tmp``::

   ERROR power        0 of 1 items passed, 1489 s
           error run: make exited with 2: make[1]: *** [.../verilated.mk:283: Vbench_vm_classes_1.o] Error 1
   ERROR ir           0 of 1 items passed, 1489 s

The grade's run gave ``ERROR bench`` and ``ERROR mutants`` in the same way. Build folders of earlier sessions (an old
CI clone, trial layouts and the record runs' sign-off folders, 42 GB) were deleted, both runs were stopped after 39
minutes, and each was started again with ``signoff run CONFIG --release -j 4 --out build/signoff/NAME``, as the
command starts it, while the command went on to the checks. The last lines are given in the following table.

=======  ==================================  ================================================  ===========
Layout   Configuration                       Last line of ``signoff run --release``            Time
=======  ==================================  ================================================  ===========
A        ``signoff/iommu_eco4.toml``         SIGNOFF PASS iommu-a-eco4: 30 passed; not         86 min
                                             applicable: lock, antenna, rebuilt, levels
B        ``signoff/iommu_b_eco4.toml``       SIGNOFF PASS iommu-b-eco4: 30 passed; not         81 min
                                             applicable: lock, antenna, rebuilt, levels
Grade    ``signoff/iommu_fast_eco4.toml``    SIGNOFF PASS iommu-a-fast-eco4: 29 passed; not    80 min
                                             applicable: lock, antenna, rebuilt, levels,
                                             faults
C        ``signoff/iommu_c_eco4.toml``       SIGNOFF PASS iommu-c-eco4: 29 passed; not         70 min
                                             applicable: lock, antenna, rebuilt, levels,
                                             faults
=======  ==================================  ================================================  ===========

``record`` compared each figure with the record run's (r45) and passed 21 of 21 in all four. ``lock`` is not
applicable there, since the clone stands outside the working checkout, where the record runs passed it. Every
figure of the following table equals r45's.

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

In A and B the sixteen planted faults were caught (``faults`` 16 of 16), and the frozen check passed with six
clock-tree changes in every layout.

Own checks and views
====================

The command's checks of release 1.6 (``equivalence_eco4_synth``, ``eco4_checks_a`` to ``eco4_checks_c``, the two
cases, ``mutant_proofs_eco4`` and ``views_eco4``) ran in 73 minutes beside the repeated sign-offs and passed with the
figures of r45::

   PASS flow_setup_slack   worst setup slack 2.5 ps, ... (A; B 5.2, grade 12.6, C 1.6 ps)
   PASS utilization        57.98% placed ... target 58.0%, 59.2% routed (A)
   SCAN PASS 16 chains                                           (each layout)
   Verdict: EQUIVALENT (exit 0)                                  (synthesis and each layout)
   PASS slvt_share 14.98% ... (A and B; grade 12.55%, C 14.57%)
   eco4.tcl rejects tests/cases/eco1_wrong_clock.tcl
   check_floorplan rejects an area file with a missing cell
   miss handler record 3 with bit 1 of the written id lost: proved (PASS 0 25)
   read_views: every item passed                                 (each layout)

No arc of the four timing models is optimistic: setup errors -0.65 to -45.46 ps, hold -0.12 to -39.92 ps and reset
arcs -4.24 to -14.13 ps over the four layouts.

CI
==

With two job slots, CI of commit 02fece9 took 42 minutes (r45). Make starts targets in the order in which it meets
them, so revision A's next stage waited behind other checks and synthesis runs: its floorplan 4 minutes behind the
ECO 1 and ECO 3 syntheses, its clock tree 10 minutes behind sign-off's early checks and C's routed check. Commit
d6be976 gives ``make test`` four slots (``TEST_JOBS``). ``.ci/run`` then passed in a clean clone of d6be976 with an
empty ``HOME`` in 22 minutes (1,316 s), run alone on the machine after the release run. The function checks ended
after 9.5 minutes, revision A was routed after 6, and ECO 4 on A ended the run at 22 minutes, with the six rebuilt
DEFs equal to the signed-off ones::

   build/iommu_eco4/6_final.def: OK
   the DEF comparison rejects a changed checksum

Not run
=======

The command did not end with exit 0, since two of its four sign-offs were repeated by hand. A whole run of
``make signoff SIGNOFF_FLAGS=--release`` that ends with exit 0 has not been made for release 1.6; it takes about
4 h 30 min on this machine and 53 GB of disk. The earlier releases were not signed off again
(``SIGNOFF_RELEASES`` left at 1.6); their DEFs were compared byte for byte. The largest process's memory was not
measured.
