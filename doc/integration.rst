=============================
Ersatz-AWSB integration notes
=============================

Ersatz-AWSB is hardened as one flat block, ``awsb``, with one instance for each 200GbE port of the NIC. It is a
rectangle of 347.760 x 248.400 um (release 1.2; release 1.1 keeps release 1.0's 353.808 x 252.720 um). Its
signals use M1 to M7 and its supplies M8 and M9. The chip keeps two
resources over the block: every fourth M6 and M7 track for die-level routing, and a 30 x 30 um keep-out at the
northeast corner for the process and thermal monitor.

The figures below come from the final layout and its hand-off views. Figures that rest on the SRAM macros, which
have only a typical timing and power view, are estimates.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 10 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - West
     - in\_, st\_, rd_req\_, rd_rsp\_
     - 1,172
     - M4, M6
     - y = 2.268 to 246.160
   * - East
     - m_axi\_
     - 1,200
     - M4, M6
     - y = 2.268 to 217.296, below the keep-out
   * - South
     - reg\_, scan\_, clk_core, cfg_clk, rst_core_n, rst_cfg_n
     - 105
     - M5, M7
     - x = 3.084 to 195.084
   * - North
     - none
     - 0
     -
     -

- The pins of a side alternate between its two layers. Each is a minimum-width shape 0.24 um deep at the edge.
- clk_core is at x = 193.232 um and cfg_clk at x = 4.944 um, both on M7. rst_core_n is at x = 195.084 um and
  rst_cfg_n at x = 3.084 um, both on M5.
- Each edge holds the same ports in the same order as in releases 1.0 and 1.1; only their positions follow the
  new die. The sign-off's frozen check holds ports and pin order to release 1.0.
- No pin sits on a reserved track or in the keep-out.
- VDD and VSS are the M9 straps over the whole block (see Power).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - clk_core
     - 909 ps (1.1 GHz)
     - 10 ns
   * - cfg_clk
     - 10 ns, asynchronous to clk_core
     - 10 ns, from the same tester edge as clk_core

Each clock pin drives a tree of its own to every register and macro clock pin. The chip balances each pin against
its other sinks with the insertion delay below. The figures are the late arrivals of the rising edge from the
pin, with our 5% on-chip variation and a BUFx4_ASAP7_75t_L driving the pin, on the extracted final layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core arrival (ps)
     - clk_core skew (ps)
     - cfg_clk arrival (ps)
     - cfg_clk skew (ps)
   * - SS
     - 281.7 to 321.2
     - 39.5
     - 116.2 to 125.5
     - 9.3
   * - TT
     - 215.4 to 247.5
     - 32.1
     - 93.0 to 101.5
     - 8.5
   * - FF
     - 178.2 to 210.5
     - 32.3
     - 81.0 to 89.0
     - 8.0

These figures come from the final layout of release 1.3 (our clock report on the ECO's layout of commit 7518830,
run signoff-08); figures that rest on the SRAM macros' typical-only views are estimates. The ECO left the trees as
they were, and the arrivals moved by 0.2 ps at most against release 1.2's. Against release 1.1 in release 1.0's
outline (255.5 to 311.5 ps at SS, 56.0 ps of skew) the latest clk_core arrival is 10 ps later at SS and 1 ps
later at FF, and the skew is 16 ps smaller. The chip rebalances its trees to these figures.

The 26 macro clock pins hang on the clk_core register tree, so the range covers them too. The timing views carry
each tree as clock-tree-path arcs on its clock pin. With ideal clocks our timer took this insertion delay off the
clock-to-output arcs of a view, so the chip must time the block with propagated clocks.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Interface
     - func
     - shift
     - Counted from
   * - ingress, status, read (west)
     - 410 ps
     - 5 ns
     - clk_core
   * - AXI4 manager (east)
     - 500 ps
     - 5 ns
     - clk_core
   * - register port (south)
     - 5 ns
     - 5 ns
     - cfg_clk
   * - scan_in, scan_out (south)
     - 454.5 ps
     - 5 ns
     - clk_core

- The budget is the input or output delay that the chip may use outside the block. It counts from the mean clock
  arrival at the block's own port registers, so insertion delay does not enter it. The AXI budget is the larger one
  because the fabric is across the die.
- Our constraints drive every input with a BUFx4_ASAP7_75t_L and load every output with 10 fF.
- The only paths from a port to a port run from a reset pin through its synchronizer's asynchronous clear to the
  valid and ready outputs of its domain. They are bounded by one period of the domain's clock plus the output
  budget (1,319 ps on the west side, 1,409 ps on the east side, 15 ns to reg_ack).

The timing views give the same ports relative to the clock edge at the block's pin, so their figures include the
insertion delay. Each figure below is the largest over every port of the interface (the number of ports is in
brackets), except the clock-to-output at FF, which is the smallest. They are taken at an ideal edge on the pin and
10 fF of load, without clock uncertainty, in func. The table is written by `make port-table` (scripts/port_table.py)
from the views of the final layout of release 1.3 (the ECO's layout of commit 7518830, run signoff-08), and it is
the same as release 1.2's; make handoff writes it again to build/eco/reports/port_table.rst, and the comparison of
the views with the block's own timing at three ports in and out of each side to build/eco/reports/view_timing.rpt.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, FF (ps)
     - Hold at SS, FF (ps)
     - Clock to output, latest at SS, earliest at FF (ps)
   * - west inputs (638)
     - 89.7, 42.3
     - 217.2, 149.2
     -
   * - west outputs (534)
     -
     -
     - 648.3, 238.9
   * - east inputs (522)
     - 31.2, 10.5
     - 239.4, 158.1
     -
   * - east outputs (678)
     -
     -
     - 567.4, 217.8
   * - register port inputs (42)
     - 103.1, 35.9
     - 51.3, 50.9
     -
   * - register port outputs (33)
     -
     -
     - 430.5, 173.7

The views hold the clock-to-output arcs without our derate, and the 5% derate of the chip applies to them as to
its own cells. The clock-to-output figures above include it. Setup and hold at the inputs already include the
derate inside the block. The views leave out the path exceptions that name -through or -to points, so in shift
the chip applies the reset-to-output bounds of shift.sdc itself.

In the sign-off of release 1.3 (run signoff-08) the smallest hold slack is +2.9 ps at FF, +11.6 ps at TT and
+11.6 ps at SS, in both modes, as in release 1.2. Release 1.2's repair kept 4 ps of hold in hand inside the block
and 12 ps on port paths in its own timer, because the sign-off read some ends worse (runs/outline-01.rst, the cause
in runs/hold-01.rst); it no longer pads ends that already meet hold, so the margin inside the block is smaller than
release 1.1's +6.7 ps. The views carry only
the paths to and from the ports, so a chip timed with them does not see this margin. A flat analysis of the chip,
with other parasitics or another extraction, has only those few picoseconds to lose before a hold miss inside
the block.

Resets
======

Both resets are active low, may be asserted at any time and may overlap in any way. Each is released through a
two-flop synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Effect
   * - rst_core_n
     - 4 clk_core cycles
     - Clears every core unit and the register file. Every valid and ready of the block is low from the moment the
       pin falls, before any clock edge. Writes and reads in flight are lost, and the staging SRAMs keep their
       contents.
   * - rst_cfg_n
     - 4 cfg_clk cycles (40 ns)
     - Drops the register port handshake. reg_ack is low from the moment the pin falls. The core is not affected.

The host AXI fabric must be reset by rst_core_n too, because the block drops every AXI valid and loses its
outstanding transactions in a core reset.

Register programming
====================

After every core reset, software programs the block in this order (interface specification, section Register
port):

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Access
     - Effect
   * - 1
     - LOG_BASE_LO (0x08), LOG_BASE_HI (0x0C)
     - log ring byte address, bits 39 to 12
   * - 2
     - LOG_K (0x10)
     - log2 of the number of slots, 6 to 20
   * - 3
     - CTRL (0x00), enable = 1
     - starts replay, the first such write after a core reset only
   * - 4
     - STATUS (0x04), read until replay_done = 1
     - replay has finished. With replay_err = 0 the ingress and read ports open and STATUS.open reads 1.

- Writes to LOG_BASE and LOG_K are ignored while replay runs or enable is set.
- A register access pending while the core leaves reset is acknowledged without effect and reads 0, so software
  repeats it. An access sampled at least three clk_core periods after rst_core_n rises is performed as usual.
- After replay_err the block stays closed until the next core reset.

Scan
====

- The block has 12 chains, scan_in[i] to scan_out[i], of 1,729 or 1,730 flops (20,757 in all).
- Chain 4 starts with the 75 cfg_clk flops, followed by a lockup latch and then clk_core flops.
- In shift, scan_en and scan_mode are high and both clocks run at 10 ns from the same tester edge. scan_mode also
  bypasses the reset synchronizers, so the reset pins reach their domains directly.
- In func, scan_en and scan_mode must be tied low. scan_out is then low (since release 1.3), so the chip may leave
  the pins unconnected or route them to its test logic without an unknown value in functional mode.
- Shift data is inverted at every flop with only an inverted output and at every inverter along a chain, so each
  chain's polarity follows the netlist. Our scan check flushes every chain of the routed netlist.
- scan_en drives a buffer tree of its own.

Power
=====

- The supplies are VDD and VSS, 0.63 V at SS and 0.7 V at TT. Straps 1.6 um wide run on M8 (horizontal) and M9
  (vertical), one of each net every 6 um on both layers, over the whole block and the keep-out. The M9 straps are
  the block's supply pins.
- The chip's grid must feed each rail of the block at points no more than 50 um apart in both directions, each
  joined to all of that rail's M9 straps within a 16 um square (a bump pad, or the crossing of a chip strap of that
  width), with the VSS points half a pitch east of the VDD points. On the die of release 1.2 that is 35 VDD
  points at x = 25 + 50i um (i = 0 to 6) and 30 VSS points at x = 50 + 50i um (i = 0 to 5), each at y = 25 + 50j um
  (j = 0 to 4), in the block's own coordinates (signoff/power_sources.toml, written by ``make power-sources``). The
  block's drop figures assume exactly this feed, about 14 mA at each point, and the chip's own drop up to the feed
  points is the chip's to budget within the 3% of the requirements.
- The block holds its static drop to 3% per rail. Our estimate at placement, with the cells at three times the
  workload's power, reads 2.26% on VDD and 2.18% on VSS on the layout of release 1.2. The sign-off figure of its
  final layout is 2.10% on VDD (14.7 mV, at the upper pointer-table file) and 1.77% on VSS (12.4 mV, at a CRC SRAM
  by the east edge, where the smaller die leaves one column of VSS points fewer; run signoff-07). Release 1.1 read
  2.31% and 1.28%. With the 3% of the requirements shared between the levels, the chip's own drop up to the feed
  points must stay within 0.9% on VDD and 1.2% on VSS.
- The sign-off's power check takes the macros at 8 mW for each fakeram_256x128 and 3 mW for each other macro
  (149 mW). The grid is sized for the macros' Liberty power at the workload's rate (11.1 mW for each data SRAM,
  6.1 mW for each CRC SRAM and 9.1 mW for each register file, about 229 mW) and 120 mW of cells, which is 0.5 A on
  each rail at 0.7 V. The sign-off's power at the workload (TT) is 244.6 mW for release 1.2, 229.2 mW of it in
  the macros and 15.4 mW in the cells (clock network 4.6, registers 6.0, logic 4.8; run signoff-07), against
  244.4 mW and 15.2 mW for release 1.1. For release 1.3 it is 244.8 mW and 15.6 mW in the cells (4.6, 6.1, 4.9;
  run signoff-08), on the longer workload run of its testbench; on release 1.2's workload the ECO's layout reads
  the same 15.4 mW as release 1.2. All of these are estimates. The static drop of release 1.3 is 2.10% on VDD and
  1.77% on VSS, as in release 1.2.

Reserved tracks
===============

Every fourth track of M6 and M7, counted from index 0 of the stock track pattern at the die origin, belongs to the
chip. The pattern has a pitch of 64 nm and an offset of 16 nm on both layers, so the reserved tracks are

- M6 (horizontal) at y = 0.016 + 0.256k um, 971 tracks,
- M7 (vertical) at x = 0.016 + 0.256k um, 1,359 tracks,

for k = 0, 1, 2 and so on, in the block's own coordinates. No block wire, supply vias included, uses one of them.
The LEF keeps a corridor open along each, 48 nm to either side of its centre line, which is a minimum-width wire
and its spacing. The obstructions between the corridors carry DESIGNRULEWIDTH 0.032, since they stand for
minimum-width wires, so the chip's router spaces its wires to them as to such wires. A wider block shape beside a
corridor would appear in the LEF at its own size, and the final layout has none.

The block must be placed unflipped, with its origin a multiple of 0.256 um from the chip's track origin in x and y,
or the tracks will not line up.

Keep-out
========

The 30 x 30 um square at the block's northeast corner spans 317.760 to 347.760 um in x and 218.400 to 248.400 um
in y. The block places no cell, macro or pin there and routes no signal wire there, and the LEF leaves the square
open on every layer below M8, apart from the shapes below. The block's M8 and M9 straps cross it.

No shape of the block below M8 lies in the square: the supply via stacks keep 0.2 um clear of it, and the
abstract check reads 0 shapes there on the final layout.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout and runs the checks below. The views are written from
the final layout, each corner's timing view and parasitics in a session of its own. In a checkout of release 1.3
(commit c45c757) the final layout is release 1.2's routed database with the scan output ECO, so its views differ
from release 1.2's only where the ECO changed the block; in this checkout ``make handoff`` builds the views of the
1.2 GHz grade above:

- LEF: the same file, byte for byte (our ECO check compares the two abstracts).
- Netlist and GDS: 24 more cells (an AND2x2 on scan_mode and a port buffer for each chain) and the 37 nets that
  they changed, at the south edge next to the scan_out pins.
- Liberty: in the func views scan_out has no timing arc, since scan_mode holds it low, and the input capacitance
  of scan_mode rises from 17.4 to 28.9 fF at SS with the twelve gate inputs and their wiring. The views are
  written again from the new layout, and the checks below pass on them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Contents and check
   * - GDS
     - awsb.gds
     - the merged layout. The kit has no layout for its SRAM macros, so they stand as empty cells of their own
       names. The sign-off run checks its DRC (no class of marker beyond a stock block's) and LVS (run
       signoff-07).
   * - Netlist
     - awsb.v
     - the routed netlist with the scan chains stitched, without fill
   * - LVS netlist
     - awsb_lvs.v
     - every cell of the layout, fill, decap and taps included, with the VDD and VSS connections
   * - LEF
     - awsb.lef
     - the abstract, made from every shape of the block. Our check finds 0 of the 971 M6 and 1,359 M7 reserved
       tracks within spacing of an obstruction or pin, every pin on its side, and all 4,287,504 block shapes
       under an obstruction or pin (final layout of release 1.2, commit 165c836; 4,287,749 on the ECO's layout of
       release 1.3). Against release 1.1's abstract
       (scripts/lef_diff.py) the size is 347.76 by 248.4 um instead of 353.808 by 252.72, the 2,479 pins are the
       same by name, direction and use, their shapes sit at the new positions on each edge (5,564 shape
       differences, the supply straps' edges included), and the obstructions follow the new outline and
       keep-out (4,739 differences). The order of the ports on each edge is release 1.0's (frozen check). It
       failed on an earlier layout whose supply stacks put 24 shapes in the keep-out, and an abstract with
       whole-layer obstructions fails it on every reserved track and on the keep-out.
   * - Liberty
     - awsb_SS.lib, awsb_TT.lib, awsb_FF.lib
     - one timing view for each corner, written from our func constraints without the input driving cell. Each
       holds all 2,477 signal ports, with clk_core and cfg_clk as clocks. At three inputs and three outputs of
       each interface, setup and hold agree with the block's own timing at the same corner to 0.01 ps, and the
       derated clock-to-output to 0.7 ps (commit 165c836).
   * - SPEF
     - awsb_SS.spef, awsb_TT.spef, awsb_FF.spef
     - extracted parasitics. The kit's extraction rules hold a single, nominal model, so the three files carry
       the same resistance and capacitance, and only the cells' Liberty sets the corner. There is no maximum or
       minimum RC corner.
   * - SDC
     - func.sdc, shift.sdc
     - stand-alone constraints for each mode, with every clock, port delay, reference pin and exception written
       out and nothing sourced. At SS they give the same worst slack as our own constraints in our timer, +54.06 ps
       setup and +12.29 ps hold in func, +4,154.26 ps setup and +12.29 ps hold in shift (commit 165c836); on the ECO's
       layout +54.07 and +12.29 ps in func, +4,153.66 and +12.29 ps in shift (commit 7518830).

The 1.2 GHz grade
=================

The checkout's flow builds the 1.2 GHz grade of release 1.4, with clk_core at 833 ps. It is not signed off: its
best layout (commit 098f899, run signoff-09) misses 833 ps at the R hold register's clock gate by 4.42 ps at SS, so
release 1.3 stays the block to integrate, and its views are built from its own commit (c45c757). The grade keeps
release 1.2's ports, pin order, pin shapes and outline, and its abstract has release 1.2's size and pins with other
obstructions, so its views would swap in place of release 1.3's. Its clock arrivals on that layout (our clock
report, the router's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core arrival (ps)
     - clk_core skew (ps)
     - cfg_clk arrival (ps)
     - cfg_clk skew (ps)
   * - SS
     - 283.2 to 331.3
     - 48.2
     - 116.2 to 123.0
     - 6.8
   * - TT
     - 221.2 to 260.7
     - 39.6
     - 93.9 to 99.5
     - 5.6
   * - FF
     - 188.6 to 223.9
     - 35.2
     - 81.9 to 87.5
     - 5.6

The grade's views carry the router's parasitics, on which our timer reads the worst register end in func at SS at
-1.5 ps and the R gate's enable at -14.3 ps, where the sign-off, on the open extractor's, reads the 4.42 ps miss
above (run signoff-09). A chip that times the grade flat should
extract it with the open extractor and the platform's cut resistances (runs/hold-01.rst).

Sign-off status
===============

The README gives the sign-off verdict of the release layout, what is open and the known weaknesses.
