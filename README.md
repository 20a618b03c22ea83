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

![Routed layout](doc/layout.png)

The routed block (doc/layout.png, layout of commit a9eb430): two rows of eight data SRAMs around four pin
channels, the ingress and read logic on the west, the drain and the CRC and log SRAMs on the east, and the
northeast keep-out.

## Status

**The design is not signed off.** The figures below come from the layout built from a clean checkout of commit
a9eb430 (`make handoff`) and the whole sign-off run on it (run signoff-01 in runs/). Every item that is not met
stands in signoff/pending with its figure and cause.

- Closed: function (12 bench runs, coverage, mutants, gate-level simulation), size, structure, equivalence and the RTL comparison,
  setup and hold in both modes at every corner, electrical, parasitics, placement, macros, grid, routing (no
  marker, open or short), power, DRC, LVS, clocks, sdc, constrained, exceptions and goals in signoff-01; the clock tree, the outline, the Vt mix, wires on reserved
  tracks, the scan shift through every chain and the four-state check by the project's own scripts.
- Open: see signoff/pending and runs/signoff-01.rst. The static IR drop misses 3% at the band's register files,
  the reset synchronizers' bypass mux is merged into logic so the crossing check sees the raw resets reach 4,457
  flops, three clock-trunk shapes lie below M6, and runs/signoff.csv is not recorded yet. Review finding RTL-3
  is open.
- The RTL is frozen at commit a3ddebc (doc/plan.rst, RTL freeze). An RTL change since then needs a reason from a
  report, a review finding or a failing test, named in its commit.
- The block is flat, so flat timing across a hierarchy does not apply.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF. Figures that rest on the
SRAM macros, which have only a typical timing view, are estimates.

| target | required | measured | run |
|---|---|---|---|
| clk_core period, setup at SS | 909 ps | met, +21.2 ps | signoff-01 |
| Hold at SS, TT and FF, both modes | 0 ps | met, +1.9 ps at FF | signoff-01 |
| cfg_clk period, scan shift | 10 ns | met, +4.24 ns in shift at SS | signoff-01 |
| Port budgets (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC (sdc check) | signoff-01 |
| SLVT share of cells | at most 25% | 9.8% of 121,639 cells | final layout, scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 33.1 ps, 270.4 ps | final layout, scripts/clock_report.tcl |
| Utilization, aspect | 48%, 1.4:1 | 47.6%, 353.808 x 252.720 um (1.400:1) | final layout, scripts/check_floorplan.py |
| Static IR drop per rail | 3% | **missed**: 13.9% VDD, 16.8% VSS | signoff-01 |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | bench reads |
| Wires on reserved M6/M7 tracks | 0 | 0 | final layout, scripts/check_rules.tcl |
| Clock trunk wire below M6 | 0 | 3 shapes (0.312 um) | final layout, scripts/check_rules.tcl |
| Scan chains | 12, within 10% | 12 of 1,729 to 1,730 flops | final layout, scripts/check_floorplan.py |
| Placed cells | about 50,000 | 121,639 (see below) | final layout |

The cell count is about twice the plan's, because ASAP7's flops have only an inverted output and the registers
keep the RTL's polarity, so about 17,000 of the cells are inverters behind flop outputs (runs/synth-01.rst). The
conflict table is at its smallest accepted depth (CT_DEPTH 24) for that reason.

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
| `make handoff` | the whole flow to GDS, with LEF, Liberty and SPEF for each corner, netlist and SDC |
| `make signoff` | `make handoff`, the project's own checks and the whole sign-off run |
| `make model` | the two Murphi protocol models (outside CI) |
| `make sim`, `make smoke`, `make unit` | the testbench, the bring-up bench and the unit benches in the simulator |
| `make scan-sim`, `make xcheck` | the scan shift through every chain, and the four-state check of the control outputs |
| `make picture` | doc/layout.png from the final layout |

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
| scripts/ | the project's own checks (rules, clock tree, floorplan, Vt mix, scan, four-state, feed points) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
