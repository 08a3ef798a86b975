======================================================
r24: release 1.0, both revisions at the release bars
======================================================

Release 1.0 is commit fbf5320. From a clean clone of that commit, with an empty build folder, one command rebuilt
both revisions, signed each off at the release bars, ran the project's own scripts on each and wrote the views::

   make signoff SIGNOFF_FLAGS=--release

It ran the following steps, one after the other, and ended with exit status 0 after 2 h 4 min of wall time on the
15-core build machine. The largest single process held 15.7 GB.

==========================================================  ====================  ===========
Step                                                        Command               Time
==========================================================  ====================  ===========
Revision A from the RTL to GDS, and its pictures            ``make gds picture``  6.5 min,
Revision B cut from revision A's database, to GDS           ``make revision_b     both
                                                            picture_b``
Whole sign-off of revision A at the release bars            ``signoff run         51 min
                                                            signoff/iommu.toml
                                                            --release -j 4``
Whole sign-off of revision B at the release bars            ``signoff run         48 min
                                                            signoff/iommu_b.toml
                                                            --release -j 4``
Own scripts of revision A, then of revision B               ``make check_flow``   14 min
                                                            and the rest
Hand-off views of both revisions                            ``make views``        4 min
==========================================================  ====================  ===========

The rebuilt final DEFs of both revisions are byte for byte those of r17 and r20 (sha256 f7b1051619e89690 and
a969aa470fc2a80f), which r21 and r22 signed off, and the layout pictures that it drew equal
``doc/images/layout.png`` and ``doc/images/layout_b.png``.

Sign-off
========

Both runs ran every check, and the reports mark them as release runs (``"release": true`` in report.json). The
record check compared the main figures with ``runs/signoff.csv`` and found every one within its band. The last lines
of each run were::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iommu-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures are given in the following table. They equal those of r21 and r22.

==================================  ==================  ==================
Figure                              Revision A          Revision B
==================================  ==================  ==================
Setup slack, slow corner            +3.8 ps             +13.3 ps
Hold slack, fast corner             +6.3 ps             +6.5 ps
Setup slack in scan shift           +3.83 ns            +3.84 ns
Clock skew, clock slew (typical)    43.1 ps, 47.6 ps    42.9 ps, 47.9 ps
Static drop                         2.65% (VDD)         2.14% (VSS)
Power on the workload run           251.4 mW            251.4 mW
Die area                            73,920 um2          67,452 um2
Cells moved, nets routed again                          3,597, 7,267
Router violations, DRC markers      0, 0 (179,892       0, 0 (166,298
outside the judged rules)           stock)              stock)
Mutants, coverage                   29 of 30, 19 of     same
                                    20; 99.6%, 99.4%
==================================  ==================  ==================

Standalone release runs
=======================

After ``make signoff`` had ended, the release bars were run once more on each revision by itself, in the same
checkout and on the same build, each with a folder of its own::

   signoff run signoff/iommu.toml --release -j 4 --out build/signoff/release-a      (49 min)
   SIGNOFF PASS iommu-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/iommu_b.toml --release -j 4 --out build/signoff/release-b    (43 min)
   SIGNOFF PASS iommu-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed the record check, and their figures equal those of the runs inside ``make signoff``.

Own scripts
===========

Every own script passed on both revisions. The figures are given in the following table.

==================================  ==================================  ==================================
Script                              Revision A                          Revision B
==================================  ==================================  ==================================
Routed-design check                 6 of 6 structural items, setup      6 of 6, setup +6.4 ps, hold +5.9 ps
(``check_flow``)                    +2.5 ps, hold +5.9 ps at the        at the routed stage
                                    routed stage
Floorplan check                     15 passed, 57.8% of the core        15 passed, 64.0% placed, 65.3%
                                                                        routed
Scan shift simulation               16 chains, 18,983 flops, passed     passed
SLVT share                          15.18%                              15.18%
Four-state outputs after reset      passed                              not run, logic frozen to A's
Early drop at the bumps             2.13% VDD, 2.05% VSS                2.09% VDD, 2.16% VSS
Equivalence of routed netlist       proved                              proved
and RTL
Pin comparison                                                          0 of 10 checks failed, 3,597 cells
                                                                        moved (3.80%)
Views, port timing, reading         written; model errors as r23;       written; as r23; 11 items passed
                                    11 items passed
==================================  ==================================  ==================================

The port timing tables of both revisions equal those of r23.

Failed or not checked
=====================

Nothing failed. ``signoff/pending`` is empty. The sign-off command found no [[fault]], [[rebuilt]] view or hardened
level to judge, and the kit has no antenna rules. Its DRC ran on a sample of windows (149 of 744 in revision A, 137
of 682 in revision B), and ASAP7 has no LVS deck, so no device was extracted. The two surviving mutants are counted
as such by the command and proved to change no output by the project's own proofs, which were not rerun here
(``make mutant_proofs``, r21). The four-state check after reset was run on revision A only, whose logic revision B keeps
(sign-off's frozen check). Paths through an SRAM, power and drop are estimates.
