Macro accesses at the workload, release 1.0 RTL
===============================================

Release 1.1 must give each macro kind's reads and writes per cycle at the workload, and show that no access reads
data that nothing uses. ``make macro-access`` runs the bench's workload run (``+test=workload``) on the RTL with a
monitor module (tests/access/awsb_access_monitor.sv) as a second top, so no bench file changes. The monitor
follows every macro's enable and write enable at the model pins under ``awsb_tb.dut``. It checks each read
against the point that should take its data one cycle later:

================ ======================================================================================
Macro kind       Capture in the next cycle
================ ======================================================================================
256x128 banks    ``rh_read`` or ``dr_read`` of awsb_banks, with the registered bank equal to this bank
256x32 CRC       ``dr_read`` of awsb_banks, with the registered bank equal to this bank
64x64 pointers   the reader that won the port: ``r2_valid`` (read), ``pf_wait`` (drain) or ``REL_WAIT``
                 (line release), with ``upper_read`` selecting this file
128x64 log       ``fetch_valid`` of the drain
================ ======================================================================================

The bench prints no window of its own, so the figures are taken from the first to the last handshake at the
ports (ingress, status, read request and response, and the five AXI channels). That is cycles 471 to 8677 of the
9,070-cycle run (8,207 cycles). No macro is accessed outside it. Accesses are summed over the macros of a kind,
so one line read counts four 256x128 reads.

Figures
-------

::

    make macro-access

======== ============== ====== ======= ======= ============= ============== ==============
Kind     Use            Macros Reads   Writes  Reads/cycle   Writes/cycle   Not captured
======== ============== ====== ======= ======= ============= ============== ==============
256x128  data banks     16     10,464  5,216   1.2750        0.6356         0
256x32   line CRC       4      2,608   1,304   0.3178        0.1589         0
64x64    pointer table  2      800     264     0.0975        0.0322         0
128x64   log staging    1      208     104     0.0253        0.0127         0
======== ============== ====== ======= ======= ============= ============== ==============

Over the whole run the same counts give 1.1537 and 0.5751 (banks), 0.2875 and 0.1438 (CRC), 0.0882 and 0.0291
(pointer table), and 0.0229 and 0.0115 (log staging) per cycle.

The workload sends 104 writes with 1,304 lines and 264 pointer words in all. By reader, the drain read 2,608 lines and the
read path 8. The drain read 528 pointer words, line release 264 and the read path 8. Every staged line is therefore
read twice by the drain (log record and home burst), and every pointer word three times (log record, home burst,
release). Each of those reads feeds a beat or a freed line, so they are repeats and not waste. They are the place
to look for a saving in power.

Unused reads
------------

No read of any macro went uncaptured in the next cycle. The drain's pointer-table read enable
(``pl_state == PL_FETCH && pf_next != pf_words``) was the known suspect. Because a word taken in ``pf_wait`` may
still feed no beat, the monitor also counts drain words whose first field lies at or beyond the burst's line count
(``6 * pf_next >= nx_lines``). That count is 0 on the release 1.0 RTL, since ``pf_words`` is the line count
divided by 6 and rounded up.

To see that the second count catches what the first cannot, we ran a copy of awsb_drain.sv outside the repository
in which a home burst always fetches three words. This is the kind of extra pointer-table read that the README
lists among the surviving mutants, and the bench still passed:

============================== ================ ==============================
Figure                         Release 1.0 RTL  Home bursts fetch three words
============================== ================ ==============================
Pointer-table reads            800              848
Drain pointer reads            528              576
Not captured                   0                0
Drain words beyond the lines   0                48
Bench                          BENCH PASS       BENCH PASS
============================== ================ ==============================

The 48 extra reads come from the 24 one-line writes, each of which fetched two words that it does not use.

Failures and what was not checked
---------------------------------

- The script exits 1 when the run fails, when a macro kind shows no access, or when a monitored signal is unknown
  after the core reset. A wrong design path (``make macro-access ACCESS_DUT=awsb_tb.u_dut``) stopped the run at
  elaboration with ``ACCESS FAIL the workload run failed: exit 1, last verdict none``. With the log ring's accesses
  tied off and one pointer-table enable forced unknown in a trial copy of the monitor, it failed on both.
- Only the workload run is counted. The other bench runs were not.
- The unknown check covers the enables, the write enables and the capture strobes, not addresses or data.
- A read counts as used when its data is captured. Whether the captured word or line later leaves the block is not
  followed, apart from the drain's pointer words.

Release 1.1
-----------

On the release 1.1 RTL (``make macro-access`` at commit 4db9c55) the workload run gives the same counts as release
1.0 in every column, and no read whose data is not captured. The workload has no hit on a failed write, so the
reads that release 1.1 removed (a failed hit's pointer word and bank line) do not show here; the faults run makes
11 fewer of each.
