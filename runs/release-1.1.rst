Release 1.1 (commit 9cb62c8)
============================

Release commit: 9cb62c8. The layout was built at commit 6af2046 by ``make signoff SIGNOFF_ARGS="-j 12 --record"``
in a clean checkout (run signoff-06, SIGNOFF PASS with every own check). The commits from 6af2046 to 9cb62c8
change only documents, run records, the pictures, runs/signoff.csv (the figures of signoff-06), signoff/pending
(one own-key row, floorplan_placed) and CI's floorplan step; none of them is an input of the flow, so the build of
6af2046 is the build of 9cb62c8. The same checkout was then moved to 9cb62c8 and the release run made on that build:

1. ``make signoff SIGNOFF_ARGS="-j 12 --record"`` at 6af2046 (signoff-06.rst).
2. ``signoff run signoff/awsb.toml --release -j 12 --out build/signoff/release`` at 9cb62c8, on the build of step 1.

Release run
-----------

Verdict: **SIGNOFF PASS** with the release bars applied (report: release true, no check left unrun), exit 0,
after 48 minutes at -j 12. 30 checks passed, the record check among them (20 of 20 figures within 2% of
runs/signoff.csv); antenna (the kit has no antenna rules), rebuilt (no rebuilt view listed), levels (no hardened
block) and faults (no fault listed) were not applicable. signoff/pending holds one row under the project's own key
floorplan_placed, which the command does not judge; nothing of the command was open.

::

    PASS  frozen       4 of 4 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  slack        42 of 42 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2137 s
    PASS  clocks       16 of 16 items passed, 2880 s
    PASS  sdc          21 of 21 items passed, 2884 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff-06: setup +19.2 ps and hold +6.7 ps (FF) in the worst mode and corner, 2.31%
drop, 89,088 placed cells, 45.9% utilization, 244.4 mW. The notes it printed are those of signoff-06.rst.

What changed against release 1.0
--------------------------------

- Clock gating: 296 gates through awsb_clock_gate hold 19,170 of 20,765 flops (92.3%, 28.5% in 1.0). The smallest
  gated group is 8 bits: an ICGx1 with its padding takes 20 sites and an AO32x1 hold multiplexer with its padding
  10, so a gate pays in area from two bits, but each gate adds a branch to the tree and an enable that must arrive
  60 to 160 ps ahead of its flops' clock (doc/plan.rst, Clock gating). The worst enable slack at SS is +13.3 ps
  (u_drain.u_w_gate, from m_axi_wready), then +20.3 ps (u_read.u_r_gate, from m_axi_rvalid) and +38.2 ps (the
  port register I1); every class is in build/flow/reports/clock_gates_SS.rpt (``make gate-report``).
- Complement registers where every load can take them, and reads in range by construction (rtl-02.rst).
- Inverters behind QN: 15,982 to 7,771. What the rest feed (register report, --groups): logic that needs both
  polarities of the bit (range compares, CRC trees, free map, header CRC), and registers with mixed loads (d_data,
  r_data, r0_addr). Synthesis itself stores no complement to save an inverter (tried with its polarity setting off
  and its register policy free), so the recovery is in the RTL.
- Hold buffers and the tree, at each corner:

  .. list-table::
     :header-rows: 1

     * - Figure
       - Release 1.0
       - Release 1.1
     * - Hold buffers
       - 1,559
       - 4,319
     * - Clock buffers, clock gates
       - 578, 13
       - 1,036, 296
     * - clk_core insertion, skew at SS
       - 285.5 ps, 47.4 ps
       - 311.5 ps, 56.0 ps
     * - at TT
       - 220.8 ps, 36.8 ps
       - 243.4 ps, 42.8 ps
     * - at FF
       - 189.9 ps, 34.1 ps
       - 209.7 ps, 38.2 ps

  The hold multiplexers that the gates removed delayed every direct register-to-register copy; copies between two
  gated branches now need delay cells at FF. Of 3,456 delay chains, 2,744 end at a D pin, most on 512-bit copies
  (the drain's skid entries from the D stage 504, ingress I3 from I2 476, the drain's D stage 428, the R hold
  register from m_axi_rdata 256, I2 from I1 244), and 80 on scan links. Each gate with more than a few flops has a
  subtree of its own, so the tree grew by 458 buffers and its latest arrival by 26 ps at SS. The integration notes
  give the new arrivals, to which the chip rebalances.
- Macro accesses at the workload (``make macro-access``): the same reads and writes per cycle as release 1.0
  (banks 1.275 and 0.636, CRC SRAMs 0.318 and 0.159, pointer table 0.098 and 0.032, log staging 0.025 and 0.013,
  summed over each kind), and no read whose data is not captured. A read hit on a failed write no longer reads the
  pointer table or a bank (11 reads of each fewer in the faults run).
- Pins and outline: the frozen check passes against release 1.0's pins DEF, and the abstract LEF equals release
  1.0's in size, pins, pin shapes and obstructions (scripts/lef_diff.py on both views).
- Conflict-table depth: 72,092, 78,895 and 85,697 synthesized cells at CT_DEPTH 24, 32 and 40 (synth-03.rst).

Mutants that survive
--------------------

The testbench is locked for this release, so no test changed; each survivor gets its better test in the next job
that may change the bench. The analysis is by reasoning on the RTL, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Analysis
   * - u_drain.rt_home stuck at 1, stuck at 0 (awsb_drain.sv:976)
     - The home flag of a bank read that waits in the request tail. It reaches only the fatal condition of a
       re-check failure in a home burst (d_home). The faults run flips bank bits before home reads, but never
       while the request tail holds a beat. A test that stalls the bank reads during a faulty home burst catches
       it.
   * - spare_ready term stuck at 1 (awsb_alloc.sv:225)
     - The spare candidate of a bank is taken as ready in the cycle its bank is selected. It changes which free
       line a write gets, which the ports do not show, unless the line is handed out twice; the bench's traffic did
       not reach that case. Not analysed to a conclusion.
   * - bank_sel[3] stuck at 1 in word_take (awsb_alloc.sv:161)
     - Bank 3's candidate word clears its free bit in every cycle, so bank 3 leaks lines. The bench never fills
       the banks, so the leak shows at no port. A run that fills all 1,024 lines catches it.
   * - u_replay.want_fits stuck at 1 (awsb_replay.sv:182)
     - Replay reads one more slot header past the last record, finds no valid record there and stops as before.
       The extra AR is at the port, but the bench does not count replay's reads. A check of replay's read count
       catches it.
   * - bit 2 of scan_seen's increment inverted (awsb_replay.sv:363)
     - The scan ends a few slots early or late. The bench's replays have no record in the last slots of the ring,
       so the outcome is the same. A replay with records that wrap the ring catches it.
   * - 'pf_next != pf_words' stuck at 1 in u_drain.pt_ren (awsb_drain.sv:507)
     - An extra pointer-table read whose data nothing uses (the release 1.0 survivor). The assertion
       a_pointer_read_used fails on it in every simulator run (random seeds 2 and 3), but the sign-off's bench is
       built without assertions.

Not checked, or left
--------------------

- Utilization at global placement: 44.8% against the floorplan check's 48 +- 3% (45.9% on the final layout, which
  passes). Release 1.1 keeps release 1.0's outline, so the recovered area lowers the utilization; the miss stands
  in signoff/pending (floorplan_placed).
- The valid-load assertions check the chain of valids only (review CG-4); the data rests on the testbench and on
  ``make lockstep``.
- 31 pairs of trunk pins still stand with meeting stack reaches after the spacing step (route-03.rst).
