First whole sign-off run
========================

This is the first whole run of the sign-off command, on the layout built from a clean checkout of commit a9eb430
with `make handoff` (RTL of the freeze commit a3ddebc, CT_DEPTH 24), with five cores. It is the run that starts
closure: the verdict is not PASS, and every item that failed stands in signoff/pending with its figure.

Results by check
----------------

============== ========================================================================================
Check          Result
============== ========================================================================================
lock, design   pass
bench          pass, 16 of 16 items (twelve runs)
gatesim        pass, every run on the synthesized and the final netlist from random starts and all ones
coverage       pass
size           pass
structure      pass, with the lockup latch, reg_wdata[11:8] and m_axi_rlast listed
equiv, rtl     pass, with scan held off and the scan outputs left out
crossings      fails reset/rst_core_n (below), the other five items pass
placement      pass
macros         pass
grid           pass
antenna        pass (the kit has no antenna rules)
routing        pass, no marker, open or short
parasitics     pass
electrical     pass
slack          pass, 42 of 42 items: setup +21.2 ps at SS, hold +1.9 ps at FF (worst of both modes)
corners        pass
power          pass
ir             fails: 13.89% on VDD and 16.84% on VSS, against 3%
lvs            pass (macros as black boxes; ASAP7 has no device extraction)
clocks         pass
sdc            pass
constrained    pass
exceptions     pass
============== ========================================================================================

drc passes (no rule beyond a stock block's), mutants pass (2 of 2 items) and goals pass (1.00 and 0.490 line per
cycle). The run ended with this verdict line:

::

   SIGNOFF FAIL awsb (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid,
   routing, antenna, power, drc, lvs, parasitics, clocks, electrical, sdc, constrained, exceptions; open:
   crossings, ir, record

Every check listed as failed there failed only on a row of the pending list that the run was started with, for a
check that then passed ("nothing fails under the pending row"). Those rows are removed, so with the committed list
the run's misses are crossings, ir and record, each pending with its figure.

Failing items
-------------

::

   OPEN  ir  drop/VDD: 13.89 % (at most 3), 97.2 mV at u_ptr_table.u_lower.u_macro (194.868, 126.288)
   OPEN  ir  drop/VSS: 16.844 % (at most 3), 118 mV at u_ptr_table.u_upper.u_macro (209.228, 126.288)
   OPEN  crossings  reset/rst_core_n: rst_cfg_n to u_reg_cdc.cfg_req: stage 1 of 2 (u_reg_cdc.cfg_req)
         must feed one flip-flop of its own clock and nothing else ... and 4454 more

- IR drop. The worst points are the two pointer-table register files in the band between the macro rows, fed at
  points every 50 um on the M9 straps. Their M4 supply pins reach M9 only through the flow's own via stacks, which
  stand between the reserved M6/M7 tracks, and there are too few of them over these small macros. The fix is more
  stacks over each band macro, or M5/M6 rings around it tied to the straps, and a run of the drop at the grid stage
  before routing.
- Reset crossing. The reset synchronizers' scan bypass mux (scan_mode ? pin : synchronized) was merged by
  synthesis into the first gate of its loads, an OA222 with a consensus term in which the raw pin is not blocked
  by scan_mode = 0. The check therefore sees the raw reset pins reach 4,457 flops beyond their chains. The fix is to
  keep the bypass mux as a cell of its own (an instantiated and kept cell in the wrapper), which is an RTL change
  after the freeze with this report as its reason.

The project's own checks on the same layout: wires on reserved M6/M7 tracks 0, clock-trunk shapes below M6 3
(0.312 um, pending row rules); clock tree at SS 270.4 ps insertion and 33.1 ps skew (TT 212.3 and 28.2); SLVT 9.8%
of 121,639 cells; utilization 47.6% on a 353.808 x 252.720 um outline; twelve scan chains of 1,729 and 1,730 flops
shifted end to end in the final netlist.
