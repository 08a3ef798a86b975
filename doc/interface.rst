=====================================
Karonga-IOMMU interface specification
=====================================

.. sectnum::

Karonga-IOMMU translates 48-bit I/O addresses with 4 KiB pages into 52-bit physical addresses for one host bridge.
Four request ports each present one page number a cycle. The block looks it up in a 4,096-entry, 8-way TLB held in
two banks, and answers on the response port of the same number. A miss is resolved by a hardware walker that reads a
hashed page table in memory through an AXI4 read port. Software manages stream contexts, invalidates translations and
reads the fault log through an AXI4-Lite port. This document gives everything that can be seen at the ports and
registers.

Clocks and modes
================

All ports except the control port are synchronous to the rising edge of ``clk``. The control port is synchronous to
the control clock, which the block derives from ``clk`` at half its rate. The host bridge's clock controller tells the
block the phase of that clock through ``ctl_clk_en``. The block comes in two speed grades, which share ports,
function and behaviour at the ports, and differ only in their periods and the budgets of the ports.

=============================  ==================  ==================
Period (ps)                    Release grade       1.25 GHz grade
=============================  ==================  ==================
``clk``                        851                 800
Control clock                  1,702               1,600
Request ports, input delay     340                 320
``req_ready``, output delay    340                 320
Response ports                 300                 282
Memory read port               465                 437
Control port (control clock)   850                 799
``ctl_clk_en``, scan           300                 282
Reset assertion to the block   851                 800
=============================  ==================  ==================

The table gives each clock's period and, for the ports, the share of the period that the block's neighbours take
outside it, as input and output delays from the mean clock arrival at the block's registers. The hit latency, the
rehash turnaround and the throughput in cycles are the same in both grades.

``ctl_clk_en`` must be high in every core cycle that begins on a rising edge of the control clock, and low in every
other core cycle. The AXI4-Lite master must be clocked by a control clock whose rising edges coincide with those core
edges. The waveform below shows the rule, with the core edges numbered.

::

    core edge      0       1       2       3       4       5       6
    clk            |‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾|___|‾‾‾
    ctl_clk_en     |‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾
    control clock  |‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾‾‾‾‾|_______|‾‾‾
    control edge   ^               ^               ^               ^

The block registers ``ctl_clk_en`` and gates ``clk`` with the registered value, so a control edge comes two core edges
after the edge that begins the cycle in which ``ctl_clk_en`` is high. A master that treats ``ctl_clk_en`` as an
ordinary enable of the following edge is in antiphase with the block and is not supported.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) every register runs from ``clk`` at up to 100 MHz, and
``ctl_clk_en`` is ignored. ``test_mode`` is 0 in functional operation.

Outlines and pin edges
======================

The block comes in three outlines, which share ports, function and timing at the release grade. Revision A is an L
of 308 x 240 um less a notch of 77 x 80 um at its northeast corner, revision B is revision A less a strip of 21 um
along its south edge, and revision C is a rectangle of 272 x 219 um. The 1.25 GHz grade has revision A's outline
only. Each interface leaves on the edges given in the following table.

==========================================  =================================  ===========================
Interface                                   Revisions A and B                  Revision C
==========================================  =================================  ===========================
Request ports (``req_``)                    South                              South
Response ports (``rsp_``)                   Notch, south edge (ports 0 and 1)  East
                                            and west edge (ports 2 and 3)
Memory read port (``mem_``)                 West                               West
Control port (``csr_``), clock, resets,     North                              North
test
==========================================  =================================  ===========================

On the south edge of every revision, ``req_valid``, ``req_page[p*36]`` and ``req_ready`` of the four ports stand
together at the middle of the block's width, beside the bank arbiter. Pin positions are given in the Karonga-IOMMU
integration notes.

Ports
=====

Vectors carry port p at bits ``[p*w +: w]``, where w is the width per port.

Request ports
-------------

The four request ports are listed below.

================  =====  =====  ================================================================
Signal            Dir    Width  Description
================  =====  =====  ================================================================
``req_valid``     in     4      Request present
``req_ready``     out    4      A request presented in this cycle is accepted
``req_sid``       in     32     Stream index (8 per port)
``req_page``      in     144    Page number, address bits [47:12] (36 per port)
``req_write``     in     4      1 for a write access, 0 for a read access
``req_tag``       in     32     Requester's tag, returned with the response (8 per port)
================  =====  =====  ================================================================

A request is transferred in a cycle in which ``req_valid[p]`` and ``req_ready[p]`` are both high. ``req_ready[p]``
depends combinationally on ``req_page[p*36]`` and on ``req_valid`` and ``req_page[q*36]`` of the other three ports in
the same cycle, because a request is accepted only in the cycle in which its bank grants it. It does not depend on
``req_valid[p]``, and it can be high while ``req_valid[p]`` is low. The requester must not make ``req_valid``
depend on ``req_ready``, and must hold a request stable until it is accepted. ``req_ready`` is low while the core is
in reset or sweeping its arrays (see Resets).

Bit 0 of the page selects the bank. Each bank accepts at most one request a cycle, and grants the ports whose request
is on it in round-robin order, starting after the port that it granted last (port 0 first after a core reset). A port
also waits while it has no response credit (eight hit responses not yet taken), while the block has fewer than two
free entries for pending misses, and while one of its walk responses has waited 16 cycles at its response port (see
Response ports).

Response ports
--------------

Response port p answers request port p.

================  =====  =====  ================================================================
Signal            Dir    Width  Description
================  =====  =====  ================================================================
``rsp_valid``     out    4      Response present
``rsp_ready``     in     4      Response taken
``rsp_tag``       out    32     Tag of the request (8 per port)
``rsp_ppage``     out    160    Physical page, address bits [51:12] (40 per port); 0 unless success
``rsp_status``    out    8      Status (2 per port), below
================  =====  =====  ================================================================

The status codes are as follows.

======  ===================  ==========================================================================
Code    Name                 Cause
======  ===================  ==========================================================================
0       Success              Translation found with the permission that the access needs
1       Translation fault    Neither the primary nor the secondary group holds the page
2       Permission fault     Translation found, but without read (read access) or write (write access)
3       Error                Invalid context, a parity error in any array, or an AXI4 error response
======  ===================  ==========================================================================

A response is held until ``rsp_ready`` is high. A request that hits in the TLB, or that ends in an error or a
permission fault found in the TLB, is answered on the hit path. Hit-path responses of one port leave in acceptance
order. A hit-path response is presented in cycle 6 after its request was accepted (the acceptance cycle is cycle 0),
or in the cycle after the port's previous response is taken if that is later, whatever the traffic on the other
ports and banks. Its latency is therefore exactly 6 cycles when the port's previous response was taken by cycle 5.
Hits queued while ``rsp_ready[p]`` was low delay the hits behind them. For example, when ``rsp_ready[p]`` is low for
one cycle in a stream of hits accepted in consecutive cycles, every later hit of the stream is presented in cycle 7.
Responses to misses are answered later, out of order with respect to each other and to hits, and are identified by
their tag. The tag is returned unchanged and need not be unique.

Memory read port
----------------

The memory read port is an AXI4 read manager. Write channels are not present.

==================  =====  =====  ================================================================
Signal              Dir    Width  Description
==================  =====  =====  ================================================================
``mem_arvalid``     out    1      Address valid
``mem_arready``     in     1      Address ready
``mem_araddr``      out    48     Byte address of a 128-byte group, 128-byte aligned
``mem_arid``        out    4      Walker number
``mem_arlen``       out    8      Always 3 (four beats)
``mem_arsize``      out    3      Always 5 (32 bytes a beat)
``mem_arburst``     out    2      Always 1 (INCR)
``mem_rvalid``      in     1      Read data valid
``mem_rready``      out    1      Read data ready
``mem_rdata``       in     256    Read data; beat i carries group bytes [32i+31:32i]
``mem_rid``         in     4      Walker number
``mem_rresp``       in     2      0 (OKAY) or an error (2 SLVERR, 3 DECERR); 1 is treated as an error
``mem_rlast``       in     1      Last beat
==================  =====  =====  ================================================================

At most one read is outstanding for each walker, so at most WALKERS reads are outstanding. Beats of different IDs may
interleave; the four beats of one ID arrive in order. ``mem_rready`` is high whenever the core is out of reset and
sweep. ``mem_arvalid`` and ``mem_rready`` are low while the core is in reset or sweeping, and the memory system must
be reset with the core (both ends of an AXI4 interface reset together).

Control port
------------

The control port is an AXI4-Lite subordinate on the control clock. Protection signals are not present.

==================  =====  =====  ================================================================
Signal              Dir    Width  Description
==================  =====  =====  ================================================================
``csr_awvalid``     in     1      Write address valid
``csr_awready``     out    1      Write address ready
``csr_awaddr``      in     12     Byte address; bits [1:0] are ignored
``csr_wvalid``      in     1      Write data valid
``csr_wready``      out    1      Write data ready
``csr_wdata``       in     32     Write data
``csr_wstrb``       in     4      Byte strobes
``csr_bvalid``      out    1      Write response valid
``csr_bready``      in     1      Write response ready
``csr_bresp``       out    2      0 (OKAY) or 2 (SLVERR)
``csr_arvalid``     in     1      Read address valid
``csr_arready``     out    1      Read address ready
``csr_araddr``      in     12     Byte address; bits [1:0] are ignored
``csr_rvalid``      out    1      Read data valid
``csr_rready``      in     1      Read data ready
``csr_rdata``       out    32     Read data
``csr_rresp``       out    2      0 (OKAY) or 2 (SLVERR)
``csr_irq``         out    1      Interrupt, active high, level
==================  =====  =====  ================================================================

The port handles one write and one read at a time. The write address and write data may arrive in either order or
together. ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low around a reset of either clock domain and while
the core sweeps its arrays. They change only at control edges, and the Resets section gives the edges at which they
fall and rise.

Clock, reset and test
---------------------

The remaining pins are listed below.

================  =====  =====  ================================================================
Signal            Dir    Width  Description
================  =====  =====  ================================================================
``clk``           in     1      Core clock
``ctl_clk_en``    in     1      Control clock phase (see Clocks and modes)
``rst_n``         in     1      Core reset, active low, asynchronous
``ctl_rst_n``     in     1      Control reset, active low, asynchronous
``test_mode``     in     1      Test mode; the reset pins then act directly
``scan_en``       in     1      Scan shift enable
``scan_in``       in     16     Scan chain inputs
``scan_out``      out    16     Scan chain outputs
================  =====  =====  ================================================================

Translation
===========

Stream context
--------------

Each of the 256 streams has a context, written through the control register map (see Control registers). The context gives the stream's
domain (16 bits), the base of its hashed page table and the table size. Streams of one domain must share one table,
because the TLB is tagged by domain. A request whose stream has an invalid context is answered with status 3. All
contexts are invalid after a core reset.

Hashed page table
-----------------

The table is an array of 2\ :sup:`n` groups of 128 bytes, where n is the context's log2 groups (0 to 31). Its base
is a 4 KiB-aligned address, given as address bits [47:12]. A group holds eight entries of 16 bytes. Entry e occupies
group bytes [16e+15:16e], and its bits (bit 0 is the least significant bit of byte 0) are as follows.

=========  ==========  ==========================================================
Bits       Field       Meaning
=========  ==========  ==========================================================
0          valid       Entry in use
1          read        Read permission
2          write       Write permission
15:3       reserved    Ignored
31:16      domain      Domain of the translation
67:32      page        Page number, address bits [47:12]
71:68      reserved    Ignored
111:72     ppage       Physical page, address bits [51:12]
127:112    reserved    Ignored
=========  ==========  ==========================================================

An entry matches a request when it is valid and its domain and page equal the request's domain and page. The lowest
numbered matching entry of a group is used.

The primary and secondary group indices are computed from the 36-bit page p and the 16-bit domain d as follows,
where ``^`` is exclusive OR and ``~`` is the bitwise complement.

::

    x         = p ^ {d, 4'b0000, d}              36 bits, d at bits [35:20] and [15:0]
    h         = x[30:0] ^ {26'b0, x[35:31]}     31 bits
    mask      = (1 << n) - 1
    primary   = h & mask
    secondary = ~h & mask
    address   = {base, 12'h000} + {index, 7'b0000000}   modulo 2^48

The walker fetches the primary group. If no entry matches, it fetches the secondary group, and answers with status 1
only after both groups miss. When n is 0 both indices are 0 and the one group is fetched twice. If any beat of a
fetch has a response other than OKAY, the walk ends with status 3 after that fetch's last beat. A found entry is
written into the TLB unless an invalidation reached the core after the walk's first request was accepted (see
Invalidation and context writes), and the requests waiting for it are answered with status 0 or 2 by their own access
type.

Misses to one page
------------------

A miss is merged with a walk in progress for the same domain and page, or with a translation that has just been
found and is being written into the TLB, so the table is read once for misses that overlap in time. Merged requests
are answered together when the walk ends. Each miss occupies one of 32 pending entries until its response is queued
at its response port.

TLB behaviour that software can see
-----------------------------------

The TLB holds 4,096 translations in two banks of 256 sets and 8 ways. Page bit 0 selects the bank and page bits
[8:1] the set. A set never holds two valid translations for one domain and page. A fill replaces a way that holds the
same translation, else an invalid way, else the least recently used way by tree pseudo-LRU. Every fill counts as a
use of its way. A hit counts unless its bank already holds four hit updates not yet written, or it repeats the
bank's last recorded hit with no fill of that bank between, so under a burst of hits the victim can differ from
exact pseudo-LRU. The TLB contents are not readable through the control port.

Control registers
=================

Registers are 32 bits wide at word addresses. Writes honour the byte strobes. Reserved bits read as 0 and ignore
writes. A read or write of an address not listed, and a command written while the same kind of command is still
busy, is answered with SLVERR and has no effect.

The register map is as follows.

=======  ==================  ======  ===========================================================
Offset   Name                Access  Fields
=======  ==================  ======  ===========================================================
0x000    ``ID``              RO      [7:0] number of walkers, [15:8] version (0x04)
0x004    ``STATUS``          RO      [0] core ready, [1] invalidation busy, [2] context write busy
0x010    ``INV_DOMAIN``      RW      [15:0] domain for page and domain invalidation
0x014    ``INV_PAGE_LO``     RW      [31:0] page bits [31:0] for page invalidation
0x018    ``INV_PAGE_HI``     RW      [3:0] page bits [35:32]
0x01C    ``INV_CMD``         WO      [1:0] kind: 1 page, 2 domain, 3 all; 0 does nothing
0x020    ``CTX_SID``         RW      [7:0] stream index for a context write
0x024    ``CTX_DOMAIN``      RW      [15:0] domain, [31] valid
0x028    ``CTX_BASE_LO``     RW      [31:0] table base bits [31:0] (address bits [43:12])
0x02C    ``CTX_BASE_HI``     RW      [3:0] table base bits [35:32], [12:8] log2 groups
0x030    ``CTX_CMD``         WO      Any write with ``wstrb[0]`` set writes the staged context
0x040    ``FAULT_STATUS``    RO      [4:0] records held (0 to 16), [15:8] overflow count
0x044    ``FAULT_INFO``      RO      Head record: [1:0] status, [3:2] port, [4] write (version 0x02 on), [15:8] tag,
                                     [23:16] stream, [31] present
0x048    ``FAULT_PAGE_LO``   RO      Head record: page bits [31:0]
0x04C    ``FAULT_PAGE_HI``   RO      Head record: [3:0] page bits [35:32], [31:16] domain
0x050    ``FAULT_CMD``       WO      [0] remove the head record, [1] clear the overflow count
0x060    ``IRQ_STATUS``      R/W1C   [0] fault log not empty, [1] overflow count not 0, [2] invalidation done,
                                     [3] context write done (version 0x03 on)
0x064    ``IRQ_ENABLE``      RW      [3:0] enables of the ``IRQ_STATUS`` bits ([3] from version 0x03 on)
=======  ==================  ======  ===========================================================

A write to a read-only register is answered with OKAY and has no effect, and a read of a command register returns 0
with OKAY.

Commands (``INV_CMD``, ``CTX_CMD`` and ``FAULT_CMD``) act when written with ``wstrb[0]`` set. A command takes its
staged fields as they stand when it is written. ``ID`` reads the number of walkers built. Every RW register resets to
0 on a control reset.

A write takes effect at the control edge at which ``csr_bvalid`` rises, and ``FAULT_CMD`` acts on the log one control
edge later. A read returns the registers as they stand after the control edge of its address handshake.

``STATUS[1]`` is set by the write of ``INV_CMD`` and cleared when the invalidation completes (see Invalidation and context writes).
``STATUS[2]`` is set by the write of ``CTX_CMD`` and cleared when the context has been written into both copies.

``IRQ_STATUS[0]`` and ``[1]`` follow the fault log and cannot be cleared by a write. ``IRQ_STATUS[2]`` is set when an
invalidation completes and is cleared by writing 1. ``csr_irq`` is the OR of the enabled ``IRQ_STATUS`` bits,
registered on the control clock.

``IRQ_STATUS[3]`` is set when a context write completes, one control cycle after ``STATUS[2]`` falls, as
``IRQ_STATUS[2]`` is set when an invalidation completes. It is cleared by a write to ``IRQ_STATUS`` with ``wstrb[0]``
set and ``wdata[3]`` = 1; bits 2 and 3 are cleared each by its own data bit, so a write of 1 to one of them leaves the
other as it was. Where the bit is set at the control edge at which such a write takes effect, the completion wins and
the bit reads 1. The bit holds until it is cleared by a write or by a control reset; a core reset leaves it as it was.
A context write whose completion has not reached the control registers when a core reset is asserted is dropped (see Resets):
``STATUS[2]`` falls with the reset and ``IRQ_STATUS[3]`` is not set for it. ``IRQ_ENABLE[3]`` is its enable, written with ``wstrb[0]`` and
reset to 0 by a control reset; ``csr_irq`` is high in the control cycle after both ``IRQ_STATUS[3]`` and
``IRQ_ENABLE[3]`` read 1. Both bits read back at 0x060 and 0x064, and the read data of a read is fixed when the
read is taken and does not change while ``csr_rvalid`` is held by ``csr_rready`` low.

Fault log
---------

Every response with a status other than 0 writes one record into a 16-entry queue in the core. A record holds the
status, the port, the tag, the stream, the domain (0 when the context is invalid), the page and the access type of
the request (1 for a write, 0 for a read). Each request writes its own record, including every request that was
merged onto one walk, so records of one walk can differ in port, tag and access type. Records are written
in the order in which their responses are decided: hit-path responses four cycles after acceptance, in bank order,
then a walk response as it is queued at its response port. When the queue is full, a record is dropped and the
overflow count is incremented, saturating at 255. ``FAULT_CMD[0]`` removes the head record, exactly once for each
write. Records survive a control reset, and are cleared by a core reset. With the log empty, ``FAULT_INFO``,
``FAULT_PAGE_LO`` and ``FAULT_PAGE_HI`` read 0.

The access type is reported from version 0x02 of the block, which ``ID[15:8]`` gives. Version 0x01 (release 1.0)
holds no access type, and its ``FAULT_INFO[4]`` reads 0.

``ID[15:8]`` gives the version of the register set, so that software can tell which fields exist:

=======  ========  ===========================================================================================
Version  Release   Fields that earlier versions lack
=======  ========  ===========================================================================================
0x01     1.0       (first version)
0x02     1.1, 1.2  ``FAULT_INFO[4]`` (access type)
0x03     1.3-1.5   ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]`` (context write done); in 0x01 and 0x02 both read 0
                   and a write to them has no effect, and software polls ``STATUS[2]`` instead
0x04     1.6       No new field. A request merged after the sweep with a walk that an invalidation marked is
                   answered before that invalidation completes; in 0x01 to 0x03 it can be answered after it
=======  ========  ===========================================================================================

Every revision and grade of one release has the same version; ``ID`` does not tell them apart.

Invalidation and context writes
===============================

An invalidation is written as ``INV_DOMAIN`` and ``INV_PAGE_*`` and then ``INV_CMD``. Kind 1 removes the translation
of one page in one domain, kind 2 every translation of one domain, and kind 3 every translation. Only one
invalidation is in progress at a time.

An invalidation is complete when ``STATUS[1]`` falls, and ``IRQ_STATUS[2]`` is set one control cycle later. Completion
guarantees the following:

- Every translation that it covers has been removed from the TLB.
- Every walk that was in progress when the command reached the core has ended without writing into the TLB, whatever
  the invalidation covers.
- Every request accepted before the end of its TLB sweep has had its response taken at its response port.
- Every request answered by such a walk has had its response taken at its response port, including a request that
  was accepted after the sweep and merged with the walk.

So, once software has changed a table entry and the invalidation that covers it has completed, no response that uses
the old entry can still be delivered, and every request accepted afterwards sees the new entry. A request accepted
while an invalidation is in progress may see either the old or the new translation.

A context write is written as ``CTX_SID``, ``CTX_DOMAIN`` and ``CTX_BASE_*`` and then ``CTX_CMD``. It writes both
copies of the context in one cycle. A request accepted before ``STATUS[2]`` falls may see either context. A context
write does not remove TLB entries: to move a stream to another domain or table, write the context, wait until
``STATUS[2]`` reads 0, and then invalidate the old domain.

The outcome wherever requests can meet on one address or resource is given below.

===========================================  ==================================================================
Meeting                                      Outcome
===========================================  ==================================================================
Two ports request one bank in one cycle      The bank grants one port, in round-robin order; the other waits, and each hit's latency counts from its own acceptance
Misses to one page, overlapping in time      One walk; all are answered by it in any order
Miss while the page's fill is being written  Merged with the fill; answered with the same translation
Miss in the cycles after the fill write      Hits the new TLB entry, or merges with the fill record
Two fills into one set                       Written one after the other; the second chooses its victim after the first is recorded as recently used
Hit and walk response on one port            Hit first; a walk response waiting 16 cycles stops the port's acceptance until it has left
Lookup and invalidation of its page          Old or new translation, delivered before completion
Walk in progress and any invalidation        Walk answers its requests, does not fill
Lookup and context write of its stream       Old or new context
Two commands of one kind                     The second is refused with SLVERR while the first is busy
Invalidation and context write               The context write waits while an invalidation sweeps the TLB; either may complete first
Fault pop and a new fault record             The pop removes the record that was at the head when the command arrived
Command and core reset                       The command is dropped; the core reset clears everything it would have changed
===========================================  ==================================================================

Resets
======

Each clock domain has its own reset. A reset must be held low for at least the minimum length below, with ``clk``
running and ``ctl_clk_en`` toggling as the clock rule above requires. It is asserted asynchronously and released on the
domain's own clock.

===============  ==================================  ==============================================================
Reset            Minimum length                      Effect
===============  ==================================  ==============================================================
``rst_n``        4 core cycles (3.4 ns)              Empties every queue, walker, pending entry and the fault log with its overflow count, ends any invalidation and context write, then clears every TLB entry, every context and the replacement state in a 256-cycle sweep
``ctl_rst_n``    4 control cycles (8 core cycles)    Clears the control port, every RW register, ``IRQ_STATUS[2]`` and ``[3]`` and the interrupt. ``STATUS`` and the fault log with its overflow count keep following the core, so a command still running reads busy and a second one is refused. A completion while ``ctl_rst_n`` is low, or at the first control edge after it rises, sets no ``IRQ_STATUS`` bit. Translation goes on.
===============  ==================================  ==============================================================

While ``rst_n`` is low, and until the sweep ends (at the 259th rising edge of ``clk`` after ``rst_n`` rises, or the
260th when the release falls too near an edge), ``req_ready``, ``rsp_valid``, ``mem_arvalid`` and ``mem_rready`` are
low.
These outputs fall as soon as ``rst_n`` falls, without waiting for a clock edge. ``csr_awready``, ``csr_wready``
and ``csr_arready`` are low from the second control edge after ``rst_n`` falls until a control edge after the sweep
ends, since the control port's outputs leave from control registers alone. A control transfer accepted in the window
between is answered, and a command in it is dropped. ``STATUS[0]`` is 1 once the sweep has ended. Requests and
responses in flight at a core reset are lost; the requester and the memory system must be reset with the core. A
core reset does not disturb the control registers, but clears ``STATUS[1]`` and ``[2]``; ``IRQ_STATUS[2]`` and ``[3]``
keep their values.

``ctl_rst_n`` acts at the first control edge at which it is low. From that edge, while it is low and for two control
cycles after it rises, ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` are low, and the control port accepts its first
transfer at the fourth control edge after ``ctl_rst_n`` rises. A transfer that completes at that first edge is lost.
A transfer on the control port that is in progress at a control reset is lost. Commands written before the reset are
carried out. A command whose write response has not been taken when the control reset acts may or may not be carried
out. Translation, walks and invalidations go on.

Performance
===========

The figures below hold while every ``rsp_ready`` is high and no maintenance takes the banks.

=========================================  ========================================================================
Figure                                     Value
=========================================  ========================================================================
Hit latency                                Exactly 6 cycles from acceptance to the response's first cycle, when
                                           the port's previous response was taken by cycle 5 (see Response ports)
Hit throughput, each bank offered a        2 translations a cycle (2,000 per 1,000 cycles), for example every port
request every cycle                        alternating page bit 0
Hit throughput, four busy ports with       About 1.75 a cycle (from 1,700 to 1,800 per 1,000 cycles over a
random page bit 0                          2,000-cycle window), because a port waits while another holds its bank
Rehash turnaround                          4 cycles from the handshake of a primary group's last beat to the first
                                           cycle in which ``mem_arvalid`` presents its secondary request, while
                                           the address channel is free (limit 6)
Walks                                      Each walker completes a walk within one memory round trip plus 4
                                           cycles for each group it fetches. A round trip runs from the first
                                           cycle in which ``mem_arvalid`` presents a request to the handshake of
                                           its last beat. A walk's response is presented 8 cycles after the
                                           handshake of its last beat while its port is idle, and the drain
                                           passes one response a cycle over all ports
Walk rate, every walker busy, 44-cycle     0.912 walks per walker per round trip plus 4 cycles (0.836 per round
round trip (measured by the testbench's    trip). A freed walker presents its next request 8 cycles after the last
walks run)                                 beat of its previous walk
=========================================  ========================================================================

Verification hooks
==================

The behavioural models of the two memory macros (``fakeram_256x64`` and ``fakeram7_64x28``) let a testbench corrupt
one stored word, to test the parity checks, without reaching into the design. Both models read the package
``sram_fault_pkg``, whose variables a testbench sets. At a rising clock edge with ``armed`` set, the model instance
whose hierarchical name contains both ``path_a`` and ``path_b`` inverts the bits ``flip`` of its word at ``address``
and clears ``armed``.

=============  ==================  ==============================================================
Variable       Type                Meaning
=============  ==================  ==============================================================
``armed``      bit                 Set by the testbench; cleared by the model that acts
``path_a``     string              Part of the instance name, for example ``u_lookup_pipe_1``
``path_b``     string              Another part, for example ``u_data_way_5``
``address``    int unsigned        Word address
``flip``       logic [63:0]        Bits to invert (bits [27:0] for ``fakeram7_64x28``)
=============  ==================  ==============================================================

The arrays are named as follows: in ``u_lookup_pipe_B`` (B is the bank, page bit 0), ``u_tag_way_W`` and
``u_data_way_W`` for way W (0 to 7) at the set's address (page bits [8:1]), and ``u_context`` at the stream index;
in ``u_replacement_B``, ``u_state``. The word formats are as follows (bit 63 is even parity over the word).

===========  =================================================================================
Array        Word
===========  =================================================================================
Tag          [0] valid, [16:1] domain, [43:17] page bits [35:9], [63] parity
Data         [39:0] physical page, [40] read, [41] write, [63] parity
Context      [0] valid, [16:1] domain, [52:17] table base, [57:53] log2 groups, [63] parity
===========  =================================================================================
