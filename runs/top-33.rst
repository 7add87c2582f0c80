.. ============================================================================
.. top-33.rst : record of runs port-24 to port-26 and top-33 to top-37
.. ============================================================================

=====================================================================
Runs port-24 to port-26 and top-33 to top-37: closure and the outline
=====================================================================

1 Changes
=========

These runs start from port-23 and top-32 (``top-30.rst``), whose routed
checks missed setup by 4.9 ps in the partition and 38.1 ps at the top, with
one slew pin in the partition, 35 at the top and a die of 387,220 um2. Each
change below answers a line of those reports.

- **ECO stage.** A stage after detailed routing repairs slew and load,
  setup and hold on the extracted wires, and routes and extracts again
  after each round, taking back a round that lost. On port-23 alone it took
  setup from -8.8 ps to +0.9 ps, hold at FF from -1.6 ps to +0.3 ps and the
  slew pin to none, in 86 s on two threads (trial port-23e).
- **Root-port budget.** The top's ``rp_tx_ready`` inputs missed by up to
  38.1 ps, because the partitions' registers led the spine's by up to
  51 ps at SS, while the top's routed hold at the root-port inputs had
  27.6 ps or more to spare. The partition's root-port inputs take 20 ps
  more outside delay (397 ps) and a hold margin of 30 ps instead of 40 ps
  (specification, section 7).
- **Trunk balance at SS.** The trunks were balanced for a lead of 12 ps at
  FF, and the outer partitions' trunks, which hold more wire, then led by
  47 to 51 ps at SS. They are now balanced for 28 ps at SS, within 8 ps
  either side, and may trail by up to 8 ps at FF.
- **Outline.** The partition is laid out at 72% utilization, placement
  density 0.80, in place of the plan's 62%, for the die's goal of
  350,000 um2.
- **Clock gates.** The 1,930 clock gates of the partition and the 33 of the
  top are SLVT, as their trees' buffers are. With LVT gates the gated
  registers slowed more from FF to SS than the ungated ones, so that the
  partition's input registers, ungated, came 10 ps ahead of the mean
  arrival at SS and 15 ps behind it at FF, and lost setup and hold at once.
- **ECO passes.** With both corners loaded, the mean arrival that the port
  budgets follow is taken at one pin for both corners, which lies up to
  15 ps from the one-corner mean that sign-off uses. The top's ECO stage
  therefore repairs setup at SS alone, hold at FF alone and setup again,
  each in a session of its own, and its hold pass may pad the wire between
  a root-port buffer and its partition.
- **Band buffers.** The root-port buffers of the north band are SLVT
  (top-35 on).
- **Vt recovery.** After its hold pass the top's ECO stage takes every SLVT
  cell of the data paths whose output has over 40 ps of setup slack at SS
  back to its LVT twin, which has the same footprint, and then repairs
  setup once more (top-37). Top-35's repairs had taken SLVT cells to 31.0%
  of the top's cells against the specification's 28%. The resizer's own
  power recovery, tried first (top-36), left the locked cells as they were.

2 Results
=========

Every figure below is read on extracted wires. The partition's are from
one-corner sessions of the routed check, as sign-off reads them, except
where the table says "flow", the figure of the ECO stage's own session with
both corners loaded. All runs use four threads.

.. table:: Routed results

   =========  =========  =====================  ===============  ============  ====  ================
   Run        Outline    Setup at SS (ps)       Hold SS/FF (ps)  Slew misses   DRC   Overflow
   =========  =========  =====================  ===============  ============  ====  ================
   port-24    62%        -5.2, TNS -57.5 flow   +13.5 / +0.2     0             0     420, 437 edges
   port-25    72%        +2.5 flow              +8.9 / -1.9      0             0     1,225, 1,137
   port-26    72%        +2.3, TNS 0            +10.0 / +3.1     0             0     2,284, 2,230
   top-33     port-26    -15.0, TNS -1,025      +30.3 / -0.0     0             0     18,210, 11,072
   top-34     port-26    -2.4, TNS -2.4         +36.2 / +10.1    0             0     18,210, 11,072
   top-35     port-26    +3.4, TNS 0            +37.5 / +10.0    0             0     not kept
   top-37     port-26    +4.0, TNS 0            +37.5 / +10.0    0             0     as top-35
   =========  =========  =====================  ===============  ============  ====  ================

Port-24 kept the LVT clock gates and the 62% outline, and its last misses
were 20 input registers of ``xbar_dst_`` and ``xbar_ret_`` at -5.2 ps to
-1.0 ps. Port-25, the same at 72%, left one hold miss at FF,
``xbar_ret_hdr[6]`` at -1.9 ps, whose setup had nothing to give. Port-26,
with SLVT clock gates, met both with room, and its routed check passed
every class in both modes at both corners.

Top-33 is the ECO stage with both corners loaded: the flow read -2.4 ps at
SS, and the routed check -15.0 ps at 10 ``hb_up2_`` outputs, with hold
-0.3 ps at FF on ``rp0_rx_`` inputs, whose band buffer and wires the repair
could not touch. Top-34 is the same routed design through the ECO passes.
Its one miss is ``rp5_tx_ready`` at -2.4 ps. The partitions' paths to the
spine had 3.6 to 8.0 ps at SS, so a later tap for partition 5 (13.5 ps a
step at SS) would move the miss there, which the SLVT band buffers of
top-35 answer. Top-35 met every class of the routed check but the Vt mix,
41,165 of 132,734 cells SLVT (31.0%). Top-37's recover pass took 28,068
SLVT cells back to LVT and kept 13,092, which left setup at -8.4 ps and
18 pins at a limit, and its last setup pass ended at +4.0 ps with no pin
over. Top-37 passes every class of the routed check in both modes at both
corners, with 13,125 of its 132,787 cells SLVT (9.9%) and the partitions'
clocks within 21.1 ps of the spine's at SS and 22.8 ps at FF.

The routed top-37 holds 132,787 cells, 33,172 of them synthesized, and the
die is 1,101.9 x 315.4 um, 347,491 um2 against the goal of 350,000 um2. The
partition is 173.8 x 187.9 um.

.. table:: Cells by kind, synthesis against layout (port-26, top-37)

   ============  =========  =========  =========  =========
   Kind          port-26    port-26    top-37     top-37
                 netlist    routed     netlist    routed
   ============  =========  =========  =========  =========
   flops         31,656     31,656     14,234     14,234
   clock gates   1,930      1,930      33         33
   clock cells   0          2,657      0          583
   hold cells    0          15,134     0          27,171
   buffers       193        6,844      16         60,853
   logic         50,069     54,923     18,889     18,905
   taps          0          4,709      0          11,008
   total         83,848     117,853    33,172     132,787
   ============  =========  =========  =========  =========

The top's hold cells rose from 25,852 in top-32 to 31,824 in top-34 and
27,171 in top-37. Most stand on the spine's paths to its own ports, padded
by the stages before the ECO against the reference of the session with
both corners; the ECO passes take out only what setup needs.

.. table:: Trunk taps and leads after balancing (top-34, ps, no derates)

   ===========  ====  =========  =========
   Partition    Tap   Lead, FF   Lead, SS
   ===========  ====  =========  =========
   u_port0      2     0.1        24.5
   u_port1      9     4.7        21.8
   u_port2      15    18.5       32.9
   u_port3      15    19.3       33.9
   u_port4      9     6.8        24.4
   u_port5      2     3.5        28.7
   ===========  ====  =========  =========

3 Not done
==========

Sign-off reads the scan-enable trees of both levels over the slew limit at
SS (41 pins in port-26, 28 in top-37), which the flow does not see: its
constraints hold ``scan_en`` constant by case analysis in both modes, so
neither its repairs nor its routed check compute a slew on that tree. A
trial on a copy of port-26's routed design, outside the flow, took the
case analysis off ``scan_en``, found 53 pins over (the flow's reading is a
little more pessimistic than sign-off's), and a repair of limits with
incremental routing left none, with 9 buffers on 7 nets. That step is not
yet in the ECO stage, since it changes the partition's views and so the
whole top after them.

The sign-off runs on these layouts are recorded in
``signoff-excerpts.rst``. Flat timing across both levels reads the port
budgets against the mean arrival of both levels' registers, which the
partitions' lead at SS moves 23 ps ahead of the spine's own. The top's
output ports read -37.9 ps there on top-33, -0.9 ps on top-35 and
-24.7 ps on top-37 (``hb_up5_data[253]``), where the recover pass slowed
their drivers; hold across both levels is met (+21.9 ps at SS, +4.2 ps at
FF on top-37). The stages before the ECO still repair with both corners
loaded, and pad hold against a reference that lies up to 15 ps from the
one-corner ones.
