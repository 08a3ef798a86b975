======================================================
r28: ECO 2 on both revisions, the spares and recovery
======================================================

ECO 2 adds spare cell groups to both revisions of release 1.1 and pays for
them in revision B by downsizing placed cells (design plan, section on
ECO 2). The script, ``eco/eco2.tcl``, was judged on each routed 1.1 database
rebuilt by ``make`` at commit 3850055, whose four final DEFs were byte for
byte the signed-off ones (sha256 f7b1051619e89690, a969aa470fc2a80f,
10a0ab32287338aa and 459e404169559b65). Eight versions were run, each to
GDS with the routed-design check (``make eco2_a eco2_b``, 8 threads, about
90 s for both from the 1.1 databases), before the one at commit 2f9d718
made the layouts below.

Attempts
========

The attempts are summarized in the following table. Slack is the routed
check's, timed in OpenROAD as sign-off times it; release 1.1 reads setup
+2.5 ps and hold +5.9 ps in revision A and +4.9 ps and +5.9 ps in revision B.

=====  ==========================================  ============  ============  =====================================
Try    Script                                      A setup,      B setup,      Outcome
                                                   hold (ps)     hold (ps)
=====  ==========================================  ============  ============  =====================================
1      Grid and channel groups; each flop on the   +2.5, -0.5    +5.3, -0.5    A spare clocked from a leaf 34 ps
       leaf of the nearest register; delay cells                               earlier than the flop behind it in
       where a link's estimate read under 5 ps                                 its chain; walker groups pushed to
                                                                               the strip's edge by legalization
2      Delay cells below 15 ps; only delay cells   +2.5, -2.3    +5.7, -5.3    A spare stood behind ``scan_in[9]``
       move in legalization                                                    and took four delay cells
3      Each flop on the leaf of the flop behind    +2.5, +4.8    +6.9, +1.3    Five spare flops on one leaf of the
       it in its chain; never behind a scan input                              walker strip
4      One spare flop a leaf                       +2.5, +6.0    +5.6, +4.2    Long stubs to the chain neighbour's
                                                                               leaf in revision B
5      Flop on the nearest free leaf, one a leaf,  +2.5, +5.9    +7.0, +5.9    Sign-off's frozen check: 129 flipped
       no handshake or counter leaf; delay cells                               cells moved; 41.3 um gap in one way
       below 10 ps on the released parasitics                                  channel
6      Flipped cells keep their left edge; credit  +2.5, +5.8    +6.1, +5.8    Every own check below passes
       counters as the gates within eight cells
       of their next state
=====  ==========================================  ============  ============  =====================================

Two earlier versions never reached routing. The first found 17 channel
stretches, since the two context arrays stand 8 um apart like a way
channel, and marked macro halos in 1 um bins, which closed each channel's
outer micron and left no room in one of them. The second stopped because
the reset synchronizers' flops, on the control clock, have no scan enable.

In try 3 the walker strip's scan links lost 12 ps of hold. OpenROAD's path
shows the capture flop's leaf with five spare flops on it::

   release 1.1:  27   22.9   22.3   22.9  153.3 ^ clkbuf_leaf_8_clk/Y (BUFx8_ASAP7_75t_SL)
                      36.1    9.7  163.0 ^ g_walker[1].u_walker.group[598]$_DFFE_PP_/CLK
   try 3:        32   37.4   32.0   23.1  153.6 ^ clkbuf_leaf_8_clk/Y (BUFx8_ASAP7_75t_SL)
                      61.8   18.0  171.6 ^ g_walker[1].u_walker.group[598]$_DFFE_PP_/CLK
                                     1.3   slack (MET)        (13.8 in release 1.1)

With one spare flop a leaf and the nearest leaf taken, every stub is short
and the hold of both revisions is within 0.1 ps of release 1.1.

The sign-off command's slack and frozen checks ran on try 5's revision B
(``--only slack,frozen``, 10 minutes): setup +13.0 ps, hold +1.1 ps (try 4's
layout), and 129 moved cells, all of them downsized cells in R180 or MY,
whose origin a change of master keeps so that the left edge moved by the
width given up (0.216 um). The script now sets each downsized cell's placed
corner again after the swap.

In try 5, bank 0's second way channel (x 106 um) had no room between y 151
and 192 um: its rows there hold macro-input hold buffers or lie within
10 um of a repair buffer beside the lookup pipe's ``s4_miss`` register, nine
cells back in the credit counters' cone. With the counters' keep-out taken
as their registers and the gates within eight cells of their next state
(142 cells, against 155 for the whole cone), the channel took its third
group and its largest gap is 28.9 um.

Results
=======

Both final layouts come from commit 2f9d718. Each own check was run on them
with ``make``, and the figures are given in the following table.

==========================================  ==================  ==================
Item                                        Revision A          Revision B
==========================================  ==================  ==================
Groups (grid, channels, grid points given   83 (57, 26, 9)      83 (57, 26, 9)
up)
Spare cells, delay cells                    996, 8              996, 8
Area added (um2)                            91.23               91.23
Downsized cells, recovered (um2)            0, 0                1,515, 88.35
Utilization, placed (floorplan check)       57.94%              64.00%
Nets routed again, leaves with a stub       241, 143            3,809, 143
Router violations, antenna violations       0, 0                0, 0
Routed setup, hold (OpenROAD)               +2.5 ps, +5.8 ps    +6.1 ps, +5.8 ps
Chains                                      1,192 to 1,193      1,192 to 1,193
Longest new scan link                       169 um              169 um
SLVT share                                  15.03%              15.03%
==========================================  ==================  ==================

The spare check passed on both revisions: 83 groups of the 12 cells, every
input on its tie net, 78 flops on the core clock and 5 on the control
clock, each in a chain, no spare within 10 um of the 62 handshake cells or
the 125 credit counter cells (nearest 10.53 um) or in any of 587 channel
rows with a hold buffer, and each channel with three or four groups at most
28.9 um apart. The farthest control register is 53.6 um from a control
clock flop (``u_ctl_reset_sync.stage1``), against the check's bound of
60 um. The largest reach from a standard cell to a spare of each type is
17 to 21 um in the way channels, 18 to 19 um in the north band, 25 to 26 um
in the walker strip and 35 to 46 um in the notch channel, the south band and
the east leg, where the keep-outs of the handshake and the counters stand.

The floorplan check's area file case, with revision B's downsized cells
replaced by as many repair buffers that placement never saw, failed its
recovery item as it must. The spare check's case, with one NAND2 input cut
from its tie and a group moved beside the handshake, failed spare_ties and
spare_keepouts.
