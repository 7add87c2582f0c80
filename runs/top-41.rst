.. ============================================================================
.. top-41.rst : record of runs top-41 and top-42
.. ============================================================================

=====================================================================
Runs top-41 and top-42: setup repaired against sign-off's wire delays
=====================================================================

1 Cause
=======

Top-38 passed the routed check with +5.1 ps of setup at SS, and sign-off
missed setup there by 7.05 ps on three endpoints of request queue 0, fed
from ``u_port0/xbar_src_req_len[0]`` over 500 um and eleven buffers. Both
read the same database, the same partition views and the same constraints.
Sign-off extracts the routed DEF with its own extractor and the kit's
rules, and this flow's router extracts with another. The cut resistances
agree (17.2 ohm on V1 to V3, as the kit's RC table gives). The difference
is in how a long straight wire is cut into segments. On the 88 um M6 wire
from ``load_slew34321`` to ``rebuffer56573`` the flow's parasitics hold 25
segments of about 50 ohm with the capacitance spread along them, and
sign-off's hold one segment of 1,045.6 ohm with the capacitance at its two
ends. Total resistance (1,212 and 1,217 ohm) and capacitance (17.8 fF) agree.

The same path read in both, at SS:

.. table:: The worst path of top-38, flow against sign-off

   ==================================  ===========  ==========
   Part of the path                    Flow (ps)    Sign-off
   ==================================  ===========  ==========
   launch clock at ``u_port0/clk``     407.8        422.4
   data from the partition's pin       526.1        531.1
   capture clock at the queue          562.6        569.5
   slack                               +5.1         -7.05
   ==================================  ===========  ==========

The launch clock crosses the die on the trunk to partition 0, so the
lumped long wires make it 14.6 ps late, and the capture clock 6.9 ps late,
which leaves the path 12.2 ps worse.

2 Fix
=====

A trial on top-38's database read the same endpoint in the flow's timing
with the late wire derate raised from the constraints' 1.05:

.. table:: The worst endpoint against the late wire derate (top-38)

   ========  ==============  ===========  ===================
   Derate    Endpoint (ps)   WNS (ps)     Endpoints that miss
   ========  ==============  ===========  ===================
   1.05      +5.1            +5.1         0
   1.08      +0.3            -0.2         1
   1.10      -2.9            -4.2         18
   1.12      -6.1            -8.4         44
   1.15      -11.2           -15.4        81
   ========  ==============  ===========  ===================

Sign-off's -7.05 ps matches a derate of about 1.126. The top's last ECO
pass (``wires``) now repairs setup with late wire delays derated by 1.13,
and every other pass and report keeps the constraints' derates. Long wires
get margin in proportion to their delay. Paths whose wires sign-off reads
nearly as the flow does get more margin than they need. Only the top's ECO
stage changed: top-41 starts from top-38's database after the recover
pass, and the partition is port-27 as before.

3 Results
=========

The wires pass began at -79.0 ps with the raised derate and ended at
+4.6 ps. Top-41 has 11 cells more than top-38. The table compares the runs on the routed check
and on sign-off's partial run of its slack and electrical checks.

.. table:: Top-38 against top-41

   ==========================  ===============  ===============
   Figure                      top-38           top-41
   ==========================  ===============  ===============
   routed check, setup SS      +5.1 ps          +12.3 ps
   routed check, hold SS/FF    +24.9 / +9.6 ps  +24.9 / +9.7 ps
   sign-off, setup             -7.05 ps         +7.95 ps
   sign-off, hold              +2.1 ps          +2.2 ps
   sign-off, electrical        13 of 13         13 of 13
   queue 0 entry 66, sign-off  -7.05 ps         +8.7 ps
   SLVT cells                  13,098 (9.7%)    13,162 (9.7%)
   cells                       135,363          135,374
   router DRC                  0                0
   ==========================  ===============  ===============

Sign-off's worst setup end is now ``u_port5`` to
``u_xbar.stage1_data[1363]`` at +7.95 ps, and its worst hold end the input
``rp0_tx_ready`` into ``u_port0`` at +2.2 ps at FF. The routed check passes
every class in both modes at both corners, and the clocks of the
partitions stay within 22.2 ps of the spine's mean at SS.

4 Flat timing and top-42
========================

Top-41 missed setup in flat timing by 7.0 ps at SS (TNS -150.4 ps) at the
top's pass-through outputs (``pt_out_data[50]``, ``[85]`` and ``[42]``),
where top-38 had met it by 4.5 ps. Flat timing reads those ports' budgets
against the mean clock arrival of both levels' registers, a register of
partition 1 at 545.5 ps with 24.2 ps of common clock path. Sign-off and
the routed check read them against a register of the spine at 558.5 ps
with 60.0 ps of common path, and find +41.8 ps on ``pt_out_data[50]``, so
the recover pass, which keeps SLVT only below 40 ps of slack, had taken
two of that path's three buffers (``load_slew37202``, ``rebuffer20890``)
to LVT. The recover pass now leaves every cell that drives a level's
outputs at its Vt, found by walking back from the output ports to the
registers and blocks. Top-42 repeats the recover and wires passes of
top-41 with that change.

.. table:: Top-41 against top-42

   ==========================  ===============  ===============
   Figure                      top-41           top-42
   ==========================  ===============  ===============
   recover pass, SLVT to LVT   25,288           23,698
   output cells held at Vt     none             15,318
   routed check, setup SS      +12.3 ps         +11.8 ps
   routed check, hold SS/FF    +24.9 / +9.7 ps  +24.6 / +9.7 ps
   flat timing, setup SS       -7.0 ps          +12.3 ps
   flat timing, hold SS/FF     +11.5 / +4.6 ps  +10.4 / +4.6 ps
   sign-off, setup             +7.95 ps         +4.6 ps
   sign-off, hold              +2.2 ps          +2.1 ps
   sign-off, electrical        13 of 13         13 of 13
   SLVT cells                  13,162 (9.7%)    14,743 (10.9%)
   cells                       135,374          135,370
   router DRC                  0                0
   ==========================  ===============  ===============

Top-42 passes the routed check in every class, flat timing in both modes
at both corners, and sign-off's slack and electrical checks. Sign-off's
worst setup end is again request queue 0's ``entry[66]``, fed from
``u_port0``, at +4.6 ps, and its worst hold end the input
``rp0_tx_ready`` into ``u_port0`` at +2.1 ps at FF. The README quotes
top-42.

5 Not done
==========

The derate is set from one path of one layout. A later layout whose long
wires differ may need it set again, and only sign-off's own run shows
whether it still covers them. Top-41 and top-42 had sign-off's slack and
electrical checks only, not a whole run.
