==========================================================
r32: Sign-off of release 1.3 and its own checks
==========================================================

Both revisions with ECO 3 were signed off whole with ``--record`` in the
working checkout, side by side, 4 cores each, on the layouts of r30 (scripts
at commit bbda0f3, configurations at 1426506). The record runs' bench was the
1.3 bench before ``csr_rdata`` joined the outputs that must be known after
reset (commit 8d47af2); the release runs below read the bench with it.

Record runs
===========

The last lines are given in the following table.

==========  ==============================  ================================================  ===========
Revision    Configuration                   Last line of ``signoff run --record``             Time
==========  ==============================  ================================================  ===========
A, ECO 3    ``signoff/iommu_eco3.toml``     SIGNOFF PASS iommu-a-eco3: 30 passed; not         about 67 min
                                            applicable: antenna, rebuilt, levels, record
B, ECO 3    ``signoff/iommu_b_eco3.toml``   SIGNOFF PASS iommu-b-eco3: 30 passed; not         about 65 min
                                            applicable: antenna, rebuilt, levels, record
==========  ==============================  ================================================  ===========

Lines of revision A's log::

   PASS  frozen       5 of 5 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  slack        39 of 39 items passed, 1127 s
   PASS  clocks       16 of 16 items passed, 2304 s
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 115, with no bound
   PASS  faults       13 of 13 items passed, 484 s

The figures against release 1.2 (r29) are given in the following table.

======================================  ==============  ==============  ==============  ==============
Figure                                  A, 1.2          A, 1.3          B, 1.2          B, 1.3
======================================  ==============  ==============  ==============  ==============
Setup slack, slow corner                +3.8 ps         +3.8 ps         +12.2 ps        +12.0 ps
Hold slack, fast corner                 +6.8 ps         +6.8 ps         +6.3 ps         +6.3 ps
Clock slew at registers, typical        53.8 ps         53.8 ps         56.2 ps         56.2 ps
Clock skew                              44.5 ps         44.5 ps         44.3 ps         44.3 ps
Static drop                             2.65%           2.65%           2.14%           2.14%
Power on the workload run               251.36 mW       251.37 mW       251.37 mW       251.38 mW
Cells added, removed, moved, resized                    0, 0, 0, 0                      0, 0, 0, 0
Nets routed again                                       115                             115
Mutants caught, all and control         96.7%, 95%      96.7%, 95%      96.7%, 95%      96.7%, 95%
Line and branch coverage                99.57%, 99.37%  99.57%, 99.37%  99.57%, 99.37%  99.57%, 99.37%
======================================  ==============  ==============  ==============  ==============

Revision A's worst setup and hold are those of release 1.2 to 0.001 ps;
revision B's setup lost 0.2 ps, inside its 2 ps bar. The clock slew and skew
did not move, so ECO 3 left the clock tree's figures as r31 traced them. The
13 planted faults of the 1.3 configuration each failed the bench.

Nets routed again
=================

Sign-off counts 115 nets whose wires changed in each revision, where the
script destroyed 65 and let 29 gain a stub. A comparison of the NETS
sections of the 1.2 and 1.3 DEFs gives the other 21: the detailed router
ripped up and rerouted neighbours of the new wires while it cleared its
own violations, among them two scan-enable leaf nets and a buffered copy of
``test_mode``, none of them a clock net. So ECO 3 does not meet the design
plan's "every other net keeps its wires". Holding them would take the
router's ECO run on a copy of the design in which every other net is
special, and splicing the new wires back; that was not tried in this
release, and the item is listed as open.

Own checks
==========

``make`` ran the release's own checks on both revisions in the working
checkout, between the layouts of r30 and these runs. All passed:

* routed design (0 router violations), floorplan and scan with release 1.2's
  area file (57.94%, 64.00%), scan shift of all 16 chains, SLVT 15.03%;
* the four-state reset run on both netlists (``resets.8``, 21 to 26 s), with
  ``csr_irq`` and, from commit 8d47af2, ``csr_rdata`` held known after reset;
* early drop, the pin comparison of revision B against A (all pins identical
  but the south edge's 21 um shift, 3.79% of cells moved);
* the equivalence proofs of both routed netlists against the patched
  synthesis (20 and 21 s), the synthesis against the patched RTL (19 s);
* the spare check with the list (see r30) and its case;
* the paths before and after (``make eco3_paths``), given in the following
  table at the slow corner for setup and the fast corner for hold.

===================================  ===============  ===============  ===============  ===============
Path group                           A setup (ps)     A hold (ps)      B setup (ps)     B hold (ps)
===================================  ===============  ===============  ===============  ===============
Request handshake                    2.5 -> 2.5       40.1 -> 40.2     14.1 -> 14.1     34.8 -> 34.8
``IRQ_STATUS[3]`` (spare 048)        509.1            87.3             496.3            93.0
``IRQ_ENABLE[3]`` (spare 053)        789.8            100.3            777.0            102.7
Completion pulse of a context write  509.1            87.3             496.3            93.0
Completion pulse of an invalidation  441.9 -> 441.8   32.7 -> 32.7     440.6 -> 440.3   33.2 -> 33.2
``csr_irq`` next state               527.5 -> 419.7   51.7 -> 80.2     528.0 -> 420.9   51.6 -> 80.0
``csr_rdata[3]`` next state          200.2 -> 59.7    45.9 -> 100.6    204.9 -> 60.5    45.9 -> 102.3
``csr_rdata[8]`` next state          148.5 -> 52.0    66.5 -> 102.6    153.8 -> 59.3    66.5 -> 101.7
``csr_rdata`` and ``csr_irq`` ports  542.9 -> 542.5   85.5 -> 85.6     541.4 -> 540.7   85.6 -> 85.7
===================================  ===============  ===============  ===============  ===============

The slack is the routed check's, timed in OpenROAD as sign-off times it.
The completion pulse of a context write is launched by the core clock's
edge at 851 ps and captured by the control clock's edge at 1,702 ps, so it
is timed over one core period, as the invalidation's is (OpenROAD, slow
corner, revision A)::

   Startpoint: u_maintenance.ctx_done_hold$_SDFF_PP0_
   Endpoint: spare_048_flop (rising edge-triggered flip-flop clocked by ctl_clk)
    851.0  851.0   clock clk (rise edge)
          1394.1   data arrival time
   1702.0 1702.0   clock ctl_clk (rise edge)
          1903.2   data required time
           509.1   slack (MET)

``csr_rdata[3]`` loses 140 ps of setup for its new term, which runs from
the north band through a repeater, and keeps 59.7 ps.

The clock slew trace (``make clock_slew``, the flow's extraction) read the
same worst pin on the 1.2 and 1.3 layouts, ``spare_068_flop/CLK`` at
53.017 ps (A) and 54.688 ps (B), and its case without parasitics failed.
