Where the time goes at 833 ps (speed-01)
========================================

Before any change for the 1.2 GHz grade we timed release 1.3's routed layout with clk_core at 833 ps, and ran the
unchanged RTL through the flow with the faster constraints. Everything else stayed as in release 1.3: the corner
(SS, 0.63 V, 100 C), 5% OCV, 27 ps of setup uncertainty and the port delays in ps. ``scripts/path_list.tcl`` lists
the worst path to every endpoint below a bound, with its logic levels and its cell and wire delay, and
``scripts/path_groups.py`` groups the endpoints by kind. Wire share is the wire delay over the data path's cell and
wire delay, summed over the group.

Release 1.3's layout at 833 ps
------------------------------

The layout of signoff-08 (commit c45c757), open extractor with cut resistances as in its sign-off, func at SS.
Eight endpoints fail, all of them clock-gate enables fed by an AXI input. Every other group is met, and the table
lists each group's worst end down to +150 ps.

================================ ======== ===== ======= ===== ==========================================
Group                            Worst    Ends  Levels  Wire  Worst end
================================ ======== ===== ======= ===== ==========================================
Port input to clock-gate enable  -21.5    8     3-6     18%   u_drain.g_skid[1].u_gate (m_axi_wready)
Register to port output          +0.7     909   2-11    12%   m_axi_arvalid (from the reset synchronizer)
Port input to register           +3.5     1171  1-11    20%   u_read.mq_count[2] (m_axi_arready)
Allocator                        +5.4     99    10-22   2%    u_alloc.g_bank[0].cand_line[2]
Replay                           +11.4    54    14-25   1%    u_replay.q_higher
SRAM macro inputs and outputs    +22.1    53    8-18    8%    pointer table u_lower read enable
Commit and drain control         +29.0    709   5-25    5%    u_drain.m_axi_awaddr_n[34]
Conflict table                   +54.9    143   8-20    5%    u_conflict.second_slot[3]
CRC trees                        +60.9    37    6-18    6%    u_drain.hd_check_n[26]
================================ ======== ===== ======= ===== ==========================================

The failing ends, with the port that feeds each::

    -21.5  m_axi_wready   u_drain.g_skid[1].u_gate.u_icg/ENA   5 levels  118.0 ps cells  19.1 ps wire
    -18.8  m_axi_wready   u_drain.g_skid[0].u_gate.u_icg/ENA   5         115.0           18.9
    -14.9  m_axi_rvalid   u_read.u_r_gate.u_icg/ENA            3          67.1           26.9
    -14.9  m_axi_bvalid   u_drain.u_bresp_gate.u_icg/ENA       4         107.3           35.1
    -14.0  m_axi_arready  u_read.u_ar_gate.u_icg/ENA           6         103.0           27.9
     -8.5  m_axi_wready   u_drain.u_w_gate.u_icg/ENA           3          95.7           19.9
     -2.4  m_axi_awready  u_drain.u_aw_skid_gate.u_icg/ENA     4         106.5           14.2
     -0.5  m_axi_awready  u_drain.u_aw_gate.u_icg/ENA          5         108.5           13.6

The R hold register's gate shows why sizing cannot close this group. The port delay counts from the registers'
mean clock arrival (302.5 ps), but the gate's own clock pin sees the edge at 129.4 ps, and its latch wants 51.5 ps
of setup::

    500.00  802.53 ^ input external delay
     2.33  804.86 ^ m_axi_rvalid (in)
    14.74  819.60 ^ input13411/Y (BUFx6f_ASAP7_75t_SL)
    27.31  846.91 ^ _111392_/Y (AND2x6_ASAP7_75t_SL)
    36.30  883.20 ^ rebuffer17095/Y (BUFx12f_ASAP7_75t_SL)
    15.69  898.89 ^ u_read.u_r_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     3.13  962.44 ^ u_read.u_r_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   -27.00  935.44   clock uncertainty
   -51.48  883.96   library setup time
           -14.93   slack (VIOLATED)

That leaves 82 ps from the port to the enable, for a buffer, an AND and the wire from the east edge.

The unchanged RTL through the flow at 833 ps
--------------------------------------------

Synthesis, placement, tree, routing and the repair passes of release 1.3's flow, with clk_core at 833 ps (flow of
commit 578f4b1, the router's own extraction after routing). Failing ends by stage:

================================ ============== ============== ============== ==============
Group                            Placed         Tree built     Routed         Repaired
================================ ============== ============== ============== ==============
Port input to clock-gate enable  met            -59.2 (10)     -41.4 (7)      -40.4 (6)
Pointer-table read enable        met            -36.8 (4)      -28.6 (2)      -28.6 (2)
Pointer-table half select        met            -25.0 (1)      -14.7 (1)      -14.7 (1)
Port input to register           -10.3 (1)      -33.4 (16)     -7.9 (1)       -7.3 (1)
Register to port output          met            -10.5 (2)      +1.6           +2.0
Allocator                        +15.2          +20.9          +3.3           +3.0
================================ ============== ============== ============== ==============

Worst setup slack at SS: -10.3 ps placed, -61.9 ps after the tree, -37.8 ps routed and -37.6 ps after the repair
passes (TNS -156.8 ps). The placement has ideal clocks, so the gate enables only appear once the tree gives the
gates their early clock, which the tree adds for every gate (40 to 60 ps of the group's miss after routing). The
pointer-table read runs from the read lookup's stage 2 (r2_cover and visible) through the slot encoder and the
three-operand adder 3w + word into the macro's read enable and the half-select register (17 to 18 levels, 2% wire).
The port-to-register paths run from m_axi_arready through the AR valid and the miss and tag queue counters (10
levels). No group has more than 20% of its delay in wire, and no failing path crosses the pointer-table band or the
die, so the wider pointer-table channel was not tried.

What follows
------------

The fixes follow the list (doc/plan.rst, Speed grade at 1.2 GHz): the AXI inputs leave the clock-gate enables and
select hold multiplexers (S-1), the next state behind m_axi_arready and m_axi_wready is computed for both values of
the input (S-2), and the pointer-table address and half select come from the one-hot hit vector (S-3). The
allocator's search is left to sizing and SLVT.
