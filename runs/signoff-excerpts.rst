.. ============================================================================
.. signoff-excerpts.rst : lines of the sign-off runs made in CI
.. ============================================================================

=================
Sign-off excerpts
=================

1 Runs
======

The lines below are copied from the CI run of this revision, in a fresh
clone. Only the function items and the early runs on the placed designs
have been run. No whole sign-off run has been made.

2 Function items
================

``signoff run signoff/acs_top.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  bench        5 of 6 items passed, 187 s
            fail run/test=workload+hold_fill+congest+returns+reprogram+core_reset+malformed,ring_ns=0.9:
            BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.828 flits a cycle, expected at least 0.95
    SIGNOFF PARTIAL acs_top (not signed off): 2 passed; open: bench

``signoff run signoff/acs_port.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    OPEN  bench        4 of 5 items passed, 166 s
            fail run/test=workload+hold_fill+congest+returns+reprogram+core_reset+malformed,ring_ns=0.9:
            BENCH FAIL 1 errors, first: congest: egress 3 delivered 0.828 flits a cycle, expected at least 0.95
    SIGNOFF PARTIAL acs_port (not signed off): 2 passed; open: bench

The failing run is the one listed in ``signoff/pending`` (Loftus-ACS design
review, section 4, B-1).

3 Early runs on the placed designs
==================================

``signoff run signoff/acs_port.toml --early build/acs_port/5_place.def``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed, 295 s
    PASS  constrained  19 of 19 items passed, 296 s
    PASS  sdc          20 of 20 items passed, 297 s
    figures: timed_endpoints=1.2861e+05 exceptions=4 excepted_endpoints=32
    SIGNOFF PARTIAL acs_port (not signed off): 5 passed

``signoff run signoff/acs_top.toml --early build/acs_top/5_place.def``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 509 s
    figures: timed_endpoints=1.0128e+05 exceptions=16 excepted_endpoints=392 max_delays_ns=0.7407
    SIGNOFF PARTIAL acs_top (not signed off): 5 passed
