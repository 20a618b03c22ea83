Hold at FF, our timer against sign-off's (hold-01)
===================================================

On release 1.2 the sign-off reads hold at FF worse than the timer of our ECO. The m_axi_rdata inputs into the R
hold register came out about 10 ps worse and the I2 to I3 register copies up to 2.8 ps worse, which is why the ECO
times hold with 4 ps of extra uncertainty and the port paths 8 ps early. We timed the same paths on the final
layout of release 1.2 both ways and swapped one ingredient at a time until the two agreed. Two causes remain, and
they add up to the whole difference within 0.2 ps:

- The port delays count from the register nearest the mean clock arrival, and the ECO reads the constraints before
  any parasitics, so the register is chosen on clock arrivals without wires. Its clock reaches it 6.7 ps later than
  that of the register that sign-off chooses on extracted wires, and every port path is timed that much late.
- Our extraction reads the clock nets with less delay than the open extractor (OpenRCX) that sign-off runs with
  via resistances set on the cut layers. The capture clock of the R hold register comes out 5.5 ps earlier, and on
  the register copies the gap is 2.8 ps.

Setup
-----

scripts/hold_compare.tcl times the five worst m_axi_rdata ends of sign-off's func FF run (r_data[257], [461],
[250], [450], [267]) and two I2 to I3 copies: bit 422, the worst copy at sign-off, and bit 393, the copy that once
failed. It loads the FF libraries, the database and func.sdc as the ECO's FF pass does, extracts with the rules file
of the platform, and reads the SPEF for the fast corner. The ECO's hold margins are set to zero, so that both
timers read 8 ps of hold uncertainty and a port delay of 0. Environment variables swap one ingredient each: a SPEF
to read instead of extracting (``HOLD_SPEF``), the constraints read after the parasitics with the SPEF read again
behind them, as sign-off does (``HOLD_SDC_LATE=1``), the cut layers' resistance set before extraction
(``HOLD_CUT_RESISTANCE=1``) and sign-off's library set (``HOLD_LIBRARIES=all`` with ``HOLD_SEQ_DIR``).
``HOLD_ENDS`` adds a list of the worst hold ends of each clock. The script runs from the repository's root like the
flow's other scripts, on ``HOLD_DATABASE``, and writes ``HOLD_REPORT`` with the SPEF and the constraints as read
beside it.

The script needs OpenROAD commands alone. Run in OpenROAD on sign-off's exported database with sign-off's libraries,
cut resistances and constraints after the parasitics, it wrote a SPEF whose body equals sign-off's FF.spef byte for
byte and gave sign-off's slack on all seven paths to 0.001 ps (r_data[257] +5.3948 ps, i3_data_n[422] +3.7557 ps), so
it stands for the sign-off in the tables below. A missing database or SPEF stops it with exit code 2.

Results
-------

Hold slack at FF in ps, each column adding one change to the one before. The last column is the sign-off's own
figure.

============================ ======== ================ ================= ================ ========
End                          ECO      sign-off's SPEF  constraints after sign-off's        Sign-off
                             setup                     parasitics        libraries
============================ ======== ================ ================= ================ ========
u_read.r_data[257]           +15.61   +12.14           +5.27             +5.27            +5.39
u_read.r_data[461]           +15.72   +12.40           +5.53             +5.53            +5.64
u_read.r_data[250]           +15.39   +12.53           +5.66             +5.66            +5.82
u_read.r_data[450]           +16.57   +12.81           +5.94             +5.94            +6.04
u_read.r_data[267]           +15.78   +12.97           +6.10             +6.10            +6.23
u_ingress.i3_data_n[422]     +6.51    +3.72            +3.72             +3.72            +3.76
u_ingress.i3_data_n[393]     +13.26   +11.10           +11.10            +11.10           +11.12
============================ ======== ================ ================= ================ ========

The parts of two paths, in ps. For the input path the launch clock is the arrival at the reference register.

============================ ========== ========== ========== ========== ========== ==========
Part                         r_data[257]                      i3_data_n[422]
---------------------------- -------------------------------- --------------------------------
                             ECO        swapped    Sign-off   ECO        swapped    Sign-off
============================ ========== ========== ========== ========== ========== ==========
Launch or reference clock    176.04     172.20     172.40     179.13     181.04     181.07
Data path                    49.79      48.84      48.79      34.92      33.33      33.33
Capture clock                195.76     201.29     201.32     205.43     208.51     208.50
Uncertainty                  8.00       8.00       8.00       8.00       8.00       8.00
Reconvergence credit         0          0          0          -11.29     -11.55     -11.54
Library hold time            6.46       6.47       6.48       5.38       5.68       5.68
Slack                        +15.61     +5.27      +5.39      +6.51      +3.72      +3.76
============================ ========== ========== ========== ========== ========== ==========

"Swapped" is our timer with sign-off's SPEF and the constraints read after it. The derates (0.95 and 1.05 on cells
and nets), the uncertainty, the library corner and the reconvergence credit's method are the same in both timers,
and an input path gets no reconvergence credit in either. Sign-off also loads the RVT libraries and a copy of the
SEQ library without the condition on the clock gate's arc; neither changed any slack by 0.01 ps.

Reference register
------------------

The ECO reads func.sdc right after the database, when the timer has no wires, and the constraints' mean-arrival
helper picks u_drain.m_axi_wdata_n[101]. On sign-off's parasitics its clock arrives at 179.07 ps, where sign-off's
choice, u_conflict.g_entry[2].row[23], has 172.40 ps (both lines from our timer on sign-off's SPEF)::

    sign-off    172.3986 ^ u_conflict.g_entry[2].row[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ECO         179.0655 ^ u_drain.m_axi_wdata_n[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)

Read after the parasitics, the helper of our timer picks u_commit.g_slot_tag[14].entry_tag[0] at 172.20 ps, 0.2 ps
before sign-off's register, so the port paths then read 0.1 to 0.16 ps worse than at sign-off. On our own
extraction the same change alone moves r_data[257] from +15.61 to +8.71 ps (reference u_regs.naks[25] at 169.14 ps).

Extraction
----------

With the reference held, sign-off's SPEF moves the capture clock of r_data[257] 5.5 ps later, the reference clock 3.0
ps later and the data path 1.0 ps earlier, 3.5 ps in all. On the copies it costs 2.8 ps. Most of the gap is in the
clock wires::

    ECO       clkbuf_0__021942_/Y  53.6699 fF   clkbuf_3_3__f__021942_/A  wire 15.2366 ps
    sign-off  clkbuf_0__021942_/Y  55.1648 fF   clkbuf_3_3__f__021942_/A  wire 17.1799 ps
    ECO       clkbuf_0_clk_core/Y  15.5696 fF   clkbuf_1_0__f_clk_core/A  wire 10.7403 ps
    sign-off  clkbuf_0_clk_core/Y  17.6166 fF   clkbuf_1_0__f_clk_core/A  wire 12.1383 ps

Our extraction ignores the resistance set on the cut layers (its SPEF is the same byte for byte with and without
it), but it has a via resistance of its own: from clkbuf_3_3__f__021942_/Y to clkbuf_leaf_15__021942_/A the SPEF's
resistance is 166 ohm, against 171 ohm in OpenRCX with the cut resistances and 25 ohm without them. OpenRCX without
the cut resistances (a SPEF of our own, read in our timer) puts i3_data_n[422] at +5.51 ps, between ours (+6.51 ps)
and sign-off's (+3.72 ps), so the gap is not the via figure alone. With a fixed reference the via
resistance moves both clocks of the input paths by about 12 ps and their slack by 0.04 ps. None of the extraction's
options that we tried (-exact, -lef_res, -max_res 50, -context_depth 5 with -cc_model 10) or its earlier engine
versions brought the clock arrivals within 5 ps of sign-off's.

All ends
--------

We listed the worst 3,000 hold ends of each clock in our timer and matched them to sign-off's slacks. For ends that
sign-off puts below 20 ps, our slack minus sign-off's is:

=============================================== ========================== ==========================
Setup                                           Register and macro ends    Port ends
=============================================== ========================== ==========================
ECO setup                                       -5.9 to +5.9 (median +0.6)  up to +10.5 (r_data[450])
Constraints after parasitics, own extraction    -5.9 to +5.9 (median +0.6)  -3.4 to +5.8 (median +1.3)
Sign-off's SPEF, constraints first              -6.8 to +0.1 (median 0.0)   -3.0 to +6.8 (median +6.6)
Sign-off's SPEF, constraints after parasitics   -6.8 to +0.13 (median 0.0)  -2.7 to -0.06 (median -0.15)
=============================================== ========================== ==========================

With both changes no end reads more than 0.13 ps better in our timer than at sign-off (2,849 register ends and 236
port ends). Of the 73 ends that read over 3 ps better with our extraction, 53 are SRAM write data, mostly from the I3
register (u_banks.u_data_2_1.u_macro/wd_in[0] +14.16 ps against +8.31 ps).

Fix
---

The next ECO step should time hold as sign-off does, which takes two changes to the ECO's timing setup. Release
1.2's flow stays as it is.

- Read the constraints after the parasitics in every pass: extract, read_spef -corner for each corner, read the
  SDC, then read the SPEF again, and repeat this after the pass's last extraction. The reference register is then
  chosen on extracted clock arrivals, which removes 6.7 to 6.9 ps on the FF port paths. The functional pass loads
  SS and FF together, and there the helper picks one register for both corners while sign-off picks one for each,
  so port hold should stay with the FF pass alone, as it is today.
- Time hold on the sign-off's extraction. Our extraction reads the clock wires short and takes no via resistance
  from the database, and none of its settings closed the gap, so this is a step where it was seen to fall short.
  The repair should read a SPEF that OpenRCX writes from the routed DEF with the rules file and the cut layers set
  to 17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 ohm (V8, V9), per corner with read_spef -corner. This
  removes 3.5 ps on the port paths and 2.8 ps on the copies. The extraction took about 2.5 minutes on this layout
  with 2 threads.

With both changes our timer read every end within 0.13 ps of sign-off's figure, on the optimistic side at most. The
4 ps of extra hold uncertainty and the 8 ps port margin could then come down to about 0.5 ps of hold uncertainty
and no port margin, which covers that residue and the 0.2 ps that the reference register can differ. The first ECO
built that way has to confirm this with a sign-off run of the slack check.

Not checked
-----------

- Only func at FF was compared. SS, the shift mode and the functional pass with both corners loaded were not.
- The figures are on the final layout of release 1.2, not on the layouts of the outline runs where the misses were
  first seen.
- With identical parasitics, 8 register ends read 1.1 to 6.8 ps worse in our timer than at sign-off (worst
  u_ingress.i1_crc[30], +11.67 ps against +18.51 ps, and u_drain.seq_next[42], [41]). All lie above +7 ps in our
  timer, on the safe side, and we did not find why.
- No layout was built with the fix, so the number of hold delay cells it saves is not known.

Confirmation on the ECO of release 1.3
--------------------------------------

The ECO of release 1.3 times its layout with both changes (eco/extract.tcl and eco/timing.tcl): the open
extractor's SPEF with the platform's cut resistances, the constraints read after it, one mode and corner a session.
On the ECO's layout, with the 1 ps of hold it keeps in hand taken back out, it read the worst hold as below; the
sign-off figures are those of the trial run on the same layout (eco-01), which signoff-08 repeated.

============================== ============= =============
Figure                         ECO timing    Sign-off
============================== ============= =============
Hold at FF, func and shift     +2.98 ps      +2.95 ps
Hold at SS, func and shift     +12.58 ps     +11.58 ps
Setup at SS, func              +54.51 ps     +53.31 ps
============================== ============= =============

At FF the two agree within 0.03 ps. At SS the worst end, m_axi_rdata[201] into u_read.r_data[201], reads 1.0 ps
better in our timing, which we did not trace further, so the ECO keeps 1 ps in hand. A run of the ECO's timing
with 5 ps in hand fails at FF (-2.02 ps), as it should.
