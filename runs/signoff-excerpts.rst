.. ============================================================================
.. signoff-excerpts.rst : lines of the sign-off runs
.. ============================================================================

=================
Sign-off excerpts
=================

1 Runs
======

The first whole sign-off run of the partition was made on the routed
database of port-11, with ``signoff run signoff/acs_port.toml -j 6``. The
top's run, on top-9 with the routed partition's views, was started with
``-j 8`` and stopped after its first checks, since the partition's run had
taken more than two hours and the top's would not have ended within the
session. Only the lines that the top's run printed before it was stopped
are given. The bench of the partition's run is the one before the
``notice_lead``, ``readback`` and ``epoch_wrap`` programs were added; the
top's run has them. Notes that only name files are left out.

2 Partition, run on port-11
===========================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 657 s
    OPEN  bench        4 of 5 items passed, 813 s
            fail run/test=workload+hold_fill+congest+returns+reprogram+core_reset+malformed,ring_ns=0.9:
            BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.828 flits a cycle, expected at least 0.95
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    ERROR coverage     1 of 2 items passed, 962 s
            error run: run test=workload+... of acs_tb does not pass: BENCH FAIL 1 errors
    PASS  grid         7 of 7 items passed, 973 s
    PASS  lvs          7 of 7 items passed, 1049 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
            and no device was extracted
    ERROR mutants      0 of 1 items passed, 1287 s
            error run: with no mutant on, run test=workload+... of acs_tb does not pass on the RTL
    PASS  equiv        6 of 6 items passed, 1369 s
    PASS  parasitics   3 of 3 items passed, 2066 s
    PASS  electrical   13 of 13 items passed, 2066 s
    FAIL  slack        32 of 36 items passed, 2075 s
            fail setup/func/SS: -0.036295 ns (at least 0), rp_tx_ready to
            u_egress.u_out.show_zero[7]$_DFF_P_/D; 384 of 63198 endpoints miss, by 2.687 ns in all
            fail output_setup/func/SS: -0.00025 ns (at least 0), u_egress.u_out.show_zero[3]$_DFF_P_/QN
            to rp_tx_data[48]; 1 of 1219 endpoints miss
            fail hold/func/FF: -1.9e-05 ns (at least 0), rp_rx_data[146] to
            u_ingress.rx_data_q[146]$_DFF_P_/D; 1 of 63214 endpoints miss
            fail hold/shift/FF: -1.9e-05 ns (at least 0), the same endpoint
    PASS  corners      11 of 11 items passed, 2075 s
    PASS  exceptions   3 of 3 items passed, 5684 s
    PASS  clocks       10 of 10 items passed, 5687 s
    PASS  constrained  19 of 19 items passed, 5688 s
    PASS  sdc          20 of 20 items passed, 5691 s
    PASS  crossings    2 of 2 items passed, 6860 s
    PASS  macros       23 of 23 items passed, 7249 s
    PASS  routing      6 of 6 items passed, 7530 s
    FAIL  gatesim      1 of 4 items passed, 7756 s
            fail synth/test=workload+...: BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.828
            flits a cycle, expected at least 0.95
            fail final/test=workload+...: no verdict after 20 minutes
            fail final/test=ring_reset+...: not run, since test=workload+... had timed out
    PASS  rtl          6 of 6 items passed, 7897 s

::

    PASS  drc          3 of 3 items passed, 8098 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 66486 markers lie in 10 rules that stock blocks break too, and are not judged
    ERROR power        0 of 1 items passed, 9614 s
            error run: the workload test=workload+... fails on the final netlist: no verdict after 40 minutes
    ERROR ir           0 of 1 items passed, 9614 s
            error run: the workload test=workload+... fails on the final netlist: no verdict after 40 minutes
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acs_port: run once with --record, and commit it
    figures: synth_cells=61902 die_area_um2=33004 core_area_um2=32222 cell_area_um2=17355
    wire_length_um=7.3998e+05 period_ns=0.7407 setup_slack_ns=-0.036295 hold_slack_ns=-1.9e-05
    SIGNOFF FAIL acs_port (not signed off): 20 passed; failed: coverage, mutants, gatesim, power, ir,
    slack, record; open: bench; not applicable: frozen, antenna, rebuilt, levels, goals, faults

3 Top, run on top-9, stopped
============================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 253 s
            note: cells inside acs_port are not counted
    PASS  structure    6 of 6 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 720 s
            note: compared only with scan_en = 0
    OPEN  bench        5 of 6 items passed, 809 s
            fail run/test=workload+notice_lead+readback+hold_fill+congest+returns+reprogram+core_reset+epoch_wrap+malform:
            BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.867 flits a cycle, expected at least 0.95
            note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
    ERROR coverage     1 of 2 items passed, 898 s
            error run: run test=workload+... of acs_tb does not pass: BENCH FAIL 1 errors
    PASS  rtl          6 of 6 items passed, 902 s

The run was stopped here. Timing, power and IR drop, DRC, LVS, routing,
crossings, gate simulation and mutants of the top have not been judged by
sign-off. The top's routed figures in ``top-9.rst`` come from the flow's
own final report and the routed check.

4 Reading
=========

Every failure of the partition's run is a listed miss or follows from one.
The bench's congest check is finding B-1, and while it fails, coverage and
mutants cannot run and the gate simulation of the synthesized netlist fails
the same way. The gate simulation of the routed netlist gave no verdict in
20 minutes, with the bench at 60 s on RTL, and the workload that gives the
activity for power gave none in 40 minutes, so power and IR drop were not
computed. The record check wants a row of the run in ``runs/signoff.csv``,
which a run with ``--record`` writes; none was made. Setup at SS is the root-port miss
of ``port-8.rst``. The two hold items miss by 0.02 ps on one endpoint,
which the flow's own report, one corner read with the other, saw as met.
