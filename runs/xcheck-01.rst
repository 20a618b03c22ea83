Unknown outputs in the four-state check of the release 1.2 netlist
==================================================================

The four-state check passes on the RTL. On the routed netlist of release 1.2 it failed. From a few cycles after the
core reset, in_ready, rd_req_ready, the AXI read address, write address and write channel outputs, reg_rdata and
scan_out were unknown. The status and read response outputs, bready, rready and reg_ack stayed known.

::

    make xcheck-netlist XCHECK_NETLIST=build/flow/final.v     (release 1.2)

    XCHECK unknown m_axi_arvalid = X at 8.181 ns
    XCHECK unknown in_ready = X at 9.999 ns
    XCHECK unknown reg_rdata = Xx at 480.000 ns
    XCHECK LOG_K reads 000000Xx, expected 00000007

in_ready was known in the first samples after the reset and turned unknown later. The registers had been reset,
and something after the release made them unknown again.

Trace
-----

We dumped the whole netlist from a copy of the bench and walked each unknown back to the driver whose inputs were
all known. Times are those of the bench, with the core reset released inside the block at the clk_core edge at
4.9995 ns.

=========== =========================================================== ============================================
Time (ns)   Net or instance                                             Observation
=========== =========================================================== ============================================
9.5445      ``in_ready`` from ``output13506``, ``remap18769``           unknown, from QN ``_019395_``
8.6355      ``\u_ingress.in_ready_reg$_DFF_P_``                         D ``_069524_`` (AND5 ``_120555_``) unknown
5.9085      ``\u_regs.enable$_DFFE_PP_``, QN ``_019367_``               reset to 0 at 0.4545, unknown from here
5.9085      ``\u_regs.log_k[4:0]$_DFFE_PP_``, QN ``_001496_`` and up    reset to 7 at 0.4545, unknown from here
4.9995      ``_060666_`` (AO32 ``_111874_``), D of enable               write select ``_060664_`` unknown
4.9995      ``_060664_`` (AO21 ``_111872_``)                            ``net9402`` (reset term) falls, leaving
                                                                        ``_025683_`` and ``_041471_``
0 to 7.7265 ``\u_reg_cdc.core_ack$_DFF_P_`` (``_025683_`` = core_idle)  never reset, by design
0 to 6.8175 ``\u_reg_cdc.u_req_sync.q$_DFF_P_`` (``_025684_``)          never reset, by design
0 to 7.7265 ``\u_reg_cdc.stale$_DFF_P_`` (via ``_025693_``)             never reset, by design
0 to 5.0    ``\u_reg_cdc.cfg_req$_DFFE_PP_``, QN ``_019546_``           synchronous reset, first cfg_clk edge at 5.0
=========== =========================================================== ============================================

``_041471_`` is the CTRL write decode of the synchronized request (``_025684_``), the complement of stale
(``_025693_``) and the held address and write bit. The hold registers load reg_addr, reg_write and reg_wdata while
the cfg side is idle, and the bench drives these unknown while reg_req is low, so the data side of the mux is
unknown too. reg_rdata follows the same path. ``\u_reg_cdc.core_rdata_hold[4:0]`` takes the corrupted LOG_K at the
read (417.7 ns), and ``\u_reg_cdc.reg_rdata[4:0]`` returns it at 475 ns. m_axi_arvalid leads back through
``\u_read.m_axi_arvalid_reg$_DFFE_PP_`` to ``\u_regs.log_k[1]`` at 5.9085 ns. No clock gate, macro model, latch or
cell model appeared on any of the three traces, and runs with the specify blocks, the notifiers or the timing
checks turned off failed in the same way.

Cause
-----

The bench let both resets fall at 0.1 ns and released each after its minimum length. The core reset therefore
ended before the first cfg_clk edge (5.0 ns), and cfg_req still held its power-up unknown when the core side last
sampled it in reset. That single unknown reaches the request synchronizer and stale, and the core takes an access
when both meet at acc_valid (core_req_sync and not stale). In hardware stale equals core_req_sync at the release,
because stale copies the synchronized request at every edge in reset, the request holds still until its own reset,
and stale then stays set for as long as the request does. acc_valid is therefore 0 for either power-up value, as
the pending-request rule of the interface document asks (section "Register access against a core reset").

Four states carry the two copies as independent unknowns and make acc_valid unknown for three cycles (4.9995 to
7.7265 ns). The gates of the register file then load unknowns
into CTRL.enable and LOG_K, and from there into the ingress, read and drain control.

The RTL hides the same unknown for another reason. awsb_regs writes under ``if (write_ctrl)``, and an unknown
condition takes the else branch, so the RTL keeps the reset values. The RTL's answer is right here, but it comes
from that optimism and not from the crossing.

This is a limit of four-state simulation and not a design fault. To show it, we ran the original bench twice more
with cfg_req forced to a power-up value until its first cfg_clk edge (a force on the cell's internal state net, in
a copy outside the repository). With 0 and with 1 every control output was known and LOG_K read 7. With 1 the
core acknowledged the stale request without performing it, as the interface document requires.

Fix
---

The bench now starts cfg_clk with a rising edge at 0.5 ns, inside the core reset, so cfg_req is reset before the
core side last samples it. The resets still fall together and each still lasts its minimum length. The interface
document lets the resets overlap in any way, and cfg_clk is asynchronous to clk_core. No file of rtl/ changed.

Results
-------

========================================== ================================= =================================
Run                                        Before                            After
========================================== ================================= =================================
RTL (``make xcheck``)                      PASS, 729 / 62 samples            PASS, 724 / 62 samples
Release 1.2 final.v                        FAIL, 14 outputs unknown          FAIL, scan_out alone (724)
  in_ready, rd_req_ready                   723 samples each                  0
  m_axi_ar*, m_axi_aw*                     722 to 725 samples                0
  m_axi_wvalid, wdata, wstrb, wlast        716 samples each                  0
  reg_rdata, LOG_K read                    19 samples, 000000Xx              0, 00000007
final.v, cfg_req forced to 0 or 1          scan_out alone (729)              not run
final.v, in_ready_reg holding its value    not run                           FAIL, in_ready (723), scan_out
RTL copy, miss queue count without reset   not run                           FAIL, m_axi_arvalid, araddr (722)
========================================== ================================= =================================

Samples are clk_core and cfg_clk samples. The last two rows are deliberately broken inputs, made outside the
repository. The first is the release netlist with an inverter from QN back to D of
``\u_ingress.in_ready_reg$_DFF_P_``, so that reset never reaches it. The second is rtl/ with the reset of
awsb_read's mq_count removed. Both must still fail, and do.

Left open
---------

- scan_out is still unknown on every netlist, since it comes straight from the last flop of each chain. The
  netlist check keeps failing on it until the outputs are gated with scan_mode.
- The check no longer simulates a core reset that ends before any cfg_clk edge. That order rests on the argument
  above and on the two forced runs, which are not part of the check because they name a netlist instance and a
  net inside the kit's cell model.
- A core side that stopped marking a pending request stale would therefore pass this check.
- ``make signoff`` runs the four-state check on the RTL only, whose if-optimism can hide an unknown select. Only
  the release 1.2 final.v was run at gate level. 6_place.v and the RTL of other releases were not.
