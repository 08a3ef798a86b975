=====================================================================
r40: Revision C with spares and the grid fix, the record layout
=====================================================================

The first run (r39) met every timing class at sign-off but had no spares, and the router left two VDD-to-VSS
shorts on M6 where the new pairs across the replacement arrays met core straps. This run records the attempts
that followed and the layout that became the record, all on the floorplan of r39 and 8 threads.

Spares
======

With ``spare_groups`` set to 1 the flow placed release 1.2's groups after placement and stopped::

   spares.tcl: no room for a group within 30 um of y 122.0 in the channel at x 143.7

The credit counters' keep-out covers the gates within eight cells of their next state. Traced that far, it
reached the reset's root, an input buffer, the ``test_mode`` multiplexer and four buffers of the reset tree at
x 145 to 149 um, y 118 to 204 um, in the middle of bank 1's first way channel. Their 10 um keep-out left 30.2 um of
that channel without a place against the 30 um pitch. The rows that the floorplan keeps free for the groups did
not help, since the spare map counted their blockages as occupied.

Three attempts, each judged behind the tree:

================================  ===========================================  ===================================
Attempt                           Result                                       Decision
================================  ===========================================  ===================================
Credit counters' fan-in traced    The reset tree's leaves have 16 loads or     Dropped: the reset tree passes the
only through nets of at most      fewer after buffering, so two of its         bound
16 loads                          buffers still barred bank 1's last channel
                                  (x 185 um, y 32.7 and 50.8 um)
A region for the credit counters  Spares placed, but the timing repair         Dropped
beside the handshake (x 118 to    behind the tree took back its buffering      
154 um, y 14 to 24 um)            step: -52 ps behind the tree and -88 ps at
                                  global routing, against -10 and -11 ps
                                  without the region
The reset's distribution left     96 groups placed, 32 of them in the way      Kept
out of the keep-out, and the      channels; -9.9 ps behind the tree and
kept rows freed for the groups    -11.1 ps at global routing (layout tool)
================================  ===========================================  ===================================

The reset's distribution is every cell fed only from ``rst_n``, ``ctl_rst_n``, ``test_mode`` and the two
synchronizers' ``stage2`` registers, through buffers, inverters and the test multiplexer. It reaches every register
and is not the counters' logic. The spare check leaves the same cells out (``spare_guard_reset`` 0 in
``flow/settings_c.tcl``). With the region, the repair inserted 11 buffers behind the tree, against 6,124 without
it; the tool notes give the repair's own account.

Grid
====

Each pair of M6 straps across a replacement array now moves along the array, one site row at a time, until it
clears every core M6 strap by the strap spacing (``flow/power_grid.tcl``). The router then ended with no
violation::

   [INFO DRT-0199]   Number of violations = 0.

Layout
======

``make c_gds`` at commit b728802 (settings comment and the synchronizer filter of later commits change no stage's
result) gave:

==========================================  ================  ================
Figure                                      r39 (first run)   r40
==========================================  ================  ================
Spare groups (in the way channels)          0                 96 (32)
Placed content (um2), utilization           38,472, 65.75%    38,567, 65.91%
Routed content (um2), utilization                             39,346, 67.2%
Layout tool, behind the tree (ps)           -10.1             -9.9
Layout tool, global routing (ps)            -9.6              -11.1
Gcell edges over adjusted capacity          11, 9 repaired    20, 19 repaired
Router violations                           2                 0
Layout tool after the routed repair (ps)    -7.3              -6.0
==========================================  ================  ================

Sign-off
========

The whole sign-off ran on this layout without ``--record`` (``build/signoff/c_r40``, 8 threads, 31 minutes)::

   SIGNOFF FAIL iommu-c (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults
   error run: runs/signoff.csv has no row for iommu-c: run once with --record, and commit it
   figures: ... power_mw=251.18 period_ns=0.851 setup_slack_ns=0.015792 hold_slack_ns=0.008316 ...

Every check but the record passed: setup +15.8 ps, hold +8.3 ps, clock slew 43.3 ps at the typical corner, port
skew 21.1 ps, no electrical miss, drop 1.959% on VDD at ``u_replacement_1`` (168.44, 22.128) and 1.457% on VSS at
``u_replacement_0`` (83.44, 21.744), 29 of 30 mutants, coverage 99.57% and 99.37%. The early analysis read 1.90%
on VDD and 2.60% on VSS on the same layout.

Grid without revision B's additions
===================================

To measure what the two additions buy, the same layout was built again with ``south_m9_top`` 0 and
``array_m6_pairs`` 0 in C's settings (revision A's grid pattern on C's rectangle, build folder
``build/iommu_c_nogrid``), with feed points written by ``scripts/bump_sources.py`` from its own DEF (320 and 384
points, since the half-pitch M9 straps are gone). Sign-off's power and ir checks read::

   fail drop/VDD: 3.013 % (at most 3), 21.1 mV at u_replacement_1.u_state.u_macro (168.44, 22.128)
   pass drop/VSS: 2.2464 % (at most 3), 15.7 mV at u_replacement_0.u_state.u_macro (83.44, 21.744)
   figures: power_mw=251.17

=========================  ==================  ==================
Rail                       Revision A's grid   C's grid (r40)
=========================  ==================  ==================
VDD, at bank 1's array     3.013%              1.959%
VSS, at bank 0's array     2.246%              1.457%
=========================  ==================  ==================

The additions take 1.05 points off VDD and 0.79 off VSS at the same points, and without them C would miss the
limit.

The layout picture is ``doc/images/layout_c.png``.
