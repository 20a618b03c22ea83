Frozen ports and pin order of release 1.2
=========================================

Release 1.2 moves to a smaller die, so its pin shapes and outline differ from release 1.0's, while the chip still
expects the same ports in the same order on each edge. The ``[frozen]`` entry of signoff/awsb.toml now keeps only
the kinds ``ports`` and ``pin_order`` against signoff/release-1.0-pins.def, with a reason that names the
derivative. ``pins`` and ``outline`` left the entry.

Trial
-----

As in frozen-01, the trial ran on a copy of the configuration in /tmp whose ``files.def`` is a file in build/: the
final DEF of the clean build of commit 305704d with the placements of ``in_data[0]`` and ``in_data[2]`` swapped
(both M6 pins on the west edge, 0.384 um apart, with ``in_data[1]`` on M4 between them). The unchanged final DEF
is judged by the whole run of ``make signoff`` on the same build (release-1.2.rst).

::

    python3 swap_pins.py build/flow/final.def build/frozen_swap.def 'in_data[0]' 'in_data[2]'
    signoff run /tmp/lead/frozen/awsb.toml --only frozen --out /tmp/lead/frozen_swap -j 2

The report lines were::

    FAIL  frozen       1 of 2 items passed, 150 s
            fail pin_order: 4 changes: in_crc[31] (was left edge after in_data[0], is left edge after in_data[2]),
            in_data[0] (was left edge after in_data[1], is left edge after in_data[3]), in_data[1] (was left edge
            after in_data[2], is left edge after in_data[0]), in_data[2] (was left edge after in_data[3], is left
            edge after in_data[1])

================================================ ======= =========== =========
Layout                                           ports   pin_order   verdict
================================================ ======= =========== =========
Release 1.2 final DEF, two pins swapped          pass    fail        FAIL
================================================ ======= =========== =========

The swap script was a one-off edit of the DEF's PINS section for this trial and is not part of the project.
