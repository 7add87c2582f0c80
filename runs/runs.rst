.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==============
Layout runs
==============

1 Runs
======

Every layout run is listed below, the last of each level at the bottom.
Figures are read at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
setup uncertainty of 22 ps, on estimated wires and ideal clocks, so hold is
only a placement-stage reading and no run has reached detailed routing.
Overflow is the global router's figure over its adjusted capacity (a layer
adjustment of 0.25), and "free" means that every such edge still had free
tracks. Area is the standard-cell area after placement, macros excluded.
The SRAM views are typical only, so every figure here is an estimate.

.. table:: Layout runs

   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========
   Run               Level      Netlist                    WNS (ps)  TNS (ps)     Hold (ps)  Overflow (tracks, edges)        DRC      Area (um2)
   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========
   dev-standin       both       stand-in, not the design   -232.6    -33,085      -10.1      31, 31 (port); free             not run  16,150
   port-1            acs_port   first, 71,038 cells        stopped at scan stitch: 35,880 flops over 16 chains of 2,000
   port-2            acs_port   first, 71,038 cells        -124.3    -37,932      -10.2      13, 13; free                    not run  18,411
   port-3            acs_port   first, 71,038 cells        -124.3    -37,857      -10.2      15, 14; free                    not run  18,412
   port-4            acs_port   second, 71,339 cells       -127.1    -42,103      -9.7       16, 15; free                    not run  18,557
   top-1             acs_top    first, 51,459 cells        -235.4    -59,909      -7.3       144,645, 91,804; free           not run  13,324
   top-regions-1     acs_top    first, 51,459 cells        -1105.3   -2,977,946   -7.3       not routable (953% at the       not run  15,202
                                                                                           spine's middle)
   top-regions-2     acs_top    first, 51,459 cells        -462.3    -164,459     -7.3       not routable (222% in the       not run  13,702
                                                                                           return band)
   top-regions-3     acs_top    first, 51,459 cells        -332.4    -99,578      -7.3       congested, some edges full      not run  13,835
   top-2             acs_top    second, 50,647 cells       -286.4    -16,306      -7.3       141,224, 91,010; free           not run  13,404
   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========

Every run reached detailed placement but port-1. Every top run reads the
partition through the abstract and slow timing view written from port-4.

2 Records
=========

The runs that decided something have a record of their own:
``dev-standin.rst``, ``port-1.rst``, ``port-2.rst``, ``port-4.rst``,
``top-1.rst``, ``top-regions.rst`` and ``top-2.rst``. Pictures of the last
placement of each level are ``port-4_place.png``, ``top-2_place.png`` and
``top-2_spine.png`` (the middle of the spine, where the cells show).
