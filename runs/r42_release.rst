=====================================================================
r42: Release 1.5 from a clean clone, make signoff as one command
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once as one command in a clean clone of commit 0e749f9, with an empty
``HOME`` and an empty build folder, 8 threads, and ended with exit 0 after 1 h 25 min (5,115 s). Commits after
0e749f9 change only documents and run records. CI ran afterwards, on the idle machine, in another clean clone of
the same commit.

Steps
=====

The command rebuilt revision A and B of release 1.0, ECO 1, ECO 2 and ECO 3 on both revisions, the 1.25 GHz grade
and revision C from the RTL, in 41 minutes, and compared every final DEF of releases 1.0 to 1.4 with
``runs/release_defs.sha256``::

   build/iommu/6_final.def: OK
   build/iommu_b/6_final.def: OK
   build/iommu_eco1/6_final.def: OK
   build/iommu_b_eco1/6_final.def: OK
   build/iommu_eco2/6_final.def: OK
   build/iommu_b_eco2/6_final.def: OK
   build/iommu_eco3/6_final.def: OK
   build/iommu_b_eco3/6_final.def: OK
   build/iommu_fast/6_final.def: OK

Revision C's rebuilt final DEF has the checksum of the record layout of r41,
``30fb7fef41590f3a92169148e7a42b2ef33acb90f6300f518f77b3577f6c0b38`` (``sha256sum`` run by hand after the run); it
is added to ``runs/release_defs.sha256`` with this record, so that ``make signoff`` checks it from now on. With the
amended file, ``make release_defs release_defs_case`` on the release run's build folder printed ten ``OK`` lines,
the last ``build/iommu_c/6_final.def: OK``, and rejected a changed checksum.

It then signed off release 1.5 at the release bars, one run with 8 threads, in 30 minutes::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS iommu-c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there, since the clone stands outside the working checkout, where the record run (r41)
passed it. The items nearest their bars equal the record run's::

   setup/func/SS  0.015792 ns (at least 0), rsp_ready[2] to u_req_port_2.credit_base[3]/D
   hold/func/FF   0.008316 ns (at least 0), g_walker[1].u_walker.group[896]/QN to u_mem_read_port.address[1]/SI
   drop/VDD       1.959 % (at most 3), 13.7 mV at u_replacement_1.u_state.u_macro (168.44, 22.128)
   drop/VSS       1.4573 % (at most 3), 10.2 mV at u_replacement_0.u_state.u_macro (83.44, 21.744)

with 251.18 mW of power and 1.1467 m of wire.

Own checks, classes and views
=============================

Then C's own checks and cases (``make c_checks``), its class count and region table (``make c_classes``) and its
views (``make c_views``) ran, in 14 minutes, with the results of r41::

   PASS flow_setup_slack     worst setup slack 6.4 ps, total 0.0 ps at the slow corner
   PASS flow_hold_slack      worst hold slack 8.8 ps, total 0.0 ps at the fast corner
   PASS utilization          65.91% placed ..., target 67.0%, 67.2% routed (39346 um2)
   SCAN PASS 16 chains
   PASS slvt_share 14.62% of 97382 standard cells are SLVT, limit 28.0%
   c_unknowns: resets.8 passed in four states on build/iommu_c/6_final.odb in 21 s
   early_ir: PASS VDD  1.90% of 0.7 V (13.3 mV), limit 3.0%
   early_ir: PASS VSS  2.60% of 0.7 V (18.2 mV), limit 3.0%
   Verdict: EQUIVALENT (exit 0)
   PASS clock_slew typical corner, worst 43.923 ps, limit 60 ps, 0 register clock pins over
   7 passed, 0 failed                                        (spare check, 96 groups)
   pin_sides.py: 7 passed, 0 failed                          (905 pins on their edges)

Every case was rejected as it must be: the response pin on the north edge (floorplan check), the macro without power
(early drop), the 1 ps slew limit, revision B's strip rule on C and the spare inverter beside a credit counter
register (spare check), the pin moved off its edge with a handshake pin off the group (pin check), and the region
list without the east column (region table). The class count found 6,608, 4 and 6 failing endpoints in the layout
tool's timing at placement, behind the tree and at global routing, with the handshake at 115.5 ps inside the block
at global routing, as in r41; the region table gives the placed densities of the design plan's region table (31.5%
to 48.9%, taps apart). The views passed with no optimistic arc: setup errors -5.26 to -35.29 ps, hold -0.12 to
-37.08 ps, reset arcs -7.58 to -14.13 ps, and every item of the reading in OpenROAD (``read_views: every item
passed``).

CI
==

``.ci/run`` (``make test``) passed in a clean clone of 0e749f9 with an empty ``HOME`` in 33 minutes (1,998 s), run
alone on the machine after the release run. It ran the function checks of releases 1.0, 1.1, 1.3, the grade and
revision C beside the layout chain, two targets at a time: revision A's flow with its routed, floorplan, scan shift,
early and equivalence checks, revision B with the pin comparison, the three ECOs on revision A with their checks and
cases, and revision C through its routed hold repair with its routed check, equivalence proof and early sign-off
checks. It compared the rebuilt DEFs of revision A, revision B and the three ECOs on revision A with the signed-off
ones (five ``OK``) and saw the comparison reject a changed checksum. The function checks ended after 9 minutes and
revision C's chain after 20; the layout targets, two at a time, ended at 33 minutes. CI's content is that of
commit 1553e53, where it took 1,612 s (27 minutes) in a clean clone on the machine of the earlier runs of this
release; the cause of the 6 minutes between the two was not looked into.

Not run
=======

The earlier releases were not signed off again (``SIGNOFF_RELEASES`` left at its default, 1.5); their DEFs were
compared byte for byte. The views of releases 1.3 and 1.4 were not rewritten. The largest process's memory was not
measured.
