AXI inputs off the storage enables (speed-03)
=============================================

The grade's best layout before this work (commit 098f899, run signoff-09) missed 833 ps at SS by 4.42 ps at the R
hold register's gate, whose enable was m_axi_rvalid. S-6 of the plan (doc/plan.rst, Speed grade at 1.2 GHz) takes
every AXI input off clock-gate enables and wide selects. Each layout below ran the whole flow from synthesis with
clk_core at 833 ps. ``scripts/path_list.tcl`` listed every clk_core end below +25 ps at SS in func, once on the
placed database (placement estimate, ideal clocks) and once after the tree and its repair (placement estimate,
propagated clocks, port delays from the tree's mean arrival), and ``scripts/path_groups.py`` grouped them.

Before: commit 098f899
----------------------

Groups below +20 ps.

================================= ======== ===== ======= ===== ==============================================
Placement                         Worst    Ends  Levels  Wire  Worst end
================================= ======== ===== ======= ===== ==============================================
Replay                            -37.9    6     21-25   0%    u_replay.mark_higher
Port input to register            +5.3     7     4-11    20%   u_read.r_data[43] (m_axi_rdata)
Register to port output           +6.2     6     6-9     17%   rd_rsp_data[320]
Allocator                         +8.7     25    18-22   1%    u_alloc.g_bank[0].spare_ready
================================= ======== ===== ======= ===== ==============================================

================================= ======== ===== ======= ===== ==============================================
After the tree                    Worst    Ends  Levels  Wire  Worst end
================================= ======== ===== ======= ===== ==============================================
Port input to clock-gate enable   -26.5    11    1-9     25%   u_read.g_buffer[2] (rd_rsp_ready)
Port input to register            -13.3    135   3-13    22%   u_read.mq_count[2] (m_axi_arready)
Allocator                         +4.5     30    18-22   1%    u_alloc.g_bank[2].cand_line[7]
Register to port output           +9.0     4     6-10    21%   m_axi_rready
CRC trees                         +11.1    5     15      7%    u_drain.nx_crc_n[15]
Replay                            +15.0    2     21      0%    u_replay.want_fits
================================= ======== ===== ======= ===== ==============================================

The gate-enable group held rd_rsp_ready (five gates), m_axi_rvalid (-7.8 ps), m_axi_bvalid (-4.5 ps), in_valid
(I1 +6.3 ps, skid +8.3 ps) and m_axi_wready (W skid +5.4 ps). m_axi_arready reached the AR register's 48-bit hold
select and the read and replay counters through 9 to 11 levels, most of them the select's fan-out buffers.

``make axi-fanin`` (scripts/axi_fanin.tcl) fails on any gate enable with an AXI input in its fan-in and on an AXI
input that reaches more than 40 registers. On this placement it failed 7 times::

    FAIL enable u_drain.g_skid[0].u_gate.u_icg/ENA has m_axi_wready
    FAIL enable u_drain.g_skid[1].u_gate.u_icg/ENA has m_axi_wready
    FAIL enable u_drain.u_bresp_gate.u_icg/ENA has m_axi_bvalid
    FAIL enable u_read.u_r_gate.u_icg/ENA has m_axi_rvalid
    m_axi_awready               98 FAIL
    m_axi_wready               584 FAIL
    m_axi_arready               66 FAIL

Step 1: S-6 in the units (commit 7f314f4)
-----------------------------------------

The R hold register opens on rready's register while a read is in flight and takes m_axi_rdata at its D pins. The
B response opens while a burst waits for its B. AR became two entries, AW and its skid a two-entry queue, and W
and its skids a three-entry queue, each shown at the port through a multiplexer on a registered pointer (one copy
of it for each 64-bit slice of W). Each response-buffer entry opened on every put, and the ingress skid on
registered terms. The allocator's search stopped masking the candidate and spare lines out of the map. The lockstep
against release 1.3 passed 156 of 156.

At the tree the worst ends were worse than before:

================================= ======== ===== ======= ===== ==============================================
After the tree                    Worst    Ends  Levels  Wire  Worst end
================================= ======== ===== ======= ===== ==============================================
Port input to register            -32.2    20    3-12    20%   u_replay.state[1] (m_axi_arready)
Port input to clock-gate enable   -10.5    1     8       22%   u_ingress.u_i1_gate (in_valid)
Register to port output           -6.3     69    3-11    11%   m_axi_rready (the AXI reset copy)
Replay                            +5.6     3     25-26   0%    u_replay.mark_higher
================================= ======== ===== ======= ===== ==============================================

The RTL formed each late register's next value for both values of the input, but synthesis folded the choice back
into the logic before it::

    794.3  ^ m_axi_arready (in), then the input buffer and five repeaters   948.7
    959.6  v remap16794/Y (OAI21x1)
    990.1  v remap17013/Y (AO22x2)
   1012.9  v remap17014/Y (AND2x4)
   1042.0  v remap16405/Y (OR3x1)
   1060.5  v u_replay.state[1]/D                      slack -32.2 (clock 55 ps before the mean)

The AXI reset copy also fanned out to every use of the gated handshake values inside the units, 11 levels to
m_axi_rready. A layout of the next commit (7e956e0, in_valid through the kept select of step 2 only) met 833 ps in
the sign-off's slack check (setup +20.0 ps, hold +3.0 ps) with 17.78 mW of standard-cell power (power check of the
same run), 0.07 mW below the bound.

Step 2: kept late selects (commit 859473c)
------------------------------------------

awsb_late_select makes the last choice in kit cells that synthesis keeps, an inverter and one AO22 a bit. Every
register whose next value depends on m_axi_arready, m_axi_awready, m_axi_wready or m_axi_rvalid takes it through
one, and so does the I1 gate's enable on in_valid. The units read the AXI handshake registers where they read the
reset-gated ports, which the assertions a_arvalid_port, a_rready_port and a_axi_gates_open hold equal. AW got three
one-hot copies of its read pointer. The layout of commit 5e643cf (859473c without the reset folded into the
selects):

================================= ======== ===== ======= ===== ==============================================
After the tree                    Worst    Ends  Levels  Wire  Worst end
================================= ======== ===== ======= ===== ==============================================
Port input to register            +15.6    14    3-8     24%   u_replay.state[1] (m_axi_arready)
Replay                            +17.6    2     24-25   0%    u_replay.want_fits
================================= ======== ===== ======= ===== ==============================================

No end was below +25 ps on the placement. The gate-enable group is empty below +20 ps; in_valid reaches the I1
enable at +23.4 ps through three levels. ``make axi-fanin`` passes on this placement::

    m_axi_awready               10
    m_axi_wready                31
    m_axi_arready               19
    m_axi_rvalid                 2
    AXI FANIN PASS 0

The worst end, m_axi_arready into replay's state, still crosses the die through five repeaters before its select.
Every end was at least +15 ps at the tree, so the design went on to routing. After routing and the repair passes
our timer read setup +1.9 ps at SS on this layout, where commit 7e956e0's had read +16.6 ps.

Open shares and power
---------------------

``make gate-share`` runs the workload with a probe on every clock gate (12,220 cycles out of reset). The classes
that S-6 changed, with their flops and an estimate at 1.9 uW a clocked flop:

.. list-table::
   :header-rows: 1

   * - Gate
     - 1.3 (098f899)
     - S-6 (4ab123d)
     - Flops
     - Change (estimate)
   * - R hold register
     - 2.45%
     - 54.81%
     - 514
     - +511 uW
   * - B response and head copy
     - 2.27%
     - 55.60%
     - 28
     - +28 uW
   * - W register, then W queue entries
     - 30.13%
     - 10.04% each of 3
     - 577, then 1,542
     - -36 uW
   * - W skid entries
     - 0%
     - removed
     - 1,028
     - 0
   * - AW register and skid, then AW entries
     - 2.29% and 0%
     - 1.15% each of 2
     - 96
     - 0
   * - AR register, then AR entries
     - 2.35%
     - 1.18% each of 2
     - 48, then 96
     - 0
   * - Response-buffer entries
     - 0%
     - 0%
     - 2,084
     - 0
   * - I1
     - 15.51%
     - 15.51%
     - 594
     - 0
   * - Ingress skid
     - 0%
     - 0%
     - 592
     - 0

The R hold register is open in every cycle that a read is in flight: half of its open cycles are the replay
after the reset, which reads the log continuously, and half are misses waiting 100 cycles for the host. Opening
I1 on registered terms was built and measured (open 50.9%, about +0.34 mW) and left out, because with the R hold
register it would have spent more than the 0.84 mW in hand. The response-buffer entries opened on every put in
step 1 (1.3%, about 50 uW) and were given exact enables through a kept select on rd_rsp_ready in commit 4ab123d.

The release build
-----------------

``make signoff`` ran in a clean checkout of commit c4950cf, which adds the response-buffer enables of 4ab123d and
the reset folded into the read unit's selects (859473c) to the layout judged above. The flow runs from the RTL to
the views without a stop, so this build's tree was read only once its routing had run. Nothing is below +25 ps on
its placement. After its tree:

================================= ======== ===== ======= ===== ==============================================
After the tree                    Worst    Ends  Levels  Wire  Worst end
================================= ======== ===== ======= ===== ==============================================
Port input to clock-gate enable   +5.3     4     7-9     25%   u_read.g_buffer[0] (rd_rsp_ready)
Replay                            +9.6     2     21-26   0%    u_replay.q_higher
Register to port output           +14.4    11    4-9     13%   m_axi_araddr[24] (from u_read.ar_rp)
================================= ======== ===== ======= ===== ==============================================

No AXI input is in the gate-enable group. Three ends fall below +15 ps, with these causes:

- rd_rsp_ready (a 410 ps input) into the response-buffer gates, +5.3 to +10.7 ps. The kept select is one level
  before each gate, but the input crosses to the buffer through four repeaters, and the gates' clocks arrive 166
  ps before the tree's mean (105.8 against 271.5 ps), the lead of a gate over its 521 registers. In commit
  5e643cf, where these enables were registered terms, the group was empty.
- replay's comparison of two 48-bit sequence numbers (u_replay.q_higher, 26 levels), +9.6 ps. It is a
  register-to-register path inside replay, unchanged by S-6, which the tree's skew moves by about 10 ps from layout
  to layout (+17.6 ps on 5e643cf's) and the repair after routing closes.
- ar_rp into the AR address, +14.4 ps. The one read pointer drives 48 output multiplexers through three buffer
  levels; AW has three copies of its pointer for this reason, AR none.

Checks seen to fail
-------------------

Each new assertion, and each new check, failed once on a scratch copy of the RTL (outside the repository) that
reads a register a cycle early or breaks the rule it states. The bench test and the first failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Scratch change
     - First failure
   * - a_r_read_valid
     - the miss take, and in another copy replay's take, one cycle early
     - 5,052,955 ps in reads; 446,773 ps in replay
   * - a_r_beat_kept
     - replay's term left out of the R gate's enable
     - 447,607 ps in replay
   * - a_buffer_room
     - capacity two above the buffer's depth
     - 4,289,845 ps in reads
   * - a_arvalid_port
     - m_axi_arvalid gated with one more term
     - 429,259 ps in reads
   * - a_rready_port
     - m_axi_rready gated with one more term
     - 429,259 ps in reads
   * - a_aw_read_held, a_w_read_held
     - the AW or W entry written a cycle after its transfer
     - 3,224,827 and 3,229,831 ps in the workload
   * - a_w_flags_head
     - the head flags read from the entry behind the head
     - 3,444,169 ps in faults
   * - a_b_copy_read, a_b_open
     - the B copy decoded at the transfer, or the B gate narrowed
     - 3,667,681 and 3,314,065 ps in the workload
   * - a_aw_part_head, a_w_slice_head
     - one pointer copy stepping on its own, or the W copies rotating the wrong way
     - 78,979 and 3,230,665 ps in the workload
   * - a_axi_gates_open
     - the AXI ports gated with a reset two cycles late
     - 78,979 ps in the workload
   * - a_skid_read_valid
     - I1 reading the ingress skid in the cycle that the beat is still at the port
     - 3,416,647 ps in the workload
   * - a_cand_held, a_spare_held
     - the allocator's first map word leaving reset with every line free
     - 77,311 ps in the workload
   * - allocator lockstep (make lockstep)
     - the refill's map clear left out
     - five of five runs fail (97,739 differences in the first)
   * - make axi-fanin
     - the placement of 098f899
     - 7 failures (above)
   * - make gate-share
     - a log without probe lines, and one with a short line
     - exits with an error on both
