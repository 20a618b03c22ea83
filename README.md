# Ersatz-AWSB

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, one instance per
200GbE port. It takes atomic writes of 1 to 16 lines of 64 bytes at one line per cycle, checks each write by
CRC-32C, and stages it in four banks of SRAM. A redo record goes to the host's log ring over a 512-bit AXI4
manager port, and the write commits when that record is durable. The home lines follow. Reads that hit a
committed write are served from its staged lines, and after a restart replay completes every committed write
that lacks its completion record.

The block is one flat level, `awsb`, on ASAP7, with clk_core at 1.1 GHz (909 ps), about 50,000 placed cells and
23 SRAM macros. The specification is doc/plan.rst.

The design is not signed off yet.

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the installed synthesis, layout,
simulation and equivalence tools, and the sign-off command `signoff`, which the project needs as an installed tool.
tools/README.rst says which tool runs each step and gives their versions. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/awsb.v`, with the cell report and the SLVT share |
| `make ci-flow` | synthesis, floorplan and placement through global placement |
| `make equiv` | proves the placed netlist equal to the RTL, with scan held off |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/awsb.toml --only lock,design,bench,coverage,mutants` | the testbench on the RTL, its coverage and mutants, with the design's description |
| `signoff run signoff/awsb.toml --early build/flow/4_global_place.def` | constraints of both modes on the placed design |

`make synth CT_DEPTH=32` sets the conflict-table depth (24 to 40, 24 by default). CI runs `.ci/run`, which takes
these steps in order.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF. Open items stand in
signoff/pending.

| target | required | measured |
|---|---|---|
| clk_core period | 909 ps | not measured yet |
| cfg_clk period, scan shift | 10 ns | not measured yet |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | not measured yet |
| SLVT share of cells | at most 25% | not measured yet |
| Clock tree skew, insertion delay | 80 ps, 350 ps | not measured yet |
| Utilization, aspect | 48%, 1.4:1 | not measured yet |
| Static IR drop per rail | 3% | not measured yet |
| Ingress rate | 0.99 line per cycle | not measured yet |
| Drain payload rate (nominal 0.5) | 0.47 line per cycle | not measured yet |
| Wires on reserved tracks, clock trunk below M6 | 0, 0 | not measured yet |
