Clock trunks with 296 clock gates (route-03 to route-07)
========================================================

The clock gates of release 1.1 hang below the leaf level of the old tree, and each gate with more than a few
flops gets a subtree of its own, so the trunk nets (nets that feed only buffers and gates) rose from 127 to 471.
The layouts below were built by ``make finish rules`` in the working tree with 8 threads, each from the stage
that changed. Their figures are the flow's own (SS setup and FF hold after the ECO, placement count of the final
netlist with the macros); the sign-off figures of release 1.1 are in release-1.1.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Trunk nets
     - Trunk shapes below M6
     - Setup SS
     - Hold FF
     - Cells
   * - route-03
     - gating of all units
     - 471
     - 3 (0.258 um)
     - +14.0 ps
     - +2.7 ps
     - 91,447
   * - route-04
     - same, trunk pins of one net moved apart
     - 471
     - 0
     - +22.5 ps
     - +2.8 ps
     - 91,693
   * - route-05
     - with the complement registers
     - 475
     - 11 (0.556 um)
     - +26.1 ps
     - +6.4 ps
     - 89,063
   * - route-06
     - same, pins of two nets moved apart as well
     - 475
     - 3 (0.143 um)
     - +52.5 ps
     - +6.2 ps
     -
   * - route-07
     - same, more rounds, the other cell moves in every second round
     - 475
     - 0
     - +24.9 ps
     - +6.6 ps
     - 89,111

Cause
-----

The trunks are routed alone first, with M2 to M5 closed in a thin frame around each trunk pin's 0.1 um stack
reach, and a wall between two pins of one net whose reaches meet (route-02). With the gates' subtrees, many trunk
pins stand in abutting rows one above the other (clock gates of one table, leaf buffers of one subtree), where the
reaches meet and a wall leaves each stack only part of its reach, or does not fit at all. On route-03 the router
joined two pins of one gate's net on M2 (0.18 um) and landed an M5 via 3 nm beyond a clock gate's reach beside a
wall::

    trunk    wire M2    _023171_                 (63.144 144.216) (63.324 144.234)
    trunk    wire M5    clknet_leaf_17_clk_core  (84.096 178.740) (84.120 178.753)

Where the reaches of two different nets meet, both frames stay open there, and on route-05 the router landed
stacks beside three clock gates' CLK pins up to 0.15 um beyond their reach through such openings.

Fix
---

Before anything is routed, the route stage finds every pair of trunk pins whose reaches meet, of one net or of two,
and moves one cell of each pair along its row (never a driver; the right one to the right), legalizing after each
round. The steps grow from 8 to 48 sites over six rounds, and where both pins are loads the other cell moves in
every second round, since legalization may hold the first back. On route-07, 715 moves left 31 pairs (3 walls),
and the rule script reads 0 wires on reserved tracks and 0 trunk shapes below M6 on 475 trunk nets. The moves are
short (0.4 to 2.6 um) against the tree's clusters, and skew and insertion stay within their limits (clock report
of release 1.1).

Not checked: whether the 31 pairs that are left can still be joined on a later layout. Nothing in the flow prevents
it; the rule script on the final layout is what shows it.
