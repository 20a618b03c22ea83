=============================
Ersatz-AWSB integration notes
=============================

Ersatz-AWSB is hardened as one flat block, ``awsb``, with one instance for each 200GbE port of the NIC. It is a
rectangle of 353.808 x 252.720 um (1.4 times as wide as it is tall), sized from the synthesized netlist, and the LEF
gives the final size. Its signals use M1 to M7, and its supplies come in on M8 and M9 straps. The chip keeps two things of its own
over the block: every fourth M6 and M7 track for die-level routing, and a keep-out at the northeast corner for the
process and thermal monitor.

Boundary
========

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 14 22

   * - Edge
     - Ports
     - Pins
     - Layers
     - Budget
   * - West
     - in\_, st\_, rd_req\_, rd_rsp\_
     - 1,172
     - M4, M6
     - 410 ps in and out
   * - East, below the keep-out
     - m_axi\_
     - 1,200
     - M4, M6
     - 500 ps in and out
   * - South
     - reg\_
     - 75
     - M5, M7
     - 5 ns in and out, func and shift
   * - South
     - scan\_
     - 26
     - M5, M7
     - 5 ns in and out, shift
   * - South
     - clk_core, cfg_clk, rst_core_n, rst_cfg_n
     - 4
     - M5, M7
     - asynchronous resets
   * - North
     - none
     - 0
     -
     -

- The budget is the input or output delay that the chip may use outside the block, counted from the mean clock
  arrival at the block's port registers. The AXI budget is the larger one because the fabric is across the die.
- Every other port, in every mode, is held to half its clock's period.
- Every input is driven by a BUFx4_ASAP7_75t_L in the block's timing, and every output sees a load of 10 fF.
- Every input lands in a register within about 60 um of its pin, and every output leaves a register at its edge.
  No port has a combinational path through the block.
- The south pins run from x = 2.16 um to below the middle of the bank rows (x = 205.2 um), with clk_core near the
  east end of that span.

Clocks and resets
=================

- clk_core is 909 ps (1.1 GHz) in func and 10 ns in shift. The block's own tree has an insertion delay of at most
  350 ps and a skew of at most 80 ps over every register and macro clock pin, so the chip balances the pin against
  its other sinks with 350 ps inside.
- cfg_clk is 10 ns in both modes and asynchronous to clk_core. The block crosses between the two itself.
- rst_core_n and rst_cfg_n are active low and may be asserted at any time. The block synchronizes their release.
  rst_core_n must be low for at least 4 clk_core cycles and rst_cfg_n for at least 4 cfg_clk cycles. The host AXI
  fabric must be reset by rst_core_n too, because the block drops every AXI valid and loses its outstanding
  transactions in a core reset. Every valid and ready of the block is low from the moment its domain's reset pin
  falls, before any clock edge.
- After every core reset, software writes LOG_BASE, LOG_K and then CTRL.enable. A register access still pending
  when the core leaves reset is acknowledged without effect and reads 0, so software repeats it after the reset.
  An access sampled at least three clk_core periods after rst_core_n rises is performed as usual.
- In func, scan_en and scan_mode must be tied low. In shift both are high and both clocks run at 10 ns.

Reserved tracks
===============

Every fourth track of M6 and M7, counted from index 0 of the stock track pattern at the die origin, belongs to the
chip. The stock pattern has a pitch of 64 nm and an offset of 16 nm on both layers, so the reserved tracks are:

- M6 (horizontal) at y = 0.016 + 0.256k um,
- M7 (vertical) at x = 0.016 + 0.256k um,

for k = 0, 1, 2 and so on, in the block's own coordinates. No block wire, supply vias included, uses one of them,
and our rule script reads zero such wires from the routed database. The block's LEF leaves these tracks open, so the
chip can route over the block on them. The block must be placed unflipped, with its origin a multiple of 0.256 um
from the chip's track origin in x and y, or the tracks will not line up.

Keep-out
========

The 30 x 30 um square at the block's northeast corner (from 323.808 to 353.808 um in x and from 222.720 to 252.720
um in y) holds the chip's process and thermal monitor. The block places no cell, macro or pin there and
routes no signal wire on M1 to M7 there, and its LEF shows the square open on those layers. The block's M8 and M9
supply straps cross the square.

Power
=====

- The supplies are VDD and VSS, on straps 1.0 um wide of M8 (horizontal, 16 um from one VDD strap to the next)
  and M9 (vertical, 8 um) over the whole block. The M9 straps are the block's supply pins.
- The chip feeds each M9 strap at points 50 um apart along it. At that pitch the drop along an M9 strap between two
  feed points is estimated at about 0.7% of the rail, and the rest of the block's share goes to M8, the via stacks
  and the rails.
- The block holds its static IR drop to 3% per rail, measured from the feed points. The chip's own drop up to the
  feed points comes on top of that and is the chip's to budget.
- The macros are taken at 8 mW for each fakeram_256x128 and 3 mW for each other macro (149 mW), and the whole block
  is estimated at about 270 mW until the workload run measures it.

Hand-off views
==============

``make`` builds every view from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - merged layout of the block. The kit's SRAM macros have no layout, so they stand in it as empty cells of their
       own names.
   * - LEF
     - abstract with the pins, the M9 supply pins and obstructions on M1 to M7, leaving the reserved tracks and the
       keep-out open
   * - Liberty
     - one timing view for each corner, slow (SS, 0.63 V, 100 C) and fast (FF), each written with only its own
       corner loaded and without the input driving cell
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for func and shift, arranged by clock and interface
   * - Rule report
     - the counts of wires on reserved tracks and of clock trunk wire below M6, both zero

Figures that rest on the SRAM macros, which have only a typical timing view, are estimates.

What is not signed off yet
==========================

Status: see the README.
