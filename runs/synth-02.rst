Reset gating at the ports
=========================

The second synthesis took the RTL after two changes: awsb_reset_sync now ANDs its output with the raw reset, so
that a reset takes effect before the next clock edge, and several outputs (reg_ack, the AXI valids and readies)
are ANDed with a reset after their register. The run misses the clock by a wide margin, on a path that no
netlist can meet:

::

   Endpoint reg_ack, slack -4148.4478
   Startpoint rst_cfg_n
     6.7760     6.7760 ^  rst_cfg_n (port)
    50.6716    57.4476 ^  _139504_/C -> Y (AND3x2_ASAP7_75t_SL) reg_ack
            -4091.0002   required

The reset input is bounded by one clk_core period (909 ps), and reg_ack keeps its 5 ns output budget, so the
required time is 909 - 5000 ps. By the layout estimate the same gating also leaves the AXI outputs 57 ps short
from rst_core_n.

============================= ========== ==========
Figure                        synth-01   synth-02
============================= ========== ==========
Cells                         93,991     97,228
Registers                     22,661     21,686
Area, all cells (um2)         38,138     38,097
SLVT share                    6.07%      4.94%
Worst slack, plain timer (ps) -226       -4,148
Total negative slack (ns)     -80.8      -8.6
============================= ========== ==========

Neither constraint is relaxed. The output ports must leave a register, as the interface requires. The earlier
synchronizer already dropped rst_n at once, since its two flops clear asynchronously, so every output register
cleared at the next edge, which is what the interface asks of a reset. The crossing check on the first
floorplan of this RTL also fails the reset scheme, because the raw resets now reach 4,917 flops beyond their
synchronizer chains.

The equivalence check proved this netlist equal to the RTL in 51 s.
