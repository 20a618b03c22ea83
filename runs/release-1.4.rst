Release 1.4 (commit 2496227)
============================

Release 1.4 is the 1.2 GHz grade of the block: clk_core at 833 ps, with release 1.2's ports, pin order, pins and
outline, and every port equal to release 1.3's RTL in every cycle. Release commit: 2496227. The layout was built at
commit c4950cf by ``make signoff`` in a clean checkout (run signoff-10). The commits from c4950cf to 2496227 change
only runs/signoff.csv (signoff-10's figures), tb/pending (the hold-cell row) and runs/speed-03.rst; none of them is
an input of the flow, so the build of c4950cf is the build of 2496227. The same checkout was then moved to 2496227
and the release run made on that build:

1. ``make signoff FLOW_THREADS=4 LATE_THREADS=6 SIGNOFF_ARGS="-j 12 --record"`` at c4950cf.
2. ``signoff run signoff/awsb.toml --release -j 12 --out build/signoff/release`` at 2496227, on the build of
   step 1. The release bars compare the figures with the record that step 1 wrote, so this run takes no --record.
3. ``signoff run signoff/awsb.toml --only slack -D core_period=909 -j 3 --out build/signoff/awsb-909`` on the same
   build, the layout timed for the 1.1 GHz grade (the command of ``make timing-909``).

Run signoff-10
--------------

Verdict: **SIGNOFF PASS**, 28 checks passed; lock (outside the project's own folder), antenna (no antenna rules in
the kit), rebuilt, levels, faults and record (written, not compared, under --record) not applicable. Every own check
passed but hold_cells (3,293 hold delay cells, at most 2,200), which stands in tb/pending. 111 minutes in all.
runs/signoff-10.rst gives the figures and the hold-cell trials, runs/signoff.csv the recorded figures.

Release run
-----------

Verdict: **SIGNOFF PASS**, 29 checks passed under the release bars, with record now compared (20 of 20 figures
against signoff-10's) and lock, antenna, rebuilt, levels and faults not applicable as in signoff-10. 83 minutes at
-j 12. tb/pending held only the project's own hold-cell row, which the sign-off does not read.

::

    PASS  frozen       4 of 4 items passed, 634 s
    PASS  equiv        6 of 6 items passed, 902 s
    PASS  slack        42 of 42 items passed, 1195 s
    PASS  power        4 of 4 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 2572 s
    PASS  ir           2 of 2 items passed, 2626 s
    PASS  drc          3 of 3 items passed, 3142 s
    PASS  clocks       16 of 16 items passed, 4960 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures are signoff-10's: setup +27.2 ps at SS and hold +3.2 ps at FF at 833 ps, 253.6 mW at the workload,
84,383 placed cells, and the bench's rates (1.00 and 0.490 lines per cycle).

Timing at 909 ps
----------------

The sign-off's slack check of the same layout with clk_core at 909 ps passed all 42 items: setup +103.2 ps at SS
and hold +3.2 ps at FF (``figures: period_ns=0.909 setup_slack_ns=0.10323 hold_slack_ns=0.003233``). Release 1.3 read
+53.3 ps at 909 ps.
