.. ============================================================================
.. port-8.rst : partition output stage and root-port hold
.. ============================================================================

======
port-8
======

1 Runs
======

Runs port-8 to port-11 take the partition from synthesis to its hand-off
views with the new output stage of the egress, in which two output
registers take turns at the ``rp_tx_`` pins and ``rp_tx_ready`` reaches
only the D pins of 54 select and valid flops. They differ in the hold
margin kept on the root-port pins and in the cells that hold repair may
use.

.. table:: Partition runs with the new output stage

   ========  ==============================  ==========  ===========  ==========  ==========  ======
   Run       Change                          Setup SS    TNS SS       Hold SS     Hold FF     DRC
                                             (ps)        (ps)         (ps)        (ps)
   ========  ==============================  ==========  ===========  ==========  ==========  ======
   port-7    former output stage             -48.1       -3,046       +13.6       +1.2        0
   port-8    new stage, HB cells, 50 ps      -67.1       -46,042      -50.4       -58.2       0
             root-port hold margin
   port-9    as port-8, 25 ps margin         -68.0       -43,617      -16.0       -25.7       0
   port-10   as port-8, no margin            -46.7       -21,478      +3.9        -0.5        0
   port-11   as port-10, buffers alone for   -39.0       -14,746      +7.1        +0.7        0
             hold
   ========  ==============================  ==========  ===========  ==========  ==========  ======

Figures are read on extracted parasitics from ``reports/final_summary.txt``.
Port-11 has 88,634 cells, 19,028 of them buffers, at 69.98% utilization,
and 18 tracks over the adjusted capacity on 18 edges at global route.

2 Root-port hold margin
=======================

At the top, the root-port pins of the partition are checked for hold
against a register of the top's own tree, whose clock path shares only
the root buffer with the partition's (run top-6). Runs port-8 and port-9
kept part of that as hold margin inside the partition. The hold padding
then landed on the same input paths that the quarter-period budget already
binds, because the port registers are clocked on both sides of the mean
arrival that the budgets count from::

    rp_rx_data[102] (in)                     823.8   input delay 555.5 from the mean
    hold19155/Y  (HB2xp67)                   865.7
    hold12557/Y  (HB3xp67)                   924.4
    hold12558/Y  (HB1xp67)                   952.8
    input8228/Y  (HB2xp67)                   995.5
    u_ingress.rx_data_q[102]/D               995.6   slack -68.0 (port-9, SS)

The margin was taken out again (port-10). The partition cannot carry the
top's derate loss within its budget, and the top's hold at the root ports
stays open.

3 Hold cells
============

The HB delay cells take 12.2 ps at FF and 28.3 ps at SS (HB1xp67 in the
path above), a ratio of 2.3, against about 1.6 for a buffer. A path that
needs hold padding at FF and has a tight setup budget at SS therefore
loses more with them. Port-11 pads with buffers alone and gains 7.7 ps of
WNS over port-10.

4 Failing paths of port-11
==========================

Every failing endpoint at SS is a root-port path, at ``rp_tx_ready`` into
the select flops and from the select flops to the ``rp_tx_`` pins::

    rp_tx_ready (in)                         844.8   input delay from the mean
    rebuffer5277/Y (BUFx5)                   903.0   fanout 12
    _070822_/Y (AO221x1)                     945.8
    u_egress.u_out.show_zero[7]/D            976.3   slack -39.0

    u_egress.u_out.show_zero[3]/CLK          288.8   10 ps after the mean
    show_zero[3]/QN (SDFHx1)                 350.9
    rebuffer11287/Y (BUFx6f)                 388.9   fanout 19
    _062732_/Y (AO22x1)                      416.8
    output9259/Y (BUFx3)                     441.8
    rp_tx_data[48] (out)                     442.5   slack -38.1

The logic on either path is about 130 to 155 ps. The 5% derates on the
partition's own tree of about 270 ps at SS, and the port registers'
distance from the mean arrival, take the rest of the 163 ps left by the
budget and the setup uncertainty.

5 Next
======

The port registers of the root ports should be clocked from a branch of
their own near the mean arrival, and the common part of their clock path
with the mean register made longer. The input path's select fanout can be
split further (``SLICE`` = 8) if the output side gains the time back.
