# Ersatz-AWSB

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, one instance per
200GbE port. It takes atomic writes of 1 to 16 lines of 64 bytes at one line per cycle, checks each line and each
write by CRC-32C, and stages the lines in four banks of SRAM. A redo record goes to the host's log ring over a
512-bit AXI4 manager port, and the write commits, in one step and in arrival order, when that record is durable.
The home lines follow. Reads that hit a committed write are served from its staged lines, and after a restart
replay completes every committed write that lacks its completion record.

The block is one flat level, `awsb`, on ASAP7, with 23 SRAM macros and a 100 MHz register port. Release 1.5 is the
1.2 GHz grade (clk_core at 833 ps) with four repairs at its ports, and this checkout builds it; release 1.4
(2496227) is the same grade before them, and release 1.3 (c45c757) the 1.1 GHz part (909 ps) of the requirements.
The specification is doc/plan.rst, the port and register behaviour doc/interface.rst, the review table
doc/design_review.rst and the integration notes doc/integration.rst.

![Layout](doc/layout.png)

The routed layout of release 1.5 (doc/layout.png, drawn by `make picture` from the final layout of commit 966def0,
run signoff-11): two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read logic
on the west, the drain and the CRC and log SRAMs on the east, the pointer-table register files in the band, the pin
sides and the northeast keep-out. doc/floorplan.png shows the floorplan alone.

## Status

**Release 1.5, the layout of commit 966def0, gives SIGNOFF PASS at 833 ps. Two of the project's own bounds are
missed and stand in tb/pending: 3,008 hold delay cells against 2,200, and 17.90 mW of standard-cell power at the
workload against 17.85 mW.** `make signoff` from a clean checkout of commit 966def0 rebuilt the block from the RTL
to GDS and its views, ran every own check and `signoff run signoff/awsb.toml --record`, and gave SIGNOFF PASS with
28 checks passed (run signoff-11, runs/repairs-01.rst, runs/signoff.csv). The commits after 966def0 change only
run records, tb/pending and documents. Release 1.5 (release commit e44ff43) is released on that build: `signoff run
signoff/awsb.toml --release` at the release commit passed 29 checks, the record among them
(runs/release-1.5.rst). The commits after e44ff43 change only documents and run records.

- Release 1.5 repairs four rules that release 1.4 broke at its ports (runs/repairs-01.rst): the home burst of a
  committed write now goes ahead of newer log records, idle count-zero headers stop once the write channels are
  quiet whatever the host's B latency, clearing enable lets a write in progress take its last beats and get its
  status, and LOG_BASE and LOG_K are taken only between a core reset and the enable that starts replay. Each has a
  directed phase in the bench that fails on release 1.4. The interface gives software the steps to move or
  resize the ring, and a review of the four changes is in the review table (PC-1 to PC-14).
- Every port equals release 1.3's RTL with those four repairs written into it, in every cycle: `make lockstep`
  passes 161 of 161. Against the plain release 1.3 RTL the runs differ, first at m_axi_awvalid.
- The drain figure is now taken between two writes with as many log records ahead of their home lines, since the
  repaired drain sends runs of log records and home bursts. It reads 0.4848 (16/33, W busy in every cycle); the
  old window read 0.490 on release 1.4, above that ceiling.
- Sustained runs at long host latencies (`make throughput`, runs/throughput-01.rst) show CT_DEPTH 24 holding
  0.47 line per cycle up to a B latency of 330 cycles and CT_DEPTH 40 up to 515. A lone write holds its slot for
  81 + 2L cycles. The plan's budget gives these measured figures.
- Standard-cell power rose from 17.37 to 17.90 mW, 0.05 mW over the bound, and hold delay cells fell from 3,293 to
  3,008. Release 1.4's layout rebuilt on this machine gives its 17.37 mW again. The repaired drain runs the same
  workload in 1.3% fewer cycles, and this layout's switching energy is 5.5% higher, with 6% more wire
  (runs/repairs-01.rst).
- Release 1.4 (2496227) and release 1.3 (c45c757) stay buildable from their commits. eco/ keeps release 1.3's scan
  output ECO as it ran at c45c757; the Makefile and CI do not use it.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.4 column comes from run
signoff-10 (the final layout of commit c4950cf, release commit 2496227). The release 1.5 column comes from the
final layout built from a clean checkout of commit 966def0 by `make signoff` (run signoff-11), unless the run
column says otherwise.

| target | required | release 1.4 | release 1.5 | run (1.5) |
|---|---|---|---|---|
| clk_core period, setup at SS (func) | 833 ps (1.2 GHz grade), 909 ps (requirements) | +27.2 ps at 833 ps; +103.2 ps at 909 ps | +28.0 ps at 833 ps; +101.1 ps at 909 ps (same layout) | signoff-11; make timing-909 |
| Setup at SS, TT, FF (func) | 0 ps | +27.2, +112.1, +142.8 ps | +28.0, +106.4, +137.5 ps | signoff-11 |
| Hold at SS, TT and FF, func (shift) | 0 ps | +7.8, +7.6, +3.2 ps (the same) | +7.2, +8.0, +4.5 ps (the same) | signoff-11 |
| cfg_clk period, scan shift setup | 10 ns | +4.12 ns | +4.09 ns | signoff-11 |
| Port delays (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC | signoff-11 (sdc check) |
| Static IR drop per rail | 3% | 2.22% VDD (15.5 mV), 1.85% VSS | 2.22% VDD (15.5 mV), 1.86% VSS | signoff-11 |
| Ports, pin order, pins and outline of release 1.2 | unchanged | unchanged | unchanged | signoff-11 (frozen check) |
| Abstract (LEF) against release 1.2 | size and pins equal | size and pins equal | size and pins equal | make lef-pins |
| Utilization, global placement and final | 48% | 46.1%, 47.0% | 46.2%, 47.0% | scripts/check_floorplan.py |
| scan_out in func | low, as the RTL | low, gated in the flow's scan stitch | the same | signoff-11 (equiv, rtl) |
| SLVT share of cells | at most 25% | 11.41% of 95,836 | 10.24% of 96,122 | scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 54.9 ps, 310.4 ps | 45.9 ps, 315.1 ps | scripts/clock_report.tcl |
| Clock gates' worst enable slack at SS (our timer, views' parasitics) | 0 ps | +26.0 ps | +33.0 ps (response-buffer gates) | make gate-report |
| AXI inputs at gate enables, and registers that one reaches | none, at most 40 | none; at most 31 | none; at most 31 (m_axi_wready) | make axi-fanin |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 (writes 8 to 56) | 0.4848 (balanced window) | bench workload |
| Longest host B latency at 0.47 line per cycle, CT_DEPTH 24 and 40 | none stated | not measured | 330 and 515 cycles | make throughput |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks, trunk wire below M6 | 0, 0 | 0, 0 (435 trunk nets) | 0, 0 (462 trunk nets) | runs/rules-1.5.rpt |
| Scan chains | 12, within 10% | 12 of 1,736 flops, shift passes | 12 of 1,736 flops, shift passes | make scan-sim |
| Placed cells | at most 91,000 (1.3 plus 5%) | 84,383 | 84,669 | signoff-11 (goal) |
| Hold delay cells | at most 2,200 | 3,293 (missed) | **3,008 (missed, in tb/pending)** | make hold-check |
| Standard-cell power at the workload (TT) | at most 17.85 mW at 1.2 GHz | 17.37 mW (clock 5.28, registers 6.92, logic 5.17) | **17.90 mW (clock 5.34, registers 6.96, logic 5.60; missed, in tb/pending)** | signoff-11; scripts/cell_power.py |
| Total power at the workload (TT) | none stated | 253.6 mW (estimate) | 254.1 mW, 236.2 mW in the macros (estimate) | signoff-11 |
| Mutants caught (all, control) | no survivor without a reason | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (the same 3 survivors, with reasons) | signoff-11 |
| Clock-domain crossings, equivalence, DRC, LVS | pass | pass | pass | signoff-11 |
| Lockstep | every run equal | 161 of 161 with release 1.3 | 161 of 161 with release 1.3 and the four repairs | make lockstep |
| Four-state check, RTL and routed netlist | no control output unknown | pass, pass | pass, pass | make xcheck, xcheck-netlist |

Four limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle, which
no redo log on one W channel reaches (16/33, review DR-4); and the outline goal's 89,500 um2 admits the outline of
release 1.0, which holds the netlist of release 1.1 at 44.8% only. The locked clk_core period of 0.909 ns is a
longest period, so the grade's own goal (period at most 0.833 ns) is in signoff/awsb.toml.

## Known weaknesses

These are written down so that they are not lost. tb/pending lists the two own targets that are missed.

- The layout holds 3,008 hold delay cells, 808 over the bound. The cause found on release 1.4 was the tree's larger
  skew at FF on the S-6 layouts; this layout's skew at FF is 31.5 ps, and the cells still pad register-to-register
  copies and SRAM inputs (runs/signoff-10.rst). A tighter skew target and smaller hold margins before routing were
  tried on release 1.4 and not taken.
- Standard-cell power is 17.90 mW at the workload, 0.05 mW over the bound. The workload's standard-cell energy
  rose 1.7% with 6% more wire on this layout, and the same work runs in 1.3% fewer cycles. No attempt to recover
  it has been made.
- The R hold register is open in every cycle that a read is in flight (54.8% of release 1.4's workload cycles,
  about 0.5 mW), because m_axi_rvalid may no longer reach its gate.
- The ring move and resize procedure of the interface, and the rule that software writes LOG_BASE and LOG_K again
  and reads them back after every core reset before it sets enable, are software rules with no test; the block
  has no flag or idle bit that would enforce them (review PC-1, PC-2, PC-3, PC-4). The bounds for fatal against
  ingress have no test either (PC-5).
- The bench checks the drain-order bound of two newer log records at one host latency (100 cycles) and one write
  length (16 lines); a scratch sweep of other latencies and lengths saw at most two (runs/repairs-01.rst).
- With a slow host, the watermark that the ring holds lags by up to one B latency plus 256 cycles, since the idle
  count waits for every B; every completion still reaches a header.
- CT_DEPTH 32 was not measured at long latencies, and the throughput runs send only 16-line writes with every
  ready high (runs/throughput-01.rst).
- The two core reset synchronizers release at most a cycle apart in silicon and never in simulation; the
  assertion a_axi_reset_skew states why that is harmless, and no bench run forces the skew (review SG-11).
- Three mutants of the sign-off's draw survive the bench: release 1.3's two and the second reset synchronizer's
  first stage without its reset, which releases the AXI outputs a cycle early as S-4 allows (runs/mutants-01.rst,
  runs/mutants-02.rst).
- No bench run empties a bank's spare line, so the allocator's refill is checked only by the allocator runs of
  `make lockstep`, beside release 1.3's allocator.
- The allocation-stall counter cannot count at CT_DEPTH 24 (the plan, section Memories), so its gate is unchecked;
  the bench holds it to zero with every slot full.
- The R channel of the AXI4 port takes one beat per two cycles.
- Hold inside the block keeps only +4.5 ps at FF in the sign-off; the views do not carry it
  (doc/integration.rst, Port timing).
- The four-state check of the routed netlist starts cfg_clk inside the core reset, because four-state simulation
  cannot see that the request synchronizer and its stale flag start equal (runs/xcheck-01.rst).
- The two simulators order one reset edge differently and run different traffic in the resets run.
- The kit has one RC model, so the three SPEFs carry the same parasitics, and the SRAM macros have only a typical
  timing view: paths through them, power and drop are estimates. The macro power of the sign-off is a fixed figure
  per macro, taken as stated at 1.2 GHz.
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
| `make lockstep` | release 1.3's RTL, with the four port repairs of tests/lockstep/release-1.3-repairs.patch, beside the current RTL under the testbench, four random start states and 140 random seeds with core and cfg resets, ports compared every cycle, and five runs of the allocator beside release 1.3's allocator with takes and frees that empty the spare lines |
| `make throughput` | sustained 16-line writes at CT_DEPTH 24 and 40 and host B latencies of 100 to 651 cycles: payload rate and slot hold (runs/throughput-01.rst) |
| `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the scan shift through every chain, and the four-state check of the control outputs on the RTL and on a netlist |
| `make picture`, `make floorplan-picture` | doc/layout.png and doc/floorplan.png from the final layout |

`make synth CT_DEPTH=32` sets another conflict-table depth (24 to 40, 24 by default); the sign-off and the bench
use the default. The path lists of runs/speed-01.rst, speed-02.rst and speed-03.rst come from
`scripts/path_list.tcl` and `scripts/path_groups.py`.

Earlier releases build from their own commits: release 1.4 (2496227), 1.3 (c45c757, the scan output ECO on release
1.2's layout, whose scripts eco/ keeps), 1.2 (45ae87b), 1.1 (9cb62c8) and 1.0 (1ba39c2).

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, tests/ | the testbench, macro and cell models, unit, smoke, scan, four-state, lockstep, gate-probe, macro-access and throughput benches, test cases |
| eco/ | release 1.3's scan output ECO, as it ran at c45c757 (not built) |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | func.sdc and shift.sdc; func.sdc sets clk_core's period (833 ps, or CORE_PERIOD in ps) |
| flow/ | one Tcl script per layout stage, with the make fragments |
| scripts/ | the project's own checks (rules, clock tree, clock gates, AXI inputs at gates and selects, floorplan, Vt mix, scan, four-state, views, cell power) and reports and generators (path lists, registers by unit, LEF comparison, release pins, feed points, port-timing table, pictures) |
| signoff/ | the sign-off configuration, the locked limits, the feed points and release 1.2's pins and abstract for the frozen and LEF checks |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
