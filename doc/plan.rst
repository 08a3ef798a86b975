=============================
Karonga-IOMMU design plan
=============================

.. sectnum::

Design
======

Karonga-IOMMU is the I/O translation unit of one host bridge. It is built as one flat level named ``iommu``, whose top
module has the same name, in ASAP7 at 1.175 GHz (851 ps). Four request ports look up a 4,096-entry, 8-way TLB held in
two banks selected by page bit 0. Each bank has its own lookup pipe with its own copy of the device-context array. A
miss is resolved by one of ``WALKERS`` walkers, which reads the hashed page table through the AXI4 read port and hands
the translation to the maintenance unit for the fill. The AXI4-Lite port carries invalidations, context writes and
the fault log on the control clock. What is seen at the ports and registers is given in the Karonga-IOMMU interface
specification, and is not repeated here.

The block was planned at about 80,000 synthesized cells and 36 SRAM macros. Its synthesized size at four walkers
(section 1.1) fits the sign-off flow in one level, so no partition is hardened. The outline in section 8 is fitted to
the placed area at four walkers.

Sizing parameter
----------------

``WALKERS`` sets the number of walkers. It is 4 in the built design and may be set from 3 to 10. Every other unit
and every macro is at full size from the first synthesis. The walk table and the pending buffer do not scale with
``WALKERS``. The synthesized sizes are given in the following table.

==========================================  =======  ========  =========
Netlist                                     WALKERS  Cells     Registers
==========================================  =======  ========  =========
First synthesis of the full RTL             8        96,817    22,820
Four walkers                                4        82,336    18,945
Request handshake changes, high effort      4        81,687
==========================================  =======  ========  =========

The first two rows give about 3,600 cells, 970 registers and 530 um\ :sup:`2` of cell area for each walker. Four
walkers come nearest the planned 80,000 cells, because three would give about 78,100 and five about 85,300. The
accepted range spans about 25,000 cells, up to about 103,000 at ten walkers. That is within the 110,000 cells that
the sign-off flow fits in one level on this kit, and far under the locked ceiling of 160,000.

Units
-----

The RTL has one module per file. SRAMs, clock gates and reset synchronizers are used only through their wrappers
(``sram_256x64``, ``sram_64x28``, ``clock_gate`` and ``reset_sync``). The units are listed below.

==================  ========  ==========================================================================
Unit                Copies    Function
==================  ========  ==========================================================================
``req_port``        4         Hit credit count and the port's enable
``bank_arbiter``    1         Round-robin ``req_ready`` and grant of each bank, pending count, S1 registers
``lookup_pipe``     2         Context read, tag and data read of 8 ways, compare, checks, classification
``replacement``     2         Tree pseudo-LRU state of one bank, with a queue of hit updates
``miss_handler``    1         Pending buffer, walk table, fill records, walker allocation and drain
``walker``          WALKERS   Hash, primary and secondary group fetch, 1,024-bit group register, 8 comparators
``mem_read_port``   1         AR register with secondary requests first, R register and beat routing by ID
``maintenance``     1         Reset sweep, invalidation, context writes, fills and the epoch counters
``rsp_port``        4         Output register, 8-entry hit queue, 4-entry walk response queue
``fault_log``       1         16-entry fault record queue with its overflow count (core clock)
``csr_slave``       1         AXI4-Lite subordinate, registers and interrupt (control clock)
``clock_divider``   1         Phase register and clock gate that make the control clock
``reset_sync``      2         Core and control reset synchronizers
==================  ========  ==========================================================================

Pipelines
=========

Cycles are counted from the cycle of a handshake (cycle 0). Edge k is the clock edge at the end of cycle k.

Hit path
--------

A request is accepted only in the cycle in which its bank grants it, which is a cycle with ``req_valid`` and
``req_ready`` both high (section 2.2). Nothing after the grant can stall a lookup, so every hit-path result reaches
its response port in cycle 5. The stages of bank b are given in the following table.

=====  ==========  ======================================  =================================================
Stage  Registered  Place                                   Content
=====  ==========  ======================================  =================================================
S1     edge 0      Bank arbiter, middle of the south band  Granted request with its epoch, or a maintenance op
S2     edge 1      Address registers inside the macros     Set (page bits [8:1]) to the 16 TLB arrays, stream
                                                           index to the context array
S3     edge 2      Channel beside each way                 Per-way hit and tag parity error, hit-gated data
                                                           ORed across ways, context word, multiple-hit flag
S4     edge 3      Lookup pipe                             Classification, miss record, fault record,
                                                           replacement touch
S5     edge 4      Transport east                          Result of the port (tag, physical page, status,
                                                           epoch)
S6     edge 5      Response port output register           Presented on ``rsp_*`` in cycle 6
=====  ==========  ======================================  =================================================

A way hits when its tag word is valid and its domain and page tag (page bits [35:9]) equal the context's domain and
the request's page. S4 classifies the lookup by the first rule that applies:

1. Context invalid or context parity error gives error (3).
2. A tag parity error in a valid way, more than one hitting way, or a data parity error in the hit gives error (3).
3. A hit without the permission that the access needs gives permission fault (2).
4. A hit gives success (0) with the way's physical page.
5. Otherwise the lookup is a miss and goes to the miss handler.

Responses other than success carry a physical page of 0. A response other than success writes a fault record at S4.

Acceptance and credits
----------------------

Each port has an enable, which is high when the core is out of reset and sweep, the port has a hit credit, at least
two pending entries are free and the port is not stopped by the starvation rule (section 2.3). Every term of the
enable comes from a register. A bank is open to an enabled port unless maintenance holds the bank in that cycle or an
enabled port ahead of it in the bank's round-robin order has a request on the bank. ``req_ready`` of a port is the
open signal of the bank that its page bit 0 selects, and the bank grants the port when its ``req_valid`` is high as
well. The port's own ``req_valid`` is left out of its ``req_ready`` to keep a gate off the handshake path (section
11.3), so ``req_ready`` can be high without a request.

Each port starts with 8 hit credits. A credit is taken at acceptance and returned when a hit-path response of the port
is taken at ``rsp_*``, or when the request is classified as a miss at S4. The pending count starts at 32. An accepted
request takes one pending entry, which is returned at S4 for a hit-path response and at the drain for a miss. Two free
entries are required because both banks can accept in one cycle. Acceptances arrive late in the cycle, so both
counts register them alone and take them off in the next cycle. The counts and their compares then come from
registers only, and the count seen in each cycle is the same as if the acceptance had been taken off at its own
edge.

Response ports and the starvation rule
--------------------------------------

Each response port has an output register (S6), a hit queue of 8 entries and a walk response queue of 4 entries. When
the output register is empty or taken, it loads the head of the hit queue, else the S5 result of this cycle, else
the head of the walk response queue. An S5 result that does not enter the output register goes to the hit queue.
Hits therefore never wait behind walk responses, and hits of one port leave in acceptance order.

A hit-path result is presented in cycle 6 when the port's previous response has been taken by cycle 5, and
otherwise in the cycle after that response is taken. Hits queued while ``rsp_ready`` was low therefore delay the
hits that follow them, and the queue shrinks only in a cycle that brings the port no new hit-path result.

Hits first could hold a walk response back for as long as the port keeps sending hits. When the head of the walk
response queue has waited 16 cycles, the port stops accepting requests until that response has left. The hits
already accepted arrive within 6 cycles and the hit queue and output register drain within 9, so the walk response
leaves within 31 cycles while ``rsp_ready`` is high. The hit latency is not affected, because the port stops at
acceptance.

The random-traffic hit rate follows from the bank grant. With four busy ports and random page bit 0, a port that is
not granted keeps its request, and the number of heads on bank 0 forms a Markov chain over 0 to 4 whose stationary
probabilities are 1/8, 1/4, 1/4, 1/4 and 1/8. All four heads are on one bank a quarter of the time, so the rate is
1.75 hits a cycle. Two hits a cycle need each bank offered a request every cycle.

Rehash loop
-----------

The loop from the last beat of a primary group to the secondary request takes 4 cycles against the limit of 6. No
stage may be added to it, so its timing is closed by placing the read port and the walkers together in the walker
strip. The cycles are listed below.

=====  ==========================================================================================
Cycle  Step
=====  ==========================================================================================
0      Last beat handshake, captured in the R register at the west edge (edge 0)
1      Beat written into the walker's group register (edge 1)
2      Eight entries compared, no-match result registered (edge 2)
3      Secondary request loaded into the AR register (edge 3)
4      ``mem_arvalid`` presents the secondary request
=====  ==========================================================================================

Both group addresses are computed and registered when the walker is started, so no arithmetic lies inside the loop.
Secondary requests take the AR register ahead of primary ones, which go in round-robin order. At most one last beat
arrives a cycle, so two secondary requests never meet. The figure holds while the AR register is free, because AXI4
does not allow a request held by ``mem_arready`` to be replaced.

Miss handling
=============

Walk slots and matching
-----------------------

The miss handler holds 32 pending entries, one for each accepted request that has not left through the drain, and a
walk table of 32 slots. A slot holds the domain, page, table base, table size and stale bit of one walk, and is
either queued or assigned to a walker. There are as many slots as pending entries, so a slot is always free.

A miss record from S4 is matched on domain and page in cycle 4 and the result is registered at edge 4. The first
match wins in this order: a fill record, whose result makes the new pending entry ready at once, then a walk slot, to
which the entry is linked, and otherwise a new queued slot. Misses of the two banks in one cycle never match each
other, because their page bit 0 differs. The oldest queued slot is given to the lowest free walker, one a cycle.

A miss record carries the domain, table base and table size that the context held when the request was looked up.
A walk therefore reads the table that the stream used at lookup time, even when it starts after a context write.

Walkers
-------

A walker computes both group indices and addresses from page and domain when it starts, as the interface
specification gives them (section 4.2). It fetches the primary group as one INCR burst of four 32-byte beats with
the walker number as ARID, fills its group register beat by beat, compares all eight entries in one cycle and takes
the lowest matching entry. If none matches, it fetches the secondary group through the rehash loop of section 2.4.
An error response on any beat ends the walk with error after that fetch's last beat, without a secondary fetch.

The outcome is found (physical page and permissions), translation fault, or error. In one edge every pending entry
linked to the slot becomes ready with the outcome and the slot is freed. A found outcome of a slot that is not stale
also allocates a fill record. The walker is then free again, unless all four fill records are busy, in which case it
holds its outcome until one is free.

The drain moves one ready pending entry a cycle, by rotating priority, to the walk response queue of its port when
that queue has room. The status of each request is decided there from the outcome and its own access type. A drained
entry returns its pending credit, and a status other than success writes a fault record.

Fill records and the fill-record window
---------------------------------------

A fill record (4 entries) holds domain, page, physical page, permissions, bank and stale bit from its allocation until
4 cycles after the edge at which its fill is written. During that window it is matched like a walk slot. A lookup
that read the set before the write reaches the match at most 3 edges after the write. Every miss to the page
therefore finds the walk, the fill record or the new TLB entry, and a page is walked only once for misses that
overlap in time. A stale record does not write and is freed at once.

Maintenance
===========

Slots and priority
------------------

Maintenance operations take a bank's S1 in place of a lookup. The maintenance unit sets a registered hold for the
bank one cycle ahead, and the bank grants no port in that cycle. The priority is reset sweep, then invalidation, then
context write, then fill. The operations are listed below.

==============  ==========================================================================================
Operation       Effect
==============  ==========================================================================================
SWEEP           Writes 0 to the 8 tag words of set s, to context word s in both pipes and, for s below 64,
                to replacement row s
READ_SET        Reads the 8 tags of a set and compares them with a key (domain and page, or domain only).
                The valid and matching ways return two cycles later, with a replacement query for fills
WRITE_WAYS      Writes the given tag and data words to the ways of a mask
CTX_WRITE       Writes the context word of one stream in both pipes in the same cycle
==============  ==========================================================================================

Fills are serialized in each bank as a victim read followed by a write. The victim is a valid way that already holds
the same domain and page, else the lowest invalid way, else the pseudo-LRU victim. The write slot writes the tag and
data words and records the way as most recently used. A set therefore never holds two valid ways with one tag.

Hit updates of the replacement state go through a small queue as read-modify-write. An update that repeats the last
accepted set and way with no fill of the bank between is dropped, and updates are dropped when the queue of four is
full, because the state only chooses a victim. Fill updates are never dropped, and queued updates of the row are forwarded to the victim read. A replacement
query sees every fill update presented at least 3 cycles before it, and the maintenance unit keeps that distance.

Invalidation marking
--------------------

One invalidation runs at a time. At its start every walk slot, every fill record and every miss in S2 to S4 of both
pipes is marked stale, whatever the invalidation covers. Marking by coverage would need a compare on every entry, and
invalidations are rare. A stale walk answers its requests but never fills. The sweep then runs:

* By page, READ_SET with domain and page, then WRITE_WAYS of an invalid tag on the matching ways of that set in bank
  page[0] (2 slots).
* By domain, READ_SET with the domain only and WRITE_WAYS for every set of both banks (512 slots a bank).
* All, WRITE_WAYS of an invalid tag to every way of every set of both banks (256 slots a bank).

The epoch drain rule
--------------------

Each accepted request carries the current epoch bit, which flips when an invalidation's sweep ends. The maintenance
unit counts the outstanding requests of each epoch, adding one at acceptance and taking one away at each response
handshake. A request of the new epoch that the match links to a marked walk is answered with that walk's result, which
can be the old translation, so it is moved to the old epoch. Its pending entry takes the old epoch, and one count
passes from the new epoch's counter to the old one's. A link counts as such by a slot match, by the match against the
slot whose outcome went out at the previous edge, and behind the record before it on its bank. The move is registered
in the miss handler (``walk_moved``) and again beside the counters (``moved_late``), because the two units stand far
apart, and the counters and the completion test read the count with the move from two cycles after the link. The
walk's own old-epoch request cannot have been taken and counted by then. A request that links to a marked walk before
the sweep ends already carries the old epoch and is not moved.

The invalidation is reported done only when its sweep has ended and the count of the old epoch is zero. Every request
accepted before the sweep ended and every request answered by a marked walk has then had its response taken, including
responses held in a queue by a low ``rsp_ready``. A second invalidation is refused until the first is done, so two
counters suffice. Each counter has 7 bits, more than the 84 requests that the hit credits, pending entries and walk
response queues allow outstanding.

Context writes
--------------

A context write takes one CTX_WRITE slot, in the same cycle in both banks, so the two copies never differ. Requests
that overlap it see the old or the new context. A context write does not touch the TLB.

Memories
========

The 36 macros are the ASAP7 fakeram views, used through two wrappers. Their use is given in the following table.

===================================  ==================  ======  ===============================================
Use                                  Macro               Copies  Size (um)
===================================  ==================  ======  ===============================================
Tag array, per bank and way          ``fakeram_256x64``  16      16.72 x 42.00
Data array, per bank and way         ``fakeram_256x64``  16      16.72 x 42.00
Device context, per pipe             ``fakeram_256x64``  2       16.72 x 42.00
Replacement state, per bank          ``fakeram7_64x28``  2       14.63 x 6.00
===================================  ==================  ======  ===============================================

The bank is page bit 0 and the set is page bits [8:1]. The tag, data and context words are given in the interface
specification (section 9), with bit 63 as even parity over the word. A replacement row holds four 7-bit tree
pseudo-LRU sets, with set s in row s[7:2] at bits [7*s[1:0] +: 7]. Every array is single-ported, so fills,
invalidations, context writes and the reset sweep take slots from lookups.

The project writes the behavioural model of both macros, since the kit ships none for ``fakeram7_64x28``. A write
replaces the word. The read data is valid only in the cycle after a read and is unknown in every other cycle, and
the contents start unknown, so no logic can depend on held outputs. A testbench can invert bits of one stored word
through the package ``sram_fault_pkg`` (interface specification, section 9).

The Liberty views of both macros are typical only, with a clock-to-output of 218 ps, a setup and a hold of 50 ps on
every input and a minimum period of 157 ps. The constraints derate their cells by 10%, twice the derate of the
standard cells, and every timing figure in this plan that includes a macro is an estimate on that basis.

Clocks and modes
================

Core clock
----------

``clk`` enters at the north edge with a period of 851 ps in functional mode and 10 ns in scan shift. Every register
of the core, the SRAMs included, is clocked by it.

The control clock and its phase rule
------------------------------------

The control clock ``ctl_clk`` (1,702 ps) is made inside the block by ``clock_divider``. Its register ``enable_q``
samples ``ctl_clk_en`` at every core edge and enables an integrated clock gate (ICGx1) on ``clk``. The host bridge's
clock controller drives ``ctl_clk_en`` high in every core cycle that begins on a rising edge of the control clock, as
the interface specification gives it with its waveform (section 1). The control edge then comes two core edges after
the edge that begins the cycle in which ``ctl_clk_en`` is high, as shown below.

::

    core edge     0       1       2       3       4       5       6
    clk           |‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾
    ctl_clk_en    _/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾
    enable_q      ‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\___
    ctl_clk       |‾‾‾|___________|‾‾‾|___________|‾‾‾|___________|‾‾‾
    control edge  ^               ^               ^               ^

The boundary therefore carries the phase of the control clock, and no reset can shift it, because ``enable_q`` has no
reset. The constraints create ``ctl_clk`` as a generated clock with ``-edges {1 2 5}`` on the gate's output, so it
is high for a quarter of its period. It is a gated branch of the one clock tree.

Crossings
---------

The two clocks are synchronous, so every crossing is timed as an ordinary path without exception. The tightest
launch and capture edges are one core period apart in both directions, so every crossing is a one-cycle path of 851
ps. ``ctl_phase`` is the registered ``enable_q``, and a core cycle with ``ctl_phase`` high ends on a control edge.

Commands go from the control domain to the core as strobes. The control port holds a strobe for exactly one control
cycle, and the core acts on it only in the cycle with ``ctl_phase`` high, so it is taken once. The strobes are
invalidation start, context write, fault pop and overflow clear. They are plain registers reset to 0, not toggles, so
a reset of either domain never makes a command, and the core ignores them while it is in reset or sweeping.

From the core to the control domain, levels (core ready, busy bits, the fault log head, record count and overflow
count) are sampled directly. Events (invalidation done, context write done) are held in a register from the event
until the end of the next core cycle with ``ctl_phase`` high, so one control edge sees each.

Scan shift
----------

In scan shift ``test_mode`` and ``scan_en`` are 1. The clock gate's test enable is ``test_mode``, so the gate is open
and every register, the control registers included, shifts on ``clk`` at 10 ns. In test mode the reset pins bypass
the synchronizers and act directly on the synchronous resets. The flops are swapped for scan flops after the
floorplan and stitched by location into 16 chains after the first global placement. The four synchronizer flops are
the only flops that are not scanned, and no chain ends on a synchronizer's first stage.

Clock gating
------------

The control clock's gate is the one clock gate of the design. It is instantiated through ``clock_gate`` and kept
through synthesis. Registers with a load enable hold their value through a multiplexer.

Resets
======

Each domain has its own asynchronous reset pin, ``rst_n`` for the core and ``ctl_rst_n`` for the control domain. Each
is synchronized by ``reset_sync`` (two flops with asynchronous assertion and release on the domain's clock) and used
as a synchronous reset, since no ASAP7 scan flop has an asynchronous reset. The constraints bound the path from
each reset pin to 851 ps without clock latency. Every control register (valid bits, states, counters, pointers) has
a reset, and registers that only hold data have none.

The ready and valid outputs of the core's ports are gated by the core reset. The gating takes the synchronizer's
output, whose assertion follows the pin without a clock edge, so no core port completes a transfer while ``rst_n`` is
low. The core keeps ``req_ready``, ``mem_arvalid``, ``mem_rready`` and ``rsp_valid`` low from the reset until the
sweep ends. The control port's ready outputs leave from control registers alone, because its 850 ps budget leaves no
time for a reset to pass through logic to the port. They fall at the first control edge of a control reset and
within two control edges after ``rst_n`` falls, and rise at a control edge after the sweep ends.

The minimum lengths are given in the interface specification (section 7). The table below derives the time that
each reset needs and the margin that the minimum leaves.

==============  ===================  ====================================  ===============  ===============
Reset           Minimum              Needed                                Needed (core     Margin (core
                                                                           cycles)          cycles)
==============  ===================  ====================================  ===============  ===============
``rst_n``       4 core cycles        Assertion bound, then one core edge   2                2
``ctl_rst_n``   4 control cycles     Assertion bound, then one control     3                5
                (8 core cycles)      edge
==============  ===================  ====================================  ===============  ===============

The core reset reaches every core register within one core period of the pin falling, and the next core edge clears
them all, because each register has its own synchronous reset and none waits for the stage before it. That clears
every pipeline stage S1 to S6, every queue, walk slot, fill record and walker, the fault log and the epoch counters.
The release then holds the reset for two more core edges in the synchronizer. The SRAM contents are cleared after the
release by the 256-cycle sweep, and the ports stay closed until it ends, so no handshake meets a half-cleared array.
Reads outstanding on the AXI4 read port are abandoned, and the memory system is reset with the core, so no beat of an
old read arrives after the reset.

The control reset reaches the control registers within one core period, and a control edge follows within two more
core cycles, because the control clock keeps running through either reset. That single edge clears the AXI4-Lite
subordinate, every register and the strobes. The release takes two further control edges, during which the control
port accepts no transfer.

A core reset alone clears the translation state as above and leaves the control registers as they are. The control
port accepts no transfer until the sweep ends. A command strobe that arrives during the reset or sweep is ignored,
and the busy bits of the status register fall. A control reset alone clears the control port, its registers and
the interrupt, while translation, walks and a running invalidation go on. A completion's done event is held for one
control edge only and sets its ``IRQ_STATUS`` bit at the next, so a completion while ``ctl_rst_n`` is low, or at the
first control edge after it rises, sets no bit: the registers are still held in reset at the edge that would take it.
The busy bits of the status register still follow the core's own busy state.

Floorplan
=========

Outline
-------

The outline is an L, a bounding box of 308 x 240 um whose northeast corner of 77 x 80 um is notched out for the
ordering block. The notch is a quarter of the width and a third of the height. The box is sized from the placed area
at four walkers. Cells, taps and macros took 38,424 um\ :sup:`2` in a trial placement, so at 58% the L-shaped core
must be at least 66,250 um\ :sup:`2`. The core lies 1.08 um inside the outline and has 66,581 um\ :sup:`2`, of an L of
67,760 um\ :sup:`2`. The corners are given in the following table, counterclockwise from the origin.

======  ============  ================
Corner  Outline (um)  Core (um)
======  ============  ================
1       0, 0          1.08, 1.08
2       308, 0        306.92, 1.08
3       308, 160      306.92, 158.92
4       231, 160      229.92, 158.92
5       231, 240      229.92, 238.92
6       0, 240        1.08, 238.92
======  ============  ================

The width is divided by the data flow from west to east: walker strip 46 um, a 2 um gap, bank 0 of 83 um, a 2 um
gap, bank 1 of 83 um, the 15 um notch channel and the 77 um east leg. The height is divided from south to north:
revision B strip 21 um, south band 23 um, a 1 um gap, banks of 180 um, a 3 um gap and the north band of 12 um.

RTL freeze is declared at commit 6b44267, the last change to the RTL. The placed design of the frozen RTL fills
57.8% of the L-shaped core (run r17), so the outline above is fixed for revision A without a refit: corners (0, 0),
(308, 0), (308, 160), (231, 160), (231, 240) and (0, 240) um, a bounding box of 73,920 um\ :sup:`2`. A later RTL
change needs a reason from a report, a review or a failing test.

Regions
-------

The regions follow the data flow from the south edge to the notch, with the walkers on the west. They are listed in
the following table, with the cell area that the estimate of section 11.2 places in each at four walkers. The
revision B strip and the walker strip are placement regions. The others are where the placer is expected to put
their logic, and are not fenced.

===============================  ==========================  ===================================  ==========  ========
Region                           Place (um)                  Contents                             Cells       Cell
                                                                                                  (um2)       density
===============================  ==========================  ===================================  ==========  ========
Revision B strip                 y 0 to 21, full width       Request port buffers only            20          under 1%
South band                       x 46 to 231, y 21 to 44     Bank arbiter and S1 at the middle,   940         23%
                                                             replacement array under each bank,
                                                             maintenance at the east end
Walker strip                     x 0 to 46, y 21 to 228      AXI4 read pins and registers,        2,950       31%
                                                             walkers
Bank 0 and bank 1                x 48 to 131 and 133 to      Way slices, lookup pipes, hold       2,000       27%
                                 216, y 45 to 225            buffers
North band                       x 0 to 231, y 228 to 240    AXI4-Lite, registers, fault log,     750         27%
                                                             reset synchronizers, control
                                                             clock gate, clock and test pins
Notch channel                    x 216 to 231, y 160 to 228  Response ports 2 and 3               650         64%
East leg                         x 231 to 308, y 21 to 160   Both context arrays, miss handler,   5,750       62%
                                                             response ports 0 and 1
===============================  ==========================  ===================================  ==========  ========

The miss handler stands in the east leg, not in the walker strip. With the walkers and the read port, the strip
would hold about 8,050 um\ :sup:`2` of cells in its 9,522 um\ :sup:`2` at four walkers, and more than it holds at
eight. In the east leg the miss handler lies at the east end of both pipes, where S5 carries their results, beside
the response ports that its drain feeds. Only the walker start bus and the walker outcomes, about 290 registered
signals at four walkers, cross the banks, through the gap between rows 2 and 3 and over the macros on M5 to M7.

Way slices and channels
-----------------------

A way slice places one way's tag array (MY, pins east) and data array (R0, pins west) facing an 8 um channel. The
channel holds the way's tag comparator, the hit gating of its data and the hold buffers of both macros' inputs. A
slice is 16.72 + 8 + 16.72 = 41.44 um wide and 42 um tall. Two columns of four slices, back to back, form a bank of
82.88 x 180 um, with bank 0 at x 48 and bank 1 at x 133. The rows start at y 45, 88, 140 and 183. Arrays stacked in
one column stand 1 um apart, so that the access to the lowest pins of the upper array keeps clear of the array below.
The 10 um gap between rows 2 and 3 carries bank 0's results east and the walker buses.

The replacement array of each bank (R0, y 26 to 32) stands in the south band, centred under the bank. Both context
arrays stand upright (R0, pins west) at the south of the east leg, y 23 to 65, with an 8 um channel between them.
Bank 1's array is at x 234 and bank 0's at x 258.72. Turned a quarter, a context array would have its pins inside
the M4 obstruction along a horizontal edge, where the router cannot reach them cleanly. The macros' pins are on M4
at one edge.

Pin edges
---------

The pins are placed by edge as given in the following table. Pins on the north and south edges use M5, and pins on
the west edge and the notch's west edge use M4. The pitch is set for the grouped request pins and the response pins,
and is the mean over the span elsewhere.

==============================  ======  ====================  =====================  ==========  ======
Interface                       Pins    Edge                  Span (um)              Pitch (um)  Layer
==============================  ======  ====================  =====================  ==========  ======
Requests (``req_``), grouped    12      South                 x 147.4 to 160.6       1.2         M5
Requests (``req_``), others     208     South                 x 2 to 306             1.4         M5
Responses (``rsp_``) 0 and 1    104     Notch, south edge     y 160, x 232 to 307    0.72        M5
Responses (``rsp_``) 2 and 3    104     Notch, west edge      x 231, y 161 to 239    0.75        M4
AXI4 read (``mem_``)            332     West                  y 24 to 228            0.61        M4
AXI4-Lite (``csr_``), clock,    145     North                 x 2 to 229             1.57        M5
resets and test
==============================  ======  ====================  =====================  ==========  ======

The grouped pins are the valid, ready and page[0] pins of all four ports, centred on x 154 beside the bank arbiter.
The other request pins are spread on both sides. Each response pin is set on its routing track 0.12 um inside the
notch edge, because the router treats the notch as an obstruction and a pin that touches it breaks the end-of-line
rule.

The 905 pins keep out of the revision B strip on every edge but the south, since the west pins start at y 24 and the
notch pins at y 160.

Revision B strip
----------------

Revision B gives the root-port block a full-width strip of 308 x 21 um along the south edge. In revision A the strip
holds no macro, and an exclusive placement region from the core edge to y 21 um keeps every cell out of it except
the 235 request port buffers. The region ends 0.06 um into row 74, so the four rows from y 21.06 to 22.14 um, which
revision B also gives up, hold 512 cells of the south band. Revision B and its cut are described in section 12.

Power grid and IR budget
========================

The grid has the layers given in the following table. Signals use M1 to M7, and M8 and M9 carry only power.

==========  =============================================================
Layer       Use
==========  =============================================================
M1, M2      Rails along the standard-cell rows
M5, M6      Straps at 5.4 um pitch, M5 straps over every macro column
            to reach the macros' M4 pins, and two M5 pairs in every
            channel between facing macros
M7          Straps 0.544 um wide at 10.8 um pitch
M8          Power-only straps 2.0 um wide at 6.25 um pitch
M9          Power-only straps 1.6 um wide at 12.5 um pitch
==========  =============================================================

Power enters from an assumed array of 16 um bump pads, each rail on a 50 um square pitch and offset from the other
by half a pitch, with VDD pads at (35.5 + 50 i, 47.5 + 50 j) um and VSS pads at (10.5 + 50 i, 22.5 + 50 j) um, which
puts 22 VDD and 28 VSS pads wholly over the L (integration notes, section 5.1). Sign-off is given each bump as feed
points along the M9 straps under its pad, not as one point. IR analysis adds 2.5 mW for each ``fakeram_256x64`` and
0.4 mW for each ``fakeram7_64x28``, 85.8 mW in all.

The 32 TLB macros alone draw 80 mW over the 29,880 um\ :sup:`2` of the banks, 2.7 W/mm\ :sup:`2` before logic. The
grid is budgeted at 3 W/mm\ :sup:`2` over the banks and about 2 W/mm\ :sup:`2` on average, about 135 mW for the
block. The limit is a static drop of 3% on each rail, 21 mV at the 0.7 V typical supply. The block is one level fed
from the bumps, so it takes the whole 3%. With one feed point a bump the drop over the banks was estimated at about
4.6%, mostly in the spreading of current from the point through the thin M9. Spreading each bump over its pad's
straps and halving the mesh pitch over the banks were the fix.

The early drop analysis of the placed design, with these macro powers and the tool's default activity (147 mW of
cells), then read 3.72% on VDD and 4.35% on VSS. Its worst points lay in the way channels, whose rows the SRAM grid
can't reach and the 5.4 um M5 pattern fed with one strap pair in most channels, off-centre. With two M5 pairs of its
own in every channel, M7 at twice the density and a denser, wider M8, the drop is 2.13% on VDD and 2.05% on VSS (run
r16), about 0.9 point under the limit. The worst points are now in the north band and at the notch, the areas farthest from a
pad of their own rail. Sign-off's ir check with the workload's activity read 2.65% on VDD and 1.99% on VSS (r17),
with the worst VSS point at the replacement arrays. These figures rest on the assumed macro powers and the macros'
Liberty power, and are estimates.

Clock tree
==========

One tree is built from ``clk`` at the north edge to about 18,900 flops and the 36 macros. The control domain is a
branch behind the clock gate in the north band and is balanced with the rest, so its crossings see only the skew of
one tree. The buffers are SLVT (BUFx4 to BUFx12, with a BUFx16f root), the trunk is routed on M5 with a non-default
rule, and the tree uses M4 to M7. The skew is bounded to 30 ps, which also keeps the registers on port paths within
the sign-off skew rule for ASAP7.

The SRAM clock pins are sinks of the register tree, not of a separate macro tree. They may be clocked up to about
60 ps ahead of the S1 registers, since the path from S1 to the macro inputs has more than 400 ps of slack (section
11.3). Each picosecond of advance up to the 58 ps hold requirement (50 ps from the view plus the 8 ps uncertainty) saves
hold buffers on the 2,600 macro inputs, and S3 gains it too. The SDC sets no slew limit on clock paths, so sign-off's
clock-pin slew check is the only one.

Budgets
=======

The measured figures below come from the runs of revision A at four walkers, up to its whole sign-off (r17), and
the other figures are derived. Figures of paths through an SRAM are estimates, since the SRAM timing views are
typical only, and so are power and drop, which rest on the assumed macro powers.

Area and utilization
--------------------

The area budget is derived in the following table, with the measured figures at four walkers.

=========================================================  ============  ======================
Item                                                       Value         Basis
=========================================================  ============  ======================
``fakeram_256x64``, 34 x 16.72 x 42.00 (um2)               23,876        LEF
``fakeram7_64x28``, 2 x 14.63 x 6.00 (um2)                 176           LEF
Macros (um2)                                               24,052
Standard cells after synthesis (um2)                       11,631        Synthesis
Core of the L, 305.84 x 237.84 less 77 x 80 (um2)          66,581        Outline
Cells and macros at 58% (um2)                              38,617
Room for standard cells and taps at 58% (um2)              14,565
Utilization of revision A                                  57.8%         Floorplan check
Core of revision B, from y 22.14 um (um2)                  60,140        Outline
Utilization of revision B, placed content                  64.0%         Floorplan check
=========================================================  ============  ======================

The two utilization targets agree when the strip takes 1 - 58/64 = 9.4% of the core. Revision B's core starts on the
first row boundary a core margin above its edge, at y 22.14 um, so it gives up 21.06 um of core height, 9.7% of the
core. At RTL freeze the placed area of revision A came to 57.8% of the L-shaped core (r17), so the outline stands as
fitted, and the same placed content fills 64.0% of revision B's core.

Registers, cells and scan chains
--------------------------------

The register and cell estimate by unit is given below at four walkers. Registers are counted from the RTL where it
is written, and from the word formats otherwise. Cell area takes 0.3645 um\ :sup:`2` for each scan flop (SDFHx1)
and a share of logic for each unit.

==================================  =========  ==========  ======================================================
Unit                                Registers  Cell area   Basis
                                               (um2)
==================================  =========  ==========  ======================================================
Walkers (4 x 1,265)                 5,060      2,750       RTL, group register 1,024, two group addresses 96
``miss_handler``                    7,700      5,100       32 pending entries of 123, 32 slots of 100, 4 records
``rsp_port`` (4)                    2,800      1,300       13 entries of 52 each
``lookup_pipe`` (2)                 1,400      1,300       S2 to S5, 16 tag comparators
Hold buffers on macro inputs                   700         12,000 of 0.058 um2
``fault_log``                       1,170      570         16 records of 72
``maintenance``                     900        630         Operation registers of both banks
``mem_read_port``                   324        200         RTL
``csr_slave``                       228        160         RTL
``replacement`` (2)                 240        190
``bank_arbiter`` and ``req_port``   141        120         RTL
Taps and clock buffers                         550
Total                               20,000     13,600
==================================  =========  ==========  ======================================================

Synthesis gave 18,945 registers and 11,631 um\ :sup:`2` of standard cells, against the 20,000 registers and
12,300 um\ :sup:`2` that the estimate gives without hold buffers, taps and clock buffers. Layout adds about 14,100
cells of the clock tree and of repair, to 95,776 in the routed design with fill and taps aside.

The 16 scan chains carry about 18,900 flops, about 1,180 each, and a pattern load takes about 11.8 us at 10 ns. The
architecture plan's chains of about 950 flops assumed 15,200 flops, which did not allow for the walkers' group
registers at full size. The chain count is fixed by the 16 scan pins, and the length follows the synthesized count.

Timing
------

The port budgets are the specification's input and output delays, counted from the mean clock arrival at the
block's registers. The time left inside the block is the period less the budget and the 25 ps setup uncertainty,
as derived below.

======================================  ========  ======  ===========  ========================================
Path                                    Clock     Budget  Inside (ps)  Main path inside
                                                  (ps)
======================================  ========  ======  ===========  ========================================
``req_*`` inputs to S1                  clk       340     486          Pins, grant multiplexer, S1
``req_valid`` to ``req_ready``          clk       340,    146          Port buffers, rival terms, bank select
                                                  340
``rsp_*`` outputs                       clk       300     526          S6 register to the notch pins
``rsp_ready``                           clk       300     526          Output register and hit queue control
``mem_*`` outputs                       clk       465     361          AR register to the west pins
``mem_*`` inputs                        clk       465     361          R register, and ``mem_arready`` to
                                                                       the AR register and the walkers
``csr_*``                               ctl_clk   850     827          Control port registers
Clock enable and scan (functional)      clk       300     526          ``enable_q`` beside the gate
Every port in scan shift                clk       3,000   6,975        Scan inputs and outputs
======================================  ========  ======  ===========  ========================================

The ``req_valid`` to ``req_ready`` path has 851 - 340 - 340 - 25 = 146 ps between its budgets. With the clock tree
built, about 35 ps more goes to the 5% derates on the clock latency at the reference register, which is taken late
at launch and early at capture with no common path to give it back. The input and output port buffers take about 45 ps,
which leaves about 65 ps, three or four gates, for the ready logic. A port's ``req_ready`` therefore leaves out its
own ``req_valid``, and the path from the pins passes one term for each rival port, their AND and the bank select on
page bit 0. The valid, ready and page[0] pins of all four ports are grouped at the middle of the south edge, below
the arbiter, and the path may use SLVT. In revision A their port buffers stand in the strip and the arbiter's rows
begin 21 um above the pins, so the path carries at least 42 um of wire. In revision B the pins stand 1.14 um below
the core.

Synthesis sees neither the port buffers nor the derates. It therefore reads budget constraints
(``constraints/iommu_synth.sdc``) after the functional ones, which move the request port delays of this path from
340 to 380 ps for synthesis only, so that it maps the ready logic for speed. A budget of 400 ps gave a worse routed
result. Sign-off times this path at +3.8 ps at the slow corner in revision A (r17), the block's worst setup slack.

S3 is the worst internal stage. Its estimate at the slow corner with derates is given below.

=================================================================  ========
Step                                                               ps
=================================================================  ========
Context array clock to output, 218 ps typical with the 10% derate  240
Context domain to the farthest way channel, about 180 um buffered  110
Tag compare, 44 bits in four levels, and the hit fanout            130
Hit gating and OR across 8 ways to the S3 register                 90
Cell and net derate on the logic (5%)                              17
Register setup                                                     15
Clock uncertainty                                                  25
Skew between macro and S3 register                                 20
Total, against 851                                                 647
=================================================================  ========

The table is the estimate made before layout, with each context array under its bank. The arrays now stand in the
east leg (section 8.3), about 350 um from bank 0's farthest way channel, and the routed design meets S3 at the slow
corner. The estimated slack is about 200 ps before the SRAM clock is advanced. The path from S1 to the macro inputs
(S2) takes about 300 ps, so it has more than 400 ps of slack. The rehash loop has 2 cycles of margin against its
limit of 6, and every stage in it is a short path between the read port and a walker in the walker strip.

Revision B
==========

Revision B is the same block with a full-width strip of 21 um along the south edge given to the root-port block. It
is cut from revision A's routed database by ``eco/cut.tcl`` and finished by revision A's own routing, fill and final
scripts, so that the netlist, the macros and every pin away from the south edge stay as they are (``make
revision_b``, into ``build/iommu_b/``).

Outline and frame
-----------------

Revision B keeps revision A's coordinate frame. Its die runs from y 21 to 240 um, and its corners are (0, 21),
(308, 21), (308, 160), (231, 160), (231, 240) and (0, 240) um, a bounding box of 308 x 219 um, 67,452 um\ :sup:`2`.
Every frozen pin and macro therefore has the same coordinates in both databases, DEFs and GDS files, whose origin
lies 21 um below revision B's south edge, and either revision placed at the same chip origin puts the north, west and
notch edges in the same place. An abstract of revision B is 308 x 219 um with its origin at revision B's south-west
corner (LEF ORIGIN 0 -21), so it is placed 21 um higher than revision A's. The core starts on the first row boundary at least one core margin above the new edge, at
y 22.14 um, so that every kept row stays where it was. The outline, cores and utilization of both revisions are given
in the following table.

===============================  ==============================  ==============================
Item                             Revision A                      Revision B
===============================  ==============================  ==============================
Die, y (um)                      0 to 240                        21 to 240
Bounding box (um)                308 x 240                       308 x 219
Core, y (um)                     1.08 to 238.92                  22.14 to 238.92
L-shaped core (um2)              66,581                          60,140
Placed content (um2)             38,467                          38,467
Utilization, placed              57.8%                           64.0%
Utilization, routed              59.0%                           65.3%
===============================  ==============================  ==============================

The targets of 58% and 64% count the placed design, before the clock tree and the repairs add about 2% of cells.
Revision B has no placement of its own, so its figure counts revision A's placed content over revision B's core.
Routed, both are about 1.2 points higher.

The cut
-------

The script works on the routed database in the following steps.

1. The outline is set to revision B's, and the kept rows and the routing tracks are written back exactly as revision
   A had them, since setting the outline drops both.
2. The strip's placement region goes. Fill and decap cells are removed everywhere, to be placed again at the end on
   the same sites, and so are the 638 tap cells of the removed rows.
3. Grid shapes of the removed rows go. The vertical straps on M5, M7 and M9 and the supply pins on M9 are cut back
   to half a rail below the new core edge, as pdngen ended them in revision A. Horizontal straps on M6 and M8 that
   crossed the cut go with their vias. The straps of section 12.3 are added.
4. The 220 south pins move north by 21 um with the edge, keeping their x, layer and shape.
5. The 235 request port buffers go to the first kept row beside their pins. The 512 cells in the four rows between
   the strip and the new core edge (y 21.06 to 22.14) move up by four rows. The cells in the first 5.4 um of kept
   rows are free to make room, and every other cell is locked. The legalizer places the free cells and then improves
   their wire length.
6. Every net with a moved pin, a moved cell or a wire below the new core edge loses its wires and is routed again,
   globally at once and then in detail by revision A's routing stage.

Legalized alone into the rows above, which the request pins had filled to 50 to 80%, the 512 cells spread the input
paths of the bank arbiter's S1 registers, and those lost up to 20 ps at the slow corner (run r18). Freeing
the first 5.4 um of rows and improving the placement kept them at revision A's slack. About 3,600 standard cells
move, 3.8% of revision A's 94,546 by the pin comparison, against the estimate of 2% and the limit of a quarter.

Grid and bumps
--------------

The bumps over revision B's own outline are those of the same array that lie wholly over it. The VDD pads are the
same 22. Of the VSS pads, the row at y 22.5 um straddles the new south edge and belongs to the neighbour, which
leaves 22, so the south band is fed from the VSS row at y 72.5 um. With revision A's grid less the strip, sign-off's
drop on VSS was 3.34% (23.4 mV, run r18), against 1.99% in revision A, and its worst points were the two replacement
arrays. Each array draws about 3.7 mW, its Liberty power and the assumed 0.4 mW, through M5 straps 0.12 um wide that
reach a single M6 pair at its middle, which alone accounts for about 10 mV in both revisions. The cut adds two
things to the grid, both clear of the standard cells.

* M9 straps of both rails at half pitch, 6.25 um, from the core edge to y 85 um, above the VSS row at y 72.5 um,
  with vias to every M8 strap of their own rail. M9 carries only power, so no signal moves. They carry the south
  band's current down from the pads, and took the drop to 2.88% (r19).
* Two more M6 pairs across each replacement array, near its bottom and top, with vias to the array's M5 straps and
  to the M7 straps that cross them. Signal wires in their way are routed again.

The drop of revision B is given in the following table.

=======  =====================  =====================  =====================
Rail     Revision A grid        With the M9 straps     With the M6 pairs
         less the strip (r18)   (r19)                  (r19)
=======  =====================  =====================  =====================
VDD      within the limit       2.54% (17.8 mV)        1.55% (10.9 mV)
VSS      3.34% (23.4 mV)        2.88% (20.2 mV)        2.14% (15.0 mV)
=======  =====================  =====================  =====================

The worst point of both rails is still a replacement array. These figures rest on the assumed macro powers and the
macros' Liberty power, and are estimates.

Timing and frozen items
-----------------------

The frozen items of the specification and the checks that hold them are given in the following table.

======================================  ==========================================================================
Frozen item                             Check
======================================  ==========================================================================
Netlist equivalent to revision A's      Sign-off's frozen check (ports and logic) and its equiv and rtl checks,
                                        and the equivalence proof of the routed netlist (``make equivalence_b``)
West, north and notch pins              Pin comparison (``make compare_pins``), name, layer, shape and position
South pins in their order               Pin comparison, and sign-off's frozen check (pin order)
Macros in place and orientation         Pin comparison
At most a quarter of the cells moved    Pin comparison, and sign-off's ``cells_moved`` goal
======================================  ==========================================================================

The request pins stand 21 um nearer the arbiter than in revision A, so the request handshake gains slack. Timed in
OpenROAD as sign-off times it, the routed revision B meets setup by 6.4 ps at the slow corner, on a miss handler path
that the cut does not touch, with ``req_ready[2]`` at +14.8 ps against +2.5 ps in revision A, and hold by 5.9 ps at
the fast corner. Paths through an SRAM are estimates, as in revision A.

ECO 1: access type in the fault record
======================================

ECO 1 adds the access type of the faulting request to the fault record, as the interface specification gives it
(``FAULT_INFO[4]``, version 0x02), to both signed-off revisions of release 1.0. It is done as a production ECO: the
released RTL and scripts stay as they are, so that ``make`` still rebuilds both 1.0 databases, and the change is a
script on each revision's routed 1.0 database (``make eco1_a``, ``make eco1_b``, into ``build/iommu_eco1/`` and
``build/iommu_b_eco1/``).

Logic
-----

The RTL change is a patch, ``eco/eco1_rtl.patch``, that make applies to a copy of the RTL (``make eco1_sources``, into
``build/eco1/src/``). Its logic is given in the following table. The access type of each request already has a
register on both paths that write records: the miss record register of each lookup pipe (``mr_write``), which is
loaded in every cycle with the hit-path record's other fields, and the access type of each of the 32 pending entries
(``entry_write``). Only the new bit's storage, its selection and the read multiplexer are added.

=================================  ======================================  ==========================================
New logic                          Function                                Built from
=================================  ======================================  ==========================================
Drain record bit (``flt_write``)   Access type of the pending entry that   A copy of the status bit 0's selection,
                                   the drain takes, loaded with the        with each entry's status bit replaced by
                                   drain's other record registers          its access type; the entry selects and
                                                                           the drain's enable are shared
Fault log entry bit 72, 16 times   Access type of the record written into  A copy of the entry's page bit 20 input,
                                   the entry, from bank 0, bank 1 or the   with the three records' page bits
                                   drain, in the log's input order         replaced by their access types
Read multiplexer                   ``FAULT_INFO[4]``: the head entry's     A tree of 15 AO22 on the read pointer,
                                   bit while the log holds a record        gated by the record count and the word
                                                                           address of ``FAULT_INFO``
Version                            ``ID[15:8]`` reads 0x02                 Gates on read data bits 8 and 9, on the
                                                                           ``ID`` word's address
=================================  ======================================  ==========================================

A read loads the data register when the valid register's next state and the held address are both high, which is
also low in a control reset, so the new terms need no reset signal of their own. The patch removes no cell. The new
registers are ``u_miss_handler.flt_write`` and ``u_fault_log.entry[0..15][72]``.

The testbench change is a second patch, ``eco/eco1_tb.patch``. The reference model predicts the whole
``FAULT_INFO`` word, bit 4 included, for every record that the bench reads, and the bench checks the version. Its
directed cases are a hit-path permission fault on a read and on a write, an invalid context, a parity error, an
AXI4 error response, a translation fault, misses of both access types merged onto one walk, and records of bank 0,
bank 1 and the drain written in one cycle with different access types, once with the log one entry short of
full.

The script
----------

``eco/eco1.tcl`` works on the routed database in the following steps.

1. The patched copy is synthesized (``make eco1_synth``). That netlist is the reference of the equivalence proof and
   names the new registers; the layouts are edited from the 1.0 databases.
2. Each copied gate's input is the shared net where its original's input does not depend on the bit's data, and the
   new bit's register (or one inverter of it) where the original's input carries the old bit. Gates left without a
   load are swept.
3. Each new flop is a scan flop placed beside the 1.0 register that holds the same record: the drain's bit beside
   the drain's status register, each entry's bit beside that entry's page bit 20. It is clocked from that register's
   leaf clock net and takes its scan enable, and the script stops if the two clocks do not reach the same clock gate
   or port.
4. Fill and decap cells are removed. Each copied gate starts on the gate it copies, any other new gate amid its
   drivers and loads, and every released cell is locked while the legalizer places the new cells.
5. The 17 new flops join the chains so that the chains still differ by one flop at most. The chains of 1,186 flops
   take one or two, those of 1,187 at most one, and pairs of a flop and a chain are taken nearest link first, as
   long as the flops left can still give every chain of 1,186 flops one. Each new flop goes in front of the flop
   whose link passes nearest.
6. Slew and capacitance are repaired with every released cell and every net that the patch did not load held, and
   hold at each new or rewired end below a 5 ps margin. Setup is not repaired by the tool, since it reads the
   request handshake about 35 ps worse than sign-off and would rebuild it.
7. Every net with a new, moved or rewired pin loses its wire and is routed again. The released routing, fill and
   final scripts then finish the database.

Budgets
-------

The area counts as release 1.0's does: the placed content of release 1.0 plus the patch's own cells, before repair,
over each revision's core. The budget is given in the following table.

======================================  ==============  ==============
Item                                    Revision A      Revision B
======================================  ==============  ==============
Placed content of release 1.0 (um2)     38,467          38,467
Room to the target (um2)                150 (58%)       22 (64%)
Patch: 17 flops and 98 gates (um2)      18              18
Utilization, placed                     57.8%           64.0%
======================================  ==============  ==============

A copy of each new register's whole input cone would have duplicated the drain's 32-entry selection and loaded the
write queues' ready registers, and would not have fitted revision B's room. The shared selects each take one more
input, which costs the drain paths from those registers up to 1.5 ps in revision B.

Frozen items
------------

Each patched revision is held against its own 1.0 layout by sign-off's frozen check: ports, pin shapes, outline,
clock tree and placement, with the 17 new flops excepted from the clock tree, since they are new sinks. At most 0.5%
of the standard cells may move. The request handshake (``req_page[0]`` to ``req_ready[2]``, +2.5 ps in OpenROAD's
timing of revision A, which reads sign-off's +3.8 ps within 1.3 ps) and the drain paths from ``wq_ready`` are not
part of the patch. Their slack and that of each new register are timed before and after as sign-off times them
(``make eco1_paths``), which fails if the handshake loses more than 0.5 ps.

ECO 2: spare cells
==================

ECO 2 adds groups of spare cells to both revisions of release 1.1, so that a logic fix found after the base layers
are fixed can be made in metal only. The function does not change: the RTL, the testbench and its patch are those
of release 1.1. It is a script on each revision's routed 1.1 database (``make eco2_a``, ``make eco2_b``, into
``build/iommu_eco2/`` and ``build/iommu_b_eco2/``), and releases 1.0 and 1.1 stay buildable as released.

Groups
------

A group holds the cells that a late control fix needs, at their smallest drive, as given in the following table.

======================  =====  ===============================  =========================================
Cell                    Count  Instance name                    Connection
======================  =====  ===============================  =========================================
NAND2xp33               2      ``spare_NNN_nand2_0``, ``_1``    inputs on the group's tie net
NOR2xp33                2      ``spare_NNN_nor2_0``, ``_1``     inputs on the group's tie net
INVxp33                 2      ``spare_NNN_inv_0``, ``_1``      input on the group's tie net
AOI22xp33               1      ``spare_NNN_aoi22``              inputs on the group's tie net
OAI21xp33               1      ``spare_NNN_oai21``              inputs on the group's tie net
XOR2xp5                 1      ``spare_NNN_xor2``               inputs on the group's tie net
BUFx2                   1      ``spare_NNN_buf``                input on the group's tie net
SDFHx1                  1      ``spare_NNN_flop``               D on the tie net, CLK on a clock leaf,
                                                                SE on the scan enable tree, SI and QN in a
                                                                scan chain
TIELOx1                 1      ``spare_NNN_tielo``              drives ``spare_NNN_tie``
======================  =====  ===============================  =========================================

A group takes 1.0935 um\ :sup:`2`. Gate outputs stay unconnected, and the flop's QN drives only the next scan input.
All cells are LVT.

Placement
---------

Groups stand on a 20 um grid over the standard-cell rows, and the eight way-channel stretches (two stacked slices
each, 85 um long) get groups of their own at most 30 um apart and from either end, in rows that hold no
macro-input hold buffer. No spare cell stands over a macro or within its 1 um halo, in revision B's strip, across
the walker strip's edge, or within 10 um of a cell of the request handshake (every cell on a path from
``req_valid`` or ``req_page[0]`` to ``req_ready``) or of the response credit counters (the ``credit_base``
registers and the gates within eight cells of their next state, which hold the counters' adders and selects). The
script places each cell at the nearest free site itself, with every released cell where it is, so no released cell
moves. A grid point with no room for its whole group within 10 um is given up. The result is 83 groups in each
revision, as given in the following table.

======================================  ==========  ==========
Item                                    Revision A  Revision B
======================================  ==========  ==========
Groups on the grid                      57          57
Groups in the way channels              26          26
Grid points given up (keep-outs)        9           9
Flops on the control clock              5           5
Spare cells                             996         996
Delay cells on new scan links           8           8
======================================  ==========  ==========

The plan's estimate of about 100 groups counted revision A's strip and the room beside the credit counters in the
east leg, where the 10 um reach bars most sites.

Clocks and scan
---------------

Each spare flop joins, as a new sink, the clock leaf net of the nearest register of its domain whose leaf has no
spare flop yet and clocks no handshake or credit counter register, so that a fix that uses it needs no clock buffer.
One leaf takes one stub at most: an early version hung five spare flops on one leaf of the walker strip, whose
sinks then came 9 ps later and whose scan links lost 12 ps of hold (run r28). The groups nearest the control
registers take a flop on the gated control clock. Control registers stand in the north band and in the east leg,
and control flops can stand only where a control register's link comes from another, which is the end of one
chain, so the five groups that serve the most control registers get them. The distance from a control register to
the nearest control flop follows from where chain ends fall, not from a placement rule, so the spare check reports
it without a bound: 53.6 um in release 1.2 (r28), and 80.1 um to a free control flop after ECO 3 used two (r30).

Every spare flop enters a chain in front of a flop of its own domain, whose link also comes from its domain, never
behind a scan input. Each chain has room up to its share of the new total, the flops take the cheapest rooms first,
and pairs then trade chains while that shortens their links. The chains end at 1,192 and 1,193 flops, and the
longest new link is 169 um. A new link with less than 10 ps of hold slack on the released parasitics takes a delay
cell at its scan input, which leaves 5 ps beyond the flow's hold margin for the wires that the router adds.

Area recovery in revision B
---------------------------

The floorplan check counts revision A's placed content and each ECO's own cells over the revision's core, so the
spares need room that revision B lacks. The budget is given in the following table.

==================================================  ==============  ==============
Item (um\ :sup:`2`)                                 Revision A      Revision B
==================================================  ==============  ==============
Placed content of release 1.0                       38,467          38,467
ECO 1's own cells                                   18.17           18.17
Limit of the target (58% and 64% of the core)       38,617          38,489.6
Spares and delay cells of ECO 2                     91.23           91.23
Recovered by downsizing                             0               88.35
Counted content, utilization                        38,576.4        38,488.0
                                                    (57.94%)        (64.00%)
==================================================  ==============  ==============

Revision B downsizes placed cells where they stand: an ``OAI22x1`` becomes ``OAI22xp5`` (0.0583 um\ :sup:`2` less),
with its left edge kept. A cell is taken only while it has the size it had in revision A's placed database, since
only a drop below that size counts, and never a clock tree cell, a macro-input hold buffer, a cell of the
handshake, of the credit counters or of the drain paths from ``wq_ready``. A downsized cell must keep 50 ps of setup
slack at the slow corner on every path through it and 10 ps of hold slack on its own pins and on the drivers of its
inputs, timed on the released parasitics. At 50 ps a resized path stays far from the worst paths (+12.3 ps in
sign-off) whatever its rerouted nets add. Cells are tried from the largest slack down, in batches of 200 that are
timed again, and a cell that leaves a net over a slew or capacitance limit takes its size back. 1,515 cells pay for
the spares. The script writes the added area and each downsized cell into ``eco2_area.txt``, and the floorplan check
credits each cell itself against revision A's placed database. Revision A gets no recovery.

Routing, repair and frozen items
--------------------------------

The tie nets, the new scan links, the rewired links and every net of a downsized cell lose their wires and are
routed again whole (241 nets in revision A, 3,809 in revision B). A clock leaf or scan enable net that only gains a
spare flop keeps its wires, and the router adds the stub (143 nets). The released routing, fill and final scripts
then finish the database.

Sign-off holds each revision against its own 1.1 layout: ports, pin shapes, outline, placement and the clock tree,
with the spare flops excepted from the clock tree as new sinks. ``logic`` is left out because the scan links change,
and the equivalence proof compares the routed netlist with the patched RTL. ``make eco2_paths`` times the request
handshake, the credit counters, the drain paths and every downsized cell's worst path before and after, and fails if
the handshake loses more than 0.5 ps or a downsized cell's worst path at the slow corner keeps less than 40 ps.

ECO 3: context-write interrupt
==============================

ECO 3 gives a completed context write its own interrupt, ``IRQ_STATUS[3]`` with its enable ``IRQ_ENABLE[3]``, and
raises the version in ``ID[15:8]`` to 0x03, as the interface specification gives them. It is made in metal only on
both revisions of release 1.2, from the spare cells that ECO 2 placed: no cell is added, removed, moved or resized,
and fill and the clock tree stay. Releases 1.0, 1.1 and 1.2 stay buildable as released.

Sources and reference
---------------------

``eco/eco3_rtl.patch`` is applied after ECO 1's RTL patch to a copy of the frozen RTL (``csr_slave`` and the
version), and ``eco/eco3_tb.patch`` after ECO 1's bench patch, so the locked bench files stay as they are. The
patched copy is synthesized as every release is (``make eco3_synth``). That netlist is ``files.synth`` of both
sign-off configurations and the reference of every proof of ECO 3, and is itself proved against the patched RTL
(``make equivalence_eco3_synth``). The bench of release 1.3 runs twelve tests, the most that sign-off's design check
takes, so the new ``ctx_irq`` run takes the place of the second random seed (``+test=random +seed=9``).

Taps
----

Every net that the change reads is found by name in each 1.2 database (``eco/eco3_taps.tsv``): the QN pin of
``aw_word[9:0]``, ``ar_word[9:0]``, ``aw_held``, ``w_held``, ``ar_held``, ``w_strobe[0]``, ``w_data[3]`` and
``ctx_done_hold``, and the D pin of ``csr_irq``, ``csr_rdata[3]`` and ``csr_rdata[8]``. Each QN carries the
complement of its register. The control reset has no net of its own in the netlist, so the change reads the net
that synthesis built as its complement from ``u_ctl_reset_sync.stage2`` and the two ports: ``stage2``'s QN feeds one
NOR2 with the buffered ``test_mode``, whose output feeds an AO21 with the buffered ``ctl_rst_n`` and ``test_mode``.
The script checks that structure, follows each input back through buffers to its port, and takes the copy of the
AO21's output behind buffers that lies nearest the cells that read it. The proof below confirms it. The script
stops on any tap it cannot find, and ``make eco3_dry`` runs the queries alone on both databases; on a database whose
``aw_word[9]`` carries another name it stops (``make eco3_dry_case``, ``tests/cases/eco3_renamed_tap.tcl``).

Logic
-----

The address and data registers hold their values after a transfer, so each new term is qualified by the cycle in
which the transfer is live, ``write_go`` (``aw_held & w_held``) or ``ar_held``, and by the control reset, and the
read terms enter ``csr_rdata``'s next state behind ``ar_held`` and the reset as its released bits do. Each spare
flop has only QN, so each new register holds its own value and the gates read its complement.

- Write decode of 0x060 and 0x064 from ``aw_word``, ``write_go`` and ``w_strobe[0]``.
- ``IRQ_STATUS[3]``: D = ~reset & (``ctx_done_hold`` | (bit & ~clear)), the clear being the write of 0x060 with
  ``w_data[3]``, so a completion wins over a clear in the same cycle.
- ``IRQ_ENABLE[3]``: D = ~reset & (write of 0x064 ? ``w_data[3]`` : bit).
- ``csr_irq``: D = released next state | (~reset & status & enable).
- ``csr_rdata[3]``: D = released next state | (~reset & ``ar_held`` & (0x060 read & status | 0x064 read & enable)).
- ``csr_rdata[8]``: D = released next state | (~reset & ``ar_held`` & ``ar_word`` = 0), bit 8 of ``ID``.

The registers lie in two places. ``aw_word``, ``ar_word[9:4]`` and the three held flags stand in the north band at
y = 235 to 238 um, near the AXI4-Lite pins. ``ar_word[3:0]``, ``w_strobe[0]``, ``w_data[3]``, ``ctx_done_hold``,
``csr_irq``, ``csr_rdata`` and the reset's buffered copies stand in the east leg at y = 96 to 133 um, 130 um
further south. The north decodes into four signals (the write of 0x060, the write of 0x064, and a live read with
``ar_word[9:4]`` = 0 or 1), each carried south by a spare ``BUFx2``, and the east finishes the decode and drives
the five D pins. Of the five control-clock spare flops, those of groups 048 and 053 in the east leg stand nearest
the east registers and hold ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``. The gates were assigned to the spares of the
nine nearest groups so that every net driven by an ``xp33`` gate stays short, by minimizing the estimated wire
length over the cells' places. The list uses 55 spare cells, given in the following table (``eco/eco3_cells.tsv``,
which the script applies; ``tie`` is the group's tie net, and the other names are the taps and the new nets).

===========  =========  ======================================================  ==============================================
Cell         Type       Function                                                Pins
===========  =========  ======================================================  ==============================================
081_oai21    OAI21xp33  write decode: aw_word[9:8] == 0                         A1=naw9 A2=tie B=naw8 Y=w1
081_aoi22    AOI22xp33  write decode: aw_word[7:6] == 0                         A1=naw7 A2=naw6 B1=tie B2=tie Y=w2
081_nand2_1  NAND2xp33  write decode: aw_word[5] == aw_word[2] == 0             A=naw5 B=naw2 Y=w3
082_nor2_0   NOR2xp33   write decode: aw_word[4:3] == 3                         A=naw4 B=naw3 Y=w4
082_nor2_1   NOR2xp33   write_go (aw_held & w_held)                             A=nawh B=nwh Y=w5
080_nor2_1   NOR2xp33   write decode: aw_word[9:6] == 0                         A=w1 B=w2 Y=w6
082_nand2_1  NAND2xp33  write decode: write_go & aw_word[4:3] == 3              A=w4 B=w5 Y=w7
081_nor2_0   NOR2xp33   write decode: aw_word[5,4,3,2] and write_go             A=w3 B=w7 Y=w8
080_nand2_1  NAND2xp33  write decode: 0x018/0x019 less bits 1:0, low            A=w6 B=w8 Y=w9
081_inv_0    INVxp33    aw_word[1]                                              A=naw1 Y=a1
081_nor2_1   NOR2xp33   write_go & aw_word[9:1] == 0x00C                        A=w9 B=a1 Y=w10
081_inv_1    INVxp33    aw_word[0]                                              A=naw0 Y=a0
082_oai21    OAI21xp33  write of IRQ_STATUS live, low                           A1=w10 A2=tie B=naw0 Y=S18nx
081_nand2_0  NAND2xp33  write of IRQ_ENABLE live, low                           A=w10 B=a0 Y=S19nx
082_nand2_0  NAND2xp33  read decode: ar_word[9:8] == 0                          A=nar9 B=nar8 Y=r1
082_aoi22    AOI22xp33  read decode: ar_word[7:6] == 0                          A1=nar7 A2=nar6 B1=tie B2=tie Y=r2
070_nor2_0   NOR2xp33   read decode: ar_word[9:6] == 0                          A=r1 B=r2 Y=r3
070_nand2_1  NAND2xp33  read decode: ar_word[9:5] != 0                          A=r3 B=nar5 Y=r4
070_nor2_1   NOR2xp33   ar_held & ar_word[9:5] == 0                             A=r4 B=narh Y=r5
070_inv_0    INVxp33    ar_word[4]                                              A=nar4 Y=a4
070_aoi22    AOI22xp33  read with ar_word[9:4] == 0 live, low                   A1=r5 A2=nar4 B1=tie B2=tie Y=RLnx
070_nand2_0  NAND2xp33  read with ar_word[9:4] == 0x01 live, low                A=r5 B=a4 Y=RHnx
070_buf      BUFx2      repeater of the IRQ_STATUS write                        A=S18nx Y=S18n
081_buf      BUFx2      repeater of the IRQ_ENABLE write                        A=S19nx Y=S19n
067_buf      BUFx2      repeater of the low read decode                         A=RLnx Y=RLn
082_buf      BUFx2      repeater of the high read decode                        A=RHnx Y=RHn
053_nor2_1   NOR2xp33   w_strobe[0] & w_data[3]                                 A=nws0 B=nwd3 Y=q
053_inv_1    INVxp33    ~(w_strobe[0] & w_data[3])                              A=q Y=qn
053_nor2_0   NOR2xp33   clear of IRQ_STATUS[3] (write_go, 0x060, strobe, data)  A=S18n B=qn Y=clr3
049_oai21    OAI21xp33  next IRQ_STATUS[3] before reset                         A1=nf A2=clr3 B=ncdh Y=g
049_nand2_1  NAND2xp33  reset term of IRQ_STATUS[3], low                        A=rstn B=g Y=gd
048_inv_1    INVxp33    D of IRQ_STATUS[3]                                      A=gd Y=DF
057_nor2_0   NOR2xp33   write of IRQ_ENABLE with wstrb[0]                       A=S19n B=nws0 Y=wen3
057_inv_1    INVxp33    no write of IRQ_ENABLE                                  A=wen3 Y=wen3n
057_aoi22    AOI22xp33  next IRQ_ENABLE[3] before reset                         A1=wen3 A2=nwd3 B1=wen3n B2=ne Y=m
057_nand2_0  NAND2xp33  reset term of IRQ_ENABLE[3], low                        A=rstn B=m Y=md
057_inv_0    INVxp33    D of IRQ_ENABLE[3]                                      A=md Y=DE
048_nor2_1   NOR2xp33   IRQ_STATUS[3] & IRQ_ENABLE[3]                           A=nf B=ne Y=s
048_aoi22    AOI22xp33  csr_irq next state, low                                 A1=old:irq A2=old:irq B1=rstn B2=s Y=ia
048_inv_0    INVxp33    D of csr_irq                                            A=ia Y=Dirq
048_nand2_1  NAND2xp33  ar_word[2:1] == 0, low                                  A=nar2 B=nar1 Y=k21
049_nor2_0   NOR2xp33   ar_word[3:1] == 4                                       A=nar3 B=k21 Y=y
049_inv_1    INVxp33    ar_word[0]                                              A=nar0 Y=r0
049_aoi22    AOI22xp33  bit 3 of IRQ_STATUS or IRQ_ENABLE by ar_word[0]         A1=nar0 A2=nf B1=r0 B2=ne Y=M
053_nand2_1  NAND2xp33  read bit 3 at 0x060/0x064 less bits 9:4, low            A=y B=M Y=z
057_nor2_1   NOR2xp33   read bit 3 at 0x060/0x064 live                          A=RHn B=z Y=t3
053_aoi22    AOI22xp33  csr_rdata[3] next state, low                            A1=old:rdata3 A2=old:rdata3 B1=rstn B2=t3 Y=ra
053_nand2_0  NAND2xp33  D of csr_rdata[3]                                       A=ra B=ra Y=Dr3
049_nand2_0  NAND2xp33  ar_word[3] == ar_word[0] == 0, low                      A=nar3 B=nar0 Y=b1
049_nor2_1   NOR2xp33   ar_word[3:0] == 0                                       A=b1 B=k21 Y=b2
048_nand2_0  NAND2xp33  reset and ar_word[3:0] == 0, low                        A=b2 B=rstn Y=b4
048_nor2_0   NOR2xp33   old csr_rdata[8] next state, inverted                   A=old:rdata8 B=old:rdata8 Y=nD8
048_oai21    OAI21xp33  D of csr_rdata[8]                                       A1=RLn A2=b4 B=nD8 Y=Dr8
048_flop     SDFHx1     IRQ_STATUS[3] (ctx_done_flag), QN = ~IRQ_STATUS[3]      D=DF
053_flop     SDFHx1     IRQ_ENABLE[3], QN = ~IRQ_ENABLE[3]                      D=DE
===========  =========  ======================================================  ==============================================

Three spares stand in for a function that their group has run short of: an ``AOI22`` with B1 and B2 on the tie is a
NAND2, an ``AOI22`` with each input pair joined is a NOR2, and an ``OAI21`` with A2 on the tie is a NAND2. A NAND2 or
NOR2 with both inputs joined is an inverter. Every unused input stays on its tie.

Proof of the list
-----------------

The script splices the list into each 1.2 database without routing (``make eco3_list_a``, ``eco3_list_b``), and
the netlist written from it is proved equivalent to the synthesis of the patched RTL, with ``test_mode`` free and
``scan_en`` held low, before any layout work. The proof pairs registers by name, and a spare flop keeps its own name
in the layout, so the netlist copy for the proof names each of the two flops after the register that synthesis made
for it (``eco/eco3_names.tcl``); a wrong pairing would fail the proof. Against the patched RTL directly, the search
paired no registers within its 480 s (run r30), so the chain is the spliced netlist against the
patched synthesis and that synthesis against the patched RTL. The list with the two read offsets swapped is
rejected (``make eco3_list_case``, ``tests/cases/eco3_swapped_read.sed``).

Drive
-----

Every spare gate is an ``xp33`` cell, whose slew at the slow corner reaches the library's limit at about 9 fF. No
net that one drives may be longer than 40 um routed. The four signals from the north band run 122 to 160 um and are
driven by spare ``BUFx2`` cells (maximum capacitance 92 fF). The script writes each new net's driver and routed
length into ``eco3_nets.tsv`` and fails a net over the limit.

Routing and frozen items
------------------------

The tie nets of the nine groups, the three released next-state nets that lost their D pin and the new nets lose their
wires and are routed again whole (65 nets); a tapped net that only gains a pin keeps its wires, and the router adds
the stub (29 nets). Fill stays where it is, and the router works around it on M2 to M7, with M1 for pin access as
everywhere. The database is then the final one, and the release's final script writes its views.

Sign-off holds each revision against its own 1.2 layout: base layers (every cell and fill cell in its place), ports,
pin shapes, outline and the clock tree. ``logic`` and ``netlist`` are left out because the function changes, and
equivalence proves the routed netlist against the patched synthesis. Goals: no cell added, removed, moved or resized,
the die area, and ``nets_rerouted`` recorded. ``make eco3_paths`` times the new paths, the completion pulses,
``csr_irq``, ``csr_rdata`` and the request handshake before and after, and fails if the handshake loses more than
0.5 ps or a new path has negative slack.

1.25 GHz grade
==============

The grade is revision A implemented again from synthesis for a core period of 800 ps, with the function of release
1.3 and revision A's outline, notch and pins. The RTL is the frozen RTL with the patches of ECO 1 and ECO 3,
synthesized whole, so ECO 3's logic is ordinary logic here and no spare is used. The grade has its own constraints
(``constraints/iommu_fast_func.sdc`` and ``iommu_fast_synth.sdc``, shift mode as released), layout settings
(``flow/settings_fast.tcl``, read after the release's), make targets (``fast/fast.mk``) and sign-off configuration
(``signoff/iommu_fast.toml``). Revision B is not offered at this grade.

Budgets
-------

The neighbours' budgets scale with the period by 800/851, to the picosecond. Uncertainty (25 ps setup, 8 ps hold),
derates and corners are those of release 1.0. The table below gives the budgets of the grade beside the release's.

=================================  ==================  ==================
Budget                             851 ps              800 ps
=================================  ==================  ==================
Core period, control period        851, 1,702          800, 1,600
Request inputs and ``req_ready``   340                 320
Response ports                     300                 282
AXI4 read port                     465                 437
AXI4-Lite port (control clock)     850                 799
Other ports (clock enable, scan)   300                 282
Reset inputs (``set_max_delay``)   851                 800
Handshake inside the block         146                 135
=================================  ==================  ==================

The handshake's budget inside the block is the period less both port budgets and the setup uncertainty,
800 - 320 - 320 - 25 = 135 ps. Release 1.3 spends 142 ps there, and the hit latency is already 6 cycles, so no
stage can be added in front of it. Every register-to-register path loses 51 ps against release 1.3. S3, whose
estimate in the table of the S3 section assumed each context array under its bank, is counted as a class of its
own.

First run
---------

The 1.3 RTL was synthesized at 800 ps and taken through revision A's flow unchanged (r34). Sign-off's slack check of
the routed first run failed only the handshake, by 20.2 ps on four endpoints; S3, the crossings, the walkers and
the miss handler met 800 ps. In the layout tool's timing at global routing the classes stood at -66.2 ps
(handshake), -23.5 ps (walkers and miss handler), -15.5 ps (S3), -2.3 ps (request inputs) and -0.8 ps (other),
and the handshake's gates stood 60 um east of their pins.

Fixes
-----

Each fix went to the cause, in the order of the architecture plan. No sizing, Vt, clock or RTL change was needed.

==================================  ===========================================================  ==================
Fix                                 Reason                                                       Run
==================================  ===========================================================  ==================
Handshake region on the pins        The gates followed the bank arbiter 60 um east; an           r35
                                    inclusive region (x 145 to 164 um, y 1.08 to 14 um) holds
                                    the 64 cells that the request cones share
Strip freed                         Revision B is not cut from the grade, so the region can      r35
                                    sit on the pins: 204 ps inside the block (first run) became
                                    115 to 119 ps
Request outputs held from hold      Hold repair once made a delay cell of an output buffer       r35
repair                              (115 ps on ``req_ready[0]``)
Pins from revision A                The pin placer moved 613 of 907 pins for the new netlist     r36
Spares after placement              Fixed before placement they lengthened the wiring 4% and     r36
                                    cost 110 ps at global routing
Routed hold repair                  Sign-off read -1.4 ps of hold at a macro input after the     r36
                                    last spare moves
==================================  ===========================================================  ==================

The handshake met its budget with 14.5 ps to spare at sign-off (``req_page[36]`` to ``req_ready[0]``). The
request inputs keep their pins, their port buffers stand within 8 um of them, and the gates stand at x 160 to
163 um, 2 to 13 um from the pins.

Spare groups
------------

The grade keeps release 1.2's groups, their twelve cells and their reach rules, but places them in its own flow.
``flow/spares.tcl`` puts them into free sites after placement and before the tree: in the way channels, walked
along each stretch so that no gap exceeds 30 um (26 um where room allows), and on the 20 um grid elsewhere. Each
flop takes the clock of its nearest register, and each control register marks the spare flop nearest to it for
the control clock, so the tree builds a leaf among registers for every flop. The flops go into the scan chains by
detour cost, which keeps the chains within one flop of each other. Grid points with no register within 25 um get
no group, because a flop there got a clock leaf of its own. The rows that a channel group holds are blocked against
hold repair until the routed ECO, and ``flow/spare_keepouts.tcl`` moves a group that the handshake, the credit
counters or a macro-input hold buffer comes within reach of after the last hold repair. The grade holds 86 groups,
8 of them with a control clock flop.

Area and utilization
--------------------

The outline binds and utilization is a result. The floorplan check reads the grade against the L-shaped core of
66,581 um\ :sup:`2` with revision B's 64.00% as the working ceiling. The placed content of the record layout (r37)
is given below with that of release 1.0's revision A, both counted by ``scripts/path_classes.tcl`` and the floorplan
check.

=========================  ==================  ==================
Item (um\ :sup:`2`)        Revision A, 1.0     Grade
=========================  ==================  ==================
Logic cells                14,091.5            14,132.6
Tap cells                  324.1               324.1
Macros                     24,051.7            24,051.7
Spares                     0 (91.2 in 1.2)     94.0
Placed content             38,467.3            38,602.4
Utilization, placed        57.78%              57.98%
Routed content             39,307              39,290
Utilization, routed        59.0%               59.0%
=========================  ==================  ==================

Power and drop
--------------

The early drop analysis reads the grade's macro powers, 2.66 mW for each 256x64 array and 0.43 mW for each 64x28
array (91.3 mW for the 36 macros), and the cells' power at 800 ps. The grid and the bumps are release 1.0's; the
drop of the routed grade is 2.28% on VDD and 1.76% on VSS against 3%, so the grid was not strengthened.

Revision C
==========

Revision C is a derivative for a host bridge that places the ordering block beside the block's east edge instead of
in a notch. Its slot is a rectangle of 272 x 219 um (59,568 um\ :sup:`2`), 19% less than revision A's bounding box
and 12% less than revision B's. Revision C implements the function of release 1.3 again from synthesis, at 851 ps and
the release's targets. The RTL is the frozen RTL with the patches of ECO 1 and ECO 3, synthesized whole, and the
bench is the released one. Revision C has its own layout settings (``flow/settings_c.tcl``, read after the
release's), make targets (``c/c.mk``), design description (``c/design.json``), sign-off configuration
(``signoff/iommu_c.toml``, named ``iommu-c``) and bumps (``signoff/iommu_c_bumps.toml``), and builds into
``build/iommu_c``. Its constraints are the release's: its pin sides are floorplan settings and change no
constraint. The shared flow scripts take the outline and the pin sides as settings whose defaults are revision A's,
so releases 1.0 to 1.4 rebuild unchanged.

Outline and regions
-------------------

The die runs from (0, 0) to (272, 219) um in C's own frame, and the core lies 1.08 um inside it, 269.84 x 216.84 um
or 58,512 um\ :sup:`2`. Release 1.3's placed content with spares, about 38,600 um\ :sup:`2`, fills it to about 66%,
two points above revision B. The outline binds, so utilization is a result, held to a ceiling of 67% placed.

The data flow is revision A's. Requests enter at the south, the banks fill the middle, the walkers and the read port
hold the west, and results travel east to the response ports. Without the notch, revision A's east leg and notch
channel become one full-height east column. The regions were sized from revision A's placed release 1.0 (``make
c_regions_a``, which runs ``scripts/region_table.tcl`` on its placement): each region of revision C takes the cell
area of the regions of revision A that it replaces, and the strip's request port buffers join the south band. The
following table gives that plan beside the density that revision C's placement reached. Densities are cell area
over the region's area less its macros, taps apart.

=============  ====================  ====================================  ==========  =========  ===========
Region         Box (um)              Contents                              Cells,      Planned    Placed
                                                                           A (um2)     density    (r40)
=============  ====================  ====================================  ==========  =========  ===========
Walker strip   x 0 to 40, y 0 to     Walkers, AXI4 read pins and           2,598       31.2%      31.5%
               208                   registers
South band     x 40 to 210, y 0 to   Request pins and port buffers,        2,287       53.9%      48.9%
               26                    handshake, bank arbiter, S1,
                                     replacement arrays, maintenance
Way rows       x 40 to 210, y 26 to  Way slices, lookup pipes, hold        2,945       34.8%      34.8%
               208                   buffers
North band     x 0 to 210, y 208 to  AXI4-Lite, registers, fault log,      804         34.8%      38.2%
               219                   reset synchronizers, control clock
                                     gate
East column    x 210 to 272, y 0 to  Both context arrays, miss handler,    5,457       44.8%      46.7%
               219                   the four response ports
=============  ====================  ====================================  ==========  =========  ===========

The walker strip gives 6 um of revision A's 46 um to the east column. At 46 um it would be 27% dense and the east
column, 55 um wide, 51%. At 40 um both are near revision A's densities (31% for the strip, 46% for the east leg and
its channels), and the banks move west by 6 um. The south band is 3 um taller than revision A's, since it also takes
the request port buffers that revision A keeps in the strip, and the north band is 1 um shorter.

Macros
------

The banks keep revision A's slices (41.44 x 42 um, tag array MY and data array R0 facing an 8 um channel), with
bank 0 at x 42 um and bank 1 at x 127 um. The rows start at y 27, 70, 122 and 165 um, revision A's rows 18 um
lower. Both context arrays stand upright (R0, pins west) in the east column at x 222 um, 12.1 um east of bank 1,
bank 0's at y 70 to 112 um and bank 1's at y 122 to 164 um, beside the inner rows. Each drives its own bank's way
channels, the farthest of them about 275 um away against about 350 um in revision A. The replacement arrays (R0,
y 19 to 25 um) stand at the top of the south band, centred under their banks at x 83.4 and 168.4 um and under the
VSS bump row at y 22.5 um. The floorplan script finds every macro by its instance name and stops on one that no rule
places.

Pin edges
---------

The interfaces keep their edges but for the responses, which leave on the east edge toward the ordering block. The
pin placer places each interface inside its span, toward its cells, except the handshake group, which the floorplan
places itself. The following table gives the result for the record layout (r40). The pitch is the mean over the
occupied stretch.

==============================  ======  =====  =====================  ====================  ==========  ======
Interface                       Pins    Edge   Span allowed (um)      Occupied (um)         Pitch (um)  Layer
==============================  ======  =====  =====================  ====================  ==========  ======
Requests (``req_``), grouped    12      South  x 129.4 to 142.6       x 129.4 to 142.6      1.2         M5
Requests (``req_``), others     208     South  x 2 to 270             x 152.2 to 220.8      0.33        M5
Responses (``rsp_``)            208     East   y 2 to 217             y 104.9 to 180.0      0.36        M4
AXI4 read (``mem_``)            332     West   y 2 to 217             y 2.0 to 214.0        0.64        M4
AXI4-Lite (``csr_``), clock,    145     North  x 2 to 270             x 2.0 to 241.0        1.65        M5
resets and test
==============================  ======  =====  =====================  ====================  ==========  ======

The grouped pins are the valid, ready and page[0] pins of all four ports, centred on x 136 um at the middle of the
south edge beside the bank arbiter. There is no revision B strip, so the handshake's inclusive region (x 126.5 to
145.5 um, y 1.08 to 14 um) stands on the pins and holds the gates that the request cones share, as in the 1.25 GHz
grade.

Power grid
----------

The assumed bump array keeps its pitch and its offsets from the die origin, so 20 VDD pads and 24 VSS pads lie
wholly over the rectangle, against 22 and 28 over revision A's L. The grid is revision A's with revision B's two
additions, drawn by the flow's grid script: M9 straps of both rails at half pitch from the core edge to y 60 um,
above the VDD row at y 47.5 um (42 straps), and two more M6 pairs across each replacement array. The replacement
arrays stand under the VSS row, and 22.5 to 28.5 um below the VDD row. The following table gives the current per
pad at the record layout's power.

============================  ==========================  ==========================
Figure                        Revision A, 1.3 (r32)       Revision C (r40)
============================  ==========================  ==========================
Power (mW)                    251.4                       251.2
VDD pads, current per pad     22, 16.3 mA                 20, 17.9 mA
VSS pads, current per pad     28, 12.8 mA                 24, 15.0 mA
Early drop, VDD and VSS       2.13% and 2.05% (r17)       1.90% and 2.60%
Sign-off drop, VDD            2.65% (r21)                 1.96%
Sign-off drop, VSS            1.99% (r21)                 1.46%
============================  ==========================  ==========================

Both worst points are the replacement arrays, as in revision A. The same layout with revision A's grid pattern,
without the two additions, read 3.01% on VDD and 2.25% on VSS (r40), so the additions take 1.05 and 0.79 points
off the two rails, and C meets the working goal of 2.5% on both. The 1.25 GHz grade reads 2.96% on VDD at the
same array with revision A's grid, and a later release of it can take the same two additions, which need no
change outside the grid script's settings. The early analysis read 0.06 point below sign-off on VDD and 1.14
points above it on VSS, whose worst early point lies in the north band, 36 um above the highest VSS row.

First run and fixes
-------------------

The first run (r39) synthesized the 1.3 RTL at 851 ps and placed it on the floorplan above, with scan flops, the
clock gate, derates and uncertainty, and took it through routing. Behind the tree and at global routing only the
handshake failed in the layout tool's timing (-9.2 and -8.8 ps, 114 ps inside the block), and sign-off's slack check
passed every item (setup +1.7 ps, hold +4.5 ps). Global routing ended without overflow with 11 gcell edges over
their adjusted capacity, against 82 in revision A and 560 in revision B. Sign-off read 1.96% of drop on VDD and
1.46% on VSS. One scan link in the walker strip was 5 ps over the slew limit, and the router left two VDD-to-VSS
shorts on M6, where the new pairs across the replacement arrays met core straps.

Each fix went to its cause, judged at placement or behind the tree. No sizing, Vt, clock or RTL change was needed.

==================================  ===========================================================  ==================
Fix                                 Reason                                                       Run
==================================  ===========================================================  ==================
M6 pairs moved off the core straps  The pairs across the replacement arrays overlapped core      r40
                                    M6 straps of the other rail; each pair now moves along its
                                    array, one site row at a time, until it clears them
Reset tree out of the credit        Traced eight cells back from the credit counters' next       r40
keep-out                            state, the keep-out reached the reset's buffers in bank 1's
                                    way channels, and no group fitted within 30 um there
Reserved channel rows freed         The rows that the floorplan keeps for the groups were held   r40
                                    as occupied when the groups were placed
Credit counters' region (dropped)   A region for the counters beside the handshake stopped the   r40
                                    timing repair from buffering behind the tree (-88 ps at
                                    global routing), so it was taken out
==================================  ===========================================================  ==================

With these fixes the record layout met every sign-off check (r40): setup +15.8 ps (``rsp_ready[2]`` to port 2's
credit counter), hold +8.3 ps, the handshake 27.4 ps inside its budget of 146 ps, clock slew 43.3 ps at the
typical corner and port skew 21.1 ps. The first run's slew miss on a scan link did not come back, with no fix of
its own, once the spares changed the placement, and no electrical item missed. Global routing ended without
overflow, with 20 gcell edges over their adjusted capacity before its repair and 19 after it (revision A 82,
revision B 560), and the router with no violation.

Spare groups
------------

Revision C keeps release 1.2's groups, their twelve cells, the 20 um grid, the 30 um channel pitch, the 25 um
register reach and the 10 um keep-outs around the handshake and the credit counters, placed as the 1.25 GHz grade
places them. Revision B's strip rule does not apply: C's south band starts at the core edge, so the bank arbiter,
S1, the port buffers and the maintenance unit get groups. The credit counters' keep-out leaves out the reset's
distribution, the cells fed only from the reset pins, the synchronizers' outputs and ``test_mode``, which reach
every register. The flow placed 96 groups, 32 of them in the way channels (four in each stretch, the largest gap
21.4 um) and 9 with a control-clock flop, and the chains hold 1,193 and 1,194 flops. The largest distance from a standard cell to the nearest spare of a type, over the nine types, is
given by region in the following table (spare check, r40), with revision A's of release 1.2.

================  ===============  ===============
Region            Revision A (um)  Revision C (um)
================  ===============  ===============
Way channels      17.2 to 20.9     13.4 to 15.0
North band        17.8 to 19.1     17.1 to 18.7
Walker strip      25.4 to 26.3     19.6 to 20.7
South band        40.7 to 43.4     24.2 to 24.9
East leg, column  43.8 to 46.1     38.6 to 40.6
Other rows        58.2 to 60.1     36.6 to 37.6
================  ===============  ===============

The east column's reach is set by the cells east of the context arrays, whose grid points lie on the arrays. The
other rows are the gaps between the regions, the row gap between slice rows 2 and 3 among them.

Area and utilization
--------------------

The floorplan check reads the placed and the routed database against the rectangular core of 58,512 um\ :sup:`2`,
with 67% placed as the ceiling. The routed database is held to the placed figure, read from the placed check, and
its routed share is printed beside it. The record layout's content is given in the following table with release
1.0's revision A (r17) and the 1.25 GHz grade (r37).

=========================  ==================  ==================  ==================
Item                       Revision A, 1.0     1.25 GHz grade      Revision C (r40)
=========================  ==================  ==================  ==================
Core (um2)                 66,581              66,581              58,512
Placed content (um2)       38,467              38,602              38,567
Utilization, placed        57.78%              57.98%              65.91%
Routed content (um2)       39,307              39,290              39,346
Utilization, routed        59.0%               59.0%               67.2%
=========================  ==================  ==================  ==================

Revision C's placed content includes 105 um\ :sup:`2` of spares.

ECO 4: stale-walk requests in the old epoch
===========================================

ECO 4 makes every delivered layout follow the epoch drain rule above: a request of the new epoch that joins a marked
walk moves to the old epoch, so an invalidation cannot complete while that request's response, which can carry the
old translation, is still held. It also raises the version in ``ID[15:8]`` to 0x04. It is a production ECO on the
routed databases of release 1.3's revisions A and B, of the 1.25 GHz grade and of revision C (``make eco4_a``,
``eco4_b``, ``eco4_fast`` and ``eco4_c``, into ``build/iommu_eco4/``, ``build/iommu_b_eco4/``,
``build/iommu_fast_eco4/`` and ``build/iommu_c_eco4/``). Releases 1.0 to 1.5 stay buildable as released.

Sources and reference
---------------------

``eco/eco4_rtl.patch`` is applied after ECO 1's and ECO 3's RTL patches (``miss_handler``, ``maintenance``, the top
and the version), and ``eco/eco4_tb.patch`` after their bench patches (``make eco4_sources``, into
``build/eco4/src/``). The patched copy is synthesized as every release is (``make eco4_synth``). That netlist is
``files.synth`` of the four sign-off configurations and the reference of the four routed proofs, and is itself
proved against the patched RTL (``make equivalence_eco4_synth``). The bench adds a phase to its three
``invalidate`` runs, so it still has twelve runs.

Logic
-----

The new logic is given in the following table. Every term reads registers, and the version gates also read the
next state of ``csr_rvalid`` as ECO 1's did, so one script serves the four netlists, whose register names synthesis
gave from the same RTL.

===============================  ========================================  ==========================================
New logic                        Function                                  Built from
===============================  ========================================  ==========================================
Stale link, per bank             The match links to a marked slot, or      32 OAI22 of ``match_slot_hit`` and
                                 follows the record before it onto the     ``slot_stale``, a tree of two-input gates,
                                 marked slot that record made, and no      and the new register ``prior_stale`` (the
                                 fill record answers it                    marking of the slot that the record
                                                                           before made), less ``match_record_hit``
Move, per bank                   Link to a marked walk, entry written,     ``match_valid``, ``match_epoch``,
                                 draining and the request in the current   ``epoch`` and ``inv_phase``; the move is
                                 epoch                                     registered in ``walk_moved``
Entry epoch                      The entry takes the old epoch             An XOR on each bank's ``match_epoch`` that
                                                                           drives its released loads
Counts                           Each count read as itself plus or minus   ``moved_late`` beside the counters, and
                                 the moves, by every load                  a carry and borrow adder on each count
                                                                           register's output, with an XOR per bit
Version                          ``ID[15:8]`` reads 0x04                   Gates on read data bits 8, 9 and 10, on
                                                                           the ``ID`` word's address
===============================  ========================================  ==========================================

The new registers are ``u_miss_handler.prior_stale[1:0]``, ``u_miss_handler.walk_moved[1:0]`` and
``u_maintenance.moved_late[1:0]``. None has a reset: ``walk_moved`` follows ``match_valid``, which clears in reset,
and the counts are cleared in reset whatever the moves. The patch therefore reads no reset, which synthesis folded
into its loads and which has no net of its own.

The script
----------

``eco/eco4.tcl`` works on each routed database in the following steps.

1. Every released net that the patch reads is tapped by a BUFx2 beside its driver, so the patch adds one input and
   no long wire to the released paths, among them the match registers that start the slot writes (r44).
2. A register whose output the patch changes (``match_epoch`` and the counts) gets a new net for its QN with its
   scan load, and the released net keeps the functional loads for the patch to drive. A scan load behind a buffer
   that also drives functional loads moves to the new net, and its hold is padded.
3. Each new flop is a scan flop placed beside a released register, clocked from that register's leaf clock net,
   with its scan enable, and the script stops if the two clocks do not reach the same clock gate or port.
4. Fill and decap cells are removed. A tap stands on the driver it taps, a gate at a D pin on its register, and any
   other gate amid the drivers of its inputs and the loads of its output (revision B: its drivers alone). Every
   released cell is locked while the legalizer places the new cells.
5. The six new flops join the shortest chains, nearest link first.
6. Slew and capacitance are repaired on the patch's nets alone, hold at each new or rewired end below a 5 ps margin.
   Setup is not repaired by the tool.
7. Revision B has 1.6 um\ :sup:`2` of room at its 64% target, so it downsizes released cells where they stand, as
   ECO 2 did, until the patch's area is paid: only cells with 50 ps of setup and 10 ps of hold slack, and none of
   the clock tree, the macro-input hold buffers, the request handshake, the credit counters or the drain.
8. Every net with a new, moved, resized or rewired pin loses its wire and is routed again. Each layout's routing,
   fill and final scripts then finish the database. The routed hold repair of the grade and of revision C is not run
   again, since its spare keep-out pass moved four of the grade's spare groups by 0.2 um with no new cell beside
   them.

Budgets and frozen items
------------------------

The patch is the same in every layout: 289 cells with the six flops and 96 taps, 29.48 um\ :sup:`2` before repair.
Its cost in each layout is given in the following table (r44).

====================================  ==============  ==============  ==============  ==============
Item                                  A               B               1.25 GHz grade  C
====================================  ==============  ==============  ==============  ==============
Cells added, with repair and hold     292             292             290             293
Area added (um\ :sup:`2`)              29.70           29.71           29.55           29.79
Cells downsized, area recovered       0               500, 29.16      0               0
Utilization, placed (target)          57.98% (58%)    64.00% (64%)    59.1% routed    65.96% (67%)
                                                                      (64%)
Nets routed again                     454             2,167           453             455
====================================  ==============  ==============  ==============  ==============

Sign-off holds each layout against its released one: ports, pin shapes, outline, clock tree and placement, with the
six new flops excepted from the clock tree as new sinks. Goals: no cell moved or removed, the die area, and the cells
added, resized and the nets rerouted recorded.

Deviations from the architecture plan
=====================================

This specification refines the Karonga-IOMMU architecture plan. Where the two differ, this specification holds, for
the reasons given in the following table.

===============================  =============================================  ===============================================
Subject                          This specification                             Reason
===============================  =============================================  ===============================================
Invalidation marking             Every walk slot, fill record and miss in S2    A queued miss carries the old context's table
                                 to S4 is marked, whatever the invalidation     base, so its walk could refill an old
                                 covers (the architecture plan, section 6,      translation after the sweep. Marking by
                                 marks only those it covers)                    coverage would need a compare on each entry.
Invalidation completion          Sweep ended and the old epoch's count of       A response held in a queue by a low
                                 outstanding requests at zero, a request that   ``rsp_ready`` could leave with an old
                                 joins a marked walk after the sweep counting   translation after completion.
                                 in the old epoch
Starvation rule                  A walk response waiting 16 cycles stops its    Hits first could hold a walk response forever.
                                 port's acceptance until it has left
``ctl_clk_en`` phase rule        High in every core cycle that begins on a      "Every second cycle in the master's phase"
                                 rising edge of the control clock               was ambiguous by one core cycle.
Control-to-core commands         One-control-cycle strobes reset to 0 and       A toggle in a domain that is reset alone
                                 qualified by ``ctl_phase``, not toggles        makes a false command.
Fill record hold                 Matchable until 4 cycles after its fill        A lookup that read the set before the write
                                 write, and a walker holds its outcome while    reaches the match at most 3 edges later. A
                                 all 4 records are busy                         walker that finds no free record keeps its
                                                                                outcome, so no fill is lost.
Miss handler placement           East leg (the architecture plan, section 7,    The walker strip would be 85% full at four
                                 places it in the walker strip)                 walkers, and over full at eight.
Scan chain length                About 1,180 flops (about 950 in the            Synthesis gives about 18,900 flops at four
                                 architecture plan, section 9)                  walkers.
``WALKERS``                      4 (8 in the architecture plan, section 1)      Four come nearest the planned 80,000 cells.
Context arrays                   Upright in the east leg (in the south band,    Turned a quarter, their pins lie inside the
                                 turned a quarter, in the architecture plan,    M4 obstruction, where the router cannot
                                 section 7)                                     reach them cleanly.
``req_ready``                    Leaves out the port's own ``req_valid``, and   The 146 ps handshake path has no room for
                                 the grant is ``req_ready`` with ``req_valid``  the gate once derates and port buffers are
                                 (the architecture plan, section 4, makes the   counted.
                                 grant the ready)
Spare groups                     83 in each revision (about 100 in revision A   Revision A's strip takes no group, and the
                                 and 90 in revision B in the architecture       10 um keep-outs of the handshake and the
                                 plan, section 12)                              credit counters bar nine grid points.
Control clock spare flops        Five, at the groups nearest the control        Control registers also stand in the east leg,
                                 registers in the north band, the notch         and control flops fit only where a control
                                 channel and the east leg (north band only in   register's scan link comes from another, at the
                                 the architecture plan, section 12)             end of one chain.
Spare flop clock leaf            The nearest leaf of its domain that has no     Five stubs on one leaf slowed its sinks by 9 ps
                                 spare flop and clocks no handshake or credit   and cost their scan links 12 ps of hold.
                                 counter register (the nearest leaf in the
                                 architecture plan, section 12)
Credit counters' keep-out        Their registers and the gates within eight     A repair buffer nine cells back, in a way
                                 cells of their next state (the counters in     channel, barred that channel's middle group.
                                 the architecture plan, section 12)
ECO 3 groups                     Nine groups in three regions: 080 to 082 of    The registers that the change reads and
                                 the north band, 067 and 070 of the notch       drives stand in the north band and, 130 um
                                 channel, 048, 049, 053 and 057 of the east     south, in the east leg, and the decode is
                                 leg (at least seven north-band groups in the   split between them so that no xp33 net is
                                 architecture plan, section 13)                 longer than 40 um.
ECO 3 reset tap                  The copy of the complemented control reset     The netlist has no control reset net; this
                                 that synthesis built from ``stage2``,          net is found by its structure from the
                                 ``test_mode`` and ``ctl_rst_n`` (the three     register and the two ports, the proof
                                 nets themselves in the architecture plan,      confirms it, and it saves the long wires
                                 section 13)                                    to the ports at the north edge.
ECO 3 proof                      The spliced and routed netlists against the    The search against the RTL paired no
                                 patched synthesis, and the synthesis against   registers within its budget.
                                 the patched RTL
Bench of release 1.3             ``ctx_irq`` replaces ``+test=random +seed=9``  Sign-off's design check takes twelve runs.
ECO 3 wiring                     The router rerouted 21 neighbour nets beside   A metal-only change may rewire any net on the
                                 the 94 whose pins changed (every other net     metal layers, and sign-off retimed every net
                                 keeps its wires in the architecture plan,      at every corner (r32).
                                 section 13)
Strip of the 1.25 GHz grade      Holds logic, and the handshake's region sits   Revision B is not cut from the grade; the
                                 on the request pins (kept for revision B's     handshake went from 204 ps inside the block
                                 cut in the architecture plan, section 7)       to 115 to 119 ps (r35).
Pins of the 1.25 GHz grade       Placed from revision A's pin table             The pin placer moved 613 of 907 pins for the
                                                                                grade's netlist (r36).
Spare groups of the 1.25 GHz     86, placed after placement; grid points with   Fixed before placement they lengthened the
grade                            no register within 25 um get none (a group     wiring 4%; a flop with no register near got a
                                 at every grid point in the architecture        clock leaf of its own (r36).
                                 plan, section 12)
Spare flop clocks of the         The clock of the nearest register, and the     The tree then builds a leaf among registers
1.25 GHz grade                   control clock where a control register marks   for each flop. In shift mode both clocks pass
                                 the flop; a control flop may stand between     the open gate, and hold is repaired on the
                                 core flops in a chain                          links.
Credit counters' keep-out in     The counters' registers and the gates within   Traced through it, the keep-out reached the
revision C                       eight cells of their next state, the reset's   reset's buffers in a way channel and left no
                                 distribution left out (the gates within        room for a group within 30 um (r40).
                                 eight cells in the architecture plan,
                                 section 12)
===============================  =============================================  ===============================================

The first five rows answer findings R14 to R18 of the Karonga-IOMMU design review, which lists each case with its
test.
