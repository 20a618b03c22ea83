Whole run of commit e20f1e8
===========================

`make signoff SIGNOFF_ARGS="-j 8 --record"` from a clean checkout of commit e20f1e8 (new grid, scan reorder,
trunks routed first, reset bypass cells, RTL-3), 103 minutes in all. Verdict: SIGNOFF FAIL, on two checks.

Failures
--------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst rebuffer17365/A 0.3482 ns (at most 0.32), scan_en_3_2/A 0.3468 ns
    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 90949 (at most 89500)

- The three pins are loads of scan_en_chain_8_y, a net of the scan enable tree. Under the mode's case analysis the
  timer gives a constant net no slew, so repair never saw it. The ECO's func pass now lifts the constants on
  scan_en and scan_mode for repair_design, with a 10% slew margin (commit 3cb36f9); on this run's routed database
  the pass adds one buffer and the worst pins read 230 ps.
- The die had grown a step to 356.832 x 254.880 um: dropping three func exceptions (commit 1fe90a1) changed
  synthesis by 100 um2 of cells, and the floorplan sized the die from the netlist again. The floorplan now keeps the
  outline frozen at the RTL freeze, 353.808 x 252.720 um (commit a8b0795).

Own checks: the rule script read 2 clock-trunk shapes below M6 (0.097 um, an M4 wire and via of
clknet_leaf_0_clk_core) and 0 wires on reserved tracks; the floorplan check lost chains 2 and 5 on links with six
buffers and inverters, one more than it followed (fixed in the check; the same DEF then passes, and the scan shift
simulation passed through all 12 chains). The view checks, the clock tree, the four-state check and the Vt mix
passed.

Figures
-------

=============================== =====================================================
Figure                          Value
=============================== =====================================================
Setup slack, worst (func, SS)   +16.6 ps
Hold slack, worst (func, FF)    +1.5 ps
Static drop                     2.05% VDD (14.4 mV), 1.53% VSS
Power (workload)                265.9 mW, 229.2 mW of it in the macros
Clock tree, SS                  insertion 288.7 ps, skew 29.8 ps (own script)
Placed cells, utilization       105,029, 46.4% (on the grown die)
SLVT share                      9.25% (own script)
DRC                             passes, no class beyond a stock block's
Routing                         no marker, open or short
Mutants                         96.7% of 30, 90% of 20 in control logic
Coverage                        97.8% lines, 97.0% branches
=============================== =====================================================

Every other check passed: lock, size, design, structure, bench, placement, coverage, crossings, grid, equiv, lvs,
parasitics, slack (42 of 42), corners, power, rtl, gatesim, ir, macros, routing, mutants, drc, exceptions, clocks,
constrained and sdc.
