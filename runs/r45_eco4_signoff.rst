==============================================================
r45: ECO 4, sign-off of the four layouts, own checks and views
==============================================================

Each layout of r44 (scripts of commit 5d241e6) was signed off whole with ``--record`` in the working checkout, one
run at a time with 8 threads, in the order grade, A, B, C. The own checks and the views ran beside the later
sign-offs with 4 to 8 threads.

Sign-off
========

The last lines of the four runs are given in the following table.

=======  ==================================  ===============================================================  =======
Layout   Configuration                       Last line                                                        Time
=======  ==================================  ===============================================================  =======
Grade    ``signoff/iommu_fast_eco4.toml``    SIGNOFF PASS iommu-a-fast-eco4: 29 passed; not applicable:       43 min
                                             antenna, rebuilt, levels, faults, record
A        ``signoff/iommu_eco4.toml``         SIGNOFF PASS iommu-a-eco4: 30 passed; not applicable: antenna,   51 min
                                             rebuilt, levels, record
B        ``signoff/iommu_b_eco4.toml``       SIGNOFF PASS iommu-b-eco4: 30 passed; not applicable: antenna,   48 min
                                             rebuilt, levels, record
C        ``signoff/iommu_c_eco4.toml``       SIGNOFF PASS iommu-c-eco4: 29 passed; not applicable: antenna,   42 min
                                             rebuilt, levels, faults, record
=======  ==================================  ===============================================================  =======

The items nearest their bars in revision A, the full-size design::

   output_setup/func/SS  0.003794 ns (at least 0), req_page[0] to req_ready[2]
   setup/func/SS         0.0136 ns (at least 0), rsp_ready[2] to u_req_port_2.credit_base[3]$_SDFF_PP1_/D
   hold/func/FF          0.006757 ns (at least 0), u_miss_handler.dr_ppage[19]$_DFFE_PP_/QN to ...dr_ppage[39]/SI
   slew/func/TT          53.832 ps (at most 60)
   drop/VDD              2.6477 % (at most 3), 18.5 mV at u_replacement_1.u_state.u_macro (174.44, 29.136)
   frozen                6 of 6 items passed; clock_tree: frozen.except allows 6 changes
   goals                 cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added = 292

Every layout's frozen check passed with no cell moved or removed and six clock-tree changes, the six new flops.
Mutants: 29 of 30 and 19 of 20 in control logic in every run; the survivors are the two of every earlier release,
``fill_written_id`` bit 1 in ``miss_handler`` and ``head_age[1]`` in ``rsp_port``, and ``make mutant_proofs_eco4``
proved again on the patched RTL that neither changes an output. In A and B, the sixteen planted faults of
``signoff/iommu_eco4_common.toml`` were all caught by the bench.

The figures against the layouts that ECO 4 started from are given in the following table (the released figures
from runs/signoff.csv and r32, r37, r41).

================================  =================  =================  =================  =================
Figure                            A                  B                  Grade              C
================================  =================  =================  =================  =================
Setup slack (ps)                  +3.8 (+3.8)        +12.0 (+12.0)      +14.0 (+14.5)      +14.6 (+15.8)
Hold slack (ps)                   +6.8 (+6.8)        +6.7 (+6.3)        +8.2 (+8.1)        +8.3 (+8.3)
Clock slew, typical (ps)          53.8 (53.8)        56.3 (56.2)        50.5 (50.5)        43.3 (43.3)
Drop VDD, VSS (%)                 2.65, 1.99         1.55, 2.14         2.96, 2.14         1.96, 1.46
Power (mW)                        251.4 (251.4)      251.4 (251.4)      266.0 (265.9)      251.2 (251.2)
Wire length (m)                   1.222 (1.213)      1.217 (1.210)      1.065 (1.059)      1.155 (1.147)
Cells added, resized              292, 0             292, 500           290, 0             293, 0
Nets rerouted (sign-off's count)  2,957              5,396              1,001              1,380
================================  =================  =================  =================  =================

The patch's own paths, the worst setup slack of any endpoint that ECO 4 feeds in sign-off's slow corner, read from
each run's ``timing/func/SS/sta.tsv``, are given in the following table.

==================  =====================================  =========
Layout              Endpoint                               Slack (ps)
==================  =====================================  =========
A                   ``u_miss_handler.entry_epoch[1]``      +77.2
B                   ``u_miss_handler.entry_epoch[1]``      +46.7
Grade               ``u_maintenance.outstanding[13]``      +56.5
C                   ``u_miss_handler.entry_epoch[6]``      +29.9
==================  =====================================  =========

Own checks
==========

``make eco4_checks_a`` and the like ran on each final layout, with the results of the following table.

===================  ==================  ==================  ==================  ==================
Check                A                   B                   Grade               C
===================  ==================  ==================  ==================  ==================
Routed design        +2.5 / +5.8 ps      +5.2 / +5.9 ps      +12.6 / +8.4 ps     +1.6 / +8.8 ps
Utilization          57.98% of 58%       64.00% of 64%       59.1% of 64%        65.96% of 67%
Scan shift           16 chains pass      16 chains pass      16 chains pass      16 chains pass
Proof                EQUIVALENT          EQUIVALENT          EQUIVALENT          EQUIVALENT
Spares, every item   pass (83 groups)    pass (83 groups)    pass (86 groups)    pass (96 groups)
SLVT share           14.98%              14.98%              12.55%              14.57%
===================  ==================  ==================  ==================  ==================

The routed design's figures are the layout tool's worst setup and hold slack with its own extraction. C's +1.6 ps
is the patch's path to ``entry_epoch[6]``: the stale-slot tree, the move and the XOR that drives the released
selection of the entry registers, whose wires cross C's miss handler. The proofs compare each routed netlist with the
patched synthesis (A and B with ECO 3's two spare flops named after their registers), and
``make equivalence_eco4_synth`` proves that synthesis against the patched RTL. ``make eco4_clock_case`` and
``make check_floorplan_eco4_case`` were rejected as they must be::

   eco4.tcl: u_miss_handler.prior_stale\[0\]$_DFF_P_ is clocked from cell u_clock_divider.u_gate.u_cell, its neighbour ...
   check_floorplan.tcl: the area file lists eco4_cell_missing, which the database lacks

Views
=====

``make views_eco4`` wrote the hand-off views of the four layouts. Each reading in OpenROAD passed every item, and no arc of the timing models is optimistic against the routed block,
as the following table gives (model slack less block slack over every port, negative where the model is
pessimistic).

===========  ===================  ===================  ===================
Layout       Setup arcs (ps)      Hold arcs (ps)       Reset arcs (ps)
===========  ===================  ===================  ===================
A            -0.65 to -45.31      -0.97 to -36.88      -4.24 to -9.91
B            -0.67 to -45.46      -1.08 to -36.70      -4.41 to -6.38
Grade        -3.19 to -39.90      -0.80 to -39.92      -5.60 to -7.29
C            -5.26 to -35.36      -0.12 to -37.09      -7.59 to -14.13
===========  ===================  ===================  ===================

CI
==

``.ci/run`` (``make test``) passed in a clean clone of commit 02fece9 in 2,519 s (42 minutes), run alone on the
machine. It ran the function checks of every configuration, ``iommu-a-eco4`` among them, beside the layout chain,
and compared six rebuilt DEFs with the signed-off ones, ECO 4 on revision A's among them::

   build/iommu_eco4/6_final.def: OK
   the DEF comparison rejects a changed checksum

Not run
=======

``make signoff SIGNOFF_FLAGS=--release`` was not run for release 1.6, and no release run rebuilt the four layouts
from a clean clone. The request handshake's path inside the block and the global routing overflow were not measured
again, since ECO 4 touches neither the handshake's cells nor the released placement. The early drop, the four-state
reset runs and the clock slew trace of the own checks of releases 1.3 to 1.5 were not run on the patched layouts;
sign-off's drop and clock items cover the final layouts.
