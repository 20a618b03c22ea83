Release 1.0 (commit 1ba39c2)
============================

Release commit: 1ba39c2. It adds to commit 038c7e7 (run signoff-05) only the record of signoff-05 with
runs/signoff.csv, the integration notes and the make target that writes their port-timing table; its final layout
is byte for byte that of 038c7e7 (the same final.def checksum, 72d16e64...).

Both runs were made in one clean checkout of 1ba39c2, one after the other and alone on the machine:

1. `make signoff SIGNOFF_ARGS="-j 12"`: the flow to GDS, the views, every own check and the sign-off run, which
   compares its figures with runs/signoff.csv (the record check).
2. `signoff run signoff/awsb.toml --release -j 12 --out build/signoff/release` on the build of step 1.

make signoff
------------

Own checks: view_abstract, view_timing, view_sdc_func, view_sdc_shift, rules, clock_tree, scan_shift, xcheck,
vt_mix and floorplan passed. The rule script's report is runs/rules-1.0.rpt (0 shapes on reserved tracks, 0
clock-trunk shapes below M6 on 127 trunk nets).

::

    PASS  slack        42 of 42 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1977 s
    PASS  drc          3 of 3 items passed, 2379 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff exit 0

The recorded figures equal those of signoff-05 to the last digit: setup +29.8 ps and hold +5.9 ps (FF) in the
worst mode and corner, 2.34% VDD drop, 105,847 placed cells, 89,414 um2, 265.9 mW. runs/signoff-05.rst gives them
by corner.

Release run
-----------

Verdict: **SIGNOFF PASS** with the release bars applied (report: release true, no check left unrun), exit 0,
after 61 minutes at -j 12. 29 checks passed; frozen (nothing frozen), antenna (the kit has no antenna rules),
rebuilt (no rebuilt view listed), levels (no hardened block) and faults (no fault listed) were not applicable.
signoff/pending is empty, so nothing was open.

::

    PASS  slack        42 of 42 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 2157 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  sdc          21 of 21 items passed, 3647 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS awsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of step 1. Notes the command printed in both runs, which are not misses: the SRAM views
are typical only, so paths through them, power and drop are estimates; the DRC deck ran on 188 of 936 windows,
and 123,604 markers in 15 rules that stock blocks also break were not judged; equivalence and the RTL comparison
hold scan off, and 32 of 66,358 compare points of the RTL comparison rest on 20,000 random cycles, not a proof;
the crossings check lists rst_core_n with its reason, unverified; mode shift was not searched for crossings.

Nothing failed and nothing was left unrun in either run.
