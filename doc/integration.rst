.. ============================================================================
.. integration.rst : placing the Loftus-ACS unit in the I/O die
.. ============================================================================

==============================
Loftus-ACS integration notes
==============================

1 Placement
===========

The unit is handed off as one hard block, ``acs_top``, which the I/O die
places twice. Each instance serves its own six root ports, its own host
bridge channels, a segment of the fabric's memory-return bus and a register
ring. Nothing is shared between the two instances, and their pins carry the
same names. The block holds six ``acs_port`` partitions in one row along its
north edge and the spine of the top's own logic along its south edge.

The sizes below come from the routed layouts of the run table, top-44 for
the unit and port-28 for the partition.

.. table:: Block sizes

   ==============  ======================  ===========  ===========================
   Block           Size (um)               Area (um2)   Contents
   ==============  ======================  ===========  ===========================
   ``acs_top``     1,167.552 x 332.640     388,375      six partitions, the spine
   ``acs_port``    184.752 x 205.200       37,911       21 SRAM macros
   ==============  ======================  ===========  ===========================

The layout view blocks every layer from M1 to M9 over the whole outline, so
the die routes around each instance and joins it only at its pins. The
partitions stand inside the unit on a grid of 0.576 um by 0.192 um, which
keeps their pins on the tracks of the unit's routing layers. The die should
place each instance on the same grid relative to its own track origin. The
unit was checked in orientation N only. A mirrored instance moves the
pass-through and the ring to the other edges and has not been through
sign-off.

2 Pins
======

Every signal pin is a rectangle on the block's edge, 0.384 um deep. Pins on
the north and south edges alternate between M3 and M5, and pins on the west
and east edges between M4 and M6. The pins of each interface are listed
below by edge (run top-38). Spans are measured along the edge, from the west
end for the north and south edges and from the south end for the west and
east edges, to the centres of the outermost pins.

.. table:: Signal pins of acs_top

   =============================================  ======  ==========  =====  ======================
   Pins                                           Edge    Layers      Count  Span (um)
   =============================================  ======  ==========  =====  ======================
   ``rp<i>_rx_*``                                 north   M3, M5      2,328  8.412 to 1,066.617
   ``rp<i>_tx_*``                                 north   M3, M5      2,328  100.812 to 1,158.993
   ``hb_up<i>_*`` except ``hb_up<i>_credit``      south   M3, M5      2,412  8.364 to 1,023.129
   ``hb_up<i>_credit``                            south   M3, M5      6      575.580 to 581.445
   ``hb_ret_*``, ``hb_ready``, ``hb_epoch``       south   M3, M5      415    455.436 to 536.988
   ``scan_in``, ``scan_out``, ``scan_en``         south   M3, M5      225    538.332 to 574.380
   ``rst_n``                                      south   M5          1      560.316
   ``clk``                                        south   M5          1      583.788
   ``pt_in_*``                                    west    M4, M6      577    3.372 to 46.524
   ``ring_*``, its clock and reset                west    M4, M6      22     101.868 to 119.312
   ``pt_out_*``                                   east    M4, M6      577    3.372 to 46.524
   =============================================  ======  ==========  =====  ======================

The root-port pins of port i stand straight above partition i, and the
upstream pins of port i straight below it, with the exception of
``hb_up<i>_credit``. The six credit pins stand together in the middle of
the south edge, below the allocators that spend the credits. The credit
registers are placed next to the allocators, so a credit pin beside its
partition was up to 500 um from its register and missed setup. The spans
of ``hb_up<i>_*`` below leave the credit pins out, and the last column
gives the centre of each credit pin.

.. table:: Pin spans of each root port (um from the west end)

   ====  ======================  ======================  ======================  ===================
   Port  ``rp<i>_rx_*``          ``rp<i>_tx_*``          ``hb_up<i>_*``          ``hb_up<i>_credit``
   ====  ======================  ======================  ======================  ===================
   0     8.412 to 93.177         100.812 to 185.553      8.364 to 49.689         575.580
   1     203.100 to 287.865      295.500 to 380.241      203.052 to 244.377      576.765
   2     397.788 to 482.553      490.188 to 574.929      397.740 to 439.065      577.932
   3     592.476 to 677.241      684.876 to 769.617      592.428 to 633.753      579.105
   4     787.164 to 871.929      879.564 to 964.305      787.116 to 828.441      580.284
   5     981.852 to 1,066.617    1,074.252 to 1,158.993  981.804 to 1,023.129    581.445
   ====  ======================  ======================  ======================  ===================

The meaning of every pin is given in the Loftus-ACS interface
specification, section 3.

3 Clocks
========

The unit has two clocks. ``clk`` enters at the middle of the south edge and
drives the core clock of the spine and of all six partitions. ``ring_clk``
enters on the west edge and drives the ring head alone. In the shift mode
both pins carry the scan clocks.

.. table:: Clocks at the pins

   ==============  ==========  ========  ================================
   Pin             Mode        Period    Clock (SDC name)
   ==============  ==========  ========  ================================
   ``clk``         func        740.7 ps  ``core_clk``, 1.35 GHz
   ``ring_clk``    func        10 ns     ``ring_clk``, asynchronous
   ``clk``         shift       10 ns     ``scan_clk``
   ``ring_clk``    shift       10 ns     ``scan_ring_clk``
   ==============  ==========  ========  ================================

``core_clk`` may run from 250 MHz to 1.35 GHz and ``ring_clk`` at up to
100 MHz.

The insertion delay from each clock pin to the registers behind it is given
below, as the shortest and longest clock paths of the timing views (run
top-38), for either edge at the pin with the least input slew of the view.
The views were written with the unit's 5% OCV derates in force. The setup
and hold arcs of the inputs carry them, since they are timing checks inside
the unit. The clock paths and the clock-to-output arcs carry none, so the
die's own derates apply to them as to its cells.

.. table:: Insertion delay at the clock pins, shortest to longest (ps)

   ==============  ==============  ==============  ==============
   Pin             SS              TT              FF
   ==============  ==============  ==============  ==============
   ``clk``         542.9 to 705.0  438.3 to 549.3  379.9 to 474.6
   ``ring_clk``    186.3 to 255.5  152.1 to 203.7  134.4 to 176.6
   ==============  ==============  ==============  ==============

The registers that face the unit's ports are clocked 578.4 to 643.2 ps after
the edge at ``clk`` at SS, 598.5 ps on average, and 393.8 to 451.4 ps at FF,
411.7 ps on average (routed check of top-38). The partitions' port registers
are within 22.3 ps of that average at SS and 20.1 ps at FF.

4 Port budgets
==============

Each interface has a budget outside the unit, counted from the mean clock
arrival at the unit's port registers, as listed below. The minimum outside
delay is 0 on every interface, so the die's registers that launch into the
unit must be clocked no earlier than the unit's port registers. The die's
clock tree must therefore be balanced to the insertion delays of section 3.

.. table:: Outside delay of each interface

   ==========================================  ==========  ============  ==============
   Interface                                   Clock       func          shift
   ==========================================  ==========  ============  ==============
   ``rp<i>_rx_*``, ``rp<i>_tx_*``              core_clk    300 ps        4 ns
   ``hb_*``                                    core_clk    370 ps        4 ns
   ``pt_in_*``, ``pt_out_*``                   core_clk    330 ps        4 ns
   ``ring_in_*``, ``ring_out_*``               ring_clk    4 ns          4 ns
   ``scan_en``, ``scan_in``, ``scan_out``      core_clk    300 ps        4 ns
   ``rst_n``, ``ring_rst_n``                   none        740.7 ps      740.7 ps
   ==========================================  ==========  ============  ==============

In the functional mode the setup of ``scan_in`` and ``scan_out`` is not
checked, since they carry data only in the shift mode, and their hold is.
Chain 111 and the ring take ``ring_clk`` (``scan_ring_clk`` in the shift
mode). The reset pins are bounded by a maximum delay to their
synchronizers, without clock latency and without a hold check.

Inside the unit the partitions' root-port pins are timed with 397 ps of
outside delay at the inputs and 377 ps at the outputs, with a hold margin
of 30 ps at the inputs and 60 ps at the outputs. These budgets cover the
north band's buffers and wires and are the unit's own concern. The die sees
only the top's budgets above.

The timing views turn these budgets into arcs at the pins. The table below
gives the worst arc of each interface, in ps from the edge at the clock pin
(run top-38), at the least input slew of the view. A setup of -250.2 ps
means that the data may reach the pin up to 250.2 ps after the edge at
``clk``, because the port registers are clocked later than the pin. Outputs
give the clock-to-output delay at the smallest load of the view.

.. table:: Worst arcs of the timing views at the pins (ps)

   ================================================  ===========  ===========  ================
   Pins                                              Setup at SS  Hold at FF   Output, SS max,
                                                                               FF min
   ================================================  ===========  ===========  ================
   ``rp<i>_rx_*`` inputs                             -250.2       363.9
   ``rp<i>_rx_ready``                                                          801.8, 497.1
   ``rp<i>_tx_*`` outputs                                                      863.4, 483.2
   ``rp<i>_tx_ready``                                -228.3       364.5
   ``hb_up<i>_*`` outputs                                                      857.2, 452.9
   ``hb_up<i>_credit``                               -300.4       347.8
   ``hb_ret_*`` inputs                               -299.3       356.3
   ``hb_ret_credit``, ``hb_ready``, ``hb_epoch``                               826.0, 464.1
   ``pt_in_*``                                       -270.3       322.6
   ``pt_out_*``                                                                898.6, 520.9
   ``ring_in_*`` inputs                              148.1        117.6
   ``ring_in_ready``, ``ring_out_*``                                           747.0, 244.3
   ================================================  ===========  ===========  ================

``rp<i>_tx_ready`` leaves the least time after the edge, and its path into
partition 0 holds the top's least hold slack at FF, 9.6 ps. The top's least
setup slack at SS, 5.1 ps, is on a path within the spine (section 9). The
views hold the unit's timing as routed.

5 Resets
========

Both resets are low active. They may be asserted at any time, without
reference to a clock, and are released inside the unit through two-stage
synchronizers on both clocks. No port accepts a transfer while the logic
behind it is in reset. What each reset clears is given in the Loftus-ACS
specification, section 6.1.

.. table:: Resets

   ==============  ==================  =========================================
   Pin             Least low           Ready again
   ==============  ==================  =========================================
   ``rst_n``       4 ``ring_clk``      top 4 and partitions 5 ``core_clk``
                   periods (40 ns at   cycles after the release, ``hb_ready``
                   100 MHz)            high once the credits may flow
   ``ring_rst_n``  4 ``ring_clk``      ring side 2 ``ring_clk`` cycles after
                   periods (40 ns at   the release, ``ring_out_up`` high once
                   100 MHz)            the ring path takes commands
   ==============  ==================  =========================================

The least length is four periods of ``ring_clk``, because either reset must
reach both sides of the ring head's clock crossing. The derivation is in the
Loftus-ACS specification, section 6.2. Each reset pin is timed as section 4
gives. ``ring_out_up`` rises 7 to 9 ``ring_clk`` cycles after the release of
the later reset.

The ports follow ``rst_n`` at the ``core_clk`` edges below, counting the
first edge after the pin changes as the 1st. Each edge comes one edge later
where the synchronizer's first stage misses the pin's edge.

.. table:: Port edges after a change of rst_n

   ======================  ========================  ==========================
   Port                    Sampled low, after the    First sampled high, after
                           pin falls                 the release
   ======================  ========================  ==========================
   ``hb_ready``            from the 6th edge         at the 6th edge
   ``rp<i>_rx_ready``      from the 7th edge         at the 7th edge
   ``rp<i>_tx_valid``      from the 7th edge
   ======================  ========================  ==========================

6 Power
=======

The unit has one supply, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF),
and ground VSS. Both are pins on M9 only, straps of 1.6 um that run north
to south over the whole height at a pitch of 8 um, 145 for VDD and 146 for
VSS. The straps of VDD and VSS alternate 4 um apart. The unit's drop
analysis feeds it at 464 bump positions on M9, 232 for each net in 29
columns and 8 rows, on a grid of 40 um for each net with pads of 16 um. The
VSS grid is offset from the VDD grid by 20 um to the east and north
(run top-38). The die must feed the unit at these positions, or the unit's
drop has to be measured again.

The specification limits the static drop to 2.5% on each rail, measured
from the unit's bumps and shared between the levels as listed below. The
die inherits the whole 2.5% as the unit's share of its own budget. Its drop
up to the bumps comes on top and is the die's to budget.

.. table:: Static drop share at 0.63 V

   ==============  =====  ========  ===========================
   Level           Share  Drop      Measured, VDD / VSS
   ==============  =====  ========  ===========================
   partition       0.7%   4.4 mV    0.65% / 0.65% (port-27)
   top             1.8%   11.3 mV   1.21% / 1.13% (top-44)
   unit            2.5%   15.8 mV   1.86% / 1.78%
   ==============  =====  ========  ===========================

The partition's figures come from sign-off's whole run on port-27, at
189.13 mW for the partition on the workload's steady window, with the
SRAMs' power as their Liberty gives it. The top's come from sign-off's
power and drop checks on top-44 with the views of port-28, at 1,272 mW for
the unit at TT, and the unit's sum is that of ``scripts/ir_budget.py`` over
both runs. The partition's drop has not been read on port-28, whose RTL
differs from port-27's only in the fence's count. Power and drop are
estimates (section 9).

7 Scan
======

The unit has 112 scan chains, and each chain has a port pair of its own.
Chains never leave a level or a clock domain. They are listed below with
their lengths (runs port-28 and top-44).

.. table:: Scan chains

   ============================  ========  ============  ============  ==============
   Ports                         Chains    Level         Clock         Flops a chain
   ============================  ========  ============  ============  ==============
   ``scan_in[16i+15:16i]``       16 each   partition i   ``clk``       1,978 or 1,979
   ``scan_in[110:96]``           15        top           ``clk``       942 or 943
   ``scan_in[111]``              1         top           ``ring_clk``  185
   ============================  ========  ============  ============  ==============

Each chain leaves on the ``scan_out`` bit of the same index.

In the shift mode ``scan_en`` is held at 1, both clocks run at 100 MHz and
every clock gate is open. The longest chain takes 1,979 shift cycles, about
19.8 us at 100 MHz. The functional timing views keep arcs to ``scan_out``
whose setup the functional constraints exempt, because a view cannot carry
an exception that ends at a pin, so the die should time the scan pins with
the shift mode's constraints alone.

8 Latency
=========

A direct peer posted write takes at most 21 cycles of ``core_clk`` from the
acceptance of its header at ``rp<i>_rx`` to its acceptance at ``rp<j>_tx``,
without contention. The pass-through delivers ``pt_in`` on ``pt_out``
exactly two cycles later and keeps that latency through a core reset.

Both latencies were measured by the bench in run A, the workload, as listed
below. The worst lone write of every pair of ports took exactly 21 cycles,
the farthest pairs included, so the latency does not depend on the pair.

.. table:: Latencies measured in bench run A

   ==============================  ==========  ==========  =====================
   Path                            Least       Most        Checked
   ==============================  ==========  ==========  =====================
   direct peer posted write,       21 cycles   21 cycles   every pair of ports,
   worst of each pair                                      spread 0 cycles
   pass-through                    2 cycles    2 cycles    87,192 beats
   ==============================  ==========  ==========  =====================

The bench runs are those of the Loftus-ACS design review, section 3.1. The
split of the 21 cycles between the levels is given in the Loftus-ACS
interface specification, section 7.

9 Estimates
===========

The kit gives the SRAM macros a typical view only, which the slow and fast
analyses share with a derate. Every figure that rests on it is an estimate.
All 126 macros sit in the partitions, so this covers the partition's own
timing (port-28 meets setup at SS by 0.4 ps and hold at FF by 4.1 ps), the
power of both levels and the static drop of section 6. The timing views'
arcs at the pins do not pass through an SRAM, because every partition port
is registered, but the partition's clock tree drives the SRAMs' clock pins,
so the insertion delays of section 3 depend on their typical load.

The kit has no layout for the SRAM macros either. The GDS of both levels
holds an empty cell for each of the five SRAM masters, which the die must
replace with the layouts of the memory release before its own DRC and LVS.
Sign-off's LVS traced the unit's metal and vias to the cells' pins and
extracted no device.

The unit is not signed off. The routed check of port-28 passes every class
in both modes at both corners, with setup at SS by 0.4 ps and hold by
17.7 ps at SS and 4.1 ps at FF. So does the routed check of top-44, with
setup at SS by 4.8 ps, hold by 34.8 ps at SS and 10.6 ps at FF, the
partitions' port registers within 13.5 ps of the top's mean at SS and
13.4 ps at FF (limit 30 ps), no router DRC violation and 10.4% of its cells
SLVT. Both checks read the scan-enable trees with ``scan_en`` free and find
no pin of either level over the slew or load limit.
Sign-off's whole run on port-28 had passed every check that it had
finished but its RTL check when this revision was made, slack with setup at
SS by 0.2 ps and hold by 3.2 ps among them, and was stopped before its
verdict. Sign-off's slack and
electrical checks pass on top-44, with setup at SS by 5.9 ps and hold by
6.2 ps. The
unit misses its area goal, 388,375 um2 against 350,000 um2, because the
partitions start at the required 62% utilization. Timed flat across both
levels (port-28 and top-44), which reads the port budgets against the mean
arrival of all registers, the unit meets setup at SS by 8.9 ps in the
functional mode and hold by 12.2 ps at SS and 6.9 ps at FF in both modes.

10 Views
========

Every view is written from the routed databases of both levels, in the
folders listed below.

.. table:: Hand-off views

   ================================  =============================================
   File in ``build/LEVEL/views/``    Content
   ================================  =============================================
   ``LEVEL.gds``                     layout, with the partitions' layout merged
                                     into the top's
   ``LEVEL.lef``                     layout abstract
   ``LEVEL.slow.lib``                timing view at SS, 0.63 V, 100 C
   ``LEVEL.typical.lib``             timing view at TT, 0.70 V, 25 C
   ``LEVEL.fast.lib``                timing view at FF, 0.77 V, 0 C
   ``LEVEL.v``                       routed netlist (the top's instantiates
                                     ``acs_port``, whose netlist completes it)
   ``LEVEL.spef``                    parasitics of the level's own wires
   ``LEVEL.func.sdc``                constraints of the functional mode
   ``LEVEL.shift.sdc``               constraints of the shift mode
   ================================  =============================================

Each timing view is written in a session that has loaded that corner alone,
so that the fast view holds the fast corner's clock-to-output delays and no
hold check at the level above is hidden. The constraints are read without
their ``set_driving_cell`` line, so that no input arc carries the delay of
the slow driving cell. The SDC files are written by the router from the
same constraints, with every port budget resolved to a clock and a
reference pin. The partition's abstract gives each supply strap on M6 as
segments of about 10.7 um, one under each VDD strap of the top's M7, for the
top's drop analysis. The top's abstract keeps its straps whole.

The commands below build the views. Each rebuilds what is out of date
first, from synthesis on.

.. table:: Make targets for the views

   ==========================  ================================================
   Target                      Result
   ==========================  ================================================
   ``make views``              the views of both levels
   ``make port-views``         the partition's views, which the top's clock
                               tree stage also reads
   ``make top-views``          the top's views, with the top's GDS
   ``make check-withdrawn``    the withdrawn 128x64 macro shown absent from the
                               set-up, every netlist, the placed and routed
                               designs and every view of both levels
   ==========================  ================================================

A stage runs again only when the content of one of its inputs changes. The
top's own layout never reads its views, so rebuilding them leaves the top's
route alone. The stage stamps hold the absolute path of the checkout, so a
build folder copied from another checkout runs every layout stage again.
For top-38 the top's GDS merge and its views took under four minutes.
