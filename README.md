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

The floorplan of the release 1.2 layout (doc/floorplan.png, commit 165c836, drawn by `make floorplan-picture`):
two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read logic on the west, the
drain and the CRC and log SRAMs on the east, the pointer-table register files in the band, the pin sides and the
northeast keep-out. doc/layout.png shows every routed wire.

## Status

**Release 1.2 is signed off.** At commit 165c836, `make signoff` from a clean checkout gave SIGNOFF PASS (29
checks) with every own check passing, and recorded its figures in runs/signoff.csv (run signoff-07). On that build,
`signoff run signoff/awsb.toml --release` at the release commit 45ae87b gave SIGNOFF PASS with the release bars,
the record check included (30 checks, runs/release-1.2.rst). The commits between the two change only documents,
run records, the pictures and runs/signoff.csv, none of them an input of the flow; later commits change only the
README and the release record.

- Release 1.2 is a derivative of release 1.1 for the chip's next floorplan, with another abstract: the same RTL
  and netlist, the same ports in the same order on each edge, in the outline that 48% utilization gives at
  release 1.1's size, 347.760 x 248.400 um instead of 353.808 x 252.720 um (runs/outline-01.rst). The sign-off's
  frozen check holds ports and pin order to release 1.0 (signoff/release-1.0-pins.def, runs/frozen-02.rst); pin
  shapes and outline follow the new die.
- Release 1.1 (commit 9cb62c8, layout of commit 6af2046, runs/release-1.1.rst) remains the release in release
  1.0's outline, with release 1.0's abstract. Both stay buildable from their commits: `git checkout 6af2046` (1.1)
  or `git checkout 1ba39c2` (1.0) and `make signoff` in a clean checkout rebuild that release's layout and
  sign-off.
- Closed for release 1.2: function (12 bench runs, coverage, mutants, gate-level simulation), size, structure,
  equivalence and the RTL comparison, crossings, frozen ports and pin order, setup and hold at every corner in
  both modes, electrical, parasitics, placement, macros, grid, routing, static IR drop, power, DRC, LVS, clocks,
  sdc, constrained, exceptions and the goals; and the project's own checks: the rule script (0 wires on reserved
  tracks, 0 clock-trunk shapes below M6 on 483 trunk nets, runs/rules-1.2.rpt), the clock tree, the clock gates,
  the floorplan and scan targets on the final layout (46.4% at global placement, 47.4% final), the scan shift
  through all 12 chains, the four-state check, the lockstep comparison with release 1.0, the Vt mix and the checks
  of the hand-off views. signoff/pending was empty for the release.
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.1 column comes from the final
layout of commit 6af2046, built from a clean checkout by `make signoff` (run signoff-06), on which the release run
of commit 9cb62c8 was made (run release-1.1). The release 1.2 column comes from the final layout of commit
165c836, built from a clean checkout by `make signoff` (run signoff-07), on which the release run of commit
45ae87b was made (run release-1.2), unless the run column says otherwise. Release 1.0's figures are in
runs/release-1.0.rst.

| target | required | release 1.1 | release 1.2 | run (1.2) |
|---|---|---|---|---|
| clk_core period, setup at SS | 909 ps | +19.2 ps | +53.4 ps | signoff-07 |
| Hold at SS, TT and FF, both modes | 0 ps | +22.2, +12.0, +6.7 ps | +11.6, +11.7, +2.9 ps | signoff-07 |
| cfg_clk period, scan shift | 10 ns | +4.12 ns | +4.17 ns | signoff-07 |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC | signoff-07 (sdc check) |
| Static IR drop per rail | 3% | 2.31% VDD (16.2 mV), 1.28% VSS | 2.10% VDD (14.7 mV), 1.77% VSS (12.4 mV) | signoff-07 |
| Outline | 48%, 1.4:1, at most 89,500 um2 | 353.808 x 252.720 um (89,414 um2), 44.8% at global placement, 45.9% final | 347.760 x 248.400 um (86,384 um2), 46.4% at global placement, 47.4% final | signoff-07, scripts/check_floorplan.py |
| Ports and pin order of release 1.0 | unchanged | unchanged, pins and outline too | unchanged | signoff-07 (frozen check) |
| SLVT share of cells | at most 25% | 9.12% of 100,723 | 12.61% of 98,104 | signoff-07, scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 56.0 ps, 311.5 ps | 39.5 ps, 321.4 ps | signoff-07, scripts/clock_report.tcl |
| Hold delay cells | at most 2,200 for 1.2 | 4,319 | 1,870 | signoff-07, make hold-report |
| Clock buffers, clock gates | - | 1,036, 296 | 1,088, 296 | signoff-07 |
| Clock gates' worst enable slack at SS | 0 ps | +13.3 ps (W register, from m_axi_wready) | +55.0 ps (a skid entry) | signoff-07, make gate-report |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 | runs/rules-1.2.rpt |
| Clock trunk wire below M6 | 0 | 0 (475 trunk nets) | 0 (483 trunk nets) | runs/rules-1.2.rpt |
| Trunk pin pairs whose stack reaches meet | none (1.2) | 31 | 0, and the route stage fails on one | signoff-07 (route log) |
| Scan chains | 12, within 10% | 12 of 1,730 to 1,731 flops, shift passes | the same | signoff-07 |
| Placed cells | at most 89,088 for 1.2 (about 50,000 planned) | 89,088 | 86,651 | signoff-07 |
| Standard-cell power at the workload (TT) | at most 2% above 1.1 for 1.2 | 15.22 mW (clock 4.52, registers 5.95, logic 4.76) | 15.37 mW (clock 4.59, registers 6.00, logic 4.78), 1.0% above 1.1 | signoff-07 |
| Total power at the workload (TT) | none stated | 244.4 mW, 229.2 mW in the macros (estimate) | 244.6 mW, 229.2 mW in the macros (estimate) | signoff-07 |
| Global route overflow | 0 before detailed routing | 0 | 0 | runs/outline-01.rst |
| M6 and M7 guide use in the pin channels | - | 12.2%, 17.4% | 14.6%, 18.9% | runs/outline-01.rst |
| Macro reads and writes per cycle at the workload | no access whose data is unused | banks 1.275 / 0.636, CRC 0.318 / 0.159, pointer table 0.098 / 0.032, log 0.025 / 0.013 | the same RTL | make macro-access (runs/access-01.rst) |
| Flops behind a clock gate | every group that holds under one enable | 92.3% (296 gates) | the same netlist | make register-report (runs/rtl-02.rst) |

At the other conflict-table depths the RTL synthesizes to 78,895 cells (CT_DEPTH 32) and 85,697 (40), about
96,000 and 103,000 placed, against the requirements' about 50,000 (runs/synth-03.rst).

The hold delay cells of release 1.2 were recovered in the repair, not in the tree: the ECO's hold repair with a
margin of zero or more padded every end that met hold narrowly, and it now mends only the misses against
constraints that keep 4 ps in hand (12 ps on port paths, where the sign-off reads the timing worse than our
timer). Copies of the large clock gates by place, which put both ends of the 512-bit register copies on one leaf
net, cut the cells on those copies further but raised the standard-cell power to 16.0 to 16.4 mW, beyond the 2%
allowed, so the release keeps one gate for each group (runs/outline-01.rst).

Four limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle,
which no redo log on one W channel reaches (16/33, review DR-4); and the outline goal's 89,500 um2 admits the
outline of release 1.0, which holds the netlist of release 1.1 at 44.8% only.

## Known weaknesses

These are written down so that they are not lost. Only the lockstep difference stands in signoff/pending.

- Three mutants of the sign-off's draw survive the testbench, and none can be seen at the ports (the record of the
  mutant survivors gives the reasons): the spare-ready term of bank 0, which acts only with more lines in flight
  than 24 slots hold, a word-take term of bank 3 that clears only a free bit that nothing reads, and one bit of
  replay's scan counter, whose count still ends the scan at the K-th header. The first may show from CT_DEPTH 32,
  which the bench never sets.
- The valid-load assertions check the chain of valids, not the data (review CG-4); the data rests on the
  testbench's comparisons and on `make lockstep`, which now also runs the register test from random start states,
  resets the register port in its random bench and compares the outputs that the interface fixes in reset. One of
  its random runs (seed 6) fails, because after a fatal error a W beat leaves one cycle ahead of release 1.0's,
  which the interface allows (run record Random start, cfg resets and buses in reset in the lockstep with release
  1.0). The allocation-stall counter cannot count at CT_DEPTH 24 (the plan, section Memories), so its gate is
  unchecked; the bench holds it to zero with every slot full.
- The sign-off reads some hold paths worse than the layout's timer: up to 10.7 ps on the inputs from m_axi_rdata
  into the R hold register and 2.5 ps on one register copy, on an earlier layout of release 1.2. The ECO keeps 4 ps
  in hand everywhere and 12 ps on port paths for it; the cause of the gap inside the block was not found.
- Hold inside the block keeps only +2.9 ps at FF in the sign-off; the views do not carry it (doc/integration.rst,
  Port timing).
- The global route fills 2,281 gcell edges beyond the adjusted capacity, against 1,497 in release 1.1, around the
  pointer-table register files in a band that lost 8.6 um of height; all have free tracks and the detailed route
  is clean, but no layout with a wider channel there was tried (doc/congestion.png).
- The R channel of the AXI4 port takes one beat per two cycles.
- scan_out is unknown in func on the netlist until the chain has been loaded once.
- The log record check against the bench's durable watermark plus 64 never comes near its bound in the bench.
- The two simulators order one reset edge differently and run different traffic in the resets run.
- The IR estimate at placement takes the cells at three times the workload's power.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates. The macro power of the sign-off is a fixed figure
  per macro, so fewer accesses do not show in it.
- The sign-off's DRC ran on 175 of the die's 875 windows, and 32 of 66,370 compare points of its RTL comparison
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
| `make hold-report` | the hold delay cells of the final layout by the kind of path that they pad |
| `make channel-report`, `make congestion-picture` | M6 and M7 use of the global route in the SRAM pin channels, and doc/congestion.png of the gcells beyond the adjusted capacity |
| `make signoff` | the views, the project's own checks and the whole sign-off run (`SIGNOFF_ARGS=--record` records it) |
| `make frozen-pins FROZEN_DEF=...` | the outline, rows and pins of a release's final DEF, which the frozen check holds later layouts to (signoff/release-1.0-pins.def, runs/frozen-01.rst and frozen-02.rst) |
| `make macro-access` | reads and writes per cycle of each macro kind at the workload run, and reads whose data is not captured (runs/access-01.rst) |
| `make ir-estimate` | the static drop of the placed design at estimated power, to judge a grid change |
| `make model` | the two Murphi protocol models (outside CI) |
| `make sim`, `make smoke`, `make unit` | the testbench, the bring-up bench and the unit benches in the simulator |
| `make lockstep` | release 1.0 beside the current RTL under the testbench, four random start states and 140 random seeds with core and cfg resets, ports compared every cycle |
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
