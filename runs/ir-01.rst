Power grid from a current budget
================================

signoff-01 missed the static drop by far: 13.89% on VDD (97.2 mV) and 16.84% on VSS (118 mV) against 3%, both at
the pointer-table register files in the band. The grid then had 1.0 um straps on M8 (16 um pitch) and M9 (8 um
pitch), one stack column under each M9 strap, and feed points of 1 um at a 50 um pitch.

Diagnosis
---------

An estimate of our own at placement (flow/ir_estimate.tcl, the same solver with the kit's resistances, default
activity and the specification's macro power) read 14.72% and 16.99% on the layout of signoff-01 with that run's
feed points, close to the sign-off's figures. Its map showed two causes:

- The mesh between single 1 um feed points: even the median cell dropped 16.9 mV. Spreading from a point source
  through a mesh of 4.5 ohm per square costs about 27 mV at 14 mA a tile.
- The register files: each draws 13 mA (3 mW of the specification and 6 mW of its Liberty view), and the solver
  takes each supply pin's share at the middle of the pin, so it crosses up to 1 um of M4 before the first stack.

Fix
---

- M8 and M9 straps of 1.6 um at a 6 um pitch for each net (1.5 ohm per square), two rail stack columns under every
  M9 strap, and two to six macro stack columns under each M9 strap that crosses a macro.
- The feed points model each rail's bumps: a 16 um pad every 50 um, VSS pads 25 um east of VDD pads, joined to the
  M9 straps under them (doc/integration.rst states it as a requirement on the chip's grid).
- Supply stacks keep out of the northeast keep-out.

Variants judged with the estimate at placement (default activity, 350 mW, cells at about three times the
workload's power):

=========================================================== ========== ==========
Grid                                                        VDD        VSS
=========================================================== ========== ==========
signoff-01 grid, point feeds                                14.72%     16.99%
M9 1.6 um at 8, M8 1.0 um at 8, pad feeds                   5.13%      4.76%
M8 and M9 1.6 um at 6                                       3.29%      3.38%
the same, two rail stack columns per M9 strap               2.95%      2.72%
=========================================================== ========== ==========

Extra stacks along macro pins that lie inside their own M8 strap changed nothing (20.6 against 20.7 mV at the
register file) and were dropped.

Result
------

The sign-off's power and IR checks on the routed layout of this grid (commit 08057c6 with the netlist of
12f2c19, 265.97 mW):

========== ============================ ============================
Rail       signoff-01                   this grid
========== ============================ ============================
VDD        13.89% (97.2 mV)             2.32% (16.2 mV)
VSS        16.84% (118 mV)              1.26% (8.85 mV)
========== ============================ ============================

The worst points are still the two register files (16.2 and 14.2 mV on VDD); the worst cell drops 7.7 mV and the
median 1.0 mV. The estimate reads higher on the cells than the sign-off, since its default activity puts them at
120 mW against about 37 mW in the workload. The layout routed with no marker, LVS passed, and the rule script read
0 and 0.
