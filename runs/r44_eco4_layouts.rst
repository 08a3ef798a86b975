====================================================================
r44: ECO 4 on the four routed layouts, trials and the final script
====================================================================

``eco/eco4.tcl`` edits the routed databases of revisions A and B of release 1.3, of the 1.25 GHz grade and of revision
C, each rebuilt first in this build folder with its final DEF equal to ``runs/release_defs.sha256`` (ten ``OK``).
Trials ran the script alone in a scratch folder with 4 threads and timed the new ends in the layout tool with
placement parasitics; the layouts below come from the final script with 8 threads, routed by each layout's own
scripts. Slack figures in this record are the layout tool's, which reads the request handshake about 35 ps worse
than sign-off.

Trials
======

The trials and what each changed are given in the following table. The base figures are the layout tool's reading of
the released layouts: -6.0 ps on C and -24.9 ps on the grade.

=====  ============================================  =============================================================
Trial  Change                                        Result
=====  ============================================  =============================================================
1      Moves added to the counters' next state;      C: -39.6 ps at ``outstanding[8]`` (7 levels behind the core
       a core reset built from the synchronizer      reset, which reaches the counters through about 20 buffers),
       and the ports; gates amid drivers and loads   -36.6 ps at ``mem_rready`` (the new load on the reset tree's
                                                     root) and -24.1 ps at ``slot_domain[28][3]`` (the new load on
                                                     ``match_record_hit[0]``)
2      Moves where the count is read (RTL changed    C: -430 ps, grade -592 ps at the counters: ``walk_moved``
       to match); no reset copy; taps on every read  crossed 150 um to them, and its tap was placed before the flop
       register                                      it taps, at the die's corner
3      ``moved_late`` beside the counters (RTL);     C -6.1 ps, grade -25.0 ps, A's ``csr_rdata[8]`` -0.1 ps
       taps placed after the flops                   (behind ECO 3's weak spare OAI21)
4      The gates at ``csr_rdata``'s D pins stand     A +13.3 ps at ``csr_rdata[8]``; A, the grade and C route clean
       beside their registers
5      B, as 4, with no area recovery                Global routing left 647 of overflow to its passes; detailed
                                                     routing stopped at 145 violations after 10 rounds (20 min),
                                                     all at x 164 to 174, y 31 to 44 um, where both stale-slot
                                                     trees met
6      B: gates amid their drivers alone, and the    91 violations after 12 rounds (16 min), in the same place; a
       downsizing that pays for the patch's area     second routing call left 52
7      B: as 6, the stale-slot trees by the match    Overflow 528, then 66 gcell edges over; 0 violations in 114 s
       registers
=====  ============================================  =============================================================

In revision B the slot registers stand at x 130 to 134 um and the match registers at x 195 to 209 um, both at y 25
to 43 um, and the band between them holds the cells that the cut moved north; A has the same registers in the same
places and routes the same trees clean. Placed by the match registers, only the 32 stale bits cross that band. Only 2
of the 500 downsized cells stand in it.

Final layouts
=============

The final script gives the layouts of the following table.

=========================================  ===================  ===================  ===================  ===================
Figure                                     A                    B                    1.25 GHz grade       C
=========================================  ===================  ===================  ===================  ===================
Patch cells, flops, area before repair     289, 6, 29.48 um2    289, 6, 29.48 um2    289, 6, 29.48 um2    289, 6, 29.48 um2
Cells added by limit repair, hold cells    3, 0                 3, 0                 1, 0                 3, 1
Cells downsized, area recovered (um2)      0                    500, 29.16           0                    0
Nets routed again                          454                  2,167                453                  455
Router violations                          0                    0                    0                    0
Worst setup, layout tool (ps), before      -32.5                -20.8                -24.9                -6.0
Worst setup, layout tool (ps), after       -32.5                -20.9                -25.0                -6.1
Worst hold, layout tool (ps), after        +5.6                 +5.7                 +7.3                 +8.8
Utilization (check, target)                57.98% placed (58%)  64.00% placed (64%)  59.1% routed (64%)   65.96% placed (67%)
=========================================  ===================  ===================  ===================  ===================

The layouts of A, the grade and C were built twice from the same databases, the second time with the final script
after its last edit, which changes only B's placement, and gave the same final DEFs (A ``7c3abb2d``, grade
``ee1b9b09``, C ``5bb55485``); B's (``dfde948d``) comes from the final script.

Not run
=======

The routed hold repair of the grade and of C was not run again on the patched layouts: a trial of it found no hold
violation and its spare keep-out pass moved four of the grade's spare groups by 0.2 um, so it is left out, and the
patch pads its own ends. Setup repair was not run. The stale-slot trees of A, the grade and C stand amid their
drivers and loads, as the trials that met timing placed them.
