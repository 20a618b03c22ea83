Clock gating, complement registers and in-range reads (release 1.1)
====================================================================

The RTL of release 1.0 changed for area and power, with the same function, ports and outline. The reason is the
register report of the release 1.0 netlist (``make register-report`` on the synthesis of 30f57d1, CT_DEPTH 24):
20,761 flops, 12,788 of them with a cell in front of D that takes the flop's own output, only 13 clock gates over
28.5% of the flops, and 15,982 inverters behind a flop's QN.

.. list-table:: Registers by unit, release 1.0
   :header-rows: 1

   * - Unit
     - Flops
     - Hold multiplexer
     - Behind a gate
     - Gates
     - QN inverters
   * - drain
     - 5,817
     - 2,737
     - 2,721
     - 7
     - 4,512
   * - read
     - 3,567
     - 852
     - 2,605
     - 5
     - 1,946
   * - conflict table
     - 3,306
     - 3,054
     - 0
     - 0
     - 3,142
   * - ingress
     - 3,116
     - 2,497
     - 594
     - 1
     - 2,960
   * - allocator
     - 1,422
     - 241
     - 0
     - 0
     - 370
   * - bank steering
     - 1,062
     - 1,060
     - 0
     - 0
     - 1,062
   * - commit, log staging, replay
     - 914, 852, 459
     - 860, 850, 400
     - 0
     - 0
     - 895, 400, 449
   * - registers, crossing
     - 130, 111
     - 129, 107
     - 0
     - 0
     - 131, 110
   * - Total
     - 20,761
     - 12,788
     - 5,920
     - 13
     - 15,982

What changed
------------

- Clock gates. Every register group of 8 bits or more that loads under one enable sits behind awsb_clock_gate, with
  no hold multiplexer: 296 gates over 92.3% of the flops (doc/plan.rst, Clock gating). Registers that loaded in
  every cycle now load only while their stage is valid, with an assertion each.
- Complement registers. Where every load of a register can take the complement, the register stores it, so that
  QN gives the true value: the AXI AW, W and AR registers and the read response (the ports are driven from QN), the
  drain's planner, header and C stage, the read path's R1, R3 and R5, the conflict table's entry ranges and stage-2
  overlap bits, and the ingress data and header fields from I1 to I4 (alternate polarity stage by stage).
- Reads in range. The five reads that synthesis warned could pass the end of an array (SV-276) now stay in range by
  construction: the allocator's release field stops at 5 and reads a view padded to 8 fields, the slot's line
  count and the commit head's tag are AND-OR selections by a one-hot code, the drain's rewrite and home-planner
  reads go through one-hot picks or a compare per slot, and the read path's pointer word is padded to 80 bits. The
  synthesis log has no SV-276.
- Macro accesses. A read hit on a failed write no longer reads the pointer table or a bank (its data is undefined
  with rd_rsp_err), and the drain asks for no log or pointer-table read in reset or after a fatal error. Each
  macro read has an assertion that its data is captured.

After the change
----------------

.. list-table:: Registers by unit, release 1.1 (synthesis of the release 1.1 RTL, CT_DEPTH 24)
   :header-rows: 1

   * - Unit
     - Flops
     - Hold multiplexer
     - Behind a gate
     - Gates
     - QN inverters
   * - drain
     - 5,818
     - 272
     - 5,493
     - 93
     - 1,345
   * - read
     - 3,568
     - 16
     - 3,532
     - 25
     - 269
   * - conflict table
     - 3,306
     - 635
     - 3,146
     - 50
     - 2,414
   * - ingress
     - 3,118
     - 6
     - 3,092
     - 11
     - 679
   * - allocator
     - 1,422
     - 950
     - 1,190
     - 43
     - 1,116
   * - bank steering
     - 1,062
     - 4
     - 1,056
     - 9
     - 724
   * - commit, log staging, replay
     - 914, 852, 459
     - 624, 6, 57
     - 252, 845, 440
     - 27, 25, 8
     - 585, 84, 311
   * - registers, crossing
     - 130, 111
     - 102, 107
     - 124, 0
     - 5, 0
     - 129, 110
   * - Total
     - 20,765
     - 2,780
     - 19,170
     - 296
     - 7,771

The report counts any cell in front of D that reads the flop's own output. Most of what it still counts is function,
not a hold: the free map's set and clear (allocator), the dependence rows' column clear (conflict table), counters'
increments and the commit order queue, whose 6-bit entries are below the 8-bit group size.

Synthesis gives 72,092 cells at CT_DEPTH 24 (93,024 for release 1.0). The checks of the change: the locked
testbench (16 of 16 in the sign-off's bench check, FIGUREs unchanged: ingress 1.00, drain 0.4901, overlap 0.4248),
every simulator run with its assertions, the four-state check, the unit benches, coverage (97.8% lines, 97.2%
branches) and mutants (28 of 30, 15 of 20, seven survivors listed in runs/release-1.1.rst), and a lockstep comparison
with release 1.0 at the ports (review CG-4).

Inverters that remain
---------------------

Of the 7,771 inverters behind QN in the release 1.1 netlist, most feed logic that needs both polarities of the
bit: the range compares of the conflict table (synthesis builds the equality compares from AO gates that take both
polarities, so storing the entries inverted moved the inverter and did not remove it), the CRC trees, the free map,
the header CRC. Others sit where loads are mixed: d_data loads both the skid buffer and the W register one stage
apart, r_data feeds both replay and the response, r0_addr also feeds the conflict table. Synthesis itself keeps
every register's polarity as the RTL writes it (the same netlist came out with and without its same-polarity
setting, and with its register policy free it still stored no complement to save an inverter), so the recovery is
in the RTL, where the sign-off's two comparisons pair every register with the polarity that the RTL gives it.
