.. ============================================================================
.. top-30.rst : record of runs port-22, port-23 and top-30 to top-32
.. ============================================================================

======================================================================
Runs port-22, port-23 and top-30 to top-32: the return lane laid out
======================================================================

1 Changes
=========

These runs lay out the RTL with the return lane (specification, sections 2
to 4), the root-port outputs driven from a flop, and the array reads that
can no longer pass an array's end, with the clock structure, the north band
and the spine of ``top-27.rst``. Three layout changes come with them:

- The partition's root-port hold margins are split, 40 ps at the inputs and
  60 ps at the outputs (specification, section 7). With 60 ps at the inputs,
  hold padding on the ``rp_tx_ready`` tree took the partition's setup to
  -27.7 ps; with 40 ps at the outputs, the top's ``rp0_tx_data`` missed hold
  by -59.9 ps at global route.
- The return bus's two stages are fenced under the middle of each half of
  the die. Left to the placer, the partitions' ``xbar_ret_`` pins missed by
  up to -337 ps at global route.
- Timing repair at the top is priced to go on sizing the spine's long wires
  (``-area_per_period 20``, ``-close_reachable 1``), where it had stopped
  with chains of two- and three-drive buffers and ten times the cells' area
  free.

Top-31 differs from top-30 in one point: the ring clock gets its tree
again. With only the core clock's nets named to the tree builder, top-30
left the ring clock's registers on their pin, at 940 ps of slew at SS.

2 Sizes
=======

The second header write port of every posted entry, which a return's first
beat needs beside a direct write's, costs most of the partition's growth.

.. table:: Cells by kind, synthesis against layout (port-22, top-30)

   ============  =========  =========  =========  =========
   Kind          port-22    port-22    top-30     top-30
                 netlist    routed     netlist    routed
   ============  =========  =========  =========  =========
   flops         31,656     31,656     14,234     14,234
   clock gates   1,930      1,930      33         33
   clock cells   0          2,423      0          621
   hold cells    0          15,767     0          22,455
   buffers       213        7,239      16         54,583
   logic         49,952     54,258     18,995     19,011
   taps          0          5,416      0          11,237
   total         83,751     118,689    33,278     122,174
   ============  =========  =========  =========  =========

The partition is 180.7 x 209.5 um at 62% (169.8 x 194.4 um in port-19), and
the die 1,143.4 x 337.0 um, 385,270 um2 against the goal of 350,000 um2.
The top's own logic fell from 52,675 cells to 33,278 with the return FIFO
gone, and its hold cells from 32,833 in top-21 to 22,455.

3 Results
=========

.. table:: Routed results

   =========  ==================  ===============  ============  =========
   Run        Setup at SS (ps)    Hold SS/FF (ps)  Slew misses   DRC
   =========  ==================  ===============  ============  =========
   port-22    +0.5, TNS 0         +5.2 / +0.2      0             0
   top-30     -110.4, TNS -1,457  +39.2 / +11.9    83 at SS      0
   top-31     -29.7, TNS -124     +36.3 / +6.6     not checked   0
   port-23    -4.9, TNS -14.5     +8.8 / -1.3      1 at SS       0
   top-32     -38.1, TNS -128.8   +40.0 / +12.1    35 at SS      0
   =========  ==================  ===============  ============  =========

The top's misses are a few long paths between the spine's middle and the
outer partitions, of which top-30 gives these ends at SS:

.. code-block:: text

   -110.4  u_alloc_array.g_alloc[0].u_alloc.note_tag[0] -> u_port0/xbar_dst_note_tag[0]
   -108.7  u_port5/xbar_src_data -> u_xbar.stage1_data
    -98.7  u_reset_ctl.top_rst_n -> u_xbar.g_out[*]
    -37.3  rp5_tx_ready -> u_port5

The die is 55 um wider than top-21's, so these wires are longer, and the
path to u_port0's notes has one buffer of 171.5 ps on a long segment. Flat
timing across both levels (top-30 with port-22) reads -112.5 ps at SS (TNS
-1,953 ps), and hold +24.2 ps at SS and +3.9 ps at FF.

Top-31's figures are the router's own report after its last repair, and
sign-off's partial run on it reads -26.3 ps on 10 endpoints, 11 slew and 2
load misses (``signoff-excerpts.rst``, section 10). Port-23 and top-32 are
the layouts that the landing checks built at commit ``b6af7fc`` with four
threads, with the outline back at 3.5:1 and the scan chains kept off the
port registers (1,164.1 x 332.6 um, 387,220 um2; partition 184.2 x
205.2 um). Two builds of one configuration at eight and four threads
(port-22 and port-23) part by 5 ps of setup and 1.5 ps of hold, and the top
by as much as 80 ps (top-30 and top-31), so a figure here is one draw.

4 Not done
==========

No closure step followed these runs within the session: the notes and
grants to the outer partitions, the source data from them and the top's
reset fan-out are open, and so is the die area.
