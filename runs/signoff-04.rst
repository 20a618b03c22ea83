Whole run of commit a8b0795
===========================

`make signoff SIGNOFF_ARGS="-j 10 --record"` from a clean checkout of commit a8b0795 (the outline held at its frozen
size, the slew repair of the scan enable tree, trunks routed first). The flow, the views and all the project's own
checks ran and passed. The checkout was advanced to commit c792864, which only removes the rule script's row from
signoff/pending, before the own checks ran, since the final layout read 0 and 0.

The sign-off command of that make run was killed by the kernel's out-of-memory killer after 63 minutes, when a
release run and a slack check of another database ran beside it. The command was then run again alone on the same
layout, `signoff run signoff/awsb.toml --record -j 12`, at commit 8f5cd90, which adds the hold miss below to
signoff/pending. `--release` and `--record` cannot go in one run, and no release run was completed in this session.

Own checks (make signoff)
-------------------------

view_abstract, view_timing, view_sdc_func, view_sdc_shift, rules, clock_tree, scan_shift, xcheck, vt_mix and
floorplan passed.

- Rule script: 0 shapes on reserved tracks; 0 clock-trunk shapes below M6 on 127 trunk nets.
- Clock tree at SS: clk_core insertion 285.5 ps, skew 47.4 ps; cfg_clk 118.9 ps, 7.8 ps.
- Vt mix: 8.44% SLVT of 116,552 cells. Floorplan: 47.2%, 353.808 x 252.720 um, 12 chains of 1,729 to 1,730.
- Scan shift through all 12 chains (20,757 flops); four-state check: 729 clk_core and 62 cfg_clk samples.
- Abstract: 0 of 988 M6 and 0 of 1,382 M7 reserved tracks obstructed, 0 shapes below M8 in the keep-out.

Sign-off
--------

SIGNOFF OPEN: 27 checks passed, slack open (the row in signoff/pending), frozen, antenna, rebuilt, levels,
faults and record not applicable. runs/signoff.csv holds its 18 recorded figures.

The one miss::

    OPEN  slack        40 of 42 items passed
          fail hold/func/FF: -0.000905 ns (at least 0), m_axi_rdata[453] to u_read.r_data[453]$_DFFE_PP_/D;
          1 of 44103 endpoints miss

Our extraction read +1.5 ps on that path after the ECO's FF pass. The FF passes of the ECO now repair hold with a
3 ps margin (commit 1d1777b). Run again on this run's routed database, the FF pass added 861 hold buffers and read
+5.1 ps; the sign-off's slack check alone on that database (`--only slack`) passed all 42 items. That database came from a
rerun of one pass, not from the flow of one commit, so the fix still needs a whole run.

Figures
-------

=============================== =====================================================
Figure                          Value
=============================== =====================================================
Setup slack, worst (func, SS)   +34.0 ps; shift +4.16 ns
Hold slack                      -0.9 ps at FF (one endpoint), +13.0 ps at SS, +5.1 ps at TT
Static drop                     2.34% VDD, 1.29% VSS
Power (workload)                265.9 mW, 229.2 mW of it in the macros
Clock (sign-off)                latency 252.5 ps, skew 27.9 ps, slew 42.5 ps
Die, utilization                353.808 x 252.720 um (89,414 um2), 47.2%
Placed cells, cell area         104,917, 15,997 um2
Synthesized cells               93,024 (sign-off's count)
Wire length                     1.50 m, no router marker
Mutants, coverage               96.7% and 90% (control); 97.8% lines, 97.0% branches
Drain rate                      0.490 line per cycle
=============================== =====================================================

Every other check passed: lock, size, design, structure, bench, placement, coverage, crossings, grid, equiv, lvs,
gatesim, macros, electrical, parasitics, corners, rtl, power, mutants, ir, drc, routing, exceptions, clocks,
constrained, sdc and goals.
