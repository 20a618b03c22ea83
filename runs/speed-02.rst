Closing 833 ps (speed-02)
=========================

The changes of the grade's plan (doc/plan.rst, Speed grade at 1.2 GHz) were made and laid out in steps. Each
layout ran the whole flow from synthesis with clk_core at 833 ps, and its failing ends were listed with
``scripts/path_list.tcl`` and ``scripts/path_groups.py`` on the final database, with the open extractor's
parasitics and the constraints read after them, one corner (SS) in func, as the sign-off times it.

Attempt 1: RTL (S-1 to S-3) and the flow's own timing
-----------------------------------------------------

Commit d9efdd1: late port inputs off the gate enables (hold multiplexers, or the input at the enable's last gate),
next state formed for both values of arready and wready, pointer-table word address from per-entry word indices,
and the repair after routing on the open extractor with 1 ps of hold in hand. The pointer-table paths, the
port-to-register paths and the AR, AW, W, B, skid and I1 gates closed. Three ends still failed::

    -18.5  m_axi_rvalid                      u_read.u_r_gate.u_icg/ENA   5 levels   60.9 ps cells  33.3 ps wire
     -5.5  u_core_reset.settled$_DFF_PN0_/QN m_axi_rready               12 levels  184.9 ps cells  35.1 ps wire
     -3.3  u_core_reset.settled$_DFF_PN0_/QN m_axi_awvalid              10 levels  183.9 ps cells  34.0 ps wire

The R gate's enable was now the pin alone, but the tree had moved the gate from the pin (334, 4 um after
placement) to the middle of its 514 registers (175, 64 um), and m_axi_rvalid crossed 170 um through four
inverters, while the gate's clock led its registers by 177 ps. The AXI outputs were ANDed with the core reset,
whose synchronizer output fans out to every register, so the path to the east edge went through a chain of
repair inverters. Hold delay cells: 2,143.

Attempt 2: floorplan (a region for the R hold register) and a reset copy (S-4)
------------------------------------------------------------------------------

Commit 974f5a3. The region kept the R hold register and its gate beside the R pins (12 x 97 um between the east
macros and the core's edge). At the tree the R gate met by +19.8 ps, but the register's clock arrived late
against data wires that were now short, and the hold repair at global routing found 166 ends below zero (-92.6 ps
at u_read.r_data[8]) and put 869 delay cells on m_axi_rdata, after which setup fell to -104 ps (TNS -6,576 ps).
The run was stopped at routing and the region taken out (commit c5ed2e0).

Fixing the gate at its pin alone (a trial on attempt 1's placement) did not help either: the tree then fed the
gate from its root, at 72 ps, to balance the long subtree, and the enable missed by 5.7 ps at the tree.

Attempt 3: a gate for each 64-bit slice of the R hold register
--------------------------------------------------------------

The tree had put the B response's gate, which drives 28 registers, five levels down, where it leads them by
77 ps, so smaller gates were expected to sit deeper. Commit dbe5647 gave the R hold register eight gates of 64
bits, all opened by m_axi_rvalid. They stayed at the leaf level of the main tree (slice 1's clock at 125 ps), and
m_axi_rvalid now had to reach eight gates spread over the die, through six repair inverters::

    -94.0  m_axi_rvalid  u_read.g_r_slice[1].u_gate.u_icg/ENA  7 levels  109.6 ps cells  70.1 ps wire
    -42.2  m_axi_rvalid  u_read.g_r_slice[3].u_gate.u_icg/ENA  7 levels  109.6 ps cells  59.7 ps wire

The run was stopped after the tree.

Attempt 4: the R gate on an outstanding-beat count
--------------------------------------------------

Commit 551a20a opened the R hold register's one gate from registers alone: a count of the R beats that AR had
asked for and R had not delivered, and rready, with m_axi_rvalid at a hold multiplexer in front of the 514 D pins.
An assertion that no beat comes while the count is zero fired in the reads test on a count that left out the +1.
At the tree m_axi_rvalid now reached the count through 17 levels and the 514 multiplexer selects through 13::

    -83.2  m_axi_rvalid  u_read.r_expected[8]$_DFF_P_/D   17 levels  273.8 ps cells  57.6 ps wire
    -75.6  m_axi_rvalid  u_read.r_data[502]$_DFFE_PP_/D   13 levels  272.8 ps cells  59.0 ps wire

The workload reads a recent write every six cycles and the host answers after 100 cycles, so the gate would have
stayed open most of the time and clocked 514 registers in those cycles (about 1.6 uW each at 1.2 GHz, from the
sign-off's power of release 1.3). The run was stopped after the tree.

Attempt 5: port-fed gates fixed at their pins, SLVT (S-5)
---------------------------------------------------------

Commit eb3d51e goes back to attempt 1's R gate (m_axi_rvalid alone, rready at the D pins) and fixes every gate whose
enable is an input port's buffer at that buffer before the tree, in the SLVT twin of its cell. A trial on attempt
1's placement with the R gate fixed this way gave -5.7 ps at the tree, where attempt 1 had -34.1 ps at the same
stage and -18.5 ps at the end.

The layout of commit eb3d51e met setup at SS on every end by our timer, with the open extractor's parasitics and
the constraints after them (setup +0.3 ps at u_replay.mark_higher, +0.6 ps in the allocator, +0.7 ps at the W skid
gate), and hold at FF by +1.67 ps with the 1 ps of hold in hand. The R gate sat at its pin and left the list of ends below +20 ps.
Since the two timers read SS paths up to 1.0 ps apart, the repair after routing now keeps 2 ps of setup in hand
(commit 1a30a8a), and the release layout is that flow's.

============================ =========== =========== =========== =========== ===========
Worst setup at SS (ps)       Attempt 1   Attempt 2   Attempt 3   Attempt 4   Attempt 5
============================ =========== =========== =========== =========== ===========
At the tree (estimate)       -34.1       -26.2       -94.0       -83.2       -3.9
After the repair passes      -18.5       stopped     stopped     stopped     +0.3
============================ =========== =========== =========== =========== ===========

The release build
-----------------

A first ``make signoff`` of this flow (commit 1a30a8a) met setup and hold at every corner in the sign-off (worst
setup +0.4 ps at SS, at the W skid gate, with the allocator at +1.0 ps), but failed two checks: the crossing check
refused the copy of the reset synchronizer's second stage (its first stage fed two flops), and the port-buffer
check found the twelve scan_out pins on their gates, which buffer_ports had left out because they are constant in
func. Commit 098f899 gave the AXI outputs a second synchronizer and every output its own buffer. On that layout the
R gate, fixed at its pin, was fed from the tree's root over a long wire with an 81 ps edge, and OpenSTA on the open
extractor's parasitics read its enable at -4.4 ps (our timer -3.2 ps)::

    812.10 ^ m_axi_rvalid (in)
    826.90 ^ input12963/Y (BUFx6f_ASAP7_75t_SL)
    900.30 ^ u_read.u_r_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)   slew 81.2 ps
    -49.54   library setup time

Commit dfb1cfc puts a clock buffer at the clock pin of each gate fixed at its port. At the tree of the same
placement the enable went from -7.8 to +36.7 ps (the gate's clock 29 ps later and its setup 15 ps shorter). The
R hold register's clock moves as much later, against a worst hold slack of +5.8 ps at FF on m_axi_rdata, so the
hold repair pads some of those inputs.

The full flow of commit dfb1cfc did worse. The R hold register's clock came 29 ps later, the hold repair put delay
cells on m_axi_rdata, and the repair after routing started at -6.5 ps and ended at -7.0 ps in its own session.
On the final layout our timer listed four kinds of failing end where commit 098f899's had one::

    -4.8  m_axi_arready                       u_replay.state[2]$_DFFE_PP_/D    12 levels
    -4.2  u_core_reset.g_axi_copy.settled_axi  m_axi_rready                    10 levels
    -3.2  m_axi_rdata[367]                     u_read.r_data[367]$_DFFE_PP_/D   3 levels, 233 ps of cells
    -0.6  u_core_reset.g_axi_copy.settled_axi  m_axi_bready                     7 levels

and OpenSTA on the open extractor's parasitics read -6.1 ps. The build was stopped before its sign-off, and the
clock buffer taken out again (commit 369458f), so the flow is commit 098f899's.

Outcome
-------

The grade is not signed off. The best layout is commit 098f899's (run signoff-09), which misses 833 ps at one
end, the R hold register's gate, by 4.4 ps at SS:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Kind
     - Result at SS in func (worst end)
   * - 1 (d9efdd1)
     - RTL: S-1 to S-3
     - -18.5 ps (the R gate moved mid-die by the tree)
   * - 2 (974f5a3)
     - floorplan: a region for the R hold register
     - hold repair on m_axi_rdata, stopped at -104 ps
   * - 3 (dbe5647)
     - RTL: eight R gates
     - -94.0 ps at the tree, stopped
   * - 4 (551a20a)
     - RTL: an R beat count
     - -83.2 ps at the tree, stopped
   * - 5 (eb3d51e, 1a30a8a, 098f899)
     - floorplan and Vt: port-fed gates fixed at their pins, in SLVT
     - +0.4 ps (1a30a8a, sign-off); -4.4 ps (098f899, sign-off), after S-4's second synchronizer and the output
       buffers
   * - 6 (dfb1cfc)
     - sizing: a clock buffer at the R gate
     - -6.1 ps (OpenSTA), stopped

What limits the grade is the clock gate of the R hold register. Its registers sit in the middle of the die, where
their loads pull them, and the gate's clock leads them by the depth of its subtree, 140 to 240 ps, so an enable
from m_axi_rvalid, which arrives 500 ps after the registers' mean clock, has 60 to 80 ps left. On 1a30a8a's layout
the tree fed the fixed gate well enough to meet (+0.4 ps at sign-off); on 098f899's, with a second reset
synchronizer and twelve more output buffers, the same gate was fed from the root over a long wire with an 81 ps
edge and missed. On 1a30a8a's layout the W skid gate (+0.4 ps) and the allocator (+1.0 ps) came next in the
sign-off. On 098f899's layout our timer puts both above +20 ps, and the ends next to the R gate are of its own kind
(a response-buffer gate at +9.6 ps in the sign-off, the I1 gate at +12.4 ps).

The groups of runs/speed-01.rst on the best layout (commit 098f899, our timer on the open extractor's parasitics,
every end below +20 ps; the sign-off reads the R gate at -4.42 ps):

================================ ======== ===== ======= ===== ==========================================
Group                            Worst    Ends  Levels  Wire  Worst end
================================ ======== ===== ======= ===== ==========================================
Port input to clock-gate enable  -3.2     7     1-8     19%   u_read.u_r_gate (m_axi_rvalid)
Register to port output          +10.3    1     7       14%   m_axi_awvalid
Port input to register           +13.7    2     1-9     20%   u_reg_cdc.hold_addr[7] (scan_in[3])
================================ ======== ===== ======= ===== ==========================================

The pointer-table read, the allocator, replay and the commit and drain control, which speed-01 listed below
+30 ps at 833 ps, are all above +20 ps here.

