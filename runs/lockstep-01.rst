Random start, cfg resets and buses in reset in the lockstep with release 1.0
============================================================================

``make lockstep`` runs the current RTL and the RTL of release 1.0 side by side on the same inputs and compares
their outputs in every cycle (tests/lockstep/awsb_lockstep.sv). It had three gaps: it left out the bench's
random-start run, its random bench never reset the register port, and it compared the data buses only while
their valid was high. We closed all three. One random run now fails on a difference between the releases that
the interface allows, and it stays in (see Failing run).

Random start
------------

The bench's random-start run starts the design from a random state and runs the register test. ``make lockstep``
now runs the same test four times, with both designs in two states and start seeds 7 (the bench's own), 8, 9
and 10. The tool settings give the option for a list of modules and a seed, and the lockstep names the current
design and the renamed release 1.0 design with one seed.

The two designs cannot start from the same state. The simulator draws each register's value from the seed and
the register's full instance path, so two instances of one module got different values from one seed in a trial.
The two designs sit under different instance names, and release 1.1 changed their registers as well (complement
storage, new clock gates). The nearest honest test is therefore two random states drawn from one seed, compared
only from the point where the Ersatz-AWSB interface (section Resets) defines the outputs:

- The valids and readies are low from the moment rst_core_n falls, and the data outputs are 0 from the first
  clk_core edge in reset. reg_ack is low from the moment rst_cfg_n falls, and reg_rdata is 0 from the first
  cfg_clk edge.
- In both benches the resets are low from time 0. The simulator sees no fall then, so the synchronizers assert
  the reset only at the first clock edge, and the data registers clear at the second.

The wrapper compares each side from its first clock edge in reset, and from the second for a reset that is low
from time 0. The rule holds in every run, so each run now compares one clk_core sample less than before. With the
first edge alone, random start 7 failed on the unchanged RTL in its first sample, before the reset had acted::

    LOCKSTEP st_tag in reset differs at 1.910 ns: current 36, release 0
    LOCKSTEP m_axi_awaddr in reset differs at 1.910 ns: current 6a0d626d42, release 0
    LOCKSTEP reg_rdata in reset differs at 10.000 ns: current 9fd38e02, release 3004c87
    LOCKSTEP FAIL 14202 clk_core and 1292 cfg_clk samples, 9 differences, 9 off the interface, 0 unknown control outputs

With the second edge for the start, all four random-start runs pass.

Cfg resets in the random bench
------------------------------

Each random run now draws 0, 2, 4 or 8 cfg resets alone, spread over the run, and a cfg reset near 0, 50 or 100%
of its core resets. 70% of the lone ones wait for a register access and start 0 to 12 cfg_clk cycles into it, so
they land on a pending request, on the core's access, on reg_ack or on its fall. A cfg reset near a core reset
starts up to 100 clk_core cycles before or after it, and such a core reset lasts 4, 10, 60 or 120 cycles, so the
two overlap in every order, one inside the other included.

- Every cfg reset is asserted and released a quarter clk_core period after a clk_core edge. That instant is never
  a cfg_clk edge, so neither design sees the reset and a clock edge in one time step.
- The low time is 4, 5, 7 or 12 cfg_clk cycles and up to 1.25 clk_core periods more, never below the 4 cycles
  that the interface gives.
- A cut access is either dropped and repeated after the reset or held through it, which the interface takes as a
  new access.

What the interface gives as the outcome is compared. reg_ack and reg_rdata are compared with release 1.0 in every
cfg_clk cycle, reg_rdata must be 0 from the first cfg_clk edge in reset, and every core output is compared as
before, since the core is not affected. Over the 140 random runs of the final ``make lockstep``:

=================================================== =======
Event                                               Count
=================================================== =======
Core resets                                         313
Cfg resets                                          662
of those begun while reg_req was high               267
of those overlapping a core reset                   102
Register accesses cut by a cfg reset                287
=================================================== =======

Outputs while their valid is low
--------------------------------

The Ersatz-AWSB interface fixes a payload while its valid is low only in reset. Where it does, the wrapper now
compares the output with release 1.0 in every cycle and also holds the current RTL to the value, since both designs
could agree on a wrong one.

======================================== ========================================= ==============================
Output                                   Fixed while valid is low                  Compared
======================================== ========================================= ==============================
st_tag, st_nak, rd_rsp_tag, rd_rsp_err   0 from the first clk_core edge in a core  every cycle of that window,
                                         reset to its end (section Resets)         and while valid is high
m_axi_awaddr, m_axi_awlen, m_axi_wstrb,  0 from the first clk_core edge in a core  every cycle of that window,
m_axi_wlast, m_axi_araddr, m_axi_arlen   reset to its end                          and while valid is high
reg_rdata                                0 from the first cfg_clk edge in a cfg    every cycle of that window,
                                         reset to its end                          and while reg_ack is high
scan_out                                 low in the RTL (section Scan)             every clk_core cycle in func
rd_rsp_data, m_axi_wdata                 never                                     while valid is high, and
                                                                                   rd_rsp_data only without
                                                                                   rd_rsp_err
======================================== ========================================= ==============================

The interface leaves these values free, and the comparison stays gated there:

- every payload while its valid is low outside a reset, and reg_rdata while reg_ack is low outside a cfg reset
- every payload between the fall of a reset and the first clock edge in it
- rd_rsp_data and m_axi_wdata in a core reset, which the list of outputs that are 0 leaves out
- rd_rsp_data while rd_rsp_err is 1 (section Reads)

In two places the wrapper is stricter than the interface. m_axi_wstrb is compared on every beat, although after a
failed re-check it may be zero or all ones to the end of a log burst, and no run has differed there. The valids are
compared cycle by cycle, although the interface promises no W beat or response timing, and that is where seed 6
fails.

Failing run
-----------

Random seed 6 at CT_DEPTH 24 fails on the unchanged RTL::

    KNOBS seed 6 depth 24: latency 0 to 2, ready percent AW 50 W 100 AR 30 status 20 response 20
    KNOBS W may lead AW, errors per mille B 1 R 0
    LOCKSTEP m_axi_wvalid differs at 5472.740 ns: current 1, release 0
    LOCKSTEP m_axi_wdata differs at 5472.740 ns: current b8a12f81...f5e0, release 597217e8...e4fb
    LOCKSTEP m_axi_wlast differs at 5472.740 ns: current 1, release 0
    LOCKSTEP m_axi_wvalid differs at 5473.650 ns: current 0, release 1
    RANDOM seed 6: 85 writes, 80 statuses (9 NAKs), 1366 reads, 1366 responses (486 errors)
    LOCKSTEP FAIL 23564 clk_core and 2143 cfg_clk samples, 4 differences, 0 off the interface, 0 unknown control outputs

A trace of both designs shows the cause. A B error at 5459.5 ns sets fatal in both, and the drain goes on with
the 11 W beats of the log record whose AW was taken just before. At 5466.4 ns a read hits a write whose home
burst has failed. Release 1.0 reads that write's pointer word and then its bank line, and the bank read wins the
bank over the drain at 5468.2 ns, which delays the drain by one cycle. The current RTL reads neither for a failed
hit (awsb_read.sv leaves ``rl_err`` out of ``pt_ren`` and ``rh_valid``), so its last W beat leaves at
5472.7 ns, one cycle ahead of release 1.0's. The wdata and wlast lines follow from the wrapper comparing a payload
whenever the current RTL's valid is high. The run's cfg resets fall at 1.5 us and 5.5 us, away from the
difference. The new bench gives seed 6 other traffic than the old one did, and that traffic brings a failed hit
onto the drain's bank after a fatal error.

This is a documented change between the releases, not a bug of the current RTL. Release 1.1 removed the macro
reads whose data goes unused, a failed hit's pointer word and bank line among them (record Clock gating,
complement registers and in-range reads). The Ersatz-AWSB design specification, section RTL freeze, expects that
failed hits claim no bank, and names an earlier rd_req_ready there, while no lockstep run had shown a difference.
The interface promises no W beat timing, so both releases meet it, and the comparison is stricter than the
interface here. The run stays in ``make lockstep`` and fails, and signoff/pending lists the key ``lockstep``.
The other 139 random runs of the new bench pass, among them 42 with B errors.

Fail-once evidence
------------------

Each new comparison was seen to fail on a broken copy of the current RTL in the build folder, never committed,
run with ``make lockstep LOCKSTEP_RTL=...`` and a shortened list of runs. The old wrapper is that of commit 3ce2968,
before these changes.

=============================== ======================== ====================== ==========================
Broken copy                     Runs                     Old wrapper            New wrapper
=============================== ======================== ====================== ==========================
The ten payload registers of    test=resets, test=regs,  4 of 4 pass            5 of 5 fail, each of the
the table and reg_rdata hold    random 2 and 4, random                          11 checks in 3 to 5 runs
their value in reset            start 7 (new only)
scan_out tied to 0x800          test=regs, random 1,     fail on ``scan_out     3 of 3 fail, on
                                random start 7 (new      differs``              ``differs`` and on ``is
                                only)                                           not 0``
cfg_state left out of the cfg   test=regs, test=resets,  test=regs and random 1 test=resets, random 1 and
reset                           random 1, random starts  pass, test=resets      random starts 7 and 10
                                7 to 10 (new only)       fails                  fail, test=regs and starts
                                                                                8 and 9 pass
reg_ack not gated by the cfg    random 1 to 20           20 of 20 pass          random 2, 4, 15, 19 and 20
reset                                                                           fail on reg_ack
=============================== ======================== ====================== ==========================

The main bench passed (BENCH PASS) in the failing runs of the first two copies, so only the lockstep saw them.
With cfg_state out of reset the register test passes from an unknown start, because the unknown state falls into
the default branch and returns to idle. Random start 7 acknowledged an access at 100 ns that release 1.0 did not
(``LOCKSTEP reg_ack differs at 100.000 ns: current 1, release 0``) with BENCH PASS, and random start 10 hung the
register port until the bench's watchdog. The bench's cfg reset in test=resets catches that copy as well. Under
the old wrapper the ungated reg_ack was seen only by test=resets, of its 12 bench runs and 20 random runs.

Runs and time
-------------

``make lockstep SIM_THREADS=2`` on a machine shared with other work (load average 9 to 10 during both runs):

================================ ============== ================ =====================
Figure                           Before         After            Note
================================ ============== ================ =====================
Bench runs (TB_RUNS)             12             12
Random-start runs                0              4                seeds 7 to 10
Random runs                      140            140              cfg resets in 119
Runs in all                      152            156
Failing runs                     0              1                random seed 6
Wall time                        307 s          287 s
================================ ============== ================ =====================

Wall time follows the machine's load. An earlier run of the new lockstep with the same settings took 421 s.

What was not checked
--------------------

- The two designs never start from the same state (see Random start).
- The outputs are sampled once a cycle, at the falling edge of their clock. That a valid or reg_ack is low at the
  very moment its reset falls is not checked by the lockstep.
- The random-start runs use the register test alone, as the bench's own run does. If the bench's random-start
  run moves to another test, lockstep.mk must follow by hand.
- Core resets in the random bench are still asserted at a clk_core edge, not asynchronously.
