===================================
Karonga-IOMMU design review
===================================

.. sectnum::

Findings
========

The Karonga-IOMMU architecture plan was reviewed before design work by working concrete cases through it. Only
faults that could be shown with a failing case were reported. Findings R1 to R13 come from the first review, R14
to R18 from a second review of the plan as fixed. R19 to R21 were found while the revision B cut was built, and R22 to R25, with R21 again, by a review of the
revision B section of the plan against the requirements alone. R26 to R37 come from a review of the ECO 1 section of
the plan, against the requirements and the changed interface specification alone. S1 to S5 come from a review of
the ECO 2 section of the plan (spare cells, paid for by area recovery) against the requirements and the released
design alone. T1 to T3 come from a review of the ECO 3 section of the plan (a context-write interrupt made in metal
only) against the requirements, the changed interface specification and the released netlist. V1 to V4 come from a
review of the plan's section on the 1.25 GHz grade of revision A and its limits, against the requirements and the
released design alone. W1 to W4 come from a review of the plan's section on revision C, the rectangular outline, and
its draft limits, against the requirements and the released design alone, and C1 and C2 were found while revision
C was built. Each fix is part of the Karonga-IOMMU design plan.

The last column names the testbench run (``+test=NAME``), the Murphi models in ``model/`` or the layout run that
covers the finding. Section 2 gives the state of each finding in the design as built. The findings are listed in the
following table.

=====  ===============================  ========  ==================================  ===================================
No.    Failing case                     Severity  Fix, or reason for none             Covered by
=====  ===============================  ========  ==================================  ===================================
R1     Two ports on one bank, both      serious   ``req_ready`` is the bank grant,    ``+test=contention``, all four
       accepted on a registered ready.            combinational from every port's     ports on one bank with fills and
       The second hit is answered in              valid and page[0]. Pins go          invalidations in flight, every hit
       cycle 8, or 10 with four ports,            straight into S1, which leaves      at exactly 6 cycles. Placement run,
       and the path had seven                     six registers. The 12 pins are      ``req_valid`` to ``req_ready``
       registers.                                 grouped at the arbiter for the      path.
                                                  146 ps path.
R2     Random page[0] on four busy      serious   The sustained rate is defined       ``+test=workload`` (FIGURE
       ports gives 1.75 hits a cycle,             with each bank offered a request    ``hit_translations_per_kcycle``).
       short of 2,000 per 1,000                   every cycle. The random-traffic     ``+test=random``, rate checked
       cycles.                                    rate is stated as well.             against the stated figure.
R3     Secondary request 9 cycles       serious   Secondary requests take the AR      ``+test=walks``, interleaved beats
       after its last beat when four              register first. The loop is cut     of several walkers with primary
       walkers rehash while four                  to 4 cycles, and the figure holds   requests in flight (FIGURE
       start. The count was also one              while the AR register is free.      ``rehash_turnaround_cycles``).
       cycle short.
R4     Control clock phase set by the   serious   ``ctl_clk_en`` from the clock       ``+test=control``, master on the
       release of ``ctl_rst_n``. A                controller enables the control      control phase. Sign-off timing of
       master on the other phase has              clock gate through a register.      the ``csr_`` ports against
       1 ps for its 850 ps budget.                                                    ``ctl_clk``.
R5     A control strobe held across     serious   The core takes a strobe only in     ``+test=control``, every fault
       two core edges is taken twice,             the core cycle that ends on a       record read in order, commands at
       and a fault record is lost.                control edge.                       each phase.
R6     A lookup that read the set       serious   Misses match walk slots, queued     Both Murphi models.
       before a fill starts a second              or walking, and fill records. A     ``+test=walks``, bursts of
       walk, and the set ends with two            fill record stays matchable for 4   same-page misses with all walkers
       valid ways of one tag. With all            cycles after its write. A fill      busy and around each fill, one
       walkers busy, four misses to               overwrites a way that holds its     fetch sequence a page.
       one page take four walks.                  tag.
R7     Hits behind three merged walk    serious   A separate walk response queue,     ``+test=contention``, merged-miss
       responses on one port take 8               with hits first.                    completions mixed with hits on one
       cycles.                                                                        port.
R8     Walker strip of 36 x 200 um at   serious   Strip widened to 46 um, outline     Placement run, density map and
       61% before scan, tree and                  300 x 236 um, ports 2 and 3 in an   walker loop timing. Floorplan
       repair.                                    11 um channel by the notch. The     check script, region figures.
                                                  miss handler moves to the east
                                                  leg.
R9     32 macros at 2.7 W/mm2 over      serious   Feed points along the M9 straps     Early drop analysis on the
       the banks, a drop of about                 under each 16 um pad, and denser    floorplan with the macro powers.
       4.6% with one feed point a                 M8 and M9 straps over the banks.    Sign-off ir check.
       bump.
R10    The locked ceiling of 160,000    minor     None to the lock, which bounds      Synthesis run, cell count.
       cells allows far more than the             synthesis drift. 110,000 cells
       110,000 that sign-off fits on              is the working cap, and the
       this machine.                              estimate is 85,000.
R11    Replacement arrays unknown       minor     The reset sweep clears them.        ``+test=resets`` in the four-state
       after reset, so a victim can                                                   simulator, with fills after reset.
       be unknown.
R12    Saturated replacement updates,   minor     Fills take the array first and      ``+test=walks``, two fills into one
       and two fills into one full                write their own update. Queued      full set, the first not evicted by
       set choose the same victim.                updates are forwarded to the        the second (fetch count).
                                                  victim read.
R13    A walker held through its fill   minor     The walker hands its outcome to a   ``+test=walks``, walks completed
       and drain adds about 11 cycles             fill record and is free. It holds   per walker per round trip at a
       to each miss.                              only while all 4 records are busy.  fixed memory latency.
R14    Invalidation did not mark        serious   At invalidation start every walk    Murphi message model, with a
       queued misses or misses in S2              slot, queued or walking, every      variant that does not mark queued
       to S4. Such a miss walks the               fill record and every miss in S2    misses. Lookup pipe model.
       old table and refills the TLB              to S4 is marked. Marked walks       ``+test=invalidate``, a miss queued
       after the sweep.                           answer but never fill.              behind busy walkers while its
                                                                                      context and domain change.
R15    An old translation held in a     serious   Completion waits until every        ``+test=invalidate``, a hit held by
       response queue by a low                    request accepted before the sweep   a low ``rsp_ready`` across the
       ``rsp_ready`` leaves after                 ended has had its response taken,   invalidation. Murphi message
       completion.                                counted by epoch.                   model.
R16    Hits first lets a port that      serious   A walk response that has waited     ``+test=contention``, a miss on
       sends a hit every cycle hold a             16 cycles stops its port's          port 0 while port 0 sends a hit
       walk response forever.                     acceptance until it has left.       every cycle, answered within the
                                                                                      bound.
R17    The ``ctl_clk_en`` phase was     serious   High in every core cycle that       ``+test=control``, alignment of
       ambiguous by one core cycle,               begins on a rising edge of the      ``ctl_clk_en`` checked every cycle.
       which puts the master in                   control clock, shown with a         Sign-off timing of the ``csr_``
       antiphase.                                 waveform.                           ports.
R18    A toggle crossing reset in one   serious   None needed. Commands are           ``+test=resets``, each reset in
       domain alone makes a false                 one-control-cycle strobes reset     each cycle of a control-port
       command.                                   to 0 and qualified by the           transfer, after odd and even
                                                  registered phase, and the core      numbers of earlier commands.
                                                  ignores them in reset or sweep.
R19    Revision B's database shifted    serious   Revision B keeps revision A's       Pin comparison
       to its own origin moves every              frame. Its die runs from y 21 to    (``make compare_pins``), sign-off's
       cell and pin by 21 um, so the              240 um, and the integrator places   frozen check against revision A's
       frozen comparison counts every             it 21 um higher than revision A.    DEF, ``cells_moved`` goal.
       cell as moved and no pin
       compares equal.
R20    The four rows between the        serious   The cut moves those cells up by     Runs r18 to r20: S1 input paths
       strip and revision B's core                four rows and frees the cells of    timed at the slow corner after
       edge (y 21.06 to 22.14) hold               the first 5.4 um above the edge,    each cut, and the pin
       512 cells of the S1 input                  which are legalized and then        comparison's moved-cell count.
       paths. Legalized alone into                improved for wire length. About
       the dense rows above, they                 3,500 cells move, against the
       spread the paths and cost up               plan's estimate of 2% and the
       to 20 ps at the slow corner.               limit of a quarter.
R21    Six VSS pads of the bump row     serious   M9 straps at half pitch from the    Early drop of revision B at its
       at y 22.5 straddle revision                core edge to y 85 um, and two       bumps (``make early_ir_b``).
       B's south edge and belong to               more M6 pairs across each           Sign-off ir check of revision B
       the neighbour, which leaves 22             replacement array. The bump array   (r19).
       VSS pads and the south band                is the chip's and stays.
       50 um from its nearest VSS
       pad. Sign-off read 3.34% on
       VSS.
R22    An abstract of revision B        serious   The integration notes give the      Pin comparison in the common
       written in the common frame                abstract of revision B its origin   frame. The abstract is read
       claims the neighbour's strip               at its south-west corner (LEF       into OpenROAD and placed at a
       (SIZE 308 BY 240), or, placed              ORIGIN 0 -21), placed 21 um         chip point (r23).
       21 um higher, puts every pin               higher than revision A's.
       21 um off.
R23    The plan said revision A         minor     The plan states the region's true   Floorplan check of both
       reserves the strip and that                extent, the 512 cells above it,     revisions. Pin comparison's
       under 2% of cells move, but                the 21.06 um of core given up and   moved-cell count.
       the region ends at y 21 and                the measured 3.8% of cells moved.
       the cut moves 512 more cells
       and gives up 21.06 um of core.
R24    The request pins stand 21 um     minor     The plan states the distances in    Routed slack of revision B in
       below the arbiter's first row              both revisions and gives revision   OpenROAD, and sign-off's slack
       in revision A, not within                  B's figure for the handshake.       check of revision B.
       15 um, and revision B changes
       the handshake path with no
       figure given.
R25    Revision B has no placed         minor     The floorplan check of revision B   ``make check_floorplan_b``.
       database, so its 64% is                    counts revision A's placed content
       computed, and its routed                   over revision B's core, as
       database reads 65.3%.                      revision A's target counts its
                                                  placed design, and prints the
                                                  routed share beside it.
R26    A hit-path fault right after a   serious   None needed: the miss record        ``+test=control``, hit-path
       miss of the other access type              register is loaded in every cycle   permission faults on a read and a
       takes the miss's type if the               with the record's other fields, as  write. Equivalence proof of each
       miss record register loads only            the plan now states.                routed netlist against the
       on misses.                                                                     patched RTL.
R27    The shared entry selects take    serious   Accepted. The drain keeps no        Paths before and after
       one more input each, so the                index of the entry it takes, and    (``make eco1_paths``): 0.0 ps in
       drain paths from ``wq_ready``              an entry can be allocated again at  revision A, -1.5 ps in
       lose slack.                                the edge after it is taken, so the  revision B. Listed as a
                                                  bit needs the same selection.       weakness.
R28    "Untouched" has no pass          serious   ``make eco1_paths`` times both      ``make eco1_paths``, and its case
       criterion, and the frozen                  groups before and after as sign-    ``make eco1_paths_case``.
       check looks at no wire or                  off times them and fails if the
       slack.                                     handshake loses over 0.5 ps.
R29    No bench or model change         serious   The plan names the bench patch;     ``eco/eco1_tb.patch`` and the four
       planned, so every mutant of the            it predicts ``FAULT_INFO`` on       planted faults in the ECO's
       new logic survives.                        every record it reads.              sign-off configuration.
R30    Nearest link first can leave a   minor     A pair is taken only while the      Floorplan check (chain balance),
       shortest chain without a new               flops left can still give every     scan shift simulation of every
       flop (1,186 to 1,188).                     shortest chain one.                 chain of both patched netlists.
R31    A copied cone may hold a net     minor     The equivalence proof of the        ``make equivalence_eco1_a`` and
       that carries the old bit with              routed netlist against the patched  ``_b``, and sign-off's equiv and
       another data bit.                          RTL decides the copy.               rtl checks.
R32    Copies keep their originals'     minor     The patch's area is summed from     Floorplan check of both patched
       sizes and could exceed revision            its cells and checked at 64.0%.     revisions (18.2 um2, 64.0%).
       B's 22.6 um2 of room.
R33    A leaf net with a new sink       minor     Clock nets are not repaired, and    Sign-off's frozen (clock tree) and
       could be buffered or resized.              the check compares each new flop's  clocks checks of both patched
                                                  clock root with its neighbour's.    revisions; ``make eco1_clock_case``.
R34    Fill removed everywhere could    minor     Fill and decap are not counted by   Sign-off's ``cells_moved`` figure
       count as moved cells.                      the placement check, and every      (0 in both revisions).
                                                  released cell is locked.
R35    Bit 4 read by its own tree       minor     None needed: every head field is    Equivalence proof; the bench's
       could come from another record             read in the same cycle from the     pops with reads at each phase.
       than the rest of the word.                 same read pointer, without a head
                                                  register.
R36    No action planned if a new path  minor     The copies start on the gates they  Routed slack of each new register
       fails setup.                               copy, which took the drain bit      before and after (``make
                                                  from -22.2 to +41.6 ps (r25).       eco1_paths``).
R37    Integrators need the register    minor     The integration notes give the      Integration notes, section 12.
       names, the views per revision,             change, the empty-log value and
       the empty-log value and the                ``ID`` (0x00000204 in both
       ``ID`` value.                              revisions).
S1     Revision B cannot pay for its    serious   Recovery counts only as the drop    Floorplan check of both revisions
       spares: 90 groups take 98 um2              of a placed cell below its size in  with the area file (r28), and its
       against 4.4 um2 of room, and a             revision A's placed database, and   case that offers repair buffers
       repair buffer downsized after              the floorplan check credits each    added after placement, which it
       placement frees nothing in the             cell itself from the area file.     rejects.
       count, so B reads 64.16%.                  Revision A gets none.
S2     About 100 unchained spare flops  serious   Every spare flop is stitched into   Floorplan and scan check, spare
       fail the scan check, and a                 the chains, lengths within one, D   check and scan shift simulation of
       spare used by a fix would be an            tied low; ``logic`` is left out of  all 16 chains on both revisions
       unscanned functional flop.                 the frozen keep, and equivalence    (r28).
                                                  proves the function.
S3     A 0.5 ps bar on worst slack      serious   Only touched nets are rerouted,     ``make eco2_paths`` and sign-off's
       fails in B: ECO 1 moved B's                leaves keep their wires and gain a  slack check on both revisions (r28,
       worst path by 1.0 ps with 1,450            stub, groups keep 10 um from the    r29).
       rerouted nets, and recovery                handshake and the credit counters,
       reroutes thousands.                        no recovery in A; bars of 0.5 ps
                                                  in A and 2 ps in B.
S4     A core clock spare flop on an    serious   The groups nearest the control      Spare check: each flop's domain and
       AXI4-Lite path must arrive by              registers take a flop on the gated  the reach from each control
       827 ps after a launch in the               control clock.                      register to a control flop (r28).
       middle of a control cycle, a 24
       ps miss, and samples twice per
       control cycle.
S5     The way channels run 85 um       serious   Groups in channel rows without      Spare check: largest gap along each
       unbroken; with hold-buffer rows            hold buffers, at least one every    channel and reach by region on both
       barred a comparator is 43 um               30 um.                              revisions (r28).
       from any group.
T1     The change needs about 46        serious   Every term is qualified by          Proof of the spliced list against
       spare cells, not twenty, and               ``write_go`` or ``ar_held`` and     the patched synthesis on both
       a clear of bit 3 decoded                   the reset; the change is written    revisions, and its swapped-read
       without ``write_go`` stands                as a cell list, spliced into each   case; bench run ``ctx_irq``
       after a write of 0x8 to 0x060,             1.2 netlist and proved before       (clear then a second completion,
       clearing every later                       layout; 55 spares of nine groups;   read held across a completion) and
       completion.                                no cell is added if it does not     the standing-clear fault.
                                                  fit.
T2     The netlist has no enable net    serious   The enable is built from the write  ``make eco3_dry`` on both 1.2
       on ``irq_enable`` and no single            strobes; the reset is the copy      databases, its renamed-register
       control reset net, two nets the            that synthesis built from           case, and the proofs with
       plan taps.                                 ``stage2``, ``test_mode`` and       ``test_mode`` free.
                                                  ``ctl_rst_n``, found by that
                                                  structure; every tap is a named
                                                  register pin, and the script stops
                                                  on a missing one.
T3     An xp33 spare reaches the slew   serious   No xp33 net longer than 40 um; the  The script's table of each new
       limit at about 9 fF (50 um),               four spans from the north band run  net's driver and routed length,
       while the change spans 120 um              on spare ``BUFx2`` repeaters,       which fails a net over the limit;
       or more.                                   counted apart from any hold fix.    sign-off's electrical check at the
                                                                                      slow corner; the path table.
V1     The grade cannot meet 58%        serious   58% fixed revision A's outline at   The floorplan check on the grade's
       utilization in revision A's                RTL freeze; the grade keeps the     placed and routed databases
       outline: release 1.0's content             outline, which binds, and its       against the outline at 64%; the
       with the spares leaves 59 um2,             utilization is a result, routed     area table of the first run and of
       and the 1.3 RTL adds about                 without overflow with revision B's  the record layout (r34, r37).
       1,000 cells.                               64.00% as the ceiling.
V2     Spares placed before the tree    moderate  Spare flops are sinks that the      The spare check on the grade's
       cannot be held to keep-outs                tree is built for; channel rows of  routed database; the clock slew
       that depend on cells added                 the groups are blocked against      trace at each corner (r36, r37).
       after it (hold buffers, the                hold repair, and a step after the
       handshake's late moves).                   last hold repair moves a group
                                                  that breaks a keep-out.
V3     S3's margin at 800 ps counted    moderate  S3 is a class of its own in the     The first run's count by class,
       the uncertainty twice and                  first run's count, read from        with S3's worst path (r34).
       used a superseded floorplan.               sign-off, with the SRAM clock
                                                  advance and the array placement as
                                                  its fixes.
V4     The early drop analysis would    minor     The analysis reads the grade's      The grade's early drop run reports
       run with release 1.0's macro               macro powers (2.66 and 0.43 mW).    91.3 mW for the 36 macros (r37).
       powers.
W1     The static drop at the           serious   C's grid is revision A's with       Sign-off's power and ir checks on
       replacement arrays, scaled by              revision B's two additions in the   C's first routed layout, with the
       pad count alone, would exceed              flow's grid script (half-pitch M9   worst point of each rail named
       3%: C's south band lies 21 um              from the core edge to y 60 um, two  (r39), and on the record layout
       lower than revision A's, 27 to             M6 pairs across each replacement    (r40).
       43 um from the VDD row, with               array); the arrays stand under the
       10% (VDD) and 17% (VSS) more               VSS row; the current per pad is
       current per pad.                           stated for both rails.
W2     The early drop analysis is too   moderate  The early analysis is aimed at      The run records give the early
       far from sign-off (0.5 to 0.7              about 1.8% per rail and the grid    and sign-off drop of each rail side
       point below on VDD in A and the            is settled with sign-off's power    by side (r39, r40).
       grade, 0.5 above in B) to judge            and ir checks on the first routed
       a 2.5% goal.                               layout.
W3     Revision B's strip keep-out      minor     The strip rule does not apply to    The spare check on C's routed
       carried into C's spare rules               C; only the 10 um keep-outs around  layout reports the south band's
       would bar the whole south band,            the handshake and the credit        reach; ``make c_check_spares_case``
       so the arbiter, S1, the port               counters remain.                    applies the strip rule to C and
       buffers and the maintenance                                                    must be refused (r40).
       unit would get no group.
W4     C's floorplan check had no       minor     The ceiling is 67% placed, global   The floorplan check on C's placed
       utilization ceiling or overflow            routing must end without overflow,  and routed layouts; the first run's
       criterion at 66%.                          and the count of gcell edges over   congestion record beside revision
                                                  adjusted capacity is recorded       A's 82 and revision B's 560 (r39,
                                                  beside revision A's and B's.        r40).
C1     Revision B's M6 pairs across     serious   Each pair moves along its array,    The routed check's router item and
       the replacement arrays, drawn              one site row at a time, until it    sign-off's drc and routing checks
       at C's array height, overlap a             clears every core M6 strap.         on the record layout (r40).
       core M6 strap of the other
       rail: two VDD-to-VSS shorts
       in the first run.
C2     Traced eight cells back, the     moderate  C's keep-out leaves out the         The spare check on C's routed
       credit counters' keep-out                  reset's distribution; the spare     layout, which counts the cells
       reaches the reset's root                   check applies the same rule.        left out, and its case with a
       buffers in a way channel of                                                    spare gate beside a credit
       bank 1, and no group fits                                                      counter register (r40, r41).
       within 30 um there.
=====  ===============================  ========  ==================================  ===================================

State in the design as built
============================

The testbench runs named above are all in the sign-off configuration's run list, and every run passed in Verilator
on the RTL and on both routed netlists in sign-off's whole runs of both revisions (r21, r22). The Murphi models ran
to completion without error (Karonga-IOMMU protocol models, section 3). Layout runs are recorded in ``runs/``. The
state of each finding is given in the following table.

=====  =================================================================================================
No.    State
=====  =================================================================================================
R1     Every hit in the contention run took exactly 6 cycles. Sign-off times the request handshake at
       +3.8 ps at the slow corner in revision A and +15.2 ps in revision B.
R2     The workload run measured 2,000 hit translations per 1,000 cycles, and the random run 1,747.
R3     The rehash turnaround was 4 cycles in every run where the address channel was free.
R4     The control run checks ``ctl_clk_en`` against the master's clock in every cycle. Sign-off's timing of
       the ``csr_`` ports against ``ctl_clk`` passes in both revisions.
R5     The control run reads every fault record in order and issues commands at each control phase.
R6     Both Murphi models pass. The walks run checks one fetch sequence for each page in bursts of same-page
       misses.
R7     The contention run mixes merged-miss completions with hits on one port at exactly 6 cycles.
R8     The outline grew to 308 x 240 um with a 77 x 80 um notch for 58% utilization at four walkers (r06). The
       46 um walker strip holds the walkers and the read port, and the floorplan check passes every rule.
R9     The early drop analysis at the assumed bumps read 3.40% on VDD and 3.51% on VSS (r14), because the way
       channels between stacked arrays had one M5 strap pair. With two strap pairs in each channel and a
       denser M7 and M8 it reads 2.13% and 2.05% (r16), and sign-off reads 2.65% on VDD in revision A.
R10    Synthesis gives 79,649 cells at four walkers (r17), under the working cap of 110,000.
R11    Every run checks in the four-state simulator that no control output is unknown after reset, and the
       resets run fills after each reset.
R12    The walks run fills one full set twice and checks by fetch count that the first fill stays.
R13    The walks run measured 0.836 walks per walker per round trip at a 44-cycle round trip.
R14    Both Murphi models pass with marking of queued misses and misses in S2 to S4, and the broken variant
       without it fails. The invalidate runs pass.
R15    The invalidate runs hold a hit behind a low ``rsp_ready`` across an invalidation and pass.
R16    The contention run checks on every port that a waiting walk response stops its port 16 cycles after it
       could first leave.
R17    The control run checks the alignment of ``ctl_clk_en`` in every cycle.
R18    The resets run applies each reset in each cycle of a control transfer after odd and even numbers of
       commands, and passes.
R19    Sign-off's frozen check passes against revision A's final DEF, the pin comparison finds every west,
       north and notch pin and every macro identical, and 3,597 cells (3.8%) moved (r20).
R20    With the band freed and improved, the S1 input paths keep revision A's slack, and revision B's worst
       setup slack is +13.3 ps at the slow corner (r18, r20).
R21    Sign-off's drop in revision B is 1.55% on VDD and 2.14% on VSS (r19, r20).
R22    Revision B's abstract has SIZE 308 BY 219, ORIGIN 0 -21 and its obstructions over its own outline,
       and read into OpenROAD and placed at a chip point it lands with its south-west corner there (r23).
R23    The plan gives the region's extent, the 512 cells above it and the measured share of moved cells.
R24    The plan gives the distances of both revisions, and sign-off times the handshake at +15.2 ps in
       revision B.
R25    The floorplan check of revision B reads 64.0% placed and 65.3% routed, against 57.8% placed and
       59.0% routed in revision A.
R26    Both patched netlists are proved equivalent to the patched RTL, and the patched bench's control run
       checks hit-path permission faults on a read and on a write (r25, r27).
R27    Revision B's drain paths from ``wq_ready`` lost 1.3 to 1.8 ps in sign-off's timing (r27); revision
       A's kept their slack. Listed as a weakness.
R28    The request handshake kept its slack to 0.1 ps in both revisions (r25), and sign-off times it at
       +3.8 ps in revision A and +15.2 ps in revision B, as in release 1.0 (r27).
R29    The patched bench passes all twelve runs on the patched RTL and netlists, fails on release 1.0's RTL,
       and catches the four planted faults (r27).
R30    The chains hold 1,187 and 1,188 flops in both patched revisions, and all 16 shift (r25).
R31    The equivalence proofs of both patched netlists and sign-off's equiv and rtl checks pass (r25, r27).
R32    The patch takes 18.17 um2, and revision B's placed utilization is 64.0% (r25).
R33    Sign-off's frozen check passes with only the 17 new flops excepted from the clock tree, and its clocks
       check passes (r27).
R34    Sign-off counts 0 cells moved in both patched revisions (r27).
R35    The equivalence proofs pass, and the patched bench reads ``FAULT_INFO`` after pops at each phase.
R36    Every new register meets setup by at least 39.1 ps and hold by at least 36.1 ps (r25).
R37    The integration notes, section 12, give the change for the integrator.
S1     Revision B downsizes 1,515 placed ``OAI22x1`` cells to ``OAI22xp5`` (88.35 um2), and the floorplan
       check reads 64.00% placed against 91.23 um2 of spares and delay cells; revision A reads 57.94%
       without recovery. The check rejects the repair-buffer case (r28).
S2     The 83 spare flops of each revision are chained, the chains hold 1,192 and 1,193 flops, and all 16
       shift (r28).
S3     Sign-off reads setup +3.8 ps and hold +6.8 ps in revision A (release 1.1: +3.8 and +6.3 ps), and
       +12.2 ps and +6.3 ps in revision B (+12.3 and +6.5 ps). The handshake keeps its slack to 0.1 ps in
       both revisions, and every downsized cell keeps at least 198 ps at the slow corner (r28, r29).
S4     Five groups, nearest the control registers in the north band, the notch channel and the east leg,
       carry a control clock flop. The control flops stand only where the control chain segment has room,
       and the farthest control register is 53.6 um from one (r28). Listed as a weakness.
S5     Each way channel holds three or four groups, the largest gap along a channel is 28.9 um, and the
       channels' largest reach is 20.9 um (r28).
T1     The list wires 55 spares of nine groups, every term behind ``write_go`` or ``ar_held`` and the reset;
       its splice is proved against the patched synthesis on both revisions, the swapped-read case is
       refused, and ``ctx_irq`` with the standing-clear fault covers the two cases (r30, r32).
T2     The dry run finds all 32 taps on both 1.2 databases and stops on a renamed register; the reset is
       the copy found by its structure, and the proofs with ``test_mode`` free pass (r30).
T3     The longest net of an xp33 spare is 28.0 um routed; four spare ``BUFx2`` carry 122 to 160 um; no
       hold fix was needed; sign-off's electrical check passes at every corner (r30, r32).
V1     The grade places 57.98% and routes 59.0% of the L-shaped core, against 57.78% and 59.0% for
       release 1.0. Global routing left 7 gcell edges at or one track over their adjusted capacity
       (release 1.0: 80), and detailed routing ended with no violation (r37).
V2     86 groups; every spare item passes on the routed grade, with no spare within 10 um of a handshake or
       credit cell and none in a channel row with a hold buffer; clock slew 52.0 ps at typical (r36, r37).
V3     Sign-off met every internal path of the first run, S3 included; only the handshake failed (r34).
       No SRAM clock advance or array move was needed.
V4     The grade's early drop reads 91.3 mW for the macros and 2.28% (VDD) and 1.76% (VSS) of drop (r37).
W1     Sign-off reads 1.96% on VDD at bank 1's replacement array and 1.46% on VSS at bank 0's on the first
       routed layout (r39) and the record layout (r40); the same layout with revision A's grid pattern reads
       3.01% and 2.25% (r40). Current per pad: 17.9 mA on VDD, 15.0 mA on VSS (design plan).
W2     Early and sign-off drop side by side: 1.86% and 1.96% on VDD, 2.61% and 1.46% on VSS on the first run
       (r39); 1.90% and 1.96%, 2.60% and 1.46% on the record layout (r40).
W3     The spare check on C's routed layout passes with 96 groups; the south band's reach is 24.2 to 24.9 um
       (revision A: 40.7 to 43.4 um), and the strip-rule case is refused with 144 spare cells below
       y 21 um (r40).
W4     The floorplan check reads 65.91% placed and 67.2% routed against the 67% ceiling; global routing
       ended without overflow with 11 gcell edges over adjusted capacity in the first run and 20 in the
       record layout, against 82 in revision A and 560 in revision B (r39, r40).
C1     The router left no violation on the record layout, and sign-off's drc and routing checks passed (r40).
C2     96 groups placed, none within 10 um of the handshake or the 100 credit cells; the case with a spare
       inverter 0.7 um from a credit cell is refused (r40, r41).
=====  =================================================================================================
