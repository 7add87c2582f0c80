.. ============================================================================
.. port-27.rst : record of runs port-27, top-38 and top-39
.. ============================================================================

=====================================================================
Runs port-27, top-38 and top-39: the 62% start and the revised RTL
=====================================================================

1 Changes
=========

These runs lay out the RTL with the fence that waits for untracked packets
on their way to ``rp_tx_``, the upstream credit spent one cycle after it is
registered, 23 upstream credits and the ring head's data registers loaded
only on a FIFO read. They start from port-26 and top-37 (``top-33.rst``)
with the changes below. All runs use four threads.

- **Outline.** The partition starts at 62% utilization, as required, with
  placement density 0.70, where port-26 used 72% and 0.80. The partition is
  184.8 x 205.2 um and the die 1,167.6 x 332.6 um, 388,375 um2, against the
  goal of 350,000 um2, which stays missed.
- **Scan enable.** Design repair lifts the case analysis on ``scan_en`` for
  its own run, so that the enable's tree is buffered for slew at every
  stage, the ECO stage begins with a pass that repairs that tree alone on
  the routed wires, and the routed check reads it with ``scan_en`` free.
  Port-26 and top-37 had 41 and 28 pins of that tree over the slew limit
  at sign-off.
- **Upstream credit pins.** The allocators now spend a credit in the cycle
  after its pin register, so the register's output reaches the grant
  within a cycle. With the six ``hb_up<i>_credit`` pins beside each
  partition's upstream pins, as before, the placer drew each register to
  the allocators, up to 500 um from its pin, and ``hb_up0_credit`` missed
  setup by 137.8 ps after the clock tree. The first start of top-38 was
  stopped there. The pins now stand at the middle of the south edge, below
  the allocators, and the same stage read -8.6 ps.
- **Rerouting.** Detailed routing of top-38 left 69, 17, 34, 4, 7 and 12
  violations after the first route and its rounds of rerouting, all in
  7 x 14 um at the west edge of the allocators' region. The stage now takes
  up to six rounds of rerouting the nets that the violations name, where
  three were taken before, and the sixth left none.
- **Scan pass.** On the routed top a first scan pass also buffered 149
  nets into the partitions and 17 other slew misses, and then spent 94
  violations of routing. The pass now holds every signal net but the
  enable's tree.

2 Results
=========

Timing is read by the routed check, one corner a session as sign-off reads
it, on extracted wires after the ECO stage. Top-39 is read by the final
stage's own session, with both corners loaded.

.. table:: Routed results

   =========  ============  ===================  ================  =======  ====  =================
   Run        Start         Setup at SS (ps)     Hold SS/FF (ps)   Slew     DRC   Overflow
   =========  ============  ===================  ================  =======  ====  =================
   port-27    62%           +0.4, TNS 0          +5.8 / +1.4       0        0     212, 206 edges
   top-38     port-27       +5.1, TNS 0          +24.9 / +9.6      0        0     18,288, 17,431
   top-39     port-27       -17.6, TNS -57.4     +18.1 / +10.7     3        0     30,911, 28,923
   =========  ============  ===================  ================  =======  ====  =================

Port-27 passes every class of the routed check in both modes at both
corners, with the scan-enable tree read free (none over the slew or load
limit), 12,004 of its 119,112 cells SLVT (10.1%), and a mean insertion of
237.1 ps at SS and 155.9 ps at FF at its port registers. Its tightest ends
are setup at SS, +0.4 ps, and hold at FF, +1.4 ps.

Top-38 passes every class of the routed check in both modes at both
corners. Its ECO stage took setup at SS from -82.6 ps after routing to
-54.1 ps in the setup pass, padded hold at FF, took 25,288 SLVT cells back
to LVT, and ended at +5.1 ps in the last setup pass, with 13,098 of its
135,363 cells SLVT (9.7%). The partitions' port registers are clocked
within 22.3 ps of the spine's mean at SS (``u_port0``) and 20.1 ps at FF.
Its scan pass had nothing to repair on the enable's tree, since the
earlier stages had buffered it. Flat timing across both levels meets setup
at SS by 4.5 ps and hold by 10.2 ps at SS and 4.6 ps at FF, and the
shift mode with the same hold and 141.5 ps of setup. A rebuild of top-38 after top-39 gave a byte-identical
``final.def``, as the partition's rebuilds did.

Top-39 tried to cure the router's hot spot at its cause. The detailed
placer keeps every cell that belongs to no region out of all regions, so
the buffers that repair puts on the nets leaving the allocators' region
piled up along its west edge: 521 of them within 7 x 14 um at global route.
Buffers within 5 um of a region, driven from a member or driving members
only, joined that region before each detailed placement, up to 70% of its
area (852 and 685 at placement, 409 at the clock tree, 239 at global
route). Detailed routing then closed with no rerouting at all, but global
route read 30,911 tracks over the adjusted capacity where top-38 read
18,288, and the new trunks and placement narrowed the window of the
root-port inputs: the ECO stage's hold pass at FF padded ``rp5_tx_ready``
with an HB1xp67 cell, which left -17.9 ps at SS that the last setup pass
could not mend. Top-38 is kept, and the change is reverted.

.. table:: Cells by kind, synthesis against layout (port-27, top-38)

   ============  =========  =========  =========  =========
   Kind          port-27    port-27    top-38     top-38
                 netlist    routed     netlist    routed
   ============  =========  =========  =========  =========
   flops         31,661     31,661     14,234     14,234
   clock gates   1,930      1,930      35         35
   clock cells   0          2,538      0          660
   hold cells    0          15,815     0          29,056
   buffers       157        7,028      16         61,118
   logic         50,511     54,814     18,750     18,793
   taps          0          5,326      0          11,467
   total         84,259     119,112    33,035     135,363
   ============  =========  =========  =========  =========

3 Not done
==========

The whole sign-off run on port-27 was still going when this record was
written. It had passed lock, design, size, structure, equivalence, LVS,
bench, crossings, placement, electrical (the scan-enable tree included),
parasitics, slack, corners and grid. The top had a partial run of its
slack and electrical checks only (``signoff-excerpts.rst``). The
partition's power and static drop, and the top's, were not measured on
these layouts. The mutant survivors of port-26 have no new tests. The
bench takes about 60 s against sign-off's 40 s. Top-39's approach, buffers
that join the region next to them, would need trunks and root-port
budgets set again before it could be kept.

The top's partial sign-off run misses setup at SS by 7.1 ps on three
endpoints of request queue 0, fed from partition 0, which the routed check
reads at +5.1 ps. A trial (top-40, in a copy of the build, not kept) raised
the ECO stage's setup margin at the top from 3 ps to 15 ps: the routed
check then read +10.2 ps at SS and +8.2 ps of hold at FF, but sign-off
still missed by 1.8 ps on the same three endpoints (hold +0.8 ps), and flat
timing missed by 11.1 ps at the top's output ports (``hb_up5_epoch[1]``),
whose drivers the recover pass had slowed. Closing that path needs the
difference between the flow's extraction and sign-off's on the long wires
from partition 0 understood first.
