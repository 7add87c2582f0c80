.. ============================================================================
.. top-9.rst : first routed top with the whole-tree trunk
.. ============================================================================

=====
top-9
=====

1 Runs
======

Run top-8 took the top through the make flow with the trunk in front of a
tree that the tree builder made for the whole top (as trial run top-7),
against the views of port-11. Its detailed route after the repair on
extracted wires did not settle: the router went on for 20 minutes between
24 and 280 violations, and the run was stopped. Run top-9 routed the same
global route again with the routes after the repair bounded to 20 passes,
and the nets of the 27 violations then left were routed again from scratch
in one round, which left none. The final database, its GDS and the
sign-off run are those of top-9. Both runs used 8 threads, the flow's
scripts at the revision of this record and the partition's views of
port-11.

.. table:: Figures of top-9

   ====================================  ================================
   Figure                                top-9
   ====================================  ================================
   setup WNS at SS after the tree (ps)   -0.6
   hold WNS after the tree, SS / FF      -36.6 / -35.5
   tracks over the adjusted capacity,    18,452 on 10,027 edges, none
   first global route                    full
   setup WNS at SS, first global route   -123.1
   tracks over after repair              20,048 on 11,369 edges
   router violations, antennas           0, 0
   setup WNS / TNS at SS, routed         -186.5 / -107,949 ps
   setup WNS at FF, routed               +84.3 ps
   hold WNS routed, SS / FF              -54.1 / -34.0 ps
   cells, buffers                        139,655, 52,984
   utilization                           65.75%
   SLVT share of cells                   21.9%
   ====================================  ================================

Routed figures are read on extracted parasitics from
``reports/final_summary.txt`` and the routed check. The partitions' port
registers lie from +8.0 to +27.4 ps of the top's mean at its port
registers at SS and from -1.6 to +9.3 ps at FF, within the 30 ps bound.

.. figure:: top-9_route.png

   The routed top (run top-9). The spine's middle is shown in
   ``top-9_route_spine.png``.

2 Failing paths
===============

The worst setup paths run from the crossbar's output registers at the
middle of the spine to the outer partitions. The wire from the middle to
``u_port5`` is driven by one buffer over about 400 um::

    u_xbar.g_out[5].u_out.dst_data_n[74]/CLK      726.9
    load_slew73563/Y (BUFx4f)        79.3 fF      918.7
    rebuffer131733/Y (BUFx6f)                    1205.2   286.5 ps on one wire
    rebuffer38808/Y (BUFx6f)                     1399.4
    u_port5/xbar_dst_data[74]                    1410.1   slack -186.5
                                                          (the view's setup 91.4 ps)

Other failing groups are the partitions' crossbar sources into the first
crossbar stage (-133.7 ps from ``u_port1``), the return channel into the
return buffer (-92.7 ps from ``hb_ret_hdr``) and, for hold, the root ports
(``rp2_tx_ready`` into ``u_port2`` at -54.1 ps at SS), whose cause is
described in ``top-6.rst``.

At global route, a clock net of the allocator block still ran far from its
bounding box (a 7-sink net of 74 fF, and 205 ps to the next leaf buffer),
which clocked some allocator registers up to 300 ps late on global-route
wires. Routed and extracted, the top's port registers take their clock
from 664.2 to 805.9 ps at SS (mean 683.1 ps). How far the allocator's own
registers spread after routing was not read.

3 Next
======

- The crossbar outputs for the outer partitions need repeaters that the
  repair does not place on the crowded spine, or a register stage nearer
  their partition.
- The clock nets inside the allocator block should be routed first, on the
  upper layers with a non-default rule, so that global routing does not
  take them round the crowded middle.
- The root-port hold misses at the top need a longer common clock path or
  a lower insertion delay at the top (``top-6.rst``).

4 Not checked
=============

The results of this run at 4 threads, as CI runs it, differ in detail.
Flat timing across the levels runs in CI and its figures are in the CI
log, not here.
