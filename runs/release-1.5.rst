Release 1.5 (commit e44ff43)
============================

Release 1.5 is release 1.4 with four repairs at its ports (runs/repairs-01.rst): the drain's home priority, the
idle count-zero header rule, enable cleared inside a write, and the ring registers taken only before replay starts.
Ports, pin order, pins and outline stay release 1.2's. Release commit: e44ff43. The layout was built at commit
966def0 by ``make signoff`` in a clean checkout (run signoff-11). The commits from 966def0 to e44ff43 change only
run records, tb/pending, the README, the layout picture and the integration notes; none of them is an input of
the flow or of the bench, so the build of 966def0 is the build of e44ff43. The same checkout was then moved to
e44ff43 and the release run made on that build:

1. ``make signoff FLOW_THREADS=8 LATE_THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` at 966def0.
2. ``make timing-909`` on the same build, the layout timed for the 1.1 GHz grade.
3. ``signoff run signoff/awsb.toml --release -j 12`` at e44ff43, on the build of step 1. The release bars compare
   the figures with the record that step 1 wrote, so this run takes no --record.

Run signoff-11
--------------

Verdict: **SIGNOFF PASS**, 28 checks passed; lock (outside the project's own folder), antenna (no antenna rules in
the kit), rebuilt, levels, faults and record (written, not compared, under --record) not applicable. Every own check
passed but hold_cells (3,008 hold delay cells, at most 2,200), which tb/pending listed, and cell_power (17.90 mW
against at most 17.85 mW), which it did not list then and lists since commit 27b00ce. About 100 minutes in all.

Timing at 909 ps
----------------

::

    figures: period_ns=0.909 setup_slack_ns=0.10114 hold_slack_ns=0.004503

Release run
-----------

Verdict: **SIGNOFF PASS**, 29 checks passed under the release bars, with record now compared (20 of 20 figures
against signoff-11's) and lock, antenna, rebuilt, levels and faults not applicable as in signoff-11. 84 minutes at
-j 12 (CI's clean-clone run went alongside it for its first 12 minutes). tb/pending held only the project's own
rows, hold_cells and cell_power, which the sign-off does not read.

::

    PASS  frozen       4 of 4 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  slack        42 of 42 items passed, 813 s
    PASS  power        4 of 4 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1943 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.5 is therefore released on SIGNOFF PASS with two of the project's own bounds missed: 3,008 hold delay
cells against 2,200, and 17.90 mW of standard-cell power against 17.85 mW (runs/repairs-01.rst). CI (.ci/run on
a clean clone with an empty HOME) passed 5 of 5 at e44ff43 in 12.3 minutes.
