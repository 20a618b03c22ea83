Reset bypass cells and register access across a core reset
===========================================================

Two faults made the frozen RTL change once, together, so that the netlist changed once.

Reset crossing (signoff-01)
---------------------------

signoff-01's crossing check failed reset/rst_core_n: the raw reset pins reached 4,457 flops past their
synchronizers, for example::

    fail reset/rst_core_n: rst_cfg_n to u_reg_cdc.cfg_req: stage 1 of 2 (u_reg_cdc.cfg_req) must feed one
    flip-flop of its own clock and nothing else ... and 4454 more

Synthesis had folded the scan_mode bypass mux of awsb_reset_sync into the first gate of each load, so no single
point remained where scan_mode = 0 blocks the raw reset. The bypass is now an INVx1 and an AO22x1 of the kit inside
the wrapper, kept by synthesis (set_dont_touch on the two synchronizer instances) and by the layout (set_dont_touch
after linking). After the change the crossing and structure checks pass on the layout of the new netlist, with
every crossing item passing.

Review finding RTL-3
--------------------

A core reset that cut a register access short after the core had performed it let the core perform it again on the
reset register file, and a request made during a core reset was performed after it, so an enable write caught by
a core reset could start replay with the reset LOG_BASE and LOG_K. The interface now gives one outcome: a request
pending in a core reset is acknowledged after release without effect and reads 0, and an access performed before
the reset is acknowledged once and never repeated. In awsb_reg_cdc the request synchronizer, core_ack and a new
stale flag keep their state through a core reset.

The resets run sweeps a core reset over every clk_core cycle of a write, a read and an enable write (101 offsets),
checks an access in the first cfg_clk cycle after each reset ends, and a 150-cycle reset after a performed access.
Against the old crossing it fails, for example::

    ERROR cycle 45433 test resets: enable write cut by a core reset at 0: STATUS reads 00000002 after it

The bench also showed that the interface's acknowledge bound missed the cfg reset synchronizer (review RTL-4): a
first access after a cfg reset took 9 cfg_clk cycles against 8. The interface now bounds it at 8 cycles after
reg_req or 10 after rst_cfg_n rises.

Figures
-------

================================ ================== ==================
Figure                           Before (a3ddebc)   After (12f2c19)
================================ ================== ==================
Synthesized cells, with macros   91,929             91,991
Registers                        20,760             20,761
Crossing check                   fails, 4,457 flops passes
Bench runs passing               12 of 12           12 of 12
Resets run length                85,563 cycles      163,893 cycles
Mutant check                     passes             passes (2 of 2 items)
================================ ================== ==================
