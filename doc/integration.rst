=============================
Ersatz-AWSB integration notes
=============================

Ersatz-AWSB is hardened as one flat block, ``awsb``, with one instance for each 200GbE port of the NIC. It is a
rectangle of 347.760 x 248.400 um, the outline of release 1.2, which every later release keeps. Its signals use
M1 to M7 and its supplies M8 and M9. The chip keeps two resources over the block: every fourth M6 and M7 track for
die-level routing, and a 30 x 30 um keep-out at the northeast corner for the process and thermal monitor.

The block to integrate is release 1.5, the 1.2 GHz grade with clk_core at 833 ps. Its release commit is e44ff43.
Its layout was built by ``make signoff`` from a clean checkout of commit 966def0 (run signoff-11), and the commits
between the two change only run records, tb/pending and documents. The sign-off gave SIGNOFF PASS, and two of our
own bounds are missed (see Changes from release 1.4). The figures below come from that final layout and its
hand-off views unless a release is named. Figures that rest on the SRAM macros, which have only a typical timing and
power view, are estimates.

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
- Each edge holds the same ports in the same order as in releases 1.0 and 1.1. Release 1.2 placed them on its
  smaller die, and releases 1.3 to 1.5 keep its pins as they are. The sign-off's frozen check holds the ports,
  pin order, pins and outline to release 1.2's final DEF.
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
     - 833 ps (1.2 GHz)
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
     - 269.2 to 315.1
     - 45.9
     - 112.2 to 121.2
     - 9.0
   * - TT
     - 209.0 to 243.7
     - 34.6
     - 90.5 to 98.0
     - 7.5
   * - FF
     - 176.3 to 207.8
     - 31.5
     - 78.8 to 85.8
     - 7.0

These figures are our clock report (``make clock-report``) on the final layout of commit 966def0 (run
signoff-11), with the parasitics of the hand-off views. They come from the open extractor with the platform's cut
resistances, as release 1.4's did, so the two compare directly. Against release 1.4 (run signoff-10) the
latest clk_core arrival is 4.7 ps later at SS and 5.9 ps earlier at FF, and the skew is 9.0 ps smaller at SS and
17.2 ps smaller at FF. The chip rebalances its trees to these figures.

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
     - 416.5 ps
     - 5 ns
     - clk_core

- The budget is the input or output delay that the chip may use outside the block. It counts from the mean clock
  arrival at the block's own port registers, so insertion delay does not enter it. The AXI budget is the larger one
  because the fabric is across the die. The func budgets of the interfaces are the same in ps as in release 1.3,
  and the scan ports' budget is half the clk_core period.
- In the sign-off of the layout of commit 966def0 (run signoff-11) the clock of each of the 4,120 clk_core port
  registers arrives within 21.6 ps of their mean (275.4 ps at SS), against a limit of 41.65 ps.
- Our constraints drive every input with a BUFx4_ASAP7_75t_L and load every output with 10 fF.
- The only paths from a port to a port run from a reset pin through its synchronizer's asynchronous clear to the
  valid and ready outputs of its domain. In func the timer does not trace the clear, and the rest of the path is
  the synchronizer's register-to-output path, which the output budget covers. In shift, where scan_mode passes the
  pin straight through, shift.sdc bounds these paths by 15 ns (one shift period plus the output budget).

The timing views give the same ports relative to the clock edge at the block's pin, so their figures include the
insertion delay. Each figure below is the largest over every port of the interface (the number of ports is in
brackets), except the clock-to-output at FF, which is the smallest. They are taken at an ideal edge on the pin and
10 fF of load, without clock uncertainty, in func. The table is written by ``make port-table`` (scripts/port_table.py)
from the views of the layout of commit 966def0 (run signoff-11). A negative setup means that the input may arrive
after the clock edge at the pin, since its registers see the edge one insertion delay later.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, FF (ps)
     - Hold at SS, FF (ps)
     - Clock to output, latest at SS, earliest at FF (ps)
   * - west inputs (638)
     - 88.9, 47.5
     - 220.1, 146.5
     -
   * - west outputs (534)
     -
     -
     - 564.8, 224.9
   * - east inputs (522)
     - -1.3, -16.9
     - 218.3, 146.4
     -
   * - east outputs (678)
     -
     -
     - 512.3, 204.5
   * - register port inputs (42)
     - 119.6, 51.1
     - 63.4, 58.1
     -
   * - register port outputs (33)
     -
     -
     - 411.3, 174.6

The views hold the clock-to-output arcs without our derate, and the 5% derate of the chip applies to them as to
its own cells. The clock-to-output figures above include it. Setup and hold at the inputs already include the
derate inside the block. The views leave out the path exceptions that name -through or -to points, so in shift
the chip applies the reset-to-output bounds of shift.sdc itself.

In the sign-off of the layout of commit 966def0 (run signoff-11) the smallest hold slack is +4.5 ps at FF, +8.0 ps
at TT and +7.2 ps at SS, the same in both modes. Release 1.4 read +3.2, +7.6 and +7.8 ps (run signoff-10). The worst
end at FF lies inside the block, between two ingress stage registers (I2 to I3 data), and the worst at SS and TT is
m_axi_rdata into the R hold register. The repair after routing reads the open extractor's parasitics with the
platform's cut resistances, as the sign-off does, and keeps 1 ps of hold in hand inside the block and none on the
port paths (flow/eco.tcl, runs/hold-01.rst). The views carry only the paths to and from the ports, so a chip timed
with them does not see the margin inside the block. A flat analysis of the chip, with other parasitics or another
extraction, has about 4.5 ps to lose before a hold miss there.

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
     - LOG_BASE_LO, LOG_BASE_HI and LOG_K read back
     - the values written. On a mismatch, or after a core reset since step 1, software starts again at step 1.
   * - 4
     - CTRL (0x00), enable = 1
     - starts replay, the first such write after a core reset only
   * - 5
     - STATUS (0x04), read until replay_done or replay_err is 1
     - replay has finished. With replay_done = 1 the ingress and read ports open and STATUS.open reads 1.

- LOG_BASE and LOG_K take writes only between a core reset and step 4. Every later write to them is ignored,
  whatever enable and replay show, until the next core reset. Interface, Register port gives the rings that may be
  given and the steps to move or resize the ring.
- A register access pending while the core leaves reset is acknowledged without effect and reads 0, so software
  repeats it. An access sampled at least three clk_core periods after rst_core_n rises is performed as usual.
- After replay_err the block stays closed until the next core reset.

Scan
====

- The block has 12 chains, scan_in[i] to scan_out[i], of 1,736 flops each (20,832 in all).
- Chain 3 starts with the 75 cfg_clk flops, followed by a lockup latch and then clk_core flops.
- The chain lengths and the place of the cfg_clk segment are those of release 1.4 (chain report of the layout of
  commit 966def0, run signoff-11). The order of the flops along each chain is the new layout's own.
- In shift, scan_en and scan_mode are high and both clocks run at 10 ns from the same tester edge. scan_mode also
  bypasses the reset synchronizers, so the reset pins reach their domains directly.
- In func, scan_en and scan_mode must be tied low. scan_out is then low (since release 1.3), so the chip may leave
  the pins unconnected or route them to its test logic without an unknown value in functional mode.
- Shift data is inverted at every flop with only an inverted output and at every inverter along a chain, so each
  chain's polarity follows the netlist. Our scan check flushes every chain of the routed netlist, and it passed on
  all 12 chains in run signoff-11.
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
- The block holds its static drop to 3% per rail. The sign-off of the layout of commit 966def0 reads 2.22% on VDD
  (15.5 mV, at the upper pointer-table file) and 1.86% on VSS (13 mV, at a CRC SRAM by the east edge, where the die
  leaves one column of VSS points fewer), run signoff-11. Release 1.4 read 2.22% and 1.85% (run signoff-10). The
  sign-off takes the macros' fixed power figures as they stand at 1.2 GHz. With the 3% of the requirements shared
  between the levels, the chip's own drop up to the feed points must stay within 0.78% on VDD and 1.14% on VSS.
- The sign-off's power check takes the macros at 8 mW for each fakeram_256x128 and 3 mW for each other macro
  (149 mW). The grid is sized for the macros' Liberty power at the workload's rate (11.1 mW for each data
  SRAM, 6.1 mW for each CRC SRAM and 9.1 mW for each register file, about 229 mW) and 120 mW of cells, which is
  0.5 A on each rail at 0.7 V.
- The sign-off reads the power below at the workload (TT). All of it is an estimate. The standard cells of the
  layout of commit 966def0 draw 17.90 mW, which misses our own bound of 17.85 mW at 1.2 GHz by 0.05 mW (own
  check cell_power, run signoff-11).

  .. list-table::
     :header-rows: 1

     * - Figure
       - Release 1.3 (909 ps, run signoff-08)
       - Release 1.4 (833 ps, run signoff-10)
       - Release 1.5 (833 ps, run signoff-11)
     * - Total
       - 244.8 mW
       - 253.6 mW
       - 254.1 mW
     * - Macros
       - 229.2 mW
       - 236.2 mW
       - 236.2 mW
     * - Standard cells
       - 15.58 mW
       - 17.37 mW
       - 17.90 mW
     * - Clock network, registers, logic
       - 4.64, 6.07, 4.86 mW
       - 5.28, 6.92, 5.17 mW
       - 5.34, 6.96, 5.60 mW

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

``make handoff`` builds every view from a clean checkout and runs the checks below, and ``make signoff`` builds
the same views and runs the same checks without the port-timing table. The views are written from the final
layout, each corner's timing view in a session of its own. The figures below come from the views that run
signoff-11 built from commit 966def0. Release 1.4's views are built from its release commit 2496227, and release
1.3's from its own commit (c45c757).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Contents and check
   * - GDS
     - awsb.gds
     - the merged layout. The kit has no layout for its SRAM macros, so they stand as empty cells of their own
       names. The sign-off run checks its DRC (no class of marker beyond a stock block's, on 175 of the die's 875
       windows) and LVS (the kit has no LVS deck, so the metal and vias are traced to the cells' pins and no device
       is extracted), run signoff-11.
   * - Netlist
     - awsb.v
     - the routed netlist with the scan chains stitched, without fill
   * - LVS netlist
     - awsb_lvs.v
     - every cell of the layout, fill, decap and taps included, with the VDD and VSS connections
   * - LEF
     - awsb.lef
     - the abstract, made from every shape of the block. Our check finds 0 of the 971 M6 and 1,359 M7 reserved
       tracks within spacing of an obstruction or pin, no shape below M8 in the keep-out, every pin on its side
       (1,172 west, 1,200 east, 105 south), and all 4,241,116 block shapes under an obstruction or pin. Against
       release 1.2's pins (``make lef-pins``, signoff/release-1.2-pins.lef) the size and the 2,479 pins with their
       shapes are the same. That file holds no obstructions, so the obstructions, which follow the block's own
       layout, are not compared. The check failed on an earlier layout whose supply stacks put 24 shapes in the
       keep-out, and an abstract with whole-layer obstructions fails it on every reserved track and on the
       keep-out.
   * - Liberty
     - awsb_SS.lib, awsb_TT.lib, awsb_FF.lib
     - one timing view for each corner, written from our func constraints without the input driving cell, on the
       parasitics of the SPEF row. Each holds all 2,477 signal ports, with clk_core and cfg_clk as clocks.
       scan_out has no timing arc, since scan_mode holds it low in func, and scan_mode presents 4.75 fF at SS
       (3.34 fF in release 1.4's views and 28.9 fF in release 1.3's). At three inputs and three outputs of each
       side, setup and hold agree with the block's own timing at the same corner to 0.01 ps, and the derated
       clock-to-output to 0.7 ps, at SS, TT and FF.
   * - SPEF
     - awsb_SS.spef, awsb_TT.spef, awsb_FF.spef
     - the open extractor's parasitics with the platform's cut resistances, extracted once from the final DEF
       (flow/extract.tcl). The repair after routing and the sign-off read the same parasitics. The kit's
       extraction rules hold a single, nominal model, so the three files are the same, and only the cells'
       Liberty sets the corner. There is no maximum or minimum RC corner.
   * - SDC
     - func.sdc, shift.sdc
     - stand-alone constraints for each mode, with every clock, port delay, reference pin and exception written
       out and nothing sourced. At SS they give the same worst slack as our own constraints in our timer, +28.13 ps
       setup and +7.36 ps hold in func, +4,095.64 ps setup and +7.36 ps hold in shift.

Changes from release 1.4
========================

Release 1.5 changes four rules at the ports, which the interface specification and the design specification state.
The chip sees them as follows:

- Ring registers (Interface, Register port). LOG_BASE_LO, LOG_BASE_HI and LOG_K take writes only between a core
  reset and the write that sets enable and starts replay, and ignore every later write until the next core reset.
  Release 1.4 took them whenever replay was not running and enable was clear, so software could move the ring while
  the old one still held records. A move or a resize now always crosses a core reset. Software clears enable, waits
  for the status of every write whose header beat was taken, reads WMARK and then SEQ until WMARK equals SEQ - 1,
  has the core reset, clears and records the new ring, and programs it as in Register programming. Interface,
  Register port gives the steps in full, including the clear of a ring resized in place and the ring to give after a
  power loss.
- Enable (Interface, Ingress). Clearing enable closes in_ready after the last beat of a write in progress, where
  release 1.4 could close it at any beat and leave the write half taken, holding its slot without a status until
  enable was set again. A write whose header beat was taken now gets all its beats taken and its status while enable
  is clear, so the source must keep presenting them. A header presented once reg_ack of the clearing write has risen
  is not taken while enable stays clear. fatal still closes in_ready at any beat.
- Drain order (Interface, AXI4 manager port). The home burst of an older committed write goes ahead of the log
  record of a newer write. When nothing holds a write's commit and m_axi_awready stays high, at most two AWs of
  newer log records come between the B of its log record and the AW of its home burst. Release 1.4 could let a
  committed write's home burst wait behind many newer log records, so that under sustained writes each write held
  its slot longer. Home bursts of overlapping writes still go out in arrival order.
- Idle headers (Design specification, Watermark). The 256-cycle idle count runs only while no burst waits for its B.
  After the last write one count-zero header carries the watermark, and the AXI write channels then stay quiet.
  Each time the count runs out while st_ready holds a commit back, one more header can go out before it. Release 1.4
  restarted the count when a header was sent, so with the host answering B later than the count it sent a
  count-zero header about every 256 cycles for as long as it stayed idle. A completion still reaches the log with
  the next log record, or with the count-zero header planned once 256 cycles have passed after the last B.

Apart from these four rules the ports equal release 1.3's RTL in each cycle, payloads included while their valid is
high. ``make lockstep`` runs the block beside release 1.3's RTL with the four changes applied, and 161 of 161 runs
were equal on commit 966def0 (run signoff-11).

The floorplan, pins and flow are those of release 1.4, and the frozen check again finds no change against release
1.2's final DEF (run signoff-11). The layout is a new one, so every figure in these notes and every hand-off view
replace release 1.4's. That includes the netlist, whose scan chain order the chip's test patterns must follow. The
largest moves in the port-timing table against release 1.4's views are at SS. The west inputs need 26.3 ps more
hold, the east outputs' latest clock-to-output is 17.9 ps later, and the register port outputs' is 128.1 ps earlier.
The layout holds 3,008 hold delay cells (``make hold-report``, run signoff-11), against our own bound of 2,200 and
3,293 in release 1.4. The bound is still missed and stays listed in tb/pending. The standard cells draw 17.90 mW at
the workload, against 17.37 mW in release 1.4, and now miss our own bound of 17.85 mW by 0.05 mW (see Power).

Changes from release 1.3
========================

A chip that moves from release 1.3 also takes the changes that release 1.4 made:

- clk_core runs at 833 ps in func instead of 909 ps, and shift keeps 10 ns. The interface budgets keep their
  values in ps, so each clk_core port has 76 ps less of the cycle. Only the scan ports' func budget, half the
  period, falls to 416.5 ps.
- The ports, pin order, pins and outline stay release 1.2's. The abstract has release 1.2's size and pins and its
  own obstructions, so the new views take the place of release 1.3's in the chip's floorplan.
- The views' SPEF and Liberty are timed on the open extractor's parasitics with the platform's cut resistances,
  as the repair after routing and the sign-off are. Release 1.3's views carried the router's extraction. A chip
  that times the block flat should extract it the same way (runs/hold-01.rst).
- The AXI payload outputs (m_axi_awaddr, m_axi_awlen, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_araddr and
  m_axi_arlen) may change while their valid is low. They come from queue entries behind registered pointers,
  and m_axi_wstrb and m_axi_wlast are 0 while the W queue is empty. The interface allows this, since it holds a
  payload stable only while its valid is high. The address, length, strobe and last outputs are still 0 from the
  first clk_core edge of a core reset (interface specification, section Resets).

Sign-off status
===============

The README gives the sign-off verdict of the release layout, what is open and the known weaknesses.
