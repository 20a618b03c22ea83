Whole run on the new grid, stopped during DRC
=============================================

`make signoff SIGNOFF_ARGS="-j 8 --record"` from a clean checkout of commit 5467480 (new grid, scan reorder, reset
bypass cells, RTL-3). The run was stopped by hand after 35 minutes of the sign-off command, while the DRC windows,
the IR check and the timing audits were still running, to free the machine for the run of the next commit. It
decided two things before it stopped.

What it showed
--------------

- The project's rule script failed on the final layout: 4 clock-trunk shapes below M6 (0.232 um), on
  clknet_leaf_5_clk_core (an M5 via and its landing) and clknet_2_2__f__023131_ (an M4 piece); wires on reserved
  tracks read 0. The fix routes the clock trunks alone before all other nets, with M2 to M5 closed in a frame around
  the 0.1 um reach of each trunk pin and a wall between close pins of one net, and holds them while the rest is
  routed (commit d010492 and 8e92a28).
- CI's early run on the same netlist failed exceptions: the three func bounds from the reset pins to the gated
  handshake outputs matched no path, since the kept bypass leaves only the synchronizers' clear arcs, which the
  timer does not trace. They were dropped from func.sdc (commit 1fe90a1).

Checks that passed before the stop: lock, size, design, structure, bench, placement, coverage, crossings, grid,
equiv, lvs, electrical, parasitics, corners, slack (42 of 42 items), rtl, power; and the own checks view_abstract,
view_timing, view_sdc_func, view_sdc_shift, clock_tree, scan_shift, xcheck, vt_mix and floorplan.

DRC had finished 38 of its 188 windows. Against the same windows of signoff-01, the M8.S.6 markers of the partial
run on the first version of the grid were gone; two classes appeared that signoff-01's sample did not hold, both
inside cells near (143 to 147, 115.6) um: LIG.SDT.S.8 (2) and V1.S.4 (4). Whether they pass is for the whole run.
