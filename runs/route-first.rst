.. ============================================================================
.. route-first.rst : first clock trees and routing of both levels
.. ============================================================================

===========
route-first
===========

1 Runs
======

The netlists of port-6 and top-4, placed again with the wider M5 straps of
the partition's grid, were taken through the clock tree, global and
detailed routing, the final extraction and the hand-off views (port-7), and
the top through its clock tree to global route against the routed
partition's views (top-5). The partition took 2 minutes 43 seconds from its
floorplan to the final database, the top 4 minutes 40 seconds to the stop.

.. table:: Routed figures of port-7 and the top's tree in top-5

   ============================  ==========  ==========
   Figure                        port-7      top-5
   ============================  ==========  ==========
   stage reached                 views       global
                                             route
   setup WNS at SS (ps)          -48.1       -163.5
   setup TNS at SS (ps)          -3,046      -416,028
   setup WNS at FF (ps)          +40.8       -8.4
   hold WNS at SS (ps)           +13.6       -2.3
   hold WNS at FF (ps)           +1.2        -10.3
   router DRC violations         0           not routed
   antenna violations            0           not routed
   cells                         89,325      100,804
   utilization                   70.8%       64.9%
   ============================  ==========  ==========

The partition's figures are read on extracted parasitics from
``reports/final_summary.txt``, the top's after its clock tree from
``reports/cts_summary.txt``.

2 Failing paths
===============

Every failing endpoint of port-7 at SS starts at ``rp_tx_ready`` and ends
at the enable of a clock gate of the output registers::

    rp_tx_ready (in)                   834.9
    _063624_/Y (OR2x6_ASAP7_75t_SL)   885.7   fanout 26
    clockgate$_378/ENA (ICGx2)         898.1
    clockgate$_378/CLK                 926.2   the gate's clock, 90 ps before its flops
    library setup time                 -54.2   slack -48.1

The input budget is counted from the mean arrival at the port registers,
while a clock gate sits higher in the tree and takes its clock about 90 ps
earlier, and the gate's own setup time is 54 ps.

A trial run (port-7-select, not kept) kept the output registers out of
clock gating, so that ``rp_tx_ready`` reaches them at a load select. It gave
-50.9 ps and a TNS of -15,868 ps: the input now fans out through four buffer
levels to about 390 flops and a select in front of each, 143 ps in all,
against about 130 ps left by the quarter-period budget and the flops' setup
time. Neither form fits. Either the output stage is restructured so that
``rp_tx_ready`` drives few loads within the cycle, or the partition's budget
for this pin is set from the top's, which gives the root ports 300 ps
outside the top while the partition's pin lies a few micrometres under the
top's. The quarter-period rule of the specification leaves the partition
185 ps.

The top's tree is 13 levels deep and clocks its port registers about 570 ps
after the root. The partitions' ``clk`` pins take their branch at about
236 ps, so their registers run about 60 ps ahead of the top's, and every
path from a root-port input into a partition misses by up to -163.5 ps
against the input budget, which counts from the top's mean arrival. Hold
repair also put up to 146 ps of buffers on those inputs. The trunk must be
built along the spine by hand and balanced against the partitions'
insertion delay, as planned, instead of by the stock tree builder.

The top's global route stops on its own rule: 38,859 tracks over the
adjusted capacity, 24 edges without a free track, at the spine's middle.

3 Not checked
=============

No sign-off run has been made on these databases. IR drop, flat timing
across the levels and the top's detailed routing have not run.
