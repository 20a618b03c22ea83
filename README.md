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

The floorplan of the final layout (doc/floorplan.png, release commit 1ba39c2, drawn by `make floorplan-picture`):
two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read logic on the west, the
drain and the CRC and log SRAMs on the east, the pointer-table register files in the band, the pin sides and the
northeast keep-out. doc/layout.png shows every routed wire.

## Status

**Release 1.0 is signed off.** At the release commit 1ba39c2, `make signoff` from a clean checkout gave SIGNOFF
PASS (29 checks, the record check included) with every own check passing, and `signoff run signoff/awsb.toml
--release` on that build gave SIGNOFF PASS with the release bars (runs/release-1.0.rst). The same layout, built
from commit 038c7e7, gave SIGNOFF PASS in the recorded run signoff-05 (runs/signoff-05.rst). Later commits change
only documents and records.

- Closed: function (12 bench runs, coverage, mutants, gate-level simulation), size, structure, equivalence and
  the RTL comparison, crossings (the resets included), setup and hold at every corner in both modes, electrical,
  parasitics, placement, macros, grid, routing, static IR drop, power, DRC, LVS, clocks, sdc, constrained,
  exceptions and the goals (outline, ingress and drain rates); and the project's own checks: the rule script
  (0 wires on reserved tracks, 0 clock-trunk shapes below M6, runs/rules-1.0.rpt), the clock tree, the floorplan
  and scan targets, the scan shift through all 12 chains, the four-state check, the Vt mix and the checks of the
  hand-off views. Review finding RTL-3 is closed (doc/design_review.rst).
- Open: nothing in signoff/pending. The weaknesses listed below and in the run records stand.
- The RTL is frozen at commit a3ddebc (doc/plan.rst, RTL freeze). It changed once since, for the reset crossing
  of signoff-01 and review finding RTL-3 (runs/rtl-01.rst).
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. Every figure comes from the final layout of
the release commit 1ba39c2, built from a clean checkout by `make signoff` (run release-1.0 in runs/), unless the
run column says otherwise. That layout is byte for byte the one of commit 038c7e7, whose recorded run signoff-05
gave the same figures.

| target | required | measured | run |
|---|---|---|---|
| clk_core period, setup at SS | 909 ps | met, +29.8 ps | release-1.0 |
| Hold at SS, TT and FF, both modes | 0 ps | met, +20.9 ps at SS, +11.1 ps at TT, +5.9 ps at FF | release-1.0 |
| cfg_clk period, scan shift | 10 ns | met, +4.16 ns in shift at SS | release-1.0 |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC (sdc check) | release-1.0 |
| Static IR drop per rail | 3% | 2.34% VDD (16.4 mV), 1.29% VSS, with the feed points of doc/integration.rst | release-1.0 |
| Outline | 48%, 1.4:1, at most 89,500 um2 | 353.808 x 252.720 um (89,414 um2), 47.3% | release-1.0, scripts/check_floorplan.py |
| SLVT share of cells | at most 25% | 8.37% of 117,482 cells | release-1.0, scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 47.4 ps, 285.5 ps | release-1.0, scripts/clock_report.tcl |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | release-1.0, bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | release-1.0, bench workload |
| Read-hit latency | at most 7 cycles | 7 | bench reads |
| Wires on reserved M6/M7 tracks | 0 | 0 | release-1.0, scripts/check_rules.tcl |
| Clock trunk wire below M6 | 0 | 0 (127 trunk nets) | release-1.0, scripts/check_rules.tcl |
| Scan chains | 12, within 10% | 12 of 1,729 to 1,730 flops, shift simulation passes | release-1.0 |
| Placed cells | about 50,000 | 105,847 (see below) | release-1.0 |
| Power at the workload (TT) | none stated | 265.9 mW, 229.2 mW of it in the macros (estimate) | release-1.0 |

The cell count is about twice the plan's, because ASAP7's flops have only an inverted output and the registers
keep the RTL's polarity, so about a fifth of the cells are inverters behind flop outputs (doc/plan.rst, size). The
conflict table is at its smallest accepted depth (CT_DEPTH 24) for that reason. The hold buffers fell from about
5,800 to 700 once the scan chains were reordered by leaf buffer after the clock tree (runs/scan-01.rst), and rose
to 1,559 when the ECO began to keep 3 ps of hold in hand at FF (runs/signoff-05.rst).

Three limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; and the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle,
which no redo log on one W channel reaches (16/33, review DR-4).

## Known weaknesses

These are not sign-off misses, and none stands in signoff/pending; each is written down so that it is not lost.

- The R channel of the AXI4 port takes one beat per two cycles.
- scan_out is unknown in func on the netlist until the chain has been loaded once.
- Three mutants survive the bench (an h_log_k bit on a hold path, an extra pointer-table read, a seq_step term
  beyond reach at CT_DEPTH 24). They were judged unobservable at the ports by reasoning, not by a proof.
- The log record check against the bench's durable watermark plus 64 never comes near its bound in the bench.
- The two simulators order one reset edge differently and run different traffic in the resets run.
- Four pairs of clock trunk pins stand too close for a routing wall between them; none was joined below M6 on
  the final layout, but nothing in the flow prevents it.
- The IR estimate at placement takes the cells at three times the workload's power.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates.
- Hold inside the block keeps +5.9 ps at FF; the views do not carry it (doc/integration.rst, Port timing).
- The sign-off's DRC ran on 188 of the die's 936 windows, and 32 of 66,358 compare points of its RTL comparison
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
| `make ci-flow` | synthesis, floorplan and placement through global placement |
| `make equiv` | proves the placed netlist equal to the RTL, with scan held off |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make handoff` | the whole flow to GDS, with LEF, Liberty and SPEF for each corner, both netlists and stand-alone SDCs, their checks, and the integration notes' port-timing table (`make port-table`) |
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
| tb/, tests/ | the testbench, macro models, unit, smoke, scan and four-state benches, test cases |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | func.sdc and shift.sdc |
| flow/ | one Tcl script per layout stage, with the make fragments |
| scripts/ | the project's own checks (rules, clock tree, floorplan, Vt mix, scan, four-state, views) and generators (feed points, port-timing table, pictures) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
