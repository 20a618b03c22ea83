Clock tree balanced, trunks on M6 and M7
========================================

This run took the RTL of the one-word log staging through the reworked clock-tree, routing and ECO stages, on
the 1.4:1 outline (die 353.808 x 252.720 um). It decided the tree structure and the ECO passes that the final
layout uses.

Cause and fix
-------------

In route-01 the macro clock pins were taken off before the tree was built and hung afterwards on a buffer of their
own beside a leaf buffer, which put them one stage late (about 423 ps against 189 ps at the flops). The tree
builder balances them itself when they stay on the register tree, so that code is gone. The tree is now built of
SLVT buffers (BUFx12, BUFx16f and a BUFx24 root) with two free sites beside each. Hold repair had padded every
narrowly met endpoint; with the HB delay cells and a small negative margin it adds far fewer cells.

The double-spacing rule on the trunks produced offset via stacks below M6, and the detailed router kept to its
guides in spite of the global router's clock layer range (981 trunk shapes below M6). The trunk nets, including
the nets into clock gates, now get the M6 to M7 range per net, and the rule is dropped. An M5 blockage over each
macro's pin column during routing keeps vias off the macros' M4 supply rails, where the route had stuck at about
130 violations.

With several corners loaded the port delays took the wrong reference pin at FF (+3.5 ps in the flow against
-1.3 ps at sign-off), so the ECO runs four passes of its own: both corners, FF alone, and shift at SS and at FF.

Figures
-------

==================================== ========== ==========
Figure                               route-01   route-02
==================================== ========== ==========
clk_core insertion at SS (ps)        about 423  279.2
clk_core skew at SS (ps)             229.4      45.5
Worst clock slew at a sink, SS (ps)  n/a        56.2
Hold buffers                         14,688     5,770
Setup WNS after ECO at SS (ps)       +24.6      +14.3
Hold WNS after ECO (ps)              +4.8       +3.5
Router DRC markers                   0          0
Wire length (m)                      1.54       1.54
Wires on reserved M6/M7 tracks       not run    0
Clock trunk shapes below M6          not run    4 (0.156 um)
==================================== ========== ==========

The clock figures come from scripts/clock_report.tcl on the extracted final layout: TT 220.1 ps and 33.9 ps, FF
188.9 ps and 29.1 ps. Sign-off timing of this layout met setup and hold in both modes at every corner (setup +28.4
ps at SS, hold +3.0 ps at FF), and found eight pins over the 0.32 ns slew limit at SS (worst 0.348 ns, behind an
input buffer that the FF pass had resized into a delay cell) and four unread reg_wdata ports with partial
parasitics. The ECO was changed for both and those passes were run again, but not the finish and sign-off.

What is open
------------

- The four trunk shapes below M6 are M5 landing pads of two via stacks on one trunk net, about 6 nm beyond the
  rule script's stack reach of 0.1 um, because the nearest free M6 track above the pin was taken.
- Most of the hold buffers sit on scan links (Q to SI) between flops under different leaf buffers. Stitching the
  chains by leaf cluster after the tree would remove them.
- The router reports 12 violations inside cells that it does not count as markers.
