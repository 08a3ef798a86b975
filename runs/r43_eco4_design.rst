=====================================================================
r43: ECO 4, stale-walk requests in the old epoch: RTL, bench, models
=====================================================================

In every release up to 1.5, an invalidation could complete while a request that joined one of its marked walks
after the sweep still held that walk's old translation. The request carried the new epoch, so the completion count
of the old epoch never held it back. Port 1's response, held by a low ``rsp_ready``, was taken after ``STATUS[1]``
read 0 and carried the replaced entry, which the interface specification forbids (section on invalidation and
context writes).

Bench
=====

The bench of release 1.6 (``eco/eco4_tb.patch``) checks every response taken after the completion of an
invalidation that covers its page against the table as it stood when that invalidation started, where completion is
the cycle in which the bench's own read of ``STATUS`` returns bit 1 at 0. A phase of the three ``invalidate`` runs
holds a walk on a slow read (900 cycles), rewrites the entry in place, runs each kind of invalidation, and sends a
late miss of the page on a port with ``rsp_ready`` low. Sweeps move the late miss across the read's last beat, one
by one and in back-to-back pairs on ports 1 and 3. The bench was written from the specification without the RTL
change, and run on release 1.3's RTL first.

On release 1.3's RTL the three ``invalidate`` runs fail through the new check alone, 57 errors each, and the other
nine pass. The first line of seed 2::

   ERROR invalidate cycle 10133: port 1 tag 0x10 sid 1 page 0x18fca2643 accepted cycle 9576 taken cycle 10133
   after invalidation kind 1 completed in cycle 10115: carries status 0 ppage 0x2e0507072d of the table before
   cycle 9219, allowed {status 0 ppage 0x5eb180b99b domain 0x0011}

The twelve runs take 8.8 s together, against 7.3 s before. A late miss accepted up to the cycle of the last beat
merged onto the held walk; from one cycle later it opened a new walk. The window in which the outcome goes out was
covered, but the bench cannot tell from the ports whether a miss met the slot in the very cycle of its outcome, and
no back-to-back pair could follow a stale slot that the record before it had made (see Not reached).

With the walker count set to 3 and to 10 in a scratch copy of the top (the bench reads it from ``ID``), release
1.3's RTL, given version 0x04 so that only the new check can fail, fails the three ``invalidate`` runs alone, and the
patched RTL passes all twelve at both counts.

RTL
===

``eco/eco4_rtl.patch`` moves a request that links to a marked walk while the invalidation drains, and that carries
the current epoch, to the old epoch (design plan, the epoch drain rule and the section on ECO 4). All twelve runs
pass on it. The planted faults of ECO 4 fail the bench as they must:

===============================  ================================================  ==========================================
Fault                            Change                                            Failing runs
===============================  ================================================  ==========================================
``eco4_fault_stale_link_kept``   No request moves (release 1.3)                    ``invalidate`` 2, 3, 5
``eco4_fault_count_kept``        The entry moves, the counts do not                ``workload``, ``random``, ``errors``,
                                                                                   ``invalidate`` 2, 3, 5
``eco4_fault_sweep_moves``       Requests that link during the sweep move too      ``invalidate`` 2, 3, 5
``eco4_fault_version``           ``ID[15:8]`` reads 0x03                           all twelve
===============================  ================================================  ==========================================

The first form of the count move added the moves on the counters' next state. In revision C's first layout trial
that put 7 adder levels behind the core reset, which reaches the counters' next state through about 20 buffers,
and ``outstanding[8]`` missed by 39.6 ps in the layout tool's timing. The moves are therefore applied where the count
is read, ``counted`` = count plus or minus the moves, which feeds both the next state and the completion test. A
second trial brought ``walk_moved`` from the miss handler to the counters in the same cycle and missed by 430 ps on
revision C, because the two units stand about 150 um apart, so the moves are registered again beside the counters
(``moved_late``). The move then reaches the count two cycles after the link, and the earliest take of the walk's own
old-epoch request, in the cycle after its drain, is counted a cycle later still.

Synthesis and proof
===================

``make eco4_synth`` synthesized the patched RTL, and ``make equivalence_eco4_synth`` proved that netlist against the
patched RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Protocol models
===============

The message model's data property now narrows, at completion, what every outstanding request may still deliver
(protocol model results, properties). Without the move it fails after 5,974,899 states in 33 s with "stale
translation delivered", by the bench's scenario in 16 steps; with it both models pass (36,341,863 states in 254 s
and 244,487 states in 26 s), and ``make model-broken`` fails every variant with its message, the new
``messages_new_epoch_on_marked_walk`` included. The pipe model cannot hold a response past completion, so it takes
the move but has no variant.

Not reached
===========

* The link behind the record before it, onto a stale slot that record just made, by a new-epoch request. The two
  records were granted in consecutive cycles, so both were in the pipe when the slot was marked and carry the old
  epoch, and the epoch flips at least 7 cycles after the mark. The logic is in the RTL and proved in the netlists,
  but no bench run, no model and no planted fault shows it acting.
* The match against the slot whose outcome went out at the previous edge, as a case of its own: the bench's sweep
  passed that window, but cannot show from the ports which cycle a miss met the slot in, and the models have no such
  edge.
* A second invalidation after a completion in the models, which hold one invalidation each; the bench runs several
  in a row.
