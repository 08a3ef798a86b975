=====================================================================
r41: Sign-off of revision C with --record, its own checks and views
=====================================================================

Revision C's layout was built again by ``make c_gds`` at commit 9e88f52 and came out byte-identical to the layout of
r40 (final DEF ``30fb7fef...``). Later commits change the views' guard band setting, which no layout stage reads,
make targets, documents and run records. The layout was signed off whole with ``--record`` in the working
checkout, 8 threads, in 32 minutes, and its own checks, class count and views ran on the same layout.

Sign-off
========

``signoff run signoff/iommu_c.toml --record -j 8`` ended::

   SIGNOFF PASS iommu-c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items nearest their bars were these::

   setup/func/SS         0.015792 ns (at least 0), rsp_ready[2] to u_req_port_2.credit_base[3]/D
   output_setup/func/SS  0.027392 ns (at least 0), req_valid[1] to req_ready[3]
   hold/func/FF          0.008316 ns (at least 0), g_walker[1].u_walker.group[896]/QN to u_mem_read_port.address[1]/SI
   drop/VDD              1.959 % (at most 3), 13.7 mV at u_replacement_1.u_state.u_macro (168.44, 22.128)
   drop/VSS              1.4573 % (at most 3), 10.2 mV at u_replacement_0.u_state.u_macro (83.44, 21.744)
   slew/func/TT          43.292 ps (at most 60), u_mem_read_port.read_data[76]/CLK; 0 of 19102 pins over
   port_skew/func/SS/clk 0.021087 ns (at most 0.04255), 0 of 2382 port registers over

Mutants caught 29 of 30 (96.7%) and 19 of 20 control mutants, with the one survivor of each that release 1.0 has;
line and branch coverage 99.57% and 99.37%; every bench run passed on the RTL and, from four start states, on the
synthesized and the final netlist; the equivalence and RTL checks passed; the DRC deck found nothing. The record
run wrote its 19 figures to ``runs/signoff.csv``.

Own checks
==========

``make c_checks`` on the same layout passed every check and case, 6 threads, 17 minutes::

   PASS flow_setup_slack     worst setup slack 6.4 ps, total 0.0 ps at the slow corner
   PASS flow_hold_slack      worst hold slack 8.8 ps, total 0.0 ps at the fast corner
   PASS utilization          65.9% of the rectangular core (38567 um2 over 58512 um2), target 67.0%   (placed)
   PASS utilization          65.91% placed ..., target 67.0%, 67.2% routed (39346 um2)             (routed)
   PASS pin_sides            0 ports off their edge                       (and every other floorplan item)
   SCAN PASS 16 chains                                                     (1,193 and 1,194 flops)
   PASS slvt_share           14.62% of 97382 standard cells are SLVT, limit 28.0%
   c_unknowns: resets.8 passed in four states on build/iommu_c/6_final.odb in 21 s
   early_ir: PASS VDD 1.90%, PASS VSS 2.60%, limit 3.0%   (36 macros 85.8 mW)
   Verdict: EQUIVALENT (exit 0)                            (routed netlist against the patched RTL)
   PASS clock_slew typical corner, worst 43.923 ps, limit 60 ps   (slow 48.8, fast 43.1 ps)
   spare check: 7 passed, 0 failed        (96 groups, 9 control flops, largest channel gap 21.4 um)
   pin_sides.py: 7 passed, 0 failed       (905 pins on their edges, handshake group x 129.4 to 142.6 um)

The five cases were rejected: a response pin moved to the north edge (floorplan check), a macro without power
(early drop), a 1 ps slew limit (clock slew), revision B's strip rule applied to C (spare check, 144 spare cells
below y 21 um) and a response pin on the north edge with a handshake pin 30 um off the group (pin check). Two
cases were added after this run and ran on the same layout in the working checkout: a spare inverter moved 2 um
from a credit counter register, which the spare check refused with the reset's distribution left out
(``FAIL spare_keepouts ... 1 within 10 um of 64 handshake or 100 credit cells (nearest 0.70 um)``), and a region
list without C's east column, on which the region table stopped (37,087 cells in no region).

Classes of the record layout
============================

``make c_classes`` counted, in the layout tool's timing: 6,608 failing endpoints at placement before repair, 4
behind the tree (the handshake, -10.1 ps, 117.4 ps inside the block) and 6 at global routing (the handshake, -9.0
ps and 115.5 ps inside the block, and two miss handler endpoints at -3.2 ps). Sign-off meets all of them. The
region table is that of r40. After its repair, global routing left 19 gcell edges over their adjusted capacity,
each one track over. Its report (``reports/congestion_repaired.rpt``) lists nine spots, seven in the row gap between
slice rows 2 and 3 at x 98 to 121 um and two in bank 0's second way channel (x 106.6 to 108.3 um, y 82 and 108 um).

Views
=====

``make c_views`` first ran with the release's guard band of 1.5 ps and failed the port table, with the models'
output hold optimistic::

   Response outputs   hold   408   +3.17 to +2.76    +2.66 to +2.32    +1.97 to +1.71
   AXI4-Lite outputs  hold   84    +3.20 to +2.52    +2.59 to +2.20    +1.96 to +1.71

With ``view_guard`` 5.0 in C's settings it passed at every corner with no optimistic arc: setup errors -5.26 to
-35.29 ps, hold -0.12 to -37.08 ps, reset arcs -7.58 to -14.13 ps, and every item of the reading in OpenROAD
(abstract 272 x 219 um, 905 pins, models timed at each corner).

Beside revisions A and B
========================

===================================  ==============  ==============  ==============
Figure                               A, 1.3 (r32)    B, 1.3 (r32)    C (r41)
===================================  ==============  ==============  ==============
Setup slack, slow corner             +3.8 ps         +12.0 ps        +15.8 ps
Hold slack, fast corner              +6.8 ps         +6.3 ps         +8.3 ps
Handshake inside the block           144.3 ps        128.4 ps        115.5 ps
Power on the workload run            251.37 mW       251.38 mW       251.18 mW
Static drop, worst rail              2.65%           2.14%           1.96%
Utilization, placed                  57.94%          64.00%          65.91%
SLVT share                           15.03%          15.03%          14.62%
Synthesized cells                    80,669          80,669          80,669
Wire length                          1.213 m         1.210 m         1.147 m
===================================  ==============  ==============  ==============

Revision A's and B's utilization counts release 1.2's spare area file (r32). The handshake's time inside the block
is the layout tool's at global routing, by ``scripts/handshake_path.tcl`` on each revision's global-routing
database: release 1.0's for revision A (ECOs 1 to 3 kept the handshake's slack to 0.1 ps), release 1.3's for
revision B, and C's own; the three ran in this session. Revision B's SLVT share was read by the SLVT check on its
final database of release 1.3 in this session; revision A's is r32's.
