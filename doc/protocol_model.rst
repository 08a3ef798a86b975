====================================
Karonga-IOMMU protocol model results
====================================

.. sectnum::

The miss, fill and invalidation protocol of the miss handler and the maintenance unit is checked by two Murphi models
before its RTL is written. The message model (``model/messages.m``) holds the protocol as atomic steps with no clock.
The pipe model (``model/lookup_pipe.m``) holds one bank's lookup pipe cycle by cycle, with the registers, tables and
maintenance slots of the micro-architecture. ``make model`` builds both with rumur, compiles them with ``-O2 -mcx16``
and runs them with 4 threads into ``build/model/``. It fails if either model reports an error or runs past 300 s.

Message model
=============

A request is accepted, reads its context and the tag set in one step, and either hits or reaches the miss handler's
match in a later step. The match merges it onto a fill record, then onto a walk slot (queued or walking), or opens a
new queued slot. The lowest free walker takes a queued slot and fetches the primary group, then the secondary group,
and ends in a translation, a translation fault or an error (an error response can come on either fetch). The outcome
answers every request linked to the slot in one step and, for a translation of a slot that is not stale, allocates a
fill record. The walker holds its outcome while no record is free. A fill is a victim read and then a write, one fill
at a time, and neither runs during an invalidation's sweep. After its write the record stays matchable until every
lookup that had read the set before the write has passed the match.

An invalidation (by page, by domain or of everything) marks every walk slot, every fill record and every miss that
has read the set but not yet reached the match. Its sweep is a set read and a way write (only the write for
everything). The epoch flips at the end of the sweep, and completion waits until no request of the old epoch is
outstanding. A request that merges onto a marked walk slot after the sweep is moved to the old epoch. Software can
write one page-table entry (its value, or which group holds it) and one device context, and start one invalidation.
Because table writes and context writes together multiply the state count past the time limit, the run starts from
two reset states, one with the table write and one with the context write.

The sizes are given in the following table.

==================================  =======  ==================================================
Item                                Size     Note
==================================  =======  ==================================================
Request ports                       2        One request outstanding each, 2 requests a port
Domains and pages                   2 and 2  All four tags fall in one set of one bank
Ways                                2
Walkers                             1
Walk slots                          2        One per outstanding request
Fill records                        1        A walker waits for it
Table writes                        1        Value 0 (no entry), 1 or 2, in the primary or secondary group
Context writes                      1        Device context of one port to the other domain
Invalidations                       1        Any kind
==================================  =======  ==================================================

Lookup pipe model
=================

One rule is one clock edge. The request accepted in cycle 0 is in S1 at edge 0, reads the tag set at edge 1 (the
arrays' own address registers), has its compare in S3 at edge 2 and its classification in S4 at edge 3, and reaches
the match at edge 4, against the walk slots and fill records as they stood before that edge. A maintenance slot is
chosen one edge ahead into a registered slot, takes S1 in place of a request, and reaches the arrays at the next edge.
A set read (fill victim read or invalidation read) is compared in S3, and the next slot is chosen at that edge. The
priority is invalidation, then fill write, then fill victim read. A fill record counts down after the edge of its array
write and is released when the count ends. The victim is a valid way with the same tag, else the lowest invalid way,
else the way not used last.

An invalidation strobe is taken at an edge. At that edge it marks every walk slot and fill record that stood before
it, the lookups in S2 and S3, and the lookup in S4 that reaches the match at that edge. Walks are abstract: a walk
slot fetches the table entry between edges and its outcome arrives at any edge. A walk slot holds the set of epochs
of the requests merged onto it and answers them all at its outcome. A merge onto a marked slot after the sweep counts
for the old epoch. Acceptance reserves a walk slot, as the pending buffer's reservation does, so at most two requests
are in flight.

The sizes are given in the following table.

==================================  =======  ==================================================
Item                                Size     Note
==================================  =======  ==================================================
Banks, sets, ways                   1, 1, 2
Domains and pages                   1 and 2  Domain tags are checked in the message model
Walk slots                          2        Also the limit of requests in flight
Fill records                        1
Fill hold                           4        Cycles after the array write
Table writes                        1        Value 1 or 2
Invalidations                       1        Any kind
==================================  =======  ==================================================

Properties
==========

Both models check the properties below. A stale translation is one that a table write replaced before an
invalidation that covers the entry started. A request is checked strictly when it is accepted while no covered entry
of its tag waits for completion, and a later table write of its own entry lets it see either value. When an
invalidation completes, every request still outstanding is checked strictly for each entry that the invalidation
covered, against the table as it stands at completion.

======================  =============================================  ==================================
Property                Rule                                           Checked as
======================  =============================================  ==================================
Ownership               At most one walk slot per (domain, page), and  Invariant, and an assertion at
                        never a live slot and a live fill record for   each new slot: no fill of the
                        one tag. A miss never starts a walk when a     page was written after its
                        fill of its page was written after its read,   lookup read the set
                        unless an invalidation started in between
Data                    A strictly checked request receives the        Assertion at every response
                        current translation of its entry, and a        (message model), and at every
                        context that was current while it was in       delivery from S4 and the match
                        flight                                         and, at completion, of every walk
                                                                       that has fetched (pipe model)
One way per tag         Never two valid ways with one tag in a set     Invariant
Deadlock                Every request is answered, every walk and      Message model: no stuck state
                        invalidation finishes                          before the end of the run. Pipe
                                                                       model: the idle state is
                                                                       reachable from every state
======================  =============================================  ==================================

Hit order on one port is not modelled, because neither model holds the response ports.

Runs
====

The runs below were made with ``make model`` (rumur v2025.02.02, 4 threads), whose logs are
``build/model/messages.log`` and ``build/model/lookup_pipe.log``. The message model's time is close to the limit, so
a larger size needs a cut elsewhere.

===========  ============  ============  ========  ==========
Model        States        Rules fired   Time (s)  Result
===========  ============  ============  ========  ==========
messages     36,341,863    129,978,384   254       No error
lookup_pipe  244,487       703,213       26        No error
===========  ============  ============  ========  ==========

Each property was seen to fail once on a broken variant. A variant is a sed script in ``tests/cases/model/`` whose
first line names the message that it must produce, and ``make model-broken`` runs them all.

==================================  ===================================================  =================================
Variant                             Change                                               Failure
==================================  ===================================================  =================================
messages_no_fill_hold               Fill record released at its write                    page walked twice for
                                                                                         overlapping misses
messages_unmarked_walks             Invalidation leaves walk slots unmarked              stale translation delivered
messages_duplicate_tag              No fill hold, victim read ignores a matching way     one valid way per tag
messages_stale_record_kept          Stale fill record never released                     deadlock
messages_stale_record_matched       Match merges onto a stale fill record                stale translation delivered
messages_direct_move                Table entry moved to its other group in one write    stale translation delivered
messages_new_epoch_on_marked_walk   Merge onto a marked walk slot after the sweep keeps  stale translation delivered
                                    the new epoch
lookup_pipe_fill_hold_1             Fill hold of 1 cycle                                 page walked twice for
                                                                                         overlapping misses
lookup_pipe_unmarked_new_fill       Record allocated at the marking edge left unmarked   stale translation delivered
lookup_pipe_duplicate_tag           Fill hold of 1, victim read ignores a matching way   one valid way per tag
lookup_pipe_stale_record_kept       Stale fill record ignored by the match and never     walks and invalidations finish
                                    released
==================================  ===================================================  =================================

Design rules
============

Writing the models fixed the following rules of the design.

#. A fill record allocated at the edge at which an invalidation starts is marked stale as well (its stale bit is the
   slot's stale bit ORed with the marking strobe). Marking only the records that stood before the edge lets an old
   translation fill after the sweep (section 6.1).
#. A fill record must stay matchable for at least 2 cycles after the edge of its array write. A lookup that read the
   set at the edge before the write reaches the match 2 edges after it. The hold of 4 cycles leaves 2 cycles of margin,
   and a hold of 1 starts a second walk (section 6.2).
#. The fill victim read must prefer a way that already holds the fill's tag. It is what keeps a set free of duplicate
   tags when a second walk of one page happens, and the model finds no other path to a duplicate.
#. A stale fill record that has not written is released at the next edge. Kept, it never writes, and the walker
   waiting for a free record holds its outcome forever.
#. A walk slot or fill record marked stale still answers every request merged onto it. A request that links to a
   marked walk slot after the sweep, while the invalidation drains, is moved to the old epoch. Its pending entry takes
   the old epoch, and the epoch counts move with it (one less in the new epoch, one more in the old), so completion
   waits until its response has been taken. This applies to each way a request links to a walk: the slot match, the
   match against the slot whose outcome went out at the previous edge, and the link to the slot that the record ahead
   of it has just opened. A request that links during the sweep carries the old epoch already. Completion needs no
   count of marked walks, because every request that a marked walk answers is of the old epoch.
#. In the message model a stale fill record is ignored by the match. In the pipe model a stale record that has
   written stays matchable until its hold ends, and no request accepted after completion can reach it, because
   completion follows the sweep by more than the hold.
#. A lookup accepted in the cycle in which the sweep ends carries the old epoch (the epoch register before the
   flip).
#. Software moves a page-table entry from one group to the other only through a removal (the entry is first cleared,
   then written in the other group). A walk that overlaps a direct move can miss the entry in both groups and report a
   translation fault that is neither the old nor the new state. The model allows moves only through a removal.
#. Marking the misses in S2 to S4 at an invalidation's start is not needed for any property above. Both models also
   pass without it (20,891,184 and 283,219 states), because a walk that opens after the start reads the table after
   the software's write. This holds only if a table write that precedes the invalidation's register write is visible
   to every walker fetch issued after the strobe is taken. The marking is harmless and may be kept.
#. A request that overlaps a context write takes the old or the new context, fixed when the lookup reads the context
   array. The TLB is tagged by domain, so a context write needs no invalidation.

Counterexamples
===============

Fill record allocated at the marking edge
-----------------------------------------

The pipe model found this with the record marked only if it stood before the invalidation's edge. The trace is:

#. A request to page P is accepted in cycle 0, misses, and opens a walk slot at edge 4.
#. The walker fetches the old entry of P. Software then writes a new entry for P.
#. At edge 5 the walk outcome arrives and an invalidation of everything starts. The outcome allocates a fill record
   with the old translation, and the marking does not cover it, because it did not stand before the edge.
#. The sweep's way write takes S1 at edge 6 and clears the set at edge 7, where the epoch flips. The old-epoch request
   was answered at edge 5, so the invalidation completes.
#. A request to P is accepted in cycle 8 with the new epoch, reads the empty set at edge 9 and misses.
#. The fill's victim read and write follow the sweep. The new request reaches the match at edge 12 while the record
   is still there, merges onto it and receives the old translation. The fill then writes the old translation into
   the set.

The fix is rule 1. With it the record is stale, is released without a write, and the new request opens its own walk.

Fill hold shorter than the read-to-match distance
-------------------------------------------------

The pipe model with a hold of 1 cycle gives the trace below.

#. A request to page P is accepted in cycle 0, misses and opens a walk at edge 4. The outcome arrives at edge 5.
#. The victim read takes S1 at edge 6 and is compared at edge 9, where the write slot is chosen.
#. A second request to P is accepted in cycle 9 and reads the set at edge 10, before the fill.
#. The fill writes the set at edge 11. The record is released at edge 12.
#. The second request reaches the match at edge 13, finds neither slot nor record and opens a second walk of P.

The fix is rule 2, which the hold of 4 meets.

Message model
-------------

The message model was written with rules 6 and 8 from the start. Its variants without them show why each is
needed.

* With stale records matched, a walk of page P allocates a fill record, software removes P's entry and invalidates
  everything, and the sweep and completion pass before the record is released. A request accepted after completion
  misses, merges onto the record and receives the removed translation. In the RTL the record is released at the edge
  after the marking, so only a lookup matching in the marking cycle can see it.
* With a direct move, a walk misses the primary group, software moves the entry from the secondary to the primary
  group, and the walk misses the secondary group. The request gets a translation fault although the entry existed
  before and after.

The other variants give the expected traces. With no fill hold, a second request reads the set before the fill, the
record is released at the write and the second miss opens a new walk. With walk slots unmarked, a walk that fetched
the old entry fills after the sweep and a request accepted after completion hits it. With the new epoch kept on a
marked walk, a request accepted after the sweep merges onto a walk that fetched the old entry, the invalidation
completes when the walk's old-epoch request has been answered, and the new request's response then delivers the old
translation.

Test cases
==========

Each counterexample is a testbench case at the top-level ports.

#. Invalidation at a walk outcome. Port 0 reads page P of domain D, which misses. The memory model answers the walk
   with entry E1. Software then writes entry E2 for P in the table and writes an invalidation of everything (and, in
   further runs, by domain D and by page P) so that its start falls at each cycle from 8 before to 8 after the last
   read-data beat of the walk, one run for each offset. After the invalidation reports done, ports 0 to 3 read P in
   back-to-back cycles for 64 cycles. Every response must carry E2's physical page.
#. Same-page miss around the fill. Port 0 reads page P, which misses. Port 1 reads P in one cycle chosen from 0 to 20
   cycles after the last read-data beat of port 0's walk, one run for each offset. Both must receive the same
   translation, and the memory model must see exactly one fetch sequence for P (a primary fetch, and a secondary one
   if the entry is there).
#. Duplicate tag. As case 2 with ports 0 to 3 all reading P, then a page-invalidation of P. After it is done, a read
   of P must miss exactly once (one fetch sequence), which fails if a second way still held P.
#. Walker starved of fill records. With all walkers busy, 8 misses to distinct pages complete in consecutive cycles
   while an invalidation starts. Every request must be answered and the invalidation must report done.

Limits of the models
====================

The models leave out the following, which the testbench must cover.

* More than one set and the second bank, the replacement tree beyond the last-used way, and the replacement update
  queue.
* Hit order on one port, the response ports and their queues, hit credits and the starvation rule.
* Permissions, parity and the error classification at S4 (the message model's error outcome stands for an AXI4 error
  response only).
* Walker timing, the AR register, the rehash loop and group capacity (a group never overflows in the model).
* The reset sweep, the control-clock crossing of strobes and the fault log.
* Responses held past completion in the pipe model. Every request of a walk slot is answered at the slot's outcome,
  so the epoch move of rule 5 is checked in the message model only, and the pipe model has no variant for it.
* Two of the links of rule 5: the match against the slot whose outcome went out at the previous edge, and the link to
  the slot that the record ahead has just opened. The message model is atomic, and the pipe model's match and
  outcome fall at the same edge, so rule 5 covers them as design text, and the testbench must reach them.
* A second invalidation after a completion. Every run holds one invalidation.
* The deadlock check of the message model is a check for stuck states in a run where every action has a budget. The
  pipe model's check is that the idle state stays reachable, which does not prove a bound on waiting.
