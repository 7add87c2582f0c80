.. ============================================================================
.. top-27.rst : record of runs top-27 to top-29 and port-21, the clock
.. ============================================================================

======================================
Runs top-27 to top-29: the top's clock
======================================

1 Cause
=======

In top-21 the top's registers were clocked 680 to 830 ps after the clock pin
at SS, on a branch of their own behind about 19 delay buffers that waited
for the partitions. A path between a partition and the spine shared only the
root buffer, and the 5% derates on the two unshared paths took 57 to 70 ps of
it. Hold repair then padded such paths, and the spine held 32,833 hold cells
among its 138,180 routed cells.

These runs take the RTL of top-21 and port-19. Each changes the clock
structure and the outline that the return lane needs: a spine of 123 um, a
band of rows along the north edge with a buffer at each of the 4,656
root-port pins, and an outline of 3.4:1 (1,088 x 320 um). The partition's
tree is built of SLVT buffers of size 8 to 24 (port-21), which brings its
insertion delay from 229 to 203 ps at SS and from 142 to 140 ps at FF.
Port-21 routes at +1.5 ps at SS with hold met, at 15,486 hold cells against
16,492 in port-19.

2 Runs
======

Top-27 builds the structure of the plan: a trunk from the clock pin along the
spine with one tap under each partition, which drives both the partition's
``clk`` pin and the leaf tree of the spine's registers beneath it, and a tap
at the centre for the middle block. Each leaf is balanced against its
partition at FF and SS, and the taps against each other. The spine's
registers went to the nearest tap, which split the middle block: 9,903
registers hung on partition 2's tap and 4,875 on the centre's. Every path
between the two, and between the middle and the outer taps, shares only the
root, and those are the spine's own long paths:

.. code-block:: text

   Startpoint: u_xbar.g_out[5].u_out.sel_slice[20]   (partition 2's tap)
   Endpoint:   u_xbar.g_out[5].u_out.mid_data[166]   (centre tap)
     692.4  launch clock at SS, derated
     595.3  capture clock, derated
       4.2  clock reconvergence pessimism
     -51.2  slack (VIOLATED)

Top-28 puts every register of the spine on one tree behind a delay chain in
the middle of the spine, and feeds each partition from a trunk of its own
that leaves the chain at the point that balances it (specification, section
7). Paths inside the spine then share the chain. Its repair on extracted
wires moved about 400 registers of the allocator block onto one leaf buffer
of the tree (33 pins at the clock-tree stage, 432 after it), whose 93.3 ps
at FF broke hold at the allocator's queues by up to -27.2 ps.

Top-29 holds the tree once it is built, and every hold repair keeps a setup
margin of 10 ps. It is the structure that the flow keeps.

.. table:: Routed results at SS (hold at FF), against top-21

   =======  ==============================  ========  =========  =========  ============  =========
   Run      Clock structure                 WNS (ps)  TNS (ps)   Hold (ps)  Routed cells  Hold cells
   =======  ==============================  ========  =========  =========  ============  =========
   top-21   top tree behind a delay chain,  -25.8     -1,996     +12.2      138,180       32,833
            partitions on the root
   top-27   taps under the partitions       -80.8     -30,980    +9.9       139,123       26,349
   top-28   one spine tree, chain taps      -70.5     -2,859     -27.2      141,331       28,136
   top-29   as top-28, tree held            -47.9     -1,205     +12.5      141,584       29,304
   =======  ==============================  ========  =========  =========  ============  =========

The worst endpoints of top-29 are the root-port inputs of the partitions
(rp0_tx_ready -47.9 ps, rp5_tx_ready -47.1 ps): the band buffer lies in
their path, and the partition's budget of port-21 does not yet count it.
The allocator's queues follow at -13.6 ps. Global routing ended 9,818 tracks
over the adjusted capacity on 7,230 edges, none full, against 18,955 in
top-21.

3 Latencies
===========

``make clock-report`` reads the latencies of top-29 on its extracted wires,
without derates. The spine's registers arrive at 570 ps at SS and 394 ps at
FF on average. The partitions lead them by 2 to 31 ps at SS and 3 to 16 ps at
FF. A path between a partition and the spine now has 604 to 1,002 ps of
unshared latency at SS, and the derates take 30 to 50 ps of it, against 57 to
70 ps in top-21. The spine's own tree is 244 ps deep at FF and 339 ps at SS
below the chain, so a path inside the spine loses at most 34 ps at SS.

4 Hold cells
============

The hold cells did not fall by an order of magnitude. Counted by the
register or port that each chain ends at, in top-29 the largest groups are
the return channel's beat store (4,775 chains, which the return lane
removes), the crossbar's output stages (2,763) and first stage (1,574), the
return channel's input register (556), the pass-through stages (890) and the
upstream registers (about 2,100). The inputs and outputs count from the mean
arrival of the spine's registers, and hold at a port pays the derates on
the whole latency of the register behind it, so these groups shrink only
with the latency itself.

5 Not done
==========

The tap structure of the plan was measured once (top-27) and not kept; the
specification states the one that is. Detailed routes of the trunks by
layer were not read out. The hold cells were counted by their last sink,
not by the path class of the violation that placed them.
