# Ersatz-AWSB

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, one instance per
200GbE port. It takes atomic writes of 1 to 16 lines of 64 bytes at one line per cycle, checks each line and each
write by CRC-32C, and stages the lines in four banks of SRAM. A redo record goes to the host's log ring over a
512-bit AXI4 manager port, and the write commits, in one step and in arrival order, when that record is durable.
The home lines follow. Reads that hit a committed write are served from its staged lines, and after a restart
replay completes every committed write that lacks its completion record.

The block is one flat level, `awsb`, on ASAP7, with 23 SRAM macros and a 100 MHz register port. Release 1.3 is the
signed-off 1.1 GHz part (909 ps) of the requirements; this checkout builds the 1.2 GHz grade (833 ps) that was
planned as release 1.4 and is not yet signed off. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the review table doc/design_review.rst and the integration notes doc/integration.rst.

![Layout](doc/layout.png)

The routed layout of the 1.2 GHz grade (doc/layout.png, drawn by `make picture` from the final layout of commit
098f899, run signoff-09): two rows of eight data SRAMs around four pin channels, the conflict table, ingress and read
logic on the west, the drain and the CRC and log SRAMs on the east, the pointer-table register files in the band,
the pin sides and the northeast keep-out. doc/floorplan.png shows the floorplan alone.

## Status

**Release 1.3 (commit c45c757, 1.1 GHz) is the signed-off release. The 1.2 GHz grade of release 1.4 is not signed
off: its best layout misses 833 ps by 4.42 ps at one end, and release 1.4 is not released.** At commit 098f899,
`make signoff` from a clean checkout rebuilt the block from the RTL to GDS and its views, ran every own check and
`signoff run signoff/awsb.toml` at 833 ps, and gave SIGNOFF FAIL on one item, setup at SS in func, with 27 checks passed (run signoff-09, runs/signoff.csv,
runs/signoff-09.rst). The misses stand in tb/pending with their figures. The later commits change documents, run
records and the `make timing-909` target, and two more: 8cd956c turns an RTL assertion off during reset (the
lockstep's random-start runs had tripped it, and no cell changes), and 369458f takes out a tree change that did
worse, so the flow is 098f899's.

- The miss is the R hold register's clock gate. Its enable is m_axi_rvalid alone, at a gate fixed at the pin, but
  the gate's clock leads the registers in the middle of the die by up to 240 ps, so the enable has 60 to 80 ps from
  a 500 ps input. An earlier build of the same changes met 833 ps by +0.4 ps in the sign-off (commit 1a30a8a) and
  failed only on two structural checks, which commit 098f899 fixed; with them the tree fed the gate from its root
  over a long wire and it missed. runs/speed-02.rst gives the six attempts (RTL, floorplan, Vt and sizing) and
  what limits the grade. The same layout meets 838 ps in the sign-off's slack check (+0.6 ps at SS), and 909 ps with +50.4 ps
  (`make timing-909`).
- Where the time went at 833 ps is in runs/speed-01.rst: release 1.3's layout failed only at clock-gate enables fed
  by AXI inputs (-21.5 ps), and the unchanged RTL through the flow also at the pointer-table read and at AXI inputs
  into registers (-40.4 ps after repair).
- The changes (doc/plan.rst, Speed grade at 1.2 GHz, reviewed as SG-1 to SG-16 in doc/design_review.rst): late AXI
  inputs reach gate enables through at most their last gate or select hold multiplexers at the D pins (S-1), next
  state behind arready and wready is formed for both outcomes (S-2), the pointer-table word address comes from
  per-entry word indices (S-3), the AXI handshake outputs take their reset from a second synchronizer (S-4), and
  the gates fed straight from a port are fixed at the port in SLVT (S-5). Every lockstep run against release 1.3's
  RTL is equal at the ports (156 of 156), and the locked bench passes.
- The flow now carries release 1.3's scan output gates (scan_out is low in func, and only scan_in is inserted for
  the sign-off) and a buffer on every output, repairs after routing on the open extractor's parasitics with the
  platform's cut resistances and the constraints read after them (1 ps of hold and 2 ps of setup in hand), and
  keeps release 1.2's die, ports and pins (frozen check) and abstract size and pins (`make lef-pins`).
- constraints/func.sdc sets clk_core's period once, 833 ps by default; CORE_PERIOD in the environment, or
  `-D core_period=` for the sign-off, times another grade.

## Targets

Timing is taken at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at TT and FF. Figures that rest on
the SRAM macros, which have only a typical timing view, are estimates. The release 1.3 column comes from run
signoff-08 (release 1.3, commit c45c757, the ECO's layout of commit 7518830). The grade's column comes from the final
layout built from a clean checkout of commit 098f899 by `make signoff` (run signoff-09), unless the run column says
otherwise.

| target | required | release 1.3 (1.1 GHz) | 1.2 GHz grade, best layout (not signed off) | run (grade) |
|---|---|---|---|---|
| clk_core period, setup at SS (func) | 909 ps (1.3), 833 ps (1.4) | +53.3 ps at 909 ps | -4.4 ps at 833 ps (not met, one end); +0.6 ps at 838 ps; +50.4 ps at 909 ps | signoff-09; slack runs at 838 and 909 ps |
| Setup at SS, TT, FF (func) | 0 ps | +53.3, +135.5, +172.7 ps | -4.4, +65.4, +107.3 ps | signoff-09 |
| Hold at SS, TT and FF, func (shift) | 0 ps | +11.6, +11.6, +2.9 ps (the same) | +17.2, +8.7, +2.2 ps (shift +17.2, +8.7, +2.2) | signoff-09 |
| cfg_clk period, scan shift setup | 10 ns | +4.18 ns | +4.21 ns | signoff-09 |
| Port delays (ingress and read, AXI4, register port) | 410 ps, 500 ps, 5 ns | held by the SDC | held by the SDC, in ps as before | signoff-09 (sdc check) |
| Static IR drop per rail | 3% | 2.10% VDD (14.7 mV), 1.77% VSS | 2.22% (15.5 mV) worst rail; about 2.34% with the macros' power scaled to 1.2 GHz (own estimate) | signoff-09 |
| Ports, pin order, pins and outline of release 1.2 | unchanged | unchanged (ECO) | unchanged | signoff-09 (frozen check) |
| Abstract (LEF) against release 1.2 | size and pins equal | the same file | size and pins equal, obstructions differ (2,350 shapes) | make lef-pins |
| Utilization, global placement and final | 48% | 46.4%, 47.4% | 46.9%, 47.6% | signoff-09, flow log |
| scan_out in func | low, as the RTL | low (ECO) | low, gated in the flow's scan stitch | signoff-09 (equiv, rtl) |
| SLVT share of cells | at most 25% | 12.61% of 98,128 | 12.33% of 101,035 | scripts/vt_mix.py |
| Clock tree skew, insertion delay at SS | 80 ps, 350 ps | 39.5 ps, 321.2 ps | 48.2 ps, 331.3 ps | scripts/clock_report.tcl |
| Clock gates' worst enable slack at SS (our timer, views' parasitics) | 0 ps | +55.0 ps | -14.3 ps (the R hold register's gate; -2.4 ps at a response-buffer gate) | make gate-report |
| Ingress rate, 16-line and 1-line writes | 0.99 line per cycle | 1.00, 1.00 | 1.00, 1.00 | bench workload |
| Drain payload rate (nominal 0.5, ceiling 16/33) | 0.47 line per cycle | 0.490 | 0.490 | bench workload |
| Read-hit latency | at most 7 cycles | 7 | 7 | bench reads |
| Wires on reserved M6/M7 tracks, trunk wire below M6 | 0, 0 | 0, 0 (483 trunk nets) | 0, 0 (497 trunk nets) | runs/rules-1.4.rpt |
| Scan chains | 12, within 10% | 12 of 1,730 to 1,731 flops, shift passes | 12 of 1,734 to 1,735 flops, shift passes through the gates | make scan-sim |
| Placed cells | at most 91,000 (1.3 plus 5%) | 86,675 | 89,582 | signoff-09 (goal) |
| Hold delay cells | at most 2,200 | 1,870 | 1,696 | make hold-check |
| Standard-cell power at the workload (TT) | at most 17.85 mW at 1.2 GHz | 15.58 mW at 1.1 GHz (clock 4.64, registers 6.07, logic 4.86) | 17.01 mW (clock 5.32, registers 6.62, logic 5.07) | signoff-09; scripts/cell_power.py |
| Total power at the workload (TT) | none stated | 244.8 mW, 229.2 mW in the macros (estimate) | 253.2 mW, 236.2 mW in the macros (estimate) | signoff-09 |
| Mutants caught (all, control) | no survivor without a reason | 29 of 30, 18 of 20 | 28 of 30, 17 of 20 (5 survivors with reasons) | signoff-09, runs/mutants-02.rst |
| Clock-domain crossings, equivalence, DRC, LVS | pass | pass | pass | signoff-09 |
| Lockstep | every run equal (1.4: with release 1.3) | 155 of 156 equal with release 1.0 (seed 6 listed) | 154 of 156 in signoff-09 (random starts 7 and 8 tripped an assertion that lacked its reset disable); 156 of 156 equal with release 1.3 at commit 8cd956c | make lockstep |
| Four-state check, RTL and routed netlist | no control output unknown | pass, pass | pass, pass | make xcheck, xcheck-netlist |

Four limits of the specification misstate the requirements, and the sign-off holds the design to the limits as
written: the cell setting of 100,000 is a ceiling on synthesis (checked at 1.5 times), where the requirements say
about 50,000 placed cells; the limits carry no crossing entry for the two asynchronous resets, which
signoff/awsb.toml adds; the drain goal of 0.47 line per cycle stands below the nominal half a line per cycle, which
no redo log on one W channel reaches (16/33, review DR-4); and the outline goal's 89,500 um2 admits the outline of
release 1.0, which holds the netlist of release 1.1 at 44.8% only. The locked clk_core period of 0.909 ns is a
longest period, so the grade's own goal (period at most 0.833 ns) is in signoff/awsb.toml.

## Known weaknesses

These are written down so that they are not lost. tb/pending lists the grade's two misses: the sign-off's setup
at SS in func and our clock-gate report, both at the R hold register's gate.

- The grade misses 833 ps by 4.42 ps at one end, the R hold register's clock gate, and the next ends are close
  behind it: a response-buffer gate (+9.6 ps), the I1 gate (+12.4 ps), the allocator's 20-level search and the W
  skid gates. The port-fed gates keep their enables only as long as the tree leaves them 140 to 240 ps ahead of
  their registers, so a change of the tree or of the gated registers' placement moves them by several
  picoseconds either way (runs/speed-02.rst).
- The two core reset synchronizers release at most a cycle apart in silicon and never in simulation; the
  assertion a_axi_reset_skew states why that is harmless, and no bench run forces the skew (review SG-11).
- The hand-off views' SPEF and Liberty come from the router's extraction, which reads clock wires short against
  the sign-off's (runs/hold-01.rst), and the route stage's own report uses it too; only the repair after routing
  times on the open extractor. A chip that times the block flat should extract it with the open extractor and the
  platform's cut resistances.
- Five mutants of the sign-off's draw survive the locked bench: release 1.3's three, the AW skid's hold condition,
  which no bench run reached (its host takes no W beat ahead of its AW; not proven unreachable), and the second
  reset synchronizer's first stage without its reset, which releases the AXI outputs a cycle early as S-4 allows
  (runs/mutants-02.rst).
- The allocation-stall counter cannot count at CT_DEPTH 24 (the plan, section Memories), so its gate is unchecked;
  the bench holds it to zero with every slot full.
- The R channel of the AXI4 port takes one beat per two cycles.
- Hold inside the block keeps only +2.2 ps at FF in the sign-off; the views do not carry it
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
| `make hold-report`, `make hold-check` | the hold delay cells of the final layout by the kind of path that they pad, and their bound |
| `make channel-report`, `make congestion-picture` | M6 and M7 use of the global route in the SRAM pin channels, and the gcells beyond the adjusted capacity |
| `make frozen-pins FROZEN_DEF=...` | the outline, rows and pins of a release's final DEF, which the frozen check holds later layouts to |
| `make macro-access` | reads and writes per cycle of each macro kind at the workload run |
| `make ir-estimate` | the static drop of the placed design at estimated power, to judge a grid change |
| `make model` | the two Murphi protocol models (outside CI) |
| `make sim`, `make smoke`, `make unit` | the testbench, the bring-up bench and the unit benches in the simulator |
| `make lockstep` | release 1.3's RTL beside the current RTL under the testbench, four random start states and 140 random seeds with core and cfg resets, ports compared every cycle |
| `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the scan shift through every chain, and the four-state check of the control outputs on the RTL and on a netlist |
| `make picture`, `make floorplan-picture` | doc/layout.png and doc/floorplan.png from the final layout |

`make synth CT_DEPTH=32` sets another conflict-table depth (24 to 40, 24 by default); the sign-off and the bench
use the default. The path lists of runs/speed-01.rst and runs/speed-02.rst come from `scripts/path_list.tcl` and
`scripts/path_groups.py`.

Earlier releases build from their own commits: release 1.3 (c45c757, the scan output ECO on release 1.2's layout),
1.2 (45ae87b), 1.1 (9cb62c8) and 1.0 (1ba39c2).

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, tests/ | the testbench, macro models, unit, smoke, scan, four-state, lockstep and macro-access benches, test cases |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | func.sdc and shift.sdc; func.sdc sets clk_core's period (833 ps, or CORE_PERIOD in ps) |
| flow/ | one Tcl script per layout stage, with the make fragments |
| scripts/ | the project's own checks (rules, clock tree, clock gates, floorplan, Vt mix, scan, four-state, views, cell power) and reports and generators (path lists, registers by unit, LEF comparison, release pins, feed points, port-timing table, pictures) |
| signoff/ | the sign-off configuration, the locked limits, the feed points and release 1.2's pins and abstract for the frozen and LEF checks |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job, router hook |
| doc/, runs/ | specification and notes; the run table and run records |
