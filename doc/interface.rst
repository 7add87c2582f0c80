.. ============================================================================
.. interface.rst : ports, protocols and registers of acs_top and acs_port
.. ============================================================================

=====================================
Loftus-ACS interface specification
=====================================

1 Conventions
=============

Every port is synchronous to ``core_clk`` (pin ``clk``) unless the tables say
otherwise. A valid/ready transfer takes place on a rising edge where both are
high. A pulse is high for exactly one cycle and counts once. Bit 0 is the least
significant bit. "Beat" is one cycle of a channel and carries at most one
256-bit flit (32 bytes).

The parameters below fix every size that verification needs. They are
localparams of ``acs_pkg``.

.. table:: Design parameters

   ======================  =======  ===============================================
   Name                    Value    Meaning
   ======================  =======  ===============================================
   ``NUM_PORTS``           6        root ports, partitions and egresses
   ``POSTED_DEPTH``        11       posted entries a stream at one egress
   ``NP_DEPTH``            2        non-posted entries a stream at one egress
   ``MAX_FLITS``           8        longest payload (256 bytes)
   ``ING_SLOTS``           16       ingress buffer slots of 8 flits
   ``HOLD_SLOTS``          16       hold buffer slots of 8 flits
   ``HOLD_RESERVE``        2        hold slots an egress keeps for untracked items
   ``REQ_QUEUE_DEPTH``     4        requests the top queues for each source
   ``UP_CREDITS``          23       beats the host bridge grants each upstream
                                    channel after it sees ``hb_ready`` rise
   ``LAUNCH_DELAY``        2        cycles from grant at the partition pin to the
                                    first beat at its output pin
   ``SCAN_CHAINS_PORT``    16       scan chains of one partition
   ``SCAN_CHAINS_TOP``     16       scan chains of the top's own logic
                                    (15 on ``core_clk``, chain 15 on ``ring_clk``)
   ======================  =======  ===============================================

2 TLP header sideband
=====================

The 128-bit header travels beside the first beat of every TLP. The unit reads
the fields below and carries every bit to the egress unchanged.

.. table:: Header fields

   ============  ==========  ==================================================
   Bits          Field       Meaning
   ============  ==========  ==================================================
   [3:0]         len         data flits, 0 to 8
   [5:4]         kind        0 posted write (MWr), 1 read (MRd, no data),
                             2 other non-posted, 3 completion
   [6]           vc          virtual channel
   [7]           reserved
   [15:8]        tlp_tag     the requester's tag
   [23:16]       function    requester ID bits [7:0], index of the policy table
   [31:24]       bus         requester ID bits [15:8]
   [95:32]       addr        64-bit address; the search key is addr[63:18]
                             (header bits [95:50], 46 bits)
   [127:96]      reserved    carried unchanged
   ============  ==========  ==================================================

A TLP is malformed when ``len`` is over 8, when a posted write has ``len`` 0,
when a read has ``len`` other than 0, or when its number of beats is not
``max(len, 1)`` (the beat with ``eop`` ends it). A first beat without ``sop``,
or a ``sop`` inside a TLP, also makes the TLP malformed. A malformed TLP is dropped
whole at the ingress and counted in ``drop_malformed``. A header-only TLP is
one beat with ``sop`` and ``eop`` both high, and its data bits are ignored.

3 Ports of acs_top
==================

The top's ports are listed by interface. ``<i>`` is the root port, 0 to 5.
Widths are in bits.

.. table:: acs_top ports

   ================================  ====  =====  =========================================
   Port                              Dir   Width  Meaning
   ================================  ====  =====  =========================================
   ``clk``                           in    1      core clock, 1.35 GHz (scan clock in shift)
   ``rst_n``                         in    1      core reset, low active, asynchronous
   ``ring_clk``                      in    1      ring clock, 100 MHz, asynchronous
   ``ring_rst_n``                    in    1      ring reset, low active, asynchronous
   ``scan_en``                       in    1      scan shift enable
   ``scan_in``                       in    112    chains: [16i+15:16i] partition i,
                                                  [111:96] the top's own
   ``scan_out``                      out   112    as ``scan_in``
   ``rp<i>_rx_valid``                in    1      root port i to the unit
   ``rp<i>_rx_ready``                out   1
   ``rp<i>_rx_sop``                  in    1      first beat of a TLP; header valid
   ``rp<i>_rx_eop``                  in    1      last beat of a TLP
   ``rp<i>_rx_hdr``                  in    128    header sideband
   ``rp<i>_rx_data``                 in    256    flit
   ``rp<i>_tx_valid``                out   1      the unit to root port i
   ``rp<i>_tx_ready``                in    1
   ``rp<i>_tx_sop``                  out   1
   ``rp<i>_tx_eop``                  out   1
   ``rp<i>_tx_hdr``                  out   128
   ``rp<i>_tx_data``                 out   256
   ``hb_ready``                      out   1      core out of reset; credits may flow
   ``hb_epoch``                      out   2      current core reset epoch
   ``hb_up<i>_valid``                out   1      partition i upstream channel
   ``hb_up<i>_sop``                  out   1
   ``hb_up<i>_eop``                  out   1
   ``hb_up<i>_hdr``                  out   128
   ``hb_up<i>_data``                 out   256
   ``hb_up<i>_tracked``              out   1      a redirected request; one item returns
   ``hb_up<i>_fence``                out   1      fence item (header-only beat)
   ``hb_up<i>_dest``                 out   3      egress that a tracked item returns to
   ``hb_up<i>_tag``                  out   8      unit tag of a tracked item
   ``hb_up<i>_epoch``                out   2      epoch at send
   ``hb_up<i>_credit``               in    1      pulse: one beat of credit returned
   ``hb_ret_valid``                  in    1      shared return channel
   ``hb_ret_sop``                    in    1
   ``hb_ret_eop``                    in    1
   ``hb_ret_hdr``                    in    128
   ``hb_ret_data``                   in    256
   ``hb_ret_tracked``                in    1      returns a tracked item
   ``hb_ret_retire``                 in    1      header-only retire notice for a tracked item
   ``hb_ret_fence``                  in    1      returns a fence; ``hb_ret_src`` names it
   ``hb_ret_dest``                   in    3      egress
   ``hb_ret_src``                    in    3      source partition of the original request
   ``hb_ret_tag``                    in    8      unit tag, echoed
   ``hb_ret_epoch``                  in    2      epoch, echoed
   ``hb_ret_credit``                 out   6      pulse per egress: one untracked item freed
   ``pt_in_valid``                   in    1      pass-through, west
   ``pt_in_data``                    in    576
   ``pt_out_valid``                  out   1      pass-through, east
   ``pt_out_data``                   out   576
   ``ring_in_valid``                 in    1      ring, on ``ring_clk``
   ``ring_in_ready``                 out   1
   ``ring_in_data``                  in    8
   ``ring_out_valid``                out   1      ring, on ``ring_clk``
   ``ring_out_data``                 out   8
   ``ring_out_up``                   out   1      ring path out of reset, commands taken
   ================================  ====  =====  =========================================

4 Ports of acs_port
===================

The partition has the ports below. Every one of them is registered inside the
partition, next to its pin. ``port_id`` is tied in the top.

.. table:: acs_port ports

   ================================  ====  =====  =========================================
   Port                              Dir   Width  Meaning
   ================================  ====  =====  =========================================
   ``clk``                           in    1      core clock
   ``rst_n``                         in    1      registered core reset from the top, low active, synchronous
   ``ring_rst_n``                    in    1      ring path reset from the top, low active, synchronous
   ``port_id``                       in    3      this partition's root port number
   ``scan_en``                       in    1
   ``scan_in``                       in    16
   ``scan_out``                      out   16
   ``rp_rx_*``                       --    --     as ``rp<i>_rx_*`` of the top
   ``rp_tx_*``                       --    --     as ``rp<i>_tx_*`` of the top
   ``xbar_src_req_valid``            out   1      request to the top's queue
   ``xbar_src_req_kind``             out   2      0 direct, 1 redirect, 2 upstream, 3 fence
   ``xbar_src_req_np``               out   1      the request is a read (non-posted)
   ``xbar_src_req_dest``             out   3      target egress (direct, redirect)
   ``xbar_src_req_vc``               out   1
   ``xbar_src_req_len``              out   4      data flits; 0 for header-only
   ``xbar_src_req_tag``              out   8      unit tag
   ``xbar_src_req_credit``           in    1      pulse: one request queue entry freed
   ``xbar_src_gnt``                  in    1      pulse: the oldest request is granted
   ``xbar_src_fence_done``           in    1      pulse: the fence has completed
   ``xbar_src_valid``                out   1      data toward the crossbar
   ``xbar_src_sop``                  out   1
   ``xbar_src_eop``                  out   1
   ``xbar_src_hdr``                  out   128
   ``xbar_src_data``                 out   256
   ``xbar_dst_note_valid``           in    1      tracker entry notice from the allocator
   ``xbar_dst_note_src``             in    3      source partition
   ``xbar_dst_note_vc``              in    1
   ``xbar_dst_note_np``              in    1
   ``xbar_dst_note_redirect``        in    1
   ``xbar_dst_note_len``             in    4
   ``xbar_dst_note_tag``             in    8
   ``xbar_dst_valid``                in    1      data from the crossbar
   ``xbar_dst_sop``                  in    1
   ``xbar_dst_eop``                  in    1
   ``xbar_dst_hdr``                  in    128
   ``xbar_dst_data``                 in    256
   ``xbar_dst_src``                  in    3      source partition of the item
   ``xbar_ret_*``                    in    --     return lane (section 4.1)
   ``xbar_dst_entry_free``           out   1      pulse: a tracker entry retired
   ``xbar_dst_entry_src``            out   3
   ``xbar_dst_entry_vc``             out   1
   ``xbar_dst_entry_np``             out   1
   ``xbar_dst_slot_free``            out   1      pulse: a pool hold slot freed
   ``xbar_dst_untracked_free``       out   1      pulse: an untracked item read out
   ``xbar_dst_untracked_empty``      out   1      level: no untracked item held
   ``xbar_dst_stream_empty``         out   6      level: bit s, source s empty (section 5.3)
   ``xbar_dst_untracked_left``       out   1      pulse: an untracked item left ``rp_tx_`` (5.3)
   ``up_valid``                      out   1      upstream channel
   ``up_sop``                        out   1
   ``up_eop``                        out   1
   ``up_hdr``                        out   128
   ``up_data``                       out   256
   ``up_tracked``                    out   1
   ``up_fence``                      out   1
   ``up_dest``                       out   3
   ``up_tag``                        out   8
   ``ring_in_valid``                 in    1      ring segment, west, on ``core_clk``
   ``ring_in_data``                  in    8
   ``ring_out_valid``                out   1      ring segment, east, on ``core_clk``
   ``ring_out_data``                 out   8
   ================================  ====  =====  =========================================

4.1 Return lane
---------------

The top sends every kept return beat on the return bus, and each partition
takes the beats of its own egress on the ``xbar_ret_`` ports below, beside its
peer beats on ``xbar_dst_``. All fields but the valid are shared by the six
partitions, and a partition reads them only in a cycle where its own valid is
high. The ports stand on the partition's south edge next to ``xbar_dst_``.

.. table:: Return lane ports of acs_port

   ================================  ====  =====  =========================================
   Port                              Dir   Width  Meaning
   ================================  ====  =====  =========================================
   ``xbar_ret_valid``                in    1      a return beat for this egress
   ``xbar_ret_sop``                  in    1      first beat of the item; header valid
   ``xbar_ret_hdr``                  in    128    header sideband
   ``xbar_ret_data``                 in    256    flit
   ``xbar_ret_src``                  in    3      source partition of the original request
   ``xbar_ret_tracked``              in    1      the item retires a tracker entry
   ``xbar_ret_retire``               in    1      header-only retire notice
   ``xbar_ret_tag``                  in    8      unit tag of a tracked item
   ================================  ====  =====  =========================================

A beat at ``hb_ret_`` reaches ``xbar_ret_`` two cycles later: the top
registers it at its pins, checks the epoch and registers it once more on the
bus. Every beat of an item reaches ``xbar_ret_`` on consecutive cycles, as it
left the host bridge, and the egress takes one beat in every cycle. The
``src``, ``tracked``, ``retire`` and ``tag`` fields of every beat are those of
the item's first beat.

5 Request path
==============

5.1 Route decision
------------------

The partition takes TLPs in arrival order. Each one is stored whole in an
ingress slot, its key is searched and its policy read, and the route stage
decides it once its last beat is stored. The decision is taken in the order
below, and the first rule that applies wins.

.. table:: Route decision

   ==  ==========================================================  ================================
   #   Condition                                                   Outcome
   ==  ==========================================================  ================================
   1   malformed (section 2)                                       dropped, ``drop_malformed`` + 1
   2   ``tables_valid`` is 0                                       upstream, untracked
   3   ``sv_en`` and ``bus`` outside [``bus_lo``, ``bus_hi``]      dropped, ``drop_blocked`` + 1
   4   kind is 2 or 3                                              upstream, untracked
   5   window's ``peer`` is 0, or its ``port`` is 6 or 7           upstream, untracked
   6   window's ``port`` equals ``port_id``                        upstream, untracked
   7   ``rr``, or ``ec_en`` and ``ec_mask[port]`` is 0             redirect (tracked) to ``port``
   8   otherwise                                                   direct to ``port``
   ==  ==========================================================  ================================

The window is the number of boundaries that are less than or equal to the key
(0 to 127), so window w covers the keys from boundary w-1 (inclusive) to
boundary w (exclusive). Boundaries must be written in non-decreasing order
(equal neighbours allowed), and a table that is not sorted gives an undefined
window but never an undefined route outcome.

5.2 Requests and grants
-----------------------

Every decided TLP that is not dropped becomes one request to the top, in
decision order. The partition holds ``REQ_QUEUE_DEPTH`` credits, spends one
for each request and regains one on each ``xbar_src_req_credit``. The unit tag
is counted for each target egress and VC, and increases by one with every
direct or redirect request to them. At most ``POSTED_DEPTH`` + ``NP_DEPTH``
entries of one stream are outstanding, so a tag never repeats among them.
Upstream and fence requests carry tag 0. Every egress and VC's tag starts at
0 after a core reset.

The top keeps each source's requests in order, and only the oldest one
competes. It is granted when every resource in the table below is free in the
same cycle. A grant debits the resources at once, reserves the source's data
channel for ``max(len, 1)`` beats and, for direct and redirect, sends one entry
notice to the egress. "Egress output free" means that the crossbar output to
that egress is not booked. A direct grant books it for ``max(len, 1)`` beats.
Returns reach the egress on the return lane (section 4.1) and book nothing.

.. table:: Resources needed for a grant

   ========  ============================================================================
   Kind      Resources
   ========  ============================================================================
   direct    egress output free; source channel free; stream entry credit (posted or
             non-posted) at the egress; a pool hold slot when ``len`` > 0
   redirect  stream entry credit; a pool hold slot when ``len`` > 0; upstream credits
             for ``max(len, 1)`` beats; source channel free
   upstream  upstream credits for ``max(len, 1)`` beats; source channel free
   fence     as upstream, one beat
   ========  ============================================================================

The host bridge returns one pulse on ``hb_up<i>_credit`` for every beat that
it takes from ``hb_up<i>_``. The channel keeps one beat a cycle for items of
every length (up to 8 beats) while each pulse comes within 11 cycles of its
beat.

When ``xbar_src_gnt`` is high at the partition pin in cycle t, the partition
puts the first beat of the oldest request on ``xbar_src_*`` (direct) or
``up_*`` (the other kinds) at its output pin in cycle t + ``LAUNCH_DELAY``, and
the rest in the cycles after it, without a gap. A redirect and an upstream
request are sent upstream, the redirect with ``up_tracked`` 1, ``up_dest``
and ``up_tag``. The allocator of an egress grants at most one request a cycle, to the
sources in round-robin order.

Each egress holds, for every source and VC, ``POSTED_DEPTH`` posted and
``NP_DEPTH`` non-posted entry credits, and ``HOLD_SLOTS`` - ``HOLD_RESERVE``
pool hold slots. The allocator regains them from ``xbar_dst_entry_free`` and
``xbar_dst_slot_free``. Each of these carries at most one pulse a cycle. When
an egress frees two entries or two slots in one cycle (a packet leaves while a
retire notice retires), it queues the second one.

5.3 Fence
---------

Setting ``update_hold`` clears ``fence_done`` and stops ``rp_rx_`` acceptance
at the next TLP boundary. Once every accepted TLP has been decided and
launched, the partition sets ``drained`` and sends one fence request. The host
bridge returns the fence on ``hb_ret_`` with ``hb_ret_fence`` 1 and
``hb_ret_src`` set, after every earlier item of that source.

The top counts, for each egress, the untracked items that it has sent toward
it on the return bus and that have not yet left ``rp_tx_``. The egress pulses
``xbar_dst_untracked_left`` once for each untracked packet, at the first edge
after the one at which ``rp_tx_`` takes its last beat, and the top takes one
from the count for each pulse. When the top takes the fence at its return
input, it takes a snapshot of these counts, and it counts each snapshot down
with the same pulses. Untracked items leave an egress in the order in which
they arrived there, so once a snapshot has reached zero, every untracked item
that arrived at that egress before the fence has left ``rp_tx_``. Items that
arrive after the fence do not delay it. The egress's own port is counted in
the same way, so a fence also waits for its source's untracked items that
the host bridge returned to the source's own root port.

``xbar_src_fence_done`` rises once every snapshot of the fence has reached
zero and every egress shows ``xbar_dst_stream_empty`` for the source. That
bit is low while the egress holds an entry of the source and while a packet
of the source that has left its entry waits for ``rp_tx_`` to take its last
beat. It rises at the second edge after the one that takes that beat, and the
bit of the egress's own port is always 1. Whether the last beat that holds a
fence is tracked or untracked, ``xbar_src_fence_done`` rises at the fourth
edge after the one that takes it. ``xbar_dst_untracked_free`` returns the
reserve credit to the host bridge when the item is read from the hold buffer
and plays no part in the fence.

Writing ``update_hold`` as 1 while it is 1 changes nothing. A partition has
at most one fence outstanding. Clearing ``update_hold`` clears ``drained``
and ``fence_done``. If it is cleared before its fence has
completed, the partition ignores that fence's ``xbar_src_fence_done``, and a
later hold sends its own fence only after the old one has completed, so
``fence_done`` always answers the fence of the current hold.

6 Egress and ordering
=====================

6.1 Streams
-----------

At an egress, a stream is a source partition and a VC, which gives 10 streams.
Entry notices create entries in a stream in the order of the source's
requests. A posted entry waits for its data (direct) or its return (redirect).
A non-posted entry records how many posted entries of its stream were ahead of
it.

The rules below fix the order of delivery on ``rp_tx_``.

.. table:: Ordering rules at an egress

   ==  ==========================================================================
   #   Rule
   ==  ==========================================================================
   1   posted writes of one stream leave in request order
   2   a read leaves only after every posted write of its stream that was
       requested before it has left or retired
   3   a posted write may pass a read of its stream
   4   a tracked item retires its entry: a returned write is delivered, a retire
       notice (``hb_ret_retire``) is not
   5   untracked returns leave in arrival order, and their order against the
       streams is free
   6   streams of different sources or VCs are unordered against each other
   7   a packet leaves whole: once its first beat is on ``rp_tx_``, the next
       beats are its own
   8   an item that a source requests after its fence has completed leaves
       after every untracked item of that source that reached the unit before
       the fence returned, because ``tables_valid`` and the tables change only
       under a completed fence
   ==  ==========================================================================

6.2 Hold buffer
---------------

Every tracked item with data, direct or redirected, owns one hold slot from
its grant until it has left or retired. Untracked items take one of the egress's
``HOLD_RESERVE`` reserve slots, which the host bridge holds as credits on
``hb_ret_credit``. A direct write that is the oldest of its stream and finds
the output idle passes straight to ``rp_tx_`` and is also written to its slot,
so that a stall of ``rp_tx_ready`` loses nothing.

6.3 Returns
-----------

For each redirected request the host bridge returns exactly one item to
``hb_up<i>_dest``: the request itself, or a header-only retire notice, with its
tag and the epoch that it was sent with. While ``hb_ready`` is 0 the host
bridge sends nothing, and the top drops whatever arrives. When ``hb_ready``
falls, the host bridge discards every item that it holds for the unit, so the
epoch check guards only against items already on their way. After
``hb_ready`` has risen, an item whose epoch is not ``hb_epoch`` is dropped at
the top's input, and a dropped untracked item returns its egress's credit on
``hb_ret_credit``. A retargeted write arrives as a retire notice at the first
egress and as an untracked item at the new one. The host bridge sends an
untracked item only while it holds a credit of that egress.

The return channel takes a beat in every cycle and has no credit of its own.
The host bridge must send the beats of one item on consecutive cycles, from
the beat with ``hb_ret_sop`` to the beat with ``hb_ret_eop``, with
``hb_ret_valid`` high throughout. A retire notice is one beat, with
``hb_ret_sop`` and ``hb_ret_eop``, and carries the request's header. The
egress passes a returned item on to ``rp_tx_`` as it arrives, before its last
beat is in, so a gap inside an item can deliver a beat that was never
written. The next item may start in the cycle after the last beat.

7 Latency
=========

A direct posted write without contention takes at most 21 cycles from the
edge at which its header is accepted at ``rp<i>_rx`` to the edge at which its
header is accepted at ``rp<j>_tx`` with ``rp<j>_tx_ready`` held high. The
pass-through delivers ``pt_in`` on ``pt_out`` exactly two cycles later, beat by
beat, and takes no reset.

The budget is split between the levels as below. Edge A is the acceptance
edge. "Pin after edge N" means the value is driven from a register clocked at
edge N.

.. table:: Latency budget of a direct posted write

   =========================================  =============================  ======
   Segment                                    Boundary                       Edge
   =========================================  =============================  ======
   ingress, search, tables, route             request at ``xbar_src_req_*``  A+10
   queue and allocation in the top            grant at ``xbar_src_gnt``      A+12
   launch (``LAUNCH_DELAY``)                  first beat at ``xbar_src_*``   A+14
   crossbar, three register stages            beat at ``xbar_dst_*``         A+17
   egress input, merge select, output         header at ``rp_tx_*``          A+20
   root port accepts                          ``rp<j>_tx`` handshake         A+21
   =========================================  =============================  ======

The grant is registered at A+12 in every case. The entry notice of a direct
request reaches ``xbar_dst_note_*`` at least two cycles before the first beat
of its data reaches ``xbar_dst_*``.

8 Register ring
===============

8.1 Frames
----------

The ring carries 11-byte frames on ``ring_in_`` and returns each one on
``ring_out_`` after it has passed every partition. Byte 0 is sent first.

.. table:: Ring frame

   ======  ==============================================================
   Byte    Content
   ======  ==============================================================
   0       [7:6] op (1 write, 2 read, 0 and 3 pass unchanged),
           [5:3] port, [2:0] target
   1       index
   2       status: [0] done, [1] refused; the host sends 0
   3-10    data[63:0], byte 3 is data[7:0]
   ======  ==============================================================

The partition whose ``port_id`` equals the frame's port performs the access
and sets ``done``, or sets ``refused`` where the table below does not allow it.
A read replaces the data bytes. A refused frame returns its data bytes as
sent. A frame that matches no partition returns with status 0.

8.2 Registers
-------------

Each partition has the targets below.

.. table:: Ring targets

   ======  =========  ======  =================  ============================================
   Target  Index      Width   Access             Content
   ======  =========  ======  =================  ============================================
   0       0          2       read, write        control: [0] ``tables_valid``, [1] ``update_hold``
   0       1          3       read               status: [0] ``drained``, [1] ``fence_done``,
                                                 [2] ``update_hold``
   0       2          32      read               ``drop_malformed``
   0       3          32      read               ``drop_blocked``
   1       0-126      46      read, write        boundaries, in non-decreasing
                                                 order (equal neighbours allowed)
   2       0-127      64      read, write        window table
   3       0-255      64      read, write        policy table, by function
   ======  =========  ======  =================  ============================================

Writes to targets 1 to 3 are refused unless ``update_hold`` and
``fence_done`` are both 1, because a change of a window, a boundary or a
policy can move a route between upstream and a peer. Reads of targets 1 to 3
are refused unless ``update_hold`` and ``drained`` are both 1, because most
boundaries and all table words sit in single-port macros that the search
reads every cycle. Every access to a partition is refused while its core is
in reset, and so is every access to targets 4 to 7. A write to the
control register that changes ``tables_valid`` is refused unless
``update_hold`` and ``fence_done`` are both 1, and then it changes only
``tables_valid``. A
refused write changes nothing. Index values outside the table are refused.
Bits above a register's width are ignored on write and read as 0.

The window word is [0] ``peer`` and [3:1] ``port``. The policy word is [0]
``sv_en``, [1] ``rr``, [2] ``ec_en``, [15:8] ``bus_lo``, [23:16] ``bus_hi`` and
[29:24] ``ec_mask``. Other bits are stored and read back.

9 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Either one
also resets the whole ring path: the ring head on both clocks, its FIFOs and
every partition's ring node, so a partial frame is dropped and
``ring_out_up`` falls. Both are synchronized in the top. Each must be held low
for at least 4 periods of ``ring_clk`` (40 ns at 100 MHz). While the core
is in reset, ``rp<i>_rx_ready`` is 0, ``hb_ready`` is 0 and no credit pulse
leaves the unit.
After ``hb_ready`` rises, the host bridge must take the unit's return credits
as ``HOLD_RESERVE`` items for each egress, and
send ``UP_CREDITS`` credit pulses on each ``hb_up<i>_credit``. A core reset
alone advances ``hb_epoch`` by one, clears ``tables_valid`` and
``update_hold``, and leaves the tables and the pass-through as they were.
``ring_rst_n`` low for at least 40 ns while ``hb_ready`` is low clears
``hb_epoch`` to 0. A shorter overlap may clear it or advance it by one.
