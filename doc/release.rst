==================================
Karonga-IOMMU release notes
==================================

.. sectnum::

Release 1.6
===========

Release 1.6 of Karonga-IOMMU mends a fault in invalidation completion in every delivered layout: revisions A and B
of release 1.3, the 1.25 GHz grade of release 1.4 and revision C of release 1.5. Up to release 1.5, a request that
was accepted after an invalidation's TLB sweep and merged with a walk that the invalidation had marked could be
answered with the walk's old translation after the invalidation had completed, if its response was held by a low
``rsp_ready``. In release 1.6 such a request is counted in the invalidation's old epoch, so completion waits until
its response has been taken, and ``ID[15:8]`` reads 0x04 (interface specification, section on invalidation and
context writes). The change is ECO 4, a production ECO on each released routed database: outline, macros, pins and
every released cell's place stay. Releases 1.0 to 1.5 stay buildable and rebuild byte for byte. The layouts of
release 1.6 are made by the scripts at commit 5d241e6.

What changed
------------

ECO 4 is built by ``make eco4_a eco4_b eco4_fast eco4_c`` into ``build/iommu_eco4/``, ``build/iommu_b_eco4/``,
``build/iommu_fast_eco4/`` and ``build/iommu_c_eco4/`` (design plan, section on ECO 4). The release contains the
following:

* ``eco/eco4_rtl.patch`` and ``eco/eco4_tb.patch``, applied after the patches of ECO 1 and ECO 3, with a bench phase
  that holds a walk on a slow read, changes its entry, runs each kind of invalidation and checks every response taken
  after completion (r43);
* ``eco/eco4.tcl``, one script for the four netlists, which reads registers only, taps every released net that it
  reads, adds six flops and 283 gates, and in revision B downsizes 500 cells to stay at its 64% target (r44);
* the sign-off configurations ``iommu-a-eco4``, ``iommu-b-eco4``, ``iommu-a-fast-eco4`` and ``iommu-c-eco4``, with
  ECO 4's planted faults and the earlier ones repeated against the patched sources;
* the own checks of each layout (``make eco4_checks_a`` and the like), its views (``make views_eco4``), the mutant
  proofs on the patched RTL (``make mutant_proofs_eco4``), and the protocol models with the narrowed data property;
* ``make signoff`` for release 1.6, which now rebuilds releases 1.0 to 1.6 and signs off the four layouts two at a
  time, and ``make test`` with the ECO 4 bench and ECO 4 on revision A, four layout targets at a time.

Verdicts
--------

Each layout was signed off whole with ``--record`` in the working checkout, one run at a time, 8 threads (r45), and
then at the release bars in the build of ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit abbd2d7,
which ended with exit 0 as one command (r47). The record runs' results are given in the following table.

===========  ==================================  ========================================================  ========
Layout       Configuration                       Last line of ``signoff run --record``                     Time
===========  ==================================  ========================================================  ========
Grade        ``signoff/iommu_fast_eco4.toml``    SIGNOFF PASS iommu-a-fast-eco4: 29 passed; not            43 min
                                                 applicable: antenna, rebuilt, levels, faults, record
A            ``signoff/iommu_eco4.toml``         SIGNOFF PASS iommu-a-eco4: 30 passed; not applicable:     51 min
                                                 antenna, rebuilt, levels, record
B            ``signoff/iommu_b_eco4.toml``       SIGNOFF PASS iommu-b-eco4: 30 passed; not applicable:     48 min
                                                 antenna, rebuilt, levels, record
C            ``signoff/iommu_c_eco4.toml``       SIGNOFF PASS iommu-c-eco4: 29 passed; not applicable:     42 min
                                                 antenna, rebuilt, levels, faults, record
===========  ==================================  ========================================================  ========

The release run rebuilt every final DEF of releases 1.0 to 1.6 byte for byte and passed the own checks and views of
release 1.6 in 14,320 s (3 h 59 min). Its last lines are given in the following table. ``lock`` is not applicable
there, since the clone stands outside the working checkout, and ``record`` compared each figure with the record
run's and passed (21 of 21) in all four (r47). An earlier release run, of commit ef6bd6b, passed the same four with
the same figures, but two of its sign-offs were repeated by hand after the disk filled, so it ended with exit 2
(r46).

===========  ==================================  ========================================================  ========
Layout       Configuration                       Last line of ``signoff run --release``                    Time
===========  ==================================  ========================================================  ========
A            ``signoff/iommu_eco4.toml``         SIGNOFF PASS iommu-a-eco4: 30 passed; not applicable:     76 min
                                                 lock, antenna, rebuilt, levels
B            ``signoff/iommu_b_eco4.toml``       SIGNOFF PASS iommu-b-eco4: 30 passed; not applicable:     73 min
                                                 lock, antenna, rebuilt, levels
Grade        ``signoff/iommu_fast_eco4.toml``    SIGNOFF PASS iommu-a-fast-eco4: 29 passed; not            61 min
                                                 applicable: lock, antenna, rebuilt, levels, faults
C            ``signoff/iommu_c_eco4.toml``       SIGNOFF PASS iommu-c-eco4: 29 passed; not applicable:     54 min
                                                 lock, antenna, rebuilt, levels, faults
===========  ==================================  ========================================================  ========

CI passed in a clean clone of commit d6be976 in 22 minutes, run alone on the machine after the release run (r46).

The main figures of the four layouts of release 1.6 are given in the following table (r45, equalled by r46 and r47), with
the figures of the layouts they were made from in parentheses.

======================================  ================  ================  ================  ================
Figure                                  A                 B                 1.25 GHz grade    C
======================================  ================  ================  ================  ================
Setup slack, slow corner (ps)           +3.8 (+3.8)       +12.0 (+12.0)     +14.0 (+14.5)     +14.6 (+15.8)
Hold slack, fast corner (ps)            +6.8 (+6.8)       +6.7 (+6.3)       +8.2 (+8.1)       +8.3 (+8.3)
Clock slew at registers, typical (ps)   53.8 (53.8)       56.3 (56.2)       50.5 (50.5)       43.3 (43.3)
Power, workload at typical (mW)         251.4 (251.4)     251.4 (251.4)     266.0 (265.9)     251.2 (251.2)
Static drop, VDD and VSS                2.65%, 1.99%      1.55%, 2.14%      2.96%, 2.14%      1.96%, 1.46%
Utilization, placed                     57.98% (57.94%)   64.00% (64.00%)   59.1% routed      65.96% (65.91%)
Wire length (m)                         1.222 (1.213)     1.217 (1.210)     1.065 (1.059)     1.155 (1.147)
Cells added, resized                    292, 0            292, 500          290, 0            293, 0
======================================  ================  ================  ================  ================

Open items
----------

``signoff/pending`` is empty. The following are open or weaknesses of release 1.6.

* The bench does not show the link behind the record before it acting, nor tell from the ports that a miss met a slot
  in the cycle of its outcome (r43). The first is unreachable by a request of the new epoch, as r43 argues, and the
  logic of both is in the RTL and the proved netlists.
* Revision B pays for the patch by downsizing 500 cells, and its stale-slot trees stand by the match registers, so
  that the band between them, which the cut made dense, routes clean (r44).
* The routed hold repair of the grade and of C was not run again, and the patch pads its own ends.
* Release 1.5's weaknesses stand, among them C's crowded response pins and its 5.0 ps guard band, the grade's drop of
  2.96% on ``VDD``, and revision A's setup margin at 851 ps.

Rebuilding releases 1.0 to 1.6
------------------------------

At the commit of release 1.6, each release is built by the make targets of the following table.

=======  ===============================================  ==========================================================
Release  Targets                                          Build folders
=======  ===============================================  ==========================================================
1.0      ``make gds revision_b``                          ``build/iommu/``, ``build/iommu_b/``
1.1      ``make eco1_a eco1_b``                           ``build/iommu_eco1/``, ``build/iommu_b_eco1/``
1.2      ``make eco2_a eco2_b``                           ``build/iommu_eco2/``, ``build/iommu_b_eco2/``
1.3      ``make eco3_a eco3_b``                           ``build/iommu_eco3/``, ``build/iommu_b_eco3/``
1.4      ``make fast_gds``                                ``build/iommu_fast/``
1.5      ``make c_gds``                                   ``build/iommu_c/``
1.6      ``make eco4_a eco4_b eco4_fast eco4_c``          ``build/iommu_eco4/``, ``build/iommu_b_eco4/``,
                                                          ``build/iommu_fast_eco4/``, ``build/iommu_c_eco4/``
=======  ===============================================  ==========================================================

Every layout of release 1.6 starts from the release before it, so the scripts and patches of ECO 1 to ECO 3 and the
flows of the grade and of C stay in the build. ``make signoff`` signs off release 1.6, and
``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4 1.5 1.6"`` also the earlier ones. ``make release_defs``
compares every rebuilt final DEF with ``runs/release_defs.sha256``.

Release 1.5
===========

Release 1.5 of Karonga-IOMMU adds revision C, the block in a rectangular slot of 272 x 219 um beside the host
bridge's ordering block, signed off at 851 ps and the release's targets. It has the function of release 1.3
(register version 0x03) and is implemented again from synthesis; it is not an ECO. Releases 1.0 to 1.4 stay as
released and rebuild byte for byte. Revision C is offered at 1.175 GHz only. Revision C's layout is made by the
scripts at commit 9e88f52; later commits change the views' guard band setting, which no layout stage reads, make
targets, documents and run records. The release commit is 0e749f9, and the commits after it change only documents
and run records, and add revision C's final DEF to the checksums that ``make signoff`` compares.

What changed
------------

Revision C is built by ``make c_gds`` in ``build/iommu_c`` with its own layout settings, make targets and sign-off
configuration ``iommu-c`` (design plan, section on revision C). The RTL is the frozen RTL with the patches of ECO 1
and ECO 3, synthesized whole, and the constraints are the release's; no RTL or constraint change was needed. Its
first run met every timing class at sign-off (r39). The release contains the following:

* ``flow/settings_c.tcl``, ``c/c.mk``, ``c/design.json``, ``signoff/iommu_c.toml`` and the bumps over the
  rectangle, ``signoff/iommu_c_bumps.toml``, written by ``make c_bump_sources``;
* shared flow scripts that take the outline, the response pins' edge, revision B's two grid additions and the spare
  keep-out's treatment of the reset as settings, with revision A's values as the defaults;
* the M6 pairs across the replacement arrays moved clear of the core straps, the reset's distribution left out of
  the credit counters' keep-out, and the floorplan's kept channel rows freed for the spare groups (r40);
* C's own checks and cases (``make c_checks``), including a pin check that holds every interface to its edge and
  the handshake group in place, its class count and region table (``make c_classes``), its pin table
  (``c/pins_revision_c.tsv``, ``make c_pin_table``) and its views at 851 ps (``make c_views``);
* ``make signoff``, which now rebuilds releases 1.0 to 1.4 and revision C, checks every final DEF and signs off 1.5,
  and ``make test`` with revision C through its routed hold repair; the 1.25 GHz grade's layout chain, with which CI
  took 34 minutes, is left to ``make signoff``.

Verdicts
--------

Revision C was signed off whole with ``--record`` in the working checkout (r41), and then at the release bars by
``make signoff SIGNOFF_FLAGS=--release`` as one command in a clean clone (r42). The record run's result is given in
the following table.

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --record``             Time
==========  ==============================  ================================================  ===========
C           ``signoff/iommu_c.toml``        SIGNOFF PASS iommu-c: 28 passed; not              32 min
                                            applicable: frozen, antenna, rebuilt, levels,
                                            faults, record
==========  ==============================  ================================================  ===========

The release run of ``make signoff`` in the clean clone (r42) ended as given in the following table. ``lock`` is not
applicable there, since the clone stands outside the working checkout, where the record run passed it, and
``record`` compared each figure with the record run's and passed (21 of 21). The command rebuilt the final DEFs of
releases 1.0 to 1.4 byte for byte and revision C's with the record layout's checksum, ran C's own checks, classes
and views, and ended with exit 0 after 1 h 25 min. CI passed in a clean clone of the same commit in 33 minutes,
run alone on the machine after it.

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --release``            Time
==========  ==============================  ================================================  ===========
C           ``signoff/iommu_c.toml``        SIGNOFF PASS iommu-c: 28 passed; not              30 min
                                            applicable: lock, frozen, antenna, rebuilt,
                                            levels, faults
==========  ==============================  ================================================  ===========

The main figures of revision C beside both revisions of release 1.3 are given in the following table (r32, r41).

======================================  ==================  ==================  ==================
Figure                                  A, 1.3              B, 1.3              C
======================================  ==================  ==================  ==================
Outline (um)                            L, 308 x 240        L, 308 x 219        272 x 219
Setup slack, slow corner (ps)           +3.8                +12.0               +15.8
Hold slack, fast corner (ps)            +6.8                +6.3                +8.3
Clock slew at registers, typical (ps)   53.8                56.2                43.3
Power, workload at typical (mW)         251.4               251.4               251.2
Static drop, VDD and VSS                2.65%, 1.99%        1.55%, 2.14%        1.96%, 1.46%
Utilization, placed and routed          57.94%, 59.1%       64.00%, 65.3%       65.91%, 67.2%
Synthesized cells                       80,669              80,669              80,669
Wire length (m)                         1.213               1.210               1.147
Spare groups                            83                  83                  96
======================================  ==================  ==================  ==================

Open items
----------

``signoff/pending`` is empty. The following are weaknesses of release 1.5.

* Revision C's response pins crowd 75 um of the east edge (y 104.9 to 180.0 um, 0.36 um mean pitch), interleaved
  between ports, where the pin placer put them toward their cells.
* Revision C's models carry a guard band of 5.0 ps, since with the release's 1.5 ps their output hold read up to
  3.2 ps optimistic (r41).
* C's routed content fills 67.2% of its core; the 67% ceiling holds the placed figure (65.91%).
* The credit counters' keep-out in C leaves out the reset's distribution, a departure from release 1.2's rule
  (design plan, deviations).
* The 1.25 GHz grade's static drop on ``VDD`` stays 2.96% of 3% (release 1.4, not rebuilt here). On C, revision B's
  two grid additions took 1.05 points off ``VDD`` and 0.79 off ``VSS`` (r40), and a later release of the grade can
  take them.
* Release 1.3's and 1.4's weaknesses stand, among them revision A's setup margin of +3.8 ps, the bench's
  ``ctx_irq`` run in place of the second random seed, the grade's spares and guard band, and the sampled DRC deck
  without an LVS deck.

Rebuilding releases 1.0 to 1.5
------------------------------

At the commit of release 1.5, each release is built by the make targets of the following table.

=======  ===========================  ==============================================
Release  Targets                      Build folders
=======  ===========================  ==============================================
1.0      ``make gds revision_b``      ``build/iommu/``, ``build/iommu_b/``
1.1      ``make eco1_a eco1_b``       ``build/iommu_eco1/``, ``build/iommu_b_eco1/``
1.2      ``make eco2_a eco2_b``       ``build/iommu_eco2/``, ``build/iommu_b_eco2/``
1.3      ``make eco3_a eco3_b``       ``build/iommu_eco3/``, ``build/iommu_b_eco3/``
1.4      ``make fast_gds``            ``build/iommu_fast/``
1.5      ``make c_gds``               ``build/iommu_c/``
=======  ===========================  ==============================================

``make signoff`` signs off release 1.5, and ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4 1.5"`` also the
earlier ones, one release at a time. ``make release_defs`` compares every rebuilt final DEF with
``runs/release_defs.sha256``.

Release 1.4
===========

Release 1.4 of Karonga-IOMMU adds a 1.25 GHz grade of revision A, signed off at a core period of 800 ps, for the
processor's faster part. It has the function of release 1.3 (register version 0x03) and revision A's outline, notch
and pins, and is implemented again from synthesis; it is not an ECO. Release 1.3, both revisions at 851 ps, stays
as released and rebuilds byte for byte. Revision B is not offered at 1.25 GHz. The grade's layout is made by the
scripts at commit 76d1a9f; later commits change the views' guard band setting, which no layout stage reads, make
targets, documents and run records. The release commit is 4c2cf0b, and the commits after it change only documents
and run records.

What changed
------------

The grade is built by ``make fast_gds`` in ``build/iommu_fast`` with its own constraints, layout settings and
sign-off configuration ``iommu-a-fast`` (design plan, section on the 1.25 GHz grade). The RTL is the frozen RTL with
the patches of ECO 1 and ECO 3, synthesized whole; no RTL change was needed. Its first run met 800 ps everywhere but
on the request handshake (r34). The release contains the following:

* ``constraints/iommu_fast_func.sdc`` and ``iommu_fast_synth.sdc`` at 800 ps, with the port budgets scaled by
  800/851, and ``fast/design.json``;
* the handshake's region on the request pins, with the revision B strip freed in the grade (r35);
* every signal pin placed from revision A's pin table (``fast/pins_revision_a.tsv``, written by
  ``scripts/pin_table.py``), the spare groups placed before the clock tree with their keep-outs held after the last
  hold repair, and a hold repair on the routed database (r36);
* the grade's own checks and cases (``make fast_checks``), its class count and handshake path
  (``make fast_classes``) and its views at 800 ps (``make fast_views``), with the port timing comparing the resets'
  arcs apart;
* ``make signoff``, which now rebuilds releases 1.0 to 1.3 and the grade, checks every final DEF, and signs off 1.4,
  and ``make test`` with the grade through its routed hold repair.

Verdicts
--------

The grade was signed off whole with ``--record`` in the working checkout (r37), and then at the release bars by
``make signoff SIGNOFF_FLAGS=--release`` as one command in a clean clone (r38). The record run's result is given in
the following table.

==========  ==============================  ================================================  ===========
Grade       Configuration                   Last line of ``signoff run --record``             Time
==========  ==============================  ================================================  ===========
1.25 GHz    ``signoff/iommu_fast.toml``     SIGNOFF PASS iommu-a-fast: 28 passed; not         34 min
                                            applicable: frozen, antenna, rebuilt, levels,
                                            faults, record
==========  ==============================  ================================================  ===========

The release run of ``make signoff`` in the clean clone (r38) ended as given in the following table. ``lock`` is not
applicable there, since the clone stands outside the working checkout, where the record run passed it, and
``record`` compared each figure with the record run's and passed (21 of 21). The command rebuilt the final DEFs of
releases 1.0 to 1.4 byte for byte, ran the grade's own checks and views, and ended with exit 0 after 1 h 11 min.
CI passed in a clean clone of the same commit in 25 minutes.

==========  ==============================  ================================================  ===========
Grade       Configuration                   Last line of ``signoff run --release``            Time
==========  ==============================  ================================================  ===========
1.25 GHz    ``signoff/iommu_fast.toml``     SIGNOFF PASS iommu-a-fast: 28 passed; not         30 min
                                            applicable: lock, frozen, antenna, rebuilt,
                                            levels, faults
==========  ==============================  ================================================  ===========

The main figures of the grade beside revision A of release 1.3 are given in the following table (r32, r37).

======================================  ==================  ==================
Figure                                  A, 1.3              1.25 GHz grade
======================================  ==================  ==================
Period (ps)                             851                 800
Setup slack, slow corner (ps)           +3.8                +14.5
Hold slack, fast corner (ps)            +6.8                +8.1
Power, workload at typical (mW)         251.4               265.9
Static drop, worst rail                 2.65%               2.96%
Clock slew at registers, typical (ps)   53.8                50.5
Utilization, placed                     57.94%              57.98%
SLVT share                              15.03%              12.59%
Synthesized cells                       80,669              81,704
Spare groups                            83                  86
======================================  ==================  ==================

Open items
----------

``signoff/pending`` is empty. The following are weaknesses of release 1.4.

* The grade's static drop on ``VDD`` is 2.96% against 3%, on release 1.0's grid and bumps. A stronger grid was
  allowed and not tried, since the drop passes.
* The grade's spares are a placement of its own: 86 groups, none at the 9 grid points with no register within
  25 um, and reach bound only by the channel pitch. Six spare flops had their scan enable pin moved to the net of
  the nearest register after repair split the enable tree.
* The grade's models carry a guard band of 3.0 ps, since with revision A's 1.5 ps their output hold read up to
  0.63 ps optimistic.
* The grade's reference clock latencies are about 36 ps longer than revision A's (integration notes, section on the
  1.25 GHz grade), so the chip's balancing must use the grade's figures.
* Release 1.3's weaknesses stand for both revisions at 851 ps, among them revision A's setup margin of +3.8 ps, the
  bench's ``ctx_irq`` run in place of the second random seed, and the clock slew that two walker-strip spare flops
  set.
* ECO 3's 21 neighbour nets, rerouted beside the 94 whose pins changed, are now a recorded departure from the
  architecture plan (design plan, deviations): a metal-only change may rewire any net on the metal layers, and
  sign-off retimed every net at every corner (r32).

Rebuilding releases 1.0 to 1.4
------------------------------

At the commit of release 1.4, each release is built by the make targets of the following table.

=======  ===========================  ==============================================
Release  Targets                      Build folders
=======  ===========================  ==============================================
1.0      ``make gds revision_b``      ``build/iommu/``, ``build/iommu_b/``
1.1      ``make eco1_a eco1_b``       ``build/iommu_eco1/``, ``build/iommu_b_eco1/``
1.2      ``make eco2_a eco2_b``       ``build/iommu_eco2/``, ``build/iommu_b_eco2/``
1.3      ``make eco3_a eco3_b``       ``build/iommu_eco3/``, ``build/iommu_b_eco3/``
1.4      ``make fast_gds``            ``build/iommu_fast/``
=======  ===========================  ==============================================

``make signoff`` signs off release 1.4, and ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4"`` also the earlier
ones, one release at a time. ``make release_defs`` compares every rebuilt final DEF with ``runs/release_defs.sha256``.

Release 1.3
===========

Release 1.3 of Karonga-IOMMU delivers both revisions of release 1.2 with ECO 3, which gives a completed context write
its own interrupt, ``IRQ_STATUS[3]`` with its enable ``IRQ_ENABLE[3]``, and raises ``ID[15:8]`` to 0x03 (interface
specification, section on registers). The change is made in metal only, from 55 spare cells that release 1.2 placed:
no cell is added, removed, moved or resized. Its layouts are made by the scripts at commit bbda0f3, and the commits
after it change only checks, make targets, documents and run records. The release's sign-off runs and their commits
are in run r32.

What changed
------------

ECO 3 is a script on each revision's routed 1.2 database (design plan, section on ECO 3). Its cell list decodes the
writes and reads of 0x060 and 0x064 from named registers, qualifies every term by the live transfer and the control
reset, and holds the two new bits in two control-clock spare flops; four spare ``BUFx2`` cells carry the decode from
the north band to the east leg. Besides the change, the release contains the following:

* ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``, applied after ECO 1's patches; the bench's new ``ctx_irq`` run
  and 13 planted faults;
* the dry run of the taps with its renamed-register case, the proof of the spliced list against the patched
  synthesis with its swapped-read case, and the proof of that synthesis against the patched RTL;
* the sign-off configurations ``iommu-a-eco3`` and ``iommu-b-eco3``, which keep base layers, ports, pins, outline and
  clock tree against release 1.2 with goals of zero cells added, removed, moved and resized;
* the spare check's reading of a change's cell list, and its control reach reported without a bound;
* the paths before and after (``make eco3_paths``), the clock slew trace (``make clock_slew``, run r31);
* ``make signoff``, which now rebuilds releases 1.0 to 1.3 and signs off 1.3, and ``make test`` with ECO 3 on
  revision A.

Verdicts
--------

Each revision was signed off whole with ``--record`` in the working checkout (run r32), and then at the release bars
by ``make signoff SIGNOFF_FLAGS=--release`` as one command in a clean clone, which rebuilt the final DEFs of releases
1.0 to 1.3 and checked them against ``runs/release_defs.sha256``, then ran the own checks and the views, and ended
with exit 0 after 2 h 40 min (run r33). The record runs' results are given in
the following table.

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --record``             Time
==========  ==============================  ================================================  ===========
A, ECO 3    ``signoff/iommu_eco3.toml``     SIGNOFF PASS iommu-a-eco3: 30 passed; not         about 67 min
                                            applicable: antenna, rebuilt, levels, record
B, ECO 3    ``signoff/iommu_b_eco3.toml``   SIGNOFF PASS iommu-b-eco3: 30 passed; not         about 65 min
                                            applicable: antenna, rebuilt, levels, record
==========  ==============================  ================================================  ===========

The release runs of ``make signoff`` in the clean clone (r33) ended as given in the following table. ``lock`` is
not applicable there, since the clone stands outside the working checkout, where the record runs passed it, and
``record`` compared each figure with the record runs' and passed (21 of 21).

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --release``            Time
==========  ==============================  ================================================  ===========
A, ECO 3    ``signoff/iommu_eco3.toml``     SIGNOFF PASS iommu-a-eco3: 30 passed; not         about 71 min
                                            applicable: lock, antenna, rebuilt, levels
B, ECO 3    ``signoff/iommu_b_eco3.toml``   SIGNOFF PASS iommu-b-eco3: 30 passed; not         about 68 min
                                            applicable: lock, antenna, rebuilt, levels
==========  ==============================  ================================================  ===========

The main figures against release 1.2 are given in the following table (r29, r32).

======================================  ==============  ==============  ==============  ==============
Figure                                  A, 1.2          A, 1.3          B, 1.2          B, 1.3
======================================  ==============  ==============  ==============  ==============
Setup slack, slow corner                +3.8 ps         +3.8 ps         +12.2 ps        +12.0 ps
Hold slack, fast corner                 +6.8 ps         +6.8 ps         +6.3 ps         +6.3 ps
Clock slew at registers, typical        53.8 ps         53.8 ps         56.2 ps         56.2 ps
Static drop                             2.65%           2.65%           2.14%           2.14%
Power on the workload run               251.4 mW        251.4 mW        251.4 mW        251.4 mW
Cells added, removed, moved, resized                    0, 0, 0, 0                      0, 0, 0, 0
Nets routed again                                       115                             115
======================================  ==============  ==============  ==============  ==============

The project's own checks passed on both revisions (r30, r32): the taps and their case, the proof of the cell list
and its case, the proof of the patched synthesis, the routed design, floorplan and scan with release 1.2's area
file, the spare check with the list and its case, scan shift of all 16 chains, SLVT share, the four-state reset run
on each netlist, early drop, the equivalence proof of each routed netlist, the pin comparison of revision B against
revision A, the paths before and after, and the clock slew trace with its case. The bench of release 1.3 passed its
twelve runs with coverage of 99.57% of lines and 99.37% of branches and 29 of 30 mutants caught, and each of its 13
planted faults failed it.

Open items
----------

``signoff/pending`` is empty. The following stand open or are weaknesses of release 1.3.

* The router rerouted 21 nets beside the 94 whose pins changed, in each revision, where the design plan asks every
  other net to keep its wires (r32). They are signal nets, two of them scan-enable leaves; no clock net moved.
  Holding them needs a routing run in which they are special nets, which was not tried.
* A wrong cell list ends in the proof without a proof and with no registers paired, rather than as a difference
  with a trace, and the proof's netlist copy names the two spare flops after the patched registers (design plan, section
  on ECO 3). The bench's ``ctx_irq`` run and its planted faults give the failing cases.
* ECO 3 used two of the five control-clock spare flops; the farthest control register is now 80.1 um from a free one,
  and the spares of the north band and the notch channel now reach 47 and 49 um.
* The bench of release 1.3 runs ``ctx_irq`` in place of the second random seed, since sign-off's design check takes
  twelve runs; no mutant of the three draws tried landed on the new lines of ``csr_slave``, and the planted faults
  stand in for them.
* Three bench cases of ``ctx_irq`` rely on a context write waiting behind an invalidation's sweep, this design's
  order where the interface specification leaves the order free; the bench checks that it holds.
* Release 1.2's weaknesses stand, with the clock slew at the registers traced in r31: two walker-strip spare flops
  set 53.8 and 56.2 ps, and a sink added to either of their leaves would break 60 ps.

Rebuilding releases 1.0 to 1.3
------------------------------

At the commit of release 1.3, each release is built by the make targets of the following table.

=======  ===========================  ==============================================
Release  Targets                      Build folders
=======  ===========================  ==============================================
1.0      ``make gds revision_b``      ``build/iommu/``, ``build/iommu_b/``
1.1      ``make eco1_a eco1_b``       ``build/iommu_eco1/``, ``build/iommu_b_eco1/``
1.2      ``make eco2_a eco2_b``       ``build/iommu_eco2/``, ``build/iommu_b_eco2/``
1.3      ``make eco3_a eco3_b``       ``build/iommu_eco3/``, ``build/iommu_b_eco3/``
=======  ===========================  ==============================================

``make signoff`` signs off release 1.3, and ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"`` also the earlier
ones. ``make release_defs`` compares every rebuilt final DEF with ``runs/release_defs.sha256``.


Release 1.2
===========

Release 1.2 of Karonga-IOMMU delivers both revisions of release 1.1 with ECO 2, which places groups of spare cells
for fixes in metal only. The function does not change. Its layouts are made by the scripts at commit 2f9d718, and
the commits after it change only checks, make targets, documents and run records. The release's sign-off runs and
their commits are in run r29.

What changed
------------

ECO 2 is a script on each revision's routed 1.1 database (design plan, section on ECO 2). Each of its 83 groups in
each revision holds two each of NAND2, NOR2 and INV, one each of AOI22, OAI21, XOR2 and BUFx2, one scan flop and one
tie cell, 1.09 um2 in all, every input tied low. The groups stand on a 20 um grid and along the way channels, each
flop on a free clock leaf and in a scan chain (integration notes, section on spare cells). Revision B pays for them
by downsizing 1,515 placed ``OAI22x1`` cells to ``OAI22xp5`` in place (88.35 um2). Besides the spares, the release
contains the following changes:

* the sign-off configurations ``iommu-a-eco2`` and ``iommu-b-eco2``, with a frozen table against each revision's
  1.1 layout;
* the spare check (``scripts/check_spares.tcl``) and its rejected case, and the floorplan check's credit of
  recovery against revision A's placed database, with its rejected case;
* the path table's rows for the credit counters and every downsized cell (``make eco2_paths``);
* ``make signoff``, which now rebuilds releases 1.0, 1.1 and 1.2, checks their final DEFs against
  ``runs/release_defs.sha256`` and signs off the delivered release, two runs side by side;
* ``make test``, which runs the function checks beside the layout chain and adds ECO 2 on revision A, while the
  hand-off views move to ``make signoff``;
* a shorter README, whose history of releases 1.0 and 1.1 is now in this note;
* the proofs of the two surviving mutants, run again on the patched RTL (``make mutant_proofs_eco1``).

Verdicts
--------

Each revision was signed off whole with ``--record`` in the working checkout, and then at the release bars by
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit 40bbed6, which rebuilt all six final DEFs of
releases 1.0, 1.1 and 1.2 byte for byte (run r29). Both release runs ended with ``SIGNOFF PASS iommu-a-eco2: 30
passed`` and ``SIGNOFF PASS iommu-b-eco2: 30 passed``, with ``lock`` not applicable in a clone outside the working
checkout. The record runs' results are given in the following table.

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --record``             Time
==========  ==============================  ================================================  ===========
A, ECO 2    ``signoff/iommu_eco2.toml``     SIGNOFF PASS iommu-a-eco2: 30 passed; not         about 63 min
                                            applicable: antenna, rebuilt, levels, record
B, ECO 2    ``signoff/iommu_b_eco2.toml``   SIGNOFF PASS iommu-b-eco2: 30 passed; not         about 63 min
                                            applicable: antenna, rebuilt, levels, record
==========  ==============================  ================================================  ===========

The main figures against release 1.1 are given in the following table.

======================================  ==============  ==============  ==============  ==============
Figure                                  A, 1.1          A, 1.2          B, 1.1          B, 1.2
======================================  ==============  ==============  ==============  ==============
Setup slack, slow corner                +3.8 ps         +3.8 ps         +12.3 ps        +12.2 ps
Hold slack, fast corner                 +6.3 ps         +6.8 ps         +6.5 ps         +6.3 ps
Clock slew at registers, typical        47.6 ps         53.8 ps         47.9 ps         56.2 ps
Static drop                             2.65%           2.65%           2.14%           2.14%
Power on the workload run               251.4 mW        251.4 mW        251.4 mW        251.4 mW
Utilization, placed                     57.8%           57.94%          64.0%           64.00%
Cells added, resized, moved                             1,004, 0, 0                     1,004, 1,515, 0
Nets routed again                                       919                             4,929
======================================  ==============  ==============  ==============  ==============

The project's own checks passed on both revisions (r28): routed design, floorplan and scan with the area file, the
spare check, scan shift of all 16 chains, SLVT share, the four-state reset run on each netlist, early drop,
equivalence with the patched RTL, and the pin comparison of revision B against revision A. The mutant proofs passed
on the patched RTL.

Open items
----------

``signoff/pending`` is empty. The weaknesses that release 1.2 adds are the following.

* The spares reach 35 to 46 um in the notch channel, the south band and the east leg, against the plan's estimate
  of about 15 um, because the 10 um keep-outs of the request handshake and the credit counters bar nine grid points.
  83 groups stand in each revision, against the plan's estimate of 100 and 90.
* The credit counters' keep-out covers their registers and the gates within eight cells of their next state. With
  the whole cone, a repair buffer nine cells back left a way channel a 41.3 um gap (r28); the limit of eight was
  chosen with that case in view.
* Five groups carry a control-clock flop, as many as the control chain segment has room for, and the farthest
  control register is 53.6 um from one.
* The clock slew at the registers rose by 6 to 8 ps with the spare flops' stubs, to within 4 ps of the limit in
  revision B.
* The longest new scan link is 169 um.

Rebuilding releases 1.0, 1.1 and 1.2
------------------------------------

At the commit of release 1.2, each release is built by the make targets of the following table.

=======  ===========================  ==============================================
Release  Targets                      Build folders
=======  ===========================  ==============================================
1.0      ``make gds revision_b``      ``build/iommu/``, ``build/iommu_b/``
1.1      ``make eco1_a eco1_b``       ``build/iommu_eco1/``, ``build/iommu_b_eco1/``
1.2      ``make eco2_a eco2_b``       ``build/iommu_eco2/``, ``build/iommu_b_eco2/``
=======  ===========================  ==============================================

``make signoff`` signs off release 1.2, and ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"`` also the earlier ones.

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
Revision B's placed utilization is 64.0% (38,485 of 60,140 um2), at its target (run r25). The layouts were built by
``make eco1_a eco1_b`` at commit a5dbb62 (r25), and a clean clone rebuilt them byte-identical at commit cd3f34b.
Revision B's patched layout is cut from revision A's routed database without the strip and then patched.

``flow/picture.tcl`` draws the routed layouts of revision A and B with ECO 1 as ``doc/images/layout_eco1.png``
(``make picture_eco1_a``) and ``doc/images/layout_b_eco1.png`` (``make picture_eco1_b``).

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

Figures
-------

The following table compares the specification's targets with the results of both patched revisions in their
release sign-off runs (r27, commit 114a659). Figures of paths through an SRAM, of clock pins at the SRAMs, of power
and of drop are estimates, since the SRAM views are typical only and the macro powers are assumed.

==================================  =================  =====================  =====================  ======================
Target                              Specification      Revision A with ECO 1  Revision B with ECO 1  Source in r27
==================================  =================  =====================  =====================  ======================
Clock period                        851 ps             setup +3.8 ps (slow),  setup +12.3 ps         sign-off (estimate on
                                                       hold +6.3 ps (fast)    (slow), hold +6.5 ps   SRAM paths)
                                                                              (fast)
Clock slew at registers (typical)   at most 60 ps      47.6 ps                47.9 ps                sign-off
Clock skew                                             43.7 ps                43.3 ps                sign-off
Static drop                         at most 3%         2.65% (18.5 mV, VDD)   2.14% (15.0 mV, VSS)   sign-off (estimate)
Power on the workload run                              251 mW, 205 mW in the  251 mW                 sign-off (estimate)
                                                       SRAMs
Die area (bounding box)             73,920 um2 (A)     73,920 um2             67,452 um2             sign-off
Placed utilization of the L core    58% (A), 64% (B)   57.8%                  64.0%                  floorplan check (r25)
Standard cells moved by revision B  at most a quarter                         3,597 (3.8%)           pin comparison
West, north and notch pins, macros  identical to                              identical              pin comparison
                                    revision A
Cells moved by the ECO              at most 0.5%       0 (128 added, 1,423    0 (128 added, 1,461    sign-off frozen check
                                                       nets rerouted)         nets rerouted)
Hit translations per 1,000 cycles   2,000              2,000                  2,000                  bench
                                                                                                     ``+test=workload``
Hit latency                         6 cycles           6                      6                      bench, largest over
                                                                                                     all runs
Rehash turnaround                   4 cycles, at most  4                      4                      bench, largest over
                                    6                                                                all runs
Random-bank hit rate                1,700 to 1,800     1,747                  1,747                  bench ``+test=random``
                                    per 1,000 cycles
Walks per walker per round trip                        0.836 at a 44-cycle    same                   bench ``+test=walks``
                                                       round trip
Synthesized cells                   about 80,000       80,847 in the patched  same                   sign-off
                                                       synthesis, while the
                                                       layouts keep release
                                                       1.0's 79,649 and add
                                                       128
SLVT share of cells                 at most 28%        15.2%                  15.2%                  ``check_slvt_eco1_a``,
                                                                                                     ``_b``
Router violations                   0                  0                      0                      sign-off
Mutants caught                      26 of 30, 14 of    29 of 30, 19 of 20     same                   sign-off
                                    20 in control
                                    logic
Line and branch coverage            90% each           99.6%, 99.4%           same                   sign-off
Planted faults of the ECO           each caught        4 of 4                 4 of 4                 sign-off
Timing model against routed block   never optimistic   -0.65 to -38.0 ps      -0.67 to -37.8 ps      port timing of the
                                                       setup, -1.0 to -36.6   setup, -1.1 to -36.6   views
                                                       ps hold                ps hold
==================================  =================  =====================  =====================  ======================

The run records hold the sign-off figures of all four configurations in ``runs/signoff.csv``, written by ``signoff
run --record``.

Status at release
-----------------

The state of each item at release 1.1 is given in the following table.

====================================  ================================================================================
Item                                  State
====================================  ================================================================================
RTL                                   closed. Every unit and macro is at full size (``WALKERS`` = 4), and the RTL is
                                      frozen at commit 6b44267.
Protocol models (``make model``)      closed, no error in the models as they stand
Testbench                             closed, twelve runs with FIGURE lines within their goals, for release 1.0 and,
                                      patched, for ECO 1
Mutants and coverage                  closed. 29 of 30 and 19 of 20 are caught on both RTLs, and the two survivors are
                                      proved equivalent outside the command (``make mutant_proofs``). 99.6% of lines
                                      and 99.4% of branches are covered.
Constraints                           closed against the specification's limits (``signoff run --early``)
Release 1.0, revisions A and B        closed. Layout and whole sign-off, ``SIGNOFF PASS iommu-a`` and ``iommu-b`` at
                                      the release bars (r24).
ECO 1 on both revisions               closed. Patches, script, frozen table and whole sign-off,
                                      ``SIGNOFF PASS iommu-a-eco1`` and ``iommu-b-eco1`` (r27).
ECO 1's own checks on both revisions  closed (r25). Routed design, floorplan, scan shift of all chains, SLVT,
                                      four-state reset run on the netlists, early drop, equivalence and pin
                                      comparison.
Pin comparison of revision B          closed, for release 1.0 and for ECO 1. West, north and notch pins and macros are
                                      identical to revision A's, and the south pins are in order.
Timing models                         closed (r26, r27), never optimistic against the routed block
Hand-off views (``make views``)       closed for both patched revisions, revision A's built in CI
CI (``make test``)                    passes at commit 829cfdd in 39 minutes
``make signoff``, clean checkout      open, not run as one command. Its parts were run, as the open items below say.
Open items in ``signoff/pending``     none
====================================  ================================================================================

Open items and estimates
------------------------

``signoff/pending`` is empty. Release 1.0's estimates and weaknesses stand, except that the models' optimism on
``ctl_clk_en`` hold is removed. ECO 1 adds the following:

* Revision B's drain paths from the write queues' ready registers lose 1.3 to 1.8 ps of setup slack in sign-off's
  timing, since the new bit shares their entry selects (``dr_ppage[9]`` went from +17.7 to +15.9 ps in r27). Its
  worst path, on ``rsp_ready[2]``, which the patch does not reach, moved from +13.3 to +12.3 ps with the rerouting.
  Revision A's drain paths and the request handshake of both revisions keep their slack (``make eco1_paths``, r25).
* No mutant of the sign-off command's draw falls on the new logic; the four planted faults are the evidence that
  the bench checks it. Each of them fails the patched bench: bank bits swapped, the drain's bit taken from the wrong
  entry, the bit tied to 0, and the version left at 0x01.
* Two chains take scan links of 252 and 319 um to keep the chains within one flop of each other.
* The sign-off command still counts two mutants as survivors, bit 1 of a response port's walk-wait counter and the
  record-3 compare of a stale fill record in the miss handler. Neither changes an output. ``make mutant_proofs``
  proves the first by an unbounded model check of the module against its mutant, and the second in a harness of the
  miss handler and the maintenance unit that leaves the rest of the block's inputs free. The list of readers of
  record 3 that the second proof compares was taken from the RTL by hand. Each proof rejects its own case in
  ``tests/cases/`` (``make mutant_proofs_case``). The proofs ran on release 1.0's RTL and were not run again on the
  patched RTL. ECO 1 leaves the response port unchanged and adds only the drain's new record bit to the miss
  handler.
* The random-bank rate check draws its traffic from the bench's own generator seeded by ``+seed``, so a reseeded
  gate-level run reads the same figure as the RTL run. Over 200 seeds the figure ranged from 1,726 to 1,771, with a
  standard deviation of 9.6, against the band of 1,700 to 1,800.
* The layout tool reads the request handshake about 35 ps worse than sign-off, so the routed-design check times
  slack in OpenROAD, and ECO 1 repairs no setup with it.
* The timing models carry a guard band of 1.5 ps. They were read into OpenROAD and OpenSTA, but no chip was routed
  to them.
* CI runs ECO 1 on revision A through its routed-design check and equivalence proof. It leaves out ECO 1 on revision
  B, the ECO's coverage, mutants and planted faults, and revision B's equivalence proof and drop, which ``make
  signoff`` runs.
* ``make signoff`` was not run as one command from a clean checkout of this release. A clean clone at commit
  cd3f34b rebuilt release 1.0's two layouts and both patched layouts byte-identical to the signed-off ones, and the
  sign-off runs, own scripts and views ran on those layouts one by one.

Build and CI
------------

CI runs ``.ci/run``, which installs what it needs and calls ``make test``. At release 1.1 that target runs the
sign-off command's function checks (lock, design, bench, coverage and mutants) and the patched design's lock, design
and bench checks, the flow of revision A from synthesis to detailed routing, the routed-design check against
``signoff/pending``, the floorplan and scan check, the scan shift simulation of the routed netlist, the sign-off
command's early checks on the placed design and the equivalence proof of the routed netlist. Then it runs revision
A's fill and final stages, the revision B cut through detailed routing and final, revision B's routed-design check
and the pin comparison, then ECO 1 on revision A through detailed routing with its routed-design check, the
equivalence proof against the patched RTL and the clock check's rejected case. Last come the hand-off views of
revision A with ECO 1, with their port timing and reading and the cases that the port table and the reading must
reject. At commit 829cfdd it passed in a clean clone with an empty HOME in 39 minutes (2,337 s), with the default 8
threads for the layout tool and 4 for sign-off and the views. It rebuilt revision A, revision B and ECO 1 on
revision A to the same DEFs as the signed-off layouts.

The make targets of release 1.1 are listed in the following table.

+----------------------------------------------+----------------------------------------------------------------------+
| Target                                       | What it does                                                         |
+==============================================+======================================================================+
| ``make function``                            | the sign-off command's lock, design, bench, coverage and mutants     |
|                                              | checks                                                               |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make synth``, ``floorplan``, ``place``,    | one stage of revision A's flow and those before it                   |
| ``cts``, ``route``, ``gds``, ``picture``     |                                                                      |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make revision_b``, ``picture_b``           | revision B, cut from revision A's final database by ``eco/cut.tcl``, |
|                                              | to GDS, and its picture                                              |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make check_flow``, ``check_floorplan`` and | the routed-design and floorplan checks of each revision. The         |
| ``check_flow_b``, ``check_floorplan_b``      | ``_case`` targets show each failing on a broken design.              |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make compare_pins``                        | the comparison of revision B's pins, macros and moved cells with     |
|                                              | revision A's. ``compare_pins_case`` shows it failing.                |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make early``                               | the sign-off command's checks of constraints and taps on the placed  |
|                                              | design                                                               |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make equivalence``, ``equivalence_b``      | the equivalence proof of each routed netlist against the RTL         |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make scan_shift``, ``check_slvt``,         | the scan shift simulation, the SLVT share, the four-state check of   |
| ``unknowns``, ``early_ir`` (and the ``_b``   | known outputs after reset, and the early drop analysis               |
| forms)                                       |                                                                      |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make mutant_proofs``,                      | the proofs of the two surviving mutants, their rejected cases, and   |
| ``mutant_proofs_case``, ``rate_band_case``   | the rejected rate-band case (outside CI)                             |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make model``                               | the two Murphi protocol models (outside CI)                          |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make eco1_sources``, ``eco1_synth``        | the copy of the RTL and bench with ECO 1's patches, and its          |
|                                              | synthesis                                                            |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make eco1_a``, ``eco1_b``,                 | ECO 1 on each revision's routed 1.0 database by ``eco/eco1.tcl``, to |
| ``picture_eco1_a``, ``picture_eco1_b``       | GDS, and its picture                                                 |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make eco1_checks``                         | the routed-design, floorplan, scan shift, SLVT, early drop and       |
|                                              | equivalence checks of both patched revisions and their pin           |
|                                              | comparison                                                           |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make unknowns_netlist`` (``_b``,           | the four-state reset run on each routed netlist, and its rejected    |
| ``_eco1_a``, ``_eco1_b``),                   | case                                                                 |
| ``unknowns_netlist_case``                    |                                                                      |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make eco1_paths``, ``eco1_paths_case``,    | the slack of the handshake, the drain paths and every new register   |
| ``eco1_clock_case``                          | before and after ECO 1, and the rejected cases of the path table and |
|                                              | the clock check                                                      |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make views``                               | the hand-off views of both revisions with ECO 1 in                   |
|                                              | ``build/iommu_eco1/views`` and ``build/iommu_b_eco1/views`` (release |
|                                              | 1.0's with ``VIEWS_A_DIR=build/iommu VIEWS_B_DIR=build/iommu_b``),   |
|                                              | the port timing of each model against its routed block, and a        |
|                                              | reading of the abstract and models in OpenROAD                       |
+----------------------------------------------+----------------------------------------------------------------------+
| ``make signoff``                             | release 1.0's revisions and both with ECO 1 from an empty build      |
|                                              | folder, the whole sign-off of each one at a time, then the project's |
|                                              | own checks of each and the views of the patched revisions.           |
|                                              | ``SIGNOFF_FLAGS=--release`` applies the release bars.                |
+----------------------------------------------+----------------------------------------------------------------------+

Rebuilding
----------

Release 1.1 is rebuilt from a clean checkout with the tools that the README lists::

   git checkout 114a659
   make signoff SIGNOFF_FLAGS=--release

The command builds release 1.0's revision A from the RTL to GDS, cuts revision B from it, applies ECO 1 to both,
runs the whole sign-off of all four one after the other, then the project's own scripts on each, and writes the
views of both patched revisions. Release 1.0 alone is rebuilt from commit fbf5320 as its section below says, or at
this commit by ``make gds revision_b`` and ``signoff run`` on ``signoff/iommu.toml`` and ``signoff/iommu_b.toml``.
The commits after 114a659 up to commit 3850055 change only documents and run records.

Release 1.0
===========

Release 1.0 of Karonga-IOMMU is commit fbf5320. It holds the block ``iommu`` in two revisions, the L outline
of 308 x 240 um (revision A) and the same block less the south strip of 21 um (revision B), each signed off at the
release bars of the sign-off command. Every figure of this section comes from the release run r24, in which
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both revisions from a clean checkout of that commit.

The release contains the following, all in the repository:

* the RTL at full size (``WALKERS`` = 4), frozen since commit 6b44267, and the SRAM models;
* the self-checking testbench, the protocol models and the proofs of the two surviving mutants;
* the constraints of functional mode and scan shift, and the synthesis budget;
* the layout flow of revision A and the script that cuts revision B from it, with their settings;
* the sign-off configurations of both revisions, with the specification's limits and the bump feed points;
* the interface specification, the design plan, the integration notes and the design review;
* the run records, and the tool commands and versions in ``tools/``.

The RTL freeze commit 6b44267 also carries grid channel straps that were staged in git's index at the time.
``flow/picture.tcl`` draws the routed layouts as ``doc/images/layout.png`` (revision A) and
``doc/images/layout_b.png`` (revision B), and ``doc/images/density.png`` is the placement density map of revision A.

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
lines, in 49 and 43 minutes. The main figures equal those of the earlier sign-off runs r21 and r22: setup +3.8 ps
and +13.3 ps at the slow corner, hold +6.3 ps and +6.5 ps at the fast corner, drop 2.65% and 2.14%, and die areas
of 73,920 and 67,452 um2.

The project's own scripts on both revisions and the views were run by the same command (release run record, r24).

Open items and estimates
------------------------

``signoff/pending`` is empty. The following are estimates or known weaknesses, and are described in section 2.5 and
in the integration notes, section 9:

* Paths through an SRAM, the clock at the SRAM pins, power and drop are estimates, since the SRAM views are typical
  only and the macro powers are assumed.
* Revision A's setup margin is +3.8 ps at the slow corner, on the request handshake.
* The sign-off command counts two mutants as survivors, which the project's own proofs show to change no output.
* The DRC deck ran on 149 of 744 windows in revision A and 137 of 682 in revision B, and ASAP7 has no LVS deck, so
  the GDS's wires were traced to the cells' pins without device extraction.
* The timing models cover functional mode only and read hold on ``ctl_clk_en`` up to 7.5 ps optimistic. They were
  checked against the routed block in one context of drivers and loads, not against flat timing of a chip, and read
  the AXI4-Lite inputs up to 38 ps pessimistic.
* Revision B moves 3.8% of the standard cells, against the design plan's estimate of 2% and the limit of a quarter,
  to keep the timing of the paths above the cut (run r18).

Rebuilding
----------

The release is rebuilt from a clean checkout on a machine with the tools that the README lists::

   git checkout fbf5320
   make signoff SIGNOFF_FLAGS=--release

The build folder must start empty. The command builds revision A from the RTL to GDS and cuts revision B from it,
runs the whole sign-off of each revision one after the other, then the project's own scripts on each, and writes the
views. It took 2 h 4 min on 15 cores in r24, and its largest process held 15.7 GB. Without
``SIGNOFF_FLAGS`` the sign-off runs at its normal bars.
