==================================
Karonga-IOMMU release notes
==================================

.. sectnum::

Release 1.1
===========

Release 1.1 of Karonga-IOMMU is commit 114a659. It delivers both revisions of release 1.0 with ECO 1, which adds
the access type of the faulting request to the fault record: ``FAULT_INFO[4]`` is 1 for a write and 0 for a read,
for every status, on the hit path and on walk responses, and ``ID[15:8]`` reads 0x02 (interface specification,
sections on the control registers and the fault log). Nothing changes at the pins.

What changed
------------

The released RTL, bench and layout scripts are unchanged, so ``make`` still rebuilds release 1.0's databases. The
change consists of the following, all in the repository:

* ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, applied by make to a copy of the RTL and bench;
* ``eco/eco1.tcl``, which edits each revision's routed 1.0 database (design plan, section 13), and its make
  include ``eco/eco1.mk``;
* the sign-off configurations ``signoff/iommu_eco1.toml`` and ``signoff/iommu_b_eco1.toml``, with the
  specification's limits unchanged, a frozen table against each revision's 1.0 layout and four planted faults;
* timing models that are never optimistic against the routed block (run r26), and the views of both patched
  revisions;
* the four-state reset check on routed netlists, and the paths before and after the ECO (``make eco1_paths``).

The patch adds 115 cells to each revision, 17 of them flops, 18.2 um2 before repair, and moves no released cell.
Revision B's placed utilization is 64.0% (38,485 of 60,140 um2), at its target (run r25).

Verdicts
--------

Each patched revision was signed off whole with ``--record`` and then again at the release bars with ``--release``,
which compares the figures with the record (run r27). The verdicts of the release runs are given in the following
table.

==========  ==============================  ============================================  ===========
Revision    Configuration                   Last line of ``signoff run --release``        Time
==========  ==============================  ============================================  ===========
A, ECO 1    ``signoff/iommu_eco1.toml``     SIGNOFF PASS iommu-a-eco1: 31 passed; not     51 min
                                            applicable: antenna, rebuilt, levels
B, ECO 1    ``signoff/iommu_b_eco1.toml``   SIGNOFF PASS iommu-b-eco1: 31 passed; not     51 min
                                            applicable: antenna, rebuilt, levels
==========  ==============================  ============================================  ===========

The main figures: setup +3.8 ps and +12.3 ps at the slow corner, hold +6.3 ps and +6.5 ps at the fast corner, drop
2.65% and 2.14%, no released cell moved, 128 cells added. The record runs passed with 30 checks each. Release 1.0's
revisions keep their verdicts of r24: their RTL, scripts and configurations are unchanged, and a clean clone rebuilt
their final DEFs byte-identical to the signed-off ones at commit cd3f34b. The project's own scripts and the views of
both patched revisions passed (runs r25 and r27).

Open items and estimates
------------------------

``signoff/pending`` is empty. Release 1.0's estimates and weaknesses stand, except that the models' optimism on
``ctl_clk_en`` hold is removed. ECO 1 adds the following:

* Revision B's drain paths from the write queues' ready registers lose 1.3 to 1.8 ps of setup slack in sign-off's
  timing, since the new bit shares their entry selects, and its worst path, which the patch does not reach, moved
  from +13.3 to +12.3 ps with the rerouting. Revision A's drain paths and the request handshake of both revisions
  keep their slack.
* No mutant of the sign-off command's draw falls on the new logic; the four planted faults are the evidence that
  the bench checks it.
* Two chains take scan links of 252 and 319 um to keep the chains within one flop of each other.
* ``make signoff`` was not run as one command from a clean checkout of this release. A clean clone at commit
  cd3f34b rebuilt release 1.0's two layouts and both patched layouts byte-identical to the signed-off ones, and the
  sign-off runs, own scripts and views ran on those layouts one by one.

Rebuilding
----------

Release 1.1 is rebuilt from a clean checkout with the tools that the README lists::

   git checkout 114a659
   make signoff SIGNOFF_FLAGS=--release

The command builds release 1.0's revision A from the RTL to GDS, cuts revision B from it, applies ECO 1 to both,
runs the whole sign-off of all four one after the other, then the project's own scripts on each, and writes the
views of both patched revisions. Release 1.0 alone is rebuilt from commit fbf5320 as its section below says, or at
this commit by ``make gds revision_b`` and ``signoff run`` on ``signoff/iommu.toml`` and ``signoff/iommu_b.toml``.
The commits after 114a659 change only documents and run records.

Release 1.0
===========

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
--------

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
------------------------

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
----------

The release is rebuilt from a clean checkout on a machine with the tools that the README lists::

   git checkout fbf5320
   make signoff SIGNOFF_FLAGS=--release

The build folder must start empty. The command builds revision A from the RTL to GDS and cuts revision B from it,
runs the whole sign-off of each revision one after the other, then the project's own scripts on each, and writes the
views. It took 2 h 4 min on 15 cores in r24, and its largest process held 15.7 GB. Without
``SIGNOFF_FLAGS`` the sign-off runs at its normal bars.
