First synthesis
===============

This is the first synthesis of the complete RTL, at CT_DEPTH 32 with the SS libraries (0.63 V, 100 C) of the
LVT and SLVT flavours and the functional constraints. The run finished, and its own self-check proved every
step but four of 387,988 logic points, which it simulated.

Results
-------

========================================== ==================
Figure                                     Value
========================================== ==================
Cells (macros included)                    93,991
Registers                                  22,661
Area, all cells (um2)                      38,138
Area, the 23 macros (um2)                  24,125
Area, standard cells (um2)                 14,013
Inverters and buffers                      18,949
SLVT share of cells                        6.07%
Slack by the layout estimate (ps)          +1
Worst slack, ideal clocks, no repair (ps)  -226
Total negative slack, same timing (ns)     -80.8
========================================== ==================

Registers by unit, from their instance names (combinational cells carry no unit name in the flat netlist):

============== =========
Unit           Registers
============== =========
u_drain        7,554
u_ingress      3,701
u_conflict     3,570
u_read         3,567
u_alloc        1,419
u_banks        1,062
u_commit       1,036
u_replay       371
u_log_stage    136
u_regs         130
u_reg_cdc      110
============== =========

Timing
------

Synthesis meets the clock by its estimate of the layout, which buffers the wide nets, with 1 ps to spare. The
plain timer, with ideal clocks and wire loads by fan-out alone, reads -226 ps. Its worst path runs from the drain's
request flag to the allocator's candidates, through a net of 34 loads and a BUFx24 with 207:

::

   u_drain.rq_valid$_SDFFE_PP0P_/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)     56.2
   _126136_/A -> Y (INVx1_ASAP7_75t_SL)          fanout 34           370.6
   _126137_/A -> Y (BUFx24_ASAP7_75t_L)          fanout 207          484.2
   ...
   arrival at u_alloc.cand_valid[2]$_SDFF_PP1_/D                     1090.3
   required                                                           863.9
   slack (violated)                                                  -226.3

The early sign-off run on this netlist passed its sdc, constrained and exceptions checks in both modes, with
53,069 timed endpoints.

Findings
--------

- The netlist holds nearly twice the planned cells. Registers take 22,661 of them, and 17,151 are INVx1 behind
  DFFHQN outputs, because flops keep the RTL's polarity for the equivalence check and the kit's DFFHQN has
  only an inverted output.
- Synthesis warns (SV-276) of five reads that can pass the end of an array of 40 or 60 entries, in
  awsb_alloc, awsb_commit, awsb_drain and awsb_read. Simulation gives x there and the netlist any value, so the
  comparison with the RTL may fail at those points.
- The 14 clock gates are the wrapper's RVT cell, which is the only RVT cell in the netlist.

Not checked: hold, placement and everything after it.
