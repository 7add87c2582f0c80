.. ============================================================================
.. signoff-excerpts.rst : lines of the sign-off runs
.. ============================================================================

=================
Sign-off excerpts
=================

1 Runs
======

The first whole sign-off run of the partition was made on the routed
database of port-11, with ``signoff run signoff/acs_port.toml -j 6``. Its
bench is the one before the ``notice_lead``, ``readback`` and
``epoch_wrap`` programs were added.

The latest whole run of the top, and the first to reach its verdict, was
made on top-21 with the views of port-19 (section 2), and the partition's
latest on port-19 (section 3). An earlier whole
run of the top was made on the routed database of top-11 with the
views of port-11, with ``signoff run signoff/acs_top.toml -j 11 --record``
from a copy of the checkout at the revision that listed top-11's pending
items, and a copy of top-11's files, so that later layout runs could not
change its inputs. Top-11 is the top before the partition's root-port
budgets changed (``top-11.rst``). An earlier whole run on top-9 did not end
within its session and is not kept here.

Partial runs were made on the layouts that followed: slack, electrical
limits, power and IR drop on top-13 (section 6), slack, electrical limits
and constraints on the partition's port-12 (section 7), and power and IR
drop on port-11 with the new workload (section 8). On the return lane's
RTL, the partition's whole run on port-22 was stopped by the machine's
memory limit after its first twelve checks (section 9), and a partial run
of the top on top-31 gave its slack and electrical lines (section 10).
On the layouts of ``top-33.rst``, the partition's whole run on port-26
(section 11) and a partial run of the top on top-37 (section 12) had not
given their verdicts when this record was written. On the layouts of ``port-27.rst``, the
partition's whole run on port-27 (section 13) had not given its verdict
when this record was written, and a partial run of the top on top-38
(section 14) took its slack and electrical checks.

Notes that only name files are left out, long lines are wrapped, and the
pending row's reason that sign-off prints after each listed failure is
left out. ``OUT`` stands for the run's folder.

2 Top, whole run on top-21
==========================

``signoff run signoff/acs_top.toml -j 11 --record`` on the routed database
of top-21 with the views of port-19, from a checkout at the revision that
made them (the revision before the record of the closure trials), with
``build/`` a copy of that revision's ``make gds views pictures``. It
started at 21:49 and gave its verdict after 2 hours 50 minutes; the
timing audit of both modes, one session each, took about two and a
quarter hours of that. The pending list was that of the same revision, which
listed no slew or load miss at the top. The bench, coverage, mutant and
gate simulation lines are those of the partition's run on port-11 in
substance (B-1) and are shortened here.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 39 s
            note: cells inside acs_port are not counted
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 81 s
    PASS  crossings    9 of 9 items passed, 229 s
    PASS  placement    4 of 4 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 361 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 363 s
    OPEN  bench        5 of 6 items passed, 400 s
            fail run/test=workload+...: BENCH FAIL 1 errors, first: congest: egress 3 delivered
                0.867 flits a cycle, expected at least 0.95
    OPEN  coverage     1 of 2 items passed, 404 s
            error run: run test=workload+... of acs_tb does not pass: BENCH FAIL 1 errors, ...
    OPEN  mutants      0 of 1 items passed, 983 s
            error run: with no mutant on, run test=workload+... of acs_tb does not pass on the
                RTL as Yosys reads it: BENCH FAIL 1 errors, ...
    PASS  grid         7 of 7 items passed, 1374 s
    OPEN  gatesim      2 of 4 items passed, 1460 s
            fail synth/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            fail final/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
    PASS  macros       7 of 7 items passed, 1541 s
    FAIL  electrical   0 of 13 items passed, 1595 s
            fail slew/func/SS: 54 pins over; worst load_slew59390/A 0.59 ns (at most 0.32),
                hold68982/A 0.586 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold67499/Y 25.33 fF (at most 23.04)
            fail slew/func/TT: 8 pins over; worst hold68982/A 0.5461 ns (at most 0.32),
                load_slew59390/A 0.5332 ns (at most 0.32)
            fail capacitance/func/TT: 1 pins over; worst hold67499/Y 25.37 fF (at most 23.04)
            fail slew/func/FF: 7 pins over; worst hold68982/A 0.5265 ns (at most 0.32),
                load_slew59390/A 0.5043 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst hold67499/Y 25.44 fF (at most 23.04)
            (the same six lines for the shift mode)
            and 1 more in report.json
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1601 s
    PASS  corners      11 of 11 items passed, 1604 s
    OPEN  slack        35 of 36 items passed, 1604 s
            fail setup/func/SS: -0.025881 ns (at least 0), rp0_tx_ready to u_port0/rp_tx_ready;
                282 of 45986 endpoints miss, by 2.023 ns in all
            note: timed by the project's Liberty views as given, not flat: acs_port
    PASS  power        4 of 4 items passed, 1747 s
            note: the power of acs_port is only what Liberty and power.macro_mw state, if
                anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2742 s
            note: static, with ideal supplies: VDD at the 640 points of power.sources; VSS at
                the 560 points of power.sources
    PASS  drc          3 of 3 items passed, 4219 s
            note: the deck ran on 670 of the die's 3348 windows; --seed draws others
            note: 671559 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 9458 s
    PASS  lvs          7 of 7 items passed, 9750 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
                pins, and no device was extracted
            note: traced to their pins, and not checked inside: acs_port
    PASS  exceptions   3 of 3 items passed, 9916 s
    PASS  clocks       16 of 16 items passed, 9917 s
    PASS  constrained  19 of 19 items passed, 9918 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 9924 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail acs_port: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        0 of 2 items passed, 0 s
            error bench_egress_gbyte_s: this run measured no figure bench_egress_gbyte_s; ...
            error bench_peer_latency_max_cycles: this run measured no figure
                bench_peer_latency_max_cycles; ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=52675 die_area_um2=3.3055e+05 core_area_um2=1.1587e+05
          cell_area_um2=16897 wire_length_um=3.2814e+06 power_mw=1402.2 period_ns=0.7407
          setup_slack_ns=-0.025881 hold_slack_ns=0.00892 timed_endpoints=1.0278e+05
          exceptions=16 excepted_endpoints=400 max_delays_ns=0.7407
    SIGNOFF FAIL acs_top (not signed off): 21 passed; failed: electrical; open: bench, coverage,
          mutants, gatesim, slack, levels, goals; not applicable: frozen, antenna, rebuilt,
          faults, record

The IR run's own log gives the drop of each rail over the whole die with
each partition at the power that sign-off states for it:

::

    Net              : VDD
    Total power      : 1.40e+00 W
    Worstcase IR drop: 9.52e-03 V
    Percentage drop  : 1.36 %
    Net              : VSS
    Worstcase IR drop: 1.27e-02 V
    Percentage drop  : 1.82 %

The worst hold slacks in the timing run's reports are +35.9 ps at SS and
+8.9 ps at FF. ``runs/signoff.csv`` holds the 13 figures of this run, as
``--record`` wrote them. The electrical item ``port_buffers`` (the one
more in the report) is a listed row. The slew and load misses were not
listed when the run started and are listed now with these figures, so
that every failure the run printed is a listed item; no run has been made
at the present revision.

3 Partition, whole run on port-19
=================================

``signoff run signoff/acs_port.toml -j 8 --record`` on the routed database
of port-19 and its views, from the same checkout and copy of ``build/`` as
the top's run in section 2, started after the top's run had ended. The
pending list was that of the same revision. Long lines are shortened as
in section 2. Its record check failed only because the pending row of the
record, which this run's ``--record`` made true, was still listed; the
row has been removed, so that every other failure the run printed is a
listed item. ``runs/signoff.csv`` now holds its 12 figures beside the
top's.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  grid         7 of 7 items passed, 383 s
    PASS  placement    4 of 4 items passed, 387 s
    PASS  crossings    2 of 2 items passed, 404 s
    OPEN  bench        4 of 5 items passed, 424 s
            fail run/test=workload+...: BENCH FAIL 1 errors, ... (B-1)
    PASS  lvs          7 of 7 items passed, 835 s
    OPEN  coverage     1 of 2 items passed, 977 s
            error run: run test=workload+... of acs_tb does not pass: BENCH FAIL 1 errors, ...
                (B-1)
    PASS  electrical   13 of 13 items passed, 1006 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  corners      11 of 11 items passed, 1011 s
    OPEN  slack        35 of 36 items passed, 1012 s
            fail setup/func/SS: -4e-05 ns (at least 0), xbar_dst_hdr[111] to
                u_egress.in_hdr[111]$_DFF_P_/D; 1 of 63198 endpoints miss, by 4e-05 ns in all
    OPEN  mutants      0 of 1 items passed, 2790 s
            error run: with no mutant on, run test=workload+... of acs_tb does not pass on the
                RTL as Yosys reads it: BENCH FAIL 1 errors, ... (B-1)
    PASS  exceptions   3 of 3 items passed, 3086 s
    PASS  clocks       10 of 10 items passed, 3088 s
    PASS  constrained  19 of 19 items passed, 3088 s
    PASS  sdc          20 of 20 items passed, 3098 s
    PASS  routing      6 of 6 items passed, 3365 s
    PASS  macros       23 of 23 items passed, 3423 s
    PASS  rtl          6 of 6 items passed, 3519 s
    OPEN  gatesim      2 of 4 items passed, 3581 s
            fail synth/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL 1
                errors, ... (B-1)
            fail final/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL 1
                errors, ... (B-1)
    PASS  drc          3 of 3 items passed, 3586 s
    PASS  power        3 of 3 items passed, 6167 s
    OPEN  ir           0 of 2 items passed, 6339 s
            fail drop/VDD: 0.805 % (at most 0.5), 5.63 mV at sram_clkbuf_3 (137.376, 162.27)
            fail drop/VSS: 0.73214 % (at most 0.5), 5.12 mV at u_search.u_level7.g_half[0].u_ram
                (77.569, 135.744)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row acs_port:record:*: remove the
                row
    figures: synth_cells=60772 die_area_um2=33004 core_area_um2=32222 cell_area_um2=17729
        wire_length_um=7.5918e+05 power_mw=213.49 period_ns=0.7407 setup_slack_ns=-4e-05
        hold_slack_ns=0.001967 timed_endpoints=1.2887e+05 exceptions=4 excepted_endpoints=32
    SIGNOFF FAIL acs_port (not signed off): 21 passed; failed: record; open: bench, coverage,
        mutants, gatesim, ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

4 Partition, run on port-11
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

5 Top, whole run on top-11
==========================

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 126 s
            note: cells inside acs_port are not counted
    PASS  structure    6 of 6 items passed, 134 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 420 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
                scan_out[4] and 107 more
    OPEN  bench        5 of 6 items passed, 453 s
            fail run/test=workload+...: BENCH FAIL 1 errors, first: congest: egress 3 delivered
                0.867 flits a cycle, expected at least 0.95, after: ERROR cycle 92443: congest:
                egress 3 delivered 0.867 flits a cycle, expected at least 0.95
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    OPEN  coverage     1 of 2 items passed, 473 s
            error run: run test=workload+... of acs_tb does not pass: BENCH FAIL 1 errors,
                first: congest: egress 3 delivered 0.867 flits a cycle, expected at least 0.95,
                after: ERROR cycle 92443: congest: egress 3 delivered 0.867 flits a cycle, expected
                at least 0.95
    PASS  rtl          6 of 6 items passed, 538 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
                scan_out[4] and 107 more
    OPEN  mutants      0 of 1 items passed, 1025 s
            error run: with no mutant on, run test=workload+... of acs_tb does not pass on the
                RTL as Yosys reads it: BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.867
                flits a cycle, expected at least 0.95, after: ERROR cycle 92443: congest: egress 3
                delivered 0.867 flits a cycle, expected at least 0.95 (Yosys drops delays: a module
                that needs them goes under [[mutants.keep]])
    PASS  placement    4 of 4 items passed, 1103 s
    OPEN  gatesim      2 of 4 items passed, 1194 s
            fail synth/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL 1
                errors, first: congest: egress 3 delivered 0.867 flits a cycle, expected at least
                0.95, after: ERROR cycle 92443: congest: egress 3 delivered 0.867 flits a cycle,
                expected at least 0.95
            fail final/test=workload+...: fails from seed1, seed2, seed3, ones: BENCH FAIL 1
                errors, first: congest: egress 3 delivered 0.867 flits a cycle, expected at least
                0.95, after: ERROR cycle 92443: congest: egress 3 delivered 0.867 flits a cycle,
                expected at least 0.95
    PASS  crossings    9 of 9 items passed, 1508 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a
                [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to
                the bench
    OPEN  drc          3 of 4 items passed, 4559 s
            fail rule/M4.W.3: 2968 of 'M4 vertical width may not be an even integer multiple of
                its minimum width' at (348.10, 300.77) in acs_top, (347.88, 300.77) in acs_top,
                (345.40, 300.77) in acs_top and 2965 more; stock blocks have none
            note: the deck ran on 670 of the die's 3348 windows; --seed draws others
            note: 659359 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  parasitics   3 of 3 items passed, 6211 s
    OPEN  electrical   6 of 13 items passed, 6212 s
            fail slew/func/SS: 64 pins over; worst load_slew29298/A 0.476 ns (at most 0.32),
                load_slew35376/A 0.4153 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst load_slew29298/A 0.442 ns (at most 0.32),
                load_slew35376/A 0.3993 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst load_slew29298/A 0.4244 ns (at most 0.32),
                load_slew35376/A 0.3915 ns (at most 0.32)
            fail slew/shift/SS: 64 pins over; worst load_slew29298/A 0.476 ns (at most 0.32),
                load_slew35376/A 0.4153 ns (at most 0.32)
            fail slew/shift/TT: 7 pins over; worst load_slew29298/A 0.442 ns (at most 0.32),
                load_slew35376/A 0.3993 ns (at most 0.32)
            fail slew/shift/FF: 7 pins over; worst load_slew29298/A 0.4244 ns (at most 0.32),
                load_slew35376/A 0.3915 ns (at most 0.32)
            fail port_buffers: 4656 ports meet logic with no buffer or pad between:
                rp0_rx_data[0], rp0_rx_data[100], rp0_rx_data[101], rp0_rx_data[102],
                rp0_rx_data[103] and 4651 more
            note: neither Liberty nor the SDC limits fanout
    OPEN  slack        29 of 36 items passed, 6216 s
            fail setup/func/SS: -0.005098 ns (at least 0), hb_ret_data[55] to
                u_ret.in_beat_n[55]$_DFF_P_/D; 23 of 45986 endpoints miss, by 0.0574 ns in all
            fail hold/func/SS: -0.043598 ns (at least 0), rp2_tx_ready to u_port2/rp_tx_ready;
                1660 of 46092 endpoints miss, by 14.89 ns in all
            fail hold/func/TT: -0.036401 ns (at least 0), rp0_tx_ready to u_port0/rp_tx_ready;
                2326 of 46092 endpoints miss, by 40.88 ns in all
            fail hold/func/FF: -0.039011 ns (at least 0), rp0_rx_data[146] to
                u_port0/rp_rx_data[146]; 2330 of 46092 endpoints miss, by 56.89 ns in all
            fail hold/shift/SS: -0.043598 ns (at least 0), rp2_tx_ready to u_port2/rp_tx_ready;
                1660 of 46092 endpoints miss, by 14.89 ns in all
            fail hold/shift/TT: -0.036401 ns (at least 0), rp0_tx_ready to u_port0/rp_tx_ready;
                2326 of 46092 endpoints miss, by 40.88 ns in all
            fail hold/shift/FF: -0.039011 ns (at least 0), rp0_rx_data[146] to
                u_port0/rp_rx_data[146]; 2330 of 46092 endpoints miss, by 56.89 ns in all
            note: timed by the project's Liberty views as given, not flat: acs_port
    PASS  corners      11 of 11 items passed, 6225 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 6628 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
                pins, and no device was extracted
            note: traced to their pins, and not checked inside: acs_port

The run went on past this point, in the timing audit of the shift mode,
which takes each of the 8,893 ports once before and once after reading
the constraints. After two hours it had done 8,796 and 5,134 of them, at
30 to 190 ports a minute, with the functional mode's audit, power, IR
drop, routing and the record still to come. It was stopped four hours
after it started, near the end of the session's working time, and gave
no verdict. Power and IR drop were run apart on top-13 (section 6).

6 Top, partial runs on top-13
=============================

``signoff run signoff/acs_top.toml --only slack,electrical -j 2`` on
top-13 with port-12's views, from a checkout at the revision that changed
the root-port budgets; its pending list was that of top-11:

::

    FAIL  electrical   12 of 14 items passed, 4707 s
            fail pending/slew/*: nothing fails under the pending row acs_top:electrical:slew/*:
                remove the row
            fail port_buffers: 4656 ports meet logic with no buffer or pad between:
                rp0_rx_data[0], rp0_rx_data[100], rp0_rx_data[101], rp0_rx_data[102],
                rp0_rx_data[103] and 4651 more
            note: neither Liberty nor the SDC limits fanout
    OPEN  slack        33 of 36 items passed, 4709 s
            fail setup/func/SS: -0.036582 ns (at least 0), u_port0/xbar_src_data[221] to
                u_xbar.stage1_data[221]$_DFF_P_/D; 71 of 45986 endpoints miss, by 0.6989 ns in all
            fail hold/func/FF: -0.005771 ns (at least 0), hb_ret_data[73] to
                u_ret.in_beat[73]$_DFF_P_/D; 20 of 46092 endpoints miss, by 0.03151 ns in all
            fail hold/shift/FF: -0.005771 ns (at least 0), hb_ret_data[73] to
                u_ret.in_beat[73]$_DFF_P_/D; 20 of 46092 endpoints miss, by 0.03151 ns in all
            note: timed by the project's Liberty views as given, not flat: acs_port
    figures: period_ns=0.7407 setup_slack_ns=-0.036582 hold_slack_ns=-0.005771
    SIGNOFF FAIL acs_top (not signed off): 0 passed; failed: electrical; open: slack; not run:
          lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
          frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
          clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The slew row has since been removed. ``--only power,ir -j 3`` on the same
files:

::

    PASS  power        4 of 4 items passed, 2294 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 116234 to 116974 ns of the run's 117378
            note: the power of acs_port is only what Liberty and power.macro_mw state, if
                anything, so power and IR drop are estimates
    OPEN  ir           0 of 2 items passed, 4571 s
            fail drop/VDD: 7.1883 % (at most 2), 50.3 mV at u_port1 (269.208, 206.493)
            fail drop/VSS: 7.2921 % (at most 2), 51 mV at u_port4 (808.344, 206.109)
            note: static, with ideal supplies: VDD at the 640 points of power.sources; VSS at
                the 560 points of power.sources
    figures: power_mw=1401
    SIGNOFF PARTIAL acs_top (not signed off): 1 passed; open: ir; not run: lock, design, bench,
          coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
          macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical,
          sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

7 Partition, partial run on port-12
===================================

``signoff run signoff/acs_port.toml --only slack,electrical,sdc,constrained
-j 3`` on port-12, from a checkout at the revision that changed the
root-port budgets:

::

    PASS  electrical   13 of 13 items passed, 588 s
    FAIL  slack        35 of 38 items passed, 591 s
            fail pending/output_setup/func/SS: nothing fails under the pending row
                acs_port:slack:output_setup/func/SS: remove the row
            fail pending/hold/*/FF: nothing fails under the pending row acs_port:slack:hold/*/FF:
                remove the row
            fail setup/func/SS: -6.5e-05 ns (at least 0), xbar_dst_hdr[111] to
                u_egress.in_hdr[111]$_DFF_P_/D; 1 of 63198 endpoints miss, by 6.5e-05 ns in all
    PASS  constrained  19 of 19 items passed, 4199 s
    PASS  sdc          20 of 20 items passed, 4200 s
    figures: period_ns=0.7407 setup_slack_ns=-6.5e-05 hold_slack_ns=0.002284

The two stale rows have since been removed.

8 Partition, power and IR drop on port-11
=========================================

``signoff run signoff/acs_port.toml --only power,ir -j 2``, with the
workload program at the ring's own period. Its gate-level workload, six
routed partitions in the bench, took about 25 minutes to build, 2 hours
and 12 minutes to compile and 86 minutes to run.

::

    FAIL  power        3 of 4 items passed, 15304 s
            fail pending/*: nothing fails under the pending row acs_*:power:*: remove the row
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 116234 to 116974 ns of the run's 117378
            note: the power of fakeregfile_64x64, fakeram_32x46, fakeram7_64x28, fakeram_256x64,
            fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power
            and IR drop are estimates
    OPEN  ir           0 of 2 items passed, 15761 s
            fail drop/VDD: 0.65114 % (at most 0.5), 4.56 mV at u_search.u_level7.g_half[0].u_ram
            (77.569, 136.128)
            fail drop/VSS: 0.73143 % (at most 0.5), 5.12 mV at u_search.u_level7.g_half[0].u_ram
            (77.569, 135.744)
            note: static, with ideal supplies: VDD over its 36 pin shapes on M6; VSS over its 36
            pin shapes on M6
    figures: power_mw=211.06 (internal 156.56, switching 16.76, leakage 2.94; clock 12.84,
    macro 172.23), workload_ns=740, ir_drop_pct=0.731

The power row of the pending list has since been removed, since power
passes at both levels.

9 Partition, whole run on port-22
=================================

``signoff run signoff/acs_port.toml -j 6 --record`` on the routed database
of port-22, at commit ``5b33b27``, started at 06:27. About 47 minutes in,
while the landing checks and the top's partial run shared the machine, the
kernel stopped the run for want of memory (exit 137), so power, IR drop,
mutants, gate simulation, DRC, routing, slack, the electrical limits and
the timing audits gave no result, and no figure was recorded. The lines it
printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 1019 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
                cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1400 s
            note: compared only with scan_en = 0
    FAIL  coverage     3 of 4 items passed, 1460 s
            fail pending/*: nothing fails under the pending row acs_*:coverage:*:
                remove the row
    PASS  crossings    2 of 2 items passed, 1552 s
    PASS  placement    4 of 4 items passed, 1707 s
    PASS  bench        5 of 5 items passed, 1716 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  grid         7 of 7 items passed, 2847 s

Coverage itself passes, and the row that the run found stale is removed.

10 Top, partial run on top-31
=============================

``signoff run signoff/acs_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions -j 4``
on the routed database of top-31 with the views of port-22, at commit
``bf1da2c`` with the pending list of the commit before ``b6af7fc``. The
slack and electrical lines came after 16 minutes, and the timing audit of
both modes after 1 hour 46 minutes. Each pin limit reads the same in both
modes, so the shift lines are left out.

::

    FAIL  electrical   3 of 14 items passed, 984 s
            fail pending/port_buffers: nothing fails under the pending row
                acs_top:electrical:port_buffers: remove the row
            fail slew/func/SS: 11 pins over; worst u_up3.hb_data[94]$_DFF_P_/D 0.5262 ns
                (at most 0.32), hold94813/Y 0.503 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst hold94813/Y 26.11 fF (at most
                23.04), hold94819/Y 24.64 fF (at most 23.04)
            fail slew/func/TT: 3 pins over; worst u_up3.hb_data[94]$_DFF_P_/D 0.365 ns
                (at most 0.32), u_up3.hb_data[108]$_DFF_P_/D 0.3397 ns (at most 0.32)
            fail capacitance/func/TT: 2 pins over; worst hold94813/Y 26.16 fF
            fail capacitance/func/FF: 2 pins over; worst hold94813/Y 26.22 fF
    OPEN  slack        35 of 36 items passed, 985 s
            fail setup/func/SS: -0.02631 ns (at least 0), rp5_tx_ready to
                u_port5/rp_tx_ready; 10 of 35745 endpoints miss, by 0.08541 ns in all
    PASS  clocks       16 of 16 items passed, 6336 s
    PASS  exceptions   3 of 3 items passed, 6336 s
    PASS  constrained  19 of 19 items passed, 6338 s
    PASS  sdc          21 of 21 items passed, 6346 s
    figures: period_ns=0.7407 setup_slack_ns=-0.02631 hold_slack_ns=0.002681
        timed_endpoints=82292 exceptions=16 excepted_endpoints=400 max_delays_ns=0.7407
    SIGNOFF FAIL acs_top (not signed off): 4 passed; failed: electrical; open: slack

The clock checks pass with the new clock structure, and hold is met by
2.7 ps at worst. The root-port pins now have their buffers in the north
band, so the row for them is removed. The slew and load misses are hold cells placed away
from their loads, and the setup miss is the root-port input of the
outermost partition.

11 Partition, whole run on port-26
==================================

``signoff run signoff/acs_port.toml -j 3`` on the routed database of
port-26 (``top-33.rst``), from a checkout of the revision that built it,
with the pending list of that revision. It started at 11:00 and had not
given its verdict when this record was written, nearly four hours in:
the timing audit of its clock check was still going, and the run was
stopped there to leave the machine to the landing checks. Its checks up to then are below. Its
failures are the pending rows that port-26 made stale, since
removed, and the slew misses of the scan-enable tree, now listed.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 329 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to
                the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1113 s
            note: compared only with scan_en = 0
    PASS  crossings    2 of 2 items passed, 1218 s
    PASS  bench        5 of 5 items passed, 1260 s
            note: the runs took 46 s in all; over 40 s makes gatesim and
                mutants slow
    PASS  placement    4 of 4 items passed, 2976 s
    PASS  coverage     3 of 3 items passed, 7155 s
    PASS  parasitics   3 of 3 items passed, 7730 s
    FAIL  electrical   11 of 13 items passed, 7730 s
            fail slew/func/SS: 41 pins over; worst load_slew46905/A 0.3796 ns (at most
                0.32), load_slew46906/A 0.3682 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 7738 s
            fail pending/setup/func/SS: nothing fails under the pending row
                acs_port:slack:setup/func/SS: remove the row
    PASS  corners      11 of 11 items passed, 7738 s
    PASS  grid         7 of 7 items passed, 8014 s
    FAIL  gatesim      4 of 5 items passed, 9827 s
            fail pending/*: nothing fails under the pending row acs_*:gatesim:*:
                remove the row
    PASS  routing      6 of 6 items passed, 10773 s
    PASS  power        3 of 3 items passed, 11739 s
            note: activity comes from a run without cell delays, so glitch power
                is left out
    PASS  macros       23 of 23 items passed, 11794 s
    PASS  rtl          6 of 6 items passed, 11959 s
    FAIL  ir           2 of 3 items passed, 12023 s
            fail pending/drop/*: nothing fails under the pending row
                acs_port:ir:drop/*: remove the row
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6;
                VSS over its 35 pin shapes on M6
    PASS  drc          3 of 3 items passed, 12172 s
            note: the deck ran on 69 of the die's 342 windows; --seed draws others
    OPEN  mutants      0 of 2 items passed, 13637 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
                equivalent, 1 set aside)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved
                equivalent)

The surviving mutants sit in the egress's streams (header write enables,
match enable, read valid, the ahead counters' reset), the hold slots' bank
phase, the return context, a ring node's counter, a compare of the window
search and the write data of a level-6 table macro.

The partition draws 188.7 mW over the workload's steady window, and its
static drop is 0.66% on VDD (4.61 mV worst) and 0.57% on VSS (4.01 mV),
within its 0.7% share, with each SRAM's power as its Liberty gives it
(7.44 mW for each two-port macro).

The gate-level runs of the synthesized and the routed netlist pass from
three random starts and from all ones. The 41 slew misses are the
scan-enable tree in the egress (load_slew and rebuffer cells and the
scan-enable pins of the streams' header registers), which the flow does
not see, since scan_en is constant under case analysis in both modes.

12 Top, partial run on top-37
=============================

``signoff run signoff/acs_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions,goals -j 2``
on the routed database of top-37 with the views of port-26, from the same
checkout as the routed build. The slack and electrical lines came after
20 minutes. The clock, constraint, exception and goal checks had not
ended when this record was written. Each pin limit reads the same in both
modes, so the shift lines are left out. Both failing pending rows have
since been removed.

::

    FAIL  electrical   11 of 14 items passed, 1171 s
            fail pending/capacitance/*: nothing fails under the pending row
                acs_top:electrical:capacitance/*: remove the row
            fail slew/func/SS: 28 pins over; worst u_port0/scan_en 0.326 ns (at most
                0.2928), u_xbar.g_out[0].u_out.dst_data_n[0]$_DFF_P_/SE 0.3238 ns
                (at most 0.32)
    FAIL  slack        36 of 37 items passed, 1172 s
            fail pending/setup/*: nothing fails under the pending row
                acs_top:slack:setup/*: remove the row

Every slack item of the top passes, setup and hold at every corner in both
modes. The 28 slew misses are the scan-enable tree that feeds partition 0
and the output registers of crossbar output 0. scan_en is held constant by
case analysis in both modes, so the flow's repairs and its routed check see
no slew on that tree, while sign-off reads it.

13 Partition, whole run on port-27
==================================

``signoff run signoff/acs_port.toml -j 3`` on the routed database of
port-27 (``port-27.rst``), from the checkout that built it. It started at
02:30 and had not given its verdict when this revision landed. Its checks
up to then are below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 1509 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
                scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 5779 s
            note: black boxes with no layout, taken as their LEF pins:
                fakeram7_128x64, fakeram7_64x28, fakeram_256x64, fakeram_32x46,
                fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced
                to the cells' pins, and no device was extracted
    N/A   antenna      the kit has no antenna rules
    PASS  bench        7 of 7 items passed, 7577 s
            note: the runs took 63 s in all; over 40 s makes gatesim and
                mutants slow
            note: tested through a level above, as acs_tb.dut.u_port0,
                acs_tb.dut.u_port1, acs_tb.dut.u_port2, acs_tb.dut.u_port3,
                acs_tb.dut.u_port4 and 1 more
    PASS  crossings    2 of 2 items passed, 7586 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as
                synchronous unless a [[crossing]] names it
    PASS  placement    4 of 4 items passed, 7654 s
    PASS  electrical   13 of 13 items passed, 9199 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 9202 s
    PASS  slack        36 of 36 items passed, 9208 s
            note: paths that touch fakeram7_128x64, fakeram7_64x28,
                fakeram_256x64 and 2 more are estimates: the timing views are
                typical only
    PASS  corners      11 of 11 items passed, 9208 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 10763 s
    PASS  coverage     3 of 3 items passed, 12814 s

Every check that it reached passes. The scan-enable tree is within the
slew limit (electrical 13 of 13), and every slack item passes at every
corner in both modes.

14 Top, partial run on top-38
=============================

``signoff run signoff/acs_top.toml --only slack,electrical -j 3`` on the
routed database of top-38 with the views of port-27, from the checkout
that built them.

::

    PASS  electrical   13 of 13 items passed, 1223 s
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        35 of 36 items passed, 1225 s
            fail setup/func/SS: -0.007052 ns (at least 0),
                u_port0/xbar_src_req_len[0] to
                u_alloc_array.g_queue[0].u_queue.entry[66]$_SDFF_PP0_/D; 3 of
                35747 endpoints miss, by 0.01468 ns in all
            note: timed by the project's Liberty views as given, not flat:
                acs_port
            note: the worst paths are in /var/cache/loftus-
                acs/build/signoff/top_partial/timing/MODE/CORNER/setup.rpt and
                hold.rpt
    SIGNOFF FAIL acs_top (not signed off): 1 passed; failed: slack; not run:
        lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
        structure, crossings, frozen, placement, macros, grid, routing, antenna,
        power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained,
        exceptions, rebuilt, levels, goals, faults, record

The electrical limits pass, the scan-enable tree included. Setup at SS
misses by 7.1 ps on three endpoints of request queue 0 in the allocators,
fed from partition 0 over about 500 um, where the routed check reads
+5.1 ps (listed in ``signoff/pending``). Hold passes, by 2.1 ps at the
worst corner.

15 Top, partial run on top-41
=============================

``signoff run signoff/acs_top.toml --only slack,electrical -j 3`` on the
routed database of top-41 with the views of port-27, from a checkout at
commit ``23dc6f9`` with the setup row still in ``signoff/pending``, which
the run reports as stale.

::

    PASS  electrical   13 of 13 items passed, 1150 s
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        36 of 37 items passed, 1151 s
            fail pending/setup/func/SS: nothing fails under the pending row
                acs_top:slack:setup/func/SS: remove the row
            note: timed by the project's Liberty views as given, not flat: acs_port
    figures: period_ns=0.7407 setup_slack_ns=0.00795 hold_slack_ns=0.002186

Setup at SS now passes by 7.95 ps, and request queue 0's worst endpoint
by 8.7 ps (``top-41.rst``). Hold passes by 2.2 ps at FF, and the
electrical limits pass. The stale row is removed.

16 Top, partial run on top-42
=============================

``signoff run signoff/acs_top.toml --only slack,electrical -j 3`` on the
routed database of top-42 with the views of port-27, from a checkout at
commit ``53493f4``.

::

    PASS  electrical   13 of 13 items passed, 1089 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1090 s
            note: timed by the project's Liberty views as given, not flat: acs_port
    figures: period_ns=0.7407 setup_slack_ns=0.004564 hold_slack_ns=0.002133

Both checks pass. Setup at SS passes by 4.6 ps, at request queue 0's
``entry[66]``, and hold by 2.1 ps at FF, at ``rp0_tx_ready``.

17 Reading
==========

Partition. Every failure of the whole run on port-11 is a listed miss or
follows from one. The bench's congest check is finding B-1, and while it
fails, coverage and mutants cannot run and the gate simulation fails the
same way. The record check wants a row of the run in ``runs/signoff.csv``,
which a run with ``--record`` writes; none has ended. With the new
workload, power runs and IR drop misses the partition's 0.5% share at an
SRAM. On port-12, with the root-port budgets of ``top-11.rst``, the
partition's slack misses setup by 0.065 ps on one endpoint and passes
hold, and its electrical and constraint checks pass.

Partition, port-19. The whole run ends in SIGNOFF FAIL on its record
check alone, whose pending row it made stale, with the bench, coverage,
mutants, gate simulation (B-1), IR drop and slack open on listed rows.
Setup misses by 0.04 ps on ``xbar_dst_hdr[111]``; hold is met. Power is
213.49 mW, and the static drop of 0.805% on VDD, at an SRAM clock buffer,
and 0.732% on VSS, at an SRAM, misses the partition's 0.5% share; on
VDD it is 0.15 points worse than port-11's. Every other check passes,
electrical and DRC among them.

Top, top-21. The whole run ends in SIGNOFF FAIL on the electrical check
alone, with bench, coverage, mutants, gate simulation, slack, levels and
goals open on listed rows. The electrical failures are 54 pins over the
slew limit at SS and one over the load limit, long wires from weak
drivers that the repairs placed away from their nets (``top-22.rst``,
section 5), and they are listed now. Setup at SS misses by 25.9 ps on 282
endpoints, from ``rp0_tx_ready`` into ``u_port0``, and hold is met at
every corner. Where top-11 and top-13 failed, top-21 passes: DRC (the
SRAMs' supply pins drawn as strips), static IR drop (1.36% on VDD and
1.82% on VSS against the top's 2.0% share, with the partitions' segmented
supply pins). It also passes
the timing audits of both modes, the constraint, clock and exception
checks, routing and LVS (traced), which no earlier run of the top
reached. Levels stays open until the partition has a passing whole run of
its own, and goals until the bench measures its figures (B-1).

Top, top-11. Every failure that the whole run on top-11 printed is a listed item:
the bench, coverage, mutants and gate simulation (B-1), DRC on M4.W.3
inside the partitions' SRAMs, the 4,656 root-port pins without a port
buffer, the slew of 64 pins at SS, setup by 5.1 ps at the return input
register and hold at the root ports by up to 43.6 ps. It passes the
equivalence, RTL, LVS (traced), grid, placement, crossings, corners and
parasitics checks. On top-13 the root ports meet hold and the slew limit
is met; setup misses by 36.6 ps on ``u_port0``'s crossbar inputs and hold
at FF by 5.8 ps on the return input register. Its static drop of 7.2% on
each rail, over the partitions, is far above the top's 2.0% share.
