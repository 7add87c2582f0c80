.. ============================================================================
.. closure.rst : placed timing closure at depth 11
.. ============================================================================

=======
closure
=======

1 Starting point
================

With ``POSTED_DEPTH`` at 11 and the complete RTL, the partition netlist has
61,069 cells and 29,778 flops, and the top's own logic 52,134 cells. Placed
at SS (port-5 and top-3), the partition missed by -36.3 ps and the top by
-99.5 ps, and the top's global route peaked at 146% of the adjusted capacity
at the spine's middle. The failing paths fell into the groups below.

.. table:: Failing groups of port-5 and top-3

   ======================================  =====  ==========  ==============================================
   Endpoints                               Count  Worst (ps)  Cause
   ======================================  =====  ==========  ==============================================
   ``rp_tx_data``, ``rp_tx_hdr``            many   -36.3       flop, then the output select, into a pin
                                                               that has a quarter of the period
   ``u_alloc_array.g_queue[].entry``       93     -99.5       from ``u_port0`` 410 ps of repeaters, then the
                                                               queue's decode and load select
   ``u_pass.stage2_data_n``                70     -92.1       stage flops spread over 160 um each, 715 um
                                                               apart at the worst bit
   ``pt_out_data``                         26     -29.5       stage 2 spread west of its place
   ======================================  =====  ==========  ==============================================

Synthesis also showed -304 ps on the hold-slot pick (a 14-bit lowest-one
chain into 110 loads), which placement repair hid.

2 Fixes
=======

The fixes were judged at placement and global route, one run at a time
(closure-1 to closure-7 in the table of runs):

- The ``rp_tx_`` pins hang off the inverting outputs of registers that hold
  the complement, with no gate between.
- The next free pool slot is picked a cycle ahead and registered.
- The crossbar output keeps one copy of its last select stage for every 64
  bits, so the far muxes are reached from a flop.
- The pass-through stages are held at 0.343 to 0.363 and 0.808 to 0.828 of
  the core width in the spine's lower band, and their pins lie at 0.01 to
  0.14 of the west and east edges, below the crossbar's rows. Equal thirds
  failed the east segment by about 40 ps, because stage 2's flop drives the
  pins through a weak output.
- The top is placed routability-driven, which took the peak at the middle
  from 146% to under 134% of the adjusted capacity.
- The allocators sit in a region at the middle of the spine, next to the
  partitions. A region keeps every other cell out of its box, so a region of
  flops alone pushed the allocators' unnamed logic round its border
  (closure-3). The region now takes the private input cones of its flops.
- Setup repair runs after the first design repair and before the scan
  stitch, and once more after legalization with buffers only. Inverters are
  barred there because repair after the stitch had put inverter pairs into
  the chains.

A plain input register for each source's request was judged and not made.
It moves the queue write to A+12, and the grant stays at A+12 only if the
allocator grants straight from that register, which puts the request decode
in front of the allocation loop, already the top's longest path. Otherwise
the request credit loop grows from four cycles to five with four credits,
and one-flit writes run at four in five cycles.

3 Result
========

The main line of this revision (port-6 and top-4, with the functional fixes
of the same revision) gives the figures below, read from
``reports/place_summary.txt`` of each level.

.. table:: Placed timing at SS, before and after

   ============================  ==========  ==========  =========  =========
   Figure                        port-5      port-6      top-3      top-4
   ============================  ==========  ==========  =========  =========
   WNS (ps)                      -36.3       +24.8       -99.5      +17.2
   TNS (ps)                      -149        0           -6,010     0
   WNS before repair (ps)        -36.3       +10.2       -99.5      -62.0
   WNS on global routes (ps)     not read    +25.2       not read   -28.6
   TNS on global routes (ps)     not read    0           not read   -1,923
   hold on ideal clocks (ps)     -9.9        -8.1        -7.3       -9.6
   utilization                   63.8%       64.2%       64.5%      64.9%
   ============================  ==========  ==========  =========  =========

The router reports 25,087 tracks over the adjusted capacity on 23,420 edges
of the top, every one with free tracks, and 24 tracks on 23 edges of the
partition. The floorplan check passes at both levels, and every scan flop
is on a chain of at most 2,000 (16 chains a level).

4 Open
======

On global-route parasitics the top still misses by -28.6 ps, in the
allocation loop (``u_alloc_array.g_source[].up_credit``, 16 to 17 levels
of logic), which needs a repair after global routing or a shorter loop in
the RTL. Hold is read on ideal clocks and not repaired at this stage.
Nothing is routed in these runs.
