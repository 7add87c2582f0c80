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
The bench chains them into four runs. Section 3 gives each row's present
result, and says plainly which of the timing, layout and sign-off checks
named below were not run for it.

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
       core reset alone and both, each kind in every ring cycle of one frame
       at 10 ns, at the 40 ns minimum, from a random start state, with
       traffic on every port and a frame offered during each reset that must
       be taken in the first ring cycle after it); ``+test=ring_clocks`` at
       other ring periods.
   * - DR-8
     - serious
     - ``rst_n`` alone in mid-traffic loses ``pt_in`` beats, lets the host
       bridge's credit count diverge from the unit's, and sends returns from
       before the reset to an empty tracker.
     - The pass-through takes no reset. The host bridge takes its credits
       again after ``hb_ready`` rises, and returns carry the reset epoch.
     - ``+test=core_reset`` (core reset with the pass-through, upstream and
       return channels busy, the pass-through timed at exactly two cycles
       on every beat); ``+test=epoch_wrap`` (items sent after one,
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
       12.4); ``+test=reprogram``; ``+test=fence_edge`` (an untracked write
       whose last beat reaches ``hb_ret_`` in the cycle before its source's
       fence, and a direct write issued at ``fence_done``).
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
       returned writes starting together) and ``+test=returns_ooo``.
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
       beats at ``hb_ret_``; pipeline model, which passes with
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

3.1 Bench runs
--------------

The bench has four runs. Run A is a chain of programs after one programming
of every partition's tables, and runs B to D program no table. The results
below are those of sign-off's bench check on the top at commit
``c76d717``, which passes all eight items, with the simulated core cycles
and the wall time of each run under ``tb/run.sh`` on this machine, which
other jobs shared.

.. table:: Bench runs

   ===  ===============================================================  =========  =======  =====================================
   Run  Plusargs                                                         Cycles     Time     Result
   ===  ===============================================================  =========  =======  =====================================
   A    ``+test=workload+notice_lead+readback+hold_fill``                153,649    41.3 s   passes, figures in section 3.3
        ``+congest+returns+reprogram+core_reset+epoch_wrap``
        ``+malformed+bank_clash+redirect_64+redirect_200``
        ``+redirect_all+returns_ooo+fence_edge+fence_stall``
        ``+up_credits+boundary_edge+fence_depart+stream_order``
        ``+hold_phase+table_bits+stream_credits``
        ``+return_headers+bypass_fallback+fence_own_egress``
        ``+fence_flow +ring_ns=0.9``
   B    ``+test=ring_reset+resets +ring_ns=10 +seed=7``                  37,047     9.6 s    passes, 31 steps a reset kind
        ``+verilator+rand+reset+2``
   C    ``+test=ring_clocks +ring_ns=1.4815 +seed=4``                    1,391      0.5 s    passes
        ``+verilator+rand+reset+2``
   D    ``+test=ring_clocks +ring_ns=25 +seed=5``                        7,290      2.5 s    passes
        ``+verilator+rand+reset+2``
   ===  ===============================================================  =========  =======  =====================================

The programs from ``boundary_edge`` to ``bypass_fallback`` were written
for mutants that survived the mutant check of either level. They work through the ports alone, and
each failed run A with at least one of those mutants switched on.

.. table:: Bench programs for surviving mutants

   ====================  ===============================================================
   Program               What it checks
   ====================  ===============================================================
   ``boundary_edge``     every search level's boundary read back, and keys just
                         below and at two moved boundaries routed to the windows
                         on either side
   ``fence_depart``      ``fence_done`` low while a returned redirect, and then
                         eight one-flit writes, wait at a stalled egress after
                         leaving their entries
   ``stream_order``      bursts twice round every stream's entries, reads behind
                         late redirected writes, redirected reads and retire
                         notices ahead of a direct write, on both VCs
   ``hold_phase``        one-flit writes in the last three hold slots of an egress
                         while 8-beat returns arrive, data checked
   ``table_bits``        policy and window words with every bit 0 and 1 read
                         back, and keys at moved boundaries of two ports
   ``stream_credits``    no more than 11 redirected writes of one source granted
                         to one egress and VC before the first one returns
   ``return_headers``    eleven returned redirects filling every posted entry of
                         one stream, headers checked as they leave
   ``bypass_fallback``   a direct 8-beat write in the last hold slot that starts on
                         the bypass and is read back from its slot, in ten bank
                         phases
   ====================  ===============================================================

In the mutant checks at commit ``c3e4883``, on the RTL before the fence's
count, five survivors have no test, because no input sequence shows them at
the ports within a short run. No mutant check has ended on the present
RTL. In the partition, bit 13 of the blocked-drop
counter held at 0 needs 8,193 blocked drops, and the counter has no preset.
A reset value of 1 for ``ret_ctx_keep`` matters only for a return beat
without a start of packet before any first beat, which the host bridge
never sends, and ``ret_ctx_write`` is reset to 0 as well. A direct read's
``read_valid`` held at 1 changes nothing, since the notice always arrives
before the read's first beat. At the top, an inverted bit in partition 3's
departure count for source 3 is never read, because egress 3 takes no
packets from its own port. A request queue's ``move[2]`` set together with
``load[2]`` ORs in entry 3, which is always zero when three requests are
queued.

The runs took 63 s together in that check and 53.9 s under ``tb/run.sh``,
both under load, over the 40 s that sign-off asks, and 46.2 s before the
last twelve programs were added. The last two, ``fence_own_egress`` and
``fence_flow``, check finding B-4 (section 4). Runs B,
C and D also pass from an all-ones start. Sign-off's bench check passes all
eight items with these runs. Before
the reset sweeps, the fence case and runs C and D were added, the bench had
runs A and B alone, 129,113 and 28,361 cycles, 41.0 s on the same machine.
The
tables of run A take 762 boundary frames and about 64,000 core cycles, half
of the run, because the ring head lets 16 bytes onto the ring at a time and
every node forwards only whole frames, so the ring carries one frame about
every 84 core cycles. Every boundary must be written, since an unsorted
table gives an undefined window, and the workload needs all six partitions.
Words that already hold their standard fields are no longer written again
after a core reset, and the read-back of ``readback`` takes four words a
partition instead of twelve, which saves about 9,000 cycles. The reset
sweeps of run B cost about 11,000 cycles a reset kind at the 10 ns ring
clock, one frame length of ring cycles a step.

The specification allows the ring clock at up to 100 MHz, so the 10 ns of
run B is the fastest ring clock in range. Runs C and D take the ring at
1.4815 ns (exactly twice the core period, above the range) and at 25 ns,
each reset held for four ring periods. Run A takes it at
0.9 ns, faster than its constraint, to save time, with resets of 40 ns.

The workload prints the latency of a lone direct write on every pair. Every
pair's worst write took 21 cycles (``peer_latency_pair_min_cycles`` and
``peer_latency_pair_max_cycles`` both 21), and the pass-through's latency
was exactly 2 cycles on each of 108,135 beats of run A.

3.2 Other checks
----------------

The checks below were also run on this revision.

.. table:: Other runs

   ========================================  ==============================================================
   Check                                     Result
   ========================================  ==============================================================
   ``make test-bench-faults``                6 of 6 fault cases fail as they should (13 s in the simulator)
   ``make model``                            both models pass as committed: messages 207,083 states,
                                             pipeline 124,881 states (5 s and 20 s on one thread)
   ``make scan-shift``                       passes, 16 partition chains and 112 top chains at their
                                             length and polarity, and the order of each level's own
                                             chains (5 s and 8 s)
   ``make test-scan-shift``                  each fault case fails; two exchanged flops fail the order
                                             alone, at places 1000 and 1005 of partition chain 0 and 71
                                             and 76 of the top's chain 0
   ``make xcheck``                           passes after power-up and after each reset alone, at both
                                             levels (1 to 3 s a run)
   ``make test-xcheck``                      each fault case fails, the tied synchronizer only after the
                                             core reset alone
   ========================================  ==============================================================

The scan and reset checks ran on the placed and synthesized netlists of the
last landing checks' build (port-23, top-32). Its layouts predate the stitch's
order report, so the report was traced from the placed netlists, and the
good case there compares each netlist with its own chains.

3.3 Result by finding
---------------------

Each row below gives the present result of its finding. "Not run" means that
the check was not run for this revision, and the last recorded figure is
named where there is one.

.. list-table:: Result by finding
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - Test or run
     - Present result
   * - DR-1
     - Run A ``workload`` and ``notice_lead``; placed and routed timing of
       the request and grant paths
     - Every pair takes 21 cycles, the limit. The request and grant paths
       were not timed again; the routed checks of port-23 and top-32 list
       other setup misses in ``signoff/pending``.
   * - DR-2
     - Run A ``hold_fill`` and ``readback``; pipeline model
     - Pass: one stream reached 17 entries while port 1 was held back
       220 cycles. The pipeline model passes.
   * - DR-3
     - Run A ``congest``
     - Pass: egress 3 delivered 0.998 flits a cycle beside congested
       egress 0 (at least 0.95).
   * - DR-4
     - Run A ``reprogram``
     - Pass.
   * - DR-5
     - Run A ``returns``; messages model
     - Pass. The messages model passes.
   * - DR-6
     - Run A ``core_reset``; run B's core reset sweep
     - Pass: every port's first TLP after each core reset went upstream.
   * - DR-7
     - Run B, every ring cycle of a frame for each reset kind; runs C and D
     - Pass at 10 ns, 1.4815 ns and 25 ns. Fails at 0.75 ns, outside the
       range of the ring clock (B-5).
   * - DR-8
     - Run A ``core_reset`` and ``epoch_wrap``
     - Pass: held items sent one, two and three epochs late were dropped,
       and the pass-through kept 2 cycles through every reset.
   * - DR-9
     - Floorplan check at the first placement
     - Not run. Layout-dependent, and no layout was made for this revision.
   * - DR-10
     - Sign-off IR drop at both levels
     - Not run (listed in ``signoff/pending``).
   * - DR-11
     - Run A ``workload``
     - Pass: ``egress_gbyte_s`` 43.24.
   * - DR-12
     - Global-route congestion of the top
     - Not run for this revision.
   * - R2-1
     - Run A ``notice_lead`` and ``hold_fill``; both models
     - Pass.
   * - R2-2
     - Run A ``returns``; both models
     - Pass.
   * - R2-3
     - Run A ``hold_fill``
     - Pass: each egress took 200 crossed one-flit writes in 200 cycles.
   * - R2-4
     - Run A ``returns``; messages model
     - Pass.
   * - R2-5
     - Run A ``congest`` and ``epoch_wrap``
     - Pass: every egress had its two return credits back after each drain.
   * - R2-6
     - Run A ``reprogram`` and ``fence_edge``; messages model
     - Pass, with the write waiting in the hold buffer and in the egress's
       output registers (B-4, ``fence_stall``).
   * - DR-13
     - Run A ``bank_clash`` and ``returns_ooo``; pipeline model
     - Pass.
   * - DR-14
     - Run A ``redirect_all``, ``redirect_64`` and ``redirect_200``; the
       assertion at ``hb_ret_`` and its fault case
     - Pass: 43.24 GB/s, 1.000 and 0.492 flits a cycle (at least 0.41);
       the fault case sees a gap inside a return item.
   * - DR-15
     - Routed clock nets of the top by layer
     - Not run; open.
   * - DR-16
     - Insertion delay, skew and hold cells per level
     - Not run for this revision; open with top-29's figures above.
   * - DR-17
     - Sign-off IR drop at both levels and the IR-sum script
     - Not run; open.
   * - B-1
     - Run A ``workload``, ``congest`` and ``redirect_all``
     - Pass: 43.24 GB/s, 0.998 flits a cycle, 43.24 GB/s.
   * - B-2
     - Run A ``reprogram`` and ``readback``
     - Pass.
   * - B-3
     - Run A ``hold_fill``
     - Pass.
   * - B-4
     - Run A ``fence_stall``, ``fence_own_egress`` and ``fence_flow``
     - Pass: ``fence_done`` stayed 0 at every poll until both writes had
       left egress 4, and until both writes had left the source's own root
       port. Under the untracked flow it was read as 1 89 cycles after the
       last earlier item had left egress 4, against a bound of 400.
   * - B-5
     - ``+test=ring_clocks +ring_ns=0.75``, run by hand
     - Fails with resets of 3 ns, passes with 6 ns. Outside the range of
       the ring clock.

Sign-off's coverage and mutant checks were not run for this revision. The
one coverage point left at the last recorded run was three hold slots freed
in one cycle (``acs_seq_slots``).

4 Findings from the bench
=========================

The bench found the faults below in the design. B-1 to B-4 are fixed. B-5
lies outside the clock range that the specification gives.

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
   * - B-4
     - serious
     - Port 2 sends with ``tables_valid`` 0, and the host bridge returns its
       one-beat untracked write to egress 4 in the cycle before port 2's
       fence, with ``rp4_tx_ready`` held low. The egress reads the write
       from the hold buffer into its output registers and frees it there,
       and the top counted an untracked item as gone at that free pulse.
       ``fence_done`` then reads 1 while the write has not left, against
       section 5.3 of the interface specification. A first fix held every
       source's stream-empty bit low while any untracked packet was on its
       way out of an egress. That bit is always 1 for the egress's own
       port, so a fence still completed while its source's untracked writes
       waited at its own root port, and a later direct write to another
       egress could leave first. A root port slower than its untracked flow
       also always had such a packet on its way out, which held every
       fence off for as long as the flow lasted.
     - Fixed. Each egress pulses ``xbar_dst_untracked_left`` when
       ``rp_tx_`` takes the last beat of an untracked packet, and the top
       counts each untracked item from the return bus until that pulse. A
       fence waits until its snapshot of those counts has reached zero, and
       no untracked packet holds a stream-empty bit low (Loftus-ACS
       interface specification, section 5.3).
     - ``+test=fence_stall`` in run A (two writes held at a stalled egress,
       and a round with them in the hold buffer); ``+test=fence_edge``;
       ``+test=fence_own_egress`` (two writes held at the source's own
       stalled root port, then a direct write to another egress) and
       ``+test=fence_flow`` (a fence under a steady untracked flow into a
       root port that takes a beat every other cycle), both of which fail
       on the first fix.
   * - B-5
     - minor
     - The ring clock runs at 0.75 ns, nearly the core clock, and the ring
       reset alone is held for four ring periods (3 ns). The ring side ends
       its hold before the core side's hold has come back through the
       synchronizers, so only the core side clears its FIFO pointers, and
       ``ring_out_`` carries bytes while ``ring_out_up`` is low. With 6 ns
       the case passes, and resets of four ring periods pass at 1.1 ns
       (4.4 ns), 1.4815 ns, 2.2 ns, 2.96 ns, 10 ns and 25 ns in the
       simulator. At 0.9 ns (3.6 ns) a core reset delivered a TLP from
       before it, which was not traced further: the bench drops its
       expectations at the pin's release, while the reset reaches the
       partitions five core cycles after the pin, so a reset this
       short may be judged wrongly by the bench itself.
     - None needed. The specification bounds ``ring_clk`` at 100 MHz, with
       ``core_clk`` from 250 MHz to 1.35 GHz, and shows that four ring
       periods of reset hold over that range (section 6.2), so a 0.75 ns
       ring clock is not supported.
     - Runs B to D within the range and above it (10 ns, 1.4815 ns and
       25 ns).
