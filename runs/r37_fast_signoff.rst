=====================================================================
r37: Sign-off of the 1.25 GHz grade with --record, and its own checks
=====================================================================

The grade's layout was made by ``make fast_gds`` with the scripts of commit 76d1a9f (the flow scripts have not
changed since, but for the views' guard band setting, which no layout stage reads). It was signed off whole with
``--record`` in the working checkout, 8 threads, in 34 minutes, and its own checks ran on the same layout.

Sign-off
========

``signoff run signoff/iommu_fast.toml --record -j 8`` ended::

   SIGNOFF PASS iommu-a-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items nearest their bars were these::

   output_setup/func/SS  0.014536 ns (at least 0), req_page[36] to req_ready[0]
   setup/func/SS         0.014709 ns (at least 0), rsp_ready[1] to u_req_port_1.credit_base[3]/D
   hold/func/FF          0.008132 ns (at least 0), u_miss_handler.slot_valid[28]/QN to slot_valid[29]/SI
   drop/VDD              2.959 % (at most 3), 20.7 mV at u_replacement_1.u_state.u_macro (174.44, 29.136)
   drop/VSS              2.1413 % (at most 3), 15 mV at u_replacement_0.u_state.u_macro (89.44, 28.752)
   slew/func/TT          50.467 ps (at most 60), g_walker[1].u_walker.group[913]/CLK; 0 of 19092 pins over
   port_skew/func/SS/clk 0.017135 ns (at most 0.04), 0 of 2384 port registers over

Mutants caught 29 of 30 (96.7%) and 19 of 20 control mutants, with the one survivor of each that release 1.0 has;
line and branch coverage 99.57% and 99.37%; gate-level runs of every bench run on the synthesized and the final
netlist passed from four start states; the equivalence of the final netlist with the synthesized one and the RTL
comparison passed; the DRC deck found nothing. The record run wrote its 19 figures to ``runs/signoff.csv``.

The static drop on ``VDD`` is 2.96% against a limit of 3%, with the grid and bumps of release 1.0 and the grade's
macro powers; release 1.3's revision A read 2.65%. The grid was not strengthened (see below).

Own checks
==========

``make fast_checks`` on the same layout passed every check and case, 4 threads, 10 minutes::

   PASS flow_setup_slack     worst setup slack 13.0 ps, total 0.0 ps at the slow corner
   PASS flow_hold_slack      worst hold slack 8.3 ps, total 0.0 ps at the fast corner
   PASS utilization          58.0% of the L-shaped core (38602 um2 over 66581 um2), target 64.0%   (placed)
   PASS utilization          59.0% of the L-shaped core (39290 um2 over 66581 um2), target 64.0%   (routed)
   PASS revision_b_strip     N/A, revision B is not cut from this grade (strip_region 0): no strip group, ...
   SCAN PASS 16 chains                                     (1,193 flops each)
   PASS slvt_share           12.59% of 94319 standard cells are SLVT, limit 28.0%
   fast_unknowns: resets.8 passed in four states on build/iommu_fast/6_final.odb
   early_ir: 36 macros 91.3 mW; PASS VDD 2.28%, PASS VSS 1.76%, limit 3.0%
   Verdict: EQUIVALENT (exit 0)                            (routed netlist against the patched RTL)
   PASS clock_slew typical corner, worst 52.040 ps, limit 60 ps   (slow 59.5, fast 50.1 ps)
   spare check: 7 passed, 0 failed                         (86 groups, 8 control flops, largest channel gap 25.2 um)
   compare_pins.py: 0 of 10 checks failed                  (907 of 907 pins identical to revision A)

The early drop reads 0.7 points below sign-off's on ``VDD``, since it spreads the cells' power at a fixed activity
while sign-off takes the workload's. The four cases (freed strip with a strip group left, a macro without power,
a 1 ps slew limit, a moved pin) were rejected.

The hand-off views (``make fast_views``, 4 minutes) passed the port table at every corner with no optimistic arc:
setup errors -3.19 to -39.80 ps, hold -0.79 to -39.92 ps, reset arcs -5.60 to -7.30 ps, and every item of the
reading in OpenROAD. ``make fast_classes`` gave the handshake at 118.5 ps inside the block at global routing.

Beside revision A
=================

The grade's figures are given beside those of revision A of release 1.3 (r32 and its own checks).

=================================  ======================  ======================
Figure                             Revision A, 1.3         1.25 GHz grade
=================================  ======================  ======================
Period                             851 ps                  800 ps
Setup, hold slack (sign-off)       +3.8 ps, +6.8 ps        +14.5 ps, +8.1 ps
Power, workload at TT (sign-off)   251.4 mW                265.9 mW
Static drop, VDD (sign-off)        2.65%                   2.96%
Synthesized cells                  80,669                  81,704
Standard cells placed              95,678                  94,319
SLVT share                         15.03%                  12.59%
Cell area (sign-off)               15,041.1 um2            14,913.7 um2
Utilization, placed and routed     57.94% and 59.1%        57.98% and 59.0%
Wire length                        1.213 m                 1.059 m
Spare groups                       83 (5 control flops)    86 (8 control flops)
Clock slew at registers, TT        53.8 ps                 50.5 ps
=================================  ======================  ======================

Revision A's placed utilization counts release 1.2's spare area file (r32), and its routed figure is release 1.1's
(r25).

Not done
========

The grid was not strengthened: the drop passes at 2.96%, and a stronger grid would have meant another layout and
sign-off. The DRC deck checks a sample of windows, and ASAP7 has no LVS deck of its own. The grade was signed off in
the working checkout only; its release run is r38.
