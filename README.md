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

The floorplan of the release 1.3 layout (doc/floorplan.png, drawn by `make floorplan-picture` from the ECO's layout
of commit 7518830, the same picture as release 1.2's): two rows of eight data SRAMs around four pin channels, the
conflict table, ingress and read logic on the west, the drain and the CRC and log SRAMs on the east, the
pointer-table register files in the band, the pin sides and the northeast keep-out. doc/layout.png shows every
routed wire of the same layout.

## Status

**Release 1.3 gives SIGNOFF PASS, with one of the project's own checks open (the lockstep comparison, below).**
It is release 1.2's routed database with one functional ECO: each scan_out pin is
gated by scan_mode, so it is low in func as the RTL drives it (eco/scan_out.tcl, doc/interface.rst, Scan). The RTL,
constraints and flow scripts of release 1.2 are unchanged, and `make` rebuilds release 1.2's final DEF byte for byte
(SHA-256 e0d17d7d...3a8e, signoff-07's, checked by `make eco-base`) before the ECO runs on it. At commit 7518830,
`make signoff` from a clean checkout built release 1.2, the ECO and its views, ran every own check and
`signoff run signoff/awsb_eco.toml`, and gave SIGNOFF PASS; its figures are in runs/signoff.csv (run signoff-08). On
that build `signoff run signoff/awsb_eco.toml --release` at the release commit c45c757 gave SIGNOFF PASS with the
release bars, the record check included (30 checks, runs/release-1.3.rst). The commits between the two change only
documents, run records and the `make handoff` target, which `make signoff` does not use; later commits change only
the README and the release record.

- The ECO adds 24 cells (an AND2x2 on scan_mode and a new port buffer for each chain), moves and removes none, and
  routes 37 nets: the twelve scan_out nets, the 24 new nets around the gates and scan_mode. The sign-off's frozen
  check holds ports, pin order, pins, outline and placement to release 1.2's routed layout, and the ECO's goals
  hold those counts. The abstract (LEF) is release 1.2's, byte for byte.
- The sign-off now compares scan_out in func: equivalence and the RTL comparison prove it low there, and the
  four-state check of the routed netlist, which fails on release 1.2's on scan_out alone, passes on the ECO's.
- The testbench catches four of the seven mutants that survived release 1.2; the other three cannot be seen at the
  ports, with the reasons in runs/mutants-01.rst. No new test failed on the RTL of release 1.2, so no RTL patch was
  needed. The lockstep comparison with release 1.0 now also runs from random start states, resets the register
  port in its random bench and compares the outputs that the interface fixes in reset (runs/lockstep-01.rst).
- The gap between the sign-off's hold figures and the layout's timer was traced to two causes (runs/hold-01.rst):
  the port delays' reference register was chosen before parasitics were read, and the router's extraction reads
  clock wires short. The ECO's timing reads the open extractor's parasitics with the constraints after them and
  keeps 1 ps of hold in hand, where release 1.2's repair kept 4 ps, and 12 ps on port paths.
- Release 1.2 (commit 45ae87b, layout of 165c836, runs/release-1.2.rst) stays buildable: `make signoff-1.2` runs
  the sign-off on its own layout in this checkout, and its commit rebuilds it as released. Releases 1.1 (9cb62c8)
  and 1.0 (1ba39c2) are buildable from their commits.
- Open: one of the 156 lockstep runs (random seed 6) differs from release 1.0 by one W cycle after a fatal error,
  which the interface allows; it stands in signoff/pending under the key lockstep, so `make signoff` reports it as
  open. Every other own check passes.
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.2 column comes from run
signoff-07 (layout of commit 165c836, runs/release-1.2.rst). The release 1.3 column comes from the ECO's layout,
built from a clean checkout of commit 7518830 by `make signoff` (run signoff-08), on which the release run of commit
c45c757 was made (run release-1.3), unless the run column says otherwise.

| target | required | release 1.2 | release 1.3 | run (1.3) |
|---|---|---|---|---|
| clk_core period, setup at SS | 909 ps | +53.4 ps | +53.3 ps | signoff-08 |
| Hold at SS, TT and FF, both modes | 0 ps | +11.6, +11.7, +2.9 ps | +11.6, +11.6, +2.9 ps | signoff-08 |
| cfg_clk period, scan shift | 10 ns | +4.17 ns | +4.18 ns | signoff-08 |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC | signoff-08 (sdc check) |
| Static IR drop per rail | 3% | 2.10% VDD (14.7 mV), 1.77% VSS (12.4 mV) | 2.10% VDD (14.7 mV), 1.77% VSS | signoff-08 |
| Outline | 48%, 1.4:1, at most 89,500 um2 | 347.760 x 248.400 um (86,384 um2), 46.4% at global placement, 47.4% final | the same die, 47.4% final | signoff-08, scripts/check_floorplan.py |
| Ports, pin order, pins, outline and placement of release 1.2 | unchanged (1.3) | - | unchanged, 24 cells added, 0 moved, removed or resized | signoff-08 (frozen check, goals) |
| Nets rerouted by the ECO | what the change needs (37) | - | 37 | signoff-08 (frozen check) |
| Abstract (LEF) | unchanged (1.3) | - | the same file | make eco-lef |
| scan_out in func | low, as the RTL | follows the last flop, unknown after reset | low, proved by equivalence and the RTL comparison | signoff-08 |
| SLVT share of cells | at most 25% | 12.61% of 98,104 | 12.61% of 98,128 | scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 39.5 ps, 321.4 ps | 39.5 ps, 321.2 ps | scripts/clock_report.tcl |
| Clock gates' worst enable slack at SS | 0 ps | +55.0 ps (a skid entry) | +55.0 ps | make gate-report |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 | runs/rules-1.3.rpt |
| Clock trunk wire below M6 | 0 | 0 (483 trunk nets) | 0 (483 trunk nets) | runs/rules-1.3.rpt |
| Scan chains | 12, within 10% | 12 of 1,730 to 1,731 flops, shift passes | the same, shift passes through the gates | make scan-sim |
| Placed cells | about 50,000 planned | 86,651 | 86,675 | signoff-08 |
| Standard-cell power at the workload (TT) | within 2% of 1.2 for 1.3 | 15.37 mW (clock 4.59, registers 6.00, logic 4.78) | 15.58 mW (clock 4.64, registers 6.07, logic 4.86), 1.4% above 1.2 on the longer workload run of the new bench; 15.37 mW on 1.2's workload | signoff-08; eco-01 |
| Total power at the workload (TT) | none stated | 244.6 mW, 229.2 mW in the macros (estimate) | 244.8 mW, 229.2 mW in the macros (estimate) | signoff-08 |
| Mutants caught (all, control) | 26 of 30, 14 of 20; no survivor without a reason (1.3) | 28, 15 (7 survivors) | 29, 18 (3 survivors, equivalent) | signoff-08, runs/mutants-01.rst |
| Lockstep with release 1.0 | every run equal | 152 runs equal | 155 of 156 equal (seed 6 listed) | make lockstep |
| Hold gap between the layout's timer and the sign-off at FF | found and fixed at its cause (1.3) | up to 10.7 ps (4 ps and 12 ps kept in hand) | within 0.1 ps at FF and 1.0 ps at SS (1 ps kept in hand) | runs/hold-01.rst, runs/release-1.3.rst |
| Hold delay cells | - | 1,870 | 1,870 | make hold-report |
| Macro reads and writes per cycle at the workload | no access whose data is unused | banks 1.275 / 0.636, CRC 0.318 / 0.159, pointer table 0.098 / 0.032, log 0.025 / 0.013 | the same RTL | make macro-access (runs/access-01.rst) |

At the other conflict-table depths the RTL synthesizes to 78,895 cells (CT_DEPTH 32) and 85,697 (40), about
96,000 and 103,000 placed, against the requirements' about 50,000 (runs/synth-03.rst).

Four limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml and signoff/awsb_eco.toml add; the drain goal of 0.47 line per cycle stands below the nominal half
a line per cycle, which no redo log on one W channel reaches (16/33, review DR-4); and the outline goal's 89,500 um2
admits the outline of release 1.0, which holds the netlist of release 1.1 at 44.8% only.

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
- The layout's timer and the sign-off agree on hold within 0.1 ps at FF but read the worst SS port path 1.0 ps
  apart on the ECO's layout, which the ECO's 1 ps in hand covers exactly; SS was not traced further. Release 1.2's
  flow, which the ECO starts from, still repairs with its own extraction and margins (4 ps, 12 ps on ports).
- Hold inside the block keeps only +2.9 ps at FF in the sign-off; the views do not carry it (doc/integration.rst,
  Port timing).
- The global route fills 2,281 gcell edges beyond the adjusted capacity, against 1,497 in release 1.1, around the
  pointer-table register files in a band that lost 8.6 um of height; all have free tracks and the detailed route
  is clean, but no layout with a wider channel there was tried (doc/congestion.png).
- The R channel of the AXI4 port takes one beat per two cycles.
- The four-state check of the routed netlist starts cfg_clk inside the core reset, because four-state simulation
  cannot see that the request synchronizer and its stale flag start equal (runs/xcheck-01.rst); a core reset that
  ends before the first cfg_clk edge rests on that reasoning.
- The log record check against the bench's durable watermark plus 64 never comes near its bound in the bench.
- The two simulators order one reset edge differently and run different traffic in the resets run.
- The IR estimate at placement takes the cells at three times the workload's power.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates. The macro power of the sign-off is a fixed figure
  per macro, so fewer accesses do not show in it.
- The sign-off's DRC ran on a sample of the die's windows, and a few tens of the RTL comparison's points rest on
  20,000 random cycles rather than a proof (the figures of signoff-08 are in runs/release-1.3.rst).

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
| `make handoff` | the whole flow and the ECO to GDS, with LEF, Liberty and SPEF for each corner, both netlists and stand-alone SDCs of the ECO's layout, their checks, and the integration notes' port-timing table (`make port-table`) |
| `make gate-report` | each class of clock gate with its flops, worst enable slack at SS and lead over its flops, on the final layout |
| `make hold-report` | the hold delay cells of the final layout by the kind of path that they pad |
| `make channel-report`, `make congestion-picture` | M6 and M7 use of the global route in the SRAM pin channels, and doc/congestion.png of the gcells beyond the adjusted capacity |
| `make eco` | release 1.2's layout from the unchanged flow, then the scan output ECO on it and its timing at SS and FF in both modes (`build/eco/`) |
| `make eco-base`, `make eco-lef` | release 1.2's final DEF against signoff-07's checksum, and the ECO's abstract against release 1.2's |
| `make signoff` | the ECO's views, the project's own checks on the ECO's layout and the whole sign-off run of signoff/awsb_eco.toml (`SIGNOFF_ARGS=--record` records it) |
| `make signoff-1.2` | the same for release 1.2's layout with signoff/awsb.toml |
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
| eco/ | the scan output ECO on release 1.2's routed database, its extraction and timing, its make fragment and release 1.2's DEF checksum |
| scripts/ | the project's own checks (rules, clock tree, clock gates, floorplan, Vt mix, scan, four-state, views) and reports and generators (registers by unit, LEF comparison, release pins, feed points, port-timing table, pictures) |
| signoff/ | the sign-off configurations (awsb_eco.toml for release 1.3, awsb.toml for release 1.2's layout), the locked limits and the pending list |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
