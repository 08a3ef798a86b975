=====================================================================
r36: Spares before the tree, revision A's pins and the routed ECO
=====================================================================

With the handshake fixed (r35), the grade still lacked three things that its layout must have: the 83 spare groups
of release 1.2 with flops that the clock tree is built for, every pin where revision A has it, and a last repair
of the violations left on the routed database. Each was found wanting by the grade's own checks
(``make fast_checks``) or by sign-off's slack check, and each change below went into the flow with the reason in
its comments. Runs on commits b06fd47 to 76d1a9f, 8 threads, figures from the layout tool unless named otherwise.

Spares
======

=====  ====================================================  ===============================================
Try    Change                                                Result
=====  ====================================================  ===============================================
1      Groups fixed in free sites at the floorplan, before   Wirelength of the first global placement +4.4%
       placement (obstacles on a 20 um grid)                 (684 against 655 mm), slack at global routing
                                                             -141 ps against -28 ps without spares
2      Groups placed after legalization, ties, flops put     -28 ps at global routing; 85 groups. Fill failed:
       into the chains by detour cost, channel rows          23 moved spare cells under a blockage
       blocked against hold repair
3      Blockages of the channel rows removed after the last  Sign-off hold -1.4 ps at a macro input that the
       hold repair                                           keep-out move had shifted
4      Spare flops of the north band moved to the nearest    Clock slew 78.8 ps at typical on
       register's leaf after the tree                        ``spare_083_flop`` (82 um stub), limit 60 ps
5      Each flop takes the clock of its nearest register;    No lone leaf left, clock slew 52.0 ps at typical
       grid points with no register within 25 um skipped     (worst ``g_walker[1].u_walker.group[913]``)
6      Keep-outs measured between boxes, as the check does;  Channel gaps within 25.2 um (limit 30); every
       channel walked so that no gap exceeds the pitch;      spare item passes, 86 groups, 8 control flops
       control registers mark their nearest spare flop
=====  ====================================================  ===============================================

Placed as fixed obstacles before the first global placement, the groups lengthened the wiring by 4% even without
connections (a run with the groups' cells unconnected read 683 mm), so they now come in after placement in free
sites (``flow/spares.tcl``), still before the tree, and the tree builds leaves for their flops. In the way channels
the floorplan keeps room for them with placement blockages that ``spares.tcl`` removes before it places them.
Credit-counter logic stood in one channel (x 149.7 um) and barred 20 um of it, so the channel groups are placed by
walking along the stretch, each within 26 um of the last where possible and 30 um at most, backing up one group
where needed. The rows that a channel group holds stay blocked against hold repair until the routed ECO, the last
hold repair, and ``flow/spare_keepouts.tcl`` moves any group that ends within 10 um of a handshake or credit
cell or in a channel row with a macro-input hold buffer (14 groups at global routing, 3 at the ECO).

A spare flop in the north-west of the walker strip, where no register stood within 40 to 80 um, got a clock leaf
of its own from the tree builder, which the spare check rejects. Hanging it on the nearest register's leaf put an
82 um stub on that leaf. The grid points with no register within 25 um (9 of them) now take no group: their flop
would have no leaf among registers. ``flow/spare_nets.tcl`` still moves a spare flop whose leaf or scan enable net
serves no register; after the last change it moved no clock pin, and 6 scan enable pins at global routing.

The grade holds 86 groups (94.0 um2, 0.14% of the core), one of each of the twelve cells of release 1.2, against
the 83 of release 1.2. The spare check on the routed grade::

   PASS spare_groups             86 groups, minimum 83, 0 not of the 12 cells
   PASS spare_flops              86 flops, 78 core and 8 control, in 16 chains, 0 wrong
   PASS spare_keepouts           0 cells below y 21.00 um, 0 within 1.0 um of a macro, 0 within 10 um of 64
                                 handshake or 105 credit cells (nearest 10.04 um, ...), 0 in 495 channel rows
                                 of 8 channels with a hold buffer
   PASS spare_control_reach      233 control registers, 8 free control spare flops, farthest 113.3 um
   PASS spare_channel_pitch      16 of 16 slices in 8 channels, 3 to 4 groups each, largest gap 25.2 um

Pins
====

The first full pin comparison against revision A found 613 of 907 pins moved: the pin placer spreads the pins of
each edge by the netlist, which the grade changes, and 26 pins went between the west and north edges. The grade's
floorplan now places every signal pin from ``fast/pins_revision_a.tsv``, written by ``scripts/pin_table.py`` from
revision A's routed DEF of release 1.0 (``make fast_pin_table``; the ECOs kept the pins). ``make
fast_compare_pins`` then finds 907 of 907 pins, the outline and the 36 macros identical.

Routed ECO
==========

The layout tool's own timing, with parasitics extracted once in a session of two corners, read hold at -52 ps on
a scan link where sign-off read +2 ps. Written out and read back for each corner, the same extraction read within
2 ps of sign-off, and ``flow/eco_timing.tcl`` times the routed database that way. It repairs hold only, with
4 ps of margin and no downsizing, locks every unchanged cell through legalization, reroutes the nets of new and
changed cells and checks antennas, as stage ``5_4_eco`` between antenna repair and fill.

A first version also repaired setup. On the routed database it read the request ports 25 to 40 ps below
sign-off, resized 11,996 cells (4,951 down, 5,907 to another Vt), rerouted 21,345 nets and left the slack where it
was, so setup repair was taken out. The hold-only ECO of the record layout added 121 delay cells and rerouted 303
nets. Sign-off's slack check on the layouts before and after::

   before (fast_r8):  fail hold/func/FF: -0.001429 ns, u_maintenance.mop_data_word[28] to u_data_way_5 wd_in[28]
   after (fast_r19):  PASS  slack  39 of 39 items passed
                      figures: period_ns=0.8 setup_slack_ns=0.014536 hold_slack_ns=0.008132

Not checked
===========

Tries 1 to 4 were judged on the layout tool's timing and the own checks only. The spare groups' reach is reported
by the spare check but bound only by the channel pitch.
