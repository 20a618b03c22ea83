Sign-off of the 1.2 GHz grade with S-6 (signoff-10)
===================================================

``make signoff FLOW_THREADS=4 LATE_THREADS=6 SIGNOFF_ARGS="-j 12 --record"`` ran in a clean checkout of commit
c4950cf, 111 minutes from the RTL to the verdict. The flow, the views and every own check ran, then the sign-off
with clk_core at 833 ps. The sign-off gave SIGNOFF PASS with 28 checks passed and wrote its figures to
runs/signoff.csv. Of the own checks, all passed but the bound on hold delay cells::

    PASS  slack        42 of 42 items passed, 1138 s
    PASS  power        4 of 4 items passed, 1506 s
    PASS  ir           2 of 2 items passed, 2510 s
    PASS  drc          3 of 3 items passed, 2864 s
    PASS  clocks       16 of 16 items passed, 4381 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS awsb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  cell_power
    FAIL  hold_cells (see build/own_checks/hold_cells.log)
    hold delay cells 3293, at most 2200

The other sign-off checks (size, structure, design, placement, bench, grid, coverage, crossings, frozen, equiv,
mutants, lvs, parasitics, electrical, corners, macros, gatesim, routing, rtl, exceptions, constrained, sdc) passed.
Lock is not applicable outside the project's own folder, and the kit has no antenna rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-09 (098f899)
     - signoff-10 (c4950cf)
   * - Setup at SS, TT, FF (func)
     - -4.4, +65.4, +107.3 ps
     - +27.2, +112.1, +142.8 ps
   * - Worst setup end at SS
     - m_axi_rvalid, R gate
     - rd_rsp_ready, response-buffer gate 0
   * - Hold at SS, TT, FF (both modes)
     - +17.2, +8.7, +2.2 ps
     - +7.8, +7.6, +3.2 ps
   * - Shift setup at SS
     - +4.21 ns
     - +4.12 ns
   * - Static drop, worst rail
     - 2.22% (15.5 mV)
     - 2.22% (15.5 mV), VSS 1.85%
   * - Standard-cell power at the workload
     - 17.01 mW
     - 17.37 mW (clock 5.28, registers 6.92, logic 5.17)
   * - Total power at the workload
     - 253.2 mW
     - 253.6 mW
   * - Placed cells (goal 91,000)
     - 89,582
     - 84,383
   * - Hold delay cells (bound 2,200)
     - 1,696
     - 3,293
   * - Synthesized cells
     - 75,730
     - 68,738
   * - Cell area
     - 14,921 um2
     - 14,435 um2
   * - SLVT share
     - 12.33% of 101,035
     - 11.41% of 95,836
   * - Skew and insertion at SS
     - 48.2, 331.3 ps
     - 54.9, 310.4 ps
   * - Skew at FF
     - 35.2 ps
     - 48.7 ps
   * - Clock gates' worst enable (our timer)
     - -14.3 ps
     - +26.0 ps (response-buffer gates)
   * - Utilization, global placement, final
     - 46.9%, 47.6%
     - 46.1%, 47.0%
   * - Mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Lockstep
     - 154 of 156
     - 161 of 161

The own clock-gate check reads the views' parasitics, which now come from the open extractor with the platform's
cut resistances. It reads the response-buffer gates at +26.0 ps where the sign-off reads +27.2 ps, a gap of
1.2 ps (on 098f899's layout, -3.2 ps against -4.42 ps once the constraints were read after the parasitics).

The mutant survivors are release 1.3's two (the allocator's spare-ready term and bit 2 of replay's scan count,
runs/mutants-01.rst) and the second reset synchronizer's first stage without its reset (runs/mutants-02.rst). The
AW skid's survivor of signoff-09 is gone with the AW skid.

Hold delay cells
----------------

The bound of 2,200 is missed by 1,093 cells. Every layout of the S-6 RTL gave about the same count (3,487 on
7e956e0's, 3,564 on 5e643cf's, 3,293 here), where 098f899 gave 1,696. By the kind of path, the copies from register
to register went from 1,064 to 1,605 cells and the SRAM inputs from 357 to 807, and the new storage itself adds
little (r_data 110, the W entries 26). The tree's skew at FF rose from 35.2 to 48.7 ps, with the registers' mean
arrival 22 ps earlier and the data SRAMs' clock pins about 5 ps behind the registers where they had been level.
Two trials on this build's placement did not close it: a tighter skew target (25 ps) added cells at the tree,
and a hold margin of -5 ps at the tree and at global routing, which leaves the small misses to the repair on
extracted parasitics, saved about 600 cells before the last repair passes. The bound stands in tb/pending.
