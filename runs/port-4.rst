.. ============================================================================
.. port-4.rst : partition placement of the second netlist
.. ============================================================================

======
port-4
======

1 Run
=====

The second partition netlist (71,339 cells, 35,804 flops, 2,313 clock gates)
took a partition of 177.84 x 211.68 um at a starting utilization of 61.94%.
After placement and repair the cells, taps and macros fill 64.15% of the
core, global routing leaves 16 tracks over the adjusted capacity on 15 edges
(each with free tracks), and the scan enable has a tree of 691 buffers to
its 37,958 pins. The picture of this run is not kept.

The SRAMs and pins stand as planned: the ingress buffer at the middle of the
west edge, the tables in one column west of the centre line and north of
the middle, the hold buffer in the north-east corner under the ``rp_tx_`` pins,
and no macro in the south-east quarter. The tracker's flops centre at
(100, 95) um and spread into the west half, since at 26,000 flops they need
about 15,000 um2 at this utilization, more than the east half offers.

2 Failing paths
===============

The failing endpoints by group are listed below, worst first.

.. table:: Failing endpoints of port-4

   ==================================  =========  ==========  =================================
   Endpoints                           Count      Worst (ps)  Cause
   ==================================  =========  ==========  =================================
   rp_tx_data, rp_tx_hdr               384        -127.1      output taken behind a select
   rp_tx_valid, _sop, _eop             3          -99.3       as above
   u_egress.w_valid                    1          -24.6       16 levels of logic
   u_egress.u_hold (write address)     11         -19.2       logic and 70 ps of fanout wire
   u_egress.w_idx, u_feed, ctx_keep    9          -10.5       logic
   u_ingress.rx_valid_q                1          -3.9        logic
   scan_out                            1          -2.2        functional timing of a scan pin
   ==================================  =========  ==========  =================================

The worst path leaves a register through the select of the output stage
before it reaches the pin::

    u_egress.u_out.ready_q$_DFF_P_/CLK -> ... -> rp_tx_data[170] (out)   slack -127.1

The partition owns a quarter of the period (163 ps after uncertainty) from
clock to pin, which a x1 scan flop and one select already use up. The
output stage must drive rp_tx_* straight from flops, with the hold state
on the input side of those flops. No floorplan change reaches this path.

The write address of the hold buffer spends 540 ps in logic before a net of
48 fF reaches the eight macros of the two stacks; a register next to the
buffer's channels for the address and enable removes both parts.

3 Not checked
=============

Hold is read on ideal clocks only. The chains fail the length limit
(port-1). Nothing is routed.
