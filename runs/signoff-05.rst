Whole run of commit 038c7e7
===========================

`make signoff SIGNOFF_ARGS="-j 12 --record"` from a clean checkout of commit 038c7e7, run alone on the machine.
Since signoff-04 (commit a8b0795) the ECO's FF passes repair hold with 3 ps in hand (commit 1d1777b), and the hold
row was taken out of signoff/pending (commit 038c7e7). The flow to GDS and the views took about 15 minutes, the
project's own checks about 5, and the sign-off command 71 minutes at -j 12.

Verdict: **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), and every own check passed, so make signoff exited 0. runs/signoff.csv holds the run's 18 recorded
figures.

Own checks (make signoff)
-------------------------

view_abstract, view_timing, view_sdc_func, view_sdc_shift, rules, clock_tree, scan_shift, xcheck, vt_mix and
floorplan passed.

- Rule script (scripts/check_rules.tcl on build/flow/final.odb): 0 shapes on reserved tracks; 0 clock-trunk shapes
  below M6 outside pin via stacks, on 127 trunk nets.
- Clock tree (scripts/clock_report.tcl) at SS: clk_core insertion 285.5 ps, skew 47.4 ps, worst sink slew 56.3 ps;
  cfg_clk 118.9 ps, 7.8 ps. TT: 220.8 ps, 36.8 ps; FF: 189.9 ps, 34.1 ps. The ECO does not touch the tree, so these
  equal signoff-04.
- Vt mix: 8.37% SLVT of 117,482 cells. Floorplan: 47.3% of the core, 353.808 x 252.720 um, aspect 1.400, pins
  west 1,172, east 1,200, south 105; 12 chains of 1,729 to 1,730 flops.
- Scan shift through all 12 chains (20,757 flops, 1,986 shift cycles); four-state check: 729 clk_core and 62
  cfg_clk samples.
- Abstract: 0 of 988 M6 and 0 of 1,382 M7 reserved tracks obstructed, 0 shapes below M8 in the keep-out; the views
  agree with the block's own timing at 18 ports within 2 ps.

Sign-off figures
----------------

=============================== ===========================================================================
Figure                          Value
=============================== ===========================================================================
Setup slack (func)              +29.8 ps at SS (m_axi_rvalid to u_read.r_data[213]), +120.7 TT, +168.7 FF
Setup slack (shift)             +4.16 ns at SS
Hold slack (both modes)         +20.9 ps at SS, +11.1 ps at TT, +5.9 ps at FF (u_read.g_buffer[2] scan link)
Output hold, FF                 +37.7 ps (m_axi_wdata[363])
Static drop                     2.34% VDD (16.4 mV), 1.29% VSS, both at u_ptr_table.u_upper
Power (workload, TT)            265.9 mW, 229.2 mW of it in the macros
Clock (sign-off)                latency 252.5 ps at SS, skew 27.9 ps, slew 42.5 ps, port skew 13.9 ps
Die, core, utilization          353.808 x 252.720 um (89,414 um2), core 86,813 um2, 47.3%
Placed cells, cell area         105,847, 16,065 um2 (hold cells in the netlist: 1,559)
Synthesized cells               93,024 (92,867 without buffers and ties; 20,761 registers)
Wire length, vias               1.50 m, 1,265,413; no router marker, no short, no open
Mutants                         2 of 2 items; survivors 1, 96 and 105 as before
Drain, ingress rates            0.490 and 1.00 line per cycle
=============================== ===========================================================================

Against signoff-04, the 3 ps hold margin at FF raised the placed cells by 930 (104,917 -> 105,847; cell area
15,997 -> 16,065 um2; 1,559 hold cells in the final netlist, where signoff-04 had about 700), took the worst FF hold from -0.9 ps on m_axi_rdata[453] to +5.9 ps, and cost 4.2 ps of
setup at SS (+34.0 -> +29.8 ps). The worst hold is now inside the block on a scan link, not at a port.

Notes the command printed: the SRAM views are typical only, so paths through them, power and drop are estimates;
the DRC deck ran on 188 of 936 windows; equivalence and the RTL comparison hold scan off, and 32 of 66,358 compare
points of the RTL comparison rest on 20,000 random cycles, not a proof; the crossings check lists rst_core_n with
its reason, not verified.
