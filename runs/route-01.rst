First route of the full netlist
===============================

This run took the RTL of commit 8537b78 at CT_DEPTH 24 through the whole flow to a detailed route, with the
clock-tree and routing scripts as first written. It decided that the flow closes timing at this size and that the
clock tree is the first piece of closure work.

Figures
-------

================================== =============== ==============
Figure                             Placement       Detailed route
================================== =============== ==============
Cells, taps and macros aside       100,017         116,370
Utilization                        46.9%           48.6%
Setup WNS at SS (ps)               +31.5           +24.6
Setup TNS at SS (ns)               0               0
Hold WNS (ps)                      not timed       +4.8
Router DRC markers                 n/a             0
Wire length (m)                    n/a             1.54
================================== =============== ==============

The placed slack is for clk_core with ideal clocks. Detailed routing took 52 s on four threads, and global routing
had to reroute 1,608 nets around an overflow of 1,316 before it converged.

Clock tree
----------

The tree missed both of its targets at SS:

::

   Clock clk_core
    357.23 source latency u_alloc.spare_valid[2]$_SDFFE_PP1P_/CLK ^
   -142.43 target latency u_ingress.u_i1_gate.u_icg/CLK ^
   --------------
    229.44 setup skew

The macro clock pins came out at about 423 ps and most flops near 189 ps, since the script took the macro clock
pins off before building the tree and hung each one on a buffer of its own beside a leaf buffer afterwards. Hold
repair then inserted 555 and 14,133 buffers for 10,127 failing endpoints, which is the skew's doing and not the
logic's.

What followed
-------------

- The clock-tree script is reworked to balance the macro clock pins against the flops, so that skew and insertion
  meet 80 ps and 350 ps and the hold buffers fall away.
- The router reported 12 shorts among cells and supply shapes that it does not count as violations. These are
  checked by the sign-off's own routing check on the next full layout.
- Not checked in this run: the product-rule counts, DRC and LVS of a GDS, IR drop and the sign-off timing.
