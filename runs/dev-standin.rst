.. ============================================================================
.. dev-standin.rst : flow bring-up on stand-in netlists
.. ============================================================================

===========
dev-standin
===========

1 Run
=====

Before the RTL was complete, both levels were taken through floorplan,
power grid, scan and placement on stand-in netlists built outside the
repository: the real ports, the 21 macros under their planned instance
names, about 26,000 flops and a top with six partitions. Its timing figures
say nothing of the design and are kept only as the record of the bring-up.

2 Power grid of the SRAMs
=========================

The first grid gave each SRAM a macro grid of its own M5 straps at 2.16 um.
Their straps end at the macro's edge, so the 6 um tall fakeram7_64x28 met
no core M6 strap of VSS and was cut off::

    [WARNING PSM-0039] Unconnected instance u_ingress.u_level7.g_half\[1\].u_ram/VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

The macro grids now hold only the M4 to M5 connection, and the core's M5
straps run over the macros, which block M1 to M4 only. A VDD and VSS pair
at a 5.4 um pitch crosses even the narrowest macro (6.08 um).

.. table:: SRAM grid

   ============================  ===========================  ==================
   Grid                          fakeram7_64x28 VSS           check_power_grid
   ============================  ===========================  ==================
   own M5 straps over the macro  cut off                      fails (PSM-0069)
   core M5 straps, M4-M5 vias    connected                    passes both nets
   ============================  ===========================  ==================

3 Not checked
=============

Nothing of this run's timing or congestion was judged.
