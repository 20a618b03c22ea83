Frozen pins and outline of release 1.0
======================================

The chip takes the abstract of release 1.0, so release 1.1 must keep its ports, pins, pin order and outline. We
added a ``[frozen]`` entry to signoff/awsb.toml that keeps the kinds ``ports``, ``pins``, ``pin_order`` and
``outline``. Its start is signoff/release-1.0-pins.def, which ``make frozen-pins`` wrote from the final DEF of the
clean build of the release commit 1ba39c2. The file holds the header, the die area, the 4,384 rows that give the
core area, and the 2,479 pins with their shapes and placement.

The check turns its start into a netlist as well and refuses a netlist without a cell (``start.v holds no cell in
awsb`` on the first try), so the file also keeps the first cell of the layout, a filler. None of the four kinds
compares cells.

Trial
-----

``files.def`` is read from the project root, so each trial ran on a copy of the configuration in /tmp whose
``files.def`` is a link in build/ to the DEF under test. The second DEF is release 1.0's final DEF with
``rd_req_valid`` moved three M6 tracks (0.192 um) up the west edge, where it stays between its neighbours.

::

    make frozen-pins FROZEN_DEF=/var/cache/awsb/rel1/awsb/build/flow/final.def
    signoff validate signoff/awsb.toml
    signoff run /tmp/access/rel1/awsb.toml --only frozen --out /tmp/access/frozen_ok -j 2
    signoff run /tmp/access/moved-cfg/awsb.toml --only frozen --out /tmp/access/frozen_moved -j 2

``signoff validate`` accepted the configuration. The report lines were::

    PASS  frozen       4 of 4 items passed, 186 s

    FAIL  frozen       3 of 4 items passed, 179 s
            fail pins: 1 changes: rd_req_valid (was M6 0.0 113.088 0.24 113.12, is M6 0.0 113.28 0.24 113.312)

===================================== ======= ====== =========== ========= =========
Layout                                ports   pins   pin_order   outline   verdict
===================================== ======= ====== =========== ========= =========
Release 1.0 final DEF                 pass    pass   pass        pass      PASS
Same, rd_req_valid moved 0.192 um     pass    fail   pass        pass      FAIL
===================================== ======= ====== =========== ========= =========

Notes
-----

- The check's figures count cells against the start, which has one. On release 1.0's own layout they read 105,870
  cells added and 109,437 nets rerouted. They mean nothing for this entry.
- The moved pin kept its place in the edge order, so ``pin_order`` passed. A move past a neighbour and a changed
  outline were not tried.
- The frozen check belongs to the logic group, which the CI command leaves out. It runs in ``make signoff``.

Abstract LEF
------------

``make handoff`` writes the abstract as build/flow/views/awsb.lef. scripts/lef_diff.py lists the differences
between two LEFs by kind (size, pins, pin shapes, obstructions) and exits 1 on any difference. Once a release 1.1
layout has its views, the lead can compare them with::

    python3 scripts/lef_diff.py /var/cache/awsb/rel1/awsb/build/flow/views/awsb.lef build/flow/views/awsb.lef

We ran it on release 1.0's abstract against itself, and against a copy in which one M6 obstruction starts at
x = 1.2 um instead of 0.

============================ ====== ====== ============ ============== ======
Compared with                size   pins   pin shapes   obstructions   exit
============================ ====== ====== ============ ============== ======
Itself                       0      0      0            0              0
One M6 obstruction changed   0      0      0            2              1
============================ ====== ====== ============ ============== ======

The second run printed::

    obstructions: 2 differences
      awsb: removed M6 DESIGNRULEWIDTH 0.032 RECT 0 0.32 353.808 0.48
      awsb: added M6 DESIGNRULEWIDTH 0.032 RECT 1.2 0.32 353.808 0.48
    LEF DIFF DIFFERS: /var/cache/awsb/rel1/awsb/build/flow/views/awsb.lef against /tmp/access/lef/awsb_obs_changed.lef
