Conflict-table depth after the recovery (synth-03)
==================================================

The release 1.1 RTL (clock gates, complement registers) was synthesized at each depth that the requirements
accept, with ``make synth CT_DEPTH=N`` and the register report. The default stays 24; the figures are for a later
derivative.

.. list-table::
   :header-rows: 1

   * - CT_DEPTH
     - Synthesized cells
     - Flops
     - Clock gates
     - Flops behind a gate
     - QN inverters
     - Placed cells
   * - 24
     - 72,092
     - 20,765
     - 296
     - 92.3%
     - 7,771
     - 89,088 (route-07)
   * - 32
     - 78,895
     - 22,621
     - 328
     - 91.9%
     - 9,455
     - about 96,000 (estimate)
   * - 40
     - 85,697
     - 24,605
     - 360
     - 91.6%
     - 10,718
     - about 103,000 (estimate)

Each conflict-table entry costs about 850 synthesized cells (232 flops and 4 gates among them). The placed
figures at 32 and 40 add the 17,000 cells that the layout added at 24 (tree, hold and repair buffers, port and
scan-enable buffers); they were not laid out. Against the requirements' about 50,000 placed cells, every accepted
depth stays near twice the planned size: the planned count did not include the inverters that the kit's
inverted-output flops need where a register's loads need both polarities, nor the port buffers and the hold
buffers on the many direct register-to-register copies between gated branches.

For comparison, release 1.0 at CT_DEPTH 24 had 93,024 synthesized and 105,847 placed cells (synth-02,
release-1.0).
