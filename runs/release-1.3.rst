Release 1.3 (commit c45c757)
============================

Release 1.3 is release 1.2's routed database with one functional ECO. In release 1.2 each scan_out pin came straight
from its chain's last flop through an output buffer, so in func the twelve pins followed functional data and were
unknown after reset until a chain had been loaded, while the RTL drives them low. The ECO gates each pin with
scan_mode, as doc/interface.rst (Scan) now gives it, and the sign-off compares scan_out in func. The RTL,
constraints and flow scripts of release 1.2 are unchanged; the testbench and its checks changed.

The layout was built at commit 7518830 by ``make signoff`` in a clean checkout (run signoff-08), and the
release run was made on that build at the release commit c45c757:

1. ``make signoff FLOW_THREADS=4 LATE_THREADS=6 SIGNOFF_ARGS="-j 12 --record"`` at 7518830.
2. ``signoff run signoff/awsb_eco.toml --release -j 12 --out build/signoff/release`` at c45c757, on the build
   of step 1. The commits between the two change only documents, run records and the ``make handoff`` target
   (it called itself inside the ECO's folder), which ``make signoff`` does not use.

The ECO
-------

``make signoff`` first builds release 1.2 with its unchanged flow. Its final DEF must equal signoff-07's byte for
byte (``make eco-base``, SHA-256 e0d17d7db4f32758f5ab942bf95094aff1cb284c142cb9e002ff622654be3a8e), and it did.
eco/scan_out.tcl then works on build/flow/final.odb:

- For each chain it disconnects the old output buffer from the pin, and puts an AND2x2_ASAP7_75t_L (inputs: the
  old buffer and scan_mode) and a new buffer of the old buffer's kind between it and the pin. The sign-off wants a
  buffer on every port, which a first version with the gate on the pin broke (electrical, port_buffers, on the
  trial run); a second version put the gate ahead of the old buffer, which rerouted the chains' long last nets, and
  the router moved seven neighbouring nets in mid-die with them. The third keeps every long net.
- Each new cell goes into the nearest run of fill in the eight rows next to the south edge, two sites from any
  other cell and six from any clock cell, with all other cells locked around the legalizer, which moved none of
  them. 30 fill cells were taken out under the new cells, and the flow's own finishing stage filled the gaps again.
  At one site from the neighbours the legalizer found a padding fault, and at two sites without the clock margin
  the router rewrote the clk_core root buffer's pin wire (with the same shapes).
- Only the nets whose pins changed are routed again: the twelve scan_out nets, the twelve from the old buffers to
  the gates, the twelve from the gates to the new buffers, and scan_mode, which gains twelve loads (37 nets). The
  detailed route ended with 0 violations.
- eco/extract.tcl and eco/timing.tcl time the result on the open extractor's parasitics, one mode and corner a
  session, with the constraints read after the parasitics and 1 ps of hold in hand (runs/hold-01.rst).

ECO TIMING lines of the build::

    ECO TIMING func SS setup worst 54.51 ps
    ECO TIMING func SS hold worst 11.58 ps
    ECO TIMING func FF hold worst 1.98 ps
    ECO TIMING shift SS setup worst 4176.33 ps, scan_out 4597.24 ps
    ECO TIMING shift SS hold worst 11.58 ps, scan_out 182.43 ps
    ECO TIMING shift FF hold worst 1.98 ps, scan_out 90.11 ps

The change needed no timing repair: in func the new paths are constant, and in shift they have over 4.5 ns of setup
and 90 ps of hold in hand.

Tests
-----

- Mutants (runs/mutants-01.rst): four of release 1.2's seven survivors are caught by new tests in the existing
  runs (the request tail's home flag stuck at 0 and at 1, replay's want_fits, the drain's extra pointer-table read,
  each by a check of the bench's own, since the sign-off's bench builds without assertions). The other three cannot
  be seen at the ports, and the record gives why. No new test failed on the RTL of release 1.2, so the ECO carries
  no RTL patch.
- ALLOC_STALLS cannot count at CT_DEPTH 24: two banks must be full, 512 lines, and the writes in flight hold at
  most 384. The bench fills every slot and compares the counter with its own count at the port (both zero), so the
  counter's clock gate is still unexercised.
- Lockstep with release 1.0 (runs/lockstep-01.rst): now 156 runs, with four random start states, cfg resets in the
  random bench and the outputs that the interface fixes in reset compared in every cycle. Random seed 6 differs by
  one W cycle after a fatal error, a difference that release 1.1 introduced and the interface allows; it stands in
  signoff/pending under lockstep.
- Four-state check of the routed netlist (runs/xcheck-01.rst): on release 1.2's final netlist every output but
  scan_out is known after reset and scan_out is unknown in all 724 samples; on the ECO's netlist it passes.
- The scan shift simulation passes through all 12 chains of the ECO's netlist (the trace and the floorplan check
  follow a chain through an AND gate only when its other input is scan_mode; a gate on scan_en fails both).

Run signoff-08
--------------

Verdict: **SIGNOFF PASS**, 29 checks passed, antenna (no antenna rules in the kit), rebuilt, levels, faults and
record (written, not compared, under --record) not applicable. 104 minutes in all, the flow from an empty build
folder included, the sign-off itself 71 minutes at -j 12. Every own check passed but lockstep, which is
listed in signoff/pending (OPEN, random seed 6, as above)::

    PASS  eco_base
    PASS  view_abstract, view_timing, view_sdc_func, view_sdc_shift
    PASS  lef_unchanged
    PASS  rules, clock_tree, clock_gates, scan_shift, xcheck, xcheck_netlist
    OPEN  lockstep (listed in signoff/pending; see build/own_checks/lockstep.log)
    PASS  vt_mix, floorplan
    PASS  frozen       5 of 5 items passed, 782 s
    PASS  equiv        6 of 6 items passed, 645 s
    PASS  slack        42 of 42 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2586 s
    PASS  sdc          21 of 21 items passed, 4226 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS awsb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in each of its five kinds against build/flow/final.def, with cells_added 24,
cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 37, and the goals hold each of them. The RTL
comparison proved 1,257 of 1,257 outputs equal to the RTL, scan_out among them, in func (scan_en and scan_mode
held at 0); 32 of 66,382 compare points rest on 64 random runs of 20,000 cycles. The DRC deck ran on 175 of the
die's 875 windows. The mutants check left the three survivors of runs/mutants-01.rst (29 of 30 and 18 of 20
caught).

A trial run of the same checks on the same layout before the bench changes were merged (eco-01, all but the function
checks) passed the same way, with 15.37 mW in the cells on release 1.2's workload run. The first version of the
ECO, with the gate on the pin, failed its electrical check on that trial (port_buffers: 12 ports meet logic with no
buffer or pad between).

Release run
-----------

Verdict: **SIGNOFF PASS** with the release bars applied (report: release true, no check left unrun), exit 0,
after 73 minutes at -j 12. 30 checks passed, the record check among them (20 of 20 figures within 2% of
runs/signoff.csv); antenna, rebuilt, levels and faults were not applicable. Its figures equal those of signoff-08.
signoff/pending holds only the project's own key lockstep, which the sign-off command does not judge::

    PASS  equiv        6 of 6 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 945 s
    PASS  frozen       5 of 5 items passed, 997 s
    PASS  slack        42 of 42 items passed, 1002 s
    PASS  lvs          7 of 7 items passed, 1326 s
    PASS  ir           2 of 2 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 2985 s
    PASS  clocks       16 of 16 items passed, 4358 s
    PASS  sdc          21 of 21 items passed, 4361 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first start of the release run was stopped after a few seconds: the checkout had not moved to the release
commit, because the recorded runs/signoff.csv blocked the pull. The file equalled the committed one, so it was
restored, the checkout moved to c45c757, and the run started again.

Figures before and after
------------------------

The 1.2 figures are from signoff-07 and the 1.3 figures from signoff-08 unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - Setup at SS, TT, FF (func)
     - +53.4, +135.5, +172.8 ps
     - +53.3, +135.5, +172.7 ps
     -
   * - Hold at SS, TT, FF (both modes)
     - +11.6, +11.7, +2.9 ps
     - +11.6, +11.6, +2.9 ps
     -
   * - Scan shift setup at SS
     - +4.17 ns
     - +4.18 ns
     -
   * - IR drop VDD, VSS
     - 2.10%, 1.77%
     - 2.10%, 1.77%
     -
   * - Placed cells, cell area
     - 86,651, 14,807 um2
     - 86,675, 14,809 um2
     -
   * - Cells added, removed, moved, resized; nets rerouted
     - -
     - 24, 0, 0, 0; 37
     - frozen
   * - SLVT share
     - 12.61% of 98,104
     - 12.61% of 98,128
     - vt_mix.py
   * - clk_core insertion, skew at SS
     - 321.4 ps, 39.5 ps
     - 321.2 ps, 39.5 ps
     - clock_report.tcl
   * - Worst gate enable slack at SS
     - +55.0 ps
     - +55.0 ps
     - make gate-report
   * - Rule script: reserved tracks, trunk below M6
     - 0, 0 on 483 trunk nets
     - 0, 0 on 483 trunk nets
     - rules-1.3.rpt
   * - Standard-cell power (clock, registers, logic)
     - 15.37 mW (4.59, 6.00, 4.78)
     - 15.58 mW (4.64, 6.07, 4.86), +1.4%; 15.37 mW on 1.2's workload (eco-01)
     -
   * - Total power at the workload (TT)
     - 244.6 mW
     - 244.8 mW
     -
   * - Scan chains
     - 12 of 1,730 to 1,731, shift passes
     - the same, shift passes through the gates
     - scan_shift
   * - scan_out in func
     - last flop through a buffer, unknown after reset
     - low, proved by equiv and rtl
     - equiv, rtl, xcheck_netlist
   * - Four-state check of the final netlist
     - fails on scan_out (724 samples)
     - passes
     - xcheck-01.rst
   * - Bench rates (ingress, drain, overlap)
     - 1.00, 0.490, 0.425
     - 1.00, 0.490, 0.425
     - bench
   * - Mutants caught (all, control)
     - 28 of 30, 15 of 20
     - 29 of 30, 18 of 20
     - mutants
   * - Lockstep with release 1.0
     - 152 runs pass
     - 155 of 156 pass (seed 6 listed)
     - lockstep
   * - LEF
     - -
     - release 1.2's, byte for byte
     - lef_unchanged

What was not checked
--------------------

- The hold comparison between the timers was traced at FF only; the 1.0 ps at SS was not explained.
- The ECO does not repair: the change needed none, and its timing stage only checks.
- Three mutants remain, shown equivalent by reasoning, not by a proof.
