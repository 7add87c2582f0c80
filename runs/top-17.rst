.. ============================================================================
.. top-17.rst : partition supply pins, clock balance at SS, SRAM grid
.. ============================================================================

======
top-17
======

1 Runs
======

The runs of this record take the landed top-13 and port-12 to their next
layouts. Every run used 4 threads and was made by ``make`` from the
committed scripts of its change.

.. table:: Runs of top-17 and the partitions with them

   ========  =====================================================================
   Run       Change
   ========  =====================================================================
   port-16   port-12, with the supply pins of its layout view written as
             segments along each strap (section 2)
   top-17    partition port-16; clock trunk balanced at SS as well as at FF
             (section 3); hold margin of the repair on extracted wires 10 ps
             (section 4)
   port-17   SRAM supply pins drawn as strips at the power-grid stage
             (section 5)
   top-18    as top-17, partition port-17
   port-18   SRAM supply pins drawn as strips at the final stage
   top-19    as top-17, partition port-18
   top-20    as top-19, hold margin 16 ps, rows filled with decap cells first
             (section 6)
   port-19   as port-18, each strip kept 48 nm from the SRAMs' signal pins
             (section 5)
   top-21    top-20's database through the final stage again, partition
             port-19
   ========  =====================================================================

Figures are the flow's ``reports/final_summary.txt`` on extracted
parasitics.

.. table:: Routed figures at SS and FF (ps)

   ========  ==========  ===========  =========  =========  ========  =======
   Run       Setup SS    TNS SS       Hold SS    Hold FF    Cells     Router
                                                                      DRC
   ========  ==========  ===========  =========  =========  ========  =======
   port-12   +0.9        0            +17.5      +1.9       93,045    0
   top-13    -38.6       -3,321       +15.4      +1.9       127,989   0
   port-16   +0.9        0            +17.5      +1.9       93,045    0
   top-17    -32.2       -2,184       +30.4      +9.9       130,541   0
   port-17   -1.4        -4           +15.3      -1.1       93,033    0
   top-18    -107.5      -71,260      +3.3       -30.7      146,660   0
   port-18   +0.9        0            +17.5      +1.9       93,045    0
   top-19    -32.2       -2,184       +30.4      +9.9       130,541   0
   top-20    -32.2       -2,592       +37.9      +9.8       138,180   0
   port-19   +0.9        0            +17.5      +1.9       93,045    0
   top-21    -32.2       -2,592       +37.9      +9.8       138,180   0
   ========  ==========  ===========  =========  =========  ========  =======

Port-16, port-18 and port-19 equal port-12 in every figure, top-19 equals
top-17 and top-21 equals top-20: the changes of sections 2 and 5 reach only
the layout view and the final database. Top-21 and port-19 are the layouts
that land. The routed check of top-21 reads setup -32.0 ps at SS (TNS
-2,468 ps), hold +38.1 ps at SS and +8.4 ps at FF, 14.5% SLVT cells, and
the partitions' port registers within 15.5 ps of the top's mean at SS and
7.6 ps at FF. Flat timing across both levels reads setup -68.1 ps at SS
(TNS -24,085 ps) at the ``hb_ret_credit`` and ``hb_up2`` outputs, hold
+19.2 ps at SS and +4.7 ps at FF (top-13: -78.9 ps, and -3.8 ps at FF).

2 Supply pins of the partition's view
=====================================

Sign-off's static drop on top-13 read 7.19% on VDD and 7.29% on VSS
against the top's 2.0% share, worst at u_port1 and u_port4. Its voltage
file gives each partition one node, and the solver's network joins that
node to the middle of each of the partition's 36 supply pin shapes, the
M6 straps of the view. Each partition's 0.3 A thus entered its straps at
their middles and reached the top's M7 through the few vias there; the
mean drop over the die was 1.8 mV, the worst 50.3 mV at those nodes.
In the partition its rails draw the current all along the straps.

The view now writes each M6 supply strap as 16 segments of about 10.5 um,
one for each VDD strap of the top's M7 above it; the metal is the same.
The drop was estimated with the same solver in OpenROAD, on the top's
grid alone with each partition at 211.06 mW and the sign-off's sheet
resistances, and then on top-17's routed database with the cells' power
of the sign-off power run on top-13:

.. table:: Estimated static drop on VDD at the top's bumps

   =========================================  =============  ==============
   Case                                       Whole straps   Segments
   =========================================  =============  ==============
   top grid, partitions only (1.27 W)         7.18%          0.92%
   top-17 routed, all cells (1.35 W)          not run        1.17%
   =========================================  =============  ==============

The first column repeats sign-off's 7.19%, so the estimate models the same
network. Sign-off's own figure for the new view is in
``signoff-excerpts.rst``.

3 Clock balance at SS
=====================

The trunk's balance read each partition's lead on the top's mean register
arrival at FF only, and kept it within 12 +/- 8 ps there. A chain of delay
buffers slows more from FF to SS than the trunk's wires and the top's tree
do, and the inner partitions take the longest chains, so at SS the routed
check of top-13 read u_port2's port registers 34.3 ps after the top's mean
against its 30 ps limit. The balance now also asks each partition to lead
by at least 12 ps at SS (its estimate; the routed check reads 27 to 42 ps
later than the estimate at SS), delays the top when one leads less, and
gives a branch no more delay buffers than its SS lead allows. In top-17
u_port2 took one buffer less than in top-13 and the others the same:

.. table:: Partitions' port registers against the top's mean (ps, routed check)

   =======  ==========  ==========  ==========  ==========
   Run      worst SS    u_port2 SS  worst FF    u_port0 SS
   =======  ==========  ==========  ==========  ==========
   top-13   +34.3       +34.3       +11.0       +2.5
   top-17   +15.6       +11.6       -7.6        -10.6
   =======  ==========  ==========  ==========  ==========

The worst setup path moved from u_port2's root-port outputs (-38.8 ps) to
u_port0's root-port inputs (-31.9 ps), whose registers now sit 10.6 ps
ahead of the top's mean at SS. On both, the input or output is timed from
the top's reference register, whose clock path shares only the root buffer
with the partition's, and the 5% derates on the two unshared paths take
about 57 ps::

    reference register clock, late     745.3
    rp0_tx_ready (in), delay 300.0     1049.1
    u_port0/clk, early                 413.5 + 740.7
    view setup at rp_tx_ready          -115.3, uncertainty -22.0
    slack                              -32.2

4 Hold margin on extracted wires
================================

Sign-off's slack run on top-13 read hold at FF 7.7 ps worse than the
routed check on the return channel's input register (-5.8 ps against
+1.9 ps), with a reference register of its own choosing at FF. The repair
on extracted wires at the end of detailed routing kept 3 ps. At 10 ps
(top-17, 2,552 more cells than top-13) the routed check read +8.5 ps at FF;
at 16 ps (top-20, 7,639 more cells than top-17) it reads +8.4 ps on the
root-port outputs, whose nets the top leaves untouched, and 14.1 ps or more
everywhere else.

5 SRAM grid and supply pins
===========================

The grid over the SRAMs was settled when the flow was first brought up,
before the RTL was complete, on netlists built outside the repository with
the real ports and the 21 macros under their planned instance names. The
first grid gave each SRAM a macro grid of its own M5 straps at 2.16 um.
Those straps ended at the macro's edge, so the 6 um tall fakeram7_64x28 at
``u_ingress.u_level7.g_half[1].u_ram`` (now
``u_search.u_level7.g_half[1].u_ram``) met no core M6 strap of VSS and was
cut off::

    [WARNING PSM-0039] Unconnected instance u_ingress.u_level7.g_half\[1\].u_ram/VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

The macro grids now hold only the M4 to M5 connection, and the core's M5
straps run over the macros, which block M1 to M4 only. A VDD and VSS pair of
those straps, then at a 5.4 um pitch and now at 2.7 um, crosses even the
narrowest macro (6.08 um). The two grids compare as follows.

.. table:: SRAM grid

   ============================  ===========================  ==================
   Grid                          fakeram7_64x28 VSS           check_power_grid
   ============================  ===========================  ==================
   own M5 straps over the macro  cut off                      fails (PSM-0069)
   core M5 straps, M4-M5 vias    connected                    passes both nets
   ============================  ===========================  ==================

The whole sign-off run on top-11 failed DRC on 2,968 M4.W.3 markers inside
the SRAMs: the partition's M5 straps reach the SRAMs' M4 supply pins
through via pads of 216 x 96 nm, and with the SRAMs drawn without layout
those pads stand alone in the top's GDS. The rule flags vertical M4 edges of
even multiples of 24 nm on shapes narrower than 481 nm. The kit's deck on a
test layout of such pads on four rows gave 48 M4.W.3 markers with the pads
alone, none with a 96 nm strip over the whole pin under them, and 96
M4.AUX.3 markers with a 72 nm strip.

The partition's final database now draws each SRAM supply pin as a strip
of its net exactly over the pin (819 strips). Drawn at the power-grid
stage (port-17), the strips changed placement and routing enough to move
the partition's timing by 2 to 3 ps and the root-port outputs' clock to
output at FF by 14 ps, and top-18 missed hold at FF by 30.7 ps on
``rp4_tx_data``. Drawn at the final stage (port-18), they leave every
stage before it as it was.
The kit's deck, run flat as sign-off runs it, on the top's GDS cut around
one SRAM of each of the partition's five kinds (2 um beyond the macro, and
markers within 0.5 um of the cut left out), gave no M4, V4 or M5 marker
outside the rules that sign-off leaves unjudged on top-21; on top-17's GDS
the register file's window alone held 234 M4.W.3 markers, two for each of
its 117 pads. A first version of the strips began at the pins' west ends,
24 nm from the SRAMs' signal pins, and the deck then read M4.S.2 and M4.S.3
there; port-19 keeps them 48 nm away. At the partition, sign-off's DRC,
routing and LVS checks pass on port-18's strips.

6 Fillers
=========

The spine's rows are mostly empty: top-19 held 3,421,396 filler instances
of two sites and less beside 130,547 other instances, and its routed database
was 1.14 GB. Sign-off sizes its memory by the database, and with that
database its timing, power and drop sessions ran one at a time, which made
a whole run longer than a working day. The top now fills its rows with
decap cells of 4 to 22 sites first and the fillers after them: top-21 has
420,464 filler and decap instances and a database of 0.45 GB. The decap
cells have no Liberty view, like the fillers, and the stage summaries and
the routed check leave both out of the cell count.

