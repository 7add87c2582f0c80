.. ============================================================================
.. port-28.rst : record of runs port-28, top-43 and top-44
.. ============================================================================

=====================================================================
Runs port-28, top-43 and top-44: the fence's count of untracked items
=====================================================================

1 Changes
=========

These runs lay out the RTL in which a fence counts each untracked item until
``rp_tx_`` has taken its last beat. They start from port-27 and top-42
(``port-27.rst``, ``top-41.rst``) with the flow unchanged but for one trunk
setting in top-44. All runs use four threads.

- **Fence.** In the RTL of port-27 and top-42, the top counted an untracked
  item as gone at the free pulse that returns its reserve credit, when the
  egress reads its last beat from the hold buffer. The rest of its way was
  covered by a level: while any untracked packet was between the hold
  buffer and ``rp_tx_``, the egress held every source's stream-empty bit
  low. That left two faults. The bit of the egress's own port is always 1,
  so a fence completed while its source's untracked writes, returned by the
  host bridge to the source's own root port, still waited there. With
  ``tables_valid`` then set, a direct write into another egress left first,
  against rule 8 of the interface specification (section 6.1). An egress
  whose root port takes beats more slowly than its untracked flow arrives
  also always had such a packet on its way out, so no fence of any source
  completed while that flow lasted. Each egress now pulses
  ``xbar_dst_untracked_left`` at the edge after the one at which ``rp_tx_``
  takes an untracked packet's last beat, the top counts every untracked
  item from the return bus until that pulse, and the level is gone
  (interface specification, section 5.3). The partition gains the pin among
  its ``xbar_dst_`` pins and loses four flops, and the top gains 90 flops
  (five-bit counts and the pins' input registers).
- **Trunk taps (top-44).** The routed check of top-43 missed the clock
  balance at FF by 0.7 ps. The registers of ``u_port0`` were 30.7 ps behind
  the top's mean, where the trunk's estimate on placed wires had them
  0.5 ps behind the spine's. In top-42 the same partition went from 0.1 ps
  behind in the estimate to 20.1 ps behind after routing. The routed clock
  reaches the western partitions 20 to 30 ps later than that estimate, so
  ``tap_lead_ff`` goes from -8 to 0 ps, and no partition may trail the
  spine at FF in the estimate. ``u_port0`` then leaves the chain one tap
  earlier, leading the spine by 8.6 ps at FF and 41.6 ps at SS, 5.6 ps
  beyond the window at SS. The other partitions keep their taps.

2 Results
=========

Timing is read by the routed check after the ECO stage, one corner a
session as sign-off reads it, on extracted wires. The balance is the worst
offset of a partition's port registers from the top's mean.

.. table:: Routed results

   =========  ========  ===========  ==============  ==============  =====  ====
   Run        Start     Setup at SS  Hold SS/FF      Balance SS/FF   SLVT   DRC
                        (ps)         (ps)            (ps)
   =========  ========  ===========  ==============  ==============  =====  ====
   port-28    62%       +0.4, TNS 0  +17.7 / +4.1    own tree        10.0%  0
   top-43     port-28   +7.6, TNS 0  +30.0 / +3.8    28.5 / 30.7,    11.4%  0
                                                     missed
   top-44     port-28   +4.8, TNS 0  +34.8 / +10.6   13.5 / 13.4     10.4%  0
   =========  ========  ===========  ==============  ==============  =====  ====

Every other class of the routed check passes at both levels, in both modes
and at both corners. Flat timing of top-44 with port-28 in each instance
meets setup by 8.9 ps and hold by 12.2 ps at SS and 6.9 ps at FF, in both
modes. The global router left 162 tracks over the adjusted capacity on 153
edges in port-28 and 17,945 on 16,900 edges in top-43, all with free tracks.

The cells of the last layouts are counted by kind below, against each
level's synthesized netlist (``flow/cell_kinds.py``).

.. table:: Cells by kind, synthesis against layout (port-28, top-44)

   ============  =========  =========  =========  =========
   Kind          port-28    port-28    top-44     top-44
                 netlist    routed     netlist    routed
   ============  =========  =========  =========  =========
   flops         31,657     31,657     14,324     14,324
   clock gates   1,930      1,930      71         71
   clock cells   0          2,216      0          665
   hold cells    0          16,315     0          29,544
   buffers       197        7,005      16         57,057
   logic         50,008     53,589     18,846     18,876
   taps          0          5,326      0          11,467
   macros        21         21         6          6
   total         83,792     118,038    33,257     132,004
   ============  =========  =========  =========  =========

3 Sign-off
==========

The sign-off lines of these runs are in ``signoff-excerpts.rst``, sections
19 and 20.

4 Not done
==========

The top has had no whole sign-off run on top-44, so its gate simulation,
DRC, LVS, power and static IR drop are not judged on it, and the sum of
both levels' drop (``scripts/ir_budget.py``) has not run. Top-43 was not
taken to sign-off. The setting of ``tap_lead_ff`` rests on the offsets of
``u_port0`` in two layouts.
