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

The sizes below come from the routed layouts of the run table, top-32 for
the unit and port-23 for the partition.

.. table:: Block sizes

   ==============  ======================  ===========  ===========================
   Block           Size (um)               Area (um2)   Contents
   ==============  ======================  ===========  ===========================
   ``acs_top``     1,164.096 x 332.640     387,225      six partitions, the spine
   ``acs_port``    184.176 x 205.200       37,793       21 SRAM macros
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
below by edge (run top-32). Spans are measured along the edge, from the west
end for the north and south edges and from the south end for the west and
east edges.

.. table:: Signal pins of acs_top

   =============================================  ======  ==========  =====  ======================
   Pins                                           Edge    Layers      Count  Span (um)
   =============================================  ======  ==========  =====  ======================
   ``rp<i>_rx_*``                                 north   M3, M5      2,328  8.412 to 1,063.449
   ``rp<i>_tx_*``                                 north   M3, M5      2,328  100.476 to 1,155.537
   ``hb_up<i>_*``                                 south   M3, M5      2,418  8.364 to 1,020.300
   ``hb_ret_*``, ``hb_ready``, ``hb_epoch``       south   M3, M5      415    454.092 to 535.404
   ``scan_in``, ``scan_out``, ``scan_en``         south   M3, M5      225    536.748 to 580.236
   ``rst_n``                                      south   M5          1      558.684
   ``clk``                                        south   M5          1      582.060
   ``pt_in_*``                                    west    M4, M6      577    3.372 to 46.524
   ``ring_*``, its clock and reset                west    M4, M6      22     101.868 to 119.312
   ``pt_out_*``                                   east    M4, M6      577    3.372 to 46.524
   =============================================  ======  ==========  =====  ======================

The root-port pins of port i stand straight above partition i, and the
upstream pins of port i straight below it, as listed below.

.. table:: Pin spans of each root port (um from the west end)

   ====  ======================  ======================  ======================
   Port  ``rp<i>_rx_*``          ``rp<i>_tx_*``          ``hb_up<i>_*``
   ====  ======================  ======================  ======================
   0     8.412 to 92.889         100.476 to 184.977      8.364 to 49.740
   1     202.524 to 287.001      294.588 to 379.089      202.476 to 243.852
   2     396.636 to 481.113      488.700 to 573.201      396.588 to 437.964
   3     590.748 to 675.225      682.812 to 767.313      590.700 to 632.076
   4     784.860 to 869.337      876.924 to 961.425      784.812 to 826.188
   5     978.972 to 1,063.449    1,071.036 to 1,155.537  978.924 to 1,020.300
   ====  ======================  ======================  ======================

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

The insertion delay from each clock pin to the registers behind it is given
below, as the shortest and longest clock paths of the timing views (run
top-32). The views were written with the unit's 5% OCV derates in force.
The setup and hold arcs of the inputs carry them, since they are timing
checks inside the unit. The clock paths and the clock-to-output arcs carry
none, so the die's own derates apply to them as to its cells.

.. table:: Insertion delay at the clock pins, shortest to longest (ps)

   ==============  ==============  ==============  ==============
   Pin             SS              TT              FF
   ==============  ==============  ==============  ==============
   ``clk``         524.1 to 710.3  422.4 to 558.5  369.3 to 482.2
   ``ring_clk``    160.2 to 231.6  129.9 to 183.0  114.2 to 157.7
   ==============  ==============  ==============  ==============

The registers that face the unit's ports are clocked 580.6 to 652.9 ps after
the edge at ``clk`` at SS, 599.8 ps on average, and 392.8 to 458.3 ps at FF,
412.1 ps on average (routed check of top-32). The partitions' port registers
are within 27.5 ps of that average at SS and 13.1 ps at FF.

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

The timing views turn these budgets into arcs at the pins. The table below
gives the worst arc of each interface, in ps from the edge at the clock pin
(run top-32). A setup of -230.8 ps means that the data may reach the pin up
to 230.8 ps after the edge at ``clk``, because the port registers are
clocked later than the pin. Outputs give the clock-to-output delay at the
smallest load of the view.

.. table:: Worst arcs of the timing views at the pins (ps)

   ================================================  ===========  ===========  ================
   Pins                                              Setup at SS  Hold at FF   Output, SS max,
                                                                               FF min
   ================================================  ===========  ===========  ================
   ``rp<i>_rx_*`` inputs                             -230.8       348.3
   ``rp<i>_rx_ready``                                                          803.1, 490.2
   ``rp<i>_tx_*`` outputs                                                      854.8, 474.3
   ``rp<i>_tx_ready``                                -184.2       346.7
   ``hb_up<i>_*`` outputs                                                      853.2, 443.4
   ``hb_up<i>_credit``                               -302.8       350.9
   ``hb_ret_*`` inputs                               -290.1       346.1
   ``hb_ret_credit``, ``hb_ready``, ``hb_epoch``                               802.1, 473.1
   ``pt_in_*``                                       -327.3       358.1
   ``pt_out_*``                                                                880.4, 480.1
   ``ring_in_*`` inputs                              152.5        109.8
   ``ring_in_ready``, ``ring_out_*``                                           715.3, 228.1
   ================================================  ===========  ===========  ================

``rp<i>_tx_ready`` leaves the least time after the edge, and the top misses
setup on the same paths (section 9). The views hold the unit's timing as
routed, misses included.

5 Resets
========

Both resets are low active. They may be asserted at any time, without
reference to a clock, and are released inside the unit through two-stage
synchronizers on both clocks. No port accepts a transfer while the logic
behind it is in reset. What each reset clears is given in the Loftus-ACS
specification, section 6.1.

.. table:: Resets

   ==============  ===========  =========================================
   Pin             Least low    Ready again
   ==============  ===========  =========================================
   ``rst_n``       40 ns        core side 4 ``core_clk`` cycles after the
                                release, ``hb_ready`` high once the
                                credits may flow
   ``ring_rst_n``  40 ns        ring side 2 ``ring_clk`` cycles after the
                                release, ``ring_out_up`` high once the
                                ring path takes commands
   ==============  ===========  =========================================

The least length is four periods of ``ring_clk``, because either reset must
reach both sides of the ring head's clock crossing. The derivation is in the
Loftus-ACS specification, section 6.2. Each reset pin is timed as section 4
gives.

6 Power
=======

The unit has one supply, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF),
and ground VSS. Both are pins on M9 only. Each is 145 straps of 1.6 um,
north to south over the whole height, at a pitch of 8 um, and the straps of
VDD and VSS alternate 4 um apart. The unit's drop analysis feeds it at 464
bump positions on M9, 232 for each net, on a grid of 40 um for each net
with pads of 16 um. The VSS grid is offset from the VDD grid by 20 um in
both directions (run top-32). The die must feed
the unit at these positions, or the unit's drop has to be measured again.

The specification limits the static drop to 2.5% on each rail, measured
from the unit's bumps and shared between the levels as listed below. The
die inherits the whole 2.5% as the unit's share of its own budget. Its drop
up to the bumps comes on top and is the die's to budget.

.. table:: Static drop share at 0.63 V

   ==============  =====  ========  ===========================
   Level           Share  Drop      Measured, VDD / VSS
   ==============  =====  ========  ===========================
   partition       0.7%   4.4 mV    0.805% / 0.732% (port-19)
   top             1.8%   11.3 mV   1.36% / 1.82% (top-21)
   unit            2.5%   15.8 mV   2.17% / 2.55%
   ==============  =====  ========  ===========================

The measured figures come from the whole sign-off runs on port-19 and
top-21, before the return lane, with the SRAMs' power raised by the
specification's figure for each macro. The VSS rail misses its limit there.
The drop has not been measured on the present layouts (port-23 and top-32).
The same runs gave 1.40 W for each unit at 1.35 GHz, with 213.5 mW in each
partition. Both figures are estimates (section 9).

7 Scan
======

The unit has 112 scan chains, and each chain has a port pair of its own.
Chains never leave a level or a clock domain. They are listed below with
their lengths (runs port-23 and top-32).

.. table:: Scan chains

   ============================  ========  ============  ============  ==============
   Ports                         Chains    Level         Clock         Flops a chain
   ============================  ========  ============  ============  ==============
   ``scan_in[16i+15:16i]``       16 each   partition i   ``clk``       1,978 or 1,979
   ``scan_in[110:96]``           15        top           ``clk``       936 or 937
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
without contention. The bench measured 21 cycles as the present maximum, the
farthest pairs of ports included (bench run A). The pass-through delivers
``pt_in`` on ``pt_out`` exactly two cycles later, in every cycle of both
bench runs, and keeps that latency through a core reset. The bench runs are
those of the Loftus-ACS design review, section 3. The split of the 21 cycles
between the levels is given in the Loftus-ACS interface specification,
section 7.

9 Estimates
===========

The kit gives the SRAM macros a typical view only, which the slow and fast
analyses share with a derate. Every figure that rests on it is an estimate.
All 126 macros sit in the partitions, so this covers the partition's own
timing (port-23 misses setup by 4.9 ps at SS and hold by 1.3 ps at FF), the
power of both levels and the static drop of section 6. The timing views'
arcs at the pins do not pass through an SRAM, because every partition port
is registered, but the partition's clock tree drives the SRAMs' clock pins,
so the insertion delays of section 3 depend on their typical load.

The kit has no layout for the SRAM macros either. The GDS of both levels
holds an empty cell for each of the five SRAM masters, which the die must
replace with the layouts of the memory release before its own DRC and LVS.
Sign-off's LVS traced the unit's metal and vias to the cells' pins and
extracted no device.

The unit is not signed off. The top misses setup at SS by 38.1 ps, mostly
at the partitions' ``rp_tx_ready`` inputs, and 35 pins exceed the slew
limit at SS (routed check of top-32). Its timing views carry these misses
as they stand.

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
segments of about 10.8 um, one under each VDD strap of the top's M7, for the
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
The views of port-23 and top-32 were built this way in about two minutes,
the top's GDS merge included.
