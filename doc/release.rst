==================================
Karonga-IOMMU release 1.0
==================================

.. sectnum::

Release
=======

Release 1.0 of Karonga-IOMMU is commit fbf5320. It holds the block ``iommu`` in two revisions, the L outline
of 308 x 240 um (revision A) and the same block less the south strip of 21 um (revision B), each signed off at the
release bars of the sign-off command. Every figure of this note comes from the release run r24, in which
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both revisions from a clean checkout of that commit.

The release contains the following, all in the repository:

* the RTL at full size (``WALKERS`` = 4), frozen since commit 6b44267, and the SRAM models;
* the self-checking testbench, the protocol models and the proofs of the two surviving mutants;
* the constraints of functional mode and scan shift, and the synthesis budget;
* the layout flow of revision A and the script that cuts revision B from it, with their settings;
* the sign-off configurations of both revisions, with the specification's limits and the bump feed points;
* the interface specification, the design plan, the integration notes and the design review;
* the run records, and the tool commands and versions in ``tools/``.

The hand-off views are build products and are not kept in the repository. ``make views``, which ``make signoff``
runs last, writes them from each revision's final database (integration notes, section 10).

Verdicts
========

The verdict of each revision in the release run is given in the following table.

==========  ==========================  =============================================  ===========
Revision    Configuration               Last line of ``signoff run --release``         Time
==========  ==========================  =============================================  ===========
A           ``signoff/iommu.toml``      SIGNOFF PASS iommu-a: 29 passed; not           51 min
                                        applicable: frozen, antenna, rebuilt, levels,
                                        faults
B           ``signoff/iommu_b.toml``    SIGNOFF PASS iommu-b: 30 passed; not           48 min
                                        applicable: antenna, rebuilt, levels, faults
==========  ==========================  =============================================  ===========

Run again by itself on each revision after ``make signoff`` had ended, ``signoff run --release`` gave the same last
lines, in 49 and 43 minutes. The main figures equal those of the earlier sign-off runs r21 and r22: setup +3.8 ps and +13.3 ps at the slow corner,
hold +6.3 ps and +6.5 ps at the fast corner, drop 2.65% and 2.14%, and die areas of 73,920 and 67,452 um2. The README
compares them with the specification's targets.

The project's own scripts on both revisions and the views were run by the same command (release run record, r24).

Open items and estimates
========================

``signoff/pending`` is empty. The following are estimates or known weaknesses, and are described in the README and
the integration notes, section 9:

* Paths through an SRAM, the clock at the SRAM pins, power and drop are estimates, since the SRAM views are typical
  only and the macro powers are assumed.
* Revision A's setup margin is +3.8 ps at the slow corner, on the request handshake.
* The sign-off command counts two mutants as survivors, which the project's own proofs show to change no output.
* The DRC deck ran on a sample of windows, and ASAP7 has no LVS deck.
* The timing models cover functional mode only and read hold on ``ctl_clk_en`` up to 7.5 ps optimistic.
* Revision B moves 3.8% of the standard cells, against the design plan's estimate of 2%.

Rebuilding
==========

The release is rebuilt from a clean checkout on a machine with the tools that the README lists::

   git checkout fbf5320
   make signoff SIGNOFF_FLAGS=--release

The build folder must start empty. The command builds revision A from the RTL to GDS and cuts revision B from it,
runs the whole sign-off of each revision one after the other, then the project's own scripts on each, and writes the
views. It took 2 h 4 min on 15 cores in r24, and its largest process held 15.7 GB. Without
``SIGNOFF_FLAGS`` the sign-off runs at its normal bars.
