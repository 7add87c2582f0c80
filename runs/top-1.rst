.. ============================================================================
.. top-1.rst : first top placement
.. ============================================================================

=====
top-1
=====

1 Run
=====

The first top netlist (51,459 cells of its own, 19,725 flops) was placed
with the six partitions of port-4 in a die of 1126.08 x 324.00 um (3.48:1),
channels of 9.94 um and a spine of 110.02 um. WNS was -235.4 ps and TNS
-59,909 ps. Global routing put 144,645 tracks over the adjusted capacity on
91,804 edges, every one of them with free tracks left, almost all between
x = 450 and 650 um in the upper spine.

2 What the placement did
========================

The placer gathered the crossbar (7,494 flops), the return FIFO (6,181),
the pass-through (1,154) and the allocators (1,578) into one block of about
200 um around the middle of the spine, and placed the allocators at
x = 670 um rather than at the middle. That block is where the congestion
stands. The congestion and the crossbar's structure led to the region runs
(``top-regions.rst``), none of which did better.

3 Failing paths
===============

.. table:: Failing endpoints of top-1

   ==================================  =====  ==========  ======================================
   Endpoints                           Count  Worst (ps)  Cause
   ==================================  =====  ==========  ======================================
   scan_out, partitions' scan_in       96     -235.4      scan pins timed in the functional mode
   u_alloc_array.g_queue               132    -155.9      request from u_port0, 580 um, one cycle
   u_ret.u_desc                        386    -128.2      11 levels of logic in the return path
   pt_out_data, u_pass.stage2_data_n   46     -73.4       pass-through stages at the middle
   u_ring_head.back_data               5      -50.0       ring back from partition 5 to the west
   ==================================  =====  ==========  ======================================
