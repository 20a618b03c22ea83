Mutant survivors of the 1.2 GHz grade
=====================================

The sign-off's mutants check on the grade's RTL (run signoff-09, commit 098f899) kept the three survivors of
release 1.3 (runs/mutants-01.rst) and left two new ones in the grade's changes. The bench is locked for the grade,
so no test was added; each survivor is listed here with what we know of it.

::

    PASS  mutants      2 of 2 items passed, 929 s
    all:     28 of 30 caught (93.3%, at least 85), 2 others proved equivalent
    control: 17 of 20 caught (85%, at least 70)

- Survivor 102 (control): the condition of the AW skid's hold inverted (rtl/awsb_drain.sv, ``if (!aw_free)``).
  The skid takes an AW only when the next burst is planned while the previous AW still waits for awready. That
  needs the previous burst to be short and its AW to wait about as long as its beats take to reach the drain's
  output pipeline, because the bench's host takes no W beat ahead of its AW. The host's random awready did not line
  this up in any run. We did not prove it unreachable with this host, and an AXI4 subordinate that takes W ahead of
  AW would reach it.
- Survivor 14 (all): the second reset synchronizer's first stage without its reset
  (rtl/awsb_reset_sync.sv, ``meta_axi``). The stage then holds 1 through a reset, so the AXI outputs' reset releases
  one cycle before rst_n. That is the skew that S-4 allows (doc/plan.rst, Speed grade at 1.2 GHz): the five
  handshake registers are still low in that cycle, so no port shows it, and the assertion a_axi_reset_skew holds.
  It is equivalent at the ports by that argument, not by a proof.
- Survivors 2, 92 and 97 are release 1.3's, with the reasons in runs/mutants-01.rst.
