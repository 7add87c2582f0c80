.. ============================================================================
.. port-1.rst : first partition netlist against the scan targets
.. ============================================================================

======
port-1
======

1 Run
=====

The first synthesized partition (71,038 cells, 35,880 flops, 2,324 clock
gates) was floorplanned at 61.94% utilization in a partition of
177.84 x 211.68 um, and placement stopped when the chains were stitched::

    stitch: 35880 flops on clk need more than 16 chains of 2000

2 Cause
=======

Sixteen chains of at most 2,000 flops hold 32,000 flops, and the netlist
has 35,880. The plan counted about 26,000 flops in a partition, 21,000 of
them in the tracker. The scan targets cannot both be met by this netlist:
either the flop count falls under 32,000 or the partition gets 18 chains or
more, which changes the scan ports of the interface specification.

3 Fix
=====

Stitching now goes on with longer chains and warns, so that placement and
the views for the top can proceed, and the floorplan check fails on the
chain length. The miss stays open until the RTL or the interface changes.

.. table:: Chains of the partition

   ======  ============  ==================  ===============
   Run     Flops         Chains x limit      Longest chain
   ======  ============  ==================  ===============
   port-1  35,880        16 x 2,000          not stitched
   port-4  35,804        16 x 2,000          2,238 (fails)
   ======  ============  ==================  ===============
