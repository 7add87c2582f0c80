.. ============================================================================
.. top-22.rst : closure trials after the whole sign-off run on top-21
.. ============================================================================

======
top-22
======

1 Runs
======

While the whole sign-off run on top-21 went on, five trial layouts were
made from top-21 and port-19 to read what keeps the top's setup from
closing. None was adopted: the layout that the flow builds stays top-21,
on which the whole sign-off run was made (``signoff-excerpts.rst``). The
changes are given in full below, so that each run can be made again from
the revision of this record. Every run used 4 threads and was made by
``make gds views pictures``.

.. table:: Trial runs

   ========  =====================================================================
   Run       Change
   ========  =====================================================================
   top-22    top-21; the repair on extracted wires after routing keeps 10 ps of
             setup slack, in setup and hold repair alike (section 2)
   port-20   port-19; root-port inputs with 390 ps of outside delay and a hold
             margin of 25 ps, in place of 330 ps and 60 ps (section 3)
   top-23    top-22 with port-20
   top-24    top-23; the top's own clock tree built with a skew bound of 40 ps
             (section 4)
   top-25    top-22; design repair on the extracted wires before the timing
             repair (section 5)
   top-26    top-24 and top-25, with the partitions leading the top's tree by
             4 ps at FF in place of 12 ps (section 6)
   ========  =====================================================================

The changes, as lines of the flow's scripts and constraints:

- top-22: in the routing stage, ``repair_timing -setup -setup_margin
  $route_setup_margin`` and ``repair_timing -hold -setup_margin
  $route_setup_margin -hold_margin $route_hold_margin``, with
  ``route_setup_margin`` 10 at the top and the level's ``setup_margin``
  (0) in the partition.
- port-20: in both partition constraint files, ``set_input_delay
  -max 390`` and ``-min -25`` on the ``rp_rx_*`` and ``rp_tx_*`` inputs.
- top-24: ``-max_skew 40`` on the top tree's ``clock_tree_synthesis``.
- top-25: ``repair_design`` (with the level's wire length limit) after
  ``global_route -start_incremental`` in the routing stage.
- top-26: ``trunk_lead`` 4.

Figures are the flow's ``reports/final_summary.txt`` on extracted
parasitics, and the pins over the slew and load limits its
``reports/final_drv.txt``; top-26 stopped in its clock tree stage; endpoint lists come from a timing session on each routed
database with the level's functional constraints.

.. table:: Routed figures (ps)

   ========  ==========  ===========  =========  =========  ========  =======  ========
   Run       Setup SS    TNS SS       Hold SS    Hold FF    Cells     Router   Slew and
                                                                      DRC      load
                                                                               over
   ========  ==========  ===========  =========  =========  ========  =======  ========
   port-19   +0.9        0            +17.5      +1.9       93,045    0        0
   top-21    -32.2       -2,592       +37.9      +9.8       138,180   0        35
   top-22    -32.3       -1,233       +37.8      +9.8       138,088   0        35
   port-20   -6.0        -159         +14.6      +2.7       91,711    0        0
   top-23    -18.6       -1,379       +19.1      +6.6       143,243   0        4
   top-24    -5.8        -44          +13.3      -6.8       144,851   0        0
   top-25    -163.5      -2,689       +36.8      +10.3      138,209   0        3
   top-26    stopped     at the       clock      tree       --        --       --
   ========  ==========  ===========  =========  =========  ========  =======  ========

2 Hold repair and setup
=======================

Top-21 misses setup at SS at 282 endpoints in sign-off's slack run. Apart
from the root ports (section 3), the largest group was the return
channel's input register, 227 endpoints up to -12.9 ps, whose paths from
``hb_ret_data`` and ``hb_ret_hdr`` carried up to three HB delay cells,
200 ps at SS in all:

::

    hb_ret_hdr[47] (in)                     1116.78
    hold80920/Y (HB1xp67_ASAP7_75t_L)       1145.32
    input37493/Y (BUFx2_ASAP7_75t_L)        1185.94
    hold48814/Y (HB4xp67_ASAP7_75t_L)       1276.65
    hold48815/Y (HB4xp67_ASAP7_75t_L)       1357.32
    u_ret.in_beat[303]$_DFF_P_/D            slack -0.12

The hold repair on extracted wires pads up to zero setup slack, and the
routes that join the new cells then leave a few ps missing. With 10 ps
kept in that repair (top-22) the input register's misses fell from 227
endpoints to 9, and the TNS from -2,592 ps to -1,233 ps. The same margin
in the hold repairs of the clock tree and global route stages, where many
paths still miss setup by estimate, left hold unrepaired: -65 ps at SS
and -93 ps at FF after global route, and that variant was stopped there.

3 Root-port inputs
==================

The partition's root-port inputs carry hold padding for the margin of
60 ps, up to nine buffers on ``rp_rx_hdr[91]``, and on port-19 they keep
31 ps of hold at FF beyond it. At the top, the same inputs met hold at FF
by 37 to 54 ps on top-21, while ``rp0_tx_ready`` missed setup by 32 ps.
Port-20 moves 60 ps of that from hold to setup. On top-23 every root-port
input meets setup (``rp0_tx_ready`` +0.4 ps) and hold at FF, by 6.1 ps
at the least (``rp5_rx_hdr``), so about 25 ps of margin is left there to
move. The partition itself then missed its own budget by 6.0 ps on
77 ``xbar_dst_data`` and 12 ``xbar_dst_hdr`` inputs, whose quarter-period
budget the change did not touch: its synthesis and placement moved.

4 The top's tree
================

On top-23 the worst setup paths ran between the allocator's queues. The
top's tree clocked them from 681 to 833 ps at SS; a queue register
clocked 146 ps late, behind a leaf buffer of 116 ps, launched a path that
missed by 18.6 ps. The tree builder spends skew on data paths unless a
bound is given. With ``-max_skew 40`` (top-24) the tree's own skew was
30.5 ps, and setup at SS missed by 5.8 ps on 17 endpoints, the
root-port outputs of ``u_port5``, ``u_port4`` and ``u_port1`` and one
``hb_ret_tag`` input. Hold at FF then missed by 6.8 ps on 124 root-port
outputs of ``u_port2``, ``u_port3`` and ``u_port0``.

The root-port outputs of top-24, worst over each group's bits:

.. table:: Root-port outputs of top-24 (ps)

   ==============  ===========  ===========  ======
   Pins            Hold FF      Setup SS     Sum
   ==============  ===========  ===========  ======
   rp0_tx_data     -4.5         +25.2        +20.7
   rp1_tx_data     +4.4         -2.7         +1.7
   rp2_tx_data     -6.5         +1.6         -4.9
   rp3_tx_data     -6.5         +2.4         -4.1
   rp4_tx_data     +4.7         -4.9         -0.2
   rp5_tx_data     +13.0        -6.1         +6.9
   ==============  ===========  ===========  ======

Where the sum is negative, no shift of a partition's clock can meet both.
Inside the partition each output is driven through logic after its
register: ``u_egress.u_out.show_one`` selects through an inverter with a
fanout of 11 and a 146 ps slew, and the short path from ``out_beat``
takes five hold buffers after the same gate. The spread between the
output's longest path at SS and its shortest at FF is what the top's
window cannot hold.

5 Design repair after routing
=============================

The sign-off run on top-21 fails the slew limit on 54 pins at SS and the
load limit on one. The flow's own report shows the same 35 pins over from
global route on. The worst are single long wires from weak drivers, each
new in a repair: a BUFx2 driving 60 um, a partition pin driving 208 um to
a hold cell, an HB4 hold cell at (569.2, 92.6) driving 90 um down to
``u_up3.hb_data[26]`` at (547.6, 2.2). The cells of the repairs are
placed where the crowded middle of the spine leaves room, away from their
nets. Design repair on the extracted wires (top-25) found 48 slew and one
load violation and inserted 96 buffers, and their placement made longer
wires again: three pins over, and setup at SS -163.5 ps at
``u_xbar.stage1_data[1093]``.

6 Clock lead
============

Top-26 asked the partitions to lead the top's tree by 4 ps at FF and by
at least 12 ps at SS. The inner partitions lead by 27 ps at FF and 40 ps
at SS, and a delay buffer takes
about 9 ps at FF and 15 ps at SS, so no count of buffers meets both; the
balance stopped after its ten rounds.

7 Next
======

- Keep a setup margin in the hold repair after routing (top-22).
- Move the root-port inputs' spare hold margin to setup (port-20), and
  close the partition's crossbar inputs again with it.
- Bound the top tree's skew (top-24).
- Drive the root-port outputs straight from a register, or from a gate
  whose inputs all come from registers next to it, so that their
  longest and shortest paths lie close; until then the top's window at
  ``u_port2`` and ``u_port3`` is negative.
- Keep room for the repairs' cells in the spine's middle, or place them
  by their nets, before design repair runs on the routed database.

8 Not run
=========

No sign-off run was made on any trial layout, and none went through the
flow's routed check or flat timing.
