Scan chains reordered after the clock tree
==========================================

The chains were stitched by location after global placement, before the clock tree existed. Consecutive flops
then often hung on different leaf buffers, and in shift mode the skew between leaves became hold misses on the
scan links: the layout of signoff-01 carried about 5,800 hold buffers, most of them in front of SI pins.

Fix
---

flow/scan_reorder.tcl runs in the clock-tree stage, once the tree is built and legalized and before timing repair.
It groups the flops by the net on their clock pin, walks each clock tree depth first (nearest subtree first, and
the nearest flop within a leaf), and cuts the walk into the 12 chains, with the cfg_clk flops and the lockup latch
first on their chain and no chain ending on a synchronizer's first stage. It traces every chain again and stops
the stage on a wrong order, an indirect link, a flop on no chain or on two, a spread of lengths over 10%, or a
chain that ends on a synchronizer; each of these was seen to fail once on a broken input.

Figures
-------

Both runs start from the same placed database (netlist of commit 8f52427, grid of signoff-01), four threads.

================================================ ================ ================
Figure                                           Stitch only      Reordered
================================================ ================ ================
Links between flops of different leaf buffers    11,401           396
Arrival gap at those links, mean / largest       2.5 / 14.2 ps    1.4 / 9.8 ps
Hold endpoints failing at the tree's repair      1,830            239
Hold buffers inserted at the tree's repair       4,744            591
Hold cells in the final netlist                  4,821            831
  of which in front of an SI pin                 4,065            10
Instances                                        119,502          115,286
Cell area after the ECO, macros included         41,176 um2       40,822 um2
Utilization of the final layout                  47.4%            47.0%
ECO, func at SS: setup / hold before repair      +23.5 / -6.4 ps  +19.1 / -1.4 ps
ECO, func at SS: setup / hold after              +23.5 / +1.9 ps  +19.1 / +3.2 ps
ECO, shift at SS: setup / hold after             +4,132.9 / +11.2 +4,120.6 / +17.9
Chain lengths                                    1,729 to 1,730   1,729 to 1,730
================================================ ================ ================

Hold buffers were counted from the repair messages of the logs, and in the netlist as cells named hold* or of an
HB* master; later repairs removed some. The scan shift simulation passes through all 12 chains of the reordered
final netlist (20,757 flops), and the floorplan check passes on both final layouts.

Left open
---------

The walk follows the tree's shape and distance, not the measured arrivals. The chains now start and end anywhere
on the die, so the 24 nets to the scan ports are long, and the scan_en buffer clusters still follow the stitched
order. Equivalence and the sign-off were not run on this layout; they run on the whole run's layout.
