.. ============================================================================
.. top-regions.rst : spine regions for the top's units
.. ============================================================================

============
top-regions
============

1 Runs
======

Three runs held the top's units to regions of the spine, on the netlist and
partition views of top-1. Only flops can be assigned, since the logic
carries no unit names; the logic follows its flops.

.. table:: Region runs

   ===============  ==================================================  ========  =====================================
   Run              Regions                                             WNS (ps)  Global route
   ===============  ==================================================  ========  =====================================
   top-1            none                                                -235.4    over adjusted capacity, tracks free
   top-regions-1    each egress's mux and stages under its partition,   -1105.3   953% near (555, 111) um, will not
                    first stage and upstream stage under its source,              close
                    allocators, return FIFO, pass-through, ring head
   top-regions-2    allocators, return FIFO, pass-through and ring      -462.3    222% near (380, 35) um, the return
                    head in a south band, upstream stage under each               band
                    partition
   top-regions-3    allocators at the middle, pass-through stages a     -332.4    finished with congestion, edges
                    fifth of the way in from each end                             without free tracks
   ===============  ==================================================  ========  =====================================

A fourth run with the allocators alone held at the middle gave -308.8 ps
and also finished with congestion; it is not kept in the table of runs.

2 Diagnosis
===========

With each egress's mux under its own partition, every source's 400-bit
channel runs the whole spine to six taps, which puts about 3,400 wires
across every cut of the spine, not only the middle one, and the 110 um
spine does not hold them at that density. The placer's single block at the
middle keeps the broadcast inside the block, so only seven channels in and
six out cross the cuts, and its congestion stays within the physical
tracks. Holding the return FIFO in a band 36 um tall made that band the
hot spot, and moving the pass-through out of the block lengthened its
middle stage past a cycle on placement-stage wires.

3 Decision
==========

The top is placed without regions (top-2), against the plan's layout of the
crossbar along the bus. The plan's crossbar and allocator placement should
be reviewed again with the congestion map of top-2: a spine of 110 um
carries the crossbar only as one block at the middle.

4 Correction
============

The diagnosis above assumed that a unit's logic follows its flops into a
region. It does not: the placer keeps every cell that is not a member out of
a region's box, so the logic of a region of flops is pushed round its border
(run closure-3). Regions that take the private input cones of their flops
place the allocators and the pass-through stages as planned
(``closure.rst``).
