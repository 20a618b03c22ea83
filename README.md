# Ersatz-AWSB

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, one instance per
200GbE port. It takes atomic writes of 1 to 16 lines of 64 bytes at one line per cycle, checks each line and each
write by CRC-32C, and stages the lines in four banks of SRAM. A redo record goes to the host's log ring over a
512-bit AXI4 manager port, and the write commits, in one step and in arrival order, when that record is durable.
The home lines follow. Reads that hit a committed write are served from its staged lines, and after a restart
replay completes every committed write that lacks its completion record.

The block is one flat level, `awsb`, on ASAP7, with 23 SRAM macros and a 100 MHz register port. Release 1.4 is the
1.2 GHz grade (clk_core at 833 ps) and this checkout builds it; release 1.3 is the 1.1 GHz part (909 ps) of the
requirements. The specification is doc/plan.rst, the port and register behaviour doc/interface.rst, the review
table doc/design_review.rst and the integration notes doc/integration.rst.

![Layout](doc/layout.png)

The routed layout of release 1.4 (doc/layout.png, drawn by `make picture` from the final layout of commit c4950cf,
run signoff-10): two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read logic
on the west, the drain and the CRC and log SRAMs on the east, the pointer-table register files in the band, the pin
sides and the northeast keep-out. doc/floorplan.png shows the floorplan alone.

## Status

**Release 1.4 (release commit 2496227, 1.2 GHz) is released at 833 ps on SIGNOFF PASS. One of the project's own
bounds is missed and stands in tb/pending: the layout holds 3,293 hold delay cells against 2,200.** `make signoff`
from a clean checkout of commit c4950cf rebuilt the block from the RTL to GDS and its views, ran every own check and
`signoff run signoff/awsb.toml`, and gave SIGNOFF PASS with 28 checks passed (run signoff-10, runs/signoff-10.rst,
runs/signoff.csv). On that build, `signoff run signoff/awsb.toml --release` at the release commit gave SIGNOFF PASS
with 29 checks, the record among them (runs/release-1.4.rst). The commits from c4950cf to the release commit change
only run records, tb/pending and documents, and the later ones only documents and run records. Release 1.3
(c45c757) stays buildable from its commit.

- Every own check of `make signoff` passed but one, the bound on hold delay cells, which stands in tb/pending with
  its figure. Every S-6 layout gave about 3,300 to 3,600 cells, where the grade's layout before S-6 gave 1,696;
  the tree's skew at FF rose from 35.2 to 48.7 ps, and most of the cells pad register-to-register copies and SRAM
  inputs (runs/signoff-10.rst).
- The grade's last miss before this release was the R hold register's clock gate, whose enable was m_axi_rvalid
  (-4.42 ps, run signoff-09). S-6 (doc/plan.rst, Speed grade at 1.2 GHz, reviewed as SG-17 to SG-22) takes every
  AXI input off clock-gate enables and wide selects: the R hold register opens on registered state and takes
  m_axi_rdata at its D pins, AR is two entries, AW and W are queues shown at the port through pointer copies, and
  each late input picks its registers' next values in kept kit cells. `make axi-fanin` holds the rule on the
  layout. runs/speed-03.rst gives the path list's groups before and after, at placement and after the tree.
- Every port stays equal to release 1.3's RTL in every cycle: `make lockstep` passes 161 of 161 (the 156 runs of
  the bench and random traffic, and five runs of the allocator beside release 1.3's allocator).
- The same layout meets 909 ps with +103.2 ps of setup at SS (`make timing-909`, runs/release-1.4.rst).
- The flow's views, the route stage's report and the own clock-gate check now time on the open extractor's
  parasitics with the platform's cut resistances. The clock-gate check reads the worst gate 1.2 ps below the
  sign-off.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.3 column comes from run
signoff-08 (release 1.3, commit c45c757, the ECO's layout of commit 7518830). The release 1.4 column comes from the
final layout built from a clean checkout of commit c4950cf by `make signoff` (run signoff-10), unless the run
column says otherwise.

| target | required | release 1.3 (1.1 GHz) | release 1.4 (1.2 GHz) | run (1.4) |
|---|---|---|---|---|
| clk_core period, setup at SS (func) | 909 ps (1.3), 833 ps (1.4) | +53.3 ps at 909 ps | +27.2 ps at 833 ps; +103.2 ps at 909 ps (same layout) | signoff-10; make timing-909 |
| Setup at SS, TT, FF (func) | 0 ps | +53.3, +135.5, +172.7 ps | +27.2, +112.1, +142.8 ps | signoff-10 |
| Hold at SS, TT and FF, func (shift) | 0 ps | +11.6, +11.6, +2.9 ps (the same) | +7.8, +7.6, +3.2 ps (the same) | signoff-10 |
| cfg_clk period, scan shift setup | 10 ns | +4.18 ns | +4.12 ns | signoff-10 |
| Port delays (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC, in ps as before | signoff-10 (sdc check) |
| Static IR drop per rail | 3% | 2.10% VDD (14.7 mV), 1.77% VSS | 2.22% VDD (15.5 mV), 1.85% VSS; about 2.34% with the macros' power scaled to 1.2 GHz (own estimate) | signoff-10 |
| Ports, pin order, pins and outline of release 1.2 | unchanged | unchanged (ECO) | unchanged | signoff-10 (frozen check) |
| Abstract (LEF) against release 1.2 | size and pins equal | the same file | size and pins equal | make lef-pins |
| Utilization, global placement and final | 48% | 46.4%, 47.4% | 46.1%, 47.0% | scripts/check_floorplan.py |
| scan_out in func | low, as the RTL | low (ECO) | low, gated in the flow's scan stitch | signoff-10 (equiv, rtl) |
| SLVT share of cells | at most 25% | 12.61% of 98,128 | 11.41% of 95,836 | scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 39.5 ps, 321.2 ps | 54.9 ps, 310.4 ps | scripts/clock_report.tcl |
| Clock gates' worst enable slack at SS (our timer, views' parasitics) | 0 ps | +55.0 ps | +26.0 ps (response-buffer gates; the sign-off reads +27.2 ps) | make gate-report |
| AXI inputs at gate enables, and registers that one reaches | none, at most 40 | not checked | none; at most 31 (m_axi_wready) | make axi-fanin |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks, trunk wire below M6 | 0, 0 | 0, 0 (483 trunk nets) | 0, 0 (435 trunk nets) | runs/rules-1.4.rpt |
| Scan chains | 12, within 10% | 12 of 1,730 to 1,731 flops, shift passes | 12 of 1,736 flops, shift passes | make scan-sim |
| Placed cells | at most 91,000 (1.3 plus 5%) | 86,675 | 84,383 | signoff-10 (goal) |
| Hold delay cells | at most 2,200 | 1,870 | **3,293 (missed, in tb/pending)** | make hold-check |
| Standard-cell power at the workload (TT) | at most 17.85 mW at 1.2 GHz | 15.58 mW at 1.1 GHz (clock 4.64, registers 6.07, logic 4.86) | 17.37 mW (clock 5.28, registers 6.92, logic 5.17) | signoff-10; scripts/cell_power.py |
| Total power at the workload (TT) | none stated | 244.8 mW, 229.2 mW in the macros (estimate) | 253.6 mW (estimate) | signoff-10 |
| Mutants caught (all, control) | no survivor without a reason | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 (3 survivors with reasons) | signoff-10, runs/signoff-10.rst |
| Clock-domain crossings, equivalence, DRC, LVS | pass | pass | pass | signoff-10, release run |
| Lockstep | every run equal (1.4: with release 1.3) | 155 of 156 equal with release 1.0 (seed 6 listed) | 161 of 161 equal with release 1.3 | make lockstep |
| Four-state check, RTL and routed netlist | no control output unknown | pass, pass | pass, pass | make xcheck, xcheck-netlist |

Four limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle, which
no redo log on one W channel reaches (16/33, review DR-4); and the outline goal's 89,500 um2 admits the outline of
release 1.0, which holds the netlist of release 1.1 at 44.8% only. The locked clk_core period of 0.909 ns is a
longest period, so the grade's own goal (period at most 0.833 ns) is in signoff/awsb.toml.

## Known weaknesses

These are written down so that they are not lost. tb/pending lists the one own target that is missed.

- The layout holds 3,293 hold delay cells, 1,093 over the bound. The cause found is the tree's larger skew at FF on
  the S-6 layouts, not the new storage; a tighter skew target and smaller hold margins before routing were tried and
  not taken (runs/signoff-10.rst).
- The R hold register is open in every cycle that a read is in flight (54.8% of the workload's cycles, about
  0.5 mW), because m_axi_rvalid may no longer reach its gate. The standard-cell power keeps 0.48 mW of its bound.
- Three ends stood below +15 ps after the release build's tree (runs/speed-03.rst): rd_rsp_ready into the
  response-buffer gates (+5.3 ps, the sign-off's worst end at +27.2 ps after routing), a 26-level comparison in
  replay (+9.6 ps), and the AR address, whose one read pointer drives 48 multiplexers (+14.4 ps). The release
  build ran through routing before its tree was read.
- The two core reset synchronizers release at most a cycle apart in silicon and never in simulation; the
  assertion a_axi_reset_skew states why that is harmless, and no bench run forces the skew (review SG-11).
- Three mutants of the sign-off's draw survive the locked bench: release 1.3's two and the second reset
  synchronizer's first stage without its reset, which releases the AXI outputs a cycle early as S-4 allows
  (runs/mutants-01.rst, runs/mutants-02.rst).
- No bench run empties a bank's spare line, so the allocator's refill is checked only by the allocator runs of
  `make lockstep`, beside release 1.3's allocator.
- The allocation-stall counter cannot count at CT_DEPTH 24 (the plan, section Memories), so its gate is unchecked;
  the bench holds it to zero with every slot full.
- The R channel of the AXI4 port takes one beat per two cycles.
- Hold inside the block keeps only +3.2 ps at FF in the sign-off; the views do not carry it
  (doc/integration.rst, Port timing).
- The four-state check of the routed netlist starts cfg_clk inside the core reset, because four-state simulation
  cannot see that the request synchronizer and its stale flag start equal (runs/xcheck-01.rst).
- The two simulators order one reset edge differently and run different traffic in the resets run.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates. The macro power of the sign-off is a fixed figure
  per macro, taken as stated at 1.2 GHz; scaled from 1.1 to 1.2 GHz it would raise the drop to about 2.34% on the
  worst rail, from 2.22% (our own linear estimate, not a sign-off figure).
- The sign-off's DRC ran on a sample of the die's windows, and a few tens of the RTL comparison's points rest on
  random cycles rather than a proof.

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the installed synthesis,
place-and-route, simulation and equivalence tools, OpenROAD for the extraction after routing, and the sign-off
command `signoff`, which the project needs as an installed tool. tools/README.rst says which tool runs each step and
gives their versions. Build output goes to `build/`.

The test command, which CI runs with the rest of `.ci/run`:

    signoff run signoff/awsb.toml --only lock,design,bench,coverage,mutants

| command | what it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/awsb.v`, with the cell report and the SLVT share |
| `make register-report` | flops, hold multiplexers, clock gates and the inverters behind QN by unit, from a netlist |
| `make ci-flow` | synthesis, floorplan and placement through global placement |
| `make equiv` | proves the placed netlist equal to the RTL, with scan held off |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make finish` | the whole flow to the final layout and GDS (`build/flow/`) |
| `make handoff` | the hand-off views of the final layout (GDS, LEF, Liberty and SPEF for each corner, both netlists, stand-alone SDCs), their checks and the integration notes' port-timing table |
| `make signoff` | the views, the project's own checks and the whole sign-off run of signoff/awsb.toml (`SIGNOFF_ARGS=--record` records it) |
| `make timing-909` | the sign-off's timing of the same layout with clk_core at 909 ps, the 1.1 GHz grade |
| `make lef-pins` | the abstract's size and pins against release 1.2's (signoff/release-1.2-pins.lef) |
| `make gate-report` | each class of clock gate with its flops, worst enable slack at SS and lead over its flops |
| `make gate-share` | the workload run with a probe on every clock gate: each class's open share, and with `GATES_REPORT=` a gate report an estimate of its flops' clock power |
| `make axi-fanin` | fails on a clock-gate enable with an AXI input in its fan-in, or an AXI input that reaches more than 40 registers (`AXI_FANIN_DEF=` another layout) |
| `make hold-report`, `make hold-check` | the hold delay cells of the final layout by the kind of path that they pad, and their bound |
| `make channel-report`, `make congestion-picture` | M6 and M7 use of the global route in the SRAM pin channels, and the gcells beyond the adjusted capacity |
| `make frozen-pins FROZEN_DEF=...` | the outline, rows and pins of a release's final DEF, which the frozen check holds later layouts to |
| `make macro-access` | reads and writes per cycle of each macro kind at the workload run |
| `make ir-estimate` | the static drop of the placed design at estimated power, to judge a grid change |
| `make model` | the two Murphi protocol models (outside CI) |
| `make sim`, `make smoke`, `make unit` | the testbench, the bring-up bench and the unit benches in the simulator |
| `make lockstep` | release 1.3's RTL beside the current RTL under the testbench, four random start states and 140 random seeds with core and cfg resets, ports compared every cycle, and five runs of the allocator beside release 1.3's allocator with takes and frees that empty the spare lines |
| `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the scan shift through every chain, and the four-state check of the control outputs on the RTL and on a netlist |
| `make picture`, `make floorplan-picture` | doc/layout.png and doc/floorplan.png from the final layout |

`make synth CT_DEPTH=32` sets another conflict-table depth (24 to 40, 24 by default); the sign-off and the bench
use the default. The path lists of runs/speed-01.rst, speed-02.rst and speed-03.rst come from
`scripts/path_list.tcl` and `scripts/path_groups.py`.

Earlier releases build from their own commits: release 1.3 (c45c757, the scan output ECO on release 1.2's layout),
1.2 (45ae87b), 1.1 (9cb62c8) and 1.0 (1ba39c2).

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, tests/ | the testbench, macro and cell models, unit, smoke, scan, four-state, lockstep, gate-probe and macro-access benches, test cases |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | func.sdc and shift.sdc; func.sdc sets clk_core's period (833 ps, or CORE_PERIOD in ps) |
| flow/ | one Tcl script per layout stage, with the make fragments |
| scripts/ | the project's own checks (rules, clock tree, clock gates, AXI inputs at gates and selects, floorplan, Vt mix, scan, four-state, views, cell power) and reports and generators (path lists, registers by unit, LEF comparison, release pins, feed points, port-timing table, pictures) |
| signoff/ | the sign-off configuration, the locked limits, the feed points and release 1.2's pins and abstract for the frozen and LEF checks |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
