Release 1.2 outline, hold cells and trunk pins (route-08 to route-16)
======================================================================

Release 1.2 is the derivative of release 1.1 for the chip's next floorplan: the same RTL and netlist, the same
ports and pin order on each edge, in the outline that 48% utilization gives at release 1.1's size. The runs below
were built in build folders of their own with 4 or 6 threads, each from the stage that changed, and their figures
are the flow's own (SS setup after the functional ECO pass, FF hold after the last pass, hold delay cells by
``make hold-report`` on the ECO database). The sign-off figures of release 1.2 are in release-1.2.rst.

Outline
-------

The floorplan stage no longer holds release 1.0's core. It sizes the die from the netlist by the derivation in
the plan (Floorplan, Die size): 11,709 um2 of cells, 1,513 um2 of scan growth and a 15% margin give 15,205 um2,
with 24,625 um2 of macros a core of 82,980 um2 at 48%, and on a 1.4:1 outline with the height in steps of eight
rows a die of 347.760 x 248.400 um (86,384 um2) and a core of 343.440 x 244.080 um. Every macro, region, pin span,
the keep-out, the reserved tracks and the power grid follow from the die and the netlist by query, as before.

We searched flow/ and constraints/ for the numbers of the old die (353.808, 252.720, 349.488, 248.400 and 248.4,
their halves, the keep-out corner 323.808 and 222.720, and 89,414) with ``grep -rn``: the only hit was the frozen
core in flow/settings.tcl, which is gone. The feed points of the IR check (signoff/power_sources.toml) were
written again by ``make power-sources`` for the new straps.

===================================== ======================== ========================
Figure                                Release 1.1              Release 1.2
===================================== ======================== ========================
Die                                   353.808 x 252.720 um     347.760 x 248.400 um
Die area                              89,414 um2               86,384 um2
West region, band height              97.0 um, 84.7 um         91.0 um, 76.1 um
Utilization at global placement       44.8%                    46.4%
Utilization of the final layout       45.9%                    47.5%
===================================== ======================== ========================

Both utilizations lie within the floorplan check's 48 +- 3%, so signoff/pending lost its row floorplan_placed.

Routing in the smaller die
--------------------------

The global router stops the stage on any overflow, and neither release had one. It reports gcell edges filled
beyond the adjusted capacity (the 25% reduction on M2 to M7) that still have free tracks.

======================================================== ===================== =====================
Global route                                             Release 1.1           Release 1.2
======================================================== ===================== =====================
Overflow                                                 0                     0
Edges beyond the adjusted capacity, first route          1,738 (1,813 tracks)  2,766 (2,888 tracks)
Same after the repairs at global route                   1,497 (1,552 tracks)  2,281 (2,354 tracks)
M6 guide use in the eight pin channels                   12.2%                 14.6%
M7 guide use in the eight pin channels                   17.4%                 18.9%
Busiest channel half, M7                                 31.6%                 32.1%
Detailed route violations                                0                     0
======================================================== ===================== =====================

The channel use comes from ``make channel-report``: the global route's M6 and M7 guide length inside each pin
channel of the data SRAMs against the free tracks there, every fourth track left out as reserved. The power straps
are not taken off, so the use is a lower bound. The channels have the same width (18 um) and the same macro
height, and their use rose by less than three points. The release 1.2 figures are those of the flow of release
1.2 (route-21, whose stages up to the route the release build repeats).

doc/congestion.png (``make congestion-picture`` on route-21) shows where the edges beyond the adjusted
capacity lie: around the two pointer-table register files in the middle of the band and at the band's south edge
below them, as in release 1.1, and more thinly in the band's west part. The band lost 8.6 um of height, because the
die is 4.3 um lower and the SRAM rows keep their 84 um. Every such edge still had free tracks, the detailed route
ended with no violation, and timing at global route was within reach, so we made no change to the channels, the
pin placement or the macro spacing. A wider channel between the pointer-table files is the first change to try
should that area overflow.

Hold delay cells
----------------

Release 1.1 needed 4,319 hold delay cells. On the new die without other changes (route-08) the count was 4,505,
and ``make hold-report`` put 2,212 of them on register-to-register copies. Two causes were found.

- The FF passes of the ECO repaired hold with a margin of 0.003, meant as 3 ps but read in the library's time
  unit (ps). With a margin of zero or more the repair also pads the ends that meet hold narrowly, not only the
  misses: on route-14's routed database the FF repair added 1,427 cells with a margin of 0.0005 ps and 1,531 with
  0.5 ps, and 9 with a margin a hair below zero (-0.0001 ps), for 3 ends that missed.
- The copies between two large gated groups (I1 to I2 to I3 in ingress, C to D to the two skid entries in the
  drain) have no logic. With one gate for 512 registers, each gate drives a subtree of two or three levels across
  the die, and the branches of a copy part two to four levels below the root, so skew and OCV fall on direct
  register-to-register paths.

The fix that the release keeps is in flow/eco.tcl and the constraints: the FF passes mend only the misses (margin
-0.0001 ps), against constraints that keep some picoseconds in hand. The constraints take an optional hold margin
and an optional port hold margin, which only the ECO sets (below). The sign-off's hold uncertainty (8 ps) and OCV
(5%) are as before.

The port margin was first 3 ps in the FF passes alone, after the 2.4 ps that the sign-off once read worse on an
input path (signoff-04). On the layout of commit b95c0e7 (no gate copies, see below) ``signoff run --only
slack,power`` failed hold at ports alone::

    fail hold/func/SS: -0.003456 ns (at least 0), m_axi_rdata[263] to u_read.r_data[263]$_DFF_P_/D; 3 of 44384 endpoints miss
    fail hold/func/TT: -0.000157 ns (at least 0), m_axi_rdata[475] to u_read.r_data[475]$_DFF_P_/D; 1 of 44384 endpoints miss
    fail hold/func/FF: -0.002452 ns (at least 0), m_axi_rdata[475] to u_read.r_data[475]$_DFF_P_/D; 23 of 44384 endpoints miss

and the same in shift. Our timer read those ends 3.5 to 10.7 ps better (r_data[263] +0.02 ps at SS, r_data[475]
+8.20 ps at FF). The inputs run about 120 um from the east edge into the pin channels, and the two timers take the
port delays from different reference registers of the tree (u_drain.m_axi_wdata_n[101] in our FF pass,
u_read.g_buffer[0].entry_data[388] in the sign-off's). With the port margin at 12 ps in every ECO pass (commit
d63116e, a trial repair on the earlier layout had padded 176 ends at FF and 49 at SS for it), the same check
failed one register copy inside the block::

    fail hold/func/FF: -0.000343 ns (at least 0), u_ingress.i2_data[393]$_DFF_P_/QN to u_ingress.i3_data_n[393]$_DFF_P_/D; 1 of 44384 endpoints miss

where our timer read +2.16 ps, so inside the block the two differ too, by 2.5 ps on that end. The constraints now
also take a hold margin that adds to the 8 ps of hold uncertainty. The ECO sets it to 4 ps in every pass, with the
port paths 8 ps early on top (12 ps in all), and the FF passes still mend only the misses, so the ends below 4 ps
in our timer are padded (143 at FF on that layout) and not every end that meets hold narrowly. Without the margins
the constraints are as before, and the sign-off reads them so.

For the copies we tried the tree. Each gate with more than 40 registers was split by place into copies of at most
40 registers, each at the centre of its registers (82 gates, 410 copies), so that both ends of a copy hung on one
leaf net (route-09 and later). The copies cut the delay cells on copies from 745 to 445, but every copy's clock
pin toggles in every cycle and the ungated tree that reaches them grew: the sign-off's power at the workload put
the standard cells at 16.39 mW (clock network 5.88 mW) against release 1.1's 15.22 mW (4.52 mW) and the 2% allowed.
Giving the copies' root buffers a BUFx12 instead of the BUFx24 that the tree builder puts at the head of every clock
net saved 0.36 mW (16.03 mW); leaving them out raised the delay cells to about 2,640. Splitting only the seven gates
at the ends of the 512-bit copies, or copies of 64 registers, gave more delay cells than no split at all. The
release therefore keeps one gate for each group, as in release 1.1, and the count comes from the repair alone.

==================== ============================================================ ======= ======== ========= ==========
Run                  Change                                                       Setup   Hold FF  Hold      Cell power
                                                                                  SS               cells     (mW)
==================== ============================================================ ======= ======== ========= ==========
route-08             new die only                                                 +30.8   +7.4     4,505     -
route-09             gate copies by place, 40 registers                           +21.5   +6.1     3,032     -
route-10             copies cut with their copy partners, joined on one leaf net  -       -        2,469 [1] -
route-11             copies follow the largest gate's parts, joined on one leaf   -       -        4,389 [1] -
route-12             same, not joined                                             -       -        1,516 [1] -
route-13             copies of 24 registers, FF margin 0.5 ps, ports 3 ps         +24.3   +3.1     3,623     -
route-14             copies of 40 registers, same margins                         +22.6   +3.3     3,096     -
route-15             copies of 40 registers, misses only at FF, ports 3 ps        +22.6   +2.7     1,411     16.39 [2]
route-16             no copies, misses only at FF, ports 3 ps                     +34.4   -0.6 [3] 1,717     -
route-17             copies of the seven gates at the ends of 512-bit copies      -       -        2,707 [4] -
route-18             copies of 64 registers                                       +20.1   +3.8     3,253     -
route-19             as route-15, with BUFx12 at the copies' roots                +40.0   +1.1     2,134     16.03
route-20             as route-15, without roots below the copies                  +33.8   +0.7     2,644     -
route-21             route-16 with trunk walls, ports 12 ps in every pass         +45.0   +1.8 [5] 1,392     15.35 [6]
==================== ============================================================ ======= ======== ========= ==========

[1] after the tree only; route-09 had 1,151 there. Joining copies onto one leaf net after the tree moved some of
them onto nets of a higher level, where they were clocked early, and cutting the partners by the largest gate's
parts gave worse trees than cutting each gate by its own registers.
[2] run by the sign-off's power check alone on the clean build of commit 305704d, whose routing is that of route-15.
[3] an input path timed 3 ps early in the FF pass (m_axi_rdata[382] into the R hold register), +2.4 ps without the
port margin.
[4] after the tree and the global route, before the ECO; the run was stopped there.
[5] with the port paths timed 12 ps early.
[6] on the layout of commit b95c0e7, which differs from route-21 only in the ECO's port margin (3 ps at FF).

The delay cells of route-21 by kind of path, against release 1.1 (``make hold-report``):

============================== =============== ===============
Kind of path                   Release 1.1     Release 1.2
============================== =============== ===============
copy from register to register 2,296           472
logic into register            681             103
register into logic            268             82
logic into macro               218             329
register into macro            46              50
input into logic               207             96
input into register            316             249
logic to output                197             0
scan link                      81              8
other                          2               0
total (chains)                 4,319 (3,456)   1,392 (1,152)
============================== =============== ===============

The kinds count the cells along each chain's main line. A chain that branches has the cells of its side branch in
the total only (7 in release 1.1, 3 in release 1.2).

The tree of route-21 holds 1,088 clock buffers (1,036 in release 1.1) and the same 296 gates.

Route-13 shows that copies small enough to need no buffer below them are clocked early against the rest of the
tree (the tree builder balances the gates' clock pins with the registers), and its macro inputs needed 747 cells.
The flow of release 1.2 is route-21's with 4 ps of hold in hand; its figures are in release-1.2.rst. On the layout of commit b95c0e7, the same flow with the 3 ps port margin, the sign-off's power
check put the standard cells at 15.35 mW (clock network 4.59, registers 6.00, logic 4.76), 0.9% above release
1.1.

Trunk pins
----------

route-03 left 31 pairs of trunk pins whose via-stack reaches met after the spacing step, and on the new die that
step left 56 (route-08) and, with the gate copies, 84. The legalizer put moved cells back beside their partners
inside dense knots of gates and buffers (the log staging slots' gates, the read buffer's gates, gates in the pin
channels). After the moves along the rows, the route stage now takes each cell still in a pair, the load first
and the driver where no place is found for the load, to the nearest free legal place within 16.2 um along the rows
and 48 rows up or down where none of its trunk pins comes near another trunk pin. Free means clear of every other
cell and of the rail stacks, with the padding of both. The cell is then locked, and so is every other cell with a
trunk pin, so that the legalizations of the later repairs keep the spacing. Before detailed routing the stage
counts the pairs again and fails, naming the pins, if one is left.

On route-14 the first version left 3 pairs (a gate and its own buffer in a pin channel, where the search reached
only 1 um across the rows and both cells were already locked): the stage failed as intended, and the search was
widened and allowed to move a cell that an earlier move had locked. On route-15: 84 pairs after the row moves, 39
cells placed apart, 0 pairs left.

The rule script still failed the clean build of route-15 (commit 305704d) on 2 trunk shapes below M6, 0.076 um on
829 trunk nets::

    trunk    via  M4    clknet_leaf_2_clk_core                   (11.461 116.736) (11.507 116.760)
    trunk    wire M5    clknet_leaf_20_clk_core                  (238.800 106.335) (238.824 106.365)

Both stood 4 nm beyond the reach of a gate's CLK pin, towards the same gate's GCLK pin 0.124 um away, which is a
trunk pin too because the gate's output feeds a buffer. The spacing step leaves the pins of one cell as they are,
and the frames were opened where the reaches of two nets met, while walls stood only between pins of one net.
Walls now stand between any two trunk pins whose reaches meet, with 0.04 um of reach left beside each pin so that
a wall fits between CLK and GCLK of ICGx1 (0.114 um) and A and Y of BUFx12 (0.121 um). On the same tree the route
stage built 721 walls, and the rule script read 0 and 0 on its routed database.

What was not checked
--------------------

- The congestion of the band was judged from the global route's report and the detailed route's clean result, not
  from a second layout with a wider pointer-table channel.
- The count of hold cells depends on the router's repair, which pads more ends than miss; the kinds of path are
  taken from the cells next to each chain (scripts/hold_report.tcl), not from the timing paths.
