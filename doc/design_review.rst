.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

===============================
Loftus-ACS design review
===============================

1 Scope
=======

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Only faults shown with a failing case were kept.
Rows DR-1 to DR-12 come from the review of the plan. Rows R2-1 to R2-6 come
from a second review of the request, egress and return protocol, and their
fixes are in the Loftus-ACS interface specification. Rows DR-13 to DR-17 come
from the review of the changes made after RTL freeze: the return lane into
every egress, the top's clock structure, the root-port pins and the new split
of the IR drop. Severity is serious where
the case loses data, breaks order, deadlocks or misses a target, and minor
where it only removes margin.

Bench programs are named by their plusargs (``+test=congest`` and so on).
The bench chains them into two runs, listed with their results in section
3. The timing, layout and sign-off checks named below have not all run yet:
section 3 says which have.

2 Findings
==========

The findings are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - Port 0 writes to port 5. The request to port 5's allocator and the
       grant back in one cycle take over 1,300 um of wire, about twice the
       top's share of the period.
     - The six allocators sit together at the middle of the spine, and
       request and grant get a cycle each. Level 6's compare drives level 7's
       SRAM address without a register. The budget is 21 cycles with the
       request queue (Loftus-ACS specification, section 3.1).
     - Placed and routed timing of the request and grant paths at SS;
       ``+test=workload`` figure ``peer_latency_max_cycles`` for the pairs
       0 to 5 and 5 to 0; ``+test=notice_lead`` (every pair on both VCs
       from an empty request queue, against the 21-cycle limit).
   * - DR-2
     - serious
     - A stream holds 15 of 16 entries behind a redirect and its source sends
       one-flit writes back to back. An acceptance level sampled about 8
       cycles late over-grants about 7 writes. A root port that drops ready
       with a granted packet in flight leaves flits with no slot.
     - Credits: tracker entries per stream and hold slots per egress, debited
       at the grant and returned by the sequencer.
     - ``+test=hold_fill`` (one stream's tracker and the hold buffer filled
       while ``rp<j>_tx_ready`` toggles, scoreboard on loss and order);
       ``+test=readback`` (three reads behind a late redirect on every pair
       and VC, one more than the stream's non-posted credits, and upstream
       credits held back by the host bridge); pipeline model.
   * - DR-3
     - serious
     - Four sources load egress 0. A return for egress 0 at the head of the
       shared return channel blocks a return for idle egress 3 for hundreds of
       cycles, and egress 3 falls to about 11 GB/s.
     - Return credits per egress, the return input first at packet
       boundaries, and a hold-buffer reserve for returns (now the return FIFO
       and untracked credits of R2-5).
     - ``+test=congest`` (one egress congested, returns to the others, rate
       of an uncongested egress).
   * - DR-4
     - serious
     - A ring write to a single-port table takes a lookup's cycle, and
       rewriting the sorted boundaries in place leaves them unsorted for
       microseconds, so requests take wrong window attributes.
     - ``update_hold`` stops ingress at a TLP boundary and drains the
       pipeline. Table writes are taken only while it is set, as whole words
       from a staging register.
     - ``+test=reprogram`` (windows and policy reprogrammed in mid-traffic,
       checked against the reference model).
   * - DR-5
     - serious
     - A redirected write that the IOMMU drops or retargets never returns.
       Its stream's head never leaves, the tracker and hold buffer fill and
       the source port stops. A write that returns to its own source's egress
       has no stream.
     - Exactly one tracked item per redirected write (the write or a retire
       notice) with its tag. Untracked returns (retargeted, own-port) leave in
       arrival order.
     - Messages model (returned, retired, retargeted and out-of-order
       returns); ``+test=returns``.
   * - DR-6
     - serious
     - ``rst_n`` alone clears the flop levels of the search but not the SRAM
       levels and tables. The first request after the reset takes the wrong
       window's policy and can go direct, breaking isolation.
     - ``tables_valid`` resets to 0 and sends all traffic upstream until the
       ring sets it again.
     - ``+test=core_reset`` (core reset in mid-traffic, a request in the first
       cycle after it, checked to go upstream).
   * - DR-7
     - serious
     - ``ring_rst_n`` alone in mid-command resets one side of the ring FIFO.
       The other side reads stale entries and the ring nodes complete a
       command that was never sent.
     - Either reset resets the whole ring path (both FIFO sides and every ring
       node), synchronized into each domain. A partial frame is dropped and
       ``ring_out_up`` shows when the ring takes frames again.
     - ``+test=ring_reset`` and ``+test=resets`` (the ring reset alone, the
       core reset alone and both, taken in turn at successive ring cycles of
       one frame, so that every cycle of the transfer between the clocks is
       hit by one of them, at the 40 ns minimum, from a random start state).
   * - DR-8
     - serious
     - ``rst_n`` alone in mid-traffic loses ``pt_in`` beats, lets the host
       bridge's credit count diverge from the unit's, and sends returns from
       before the reset to an empty tracker.
     - The pass-through takes no reset. The host bridge takes its credits
       again after ``hb_ready`` rises, and returns carry the reset epoch.
     - ``+test=core_reset`` (core reset with the pass-through, upstream and
       return channels busy); ``+test=epoch_wrap`` (items sent after one,
       two and three core resets and after a reset of both are dropped by
       their epoch, and their credits come back); messages model, whose
       findings F1 and F6 on this fix are closed in the interface
       specification (Loftus-ACS specification, section 12.4).
   * - DR-9
     - serious
     - At 145 x 160 um, 21 macros (5,052 um2) and about 26,000 flops as
       SDFHx1 give 72% utilization, not 62%, and the tracker does not fit the
       south-east quadrant.
     - Partition of at least 26,900 um2 (about 154 x 175 um), set from trial
       synthesis with scan flops, a tracker region of about 13,000 um2 and a
       die of about 990 x 285 um.
     - The floorplan check at the first placement (utilization, channels,
       aspect); placement congestion map.
   * - DR-10
     - minor
     - The top's drop is about 2% at about 2.5 W/mm2, over a 1.75% share.
     - The 2.5% limit is split 0.5% to the partition and 2.0% to the top, with
       the M8 and M9 straps and bump pitch sized for that density.
     - Sign-off IR drop check at both levels.
   * - DR-11
     - minor
     - ``POSTED_DEPTH`` chosen only for cell count can fall below the depth
       that keeps one flit a cycle through the round trip, failing the
       43.0 GB/s target.
     - The floor is derived as ceil(86 / 8) = 11 (Loftus-ACS specification, section
       4.2), and the value is the one at or above it nearest 51,000 cells a
       partition.
     - ``+test=workload`` figure ``egress_gbyte_s`` with redirects in every
       stream.
   * - DR-12
     - minor
     - The spine's worst cut (about 3,500 signals) fits 100 um only if M2
       carries long wires, which leaves no margin.
     - Spine of about 110 um, set by the global-route congestion map. The
       partition's aspect ratio gives it that height.
     - Global-route overflow and congestion map of the top.
   * - R2-1
     - serious
     - A redirected write gets its tracker entry only when it returns. A later
       direct write of the same stream arrives first, finds no older entry
       and leaves ahead of it.
     - Every direct and redirected grant sends an entry notice to its egress
       at once, in source order, on a narrow path of its own
       (``xbar_dst_note_``) that takes no flit slot.
     - Messages and pipeline models; ``+test=hold_fill`` (a stream filled
       behind a late redirect); ``+test=notice_lead`` (direct writes granted
       from an empty request queue, and two notices to one egress in one
       cycle).
   * - R2-2
     - serious
     - Returns arrive out of order and wait in the reserve for older entries
       of their streams. They fill it, and the return that the oldest entry
       needs can no longer enter, so the egress deadlocks.
     - Every tracked item with data, direct or redirected, debits a hold slot
       at its grant. Untracked items use a separate reserve, whose credits the
       host bridge holds.
     - Both models (slot and credit conservation, drain from every state);
       ``+test=returns`` (reordered returns).
   * - R2-3
     - serious
     - With independent allocators, each egress can reserve its output for a
       source whose data channel is still held by an older packet waiting on
       the other egress, so two sources with crossed targets deadlock. A
       source also waited for each handshake before requesting again, so
       one-flit writes ran at one per three cycles.
     - Each source's requests wait in an in-order queue beside the
       allocators, and only the oldest competes. A grant takes every resource
       at once and reserves the source's channel for ``max(len, 1)`` beats,
       so the beats follow back to back.
     - ``+test=hold_fill`` (crossed one-flit streams at one a cycle).
   * - R2-4
     - serious
     - A direct read issued after a redirected write to the same egress
       leaves while the write is still upstream, so the read passes an
       earlier posted write.
     - A read's entry waits until every earlier posted write of its stream
       has left or retired, and later posted writes may pass it.
     - Messages model (order of reads behind writes); ``+test=returns``
       (reads in the mix behind late redirected writes).
   * - R2-5
     - serious
     - The return channel has no storage for beats whose egress is busy, so a
       return for a busy egress stops every return behind it on the channel.
     - A return FIFO in the top with its own credit (``hb_ret_fifo_credit``),
       and untracked credits for each egress (``hb_ret_credit``).
     - Messages model (FIFO and reserve credits conserved, after the fix
       of its finding F1); ``+test=congest``; ``+test=epoch_wrap`` (reserve
       credits of dropped items come back).
   * - R2-6
     - serious
     - Setting ``tables_valid`` moves a source from upstream to direct while
       its untracked writes are still upstream, and a direct write issued
       next reaches the peer first.
     - ``tables_valid`` changes only under ``update_hold``, after a fence has
       come back and every egress has delivered that source's earlier items.
     - Messages model, whose findings F2, F3 and F4 on this fix are closed
       in the interface specification (Loftus-ACS specification, section
       12.4); ``+test=reprogram``.
   * - DR-13
     - serious
     - At one egress, one-beat direct writes reach the hold buffer in cycles
       n and n+1 while one-beat returns arrive on the return lane in the
       same cycles. With beats banked by their index, all four need bank 0.
       The first return waits in cycle n, and in cycle n+1 the second direct
       write, the waiting return and the second return all need bank 0,
       which takes one write. A beat is lost, so a posted write leaves with a
       stale word or its stream stops.
     - Each item's bank phase is chosen at its first beat and kept as one
       bit with its hold slot. A first beat takes the bank that a waiting
       return beat does not need, or else the bank that the other lane does
       not write in that cycle. A beat is readable from the edge after its
       write (Loftus-ACS specification, section 12.2).
     - Pipeline model, which passes with the bank phase (124,881 states) and
       loses the waiting beat in cycle n+1 with beats banked by index, as it
       should (Loftus-ACS specification, section 12.4, F7 and F8);
       ``+test=bank_clash`` (the sequence above, and 8-beat direct and
       returned writes starting together) and ``+test=returns_ooo``, not yet
       run.
   * - DR-14
     - serious
     - If the beats of a return may pause inside the item, the egress must
       hold the whole item before starting it on ``rp_tx_``, or the packet
       leaves with a gap. That costs 7 cycles for 256 bytes. The entry loop
       grows from 86 to about 89 cycles plus the return bus's stages, beyond
       the 88 beats that 11 entries hold, and a stream of redirected 256-byte
       writes runs at about 0.99 flit a cycle (42.7 GB/s), below the
       43.0 GB/s target.
     - The host bridge sends the beats of one return on consecutive cycles,
       and the egress passes a return on to ``rp_tx_`` as it arrives. The
       entry loop and the floor of ``POSTED_DEPTH`` are derived again
       (Loftus-ACS specification, section 4.2), and the depth is raised, with
       scan chains to match, if the floor passes 11.
     - ``+test=redirect_all`` (every write redirected on one VC,
       ``egress_gbyte_s`` at least 43.0), ``+test=redirect_64``,
       ``+test=redirect_200`` and a bench assertion of consecutive return
       beats at ``hb_ret_``, not yet run; pipeline model, which passes with
       consecutive return beats and leaves a gap on ``rp_tx_`` when the host
       bridge pauses inside a return (Loftus-ACS specification, section
       12.4, F10).
   * - DR-15
     - minor
     - The plan ran the clock trunk along the spine on M7. M7 is vertical in
       ASAP7 (a shape at most 640 nm wide across, with no bends), and the
       top's M7 power straps cross the spine, so an east-west trunk of about
       1,070 um cannot be routed on it.
     - The trunk runs on M6 under a rule of double width and double spacing,
       with M7 only for vertical drops. Its tracks count in the spine's cut,
       and the spine is sized at about 123 um for that cut with the return
       bus.
     - Run top-29: the trunks to the partitions carry the rule and are
       held to M6 and M7 in the routing stages; global routing ended 9,818
       tracks over the adjusted capacity with no edge full (18,955 in
       top-21). The routed clock nets were not read out by layer, so the
       check is open.
   * - DR-16
     - minor
     - The partition's own tree takes about 260 ps or more at SS. A short
       spine leaf under a tap puts the partition's registers about 120 ps
       behind the spine's at FF, so about 5,000 bits between the spine and
       the partitions need hold padding, which brings back the delay cells
       that the change removes. A leaf balanced to the partition breaks a
       fixed 250 ps bound on the unshared latency of paths across the spine.
     - Each tap's spine leaf is balanced against the partition's insertion
       delay at SS and FF, and the partition's tree is built for low
       insertion delay. The specification states the unshared clock latency
       and its derate in place of a fixed bound.
     - Runs top-27 to top-29. The taps under the partitions (top-27) split
       the middle block over two trees and reached -80.8 ps routed, so the
       spine's registers now share one tree behind a delay chain, and each
       partition's trunk leaves the chain where it balances (top-29,
       -47.9 ps, hold met). The partition's tree came from 229 to 203 ps at
       SS. The specification gives the unshared latency (604 to 1,002 ps at
       SS) and its derate (30 to 50 ps). Hold cells fell from 32,833 to
       29,304 only, short of the expected fall, so the check is open.
   * - DR-17
     - minor
     - The new shares of the 2.5% drop (0.7% in the partition and 1.8% in
       the top) lie below the first measured drops (0.73 to 0.81% and 1.36
       to 1.82%), and the two worst figures add to 2.63%.
     - The first figures counted ``power.macro_mw`` (35 mW a partition) on
       top of the SRAMs' Liberty power, and it is now left out. Both levels
       are measured again without it, and a level that still misses its
       share gets a stronger grid, the partition's first near the SRAMs. The
       project's script adds the drops of both levels on each rail and fails
       above 2.5%.
     - Whole sign-off IR drop check at both levels and the project's IR-sum
       script. Open.

3 Runs that cover the findings
==============================

The bench has two runs, each a chain of programs after one programming of
every partition's tables. The results below are those of the sign-off bench
check on the RTL of this revision (whole sign-off run on port-22).

.. table:: Bench runs

   ===  ===============================================================  ==========================================
   Run  Plusargs                                                         Result
   ===  ===============================================================  ==========================================
   A    ``+test=workload+notice_lead+readback+hold_fill``                passes: ``egress_gbyte_s`` 43.24,
        ``+congest+returns+reprogram+core_reset+epoch_wrap``             ``peer_latency_max_cycles`` 21, egress 3
        ``+malformed+bank_clash+redirect_64+redirect_200``               in ``congest`` 1.000 flits a cycle,
        ``+redirect_all+returns_ooo +ring_ns=0.9``                       ``redirect_all`` 43.24 GB/s
   B    ``+test=ring_reset+resets +ring_ns=10 +seed=7``                  passes
        ``+verilator+rand+reset+2``
   ===  ===============================================================  ==========================================

DR-9 and DR-12 are judged by the floorplan check and the global-route
congestion of the placed design (Loftus-ACS layout runs). DR-10 needs the
routed power grid, and no IR drop has been computed yet. DR-1 is also judged
by the placed timing of the request and grant paths, which meets at both
levels after placement-stage repair, and not yet on routed wires. The top's
global route does not finish yet, so DR-12 is open.

Rows DR-13 to DR-17 are covered by the pipeline model, the bench programs
of run A and the assertion on consecutive return beats, and by the layout
runs top-27 to top-31. DR-17 waits for the IR drop of both levels.

Sign-off's coverage check reaches 99.94% of the RTL's lines and 99.84% of
its branches at the top over the two runs, and passes at both levels. The
one point not reached is three hold slots freed in one cycle
(``acs_seq_slots``). Mutants and gate simulation are reported with the
partition's whole sign-off run. The runs take about 48 s together, over the
40 s that sign-off asks, and about 26 s of it is the ring writing 127
boundaries into each of the six partitions.

4 Findings from the bench
=========================

The bench found the faults below in the design. Each is fixed.

.. list-table:: Bench findings
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - B-1
     - serious
     - Each egress is fed by one source (port s to port 5-s), with one write
       in eight redirected and a 64-cycle translation round trip. While the
       source sends a redirected write upstream for 8 cycles, only a return
       can fill its egress's crossbar output. A waiting return is granted
       first at the next packet boundary, so it takes the output while the
       source has direct writes ready, and the source waits. Both channels
       are full only if every return is ready exactly when the next redirect
       goes up, which a return delay of more than 64 cycles never allows. The
       egress delivers 38.7 GB/s, where 43.0 is the target, and egress 3 in
       ``congest`` 0.83 to 0.87 flits a cycle, as the random traffic ahead
       of it varies. ``POSTED_DEPTH`` of 16 gives the same 38.95 GB/s, so
       the entry credits are not the limit.
     - Fixed by a return lane into every egress (DR-13 and DR-14): returns
       reach the egress on ``xbar_ret_`` beside the peer crossbar, and the
       hold buffer takes a peer beat and a return beat in one cycle.
     - ``+test=workload`` figure ``egress_gbyte_s`` (43.24 GB/s),
       ``+test=congest`` (1.000 flits a cycle) and ``+test=redirect_all``
       (43.24 GB/s), all passing in run A.
   * - B-2
     - serious
     - A direct write stalled at ``rp_tx_ready`` after leaving its tracker
       entry let ``xbar_dst_stream_empty`` rise, so a fence completed while
       an earlier item of its port had not been delivered.
     - Fixed. The egress counts each source's packets past the tracker until
       their last beat is taken, and keeps the status low meanwhile
       (Loftus-ACS interface specification, section 5.3).
     - ``+test=reprogram`` (a direct write and an untracked item stuck at
       their egress keep the fence open); ``+test=readback`` (every
       partition fenced twice after traffic on every pair).
   * - B-3
     - serious
     - The request credit loop took five cycles with four credits, so
       crossed one-flit writes ran at 400 in 500 cycles, and freed ingress
       slots counted one edge late.
     - Fixed. The credit counts in the cycle it arrives at the pin, and a
       freed slot counts at once.
     - ``+test=hold_fill`` (one-flit writes at one a cycle).

