Sign-off of the 1.2 GHz grade (signoff-09)
==========================================

``make signoff FLOW_THREADS=4 LATE_THREADS=6 SIGNOFF_ARGS="-j 12 --record"`` ran in a clean checkout of commit
098f899. The flow, views and own checks finished, and the first sign-off run of that checkout was stopped when the
layout of commit dfb1cfc (runs/speed-02.rst) was started in another checkout. When that layout did worse, the same
command ran again in the 098f899 checkout with ``-j 14``; the content stamps kept the flow, the views were not
written again, and the own checks and the sign-off ran in full. The sign-off gave SIGNOFF FAIL, with one failing
item and 27 checks passed (lock is not applicable outside the project's own folder):

::

    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  crossings    6 of 6 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  frozen       4 of 4 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 929 s
    PASS  lvs          7 of 7 items passed, 996 s
    PASS  parasitics   3 of 3 items passed, 1033 s
    PASS  electrical   13 of 13 items passed, 1033 s
    PASS  corners      11 of 11 items passed, 1042 s
    FAIL  slack        41 of 42 items passed, 1042 s
    PASS  rtl          7 of 7 items passed, 1238 s
    PASS  macros       19 of 19 items passed, 1256 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  power        4 of 4 items passed, 1395 s
    PASS  ir           2 of 2 items passed, 2697 s
    PASS  drc          3 of 3 items passed, 2849 s
    PASS  routing      6 of 6 items passed, 3299 s
    PASS  exceptions   3 of 3 items passed, 4653 s
    PASS  clocks       16 of 16 items passed, 4655 s
    PASS  constrained  19 of 19 items passed, 4655 s
    PASS  sdc          21 of 21 items passed, 4658 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL awsb (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels,
        faults, record

The one failing item::

    fail setup/func/SS: -0.00442 ns (at least 0), m_axi_rvalid to u_read.u_r_gate.u_icg/ENA; 1 of 44487 endpoints miss

Two own checks failed. ``clock_gates`` reads the same gate's enable at -14.3 ps on the views' parasitics (the
router's extraction) and a response-buffer gate at -2.4 ps, which the sign-off reads at +9.6 ps. ``lockstep`` failed
in its random-start runs 7 and 8 on the assertion a_axi_reset_skew, which had no disable for the reset and fired on
the random start state before the first edge in reset. Commit 8cd956c disables it while rst_core_n is low; ``make
lockstep`` then passed 156 of 156 on the RTL of that commit, and the assertion still fires on a scratch RTL whose AXI
reset releases two cycles late. Every other own check passed.

The same layout in the sign-off's slack check with another period (``-D core_period=``, ``--only slack``):

========== ============ ============ ============ ==============================
Period     Setup SS     Setup TT     Setup FF     Hold SS, TT, FF (both modes)
========== ============ ============ ============ ==============================
833 ps     -4.4 ps      +65.4 ps        +107.3 ps       +17.2, +8.7, +2.2 ps
838 ps     +0.6 ps      +70.4 ps     +112.3 ps    +17.2, +8.7, +2.2 ps
909 ps     +50.4 ps     +137.5 ps    +183.3 ps    +17.2, +8.7, +2.2 ps
========== ============ ============ ============ ==============================

So the grade's best period on this layout is 838 ps (1.19 GHz). What limits it is in runs/speed-02.rst (Outcome).
