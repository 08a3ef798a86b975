=====================================================
r26: timing models that are never optimistic
=====================================================

The models of release 1.0 (r23) read hold on ``ctl_clk_en`` up to 7.5 ps optimistic against the routed block. The
cause was found and the model writing fixed on release 1.0's databases, revision A and B, in folders of their own
that link to the release databases (``make views_a VIEWS_A_DIR=...``, 4 threads, about 4 minutes a revision). The
unchanged recipe was run first and reproduced r23's tables exactly. The fix is in commit 3a7adfc.

Cause
=====

The hold end is the divider's phase register ``u_clock_divider.enable_q``, a plain register on ``clk``, and not the
clock gate or a register behind the control clock. The model's hold table equals the block's derated check (146.66
against 146.57 ps from the same 52.3 ps ramp), and the capture latency matches. The error lies in the data path. The
wrapper's driver sees the model pin with the port net's whole 21 fF lumped on it, and the model then adds the same
wire behind the pin once more (11.6 ps, with a slew of 91 ps at the first buffer against 77 ps in the block). The
path at the slow corner, falling input, is compared below.

=====================================  ==================  ==================
Item (ps)                              Routed block        Model in wrapper
=====================================  ==================  ==================
Driver to the first load               32.84 (RC net)      25.88 (lumped)
Pin to ``enable_q/D``                  104.95              119.48
Data path                              137.79              145.36
Hold slack                             85.44               92.94 (+7.50)
=====================================  ==================  ==================

Comparing every port and edge, rather than the worst path of each interface as r23 did, found a second error. The
model writer passes over the full adders' CON to SN arcs: ``rsp_ready[2]`` rise setup was written as 245.18 ps
against the timer's 250.80 ps, which equals 245.18 ps with those arcs disabled. That port was 5.9 ps optimistic at
the slow corner, where the worst-path table had shown 1.6 ps. Over all arcs of revision A's three models, 5,705 were
optimistic, most by under 0.6 ps.

Fix
===

The model step of ``flow/views.tcl`` now does three things.

1. The early delay of every input port's wire is left out of the model session
   (``set_timing_derate -early 0.0 -net_delay`` on the input nets), so hold no longer counts the wire twice.
2. After the model is written, every data input is timed again from an ideal edge without uncertainty, and a setup
   or hold table whose margin falls short of the timer's is raised by the difference. This raised the rise setup of
   ``rsp_ready[2]`` and ``rsp_ready[0]`` at SS (5.62 and 3.77 ps) and TT (1.68 and 1.46 ps).
3. Table lookups and the lumped port nets left up to 0.92 ps of optimism, so every check grows by a guard band of
   1.5 ps and every delay arc moves outwards by it. A 2.0 ps band left the request handshake at -0.0 ps through the
   model, and 1.5 ps was kept.

``scripts/port_table.py`` now compares every arc as well as the worst paths and fails on any optimistic one or on a
port timed on one side only. ``tests/cases/bad_port_timing.tsv`` holds an optimistic row and an unparsed one, and
``make port_table_case`` fails on both.

Before and after
================

The largest error over every arc of each interface on release 1.0's revision A is given below, model slack less
block slack, positive where the model is optimistic. Revision B agrees within 0.15 ps.

===================  =====  ================  ================  ================  ===============
Interface            Check  SS before/after   TT before/after   FF before/after   Most pessimistic
===================  =====  ================  ================  ================  ===============
Request inputs       setup  +0.39 / -1.26     +0.31 / -1.35     +0.24 / -1.45     -11.78
Request inputs       hold   +0.56 / -0.97     +0.47 / -1.07     +0.30 / -1.12     -15.04
``req_ready``        setup  -0.15 / -1.72     -0.13 / -1.70     -0.14 / -1.72     -1.96
``req_ready``        hold   +0.45 / -0.97     +0.35 / -1.08     +0.30 / -1.12     -1.49
``rsp_ready``        setup  +5.90 / -1.31     +1.92 / -1.42     +0.20 / -1.49     -15.34
``rsp_ready``        hold   +0.17 / -1.36     +0.11 / -1.43     +0.06 / -1.48     -1.87
Response outputs     setup  +0.12 / -1.45     +0.02 / -1.55     +0.00 / -1.57     -7.23
Response outputs     hold   +0.27 / -1.15     +0.15 / -1.28     +0.07 / -1.36     -1.62
AXI4 read inputs     setup  +0.24 / -1.41     +0.29 / -1.38     +0.21 / -1.48     -11.22
AXI4 read inputs     hold   +0.34 / -1.33     +0.22 / -1.46     +0.20 / -1.48     -8.20
AXI4 read outputs    setup  +0.33 / -1.25     +0.25 / -1.33     +0.18 / -1.39     -6.95
AXI4 read outputs    hold   +0.19 / -1.24     +0.13 / -1.30     +0.04 / -1.38     -1.62
AXI4-Lite inputs     setup  -24.70 / -26.35   -19.33 / -21.00   -16.37 / -18.06   -35.32
AXI4-Lite inputs     hold   -13.89 / -26.44   -10.53 / -21.07   -9.27 / -18.11    -36.60
AXI4-Lite outputs    setup  +0.91 / -0.67     +0.70 / -0.87     +0.47 / -1.10     -1.90
AXI4-Lite outputs    hold   +0.35 / -1.08     +0.13 / -1.30     +0.04 / -1.38     -1.98
``ctl_clk_en``       setup  -4.14 / -5.79     -4.65 / -6.31     -3.79 / -5.48     -7.34
``ctl_clk_en``       hold   +7.50 / -5.60     +7.03 / -6.10     +5.67 / -7.50     -8.28
===================  =====  ================  ================  ================  ===============

After the fix no arc is optimistic at any corner; the nearest is -0.67 ps in revision A and -0.66 ps in revision B.
Both revisions' views read back in OpenROAD with every item passing. The pessimism grew where the port wires are
long: the AXI4-Lite inputs' hold now reads up to 36.6 ps pessimistic (27.1 ps before), and the request handshake's
setup reads 0.5 ps through the model against 2.5 ps in the block.

Not checked: the models were timed only in the wrapper's context (a BUFx4 on every input, 10 fF on every output,
the reference latencies), and the 1.5 ps band covers the 0.92 ps measured there. The delay arcs were compared with
the timer only through the port timing. The reset, scan and test ports are outside the comparison and only took the
guard band. The views of both revisions with ECO 1, built with this fix, are in r27.
