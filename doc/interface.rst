=====================
Ersatz-AWSB interface
=====================

The block takes atomic writes of 1 to 16 lines on its ingress port, returns one status for each, serves line reads,
and writes a redo log and the home lines to host memory over an AXI4 manager port. Software sets it up through a
request and acknowledge register port on cfg_clk. Every other port is synchronous to the rising edge of clk_core.
A line is 64 bytes, and byte i of a 512-bit data bus is bits 8i+7 to 8i. Line addresses are 34 bits on the NIC side
and byte addresses 40 bits on AXI, where a line's byte address is its line address shifted left by six.

On the ingress, status, read and AXI interfaces a transfer takes place at a rising clk_core edge at which valid
and ready are both high. Every valid that the block drives stays high with its payload stable until the transfer,
unless a core reset drops it, and in_ready and rd_req_ready come from registers and never depend on a valid in the same cycle. The block needs no
such rule of its inputs.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - clk_core
     - in
     - 1
     - core clock, 833 ps in func and 10 ns in shift
   * - cfg_clk
     - in
     - 1
     - register port clock, 10 ns, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - core reset, active low, asserted asynchronously, shared with the host's AXI fabric
   * - rst_cfg_n
     - in
     - 1
     - register port reset, active low, asserted asynchronously

Ingress
=======

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - in_valid
     - in
     - 1
     - beat valid
   * - in_ready
     - out
     - 1
     - beat can be taken
   * - in_first
     - in
     - 1
     - first beat of a write, which carries the header fields
   * - in_last
     - in
     - 1
     - last beat of a write
   * - in_data
     - in
     - 512
     - one line
   * - in_addr
     - in
     - 34
     - home line address of the write's first line
   * - in_count
     - in
     - 4
     - lines minus one (0 is one line, 15 is sixteen)
   * - in_tag
     - in
     - 8
     - returned on st_tag
   * - in_crc
     - in
     - 32
     - CRC-32C of the write's payload

A write is in_count + 1 beats. Beat k carries line k, whose home line address is in_addr + k. in_first is high on
beat 0 and in_last on beat in_count. in_addr, in_count, in_tag and in_crc are sampled with in_first only and ignored
on other beats. The framing is not checked, because the source is trusted, and a beat that has been taken is never
dropped.

in_crc is the CRC-32C (Castagnoli, polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) of the write's bytes in order, from line 0 byte 0 to the last line's byte 63. The CRC-32C of the ASCII
string "123456789" is 0xE3069283.

While the buffer has room the block takes one line per cycle with no bubble between writes, for writes of any
length. in_ready is low in reset, until replay has finished without error, and while fatal is set, which closes
it at any beat. No beat is taken after the second clk_core edge that follows the edge taking a B with an error,
nor after the end of the first cycle in which a home burst shows a beat with zero strobes on W. Clearing enable
closes in_ready after the last beat of a write in progress, so a write whose header beat was taken gets all its
beats taken and its status while enable is clear. A header presented once reg_ack of the clearing write has risen
is not taken while enable stays clear, and one presented before may be.

- A write holds one of the CT_DEPTH slots from the edge that takes its header. When every slot is held, in_ready
  may fall after the last beat of a write, ahead of the next header. It never falls ahead of a data beat for lack
  of a slot.
- in_ready falls at any beat while ingress waits for a free line, which it does whenever fewer than three banks
  have a free line. Those cycles are counted in ALLOC_STALLS, and in_ready can therefore fall in the middle of a
  write.

A write is NAKed, with no effect on memory or on reads, when:

- the CRC-32C of its payload differs from in_crc,
- in_addr + in_count is greater than 2^34 - 1,
- a line of its log record fails the block's own re-check on read-out.

A good write commits when its log record is durable, at the B of that burst. Commit makes all its lines visible to
reads in one cycle, and its status (st_nak = 0) follows.

Status
======

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - st_valid
     - out
     - 1
     - status of one write
   * - st_ready
     - in
     - 1
     - status can be taken
   * - st_tag
     - out
     - 8
     - in_tag of the write
   * - st_nak
     - out
     - 1
     - 1 when the write was not applied

- Every write taken gets exactly one status, unless a core reset comes first or fatal is set (see Fatal status
  against traffic).
- Statuses come in the arrival order of the writes' first beats, NAKs included.
- st_valid stays high until st_ready.
- Replay produces no statuses.

Reads
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - rd_req_valid
     - in
     - 1
     - request valid
   * - rd_req_ready
     - out
     - 1
     - request can be taken
   * - rd_req_addr
     - in
     - 34
     - line address
   * - rd_req_tag
     - in
     - 8
     - returned on rd_rsp_tag
   * - rd_rsp_valid
     - out
     - 1
     - response valid
   * - rd_rsp_ready
     - in
     - 1
     - response can be taken
   * - rd_rsp_data
     - out
     - 512
     - the line
   * - rd_rsp_tag
     - out
     - 8
     - rd_req_tag of the request
   * - rd_rsp_err
     - out
     - 1
     - the line could not be read correctly

- A read that hits a visible write returns the line from the staging banks. With rd_rsp_ready high and no other
  response queued, the response is taken at most 7 clk_core cycles after the edge at which the request was taken.
- A read that hits no visible write is passed through as a single-beat AXI read (araddr = line address << 6,
  arlen = 0), and its R beat returns as the response.
- Responses may return in any order. The tag tells them apart, and the block does not check that tags are unique.
- rd_rsp_err is 1 when the R beat had rresp other than OKAY, or when the read hit a write whose home burst has
  failed. rd_rsp_data is not defined when rd_rsp_err is 1.
- rd_req_ready is low while the block is closed (in reset, not enabled, replay running or failed), while the
  response buffer lacks room for every read in flight, while the miss queue is full, and from the 16th cycle that
  the drain has waited for a bank or the pointer table, or the line release for the pointer table, until that unit
  has been served. After a fatal error the drain reads no pointer word, so only its bank waits count. No request rate is
  promised, and a sustained stream of requests is taken at less than one per cycle.

The data that a read returns obeys this rule. If a write's status was taken on st\_ before the rd_req handshake,
the read returns that write's data or the data of a newer write to the line. A read never returns data that no write
(or the initial memory) produced, never a mix of two writes in one line, and never the data of a NAKed write. A read
may return a newer write's data once that write has committed, even before its status.

AXI4 manager port
=================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - m_axi_awvalid
     - out
     - 1
     -
   * - m_axi_awready
     - in
     - 1
     -
   * - m_axi_awaddr
     - out
     - 40
     - byte address
   * - m_axi_awlen
     - out
     - 8
     - beats minus one
   * - m_axi_wvalid
     - out
     - 1
     -
   * - m_axi_wready
     - in
     - 1
     -
   * - m_axi_wdata
     - out
     - 512
     -
   * - m_axi_wstrb
     - out
     - 64
     - one strobe for each byte
   * - m_axi_wlast
     - out
     - 1
     -
   * - m_axi_bvalid
     - in
     - 1
     -
   * - m_axi_bready
     - out
     - 1
     -
   * - m_axi_bresp
     - in
     - 2
     -
   * - m_axi_arvalid
     - out
     - 1
     -
   * - m_axi_arready
     - in
     - 1
     -
   * - m_axi_araddr
     - out
     - 40
     - byte address
   * - m_axi_arlen
     - out
     - 8
     - beats minus one
   * - m_axi_rvalid
     - in
     - 1
     -
   * - m_axi_rready
     - out
     - 1
     -
   * - m_axi_rdata
     - in
     - 512
     -
   * - m_axi_rresp
     - in
     - 2
     -
   * - m_axi_rlast
     - in
     - 1
     -

Every AXI4 signal that the port leaves off takes its default. Every beat is 64 bytes (AxSIZE 6), every burst is
INCR, and one ID is used, so B and R return in order.

The block issues these write bursts:

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Burst
     - awaddr
     - awlen
     - Data
   * - Log record
     - LOG_BASE + (q mod K) x 2048
     - N
     - header beat, then the N lines
   * - Count-zero header
     - LOG_BASE + (q mod K) x 2048
     - 0
     - header beat
   * - Home burst
     - home line address << 6
     - lines minus one
     - the lines

The log ring, the header beat layout, the watermark and replay are given in the design specification, section "Log
format and replay".

- A header carries the watermark as it stood when its beat was formed, which can be some cycles before the header
  is sent while W is held back.
- No burst crosses a 4 KB boundary. A write's home lines are split where they would cross one, that is at a
  multiple of 64 lines, into two bursts, and no other burst goes between the two.
- W beats follow the order of the AWs, with no interleaving, and m_axi_wlast marks the last beat of each burst. W
  beats may lead or follow their AW, as AXI4 allows. The block can send a W beat in every cycle.
- Among the bursts ready to issue, the home burst of an older committed write goes ahead of the log record of a
  newer write, and newer log records keep going while older writes wait for their B. The next burst is chosen while
  the one before it is still being sent, and a write's commit reaches that choice a few cycles after its log B, so
  newer log records chosen before then still go first. When nothing holds a write's commit (see Status backlog and
  Write against overlapping write) and m_axi_awready stays high, at most two AWs of newer log records come between
  the B of its log record and the AW of its home burst. Home bursts of writes that overlap go out in arrival order.
- m_axi_wstrb is all ones on every beat, with one exception. When a line fails its re-check, the strobes are zero
  from that beat to the end of a home burst, and may be zero or all ones to the end of a log burst.
- A B with bresp other than OKAY sets the fatal status.
- Reads are single-beat pass-through reads and, during replay, reads of the log ring, each inside one slot.
- m_axi_bready and m_axi_rready may be low. m_axi_rready is low while the response buffer has no room, and no R
  beat rate is promised.
- An R beat that arrives while no read is outstanding is dropped.

Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - reg_req
     - in
     - 1
     - access request, cfg_clk
   * - reg_write
     - in
     - 1
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - byte address of a 32-bit register
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - access done, from a cfg_clk register
   * - reg_rdata
     - out
     - 32
     - read data, valid while reg_ack is 1

An access is a four-phase handshake on cfg_clk. Software raises reg_req with reg_write, reg_addr and reg_wdata
stable, waits for reg_ack = 1, drops reg_req and waits for reg_ack = 0 before the next access. reg_write, reg_addr
and reg_wdata must stay stable while reg_req is high. The access is performed in clk_core in a single cycle, which
is when a write takes effect and a read samples its register. With the core out of reset, reg_ack rises within 8
cfg_clk cycles of reg_req rising, or within 10 cfg_clk cycles of rst_cfg_n rising, whichever is later, and falls
within 8 cfg_clk cycles of reg_req falling. The cfg side leaves reset at the second or third cfg_clk edge after
rst_cfg_n rises, and only then samples reg_req, which gives the 10. The core side finishes an access that a cfg reset
cut short within four clk_core cycles, long before the cfg reset ends, so that access adds nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x04
     - STATUS
     - RO
     - 0
     - [0] open, [1] replay_running, [2] replay_done, [3] replay_err, [4] fatal
   * - 0x08
     - LOG_BASE_LO
     - RW
     - 0
     - [31:12] log ring byte address bits 31 to 12, [11:0] read 0
   * - 0x0C
     - LOG_BASE_HI
     - RW
     - 0
     - [7:0] log ring byte address bits 39 to 32
   * - 0x10
     - LOG_K
     - RW
     - 7
     - [4:0] log2 of the number of slots K
   * - 0x14
     - SEQ_LO
     - RO
     - 0
     - next sequence number, bits 31 to 0, read as 0 until replay is done
   * - 0x18
     - SEQ_HI
     - RO
     - 0
     - [15:0] next sequence number, bits 47 to 32, read as 0 until replay is done
   * - 0x1C
     - WMARK_LO
     - RO
     - 0
     - watermark, bits 31 to 0
   * - 0x20
     - WMARK_HI
     - RO
     - 0
     - [15:0] watermark, bits 47 to 32
   * - 0x24
     - COMMITS
     - RO
     - 0
     - writes committed since the core reset, wrapping
   * - 0x28
     - NAKS
     - RO
     - 0
     - writes NAKed since the core reset, wrapping
   * - 0x2C
     - ALLOC_STALLS
     - RO
     - 0
     - clk_core cycles in which a line waited in ingress because fewer than three banks had a free line, wrapping

- Any other address reads 0 and ignores writes, as do the bits that the table does not name and writes to RO
  registers.
- The first write that sets enable after a core reset starts replay. The ingress and read ports open when replay
  has finished without error. Clearing enable closes rd_req_ready at once and in_ready after the last beat of a
  write in progress, and everything already taken completes. Setting enable again reopens the ports without
  replay.
- LOG_BASE_LO, LOG_BASE_HI and LOG_K take writes only between a core reset and the write that sets enable and
  starts replay. At any other time, with replay running, done or failed and with enable set or clear, a write to
  them is ignored. A LOG_K write whose bits 4 to 0 lie outside 6 to 20 is ignored.
- After every core reset software writes LOG_BASE and LOG_K, reads them back and only then sets enable. A core
  reset between those writes and the enable, or one that catches a write (see Register access against a core
  reset), leaves the reset values, and the enable would then start replay on a ring of 128 slots at address 0.
  Software must therefore learn of a core reset before it sets enable.
- The ring given must be the ring in use before the core reset, which holds the log, or one that holds no valid
  header. It must end at or below 2^40 (LOG_BASE + 2^LOG_K x 2 KB), because slot addresses wrap there unchecked. A
  ring that has been replaced by another is given again only once its headers have been cleared. Its last headers
  can carry a watermark below its last record, and replay would then re-apply records over lines that later writes
  in the other ring have changed.
- To move or resize the ring, software takes these steps:

  1. Clear enable and wait for the status of every write whose header beat was taken, a write in progress
     included.
  2. Read WMARK and then SEQ, until WMARK equals SEQ - 1, which means that every record is complete. Read in the
     other order, the two can match while a count-zero header is in flight.
  3. Have the core reset.
  4. Clear the header of every slot of the new ring (2^LOG_K slots) and make the clears durable. Where the new ring
     overlaps the old one, as in a resize in place, the clear follows the core reset, covers every slot of the old
     ring too, and takes the old ring's records oldest q first. A power loss part-way then leaves the old ring's
     newest records, and its replay re-applies nothing older than them.
  5. Record the new ring durably. After a power loss software gives the ring that it recorded last.
  6. Write LOG_BASE and LOG_K, read them back, and set enable.

  A resize in place cannot skip the clear, because replay stops with REPLAY_ERR at a valid header of another
  LOG_K.
- STATUS.open is 1 while enable is set, replay has finished without error and fatal is clear. It does not fall for
  back-pressure. It falls at once when enable is cleared, also in the middle of a write, whose remaining beats are
  still taken (see Ingress). The read port stays open with fatal set, although open is 0. replay_running is 1 from
  the start of replay to its end. replay_done, replay_err and fatal are sticky until a core reset. A fatal status
  during replay ends it with replay_err, so STATUS then shows both.
- Only writes that get a status are counted. Each is counted in COMMITS (st_nak = 0) or NAKS (st_nak = 1) once,
  when its status is formed and no later than its status handshake. Replayed writes count in neither.
- None of the registers has a side effect on read.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - scan_en
     - in
     - 1
     - shift enable, 0 in func
   * - scan_mode
     - in
     - 1
     - test mode, bypasses the reset synchronizers, 0 in func
   * - scan_in
     - in
     - 12
     - chain inputs
   * - scan_out
     - out
     - 12
     - chain outputs while scan_mode is high, low while scan_mode is low

The RTL has no chains and drives scan_out low. In the layout each chain's last flop reaches its pin through an AND
gate whose other input is scan_mode, so scan_out is low in func from the first instant, reset or not, and follows
its chain whenever scan_mode is high (shift and capture). In shift, scan_out[i] changes after the clk_core edge
that shifts chain i, and is timed like the other scan ports: 5 ns output delay from the mean clk_core arrival at
the block's registers, and a hold time of 0. scan_mode is static in both modes, so the gate adds no timed path
from it.

Resets
======

Both resets are asserted asynchronously and released through a synchronizer in their own domain. They may overlap
in any way.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Effect alone
   * - rst_core_n
     - 4 clk_core cycles
     - Clears every core unit, the register file included. From the moment rst_core_n falls, before any clock
       edge, in_ready, rd_req_ready, st_valid, rd_rsp_valid and all AXI valids and readies are low. They stay low
       until the reset ends, and the ingress and read ports stay closed until enable is set and replay has
       finished. From the first clk_core edge in reset, st_tag, st_nak, rd_rsp_tag, rd_rsp_err and the AXI
       address, length, strobe and last outputs are 0. Writes and reads in flight are lost, and the AXI fabric is
       reset with the block. Staging SRAM contents are kept.
   * - rst_cfg_n
     - 4 cfg_clk cycles
     - Drops the handshake on the cfg side, so reg_ack is low from the moment rst_cfg_n falls, reg_rdata is 0 from
       the first cfg_clk edge, and no access starts while the reset is low. The core side completes any access
       that it had started. The core is not affected.

No port accepts a transfer while the logic behind it is in reset. In the first cycle after either reset ends the
register port takes a request, with the acknowledge bound above after a cfg reset and the boundary given under
Register access against a core reset after a core reset, and the ingress and read ports stay closed until enable
and replay.

Where requests meet
===================

Read against commit
  A commit in one cycle is seen by every read whose lookup ends in the next cycle or later. Those reads return the
  committed write's data, and earlier ones pass through and return what host memory holds. Which of the two a read
  that overlaps the commit gets is free, within the read rule above. All lines of a write become visible in the same
  cycle.

Read against hiding
  A read that looked up the write before its hide returns the line from the banks, whose lines are freed only after
  every such read has read them. A later read passes through and returns the same data from host memory, which
  holds it since the B. The outcome is the same either way.

Read against a NAKed or failed write
  A NAKed write is never visible. A write whose home burst failed stays visible until the next core reset, and every
  read that hits it returns rd_rsp_err = 1.

Write against overlapping write
  The newer write commits only after the older one is hidden, so its home lines reach host memory after the older
  write's. Once both statuses have been taken, every line in both ranges reads as the newer write's data where the
  two overlap and as its own writer's elsewhere. Non-overlapping writes do not wait for each other beyond the
  arrival order of commits.

Ingress, drain and read hits on a bank
  A bank does one access a cycle. A read hit on a write that has not failed wins, the drain comes second, and
  ingress writes into one of the banks
  left over. Read hits are never held. Ingress waits (in_ready low) whenever fewer than three banks have a free
  line.
  The drain's wait is bounded by the next rule.

Drain against polling reads
  When the drain has waited 16 cycles for a bank or the pointer table, or the line release for the pointer table,
  rd_req_ready falls and stays low until that unit has been served. Requests are held, never dropped, and the reads already taken complete.

Status backlog
  A write keeps its slot from its header until its status has been taken, NAKed writes included. A committed
  write keeps it also until its lines have been freed after the B of its last home burst, and a NAKed write until
  the home bursts of every older write have been issued. in_ready shows this when every slot is held.

  With st_ready held low, two statuses wait, one on st\_ and one in the register behind it, and commits then pause.
  Reads of writes committed before the pause go on. At most CT_DEPTH writes wait between header and status, and
  in_ready then falls after the last beat of a write, ahead of the next header.

Register access against a core reset
  A request that is pending while the core is in reset is acknowledged after the core leaves reset, without effect
  and with reg_rdata = 0. A request that the core had performed before the reset and not yet acknowledged is
  acknowledged, during or after the reset, and is not performed again. A write so cut short took effect before the reset and was then
  cleared by it, like every register write before a core reset. So no access is performed on the reset register
  file unless software makes it after the reset, and a write of CTRL.enable caught by a core reset never starts
  replay with the reset values of LOG_BASE and LOG_K. Software repeats the accesses that it wants after a core reset.

  The boundary follows the two synchronizers. A request sampled at a cfg_clk edge at least three clk_core periods
  after rst_core_n rises is performed as usual. One sampled at least two clk_core periods before rst_core_n rises
  is acknowledged without effect. One sampled in between gets one of the two outcomes.

Register access against a cfg reset
  The core completes an access that it had started, so a write may have taken effect although reg_ack never rose.
  The cfg hold registers keep their values through the core's access, so no other address or data is used. A
  request still high when rst_cfg_n rises is taken as a new access.

Enable written during replay
  Setting enable again during replay has no effect. Clearing it does not stop replay, and the ports then open at
  the next setting of enable after replay has finished, without a second replay. After REPLAY_ERR the block stays
  closed until a core reset.

Reads of two-word registers
  SEQ and WMARK are read as two accesses with no snapshot, so the halves may come from different cycles. Software
  reads the high half, the low half and the high half again, and repeats if the high half changed.

Responses among reads
  Read responses, and pass-through reads against write bursts on AXI, may go in any order. A read is passed
  through only when no visible write covered its line at its lookup.

Fatal status against traffic
  After fatal is set, the drain finishes the bursts whose AW was sent and stops. Ingress closes, and reads go on.
  No write commits once fatal is set, even one whose log B returns OKAY, because a failed burst may have left a gap
  in the log that replay stops at. NAK statuses still come in order up to the first write that is not NAKed, such
  as one that would commit or one whose beats fatal cut short at the port. That write and every later one get no
  status, and the next core reset discards them. Replay after that reset repairs the home lines from the log.
