Whole run signoff-06 (commit 6af2046, release 1.1 layout)
=========================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clean checkout of 6af2046, alone on the machine but for
documents being written: the flow from the RTL to GDS (synthesis, floorplan, scan, placement, tree, routing, ECO),
the views, every own check and the sign-off run, which wrote runs/signoff.csv (committed as 9cb62c8). It took 71
minutes for the sign-off run after about 20 for the flow and the own checks. The final layout (final.def,
sha256 ec96740c43d96935...) is byte for byte the one that the working tree built at 8 threads (route-07).

Own checks: view_abstract, view_timing, view_sdc_func, view_sdc_shift, rules, clock_tree, clock_gates, scan_shift,
xcheck, lockstep, vt_mix and floorplan passed. The rule script's report is runs/rules-1.1.rpt (0 shapes on reserved
tracks, 0 clock-trunk shapes below M6 on 475 trunk nets).

::

    PASS  frozen       4 of 4 items passed, 417 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  slack        42 of 42 items passed, 807 s
    PASS  rtl          7 of 7 items passed, 898 s
    PASS  power        4 of 4 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  clocks       16 of 16 items passed, 3082 s
    SIGNOFF PASS awsb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The frozen check holds the layout to release 1.0's ports,
pins, pin order and outline (signoff/release-1.0-pins.def) and passed.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-05)
     - signoff-06
   * - Setup at SS, TT, FF (func)
     - +29.8, +120.7, +168.7 ps
     - +19.2, +114.5, +165.3 ps
   * - Setup at SS (shift)
     - +4.16 ns
     - +4.12 ns
   * - Hold at SS, TT, FF (both modes)
     - +20.9, +11.1, +5.9 ps
     - +22.2, +12.0, +6.7 ps
   * - Static drop VDD, VSS
     - 2.34%, 1.29%
     - 2.31% (16.2 mV), 1.28% (8.95 mV), at u_ptr_table.u_upper
   * - Power at the workload (TT)
     - 265.9 mW
     - 244.4 mW
   * - of it: clock network, registers, logic
     - 9.21, 22.67, 4.88 mW (36.76 mW)
     - 4.52, 5.95, 4.76 mW (15.22 mW)
   * - of it: macros
     - 229.17 mW
     - 229.18 mW
   * - Placed cells, synthesized cells
     - 105,847, 93,024
     - 89,088, 72,092
   * - Cell area, utilization
     - 16,065 um2, 47.3%
     - 14,855 um2, 45.9%
   * - Clock latency, skew, slew (sign-off)
     - 252.5 ps, 27.9 ps, 42.5 ps
     - 272.3 ps, 35.2 ps, 48.9 ps
   * - Die
     - 353.808 x 252.720 um
     - the same

The standard cells draw 58.6% less than in release 1.0: the clock network behind the gates toggles only when a
group loads, and the registers' clock pins with it. The macro figure is the sign-off's fixed power per macro, so
the change of accesses does not show in it.

Notes that the command printed, which are not misses: the SRAM views are typical only, so paths through them,
power and drop are estimates; the DRC deck ran on 188 of the die's 936 windows, and 129,234 markers in 15 rules
that stock blocks also break were not judged; equivalence and the RTL comparison hold scan off, and 32 of 66,370
compare points of the RTL comparison (u_drain.hd_check_n and others) rest on 20,000 random cycles, not a proof;
the crossings check lists rst_core_n with its reason, unverified, and did not search mode shift; the asap7 kit has
no LVS deck, so LVS traced metal and vias to the cells' pins; seven mutants survive (release-1.1.rst).
