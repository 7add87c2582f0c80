.. ============================================================================
.. top-2.rst : top placement of the second netlist
.. ============================================================================

=====
top-2
=====

1 Run
=====

The second top netlist (50,647 cells of its own, 19,725 flops, 56 clock
gates) was placed without regions, with the partition views of port-4. The
die is 1126.08 x 324.00 um (3.48:1), the channels 9.94 um and the spine
110.02 um. WNS is -286.4 ps and TNS -16,306 ps. Global routing puts 141,224
tracks over the adjusted capacity on 91,010 edges, each with free tracks.
The floorplan check passes at this level. The pictures are
``top-2_place.png``; the picture of the spine is not kept.

2 Failing paths
===============

.. table:: Failing endpoints of top-2

   ==================================  =====  ==========  ======================================
   Endpoints                           Count  Worst (ps)  Cause
   ==================================  =====  ==========  ======================================
   scan_out, partitions' scan_in       95     -286.4      scan pins timed in the functional mode
   u_alloc_array.g_queue               77     -97.1       request from u_port0 to the allocators
   u_ring_head.back_data, back_valid   9      -95.5       ring back from u_port5's east edge to
                                                          the head at the west edge, one cycle
   pt_out_data                         64     -83.6       second pass-through stage to the east
                                                          pins
   u_pass.stage2_data_n                29     -64.4       stage to stage across the spine
   u_up0.credit                        1      -23.0       credit pin of partition 0
   ==================================  =====  ==========  ======================================

The scan ports carry the partitions' chains to the middle of the south
edge, up to 560 um away, and are timed in the functional mode against the
pin budgets::

    u_port5/scan_out[15] (acs_port)   158.2 ps
    scan_out[95] (out)                705.1 ps    slack -286.4

In that mode scan_en is 0 and the pins carry nothing, so the constraints
can time them in the shift mode alone, with that reason written.

The ring returns from u_port5's ``ring_out_`` on the east edge to the head on
the west edge, about 1,100 um, in one cycle (122.7 ps from the partition's
clock to its pin, slack -95.5 ps). The RTL needs a register stage on that
return, or the head must move east.

The request queue of each source sits with the allocators, which the
placer put at x = 661 um, 98 um east of the middle; from u_port0 a request
crosses 580 um and then passes the queue's logic in the same cycle (slack
-97.1 ps). Part of it is placement-stage repeaters (BUFx2 for slew
only), which timing repair later replaces.

The pass-through's stages were placed near the middle; its input and output
segments each have 388 ps for about 560 um, which placement-stage wires do
not make.

3 Not checked
=============

Hold is read on ideal clocks only, and nothing is routed. The own cell count
(50,647) is over the ceiling of 46,000 in the top's limits.
