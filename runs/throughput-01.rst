Sustained payload rate and slot hold at long host latencies
===========================================================

The Throughput budget of the design specification estimates that a 16-line write holds its slot for about
57 + 2L cycles, with L the host's B latency, and that CT_DEPTH slots sustain 0.47 line per cycle while
57 + 2L <= 34 x CT_DEPTH (379 cycles at CT_DEPTH 24, 651 at 40). We measured both on the RTL with the drain's
batching, the idle-header rule held while a B is out, and the ingress and register changes (commit 95d36da),
using ``make throughput`` from commit e9ae1f9::

    make throughput

The target builds the block at CT_DEPTH 24 and 40 under its own top (tests/throughput/awsb_throughput_tb.sv)
with the bench's host model. AW, W and AR are ready in every cycle, st_ready and rd_rsp_ready are held high, and
the host returns each B L cycles after the last W beat of its burst. Each run sends four lone writes, each once
the one before is home, and then 500 writes of 16 lines back to back, each to lines of its own. The 14 runs took
7 s of wall time, four at a time with two simulator threads each.

Measures
--------

- Rate is the home lines per cycle between the first home beats of two writes, near writes 100 and 400 of the
  sustained run, that had the same lead of log records on W ahead of their home lines. This is the balanced
  window of the bench's drain figure, so the window holds as many log records as home bursts. Its reach is
  CT_DEPTH writes (the bench's is eight), and the window starts at the first write from 100 on whose lead
  recurs within that reach.
- Slot hold is the mean number of cycles from the edge that takes a write's header to the B of its home burst,
  over the writes of the window. The slot returns some cycles later, once the lines are released, which the
  ports do not show.
- Lone hold is the same for the four lone writes, with nothing else in flight.

Results
-------

========= ===== ====== ========= ========= ============
CT_DEPTH  L     Rate   Slot hold Lone hold Window
========= ===== ====== ========= ========= ============
24        100   0.4848 720.0     281.0     100 to 397
24        330   0.4841 760.7     741.0     101 to 400
24        350   0.4647 790.5     781.0     100 to 408
24        379   0.4321 849.3     839.0     100 to 389
24        515   0.3345 1111.6    1111.0    100 to 388
24        550   0.3166 1181.0    1181.0    100 to 388
24        651   0.2714 1383.0    1383.0    100 to 388
40        100   0.4848 1248.0    281.0     100 to 397
40        330   0.4848 1224.0    741.0     100 to 399
40        350   0.4848 1251.3    781.0     102 to 408
40        379   0.4848 1227.7    839.0     100 to 412
40        515   0.4735 1271.1    1111.0    100 to 411
40        550   0.4452 1351.2    1181.0    100 to 409
40        651   0.3779 1617.3    1383.0    100 to 402
========= ===== ====== ========= ========= ============

The last lines of the run at CT_DEPTH 24 and L = 651 read::

    NOTE window from write 100 to write 388, each with 20 log records ahead
    NOTE 2 count-zero headers, ALLOC_STALLS 0
    RESULT 24 651 0.2714 1383.0 1383.0
    THROUGHPUT PASS

- A lone write holds its slot for exactly 81 + 2L cycles at every L, 24 cycles more than the estimate.
- While the slots last, W carries a beat in every cycle and the rate is 16/33 = 0.4848. The slot hold is then
  mostly queueing behind W (720 cycles at CT_DEPTH 24 and 1,224 to 1,251 at 40, about 30 for each slot).
- Once the slots bind, the hold falls to within 11 cycles of the lone hold at CT_DEPTH 24, and 16 x CT_DEPTH / rate
  gives a slot turnover 32 to 39 cycles longer than the hold. At CT_DEPTH 40 the hold stays 160 to 234 cycles
  above the lone hold and the turnover is 76 to 86 cycles longer still.
- At CT_DEPTH 40 and L = 651 five count-zero headers went out against two in every other run (the header that
  ends replay and one after the last write). The other three went out while bursts still waited for their B,
  which only a record waiting for slot reuse allows, so the q <= Wp + 64 rule binds there.
- ALLOC_STALLS read 0 in every run.

========= ================================= =============================================
CT_DEPTH  Longest L at 0.47, estimated      Measured
========= ================================= =============================================
24        379                               330 holds (0.4841), 350 does not (0.4647)
40        651                               515 holds (0.4735), 550 does not (0.4452)
========= ================================= =============================================

Both estimates are too high. With the measured lone hold and a turnover of about 33 cycles, the rule
81 + 2L + 33 <= 34 x CT_DEPTH gives L <= 351 at CT_DEPTH 24, just above the measured limit, and 623 at
CT_DEPTH 40, well above it, because of the extra hold there.

Not measured
------------

- CT_DEPTH 32 and latencies between the listed ones.
- Reads. The bench's workload reads lines of recent writes about every six cycles during its drain phase, and
  hits take banks ahead of the drain, so these rates are upper bounds for such traffic.
- Back-pressure on any channel, latency spread, and writes that overlap or have fewer than 16 lines.
- The slot's return inside the block, which is inferred from the rate only where the slots bind.
- The netlist.
