.. ============================================================================
.. top-6.rst : the top's clock trunk and its first detailed route
.. ============================================================================

=====
top-6
=====

1 Runs
======

Run top-6 took the top from placement through its clock trunk, global
route and detailed route, against the views of the former output stage
(port-7's netlist, rebuilt with HB hold cells). Its root-port
nets were kept bare from placement on, and hold repair could use the HB
delay cells. Run top-7 repeated the clock tree and global route on the
same placement, against the views of port-11, with the top's tree made by
the tree builder as a whole.
Both were trial runs outside the make flow, with the global-route gate
left open in top-6 so that detailed routing could be tried.

.. table:: Figures of top-6 and top-7

   ====================================  ==============  ==============
   Figure                                top-6           top-7
   ====================================  ==============  ==============
   cells after placement                 84,481          84,481
   setup WNS at SS after the tree (ps)   -41.9           -4.5
   hold WNS after the tree, SS / FF      -73.5 / -46.2   -52.0 / -29.2
   hold buffers at the tree stage        16,476          not counted
   tracks over the adjusted capacity,    19,499 on       14,739 on
   first global route                    10,062 edges    14,423 edges
   setup WNS at SS, first global route   -118.0          -145.0
   tracks over after repair              25,116          not run
   router violations, detailed route     0               not run
   setup WNS / TNS at SS, routed (ps)    -166.0 /        not run
                                         -231,213
   hold WNS routed, SS / FF (ps)         -62.0 / -33.7   not run
   cells, routed                         132,795         not run
   ====================================  ==============  ==============

Figures after the tree are read on placement-stage wires, after global
route on its wires, and routed ones on extracted parasitics, all from the
stage summaries. The global router reported free tracks on every edge in
both runs.

2 Trunk and balance
===================

The trunk runs from a root buffer at the ``clk`` pin along the spine at
55 um, with BUFx24 repeaters at most 60 um apart and a buffer under each
partition. Each of those drives a BUFx12f branch 3 um below the
partition's ``clk`` pin. The top's tree hangs on a buffer of its own at the
root. The balance reads each partition's registers as its pin arrival plus
the insertion delay of its view (148.9 ps at FF and 240.1 ps at SS in
port-11) and adds delay buffers until they lead the top's mean by 12 ps at
FF, within 8 ps. From ``reports/cts_balance.txt`` of top-7::

    round  partition   pin_FF  regs_FF   top_FF  lead_FF  regs_SS   top_SS  lead_SS
    3      u_port2      270.3    419.3    423.4      4.1    682.8    682.3     -0.5
    3      u_port1      268.6    417.5    423.4      5.8    668.3    682.3     14.0
    3      u_port0      263.8    412.8    423.4     10.6    648.3    682.3     33.9
    3      u_port3      269.3    418.3    423.4      5.1    681.4    682.3      0.8
    3      u_port4      266.1    415.1    423.4      8.3    665.1    682.3     17.2
    3      u_port5      260.0    408.9    423.4     14.4    643.4    682.3     38.8

The trunk takes 250 ps at FF to the outer partitions, so the top's tree
waits behind 19 delay buffers (about 180 ps at FF). The leads differ at SS
because the partitions' trees and the trunk's wires slow down less than
the delay buffers from FF to SS.

3 Diagnosis
===========

In top-6 the tree builder was given the top's root net and each clock
gate's output net one by one. The gated branches were then not balanced
against the rest, and a clock gate's registers came 100 to 160 ps after
their neighbours. The leaf buffers of the allocator region were also
legalised outside its fence, away from their sinks, and after global
route the allocator's registers were clocked at up to 1,052 ps at SS
against about 820 ps for the rest of the top::

    clkbuf_7_47__f_clk_top_root_net/Y  (BUFx12f)  fanout 10  92.2 fF    745.3
    clkbuf_leaf_466_clk_top_root_net/Y (BUFx24)   fanout 33            895.3
    u_alloc_array.g_queue[4].u_queue.entry[10]/CLK                     906.7

Top-7 builds the top's tree on the clock pin as a whole, with the
partitions taken off the clock, and puts the trunk in front of it
afterwards. Clock buffers whose sinks all lie in one region join that
region. The tree then has 34.8 ps of skew, and setup at SS after the tree
improved from -41.9 ps to -4.5 ps.

At the root ports, hold fails at the top on both sides of every partition:
the partition's outputs at ``rp<i>_tx_`` by up to -72.6 ps at SS and the
inputs at ``rp<i>_rx_`` by up to -22.8 ps. The paths themselves are
balanced at nominal delay. The top checks them against a register of its
own tree, whose clock path shares only the root buffer with the
partition's, and the 5% derates on the two unshared paths of about 700 ps
at SS each cost about 70 ps. The nets are bare wires on purpose, and the
partition has no room in its budget for the padding (run port-8), so these
misses stay open. Raising the common part of the two clock paths, or
lowering the top's insertion delay with a faster trunk, are the fixes.

4 Detailed route
================

The detailed router finished top-6 with no violation and no antenna
violation, and it took about 25 minutes on 8 threads including the
repair after extraction. The global-route gate of the flow counted an
edge as full where its use passed the rounded adjusted capacity plus one
track, and stopped the top on 8 to 25 such edges, while the router itself
reported free tracks on all of them. The count now allows one track for
each layer of the edge's direction, and the top's limit on tracks over the
adjusted capacity follows this run.

5 Not checked
=============

Top-7 was not routed. No sign-off run was made on either database.
