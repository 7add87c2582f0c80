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
only a placement-stage reading, except port-7 (routed and extracted, hold at
FF) and top-5 (after its clock tree, hold at FF).
Overflow is the global router's figure over its adjusted capacity (a layer
adjustment of 0.25), and "free" means that every such edge still had free
tracks. Area is the standard-cell area after placement, macros excluded.
The SRAM views are typical only, so every figure here is an estimate.

.. table:: Layout runs

   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========
   Run               Level      Netlist                    WNS (ps)  TNS (ps)     Hold (ps)  Overflow (tracks, edges)        DRC      Area (um2)
   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========
   port-1            acs_port   first, 71,038 cells        none      none         none       stopped at the scan stitch:     not run
                                                                                             35,880 flops over 16 chains
                                                                                             of 2,000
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
   port-5            acs_port   depth 11, 61,069 cells     -36.3     -149         -9.9       24, 23; free                    not run  15,436
   top-3             acs_top    depth 11, 52,134 cells     -99.5     -6,010       -7.3       peak 146%, 39,791 tracks over   not run  13,192
                                                                                             115%; free
   closure-1         acs_port   run 5 RTL, flops at pins   -9.1      -16          -10.1      30, 29; free                    not run
   closure-1         acs_top    regions for stages         -115.8    -20,766      -7.3       35,136, 30,001; free            not run
   closure-2         acs_port   pins from QN               -6.7      -20          -8.2       17, 15; free                    not run
   closure-2         acs_top    tight allocator region     -73.7     -8,765       -8.0       41,950, 34,854; free            not run
   closure-3         acs_port   setup repair added         +26.8     0            -8.2       28, 18; free                    not run
   closure-3         acs_top    setup repair added         +28.7     0            -9.3       178 edges over the physical     not run
                                                                                             tracks
   closure-4         acs_top    region takes its logic     +26.5     0            -10.7      21,799, 20,396; free            not run
   closure-5         acs_top    select copy per 64 bits    +27.3     0            -7.3       3 edges of one wire over        not run
                                                                                             capacity 0 at u_port0's west
   closure-6         acs_port   repair before the stitch   +0.8      0            -8.2       23, 20; free                    not run
   closure-6         acs_top    as above                   -42.4     -3,642       -9.7       27,331, 25,296; free            not run
   closure-7         acs_port   second repair, buffers     +5.6      0            -8.2       24, 21; free                    not run
   closure-7         acs_top    as above                   +23.8     0            -11.1      26,215, 24,427; free            not run
   port-6            acs_port   main line, 60,944 cells    +24.8     0            -8.1       24, 23; free                    not run  15,560
   top-4             acs_top    main line, 51,652 cells    +17.2     0            -9.6       25,087, 23,420; free            not run  14,669
   port-7            acs_port   port-6, routed, extracted  -48.1     -3,046       +1.2       17, 17; free                    0        17,687
   top-5             acs_top    top-4, clock tree          -163.5    -416,028     -10.3      stopped: 38,859, 20,000;        not run  14,666
                                                                                             24 edges full
   port-8            acs_port   output pair, HB cells,     -67.1     -46,042      -58.2      not kept                        0        17,414
                                50 ps root-port margin
   port-9            acs_port   as port-8, 25 ps margin    -68.0     -43,617      -25.7      not kept                        0        not kept
   port-10           acs_port   as port-8, no margin       -46.7     -21,478      -0.5       not kept                        0        not kept
   port-11           acs_port   as port-10, buffers for    -39.0     -14,746      +0.7       18, 18; free                    0        17,496
                                hold
   top-6             acs_top    trunk, gated nets built    -166.0    -231,213     -62.0      19,499, 10,062; free            0        16,862
                                one by one
   top-7             acs_top    trunk, whole top tree      -4.5      -242         -52.0      14,739, 14,423; free            not run  not kept
                                (clock tree stage)
   top-8             acs_top    as top-7, make flow        none      none         none       18,452, 10,027; free            stopped  not kept
                                                                                             after repair: 20,048, 11,369
   top-9             acs_top    top-8 routed again,        -186.5    -107,949     -54.1      as top-8                        0        17,336
                                20 passes after repair
   top-10a           acs_top    top-9's, both crossbar     -454.2    -309,082     -103.6     21,928, first; 19,680 after     not run  not kept
                                stages at the partitions,                                     repair; free
                                150 um wire limit
   top-10b           acs_top    last stage at every        -381.7    -411,300     -200.4     12,439, first; 28,028 after     not run  not kept
                                partition, 150 um limit                                       repair; free
   top-10c           acs_top    last stage at every        -344.9    -368,632     -235.9     16,263, first; 30,726 after     not run  not kept
                                partition, no limit                                           repair; free
   top-10d           acs_top    last stage at partitions   -56.0     -15,479      -40.9      18,367, first; 22,522 after     0        17,626
                                0, 1, 4 and 5, routed                                         repair; free
   top-11            acs_top    return input register,     -7.0      -130         -45.8      19,727, first; 19,499 after     0        13,729
                                port buffers, routed                                          repair; free
   port-12           acs_port   root ports 330 ps, 60 ps   +0.9      0            +1.9       not kept                        0        15,532
                                hold margin, routed
   top-13            acs_top    top-11 without the pin     -38.6     -3,321       +1.9       not kept                        0        not kept
                                inverter, port-12, routed
   port-13           acs_port   root-port inputs 330 ps,   -35.5     -9,741       +1.7       24, 23; free                    0        15,628
                                30 ps margin, routed
   top-14            acs_top    as top-13, port-13         none      none         none       stopped in detailed routing     not run  not kept
   port-14           acs_port   root ports 390 ps, inputs  -8.1      -82          +2.8       37, 39; free                    0        15,575
                                30 ps margin, routed
   top-15            acs_top    as top-13, port-14         none      none         none       not kept                        28       not kept
   port-15           acs_port   root-port outputs 390 ps,  -3.1      -48          -3.3       not kept                        0        15,527
                                inputs as port-12, routed
   top-16            acs_top    as top-13, port-15,        -75.7     -5,324       -0.9       not kept                        0        not kept
                                routed
   port-16           acs_port   port-12, segmented         +0.9      0            +1.9       not kept                        0        15,532
                                supply pins in its view,
                                routed
   top-17            acs_top    balance at SS too, 10 ps   -32.2     -2,184       +9.9       18,794, first; 18,955 after     0        13,660
                                hold margin, port-16,                                        repair; free
                                routed
   port-17           acs_port   SRAM pin strips at the     -1.4      -4           -1.1       not kept                        0        not kept
                                grid stage, routed
   top-18            acs_top    as top-17, port-17,        -107.5    -71,260      -30.7      17,607, first; 18,604 after     0        13,660
                                routed                                                       repair; free
   port-18           acs_port   SRAM pin strips at the     +0.9      0            +1.9       not kept                        0        15,532
                                final stage, routed
   top-19            acs_top    as top-17, port-18,        -32.2     -2,184       +9.9       as top-17                       0        13,660
                                routed
   top-20            acs_top    16 ps hold margin, decap   -32.2     -2,592       +9.8       as top-17                       0        13,660
                                fillers, port-18, routed
   port-19           acs_port   strips 48 nm from the      +0.9      0            +1.9       27, first; 15 after repair      0        15,532
                                SRAMs' signal pins,
                                routed
   top-21            acs_top    top-20 with port-19,       -32.2     -2,592       +9.8       as top-17                       0        13,660
                                routed
   top-22            acs_top    top-21, 10 ps setup        -32.3     -1,233       +9.8       not kept                        0        not kept
                                margin after routing,
                                routed
   port-20           acs_port   root-port inputs 390 ps,   -6.0      -159         +2.7       not kept                        0        not kept
                                25 ps margin, routed
   top-23            acs_top    top-22, port-20, routed    -18.6     -1,379       +6.6       not kept                        0        not kept
   top-24            acs_top    top-23, tree skew bound    -5.8      -44          -6.8       not kept                        0        not kept
                                40 ps, routed
   top-25            acs_top    top-22, design repair      -163.5    -2,689       +10.3      not kept                        0        not kept
                                after routing, routed
   top-26            acs_top    top-24 and top-25, lead    none      none         none       stopped at the clock tree       not run  not kept
                                4 ps at FF
   port-21           acs_port   port-19 RTL, SLVT clock    +1.5      0            +2.9       not kept                        0        not kept
                                tree, new outline, routed
   top-27            acs_top    a tap under each           -80.8     -30,980      +9.9       6,770; free                     0        not kept
                                partition, port-21, north
                                band, routed
   top-28            acs_top    one spine tree, chain      -70.5     -2,859       -27.2      not kept                        0        not kept
                                taps, routed
   top-29            acs_top    top-28, tree held, routed  -47.9     -1,205       +12.5      9,818; free                     0        not kept
   port-22           acs_port   return lane, pin flops,    +0.5      0            +0.2       149, first; 143 after repair    0        19,253
                                routed
   top-30            acs_top    port-22, return bus        -110.4    -1,457       +11.9      18,269; free                    0        not kept
                                fenced, routed
   top-31            acs_top    top-30, ring clock tree,   -29.7     -124         +6.6       not kept                        0        not kept
                                routed
   port-23           acs_port   port-22 at 3.5:1, chains   -4.9      -15          -1.3       193; free                       0        18,842
                                off port registers, four
                                threads, routed
   top-32            acs_top    top-31 at 3.5:1, port-23,  -38.1     -129         +12.1      20,965; free                    0        10,997
                                four threads, routed
   port-24           acs_port   port-23, root-port         -5.2      -58          +0.2       420; free                       0        not kept
                                budget, ECO stage
   port-25           acs_port   port-24 at 72%             +2.5      0            -1.9       1,225; free                     0        not kept
   port-26           acs_port   port-25, SLVT clock        +2.3      0            +3.1       2,284; free                     0        not kept
                                gates
   top-33            acs_top    port-26, trunks balanced   -15.0     -1,025       -0.0       18,210; free                    0        not kept
                                at SS, ECO stage
   top-34            acs_top    top-33, ECO in passes      -2.4      -2           +10.1      18,210; free                    0        not kept
   top-35            acs_top    top-34, SLVT band          +3.4      0            +10.0      not kept                        0        not kept
                                buffers
   top-37            acs_top    top-35, SLVT cells with    +4.0      0            +10.0      as top-35                       0        not kept
                                slack back to LVT
   port-27           acs_port   revised RTL at 62%, scan   +0.4      0            +1.4       212; free                       0        18,869
                                enable repaired
   top-38            acs_top    port-27, credit pins at    +5.1      0            +9.6       18,288; free                    0        11,065
                                the allocators
   top-39            acs_top    top-38, buffers join       -17.6     -57          +10.7      30,911; free                    0        11,058
                                their regions
   top-40            acs_top    top-38, ECO setup margin   +10.2     0            +8.2       as top-38                       0        as top-38
                                15 ps
   top-41            acs_top    top-38, last ECO pass      +12.3     0            +9.7       as top-38                       0        as top-38
                                with late wires at 1.13
   top-42            acs_top    top-41, output cells keep  +11.8     0            +9.7       as top-38                       0        as top-38
                                their Vt
   port-28           acs_port   fence counts untracked     +0.4      0            +4.1       162, 153; free                  0        18,867
                                items to the root port
   top-43            acs_top    port-28                    +7.6      0            +3.8       17,945, 16,900; free            0        11,158
   top-44            acs_top    top-43, no partition       +4.8      0            +10.6      as top-43                       0        as top-43
                                behind the spine at FF
   ================  =========  =========================  ========  ===========  =========  ==============================  =======  ==========

Every run reached detailed placement but port-1. Every top run reads the
partition through the abstract and slow timing view of the partition run
before it. From closure-3 on, the figures are read after the setup repair of
the placement stage. The overflow of the later top runs is the router's own
line (tracks over the adjusted capacity, edges), because the congestion
report stops at 10,000 entries a direction. The closure runs were made on a
branch that held only the timing changes; port-6 and top-4 add the
functional fixes of the same revision. Top-10a to top-10c are read at
global route after its repair, with hold at SS. Port-11 to port-19 and top-11 to top-21 are read on extracted wires
after routing, with hold at the worse corner; top-13 is read with the
views of port-12. Port-20 and top-22 to top-26 are
trials that were not adopted (``top-22.rst``). Port-21 and top-27 to top-29
keep the RTL of port-19 and try the top's clock structure (``top-27.rst``).
Port-22, top-30 and top-31 lay out the return lane (``top-30.rst``);
port-22 was built with eight threads, top-30 with eight and top-31 with
four. Port-23 and top-32 are the layouts that the landing checks built at
commit ``b6af7fc``. Port-24 to port-26 and top-33 to top-37 are read after
the ECO stage, one corner a session as the routed check reads them, except
port-24 and port-25, whose figures are the ECO stage's own with both
corners loaded (``top-33.rst``). Top-36 tried the resizer's own power
recovery, which left the locked cells as they were, and is not listed. The
Port-27, top-38 and top-39 lay out the revised RTL from the 62% start
(``port-27.rst``); top-39 is read by its final stage with both corners
loaded and was not kept, and top-40 was a trial in a copy of the build,
not kept. Top-41 repeats top-38's last ECO pass with late wire delays
derated as sign-off's extraction reads them, and top-42 also keeps the
Vt of the cells that drive the top's outputs (``top-41.rst``). Port-28,
top-43 and top-44 lay out the RTL whose fence counts each untracked item
until it leaves ``rp_tx_``, and top-44 keeps every partition's clock from
trailing the spine's at FF in the trunk's estimate (``port-28.rst``). They
are read after the ECO stage by the routed check. The README quotes port-28
and top-44.

2 Records
=========

The runs that decided something have a record of their own:
``port-1.rst``, ``port-2.rst``, ``port-4.rst``, ``top-1.rst``,
``top-regions.rst``, ``top-2.rst``, ``closure.rst`` (port-5
and top-3, the closure runs, port-6 and top-4), ``route-first.rst``
(port-7 and top-5), ``port-8.rst`` (port-8 to port-11, the new output
stage and the root-port hold), ``top-6.rst`` (top-6 and top-7, the clock
trunk), ``top-9.rst`` (top-8 and top-9, the first routed top) and
``top-10.rst`` (top-10a to top-10d, the crossbar's last stage at the outer
partitions) and ``top-11.rst`` (top-11 to top-16 and port-12 to port-15,
the return channel's input register, the port buffers and the root-port
budgets) and ``top-17.rst`` (top-17 to top-21 and port-16 to port-19, the
partition's supply pins, the clock balance at SS, the hold margin, the
decap fillers, the SRAMs' grid and pin strips) and ``top-22.rst`` (the
closure trials top-22 to top-26 and port-20) and ``top-27.rst`` (top-27 to
top-29 and port-21, the top's clock structure, the north band and the
taller spine) and ``top-30.rst`` (port-22, port-23 and top-30 to top-32,
the return lane) and ``top-33.rst`` (port-24 to port-26 and top-33 to
top-37, the ECO stage, the root-port budget, the trunks balanced at SS,
the 72% outline and the SLVT clock gates) and ``port-27.rst`` (port-27,
top-38 and top-39, the 62% start, the scan-enable tree and the upstream
credit pins) and ``top-41.rst`` (top-41 and top-42, the difference between the flow's
extraction and sign-off's, the wires pass and the output cells' Vt) and
``port-28.rst`` (port-28, top-43 and top-44, the fence's count of untracked
items and the trunk taps at FF).
``signoff-excerpts.rst`` holds the lines of the sign-off runs. Figures of
port-7 to port-11, top-6 and top-9 are read on extracted parasitics, and
their hold at the worse corner. Pictures of the last placement of each
level are ``port-6_place.png``, ``top-4_place.png`` and
``top-4_spine.png`` (the middle of the spine, where the cells show), and
``top-2_place.png`` is kept for comparison. ``port-7_route.png``,
``port-11_route.png``, ``top-9_route.png``, ``top-9_route_spine.png`` and
``top-10_route.png`` show the routed levels.
