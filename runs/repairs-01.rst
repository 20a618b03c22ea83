Port repairs on release 1.4 (repairs-01)
=========================================

Directed runs at CT_DEPTH 24 with clk_core at 833 ps showed four rules of the interface and the plan broken at
the ports of release 1.4 (commit b66ae43). Each cause was mended in the RTL, each got a directed phase in the
bench that fails on release 1.4 and passes after the mend, and the documents were brought to what the design
does. The phases run at the end of the bench's counterexamples run, because the sign-off takes twelve bench runs.

Causes and mends
----------------

- Drain order (commit 57aa84d). After each home burst hc_valid fell for the two or three cycles in which the next
  home entry came back from log staging, and lc_consume, which looked only at hc_valid, let the planner take a
  newer log record in that gap. With 30 writes of 16 lines and B after 100 cycles the drain alternated one home
  burst and one newer log record, and the gap from a write's log B to its home AW grew to 158 cycles. The planner
  now plans no log record and no count-zero header while home_ptr differs from log_ptr and the home candidate is
  not loaded.
- Idle count-zero headers (commit fcefe38). The 256-cycle count restarted at each header's send. With B after
  300 cycles each idle header was formed while the one before it still waited for its B, so it carried W = q - 2,
  did not count its own q, and that B then called for the next one, every 259 cycles without end. The count is
  now held at zero while any burst waits for its B.
- Enable inside a write (commit 9d4be56). ready_beat and ready_idle took writes_open, so clearing enable closed
  in_ready at any beat and left a write half taken, with its slot held and no status. Enable now closes in_ready
  only ahead of a header beat; within a write the port stays open while replay is done and fatal is clear.
- Ring registers (commit 95d36da). LOG_BASE and LOG_K were taken whenever replay was not running and enable was
  clear, and the drain used them for its next header at once, so a ring moved or resized after replay left
  committed records where the next replay did not read them. They are now taken only between a core reset and
  the enable that starts replay.

First failures on release 1.4
-----------------------------

``make sim TB_RUNS="test=repairs"`` on the RTL of b66ae43 with the bench of commit 3776a91, first line of each
phase (the phase with commits held by st_ready was run alone, since the bench's cap of 40 errors hides it in the
whole run):

::

    ERROR cycle 2680 test repairs: 3 log records went out after write 4 committed at cycle 1675 and before its
      home AW at cycle 1769 (write 10 at cycle 1686, write 11 at cycle 1719, write 12 at cycle 1752); at most two
      newer log records may come between a write's log B and its home AW
    ERROR cycle 5460 test repairs: write 30 has 14 of its 16 beats taken 600 cycles after enable was cleared;
      every beat of a write whose header was taken must be taken
    ERROR cycle 16450 test repairs: 31 log-ring and 0 home AWs in the 8000 idle cycles after the last home B;
      once the write channels are quiet at most two count-zero headers may follow
    ERROR cycle 10613 test repairs: 3 count-zero headers after the last record q 6 and 0 home AWs in the 8000
      idle cycles after the last home B; at most two count-zero headers follow the last write before the write
      channels go quiet
    ERROR cycle 19501 test repairs: ring registers read base 5800000000 K 7 after LOG_BASE was written with
      enable clear after replay; such a write is ignored and the ring in use is at 5700000000 with K 7
    ERROR cycle 22775 test repairs: LOG_K reads 8 after it was written with enable clear after replay; such a
      write is ignored and the ring in use has K 7

On release 1.4 twenty of the 30 writes of the drain-order phase had three or more newer log records ahead of
their home burst (five at most); after the mend at most one, and the largest gap from a log B to its home AW is
30 cycles. The phase of LOG_K ended in REPLAY_ERR (STATUS 0x08) on release 1.4 and recovers all eight writes
after the mend. The whole counterexamples run fails on release 1.4 with 42 errors and passes on main.

The drain-order bound was first written as one newer log record. The mended RTL marks a commit at the third edge
after its log B and chooses the next burst while the one before it is loaded, so a record chosen in those cycles
still goes first: a scratch sweep of host latencies from 20 to 300 cycles and several write lengths saw two in 19
of 36 runs and never three. The interface states two, and the phase checks two.

Checks of the bench that the rules changed
------------------------------------------

- The idle-header spacing and liveness checks count from the later of the last header and the last B. Each was
  seen to fail on a scratch drain: with the count restarting only at the header (``count-zero header q 18 only
  10 cycles after the last header or B``), with a count of 200, and with an idle header only for a lead of two.
- The register test expects LOG_K to read 7 after a write with enable clear after replay.
- The drain figure is taken between two writes with the same number of log records ahead of their home lines.
  The old window (home beats of writes 8 to 56 of 64) read 0.4555 on the mended RTL, whose drain sends runs of
  about nine log records and nine home bursts, and 0.4901 on release 1.4, above the 16/33 ceiling; W was busy in
  every cycle of both. The balanced window reads 0.4848 on both for the workload, and 0.4848 against 0.4092 for
  the overlap run.
- Associative arrays are read only after an exists test, since the sign-off's simulator created zero entries on
  a conditional read.

Lockstep
--------

The lockstep reference is release 1.3's RTL with the four mends written into it
(tests/lockstep/release-1.3-repairs.patch). With the plain release 1.3 RTL, 7 of a first 9 runs differed (first
at m_axi_awvalid, from 0.8 to 10.2 us); with the patch every run matched.

Layout and sign-off
-------------------

The repaired RTL went through the whole flow at 833 ps with no change to the flow or the constraints. The route
stage of the first layout (our timer, open extractor) read +28.8 ps of setup and +0.5 ps of hold before the repair
passes, as release 1.4 did. ``make signoff`` from a clean checkout of commit 966def0 (run signoff-11, eight flow
threads, ``-j 8 --record``) gave the same final DEF byte for byte as the first layout, built with six threads:

::

    PASS  lockstep
    OPEN  hold_cells (listed in tb/pending; see build/own_checks/hold_cells.log)
    PASS  slack        42 of 42 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 3486 s
    SIGNOFF PASS awsb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    FAIL  cell_power (see build/own_checks/cell_power.log)
    CELL POWER 17.90 mW against at most 17.85 mW (total 254.1 mW)

The lock check has nothing to compare in a checkout outside the project's folder; it passes in the project's
folder. Every other own check passed, lockstep with 161 of 161 runs.

============================ ======================== =====================
Figure                       Release 1.4 (signoff-10) Repairs (signoff-11)
============================ ======================== =====================
Setup at SS, TT, FF (ps)     +27.2, +112.1, +142.8    +28.0, +106.4, +137.5
Hold at SS, TT, FF (ps)      +7.8, +7.6, +3.2         +7.2, +8.0, +4.5
Setup at SS with 909 ps (ps) +103.2                   +101.1
Clock skew at SS, at FF (ps) 54.9, 48.7               45.9, 31.5
Hold delay cells             3,293                    3,008
Placed cells                 84,383                   84,669
Wire length (um)             1,406,460                1,489,994
Standard-cell power (mW)     17.37                    17.90
IR drop VDD, VSS             2.22%, 1.85%             2.22%, 1.86%
Drain figure                 0.4901 (old window)      0.4848
============================ ======================== =====================

The hold-cell bound stays missed, with fewer cells. The standard-cell power misses its bound by 0.05 mW and is
now listed in tb/pending with its cause below.

Standard-cell power
-------------------

Release 1.4's layout, rebuilt on this machine from its release commit with ``make finish`` and timed by
``signoff run --only power``, gives 253.58 mW in all and 17.37 mW of standard cells, as signoff-10 did, so the
tools and the machine did not move the figure.

==================================== =========== ===========
Power figure                         Release 1.4 Repairs
==================================== =========== ===========
Workload (ns)                        10,268.8    10,138.7
Switching power (mW)                 7.40        7.90
Internal power, macros included (mW) 93.91       93.99
Standard cells (mW)                  17.37       17.90
Standard-cell energy (nJ)            178.4       181.5
Wire length (um)                     1,406,460   1,489,994
==================================== =========== ===========

The same workload ends 1.3% sooner, because the repaired drain sends the home bursts of committed writes at once,
so the same energy would read 0.23 mW higher. The rest is energy: the switching energy rose 5.5%, with 6% more wire
on this layout's placement, which starts from the same floorplan and settings. The bound misses by 0.05 mW and is
listed in tb/pending. No attempt to recover it has been made.
