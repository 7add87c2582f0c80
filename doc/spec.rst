.. ============================================================================
.. spec.rst : architecture, floorplan and clocking of Loftus-ACS
.. ============================================================================

============================
Loftus-ACS specification
============================

1 Design
========

Loftus-ACS is the ACS redirect and peer-filtering unit of the root complex. It
sits between six PCIe root ports (x8, 32 GT/s) and the host bridge, and runs on
ASAP7 at 1.35 GHz (period 740.7 ps). A TLP from a root port is checked against
the address windows and the requester's policy, then sent straight to its peer
port or upstream to the IOMMU. At each egress a merge sequencer keeps posted
order across both paths.

The two-port 128x64 macro of the previous memory release is withdrawn. Both
128x256 buffers of a partition are now built from eight two-port 64x64 macros
each, which takes a partition from 13 to 21 macros. The Loftus-ACS memory map
gives the banking of every logical memory.

The design has two levels, listed below. Cell counts are estimates until trial
synthesis.

.. table:: Levels

   =========  ============  =========================  =============  ======
   Level      Module        Instances                  Cells          Macros
   =========  ============  =========================  =============  ======
   partition  ``acs_port``  ``u_port0``-``u_port5``    51,000 each    21
   top        ``acs_top``   1                          23,000 own     0
   design                                              about 330,000  126
   =========  ============  =========================  =============  ======

Ports, protocols and registers are specified in the Loftus-ACS interface
specification, which this document does not repeat. Sizes named in capitals
(``POSTED_DEPTH``, ``HOLD_SLOTS`` and so on) are the parameters of its
section 1.

2 Units and data flow
=====================

2.1 Partition
-------------

A partition takes TLPs from its root port as 256-bit flits with a 128-bit
header sideband, one header and one flit a cycle. Its units are listed below in
the order of the data flow.

.. table:: Units of acs_port

   ==========  ===============================================  ================================
   Unit        Function                                         Storage
   ==========  ===============================================  ================================
   ingress     port registers, payload write, ``rp_rx_ready``   ingress buffer, 8 x
                                                                fakeregfile_64x64
   search      binary search over 127 sorted 46-bit             levels 1-5 in flops (31
               boundaries, seven levels                         boundaries), level 6 in
                                                                fakeram_32x46, level 7 in two
                                                                fakeram7_64x28
   window      attributes of the 128 windows                    fakeram7_128x64
   policy      per-function source validation, redirect and     fakeram_256x64
               egress control
   route       decision, request to the top, launch of the      launch registers
               granted TLP on ``xbar_src_`` or ``up_``
   sequencer   entries for 10 streams (5 sources x 2 VCs),      tracker in flops, hold buffer
               merge of direct and returned items, credit       on 8 x fakeregfile_64x64
               returns
   egress      output register to the root port                 none
   ring node   access to the tables, boundaries and registers   staging register
   ==========  ===============================================  ================================

2.2 Top
-------

The top holds the shared logic and the spine that joins the partitions. Its
units are listed below.

.. table:: Units of acs_top

   ============  ========================================================================
   Unit          Function
   ============  ========================================================================
   crossbar      6 peer inputs to 6 egresses, 400 bits a channel, three register
                 stages along the spine; the return channel is its seventh input, on a
                 return bus of its own into every egress
   allocators    one per egress, all six at the middle of the spine, with the request
                 queues of ``REQ_QUEUE_DEPTH`` for each source beside them
   return        input register with the epoch check, return bus west and east with
                 one register stage on each side, untracked credits per egress
   upstream      one register stage for each partition's upstream channel, at its pins
   pass-through  576-bit bus west to east through exactly two register stages, no reset
   ring head     ``ring_clk`` side, asynchronous FIFOs both ways, ring segment on
                 ``core_clk`` through the six partitions
   reset         synchronizers for ``rst_n`` and ``ring_rst_n`` on both clocks, registered
                 distribution to the partitions
   ============  ========================================================================

2.3 Data flow
-------------

The ingress writes every flit of a TLP into an ingress slot as it arrives. The
header's key runs down the search pipeline while the policy table is read with
the requester's function number. Once the last beat is stored, the route stage
applies the rules of the interface specification (section 5.1) and sends one
request to the top.

A direct request goes to the allocator of its egress. The grant debits the
egress's entry and hold-slot credits, sends an entry notice to the egress and
reserves the source's data channel, and the partition launches the TLP through
the crossbar. A redirected request is granted against the same egress credits
and the source's upstream credits, and leaves on the upstream channel. The host
bridge returns it, or a retire notice in its place, on the shared return
channel. The top checks the epoch of each returned beat and sends it west and
east on the return bus, which reaches every partition on its own port group
(``xbar_ret_``). The return bus is the crossbar's seventh input, but it has an
output of its own at every egress, so a return never waits for a peer packet
and the allocators do not arbitrate between them. Untracked requests (upstream
routes, fences) take only upstream credits.

At the egress, the sequencer keeps one list of entries a stream in request
order. A direct write that is the oldest of its stream and finds the output
idle passes straight through. Every other write parks in its hold slot until it
may leave. A peer beat and a return beat can arrive in the same cycle, and the
hold buffer takes both. Each egress delivers one flit a cycle (43.2 GB/s) to
its root port, and that output is the only link of the egress that runs full.

A request whose window names the source's own port is sent upstream, so no
crossbar path joins a partition to itself.

3 Latency
=========

3.1 Direct posted write
-----------------------

A direct posted write takes at most 21 cycles from the edge at which
``rp<i>_rx`` accepts its header (edge A) to the edge at which ``rp<j>_tx``
accepts it, without contention. The budget splits between the levels as in the
interface specification (section 7). The stages are placed on the edges below.

.. table:: Cycle budget of a direct posted write

   =========  =========  ==================================================================
   Edge       Level      Stage
   =========  =========  ==================================================================
   A          partition  header and first flit taken by the port registers (north edge)
   A+1-A+5    partition  search levels 1-5 in flops, one 46-bit compare an edge; policy
                         table read at A+1
   A+6        partition  level 6 read, address from the level 5 result
   A+7        partition  level 7 read, address from the level 6 compare without a register
   A+8        partition  window number registered
   A+9        partition  window table read
   A+10       partition  route decision taken into the request register at the south edge
   A+11       top        request registered at the allocator (half the spine at most)
   A+12       top        allocation, grant registered; driven to ``xbar_src_gnt``
   A+13       partition  grant registered at the south edge
   A+14       partition  header and first flit launched from the south-edge registers
   A+15-A+17  top        crossbar, three register stages, the last driving ``xbar_dst_``
   A+18       partition  egress input register (E1)
   A+19       partition  merge select (E2)
   A+20       partition  output register (E3) at the north edge, header on ``rp_tx_``
   A+21       partition  ``rp<j>_tx`` accepts the header
   =========  =========  ==================================================================

The request queue in the top takes edge A+11, and the allocator reads only
the queue's head register, which a request reaches at that edge. The grant is
registered at A+12 in every case.

Because every partition port is registered, the route stage cannot read the
ingress buffer on the grant itself. The first beat of the oldest request is
read ahead into a launch holding register, so that the grant registered at
A+13 sends it at A+14. Later beats are read one edge ahead of their launch, so
the beats follow back to back.

3.2 Pass-through
----------------

The pass-through delivers ``pt_in`` on ``pt_out`` exactly two cycles later.
The two register stages take no reset, so the latency holds through a core
reset. They are placed along the 990 um bus where the three wire segments fit
their budgets. The input and output segments have about 355 ps and 330 ps
after the 330 ps edge delays, the uncertainty, OCV and the register's own
delays, and the middle segment about 630 ps. Shared in that ratio, stage 1
would stand about 270 um from the west edge and stage 2 about 740 um, if
every segment had the same buffered-wire delay per micron. Placed timing
moved them. Stage 2's flop drives the east pins through a weak output, so
the east segment must be shorter, and the stages are held at 0.35 and 0.82
of the core width (about 375 um and 875 um on the 1,074 um core), with the
pins in the spine's lower band below the crossbar's rows. All three
segments meet at placement (layout run top-4).

4 Credit loops
==============

Every resource that a grant needs is held as a credit at the place that
grants, because the loop from a grant to the resource is several cycles long.
The loops are listed below with their sizes.

.. table:: Credit loops

   ==================  ===================  ====================  ==================
   Loop                Counted at           Size                  Loop length
   ==================  ===================  ====================  ==================
   request queue       partition            4 requests            4 cycles
   entry credits       allocator            11 posted, 2 read     79 cycles
                                            a stream
   hold slots          allocator            14 pool a egress      87 cycles
   upstream credits    top                  23 beats a channel    5 + host bridge
   untracked reserve   host bridge          2 items a egress      about 23 + host
                                                                  bridge
   ==================  ===================  ====================  ==================

The return channel has no credit of its own (section 4.5).

4.1 Request queue
-----------------

A request leaves the partition's register at edge r and is queued at r+1. Its
queue entry is freed at the grant (r+1 at the earliest), the
``xbar_src_req_credit`` pulse is registered at r+2, and the partition counts
it at r+3 and can spend it at r+4. The loop is 4 cycles, so 4 credits let one
request go every cycle, which one-flit writes need.

4.2 Entry credits and the floor of POSTED_DEPTH
-----------------------------------------------

A redirected write holds its posted entry from its grant until the egress's
scheduler takes the returned item into the output feed, and the free pulse is
counted again at the allocator. A returned item is taken as soon as its first
beat is written (section 5.2), so the entry is not held for the beats that
follow. The steps are listed below, from the edge G that registers the grant.

.. table:: Entry loop of a redirected 256-byte write

   ===================================================  ======  ======
   Step                                                 Cycles  Edge
   ===================================================  ======  ======
   grant to first beat at ``up_`` (``LAUNCH_DELAY``)    2       G+2
   upstream register stage in the top                   1       G+3
   translation round trip, ``hb_up`` to ``hb_ret``      64      G+67
   return input register and epoch check                1       G+68
   return bus stage, beat at ``xbar_ret_``              1       G+69
   return input register of the egress (R1)             1       G+70
   write stage (R2), entry marked ready                 2       G+72
   scheduler candidate and grant, entry released        2       G+74
   free pulse queued and registered at the pin          2       G+76
   registered in the top and counted at the allocator   2       G+78
   next grant on the credit                             1       G+79
   total (T)                                            79
   ===================================================  ======  ======

Against the first derivation (86 cycles), the FIFO cycle and the three
crossbar stages are gone and the return bus adds one stage. The first return
beat waits neither for the whole item nor for the egress's crossbar output,
and the loop now ends at the scheduler's grant, which frees the entry, where
the first derivation counted the item's eight beats leaving ``rp_tx_``.

A stream of 256-byte writes at one flit a cycle starts a write every
``MAX_FLITS`` = 8 cycles, so it keeps

   depth_min = ceil(T / MAX_FLITS) = ceil(79 / 8) = 10

entries in flight. This is the floor of ``POSTED_DEPTH``. A bench trial
bears the loop out: with the depth set to 10 the workload and a stream of
redirected writes alone (``+test=redirect_all``) both keep 43.24 GB/s, and
with 9 the second delivers 39.21 GB/s, which is 72 / 79 of the egress's
rate. Trial synthesis of
the first complete RTL gave the counts below, and set ``POSTED_DEPTH`` to 11
against the first floor of 11. The floor has moved down by one, and the value
stays at 11: the layouts and scan chains of the partition are built at that
depth, and the spare entry lets the host bridge's round trip run up to 9
cycles over 64 before a stream of redirected writes loses rate. The scan limit
in section 10 now caps the depth from above at 11 (below).

.. table:: Trial synthesis of acs_port against POSTED_DEPTH

   ============  =======  ======
   Depth         Cells    Flops
   ============  =======  ======
   8             49,826   24,350
   9             52,834   25,822
   10            55,449   27,272
   11            58,244   28,722
   12            61,032   30,172
   16            72,098   36,002
   ============  =======  ======

The RTL before the return lane gave 60,944 cells and 29,851 flops at depth 11
(layout run port-6), and the top's own logic 51,652 cells. The counts with the
return lane are given below, each against the RTL before it under the same
synthesis script.

.. table:: Synthesis of acs_port with the return lane, depth 11

   ==================  =======  ======
   RTL                 Cells    Flops
   ==================  =======  ======
   before              60,772   29,902
   with return lane    82,368   31,269
   ==================  =======  ======

About 17,900 of the added cells are the tracker's second header write port:
a returned item writes its header in the same cycle as a direct write's, so
every header bit of every entry takes one AND-OR gate. The 31,269 flops leave
731 below the 32,000 that the 16 chains of section 10 hold, so depth 12
(about 1,450 more flops) would no longer fit them.

With one source for each egress, the returns of a stream no longer share the
egress's crossbar output with that source's direct writes, so the entry loop
alone sets the rate of a stream of redirected writes.

Reads need no rate, so ``NP_DEPTH`` is 2 (one read waiting, one arriving).

4.3 Hold slots
--------------

Every tracked item with data owns one hold slot from its grant until its last
beat has been read from the hold buffer (interface specification, section
6.2). A retired item frees its slot with its entry. The slot is held 8 cycles
longer than the entry, because the feed reads the returned item's eight beats
before it frees the slot, so its loop is 87 cycles. The egress delivers one
flit a cycle for all its streams together, so the egress needs
ceil(87 / 8) = 11 slots for full rate. It has ``HOLD_SLOTS`` -
``HOLD_RESERVE`` = 14 pool slots, which leaves three slots of margin.

4.4 Upstream credits
--------------------

A grant debits ``max(len, 1)`` beats at once. The first beat reaches
``hb_up<i>`` at G+3, and a credit that the host bridge returns L cycles after
its beat is registered at G+4+L and spent at G+5+L, so the loop is 5 + L. The
credits of an item's later beats come back one a cycle after the first, so
items of n beats keep one beat a cycle only while ``UP_CREDITS`` is at least
L + 4 + n. With 23 credits, a host bridge that returns each credit within 11
cycles keeps one beat a cycle for items of every length (up to 8 beats, 256
bytes).

4.5 Return channel
------------------

The return FIFO of the first design held the beats of a return whose egress
output was busy, and its credit (``hb_ret_fifo_credit``) kept the host bridge
from overrunning it. With the return bus nothing makes a returned beat wait in
the top. Each egress takes one return beat a cycle beside its peer beat, and
the beat always has a place: a tracked item owns the hold slot debited at its
grant, and an untracked item one of the reserve slots whose credits the host
bridge holds (section 4.6). A beat that meets a write to its bank waits one
cycle in a single register and leaves at the next edge (section 5.2), so the
return lane never refuses a beat. The FIFO and its credit are therefore
removed, and the host bridge may send a return beat in every cycle while
``hb_ready`` is 1. It must send the beats of one item on consecutive cycles.

4.6 Untracked reserve
---------------------

Untracked items take one of the egress's ``HOLD_RESERVE`` = 2 reserve slots,
so one can drain to the root port while the next arrives. An item's credit
returns about 4 + L cycles after its last beat is read (free pulse, top
register, ``hb_ret_credit`` and the host bridge's turnaround L), and the next
item's header reaches ``rp_tx_`` about 11 cycles after its first beat leaves
the host bridge, so an egress takes about 16 untracked beats every 23 + L
cycles. Untracked traffic (own-port and retargeted writes, and all traffic
while ``tables_valid`` is 0) therefore runs at about two thirds of an
egress's rate. This is accepted, because the tracked paths carry the stream
rate.

5 Ordering
==========

5.1 Rules
---------

The order at an egress follows the rules of the interface specification
(section 6.1). The mechanisms that carry them are these:

- Each source's requests wait in order in its request queue, and only the
  oldest competes. A grant takes every resource it needs in one cycle, so no
  grant waits on a partly held resource and crossed targets cannot deadlock.
- The entry notice is sent at the grant, on its own narrow path, so entries
  appear at the egress in request order whatever path the data takes. The
  notice reaches ``xbar_dst_note_`` at least two cycles before the first beat
  (interface specification, section 7), and the egress needs one: the notice
  is registered at the pin and written into the tracker at the next edge.
- A read's entry records how many posted entries of its stream were ahead of
  it and leaves when that count reaches zero. Later posted writes may pass it.
- An egress's allocator books its crossbar output for ``max(len, 1)`` beats a
  direct packet. Returns come on the return lane and book nothing, so a
  return never waits for a peer packet and a peer packet never waits for a
  return.

5.2 Sequencer pipeline
----------------------

The egress pipeline has two input lanes and one output. The peer lane has
three registers: E1 (input from ``xbar_dst_``), E2 (merge select) and E3
(output, the ``rp_tx_`` pins). The return lane has R1 (input from
``xbar_ret_``) and R2 (write stage). The crossbar and the return bus never
stall, so every beat that reaches E1 or R1 with data is written into its
owner's hold slot. E3 holds while ``rp_tx_ready`` is low, and E2 holds behind
it.

E3 is built as two output registers that take turns at the pins, so that
``rp_tx_ready`` reaches only the D pins of a few select flops and no clock
gate or load enable. An empty register is loaded from the output queue at
every edge, and each edge with ``rp_tx_ready`` high moves the pins to the
other register. A beat accepted at an edge leaves the pins at that edge, as
with a single register, and the latency is unchanged.

E2 is filled at every edge where it is empty or moves into E3. While a packet
is in progress, E2 takes that packet's next beat. Between packets, it starts
the oldest entry of the stream that the output's round robin picks. The beat
comes from one of two places:

- from E1, for a direct write that is the oldest of its stream and finds no
  packet in progress (the bypass), and for its next beats while E2 keeps up
  with E1;
- from the hold buffer in every other case, and only for a beat written at an
  earlier edge.

The hold buffer returns the old word when a word is read at the edge that
writes it, so a beat is never read from its slot at that edge. When a stall
breaks a bypass, the packet goes on from the hold buffer, where each missing
beat has already been written.

The hold buffer takes two writes a cycle, one in each bank. The beats of an
item alternate between the banks, and the bank of its first beat (its phase)
is kept as one bit for each hold slot. The phase is chosen when the first
beat reaches the write stage, from registered state only:

- the bank that a waiting return beat does not need;
- otherwise the bank that the other lane's item in progress does not write in
  that cycle;
- otherwise bank 0.

The peer beat is always written. A return beat whose bank the peer beat also
writes waits one cycle in a single register, which writes its beat at the next
edge and takes the next return beat in its place. Both lanes alternate inside
an item, so the waiting beat's bank is free in that cycle, and the register
empties every cycle. A first beat of either lane avoids the waiting beat's
bank, so no third write ever meets the two banks. Two one-beat direct writes
in cycles n and n+1 against two one-beat returns in the same cycles then run
as follows: in cycle n both first beats take bank 0 and the return waits; in
cycle n+1 both first beats avoid bank 0, the waiting return is written to bank
0, the direct write to bank 1, and the second return waits; in cycle n+2 it
is written to bank 1.

A returned item is passed on as it arrives. Its entry is marked ready when its
first beat is in R2, and the scheduler may take it two edges later. The first
read of the item is issued at the fifth edge after its first beat enters R2 at
the earliest, while that beat is written at the second edge after R2, or the
third if it waits. The feed then reads one beat a cycle, and each later beat
is written at most one cycle late, so every read comes at least two edges
after the write of its beat. This holds only because the host bridge sends an
item's beats on consecutive cycles.

An item frees its entry when the scheduler takes it, and its slot when its
last beat has been read from the hold buffer, or both when its retire notice
reaches R1. A leave and a retire can fall in the same cycle, while
``xbar_dst_entry_free`` and ``xbar_dst_slot_free`` carry one pulse a cycle.
The egress therefore keeps a count of pending frees for each stream and for
the slots, and sends one of each a cycle.

5.3 Returns, retire notices and epochs
--------------------------------------

For every redirected request the host bridge returns exactly one tracked item
to the egress that the route chose: the request itself, or a header-only
retire notice where the IOMMU blocked or retargeted it. The egress finds the
entry by source, VC and tag. A returned write becomes ready and leaves in its
stream's order. A retire notice removes its entry and frees its credits
without delivering anything. A retargeted write also reaches its new egress as
an untracked item, whose order is free.

The top drops an item whose epoch differs from ``hb_epoch`` at its input,
and returns the egress credit of a dropped untracked item. A core reset
advances the epoch, so returns sent before the reset never reach the new,
empty trackers. The top takes the epoch and the item's fields from its first
beat, and sends every beat of a kept item on the return bus in the cycle after
it arrives, so the beats of an item stay on consecutive cycles up to R1.

5.4 tables_valid, update_hold and the fence
-------------------------------------------

``tables_valid`` resets to 0, and while it is 0 the route sends every request
upstream, untracked. Tables are written only under ``update_hold``.

Software sets ``update_hold``. The partition stops ``rp_rx_`` at the next TLP
boundary, and once every accepted TLP has been decided and launched it sets
``drained`` and sends one fence upstream. The host bridge returns the fence
after every earlier item of that source. The top signals
``xbar_src_fence_done`` once the fence has been taken at the return input, no
egress holds an entry or an unfinished packet of that source, and every
untracked item that reached an egress before the fence has left its root
port. Only then may ``tables_valid`` change, so a direct write issued
afterwards cannot overtake an untracked write of the same source that was
still upstream. Section 12.4 lists the cases that the first version of this
sequence left open.

6 Resets
========

6.1 Effects
-----------

Both resets are asserted asynchronously at the pins, synchronized in the top
and applied synchronously to every flop, because ASAP7's scan flops have no
asynchronous reset. No port accepts a transfer while the logic behind it is in
reset. The effect of each reset is given below.

.. table:: Effect of each reset

   ======================  ======================  ======================  ======================
   State                   ``rst_n`` alone         ``ring_rst_n`` alone    both
   ======================  ======================  ======================  ======================
   core logic, queues,     reset                   kept, traffic goes on   reset
   credits, FIFOs, drop
   counters
   ring path (head, both   reset, partial frame    reset, partial frame    reset
   FIFO sides, nodes)      dropped                 dropped
   ``ring_out_up``         falls, rises after      falls, rises after      falls, rises after
                           release                 release                 release
   ``tables_valid``,       cleared                 kept                    cleared
   ``update_hold``
   tables, boundaries      kept                    kept                    kept (undefined at
                                                                           power-up)
   ``hb_epoch``            advances by one         kept                    cleared to 0
   ``hb_ready``            low, host bridge        kept                    low, host bridge
                           takes credits again                             takes credits again
   pass-through            kept, 2-cycle latency   kept                    kept
                           holds
   ======================  ======================  ======================  ======================

The boundary flops of search levels 1 to 5 take no reset, so that a core
reset leaves every table as it was. While ``tables_valid`` is 0 the route
drives every request field from that rule alone, so no unknown boundary
reaches a port after power-up. The control register belongs to the core
domain, so a ring reset alone leaves it. A table word is written whole from the staging register, so a ring reset
in mid-frame either has written the word or has not touched it. The host sees
no returned frame in either case and must read the word back.

6.2 Minimum length
------------------

Each reset must be held low for at least 4 periods of ``ring_clk`` (40 ns at
100 MHz). The slow clock sets the length, because either reset must reach
both sides of the ring head's FIFOs. The derivation is given below.

.. table:: Minimum reset length

   ==========================================================  ==============
   Requirement                                                 ``ring_clk``
                                                               periods
   ==========================================================  ==============
   one ``ring_clk`` edge samples the low level at the first    1
   synchronizer stage outside its setup and hold window
   that sample may resolve either way, so the next edge must   1
   also see the low level
   ring-side pointer synchronizers (2 stages) cleared while    2
   the core side already holds its reset pointers
   total                                                       4
   ==========================================================  ==============

Each pin has a 2-stage synchronizer on each clock, so either reset holds both
sides of the head. The ring side's hold, synchronized back to ``core_clk``,
clears the core side's pointers and every partition's ring node. The path
from ``rst_n`` to a partition's logic is the synchronizer, two registers in
the top (``core_pin_q_n``, then ``port_rst_n``) and the partition's ``rst_n``
input register, 5 cycles. Every flop is cleared at the first edge that sees
the reset, so one cycle of reset is enough on the core side, where 40 ns is
54 periods of ``core_clk`` at 1.35 GHz and 10 at 250 MHz. ``hb_ready`` stays
low for the whole reset, far longer than the one cycle the host bridge needs
to see it.

The 4 periods hold for every clock frequency of section 7, because the core
side's hold reaches the ring side of the head within 4 ``core_clk`` periods
(16 ns at 250 MHz), inside the 2 ``ring_clk`` periods of the table's last
row.

On release, the top's own logic leaves reset 4 ``core_clk`` cycles after the
pin, the partitions 5, and the ring side 2 ``ring_clk`` cycles after. The
head raises ``ring_out_up`` once the core side's release has passed a further
2-stage synchronizer into the ring domain. ``ring_out_up`` rises 7 to 9
``ring_clk`` cycles after the release of the later reset.

7 Clocks and modes
==================

The design has two clocks and two modes, listed below.

.. table:: Clocks

   =======  =================  ============  ========  =========================
   Mode     Clock (SDC name)   Port          Period    Notes
   =======  =================  ============  ========  =========================
   func     ``core_clk``       ``clk``       740.7 ps  partitions and top
   func     ``ring_clk``       ``ring_clk``  10 ns     ring head, asynchronous
   shift    ``scan_clk``       ``clk``       10 ns     ``scan_en`` = 1
   shift    ``scan_ring_clk``  ``ring_clk``  10 ns     ring-domain chain
   =======  =================  ============  ========  =========================

``core_clk`` may run from 250 MHz to 1.35 GHz and ``ring_clk`` at up to
100 MHz. Uncertainty is 22 ps for setup and 8 ps for hold, with 5% OCV. Setup
is checked at SS, 0.63 V, 100 C, and hold there and at FF. The only
clock-domain crossings are in the ring head and the reset synchronizers. In
``shift`` every clock gate is open.

The I/O delays of the top are given below, from the mean clock arrival at the
port registers.

.. table:: I/O delays

   ================================  ==========  ==========
   Ports                             Edge        Delay
   ================================  ==========  ==========
   ``rp<i>_rx_``, ``rp<i>_tx_``      north       300 ps
   ``hb_up<i>_``, ``hb_ret_``,       south       370 ps
   ``hb_ready``, ``hb_epoch``
   ``pt_in_``                        west        330 ps
   ``pt_out_``                       east        330 ps
   ``ring_in_``, ``ring_out_``       west        4 ns
   ``rst_n``, ``scan_*`` in shift    south       4 ns
   ================================  ==========  ==========

A partition uses at most a quarter of the period (185 ps) between each of its
pins and the register behind it, and the top owns the rest of the path. The
root ports are the exception. The top has a band of rows along its north
edge, between the edge and the partitions, with a buffer at each of its
root-port pins, and a short wire joins that buffer to the partition's pin.
The partition takes the top's pin budget, the wires and the buffer as its
outside delay. Every root-port output of the partition is driven by a flop,
straight or through one inverter, so that its delay differs little between
SS and FF.

The top times the root-port pins against the mean clock arrival of its own
registers, whose clock paths part from the partition's at the top's delay
chain, and the 5% derates on the two unshared paths take 21 to 35 ps at FF
(table of clock latencies below). The partitions' registers lead the
spine's by about 28 ps at SS, which the inputs lose and the outputs gain,
so the inputs take 20 ps more outside delay than the outputs. At FF the
partitions lead by up to 16 ps or trail by up to 8 ps, so the inputs keep a
hold margin of 30 ps and the outputs one of 60 ps. The buffer's least delay
at FF counts towards each. The buffer's delays are those of
BUFx4_ASAP7_75t_L in the kit's LVT Liberty. At SS the slower edge takes
44.7 ps at an input slew of 40 ps and a load of 5.5 fF (the 5 fF of the
pin and about 3 um of wire). At FF the faster edge takes 14.1 ps at 5 ps
and 1 fF (the partition's input pin and the wire), extrapolated below the
table's least load. The table below derives the partition's figures, with
the delays rounded towards the safe side. The top's own figures at its
root-port pins stay at 300 ps and 0 ps.

.. table:: Root-port budget of the partition

   ===============================================  ============  ==========
   Item                                             Setup at SS   Hold at FF
   ===============================================  ============  ==========
   top's pin budget                                 300 ps        0 ps
   wires and pin in the north band                  30 ps         0 ps
   pin buffer, with the 5% derate                   47 ps         13 ps
   partitions' lead over the spine, inputs          20 ps
   hold margin, inputs (outputs)                                  -30 (-60) ps
   partition's outside delay, inputs                397 ps        -17 ps
   partition's outside delay, outputs               377 ps        -47 ps
   ===============================================  ============  ==========

The core clock enters at the middle of the south edge. A root buffer there
drives a chain of delay buffers in the middle of the spine, and the end of
the chain drives one tree of all the top's registers, clock gates included,
so that every path inside the spine shares its clock down to that tree. Each
partition's ``clk`` pin, at the middle of its south edge, is fed by a trunk
of its own. The trunk leaves the chain at the point where the partition's
registers come about 28 ps ahead of the spine's at SS, and no more than
8 ps behind them at FF, runs along the spine
with a repeater at least every 60 um, and ends in a branch buffer just below
the pin. A partition near the middle leaves the chain late and shares most
of it with the spine. The trunks run on M6 under a rule of double width and
double spacing, with M7 for their vertical drops only, since M7 is vertical
and carries the top's power straps. Chain, trunks and tree are built of SLVT
buffers, as the partition's own tree is, so that both sides slow down alike
from FF to SS. The partition's tree is built for a short insertion delay
(203 ps at SS and 140 ps at FF in its timing views), because every path
between a partition and the top pays the derate on it.

The table below gives the latencies that result, without derates, on the
extracted wires of layout run top-29. The unshared latency of a path between
a partition and the spine is the partition's registers and the spine's mean
arrival, each less the arrival at the chain net that the partition's trunk
leaves from. The derate is 5% of the two together. Between two registers of
the spine the unshared latency is at most the tree's own depth, 339 ps at SS
and 244 ps at FF, which costs at most 34 ps at SS.

.. table:: Clock latencies of the top at SS (FF), run top-29

   ==============  ============  ============  ===============  ============
   Partition       Chain net     Registers     Unshared, both   Derate
   ==============  ============  ============  ===============  ============
   0 and 5         54 (37) ps    540 (384) ps  1,002 (705) ps   50 (35) ps
   1               152 (102) ps  542 (378) ps  808 (569) ps     40 (28) ps
   4               168 (112) ps  558 (390) ps  793 (560) ps     40 (28) ps
   2 and 3         267 (178) ps  568 (391) ps  604 (428) ps     30 (21) ps
   spine           none          570 (394) ps  none             none
   ==============  ============  ============  ===============  ============

Clock gates (ICGx*_ASAP7_75t) sit behind one wrapper with their test enable
on ``scan_en``.

8 Floorplan
===========

8.1 Sizes
---------

The outline is a rectangle of about 3.5:1, with the six partitions in one row
along the north in port order from west to east, and the top's spine along
the south. The figures in this section are estimates from the kit's LEF
views, whose SRAM macros are abstract, and from the cell estimates of
section 1. Trial synthesis sets them.

A partition starts at 62% utilization, counting standard cells after the
scan swap, taps and macros, as estimated below. With the return lane's
second header write port the partition came to 17,710 um2 of cells and
5,050 um2 of macros, which at 62% gives 184.8 x 205.2 um and a die of
1,167.6 x 332.6 um, 388,375 um2 (layout runs port-27 and top-38). That
misses the goal of 350,000 um2 by 11%, which needs about 72%.

.. table:: Partition area

   ===============================================  ============
   Item                                             um2
   ===============================================  ============
   26,000 flops as SDFHx1 (1.35 x 0.27 um)          9,480
   25,000 other cells, about 0.086 um2 each         2,150
   21 macros (memory map, section 3)                5,050
   sum                                              16,680
   at 62%                                           26,900
   ===============================================  ============

That gives about 154 x 175 um per partition. Six partitions and five channels
of 10 um make 974 um, and with the core margin the die is about 990 um wide.
The spine of about 110 um (below) makes it about 285 um high, a ratio of 3.5.

The spine is sized by its wires. Its worst cut, at the middle, carries three
crossbar channels each way (6 x 400 bits), the return channel (400), the
return bus to each side (400), the pass-through bus (577) and the request,
grant, notice and free signals of three partitions (about 170), about 3,950
signals. They run east-west on the horizontal layers M4 (48 nm pitch, 20.8
tracks/um) and M6 (64 nm, 15.6 tracks/um), which give 36.4 tracks/um, while
M2 is left to the cells' own wiring. At 123 um the cut takes 88% of those
tracks. The partition's aspect ratio is the free variable that gives the
spine its height while the outline stays at 3.5:1.

A band of rows along the north edge, between the edge and the partitions,
holds a buffer for each root-port pin (4,656 in all). The partitions stand
4.32 um below the edge, which leaves eight rows of 0.27 um between the
top's core margin and the rows that the partitions' halo takes.

The tracker holds 10 streams of ``POSTED_DEPTH`` posted entries and
``NP_DEPTH`` read entries. A posted entry holds the 128-bit header, the 8-bit
tag, the 4-bit hold slot, the path bit and 2 state bits (143 bits). A read
entry holds the header, tag, path, state and a 5-bit count (144 bits). At
depth 16 that is 10 x 16 x 143 = 22,880 flops and 10 x 2 x 144 = 2,880 flops,
about 25,800 flops or 9,400 um2 as scan flops. The earlier estimate of
21,000 flops counted 134 bits an entry and no read entries, so the partition
may come out about 4,800 flops over the cell estimate. In that case it grows
to about 29,700 um2 and the die to about 1,040 x 294 um.

8.2 Placement
-------------

Each root port's pins stand on the north edge above its partition, the host
bridge channels and the return channel on the south edge, the pass-through
enters on the west edge and leaves on the east, and the ring is on the west
edge. A partition has ``rp_rx_`` and ``rp_tx_`` on its north edge, ``xbar_src_``,
``xbar_dst_`` and ``up_`` on its south edge, ``ring_in_`` on the west and
``ring_out_`` on the east.

Inside a partition the ingress runs down the west half and the egress up the
east half. The ingress buffer stands at the middle of the west edge between
the root-port pins and the crossbar pins. The tables and the search pipeline
sit north of the middle. The hold buffer stands in the north-east next to the
``rp_tx_`` pins. The tracker (about 13,000 um2 at 62% for 21,000 flops, and
about 15,200 um2 at the figure of section 8.1) takes the east half
south of the hold buffer and a band along the south edge, with the
``xbar_dst_`` pins at its middle, so no macro lies between its head selection
and the spine. Macro pins face the logic they serve.

In the spine the pass-through takes its own band along the south edge, with
its stages at the positions of section 3.2. The six allocators and request
queues sit together at the middle, each egress's output mux below its
partition, and the crossbar's register stages along the bus.

8.3 Layers
----------

Partitions route on M1 to M6 and the top up to M7. M8 and M9 carry power
only.

9 Power grid and IR drop
========================

The partition's grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top's grid uses M7, M8 and M9 and joins the partitions
on M6. It is fed at its bump positions on M9, and its M8 and M9 straps and
bump pitch are sized for about 2.5 W/mm2.

The partition's layout view gives each M6 supply strap as segments of about
10.8 um, one under each VDD strap of the top's M7, so that the top's drop
analysis, which draws a block's current at the middle of each of its pin
shapes, draws it along the straps as the partition's rails do. The SRAMs have
no layout, and the partition draws each of their M4 supply pins as a strip of
its net, so that the grid's via pads on them stand in a wire at the top.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add. The top's M9 mesh carries the whole die's current, so it
takes the larger share, as listed below.

.. table:: IR drop budget at 0.63 V

   =========  =====  ========
   Level      Share  Drop
   =========  =====  ========
   partition  0.7%   4.4 mV
   top        1.8%   11.3 mV
   total      2.5%   15.8 mV
   =========  =====  ========

Each SRAM draws at least 1.8 mW (two-port) or 1.2 mW (single-port) when it
is clocked every cycle. Their Liberty views draw more than that (2.69 pJ a
cycle on each clock pin, about 3.6 mW for each clock pin at 1.35 GHz), so
the drop analysis takes the SRAMs' power from the views alone and adds
nothing for them. A script of the project lists each SRAM's power in the
sign-off run against those figures and fails where one is below. Another
adds the drops of both levels on each rail and fails above 2.5%.

10 Scan
=======

Flops are swapped for SDFHx1 after the floorplan and stitched by location
after the first global placement. Each partition has 16 chains and the top's
own logic 16 (15 on ``core_clk``, chain 15 on ``ring_clk``). A chain holds at
most 2,000 flops and stays within one level and one clock domain. A chain
never ends on a synchronizer's first stage, so that stage drives only its
second stage and never the long wire to ``scan_out``.

A partition can therefore hold at most 32,000 scan flops. With the return
lane it synthesizes to 31,656 flops at ``POSTED_DEPTH`` 11, so depth 12 would
pass the limit and take a seventeenth chain. A chain also never ends on a
flop whose data comes from an input port, through buffers or not, since a
later repair may take the buffers out and leave it a port's first stage.

11 Vt mix
=========

At each level at most 28% of the cells are SLVT, and LVT is unrestricted. SLVT
goes first to the spine crossings (request, grant and crossbar stages), the
SRAM compares of search levels 6 and 7, and the tracker's head selection.

12 Ordering model
=================

12.1 Models
-----------

Posted ordering across the two paths is a main job of the unit, so the
protocol was model-checked in Murphi before the sequencer's RTL, and again
for the return lane. ``make model`` generates each verifier with rumur,
compiles it with ``-O2 -mcx16`` and runs it on two threads with a limit of
five minutes. ``make model-messages`` and ``make model-pipeline`` run one
model. Constants of a model can be set for one run with ``MODEL_SET`` (``make
model MODEL_SET='TAG_MOD=2'``), and ``MODEL_THREADS`` and ``MODEL_TIMEOUT``
change the threads and the limit. The two models are listed below.

.. table:: Models

   =========  ================================================================
   Model      Scope
   =========  ================================================================
   messages   one source, one egress, one VC; three data requests (direct
              write, redirected write, direct read or upstream write), each
              chosen when issued; fences and two table updates; returns that
              are returned, retired (blocked or retargeted), out of order, or
              from before a core reset, on a return lane beside the crossbar
              output; one core reset; 2 posted and 1 read credit, 2 pool
              slots, 1 reserve slot, return FIFO of 2 items, crossbar and
              lane of 2 items each
   pipeline   one stream of three writes, direct or redirected, of 1 or 2
              beats; allocator with credits, notice path, crossbar stages,
              host bridge sending the beats of a return on consecutive
              cycles, one return bus stage, E1, the return input register
              and the waiting register, E2 and E3, tracker, 3 hold slots with
              their words in two banks and a bank phase each, retire notices,
              ``rp_tx_ready`` stalls, credit loop of 2 cycles; one cycle a
              rule; with ``OTHERS``, packets of other sources on the crossbar
              output and of other streams on the return lane
   =========  ================================================================

Both check ownership (every credit and slot is conserved, and a slot is
written only by its owner), data (every delivered beat is the one its owner
sent), order (stream order, reads behind earlier writes, packets whole, and no
item passing a posted write requested under an earlier route), and deadlock
(from every state the unit can drain, as a rumur liveness property). A message
that a state does not expect, such as a beat or return with no entry, is an
error.

The pipeline model also checks the hold buffer's banks at every edge:

- each bank takes at most one write, and the peer lane's beat is always
  written;
- no beat is lost or written over another, and each word holds the beat of
  its slot's owner;
- a beat is read only after the edge that writes it;
- a waiting return beat is written at the next edge;
- a packet that has started on ``rp_tx_`` gets its next beat at every edge
  that E2 moves, so it leaves without a gap.

Each model has a cover property, which fails the run if no state reaches it,
so that the checks cannot pass for want of traffic. In the pipeline model both
lanes must write in one cycle, and in the messages model a return and direct
data must be on their way to the egress together.

12.2 Decisions
--------------

These choices were made in writing the models, and the design follows them:

- An egress matches data and returns to entries by tag, taking the oldest
  match.
- A retired write frees its hold slot with its entry.
- The notice of a grant is written into the tracker before any beat of its
  item arrives. The messages model makes this atomic, since the notice path
  is shorter than every path that it races (interface specification, section
  7). The pipeline model keeps the real lead.
- Direct data and returns reach an egress on two channels, the crossbar
  output and the return lane. Each channel keeps its order, and the two are
  not ordered against each other. The allocator books only the crossbar
  output.
- The messages model keeps the return FIFO of two items and its credit ahead
  of the lane, since the credits do not change. Where the specification
  removes the FIFO, it stands for the return bus's register stages.
- The host bridge keeps its items unordered and returns a fence only after
  every earlier item of its source.
- The property that the fence protects is written as a check: an item may not
  leave before a posted write of its source that was requested under the
  previous route. Rule 8 of section 6.1 of the interface specification states
  it.
- The top counts the untracked items that it sends toward each egress, so an
  item still on its way is counted (FIX_FENCE_COUNT).
- Upstream credits are left out of the messages model, because they gate only
  the grant.

The bank rules of the pipeline model are these:

- The beats of an item alternate between the banks. The item's bank phase is
  chosen when its first beat reaches the egress and is kept with its slot.
- A first beat takes the bank that a waiting return beat does not need, or
  else the bank that the other lane does not write in that cycle. Where
  neither decides it, the model tries both banks. When both lanes bring a
  first beat and no beat waits, the peer beat is placed first and the return
  beat takes the other bank.
- The peer beat is written first, because the crossbar never stalls. The
  waiting beat is written next, and a return beat whose bank is taken waits
  in the single register.
- The egress starts a returned write on ``rp_tx_`` once its first beat is
  written, and reads each later beat at the edge after its write. Returns
  take no bypass.
- The host bridge may start a return in the cycle after the grant, far sooner
  than the real round trip, so every longer delay is covered.
- Packets of other traffic follow the same bank rules and take a bank write
  like the stream's beats. They keep no slot and never reach the output,
  whose share they take as stalls.

12.3 Runs
---------

The runs below were made with ``make model-messages`` and ``make
model-pipeline`` on this machine, with ``MODEL_SET`` holding the settings
shown (``make model-pipeline MODEL_SET='NREQ=4'``). The pipeline runs were
given ``MODEL_TIMEOUT=1500``, and the one with two writes and other traffic
``MODEL_THREADS=4`` and ``MODEL_TIMEOUT=2400``. Every other run used two
threads. Time is the verifier's own, without generation and compilation, and
grows with the load of the machine: the pipeline model as committed took 14 s
to 27 s.

FIX_DROP_CREDIT, FIX_FENCE_COUNT, FIX_FENCE_PAIR and FIX_WINDOW_FENCE switch on
the changes of section 12.4, which the interface specification now contains.
The messages model sets all four by default, so "as written" below means the
first version of the protocol, with all four off, and "all fixes" is the model
as committed. For the pipeline model, "as committed" is the model with its
constants as written.

.. table:: Model runs

   ========  ================================  ==========  ===========  =====  ==================================
   Model     Settings                          States      Rules        Time   Result
   ========  ================================  ==========  ===========  =====  ==================================
   messages  as written                        56          71           0 s    fails, reserve credit lost (F1)
   messages  all fixes but FIX_FENCE_COUNT     1,492       3,061        0 s    fails, order across a route change
                                                                               (F2)
   messages  all fixes but FIX_FENCE_PAIR      54,202      146,816      1 s    fails, order across a route change
                                                                               (F3)
   messages  all fixes but FIX_WINDOW_FENCE    43,991      121,317      1 s    fails, order across a route change
                                                                               (F4)
   messages  all fixes                         207,083     572,450      3 s    no error
   messages  all fixes, ``NREQ=4``             1,489,265   4,422,061    24 s   no error
   messages  all fixes, ``MAX_CORE_RESETS=3``  802,029     2,496,509    11 s   no error
   messages  all fixes, ``LANE_DEPTH=1``       201,123     551,206      2 s    no error
   messages  all fixes, ``XBAR_DEPTH=1``       203,894     561,541      3 s    no error
   messages  all fixes, ``TAG_MOD=2``          52,539      143,502      1 s    fails, return matched the wrong
                                                                               entry (F5)
   messages  all fixes, ``MAX_CORE_RESETS=4``  10,404      24,639       0 s    fails, item delivered after a
                                                                               reset (F6)
   messages  all fixes, ``RESET_BOTH=true``    1,376       2,558        0 s    fails, item delivered after a
                                                                               reset (F6)
   messages  all fixes, ``EPOCH_CHECK=false``  692         1,257        0 s    fails, item delivered after a
                                                                               reset
   pipeline  as committed                      124,881     820,372      15 s   no error
   pipeline  ``NREQ=4``                        2,064,221   13,980,916   282 s  no error
   pipeline  ``NREQ=4 POSTED=4 POOL=4``        3,812,101   28,431,204   614 s  no error
   pipeline  ``NREQ=4 MAXF=1 POSTED=4``        218,919     1,752,462    37 s   no error
             ``POOL=4``
   pipeline  ``MAXF=3``                        494,005     3,128,058    56 s   no error
   pipeline  ``MAXF=4``                        1,435,509   8,794,504    195 s  no error
   pipeline  ``NREQ=2 POSTED=2 POOL=2``        193,589     997,080      22 s   no error
             ``MAXF=8``
   pipeline  ``NOTE_LEAD=1``                   118,361     774,084      14 s   no error
   pipeline  ``RET_LEAD=2``                    152,677     975,044      19 s   no error
   pipeline  ``CREDIT_DELAY=3``                161,521     1,034,964    21 s   no error
   pipeline  ``POOL=2``                        46,129      266,820      5 s    no error
   pipeline  ``POOL=1``                        5,709       27,700       0 s    no check fails; the cover is not
                                                                               hit, since one slot holds one
                                                                               write at a time
   pipeline  ``OTHERS=true NREQ=1 POSTED=1``   440,299     3,630,012    14 s   no error
             ``POOL=1``
   pipeline  ``OTHERS=true NREQ=2 POSTED=2``   14,699,741  136,050,732  303 s  no error
             ``POOL=2``
   pipeline  ``PEER_BLIND=true``               125,983     825,916      15 s   no error; return beats wait and
             ``ALLOW_GAP=true``                                                the register empties (F9)
   pipeline  ``BANK_BY_BEAT=true``             23,429      121,612      1 s    fails, waiting return beat blocked
                                                                               again (F7)
   pipeline  ``BANK_BY_BEAT=true NREQ=4``      22,604      123,610      1 s    fails, waiting return beat blocked
             ``MAXF=1 POSTED=4 POOL=4``                                        again (F7)
   pipeline  ``BANK_BY_BEAT=true``             26,725      105,948      1 s    fails, waiting return beat blocked
             ``OTHERS=true NREQ=1 POSTED=1``                                   again (F7)
             ``POOL=1``
   pipeline  ``BANK_BY_BEAT=true NREQ=2``      8,186       36,602       0 s    fails, gap inside a packet (F7)
             ``POSTED=2 POOL=2 MAXF=8``
   pipeline  ``PEER_BLIND=true``               9,229       38,276       0 s    fails, gap inside a packet (F9)
   pipeline  ``HOST_PAUSE=true``               3,008       9,146        0 s    fails, gap inside a packet (F10)
   pipeline  ``HOST_PAUSE=true``               30,379      140,701      1 s    fails, a return beat waits (F10)
             ``ALLOW_GAP=true``
   pipeline  ``READ_SAME_EDGE=true``           1,603       4,528        0 s    fails, hold buffer read before its
                                                                               write
   pipeline  ``NOTE_LEAD=0``                   104         160          0 s    fails, beat with no tracker entry
   ========  ================================  ==========  ===========  =====  ==================================

State counts of failing runs vary between runs, because two threads explore
in a different order each time. The runs with four writes and with two
writes and other traffic take longer than the five-minute limit on two
threads, and the run with writes of four beats comes near it, so ``make
model`` keeps three writes of up to two beats and no other traffic. Checking
the liveness property takes half or more of each passing run.

The failing runs are checks on deliberately wrong settings, and each fails as
it should. ``tests/model_test.sh``, which CI runs, repeats both models as
committed and the wrong settings listed in ``tests/cases/model_faults.txt``,
and passes only when each of those fails with its own message.

12.4 Findings
-------------

With the first version of the interface specification, the messages model
failed. Each fault it found is listed below with the change that the model was
run with. All six are closed in the interface specification: F1 by returning
the credits of a dropped item (section 6.3), F2 and F3 by the fence's counts
and its pairing with the current hold (section 5.3), F4 by requiring a
completed fence for every table write (section 8.2), F5 by a tag counted per
egress and VC (section 5.2), and F6 by the host bridge discarding the unit's
items when ``hb_ready`` falls (section 6.3). With the return lane, the
messages model gives the same six faults on the same settings and passes
with all fixes.

F1. An untracked item dropped for its epoch keeps its reserve credit. After a
core reset the host bridge takes ``HOLD_RESERVE`` credits again and may spend
one on an untracked item from before the reset. The top drops it and frees
only its FIFO credit, so the egress loses a reserve credit for good, and after
two such drops no untracked item can reach it. The model frees the egress
credit with the FIFO credit (FIX_DROP_CREDIT).

F2. The fence completes while an earlier untracked item is still on its way
to the egress. The egress reports no untracked item because the item has
not reached it, ``tables_valid`` is set, and a direct write issued next leaves
first, since the egress orders untracked items freely against streams. The
model counts untracked items on their way as well (FIX_FENCE_COUNT). With
the return lane, the item waits on the lane while the direct write goes
ahead on the crossbar output. The interface specification closes F2 with a
count, for each egress, of the untracked items sent toward it that have not
yet left ``rp_tx_``, taken as a snapshot when the fence leaves the FIFO
(section 5.3). The egress's own port is counted like any other, and items
that arrive after the fence are not in the snapshot, so a steady flow of
other sources' untracked items into one egress does not hold a fence off.

F3. ``fence_done`` can answer an older fence. Software sets ``update_hold``,
clears it before ``fence_done`` and sets it again, with an upstream write sent
in between. The first fence then completes, ``fence_done`` is set under the
second hold, and ``tables_valid`` changes while that write is still upstream.
The model sets ``fence_done`` only for the fence sent under the current hold
and sends no new fence while one is outstanding (FIX_FENCE_PAIR).

F4. A window or boundary write moves a route between upstream and peer
without a fence, because table writes need only ``drained``. Under that
change a direct write passes an untracked write still upstream, or an
untracked write passes a direct write still at the egress, which is the case
that the fence exists for. The model requires ``fence_done`` for window writes
too (FIX_WINDOW_FENCE).

F5. The unit tag counts every request of a partition, so after 256 requests
(upstream, fences, writes to other egresses) it repeats while a redirected
write with the same tag may still be upstream. If the host bridge returns the
later write first, it matches the earlier entry and is delivered in its place.
The model shows this with 2 tag values. A tag that counts only the direct and
redirected requests of each egress and VC cannot repeat within the 13 entries
of a stream, and the model's 8 tag values stand for that.

F6. The epoch cannot reject every stale item. It has 2 bits, so an item that
the host bridge holds across four core resets matches again, and a reset of
both domains clears it to 0, so an item sent in epoch 0 matches after one.
Either case delivers a stale write, or a stale return that matches a new entry
because the tags restart. The model passes with at most three core resets and
no reset of both. The host bridge needs a rule, such as discarding the unit's
items when ``hb_ready`` falls.

The pipeline model passes with the return lane and the bank rules of section
12.2. It also shows that the notice needs only one cycle of lead with this
pipeline (the interface specification gives two), and that a read of a beat at
the edge that writes it returns the old word. The findings on the return lane
follow.

F7. Beats banked by their index alone lose a beat (``BANK_BY_BEAT``). Every
one-beat item then writes bank 0. A one-beat return and a one-beat direct
write reach the egress in cycle n, and the return waits. In cycle n+1 the next
one-beat direct write takes bank 0 again, and the waiting beat is lost. This
is the start of the four-item sequence of DR-13 (Loftus-ACS design review,
section 2). The second return of that sequence is not needed for the loss and
only adds a third write to bank 0. With four one-beat writes, four credits
and four slots the trace is the same, and with other traffic the packets of
other sources and streams lose a beat in the same way. With long writes the
index banking also breaks a packet. A direct write that starts while a return
is at an even beat needs the same bank, the return's next beat waits in the
middle of its packet, and the packet has a gap on ``rp_tx_``. The bank phase
kept with each slot removes both in every run.

F8. Under the rules of section 12.2 no return beat ever waits. Both lanes bring
an item's beats on consecutive cycles, so two items in progress keep opposite
banks once their first beats have chosen, and each first beat chooses the
bank that the other lane leaves. The pipeline model states this as the
invariant "no return beat waits", and it holds in every run of these rules,
with other traffic on both lanes too. The waiting register is therefore a
guard against a weaker choice of phase. A bench assertion that the register
is never loaded would show that the RTL follows the full rule.

F9. A peer first beat whose phase ignores the return lane (``PEER_BLIND``)
can take the bank of a return item's next beat. That beat waits and is
written one edge late. The register still empties at the next edge, which
the run with ``ALLOW_GAP=true`` shows, but the egress has already started the
item on ``rp_tx_`` and finds its next beat missing, so the packet has a gap.
The phase of a peer first beat must therefore see the return beat of the same
cycle.

F10. A host bridge that pauses between the beats of one return
(``HOST_PAUSE``) leaves a gap in a packet that the egress passes on as it
arrives. With gaps allowed, the pause also breaks the opposite banks of F8,
and return beats wait. The egress relies on the host bridge's rule of
consecutive beats, which the bench checks at ``hb_ret_``.

12.5 What the models leave out
------------------------------

The messages model has one source and one egress, so it has no crossed
targets, no retargeted item arriving at a second egress, and no competition
between streams. Redirected reads, upstream reads and untracked header-only
items are not modeled, and neither are upstream credits or the ring. It
checks that the unit can always drain, but not that a fence completes under
endless traffic from other sources, which would need fairness. It keeps the
return FIFO of the first version, whatever depth the specification now
derives.

The pipeline model has one stream and one source. Other traffic appears as
a request held back or a stall, and in the ``OTHERS`` runs also as packets on
both lanes that take bank writes, without their slots, credits, order or
output. The ``OTHERS`` runs leave out the liveness property, which the runs
without other traffic check. The model has no reads, no untracked items and
no reserve slots, no epoch check and no reset. Writes have at most two beats as committed, and up to
four in the ``MAXF`` runs. The stream has three writes, and four in the
``NREQ=4`` runs. Two 8-beat writes starting together are checked only with a
stream of two writes. The bank phase is checked as a rule on items and banks,
not on the slot and word addresses of the hold buffer, and the ingress
buffer's banking is not modeled. The model's returns take no bypass, so a bypass for returns in the
RTL is not checked.

12.6 Bench cases
----------------

Each counterexample becomes a bench case, listed below with the bench
program that holds it. The programs run chained in two bench runs
(Loftus-ACS design review, section 3).

.. table:: Bench cases from the models

   =====================================  ======================================================
   Program                                Case
   =====================================  ======================================================
   ``core_reset``                         core reset with an untracked write held by the host
                                          bridge, which sends it after ``hb_ready`` rises; the
                                          egress must regain its reserve credit (F1)
   ``fence_edge``                         untracked write returned in the cycle just ahead of
                                          the fence, ``tables_valid`` set at ``fence_done``,
                                          direct write at once; the untracked write leaves
                                          first (F2)
   ``fence_own_egress``                   two untracked writes returned to their source's own
                                          stalled root port ahead of its fence; ``fence_done``
                                          waits until both have left, and a direct write into
                                          another egress issued at ``fence_done`` leaves after
                                          them (F2)
   ``fence_flow``                         a fence returned within a steady untracked flow into
                                          an egress whose root port takes a beat every other
                                          cycle; ``fence_done`` follows the last earlier item,
                                          not the end of the flow (F2)
   ``reprogram``                          ``update_hold`` cleared before ``fence_done`` and set
                                          again after an upstream write; ``tables_valid`` must
                                          not change before that write has left (F3)
   ``reprogram``                          window write from peer to upstream while a direct
                                          write waits at the egress; the next untracked write
                                          leaves after it (F4)
   ``returns``                            redirected write held upstream while the source sends
                                          255 further requests, then a redirected write to the
                                          same egress and VC returned first (F5)
   ``epoch_wrap``                         items held by the host bridge across one, two and
                                          three core resets and across a reset of both, sent
                                          after ``hb_ready`` rises; each must be dropped and its
                                          credits returned. Items whose epoch has come round
                                          again are discarded by the host bridge (F6)
   ``core_reset``                         core reset with a redirected write upstream, returned
                                          after ``hb_ready`` rises; it must be dropped
   ``hold_fill``                          redirected one-beat write returned at once and made
                                          head while its beat is in E1; data checked
   ``notice_lead``                        direct write granted from an empty queue, on every
                                          pair and both VCs; a notice that trails its first beat
                                          shows as a lost or misplaced packet
   ``bank_clash``                         one-beat direct writes in cycles n and n+1 with
                                          one-beat returns in the same cycles at one egress, and
                                          8-beat direct and returned writes starting together
                                          (F7, F8)
   assertion at ``hb_ret_``               the beats of one return on consecutive cycles (F10)
   =====================================  ======================================================

The host bridge must discard every held item when ``hb_ready`` falls. In
``epoch_wrap`` the bench's host bridge breaks that rule on purpose, to
exercise the epoch check. An item held across four core resets, or sent in
epoch 0 before a reset of both, matches the new epoch and cannot be told
apart by the unit, so the bench still discards it. The lead of the notice is
inside the unit, and ``notice_lead`` judges it only through the delivered
packets and their latency. In ``fence_edge`` the host bridge sends the last
beat of an untracked write in the cycle before its source's fence (F2). The
write waits in the hold buffer of a stalled egress, behind a packet of
another source, while ``fence_done`` is read, and a direct write issued at
``fence_done`` must leave after it.
