========================================================
r17: revision A with the clock and grid changes
========================================================

The flow ran from an empty build folder at commit 74e499c, which carries the
strengthened grid (r16), a buffer of its own for each SRAM clock pin, the
walker strip's rule against far-fed cells (commit 387c5c7), the replacement
unit's repeat filter that a fill ends (commit 6b44267), and the resets held
inactive in scan shift. The whole sign-off then ran on it with ``--record``.

Sign-off's run on r15 had failed clocks, electrical, slack (shift mode),
structure, crossings, gatesim and ir. The causes and fixes were these.

* Clock slew at the typical corner, 112 ps on 215 register clock pins
  against 60: SRAM clock pins of 25 fF each hung on register leaves. Each
  SRAM now has its own BUFx8 fed from the nearest leaf's input.
* Data slew of 0.62 ns on 115 pins: repair buffers fed from the miss handler
  were pulled 140 um into the walker strip. Cells fed from more than 30 um
  east of the strip now stay out of it.
* Shift-mode setup of -2.6 ns from ``rst_n`` to ``req_ready``: the reset's
  one-period bound met the 3 ns tester budget. The resets are held inactive
  in shift.
* Structure and crossings: the constant burst outputs, the ignored input bits
  and the reset crossings are listed with their reasons.
* Gate-level simulation of the control run on the routed netlist: the bench
  raised scan enable with test mode, which shifts the chains of a netlist.
* Static drop 3.53% on VDD: the grid of r16.

The flow's own checks on this layout gave::

   PASS flow_setup_slack               worst setup slack 2.5 ps, total 0.0 ps at the slow corner
   PASS flow_hold_slack                worst hold slack 5.9 ps, total 0.0 ps at the fast corner
   early_ir: PASS VDD  2.13% of 0.7 V (14.9 mV), limit 3.0%, 352 feed points
   early_ir: PASS VSS  2.05% of 0.7 V (14.4 mV), limit 3.0%, 448 feed points
   PASS slvt_share 15.18% of 94546 standard cells are SLVT, limit 28.0%
   SCAN PASS 16 chains

==================================  ===========  ===========
Figure                              r15          r17
==================================  ===========  ===========
Cells after synthesis               81,384       79,685
Setup slack, slow corner (ps)       +7.8         +2.5
Hold slack, fast corner (ps)        +6.2         +5.9
Layout tool's slack after the tree  -35.7        -37.9
Hold buffers inserted               3,183        2,546
Router violations                   0            0
Cells, fill and taps aside          93,970       94,546
SLVT share                          8.5%         15.2%
Utilization of the L core           57.8%        57.8%
==================================  ===========  ===========

Global routing left 82 gcell edges over their adjusted capacity, all with
free tracks. The flow took 4 min 55 s on 8 threads to GDS and pictures.

1. Sign-off
===========

The whole sign-off ran on this layout with the configuration of commit
8851ee5, on 4 threads, in 56 min 56 s, and wrote runs/signoff.csv::

   PASS  slack        39 of 39 items passed, 1012 s
   PASS  clocks       16 of 16 items passed, 2299 s
   PASS  electrical   13 of 13 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  gatesim      24 of 24 items passed, 2376 s
   PASS  drc          3 of 3 items passed, 3396 s
   PASS  mutants      2 of 2 items passed, 3402 s
   SIGNOFF PASS iommu-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack                         +3.8 ps (func, slow corner)
Hold slack                          +6.3 ps (func and shift, fast)
Setup slack in scan shift           +3.83 ns (slow corner)
ctl_clk latency SS, skew, slew TT   252 ps, 43.1 ps, 47.6 ps
Static drop                         2.65% (18.5 mV)
Power on the workload run           251 mW (SRAM macros 205 mW)
Synthesized cells                   79,649
Mutants                             29 of 30, 19 of 20 in control
Coverage                            99.6% of lines, 99.4% of branches
==================================  ==================================

Notes from the run: the DRC deck ran on 149 of the die's 744 windows, and
179,892 markers in 15 rules that stock blocks also break were not judged;
ASAP7 has no LVS deck, so the GDS's wires were traced to the cells' pins
without device extraction; one of 59,902 RTL compare points rests on 20,000
random cycles rather than a proof; the SRAM timing views are typical only,
so paths through them are estimates.

2. Worst paths
==============

The worst setup paths of the core clock at the slow corner and the worst hold
paths at the fast corner, in functional mode, are listed below as sign-off
timed them in the run above (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of its folder, tabulated by
``scripts/worst_paths.py``). The request handshake from ``req_page[0]``, the
bank select bit of port 0, to ``req_ready[2]`` binds setup: it is a
combinational port-to-port path, timed against the 340 ps budgets at both
ends. Hold binds on the SRAM write-data inputs, whose view is typical only,
so those slacks are estimates.

========================================  =========================================  ==========
Startpoint                                Endpoint                                   Slack (ps)
========================================  =========================================  ==========
req_page[0] (input port clocked by clk)   req_ready[2] (output port clocked by clk)        +3.8
rsp_ready[2] (input port clocked by clk)  u_req_port_2.credit_base[3]$_SDFF_PP1_          +14.5
rsp_ready[0] (input port clocked by clk)  u_req_port_0.credit_base[3]$_SDFF_PP1_          +15.0
req_valid[0] (input port clocked by clk)  req_ready[1] (output port clocked by clk)       +16.4
req_page[0] (input port clocked by clk)   req_ready[0] (output port clocked by clk)       +16.6

Arrival of the worst setup path, from the port's reference register (ns)::

                                 0.3400    0.6058 ^ input external delay
        1    3.2492    0.0185    0.0061    0.6118 ^ req_page[0] (in)
        6   10.3865    0.0164    0.0191    0.6309 ^ input263/Y (BUFx12f_ASAP7_75t_SL)
        2    2.6942    0.0179    0.0296    0.6605 ^ _111109_/Y (AND3x4_ASAP7_75t_SL)
        2    1.6541    0.0447    0.0225    0.6830 v _111113_/Y (AOI221x1_ASAP7_75t_SL)
        2    3.9940    0.0242    0.0367    0.7197 v _132345_/Y (AO21x2_ASAP7_75t_SL)
        1   10.4087    0.0208    0.0260    0.7457 v output582/Y (BUFx6f_ASAP7_75t_SL)
                       0.0215    0.0022    0.7480 v req_ready[2] (out)

=========================================  =========================================  ==========
Startpoint                                 Endpoint                                   Slack (ps)
=========================================  =========================================  ==========
u_maintenance.mop_tag_word[120]$_DFF_P_    u_lookup_pipe_1.u_tag_way_6.u_macro              +6.3
u_miss_handler.slot_valid[9]$_SDFFE_PP0P_  u_miss_handler.slot_valid[8]$_SDFFE_PP0P_        +7.0
u_miss_handler.dr_ppage[19]$_DFFE_PP_      u_miss_handler.dr_ppage[39]$_DFFE_PP_            +7.0
u_maintenance.mop_tag_word[47]$_DFF_P_     u_lookup_pipe_0.u_tag_way_5.u_macro              +7.0
u_miss_handler.entry_port[4][0]$_DFFE_PP_  u_miss_handler.entry_port[5][0]$_DFFE_PP_        +7.7

Arrival of the worst hold path (ns)::

                       0.0174    0.0024    0.1587 ^ u_maintenance.mop_tag_word[120]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.7337    0.0166    0.0314    0.1901 v u_maintenance.mop_tag_word[120]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5825    0.0081    0.0063    0.1965 ^ _082941_/Y (NOR2x1_ASAP7_75t_L)
        2    8.2539    0.0244    0.0158    0.2122 ^ max_cap41400/Y (BUFx2_ASAP7_75t_SL)
        2   13.1504    0.0382    0.0216    0.2338 ^ hold52866/Y (BUFx2_ASAP7_75t_SL)
                       0.0317    0.0062    0.2400 ^ u_lookup_pipe_1.u_tag_way_6.u_macro/wd_in[56] (fakeram_256x64)
