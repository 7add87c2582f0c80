.. ============================================================================
.. top-11.rst : return input register, port buffers, root-port budgets
.. ============================================================================

======
top-11
======

1 Runs
======

The runs of this record take the top from the routed top-10d to its next
layouts. Top-11 changes the top alone, the later runs the partition's
root-port constraints with it. Every run used 4 threads but port-15 and top-16, which used 8.

.. table:: Runs of top-11 and the partitions with them

   ========  =====================================================================
   Run       Change
   ========  =====================================================================
   top-11    the return channel's beats registered at the ``hb_ret_`` pins and
             written into the FIFO a cycle later; a buffer at each spine port;
             partition port-11
   port-12   root-port pins: outside delay 330 ps, hold margin 60 ps, inputs
             and outputs
   top-13    no inverter at the ``hb_ret_`` pins; partition port-12
   port-13   root-port inputs: outside delay 330 ps, hold margin 30 ps;
             outputs on the quarter-period budget without margin
   top-14    as top-13, partition port-13
   port-14   root-port pins: outside delay 390 ps; inputs with 30 ps of hold
             margin
   top-15    as top-13, partition port-14
   port-15   root-port inputs as port-12, outputs with 390 ps outside delay and
             60 ps of hold margin
   top-16    as top-13, partition port-15
   ========  =====================================================================

The partition runs are read on extracted parasitics from the flow's
``reports/final_summary.txt``, and so are the top runs, each with the
partition's views of the run before it in the table. Top-12 is left out:
its partition was rebuilt from port-11's placement with port-12's
constraints, so it stands for neither.

.. table:: Routed figures at SS and FF (ps)

   ========  ==========  ===========  =========  =========  ========  =======
   Run       Setup SS    TNS SS       Hold SS    Hold FF    Cells     Router
                                                                      DRC
   ========  ==========  ===========  =========  =========  ========  =======
   top-10d   -56.0       -15,479      -40.9      -33.4      140,061   0
   top-11    -7.0        -130         -45.8      -33.4      121,409   0
   port-11   -39.0       -14,746      +7.1       +0.7       88,634    0
   port-12   +0.9        0            +17.5      +1.9       93,045    0
   top-13    -38.6       -3,321       +15.4      +1.9       127,989   0
   port-13   -35.5       -9,741       +12.4      +1.7       91,024    0
   port-14   -8.1        -82          +14.8      +2.8       90,924    0
   top-15    not routed  none         none       none       none      28 left
   port-15   -3.1        -48          +19.1      -3.3       92,180    0
   top-16    -75.7       -5,324       +22.7      -0.9       127,458   0
   ========  ==========  ===========  =========  =========  ========  =======

Top-15 kept 28 router violations after its first detailed route, and
extraction stopped on them. Top-14 was stopped in detailed routing to free the cores for the landing's
checks. Top-13 is the layout that lands. Its figures come from the final
stage run on top-13's routed database with port-12's views, after the
make run had been stopped there.

2 Return channel
================

In top-10d the return FIFO was written straight from the ``hb_ret_`` pins,
into whichever of its sixteen entries was free, so every pin fanned out to
sixteen flops inside its input budget. The RTL now registers header and
flit at the pins beside the control fields (386 flops), and the FIFO takes
the beat a cycle later under ``commit``. A beat is read two edges after it
reaches the pins, as before, so the bench's figures did not move. The
worst path of top-11 was the pin into that input register::

    hb_ret_data[44] (in), input delay 370.0 after 737.7    1109.5
    input37997/Y (BUFx2)                                    1145.1
    _084645_/Y (INVx1)                                      1167.2
    hold49302, hold79982, hold49303 (HB4, HB1, HB3)         1352.2
    u_ret.in_beat_n[44]/D                                   slack -7.0

The register held the complement, and with only an inverting output in
the library synthesis put an inverter at each pin. It now holds the beat
as it arrives and its inverted output feeds the FIFO. Sign-off's timing
on top-11 reads -5.1 ps at SS on this path (whole run, section 5 of
``signoff-excerpts.rst``).

3 Port buffers
==============

``buffer_ports`` now runs at the top too. The root-port nets carry the
do-not-touch mark that placement gives them, and the command passes them
by, so the 4,237 spine ports get a buffer and the 4,656 root-port pins stay
wired straight to the partitions.

4 Root-port pins
================

At the top the root-port pins are timed against a register of the top's
own tree, which shares only the root buffer with the partitions' clock
paths. The 5% derates on the two unshared paths of about 650 ps and 480 ps
at SS cost setup and hold alike. Top-11, with port-11 on the
quarter-period budget, had the following worst slacks over the six
partitions (a script on the routed database, both corners loaded):

.. table:: Root-port slack of top-11 (ps)

   ========================  ============  ============  ============
   Pins                      Setup SS      Hold SS       Hold FF
   ========================  ============  ============  ============
   ``rp<i>_rx_`` inputs      +149.4        -37.3         -33.4
   ``rp<i>_tx_ready``        +136.7        -45.8         -30.9
   ``rp<i>_tx_`` outputs     +159.9        -28.9         -19.8
   ========================  ============  ============  ============

The pins had 140 ps or more of setup to spare at the top, while the
partition missed setup by 39.0 ps on the same paths against its quarter
period. Port-12 gives the root-port pins the top's 300 ps and 30 ps for the
top's wire as outside delay, and 60 ps of hold margin. It meets setup and
hold in the flow, and a sign-off run of its slack, electrical and
constraint checks fails only on one endpoint at
``xbar_dst_hdr[111]`` by 0.065 ps. Top-13 with port-12 meets hold at both
corners, and setup at SS now fails on the outputs of the inner partitions,
whose clock branches carry 19 delay buffers:

::

    u_port2/clk                              515.7
    u_port2/rp_tx_data[39] (view, clk to Q)  1105.7   590.0
    rp2_tx_data[39] (out)                    slack -38.6

The hold margin on the outputs lengthened their paths inside the
partition, and the 330 ps budget let them grow. Port-13 put the outputs
back on the quarter period without margin and missed that budget by
35.5 ps inside the partition, as port-11 did. Port-14 gave every
root-port pin 390 ps and the inputs alone a margin; the partition missed
setup by 8.1 ps on ring and crossbar pins, and its top (top-15) did not
route clean.

Port-15 and top-16 were run after top-13 had been chosen. With the outputs
at 390 ps, top-16 misses setup by 75.7 ps on ``u_port0``'s crossbar inputs
and by 52.0 ps at ``rp0_tx_ready``, whose 60 ps hold margin lengthens its
path inside the partition, and hold at FF by 0.9 ps. Between such runs
the top's routed setup moves by tens of picoseconds.

5 Next
======

- The root-port outputs need an outside delay that also holds the top's
  clock offset (about 390 ps), and ``rp_tx_ready`` a smaller hold margin
  than the other inputs, since its path inside the partition is the
  longest (top-16).
- The balance of the clock trunk delays the top's tree by 16 buffers and
  then each inner partition's branch by 17 to 19, so the two chains are
  unshared and their derates cost about 27 ps at SS at the inner
  partitions' pins. Feeding the inner branches from the top's delayed net
  would share them.
- The flow's own reading of the top's mean arrival moves by about 10 ps
  at FF from the tree stage to the routed database.

6 Not checked
=============

Top-14 and top-15 were not finished, and top-16 did not go to GDS. No whole sign-off run was made on
top-13 or port-12.
