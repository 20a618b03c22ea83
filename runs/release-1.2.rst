Release 1.2 (commit 45ae87b)
============================

Release 1.2 is the derivative of release 1.1 in the outline that 48% utilization gives at release 1.1's netlist:
the same RTL and netlist, the same ports in the same order on each edge, and another abstract. Release commit:
45ae87b. The layout was built at commit 165c836 by ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a
clean checkout (run signoff-07). The commits from 165c836 to 45ae87b change only documents, run records,
the pictures and runs/signoff.csv (the figures of signoff-07); none of them is an input of the flow, so the build
of 165c836 is the build of 45ae87b. The same checkout was then moved to 45ae87b and the release run
made on that build:

1. ``make signoff FLOW_THREADS=6 LATE_THREADS=6 SIGNOFF_ARGS="-j 12 --record"`` at 165c836.
2. ``signoff run signoff/awsb.toml --release -j 12 --out build/signoff/release`` at 45ae87b, on the build of
   step 1.

The first ``make signoff`` of that checkout was stopped in its sign-off phase: the machine's disk had filled while
its own checks ran, and six of the lockstep runs had failed on it with empty logs. Space was freed and the same
command was run again in the same checkout; it found every stage of the flow up to date by content and rebuilt
nothing, and ran every own check and the sign-off again. The run below is that second one.

Run signoff-07
--------------

Verdict: **SIGNOFF PASS**, 29 checks passed, antenna (no antenna rules in the kit), rebuilt, levels, faults and
record (written, not compared, under --record) not applicable; every own check passed (view checks, rules,
clock_tree, clock_gates, scan_shift, xcheck, lockstep, vt_mix, floorplan). 68 minutes in all, the sign-off itself
at -j 12. signoff/pending was empty. runs/signoff.csv holds its figures.

::

    PASS  frozen       2 of 2 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 649 s
    PASS  lvs          7 of 7 items passed, 986 s
    PASS  slack        42 of 42 items passed, 1098 s
    PASS  power        4 of 4 items passed, 1462 s
    PASS  ir           2 of 2 items passed, 2191 s
    PASS  drc          3 of 3 items passed, 2562 s
    PASS  clocks       16 of 16 items passed, 3677 s
    PASS  sdc          21 of 21 items passed, 3681 s
    SIGNOFF PASS awsb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its notes are those of release 1.1: the SRAM paths are estimates, one set of RC rules serves every corner, the DRC
deck ran on 175 of the die's 875 windows, and 32 of 66,370 compare points of the RTL comparison rest on 20,000
random cycles. The frozen check passed both of its kinds, ports and pin order against release 1.0.

The route stage of that build: 976 moves along the rows left 56 pairs of trunk pins whose reaches met, 23 cells
were placed apart and 0 pairs were left; 354 walls stood between the pins of one cell (483 trunk nets).

Release run
-----------

Verdict: **SIGNOFF PASS** with the release bars applied (report: release true, no check left unrun), exit 0,
after 63 minutes at -j 12. 30 checks passed, the record check among them (20 of 20 figures within 2% of
runs/signoff.csv); antenna, rebuilt, levels and faults were not applicable. signoff/pending is empty.

::

    PASS  frozen       2 of 2 items passed, 557 s
    PASS  lvs          7 of 7 items passed, 936 s
    PASS  slack        42 of 42 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 2168 s
    PASS  drc          3 of 3 items passed, 2493 s
    PASS  clocks       16 of 16 items passed, 3764 s
    PASS  sdc          21 of 21 items passed, 3768 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff-07 and its notes are the same.

What changed against release 1.1
--------------------------------

- Outline: 347.760 x 248.400 um (86,384 um2) instead of 353.808 x 252.720 um (89,414 um2), derived from the netlist
  as the plan says (Floorplan, Die size). Utilization 46.4% at global placement and 47.4% on the final layout
  (44.8% and 45.9%), so signoff/pending lost its row floorplan_placed. The frozen check keeps ports and pin order
  against release 1.0 (frozen-02.rst), and the abstract differs from 1.1's in size, pin positions and
  obstructions only (doc/integration.rst, Hand-off views).
- Routing: no overflow at global route in either release; 2,281 gcell edges beyond the adjusted capacity (1,497),
  mostly around the pointer-table files in the 8.6 um lower band; M6 and M7 use in the pin channels 14.6% and
  18.9% (12.2% and 17.4%). outline-01.rst gives the tables and doc/congestion.png the picture.
- Hold delay cells: 1,870 (4,319). The ECO's hold repair no longer pads ends that meet hold; it mends the
  misses against constraints that keep 4 ps in hand, 12 ps on port paths. The clock tree is release 1.1's kind
  (296 gates, 1,088 clock buffers); gate copies by place were tried and dropped for their clock power
  (outline-01.rst).
- Trunk pins: no pair left whose stack reaches meet (31 in release 1.1), walls between the pins of one cell, and
  the route stage fails before detailed routing if a pair remains. Rule script 0 and 0 on 483 trunk nets
  (rules-1.2.rpt).

Figures before and after
------------------------

All 1.2 figures are from signoff-07 unless the source says otherwise; the 1.1 figures are from signoff-06.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source
   * - Die, utilization final (at global placement)
     - 353.808 x 252.720 um, 45.9% (44.8%)
     - 347.760 x 248.400 um, 47.4% (46.4%)
     - check_floorplan.py
   * - Setup at SS, TT, FF (func)
     - +19.2 ps, +114.5 ps, +165.3 ps
     - +53.4 ps, +135.5 ps, +172.8 ps
     -
   * - Hold at SS, TT, FF (both modes)
     - +22.2, +12.0, +6.7 ps
     - +11.6, +11.7, +2.9 ps
     -
   * - Scan shift setup at SS
     - +4.12 ns
     - +4.17 ns
     -
   * - IR drop VDD, VSS
     - 2.31%, 1.28%
     - 2.10%, 1.77%
     -
   * - Placed cells, cell area
     - 89,088, 14,855 um2
     - 86,651, 14,807 um2
     -
   * - SLVT share
     - 9.12% of 100,723
     - 12.61% of 98,104
     - vt_mix.py
   * - Hold delay cells (chains)
     - 4,319 (3,456)
     - 1,870 (1,624)
     - make hold-report
   * - Clock buffers, gates
     - 1,036, 296
     - 1,088, 296
     -
   * - clk_core insertion, skew at SS
     - 311.5 ps, 56.0 ps
     - 321.4 ps, 39.5 ps
     - clock_report.tcl
   * - at TT
     - 243.4 ps, 42.8 ps
     - 247.5 ps, 32.1 ps
     - clock_report.tcl
   * - at FF
     - 209.7 ps, 38.2 ps
     - 210.6 ps, 32.3 ps
     - clock_report.tcl
   * - Worst gate enable slack at SS
     - +13.3 ps (u_drain.u_w_gate)
     - +55.0 ps (u_drain.g_skid[1].u_gate; u_w_gate +68.5 ps)
     - make gate-report
   * - Rule script: reserved tracks, trunk below M6
     - 0, 0 on 475 trunk nets
     - 0, 0 on 483 trunk nets
     - rules-1.2.rpt
   * - Trunk pin pairs whose reaches meet
     - 31
     - 0
     - route log
   * - Standard-cell power (clock, registers, logic)
     - 15.22 mW (4.52, 5.95, 4.76)
     - 15.37 mW (4.59, 6.00, 4.78), +1.0%
     -
   * - Total power at the workload (TT)
     - 244.4 mW
     - 244.6 mW
     -
   * - Scan chains
     - 12 of 1,730 to 1,731
     - 12 of 1,730 to 1,731, shift passes
     - scan_shift
   * - Bench rates (ingress, drain, overlap)
     - 1.00, 0.490, 0.425
     - 1.00, 0.490, 0.425
     - bench
   * - Lockstep with release 1.0
     - 152 runs pass
     - 152 runs pass
     - lockstep

Hold delay cells by kind of path (``make hold-report`` on the final layouts; the kinds count each chain's main line,
so 7 and 3 cells on side branches are in the totals only):

============================== =============== ===============
Kind of path                   Release 1.1     Release 1.2
============================== =============== ===============
copy from register to register 2,296           889
logic into register            681             121
register into logic            268             88
logic into macro               218             351
register into macro            46              50
input into logic               207             100
input into register            316             245
logic to output                197             0
scan link                      81              23
other                          2               0
total (chains)                 4,319 (3,456)   1,870 (1,624)
============================== =============== ===============

The copies still carry most of the cells, and the macro inputs a few more than in release 1.1; the 4 ps kept in
hand added about 480 cells to the 1,392 of route-21.

What was not checked
--------------------

- The RTL, the testbench and the tests are those of release 1.1 (the lock check compares them with the locked
  copies); the bench's rates and the lockstep comparison were run again on them, not on a new RTL.
- The congestion of the band was not tried with a wider pointer-table channel.
