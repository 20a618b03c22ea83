# Ersatz-AWSB

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, one instance per
200GbE port. It takes atomic writes of 1 to 16 lines of 64 bytes at one line per cycle, checks each line and each
write by CRC-32C, and stages the lines in four banks of SRAM. A redo record goes to the host's log ring over a
512-bit AXI4 manager port, and the write commits, in one step and in arrival order, when that record is durable.
The home lines follow. Reads that hit a committed write are served from its staged lines, and after a restart
replay completes every committed write that lacks its completion record.

The block is one flat level, `awsb`, on ASAP7, with clk_core at 1.1 GHz (909 ps), a 100 MHz register port and
23 SRAM macros. The specification is doc/plan.rst, the port and register behaviour doc/interface.rst, the review
table doc/design_review.rst and the integration notes doc/integration.rst.

![Floorplan](doc/floorplan.png)

The floorplan of the release 1.1 layout (doc/floorplan.png, commit 6af2046, drawn by `make floorplan-picture`):
two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read logic on the west, the
drain and the CRC and log SRAMs on the east, the pointer-table register files in the band, the pin sides and the
northeast keep-out. doc/layout.png shows every routed wire.

## Status

**Release 1.1 is signed off.** At commit 6af2046, `make signoff` from a clean checkout gave SIGNOFF PASS (29
checks) with every own check passing, and recorded its figures in runs/signoff.csv (run signoff-06). On that build,
`signoff run signoff/awsb.toml --release` at the release commit 9cb62c8 gave SIGNOFF PASS with the release bars,
the record check included (runs/release-1.1.rst). The commits between the two change only documents, records,
runs/signoff.csv, signoff/pending and CI's floorplan step, none of them an input of the flow. Release 1.0 (commit
1ba39c2, runs/release-1.0.rst) stays signed off as the release before it. Later commits change only documents.

- Release 1.1 recovers area and power on the function, pins and outline of release 1.0: 296 clock gates hold
  92.3% of the flops (13 and 28.5% in 1.0), registers whose loads can take it store the complement, and every
  read of an array stays in range (runs/rtl-02.rst). The abstract LEF of 1.1 has the same size, pins, pin shapes
  and obstructions as 1.0's (scripts/lef_diff.py), and the sign-off's frozen check holds ports, pins, pin order and
  outline to release 1.0 (signoff/release-1.0-pins.def, runs/frozen-01.rst).
- Closed: function (12 bench runs, coverage, mutants, gate-level simulation), size, structure, equivalence and
  the RTL comparison, crossings, frozen pins and outline, setup and hold at every corner in both modes, electrical,
  parasitics, placement, macros, grid, routing, static IR drop, power, DRC, LVS, clocks, sdc, constrained,
  exceptions and the goals; and the project's own checks: the rule script (0 wires on reserved tracks, 0
  clock-trunk shapes below M6 on 475 trunk nets, runs/rules-1.1.rpt), the clock tree, the clock gates, the
  floorplan and scan targets on the final layout, the scan shift through all 12 chains, the four-state check, the
  lockstep comparison with release 1.0, the Vt mix and the checks of the hand-off views.
- Open: utilization at global placement (44.8% against 48 +- 3%, own key floorplan_placed in signoff/pending),
  the cost of keeping release 1.0's outline. The weaknesses below and in the run records stand.
- Release 1.0 stays buildable from its commit: `git checkout 1ba39c2` and `make signoff` in a clean checkout
  rebuild its layout and sign-off (runs/release-1.0.rst gives the checksum of its final DEF).
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.0 column comes from the final
layout of commit 1ba39c2 (run release-1.0), the release 1.1 column from the final layout of commit 6af2046, built
from a clean checkout by `make signoff` (run signoff-06), on which the release run of commit 9cb62c8 was made (run
release-1.1), unless the run column says otherwise.

| target | required | release 1.0 | release 1.1 | run (1.1) |
|---|---|---|---|---|
| clk_core period, setup at SS | 909 ps | +29.8 ps | +19.2 ps | signoff-06 |
| Hold at SS, TT and FF, both modes | 0 ps | +20.9, +11.1, +5.9 ps | +22.2, +12.0, +6.7 ps | signoff-06 |
| cfg_clk period, scan shift | 10 ns | +4.16 ns | +4.12 ns | signoff-06 |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC | signoff-06 (sdc check) |
| Static IR drop per rail | 3% | 2.34% VDD, 1.29% VSS | 2.31% VDD (16.2 mV), 1.28% VSS | signoff-06 |
| Outline | 48%, 1.4:1, at most 89,500 um2 | 353.808 x 252.720 um, 47.3% | the same outline, 45.9% (44.8% at global placement) | signoff-06, scripts/check_floorplan.py |
| Pins, pin order, outline of release 1.0 | unchanged | - | unchanged | signoff-06 (frozen check) |
| SLVT share of cells | at most 25% | 8.37% of 117,482 | 9.12% of 100,723 | signoff-06, scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 47.4 ps, 285.5 ps | 56.0 ps, 311.5 ps | signoff-06, scripts/clock_report.tcl |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 | runs/rules-1.1.rpt |
| Clock trunk wire below M6 | 0 | 0 (127 trunk nets) | 0 (475 trunk nets) | runs/rules-1.1.rpt |
| Scan chains | 12, within 10% | 12 of 1,729 to 1,730 flops | 12 of 1,730 to 1,731 flops, shift passes | signoff-06 |
| Placed cells | at most 90,000 for 1.1 (about 50,000 planned) | 105,847 | 89,088 | signoff-06 |
| Standard-cell power at the workload (TT) | 20% below 1.0 | 36.8 mW (clock 9.2, registers 22.7, logic 4.9) | 15.2 mW (clock 4.5, registers 5.9, logic 4.8), 58.6% below | signoff-06 |
| Total power at the workload (TT) | none stated | 265.9 mW, 229.2 mW in the macros | 244.4 mW, 229.2 mW in the macros (estimate) | signoff-06 |
| Macro reads and writes per cycle at the workload | no access whose data is unused | banks 1.275 / 0.636, CRC 0.318 / 0.159, pointer table 0.098 / 0.032, log 0.025 / 0.013 | the same, 0 reads not captured | make macro-access (runs/access-01.rst) |
| Flops behind a clock gate | every group that holds under one enable | 28.5% (13 gates) | 92.3% (296 gates) | make register-report (runs/rtl-02.rst) |
| Inverters behind QN, hold buffers | - | 15,982, 1,559 | 7,771, 4,319 | runs/rtl-02.rst, signoff-06 |

At the other conflict-table depths the release 1.1 RTL synthesizes to 78,895 cells (CT_DEPTH 32) and 85,697 (40),
about 96,000 and 103,000 placed, against the requirements' about 50,000 (runs/synth-03.rst). The clock gates'
worst enable slack at SS is +13.3 ps (the W register's gate, from m_axi_wready), and every class is listed by
`make gate-report`.

Three limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; and the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle,
which no redo log on one W channel reaches (16/33, review DR-4).

## Known weaknesses

These are written down so that they are not lost. Only the first stands in signoff/pending.

- Utilization at global placement is 44.8% against the floorplan check's 48 +- 3%, because release 1.1 keeps
  release 1.0's outline for the chip's abstract and recovered area inside it. The final layout reads 45.9% and
  passes the same check. The miss is listed (own key floorplan_placed), and CI's floorplan step reports it as open.
- Seven mutants survive the locked bench (runs/release-1.1.rst gives each with its analysis): the request tail's
  home flag (stuck at 0 and at 1), a spare-ready term and a word-take term of the allocator, replay's want_fits and
  one bit of its scan counter, and the drain's extra pointer-table read. The testbench is locked for this release,
  so each gets its better test in the next job that may change it. The last one fails the RTL assertion
  a_pointer_read_used in every simulator run, but the sign-off's bench builds without assertions.
- The new valid-load assertions check the chain of valids, not the data (review CG-4); the data rests on the
  testbench's comparisons and on `make lockstep`. That comparison leaves out the random-start run, data buses while
  their valid is low, and cfg resets in its random bench, and the allocation-stall counter never counts in any run,
  so its gate is unchecked.
- Hold buffers rose from 1,559 to 4,319: the hold multiplexers that the gates removed used to delay every direct
  register-to-register copy, and copies between two gated branches (drain skid and D stage, ingress I1 to I3, read
  R data) now need delay cells at FF.
- 31 pairs of clock-trunk pins still stand so close that their stack reaches meet after the spacing step; none was
  joined below M6 on the final layout, but nothing in the flow prevents it (runs/route-03.rst).
- The R channel of the AXI4 port takes one beat per two cycles.
- scan_out is unknown in func on the netlist until the chain has been loaded once.
- The log record check against the bench's durable watermark plus 64 never comes near its bound in the bench.
- The two simulators order one reset edge differently and run different traffic in the resets run.
- The IR estimate at placement takes the cells at three times the workload's power.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates. The macro power of the sign-off is a fixed figure
  per macro, so fewer accesses do not show in it.
- Hold inside the block keeps +6.8 ps at FF; the views do not carry it (doc/integration.rst, Port timing).
- The sign-off's DRC ran on 188 of the die's 936 windows, and 32 of 66,370 compare points of its RTL comparison
  rest on 20,000 random cycles rather than a proof.

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the installed synthesis,
place-and-route, simulation and equivalence tools, and the sign-off command `signoff`, which the project needs as
an installed tool. tools/README.rst says which tool runs each step and gives their versions. Build output goes to
`build/`.

The test command, which CI runs with the rest of `.ci/run`:

    signoff run signoff/awsb.toml --only lock,design,bench,coverage,mutants

| command | what it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/awsb.v`, with the cell report and the SLVT share |
| `make register-report` | flops, hold multiplexers, clock gates and the inverters behind QN by unit, from a netlist |
| `make ci-flow` | synthesis, floorplan and placement through global placement |
| `make equiv` | proves the placed netlist equal to the RTL, with scan held off |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make handoff` | the whole flow to GDS, with LEF, Liberty and SPEF for each corner, both netlists and stand-alone SDCs, their checks, and the integration notes' port-timing table (`make port-table`) |
| `make gate-report` | each class of clock gate with its flops, worst enable slack at SS and lead over its flops, on the final layout |
| `make signoff` | the views, the project's own checks and the whole sign-off run (`SIGNOFF_ARGS=--record` records it) |
| `make frozen-pins FROZEN_DEF=...` | the outline, rows and pins of a release's final DEF, which the frozen check holds later layouts to (signoff/release-1.0-pins.def, runs/frozen-01.rst) |
| `make macro-access` | reads and writes per cycle of each macro kind at the workload run, and reads whose data is not captured (runs/access-01.rst) |
| `make ir-estimate` | the static drop of the placed design at estimated power, to judge a grid change |
| `make model` | the two Murphi protocol models (outside CI) |
| `make sim`, `make smoke`, `make unit` | the testbench, the bring-up bench and the unit benches in the simulator |
| `make lockstep` | release 1.0 beside the current RTL under the testbench and 140 random seeds, ports compared every cycle |
| `make scan-sim`, `make xcheck` | the scan shift through every chain, and the four-state check of the control outputs |
| `make picture`, `make floorplan-picture` | doc/layout.png and doc/floorplan.png from the final layout |

`make synth CT_DEPTH=32` sets another conflict-table depth (24 to 40, 24 by default); the sign-off and the bench
use the default.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, tests/ | the testbench, macro models, unit, smoke, scan, four-state, lockstep and macro-access benches, test cases |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | func.sdc and shift.sdc |
| flow/ | one Tcl script per layout stage, with the make fragments |
| scripts/ | the project's own checks (rules, clock tree, clock gates, floorplan, Vt mix, scan, four-state, views) and reports and generators (registers by unit, LEF comparison, release pins, feed points, port-timing table, pictures) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
