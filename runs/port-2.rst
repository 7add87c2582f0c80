.. ============================================================================
.. port-2.rst : chain ends on port registers
.. ============================================================================

======
port-2
======

1 Run
=====

The first partition netlist placed with WNS -124.3 ps and TNS -37,932 ps.
Besides the paths that the RTL owns (port-4), outputs that are registered
next to their pins missed their quarter-period budget::

    u_launch.up_data[178]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   17.9 fF   144.1 ps
    _073010_/Y (INVx1_ASAP7_75t_SL)                                     192.8 ps
    up_data[178] (out)                                      slack      -29.9 ps

2 Cause
=======

The flop was the last of chain 0. Its output drove the scan_out[0] pin
68 um away as well as its own port, so the chain's wire to the pin (12 fF)
loaded a functional output path.

3 Fix
=====

A chain now ends on its flop nearest to its scan_out pin that is neither a
port register nor a synchronizer's first stage, and a buffer behind that
flop drives the pin, so the wire stays off every functional path (run
port-3, same netlist).

.. table:: Before and after

   ======  ========  ===========  ==============================  ============
   Run     WNS (ps)  TNS (ps)     ``up_`` and ``xbar_src_`` pins  ``scan_out``
   ======  ========  ===========  ==============================  ============
   port-2  -124.3    -37,932      -29.9                           -21.8
   port-3  -124.3    -37,857      met                             -14.6
   ======  ========  ===========  ==============================  ============

4 Not fixed
===========

scan_out is still timed in the functional mode against the same quarter
period, and chains far from the middle of the south edge miss by up to
15 ps. In that mode the pin is never read, so the constraints can leave it
to the shift mode, with the reason written down.
