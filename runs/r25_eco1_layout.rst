========================================================
r25: ECO 1 on both revisions, the script and its layouts
========================================================

ECO 1 adds the access type to the fault record (design plan, section 13) as
a script, ``eco/eco1.tcl``, on each revision's routed database of release
1.0. Four versions of the script were run on revision A, each judged at
global routing or on the routed layout, before the one at commit a5dbb62
made both layouts below (``make eco1_a eco1_b``, 6 to 8 threads, about
5 minutes each from the 1.0 database to GDS). Rebuilt at commit c236158,
both final DEFs were byte-identical to these.

Attempts
========

The attempts are summarized in the following table. Slack is that of the
drain's new register at the slow corner, in the layout tool's estimate after
placement unless marked routed.

=====  ==========================================  ========  ========  ====================================
Try    Script                                      Patch     Drain     Outcome
                                                   (um2)     bit (ps)
=====  ==========================================  ========  ========  ====================================
1      Drain bit copied from page bit 20's cone;   23.77     -82.7     Over revision B's 22.6 um2. The
       new gates amid every pin of their nets;                         whole-design limit repair changed 44
       limits repaired over the whole design                           released nets.
2      Buffered and inverted copies of the old     16.99     -46.2     The copy's last gate drove 17.8 fF
       bit taken from the new register; limits                         to its flop: the new register's 16
       repaired with released cells held                               log loads pulled it off.
3      Drain bit copied from the status bit 0      18.17     +22.6,    Routed check failed (flow_setup_slack
       beside its register; new gates amid their             -22.2     -22.2 ps): the copy spread over the
       drivers and loads                                     routed    miss handler.
4      Each copied gate starts on the gate it      18.17     +41.6     Both revisions pass every own
       copies; chains filled nearest first with              routed    check below.
       the lower bound kept
=====  ==========================================  ========  ========  ====================================

In try 1 the log entries took 111 gates, because the two inverters and two
buffers that carry each record's page bit to the log were copied once for
every entry; mapped onto the new register, they went to 37 gates. The
whole-design repair found four released nets over a limit in the layout
tool's placement estimate, which sign-off's extraction passes, so it also
buffered released nets. From try 2 on, every released cell and every net
that the patch did not load is held during the repair, and 11 buffers serve
only the patch's nets.

In try 3 the estimate read +22.6 ps and the routed layout -22.2 ps. The
routed path shows each copied stage 5 to 15 ps slower than its original
(30 ps instead of 20 ps an AND or NAND stage), with the copies legalized
wherever the centroid of their nets fell. Started on the gates they copy,
the copies sit beside their originals and the drain bit times at +41.6 ps,
against +53.5 ps for the status bit that it copies::

   Startpoint: g_rsp[2].u_rsp_port.wq_ready$_SDFF_PP0_
   Endpoint: u_miss_handler.flt_write$_DFFE_PP_
        1    4.7   55.0   38.7 1082.0 ^ eco1_cell_106/Y (AO21x1_ASAP7_75t_SL)
                             -22.2   slack (VIOLATED)           (try 3)

Chains
======

Before the patch 9 chains held 1,186 flops and 7 held 1,187 (18,983 flops).
Taken one flop at a time into the shortest chain, the new flops made links
up to 319 um long. The script now takes flop and chain pairs nearest first
while every chain of 1,186 flops can still get one. After the patch 8 chains
hold 1,187 and 8 hold 1,188 flops. Three links are under 6 um, counted from
the new flop to both ends of the link it joins, and the chains 13 and 14,
which pass nowhere near the fault log, take links of 252 and 319 um. Shift
runs at 10 ns, and sign-off's shift-mode hold passes.

Result
======

The final script's figures on both revisions are given in the following
table.

========================================  ==================  ==================
Figure                                    Revision A          Revision B
========================================  ==================  ==================
Patch cells (flops, gates)                115 (17, 98)        115 (17, 98)
Patch area before repair (um2)            18.17               18.17
Limit repair buffers, hold cells          11, 0               11, 0
Nets whose wires were destroyed           332                 330
Detailed routing, violations              12 s, 0             16 s, 0
Antenna violations                        0                   0
Placed utilization, floorplan check       57.8% (38,485 of    64.0% (38,485 of
                                          66,581 um2)         60,140 um2)
Routed utilization                        59.1%               65.4%
Scan chains                               1,187 to 1,188      1,187 to 1,188
Setup slack, routed, OpenROAD, SS         +2.5 ps             +4.9 ps
Hold slack, routed, OpenROAD, FF          +5.9 ps             +5.9 ps
========================================  ==================  ==================

The own checks ran on both patched layouts and passed: the routed-design
check (``make check_flow_eco1_a``, ``_b``), the floorplan and scan check,
the scan shift simulation of all 16 chains (21 s and 31 s), the SLVT share
(15.19% of 94,674 cells), the four-state run after reset on the routed
netlists with the patched bench (22 s and 23 s), the early drop analysis
(A 2.09% VDD and 2.16% VSS, B 2.09% and 2.17%), the equivalence proof of
each routed netlist against the patched RTL, guided by the patched
synthesis, and the pin comparison of patched revision B against patched
revision A (10 of 10 items; 3,597 cells moved, as in release 1.0).

Paths before and after
======================

``make eco1_paths`` times the request handshake, the drain's paths from the
write queues' ready registers and every new register on each routed layout
in OpenROAD, one corner a session, as sign-off times them. The main rows are
given below (slack in ps, release 1.0 before, ECO 1 after).

============================================  ========  ========  ========  ========
Group                                         A before  A after   B before  B after
============================================  ========  ========  ========  ========
``req_page[0]`` to ``req_ready[2]``, SS       +2.6      +2.6      +14.0     +14.0
Request inputs to ``req_ready``, SS           +2.5      +2.5      +14.0     +14.0
Drain paths from ``wq_ready``, SS             +6.3      +6.3      +6.4      +4.9
Drain paths from ``wq_ready``, FF (hold)      +12.3     +12.3     +12.3     +12.3
Drain's new register, SS                      (none)    +41.6     (none)    +39.1
Drain's new register, FF (hold)               (none)    +73.3     (none)    +72.5
Worst log entry bit, SS                       (none)    +116.3    (none)    +118.2
Worst log entry bit, FF (hold)                (none)    +37.8     (none)    +36.1
``csr_rdata[4]``, SS                          +253.0    +150.2    +253.5    +161.4
``csr_rdata[8]``, SS                          +208.6    +145.3    +209.1    +150.9
``csr_rdata[9]``, SS                          +224.7    +135.0    +225.2    +143.2
============================================  ========  ========  ========  ========

In revision B the drain's worst path from ``wq_ready`` lost 1.5 ps: the
select net ``rebuffer55671`` that it crosses took the copied gate's input
(41.5 to 42.0 fF), and its OA332 load slowed by 0.9 ps. Revision A's worst
drain path crosses no loaded net. The read data registers lose 60 to 100 ps
of their slack to the new read tree and still have over 130 ps.

The slack of every new register on the patched layouts (ps, slow corner for setup, fast corner for hold) is given
in the following table.

========================================  =========  =========  =========  =========
Register                                  A setup    A hold     B setup    B hold
========================================  =========  =========  =========  =========
``u_miss_handler.flt_write``              +41.6      +73.3      +39.1      +72.5
``u_fault_log.entry[0][72]``              +148.2     +39.5      +149.4     +39.3
``u_fault_log.entry[1][72]``              +119.3     +42.9      +120.8     +43.8
``u_fault_log.entry[2][72]``              +145.7     +37.8      +147.7     +36.1
``u_fault_log.entry[3][72]``              +140.9     +48.1      +144.3     +48.4
``u_fault_log.entry[4][72]``              +150.5     +45.9      +152.5     +45.2
``u_fault_log.entry[5][72]``              +176.5     +52.6      +178.4     +51.8
``u_fault_log.entry[6][72]``              +155.3     +56.1      +157.7     +54.0
``u_fault_log.entry[7][72]``              +167.0     +50.4      +166.0     +50.3
``u_fault_log.entry[8][72]``              +203.9     +53.4      +202.7     +53.5
``u_fault_log.entry[9][72]``              +116.3     +38.1      +118.2     +38.5
``u_fault_log.entry[10][72]``             +194.9     +55.0      +195.1     +55.7
``u_fault_log.entry[11][72]``             +193.3     +47.2      +196.1     +46.5
``u_fault_log.entry[12][72]``             +160.9     +57.1      +163.6     +57.3
``u_fault_log.entry[13][72]``             +166.5     +50.6      +167.2     +50.4
``u_fault_log.entry[14][72]``             +194.6     +48.1      +194.6     +47.3
``u_fault_log.entry[15][72]``             +176.9     +46.9      +176.8     +45.1
========================================  =========  =========  =========  =========

Not checked here: sign-off's own timing, drop, rule check and function
checks, which run in the whole sign-off (r27); the routing of nets that the
router moved beside the destroyed ones, which sign-off counts as rerouted.
