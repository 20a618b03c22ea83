=================================
Ersatz-AWSB design specification
=================================

Design
======

Ersatz-AWSB is the atomic multi-line write staging buffer of a persistent-memory RDMA NIC, with one instance for
each of the two 200GbE ports. The receive pipeline delivers atomic writes of 1 to 16 lines of 64 bytes at one line
per cycle. We place every line in a free shadow line of four single-port SRAM banks and check each line and the
whole write against CRC-32C. A checked write is sent as a redo record to the host's log ring over a 512-bit AXI4
manager port, and the B of that burst commits it. Commit makes all its lines visible to reads in one cycle and
returns its status. The home lines follow, and their B hides the write again. Reads that hit a visible write are
served from the banks, and all other reads pass through to host memory. After a restart, replay reads the log
back and completes every committed write whose home lines may be missing.

The block is one flat level, ``awsb``, on ASAP7, with clk_core at 1.2 GHz (833 ps) and a register port on a
100 MHz cfg_clk that is asynchronous to it. The ports and registers, with every rule that a testbench checks at
them, are given in the interface specification.

Units
=====

Every unit is a module in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Unit
     - Module
     - Work
   * - Ingress
     - awsb_ingress
     - port stage and skid, slot reservation, header capture, address check, line allocation requests, pointer
       words, running CRC check, replay probes
   * - Line CRC
     - awsb_crc_line
     - raw CRC-32C of one 512-bit line over two stages, one instance in ingress and one in the drain
   * - Running CRC
     - awsb_crc_run
     - CRC of the whole write from the line CRCs, one-cycle feedback
   * - Allocator
     - awsb_alloc
     - free map of 1,024 lines, ready lines and free count of each bank, bank choice, line release
   * - Bank steering
     - awsb_banks
     - 16 data SRAMs and 4 CRC SRAMs, bank arbitration, write fan-out, two 4:1 read muxes per channel
   * - Pointer table
     - awsb_ptr_table
     - line pointers of every slot in two 64x64 register files
   * - Conflict table
     - awsb_conflict
     - CT_DEPTH range entries, a write lookup and a read lookup, dependence vectors
   * - Commit
     - awsb_commit
     - in-order commit at the log record's B, NAKs, status register, slot retire
   * - Log staging
     - awsb_log_stage
     - one entry for every write in the 128x64 register file, in arrival order
   * - Drain
     - awsb_drain
     - AXI AW, W and B, log and home bursts, count-zero headers, watermark, re-check of every line
   * - Read
     - awsb_read
     - read lookup, hit path, miss queue on AR and R, response buffer
   * - Replay
     - awsb_replay
     - log scan and re-application after a core reset
   * - Registers
     - awsb_regs, awsb_reg_cdc
     - register file in clk_core, request and acknowledge crossing from cfg_clk
   * - Wrappers
     - awsb_sram_256x128, awsb_sram_256x32, awsb_rf_64x64, awsb_rf_128x64, awsb_clock_gate, awsb_sync,
       awsb_reset_sync
     - macros, clock gates, synchronizers

The netlist is flat, so synthesis gives only totals, and only registers can be counted by unit (from their
instance names). The planned 50,000 cells did not count the inverters that the kit's flops need: DFFHQN and SDFH
have only an inverted output, and synthesis keeps each register's polarity as the RTL writes it, so a register whose
loads need the true value gets an INVx1 behind QN. Release 1.0 had 15,982 of them and 12,788 hold multiplexers.
Release 1.1 gates the clocks and stores the complement where every load can take it (runs/rtl-02.rst). The size
is the measured count of release 1.1 at CT_DEPTH 24 (``make register-report``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Registers
     - Main content
   * - drain (u_drain)
     - 5,818
     - read-out pipeline, CRC re-check, AXI W and AW registers
   * - read (u_read)
     - 3,568
     - R1 to R6, response buffer, miss queue
   * - conflict table (u_conflict)
     - 3,306
     - 24 entries, both lookups
   * - ingress (u_ingress)
     - 3,118
     - port register, skid buffer, I1 to I4, line CRC stages
   * - allocator (u_alloc)
     - 1,422
     - free map and candidates
   * - bank steering (u_banks)
     - 1,062
     - bank muxes and arbitration
   * - commit, log staging, replay
     - 914, 852, 459
     -
   * - registers and crossing
     - 130, 111
     -
   * - reset synchronizers, pointer table
     - 4, 1
     -
   * - Total
     - 20,765
     - 72,092 cells (7,771 inverters behind QN, 296 clock gates) and 23 macros

Placement with scan, taps, repair, hold buffers and the clock tree takes the count to 89,088 in release 1.1 and
86,651 in release 1.2, whose repair adds fewer hold delay cells (release 1.0: 93,024 synthesized and 105,847
placed). The locked cell setting of 100,000 is a ceiling on the synthesized count
(checked at 1.5 times), not an estimate.

The sizing parameter is CT_DEPTH, the number of conflict-table entries and so of writes in flight. It may be set
from 24 to 40 and is 24 by default, the smallest accepted depth, because of that cell count. Every table and counter
is sized for 40 entries, so that CT_DEPTH changes only the conflict table.

Memories
========

All 23 macros are the kit's and sit behind wrappers. Each has an access time of 218 ps and 50 ps of setup and
hold, and only a typical timing view. Sign-off derates them by 10%, and every figure that rests on them is an
estimate. Read data is valid in the cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Use
     - Macro
     - Count
     - Organization
   * - Staging banks
     - fakeram_256x128
     - 16
     - bank b (0 to 3) by slice s (0 to 3). Slice s holds bits 128s+127 to 128s of the bank's 256 lines. A line
       pointer is {bank[1:0], index[7:0]}.
   * - Line CRC
     - fakeram7_256x32
     - 4
     - one for each bank. Entry i holds the raw CRC of that bank's line i and is accessed in the same cycle as
       the bank.
   * - Pointer table
     - fakeregfile_64x64
     - 2
     - one table of 128 words. Slot w uses words 3w to 3w+2, with six 10-bit pointers in each word (lines 0 to 5,
       6 to 11 and 12 to 15). It holds 40 slots.
   * - Log staging
     - fakeregfile_128x64
     - 1
     - ring of 64 entries, one word for each write, in arrival order.

The register-file wrappers tie the write mask high and drive both clock pins from clk_core. A pointer word is
written whole, so ingress gathers six pointers before it writes a word, and writes the last word of a write at
its last line.

The pointer table is read only for data that is used. A write of N lines has ceil(N/6) words, and each of these
reads every one of them once:

- its log record,
- its home lines, also when they go as two bursts split at a 4 KB boundary,
- the release of its lines, after its hide or after a NAK for its CRC or at read-out.

A read hit reads its own word, and a miss or a write NAKed for its address reads none. The testbench counts the
reads of the pointer table's model in its runs without faults and holds them to these figures.

A log staging entry holds the write's base, count, slot and a replayed flag. The write CRC and the tag are kept in
registers by slot, so that one header takes one write of the register file and headers can follow each other in
consecutive cycles.

Each bank does one read or one write in a cycle. The read-hit path has first claim on a bank and the drain the
second. The allocator writes the incoming line into the bank with the most free lines among those that no read
uses in that cycle, and ties go to the lower bank. Picking the emptiest keeps the banks within a few lines of each
other.

- Each bank keeps two free lines ready, a candidate and a spare, and searches for the next one in the free map
  from registers only, so the bank choice of a cycle only selects among finished results.
- The ranking uses free counts one cycle old, and each free count takes the bank choice from a register one
  cycle late. This only blurs near-ties.
- Reads use at most two banks in a cycle, so a line may enter I3 only while at least three banks have a free
  line. Ingress waits in every other cycle, and ALLOC_STALLS counts those cycles. Two banks are full only with
  512 lines in use, and the writes in flight hold at most CT_DEPTH x 16 lines, so at CT_DEPTH 24 (384 lines)
  ingress never waits for a line and ALLOC_STALLS stays at zero. It can count from CT_DEPTH 32.
- Released lines are registered for one cycle before they reach the free map. A release engine reads the
  hidden or killed slot's pointers on the pointer table's read port, at the lowest priority, and frees one line
  per cycle.

Pipelines
=========

Ingress
-------

Ingress takes one line per cycle with no bubble between writes, for writes of any length. A beat moves from one
stage to the next at every clock edge while the pipeline runs.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I1
     - The port register, behind a clock gate. in_ready comes from a register, and a one-beat skid takes a beat
       that arrives while I1 is held. Write lookup stage 1 on a header beat, line CRC stage 1 on every beat.
   * - I2
     - Write lookup stage 2 and slot assigned on a header beat, with the address check (a write whose last line
       passes 2^34 - 1 is marked for a NAK). Line CRC stage 2 on every beat. A line waits here while the
       allocator has no room for it.
   * - I3
     - Line allocated in the chosen bank. Bank slices and the CRC SRAM are written, and the macros sample them at
       the edge that ends I3. The pointer word (every sixth line and the last) is registered at that edge and
       written into the pointer table in the next cycle. Running CRC updated. A header writes its log staging
       entry as it enters I3. I3 never waits.
   * - I4
     - After the last line, the running CRC is compared with in_crc. A match marks the write checked. A mismatch
       or an address NAK marks it for a NAK in the commit unit, and its lines are released.

Every write gets a log staging entry, NAKed and replayed writes included, and the drain's two passes skip some of
them (see Drain). A write holds a slot from the edge that takes its header at the port, so headers in the skid and
in I1 are covered. When every slot is held, in_ready falls after the last beat of a write, ahead of the next header.
Data beats are never held for a slot. Clearing enable closes in_ready at the same place, and fatal at any beat. A
write NAKed at I2 still takes a slot, so that statuses never outnumber slots.

Conflict lookup
---------------

Both lookups take two cycles, stage 1 in I1 or R1 and stage 2 in I2 or R2. Stage 1 fans the request out to every
entry and compares its range, which never changes while the entry is live. Stage 2 reduces the match vector and
applies the entry states as they stand in that cycle. A state change (commit, hide, kill, fail) issued in cycle c
is therefore seen by every lookup whose stage 2 falls in cycle c+1 or later. This is how the next request's second
cycle sees a commit.

A range holds at most 16 lines, so two ranges can meet only when their 16-line groups are equal or adjacent. Each
entry stores its base, a 5-bit end, and its group plus and minus one. Both lookups then use equality compares on
registers and 5-bit compares on the low bits. The compare is exact, and the neighbour groups are 31 bits wide so
that nothing wraps at either end of the address space.

The entry that a header allocates in stage 2 did not exist when the following header ran its stage 1. A bypass
comparator checks that header against the new entry, and its result replaces the stage-1 bit of that slot, which
was computed against the range of the slot's previous occupant. So back-to-back one-line writes see each other.

The lowest two free slots are found a cycle ahead, so the slot pick is a mux on registers. slot_avail is likewise
worked out a cycle ahead for both outcomes of the current request, which keeps it exact when a header arrives in
every cycle.

At allocation each entry records a dependence vector, which holds the older live entries whose ranges overlap its
own. A hide or a kill clears that entry's bit in every vector, and a hide or kill in the allocating cycle also
clears it in the new entry's vector. The commit unit commits a write only when its vector is empty.

Commit
------

The commit unit keeps the head slot and its one-hot code in registers. A one-entry pending register sits in front
of st\_, so a commit never depends on st_ready in the same cycle. Commits pause while that register is full. Once
the fatal status is set nothing commits, not even a write whose log B returns OKAY.

Read
----

A hit returns seven cycles after the request is taken, which is the limit. R1 to R5 never stall.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - R0
     - rd_req registered at the handshake edge.
   * - R1
     - Read lookup stage 1.
   * - R2
     - Read lookup stage 2. A hit gives the slot and the line offset (address minus base) and reads its pointer
       word, unless the write has failed. A hit on a failed write reads neither the pointer table nor a bank and
       returns rd_rsp_err with undefined data. A miss goes to the miss queue for AR.
   * - R3
     - Pointer field selected and registered as bank and index.
   * - R4
     - Bank granted. Address and chip enable reach the macro from a register, and the macro samples them at the
       edge that ends R4.
   * - R5
     - Macro read data, 4:1 bank mux in the slice's channel, channel register.
   * - R6
     - Response buffer at the west edge, merged with pass-through data from R.

The response buffer is a FIFO of 4 entries and the output register. rd_req is taken only while it has room for
every read in R0 to R5, so back-pressure on rd_rsp or a full miss queue holds back new requests and never a hit
already looked up. rd_req_ready is worked out as if a request were taken in every cycle, because the port's valid
may not steer that register, so a sustained stream of hits runs below one per cycle. Hiding frees a write's lines
at least five cycles after the hide, which covers R2 to R5 (finding DR-1 of the plan review).

Misses wait in a queue of 4 for AR, and a tag queue of 8 pairs each R beat with its request. The R channel lands in
a hold register with a registered rready, so misses and replay data run at one beat every two cycles. This is a
known weakness with no throughput target on it. An R beat that arrives with no read outstanding is dropped.

Drain
-----

The drain sends at most one W beat per cycle. It reads log staging in two passes, each in arrival order. The log
pass issues the log burst of each write that ingress has checked, and skips NAKed and replayed writes. The home
pass, which trails it, issues one or two home bursts for each write after its commit, replayed writes included, and
skips NAKed writes, also those NAKed at read-out.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - D0
     - Next burst chosen by the issue rule below from registers while the burst before it is still being loaded,
       and its AW registered at the east edge when that burst's last beat request is loaded.
   * - D1
     - Header fields read from log staging, or a pointer word read from the pointer table (one read serves six
       lines). The drain waits here while a read hit holds the pointer table's read port.
   * - D2
     - Beat requests wait in two entries. The head requests its bank, and a data beat waits here while a read
       hit holds the bank.
   * - D3
     - Bank and CRC SRAM read, drain 4:1 mux in the channel, channel register, which holds the beat until the
       pipeline moves.
   * - D4
     - Re-check stage 1 in the east logic.
   * - D5
     - Re-check stage 2, recomputed raw CRC compared with the stored one, strobe decided.
   * - D6
     - Two-entry W skid, then the W register at the east edge.

A bank read cannot be held, so a beat is granted its bank only while the W skid is empty, which leaves room for
the beat when it lands. The two request entries take the bank grant, which never reaches the planner registers.
D3 to D5 stall together with the re-check CRC when W is held. In the RTL, D2 is the request pair rq and rt, D3 is
stage A (the macro access) and stage B (the channel register), and D4 and D5 are stages C and D.

The header beat skips the bank read. Its fields and the watermark are taken when the beat is loaded into the
request entries, and the beat, with its own CRC, is formed as it leaves the channel stage.

The events of a B (durable, lognak, hide, fail, end of replay) leave registers and take effect one cycle after the
B, because a hide fans out to every dependence vector. A write that nothing holds is marked committed at the third
clk_core edge after the edge that takes its log B. Among the bursts ready to issue, the home burst of an older
committed write goes ahead of the log record of a newer write. The planner keeps this rule by planning no log record
or count-zero header while the next home entry is being read from log staging, since that entry may belong to a
committed write. The read takes two cycles, or three when a read for the next log entry goes first. With the entry
in hand the planner waits for nothing more. It issues the home burst of a committed write, skips a NAKed one, and
goes on with newer log records and count-zero headers while the write is unresolved. Up to the commit mark the
planner may still issue a log record that it had chosen and choose one more, so at most two newer log records follow
the log B ahead of the home burst. Newer log records keep going while older writes wait for a B. The two parts of a
split home burst are issued one after the other, with no other burst between them. AW and W stay in one order with
no interleaving, and one AXI ID keeps B in that order.

When the drain has waited 16 cycles or more at D1 or D2, or the line release has waited 16 cycles for the
pointer table's read port, rd_req_ready falls until the waiting unit has been served, which bounds its wait
behind a stream of read hits. After a fatal error the drain reads no pointer word, so only its bank waits count.

Ordering rules
==============

- A write owns conflict-table slot w from the acceptance of its header until it has been hidden (or NAKed), its
  status has been accepted, its lines have been released and the drain's home pass has passed its log staging
  entry. Its lines are freed after its hide (at least five cycles later) or at once on a NAK.
- The commit point is the B of the log record, so an acknowledged write is always in the log. The requirements tie
  the commit to the CRC match, and we read that as a condition. A write whose CRC matches commits at its log
  record's B, and one whose CRC differs never commits.
- Commits and statuses follow arrival order, NAKs included.
- A write commits only after every older write whose range overlaps its own has been hidden or NAKed. At most one
  visible write then covers a line, and home lines of overlapping writes reach the host in arrival order.
- A write is visible from its commit to the B of its last home burst, when the host holds its data.
- A home burst that fails its re-check or gets an error B sets the fatal status. A bad B on either part of a split
  home burst marks the write failed at that B. That write stays visible, its reads return an error, and it never
  counts as complete. The drain finishes the bursts already issued and stops, and ingress closes.
- A log record that fails its re-check has not committed. After its B the drain rewrites the slot's header as a
  count-zero header with the same sequence number, and at that B the write is NAKed.

The ordering and replay rules were model-checked before the RTL, with one model of the messages between ingress,
the drain, host memory and a restart (``awsb_protocol``) and one of the lookup pipeline cycle by cycle with its
tables (``awsb_lookup``). ``make model`` runs both. Their results and what they leave out are given in "Protocol
models", sections Results and What the cut leaves out.

Log format and replay
=====================

Log ring
--------

The ring is K = 2^LOG_K slots of 2 KB at LOG_BASE, which is 4 KB aligned. LOG_K runs from 6 to 20 and is 7 after
reset. Record q (a 48-bit sequence number) uses slot q mod K at LOG_BASE + (q mod K) x 2048. A record is one burst
of a header beat and the write's N data lines (awlen = N), at most 17 beats or 1,088 bytes, so it never crosses
4 KB.

A log record q is issued only while q <= Wp + 64, where Wp is the largest watermark carried by a header whose B has
returned, that is the watermark that replay would find. Since K is at least 64, this is stricter than q <= Wp + K,
and it lets the drain keep only the low 8 bits of each burst's watermark in its burst queue and rebuild Wp at the
B. A rule on the block's own W is not enough. With K = 2, if record 1 is complete, record 2 committed but not yet
home, and record 3 is written over slot 1 and torn by a power loss, the headers left in the log carry W = 0.
Replay then stops at slot 1 and never repairs record 2, which was acknowledged. With at most 40 writes in flight
the rule binds only when B returns are slow.

Header beat
-----------

The 512-bit beat is read as eight 64-bit words, w0 in bits 63 to 0 and byte i in bits 8i+7 to 8i. Every bit that the
table does not name is zero.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - w0
     - 47:0
     - sequence number q
   * - w0
     - 63:48
     - magic, 0xA75B
   * - w1
     - 33:0
     - home line address of the first line
   * - w1
     - 40:36
     - N, the number of data lines (0 to 16)
   * - w1
     - 55:48
     - tag (in_tag)
   * - w1
     - 60:56
     - LOG_K in force when the record was written
   * - w2
     - 47:0
     - watermark W as it stands when the header beat is formed
   * - w3
     - 31:0
     - write CRC as received on in_crc, zero when N = 0
   * - w7
     - 31:0
     - header CRC, the CRC-32C of bytes 0 to 55 (w0 to w6)

A header is valid when its magic and header CRC match and bits 511 to 480 are zero. Count-zero headers, rewritten
headers and the header that ends replay carry a home address, N, tag and write CRC of zero.

Watermark
---------

The watermark W is the highest q such that every record from 1 to q is complete. A record is complete at the B of
its last home burst, and a count-zero record at its own B. A record NAKed at read-out (rewritten as count-zero) is
complete at the B of the rewrite. Each header carries W as it stands when its beat is formed, which can be some
cycles before it is sent while W is held back. The watermark in a header is a lower bound, which is all that replay
needs.

The drain writes a count-zero header with the next q to carry W in two cases:

- W has moved past the last watermark sent, and 256 cycles have passed with no header sent and no burst waiting
  for its B,
- a log record waits for slot reuse and W is ahead of the last watermark sent, at once.

A count-zero header is issued only while its q <= W + 64. Its one beat carries the watermark that retires the
record it overwrites, so the block's own W is enough here. An idle header counts its own q as sent only when it
carries W = q - 1, since its own B then moves W onto it. Without this rule every idle header would call for
another one. The header that ends replay counts its own q as sent too.

The idle count is held at zero while any burst waits for its B, that is from the edge that queues its AW, ahead of
its AW transfer on the port, to the edge after its B. It restarts whenever a header beat is formed, and the
watermark that beat carries is the last one sent. A header formed while an older B is out carries at most W = q - 2,
and that B would then call for a further header. When the count runs out every burst has its B, so an idle header
carries W = q - 1 unless an older record is still incomplete. After the last write one count-zero header carries the
watermark, and the AXI write channels then stay quiet. Each time that the count ran out while a commit waited for
st_ready can add one count-zero header before it, which carries less than q - 1. A completion reaches a header with
the next log record, or with the count-zero header planned once 256 cycles have passed after the last B.

Replay
------

After a core reset the block is closed. Software writes LOG_BASE and LOG_K and then sets CTRL.enable. The first
enable after the reset starts replay, and ingress and reads open only when replay has finished without error.
That enable locks LOG_BASE and LOG_K until the next core reset, because the ring in use holds the records that the
next replay needs. The ring is therefore moved or resized only across a core reset, once every record is
complete, and the new ring must hold no valid header. Interface, Register port gives the steps, with what software
clears and records so that a power loss on the way loses nothing.

1. Pass 1 reads every slot's header with single-beat reads, up to four outstanding and one issued every other
   cycle. A valid header whose LOG_K differs from the register stops replay with REPLAY_ERR. W* is the largest
   watermark and Q* the largest q among valid headers, both zero when none is valid.
2. Pass 2 takes q = W*+1 up to Q* in order. It reads slot q mod K's header (arlen 0) and then its N lines (arlen
   N - 1). A header that is not valid, whose q differs or whose N is above 16 stops replay there, and this and
   every later record count as complete. A later write is never applied when an earlier one is lost.
3. The lines of a record pass through ingress as a write marked replayed. It skips its log burst, commits at the
   I4 check and drains its home lines as usual, and replay waits for the I4 result before it reads the next
   record. A replayed write whose data CRC differs from the header's write CRC, or whose lines pass 2^34 - 1 (a
   record that the block never logs), is NAKed at I4 and killed, gets no status, and replay stops there as above.
4. Once every slot is free, the drain writes a count-zero header with q = Q*+1 carrying W = Q*. Its B ends replay
   (STATUS.replay_done) and makes W = Q*+1, and new records continue at q = Q*+2.

Replay checks a header by running its beat through the ingress line CRC as a probe, with bits 511 to 480 zeroed.
A valid header then gives one fixed remainder, which is compared with a constant.

Replay thus reads the ring K times in pass 1. In pass 2 it reads one header for each q from W*+1 up to the record
that stops it or up to Q*, and one burst of lines for each of those headers that is valid, carries its own q and
has N from 1 to 16. It reads nothing past Q*.

An R error during replay stops it with REPLAY_ERR. A B error sets the fatal status as in normal operation, and a
fatal status during replay ends replay with REPLAY_ERR, so STATUS then shows both. Replay produces no statuses.
Re-applying in q order is safe because a redo record is idempotent and the newest writer of a line comes last.

Throughput budget
=================

Ingress takes one line per cycle (70.4 GB/s). The goal is at least 0.99 line per cycle over a burst of 16 writes of
16 lines into an empty buffer, and back-to-back one-line writes must run at the same rate. That burst needs 16 slots and 256 lines, within any CT_DEPTH from 24 and the 1,024
lines, so it never waits for a slot at any host latency.

The requirements give half a line per cycle of committed payload out (35.2 GB/s at 1.1 GHz, 38.4 GB/s at 1.2 GHz), and that figure stands as the
nominal one. Every payload line crosses W twice, once in its log record and once home, so half a line per cycle is
also the ceiling of any redo log on one W channel, and the header beat costs a little more. A write of N lines takes 2N + 1 beats, since its completion rides
in a later header as the watermark, so 16-line writes give 16/33 = 0.485 line per cycle, or 37.2 GB/s at 1.2 GHz
(34.1 GB/s at 1.1 GHz) against the port's 25 GB/s. The goal for the drain is 0.47 line per cycle over a sustained run of 16-line writes,
which leaves 3% for bank conflicts and header bubbles. The README reports the measured figure against the nominal
0.5.

The testbench's host model answers B and R L cycles after the last beat or the address, with L = 100 unless a run
sets it. A lone 16-line write holds its slot from its header to the B of its home burst for 81 + 2L cycles at every L
from 100 to 651 (runs/throughput-01.rst), and the slot returns some cycles later, once its lines are released. In a
sustained run of 16-line writes ingress fills every slot, so each write also waits behind the W beats of the writes
ahead of it. While the slots last, W carries a beat in every cycle and the hold is about 30 cycles for each slot
(720 cycles at CT_DEPTH 24 and 1,248 at 40, at L = 100). Meeting 0.47 means one 16-line write every 34 cycles, so
each slot must come round within 34 x CT_DEPTH cycles. Once the slots bind, the hold at CT_DEPTH 24 is within 11
cycles of the lone hold and a slot comes round 32 to 39 cycles after its hold ends, while at CT_DEPTH 40 the hold
stays 160 to 234 cycles above the lone hold. No rule in L alone gives the limit, and we measured it at L = 100, 330,
350, 379, 515, 550 and 651:

.. list-table::
   :header-rows: 1

   * - CT_DEPTH
     - Longest host latency measured at 0.47 line per cycle
   * - 24
     - 330 cycles (0.4841), while 350 gives 0.4647
   * - 32
     - not measured
   * - 40
     - 515 cycles (0.4735), while 550 gives 0.4452

The ingress figure holds at any latency. The drain goal holds at CT_DEPTH 24 up to a host latency of 330 cycles and
at CT_DEPTH 40 up to 515 (runs/throughput-01.rst). A second sustained run rewrites the previous write's lines with
every eighth write. Each such overlap holds later commits for one home round trip, and that run's throughput is
measured and reported without a goal. The figures are printed as FIGURE lines by the testbench's workload and
overlap runs. Each drain figure counts the home lines from the first home beat of write 8 of the run's 64 sustained
writes to that of the write nearest to write 56, within eight writes, that has as many log records ahead of its home
lines on W. That window holds as many log records as home bursts, so with 16-line writes it cannot read above 16/33.

.. list-table::
   :header-rows: 1

   * - Figure at CT_DEPTH 24
     - Goal
     - Measured
     - Run
   * - ingress_lines_per_cycle
     - 0.99
     - 1.00
     - workload
   * - drain_payload_lines_per_cycle
     - 0.47
     - 0.4848
     - workload
   * - overlap_payload_lines_per_cycle
     - none
     - 0.4848
     - overlap

Timing budget
=============

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps hold uncertainty, and hold also at FF.
For a register-to-register stage between neighbouring registers we count:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 833
   * - Setup uncertainty
     - -27
   * - Clock-to-Q, LVT flop at SS with 5% derate
     - -80
   * - Setup, LVT flop at SS
     - -25
   * - Local skew and OCV on the unshared clock path
     - -35
   * - Left for logic and wire
     - about 665

Between registers far apart in the tree the full 80 ps skew applies and about 620 ps are left. We budget 1 ps per
um of buffered wire at SS, which is pessimistic, until the first placement measures it.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Stage
     - Longest path
     - Estimate (ps)
   * - R5 bank read
     - 218 ps access + 10% derate (240), about 50 um from rd_out to the band (50), 4:1 mux (60), setup (25), full
       skew (80)
     - 455
   * - R6 read return
     - channel register of slice 3 to the west edge, 250 um (250), merge mux (40), clock-to-Q, setup, skew
     - 475
   * - I3 line write
     - allocator choice (150) and 280 um of wire to the CRC SRAMs (280), macro setup with derate (55),
       clock-to-Q, skew
     - 645
   * - D4 re-check stage 1
     - channel register of slice 0 to the east logic, 200 um (200), five XOR levels (180), clock-to-Q, setup, skew
     - 565
   * - Running CRC
     - 32 x 32 XOR matrix of six levels, XOR with the line CRC and the first-line mux
     - 300
   * - Lookup stage 1
     - address fan-out to 40 entries, equality compares of the 16-line groups and 5-bit compares
     - 450
   * - Input ports
     - 410 ps input delay, up to 60 um to the port register (60), setup, uncertainty
     - 520
   * - AXI outputs
     - clock-to-Q of the edge register, 500 ps output delay, uncertainty
     - 610

Port budgets count from the mean clock arrival at the port registers, so insertion delay does not enter them. Every
input lands in a register within about 60 um of its pin, and every output leaves a register at its edge.

The first route (route-01, CT_DEPTH 24) met setup at SS with +31.5 ps after placement (ideal clocks) and +24.6 ps
after detailed routing, and hold with +4.8 ps. SLVT cells were 9.9% of the placed cells.

Speed grade at 1.2 GHz
======================

Release 1.4 is the 1.2 GHz grade of the block. clk_core runs at 833 ps at the same corner, OCV and uncertainty, and
the port delays keep their values in ps (ingress and read 410, AXI4 500, register port 5,000), so an input or output
has 76 ps less of the cycle than at 909 ps. Ports, pin order, pin shapes and the outline stay those of release 1.2,
and the bench's rates in lines per cycle and the read-hit latency are unchanged. constraints/func.sdc sets the
period once. A layout is timed for the 1.1 GHz grade with CORE_PERIOD=909 in the environment.

Where the time goes
-------------------

We timed release 1.3's routed layout at 833 ps before changing anything, and the unchanged RTL through the flow at
833 ps, at SS in func (runs/speed-01.rst). The worst end of each group is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Release 1.3 layout
     - Placement, ideal clocks
     - After the tree
     - Routed and repaired
   * - Port input to clock-gate enable
     - -21.5 (8 ends)
     - met
     - -59.2 (10)
     - -40.4 (6)
   * - Pointer-table read enable and half select
     - +22.1
     - +19.8
     - -36.8 (5)
     - -28.6 (3)
   * - Port input to register
     - +3.5
     - -10.3 (1)
     - -33.4 (16)
     - -7.3 (1)
   * - Register to port output
     - +0.7
     - +10.8
     - -10.5 (2)
     - +2.0
   * - Allocator candidate search
     - +5.4
     - +15.2
     - +20.9
     - +3.0

The first and the largest group only shows once the tree is built. A clock gate drives its own subtree, so its
clock pin sees the edge 140 to 175 ps before the registers do (129 and 162 ps against a mean arrival of 302.5 ps on
release 1.3's layout), and the gate's latch wants 45 to 51 ps of setup at SS. Port delays count from the registers'
mean arrival, so an AXI input leaves 833 - 500 - 27 - 51 - 173 = 82 ps for its buffer, logic and wire to the
enable of the R hold register's gate, where the D pin of a register would leave about 280 ps. No sizing closes
that. The pointer-table paths run through an encoder of the hit vector and a three-operand adder (3w plus the
word), and the port-to-register paths through ten levels of queue and counter logic behind m_axi_arready.

Changes
-------

Every change keeps each port equal to release 1.3 in every cycle, so the bench, the lockstep with release 1.3 and
the equivalence check judge it as they stand. Registers keep release 1.3's values too under S-1 to S-5, apart
from the new stage-1 word registers of S-3. S-6 changes what some registers hold between transfers, and is judged
at the ports.

- S-1, late inputs at the gate enables. A gate whose enable took a late port input either gets an enable that
  opens in a few more cycles and leaves the input to a hold multiplexer at the registers' D pins, or keeps its
  enable and takes the input through the last gate of its logic. A wide register that would clock in many more
  cycles keeps its exact enable, because each flop clock costs about 1.6 fJ and the grade has 0.85 mW in hand.

  .. list-table::
     :header-rows: 1

     * - Registers
       - Gate enable
       - Port input
     * - R hold register (514 bits)
       - m_axi_rvalid alone, at its pin (S-5)
       - hold multiplexer on m_axi_rready as the port shows it
     * - B response and the B queue's head copy (28 bits)
       - m_axi_bvalid alone, at its pin (S-5)
       - hold multiplexer on m_axi_bready as the port shows it
     * - AW register (48 bits)
       - skid full, a burst planned or reset
       - hold multiplexer on AW free (m_axi_awready)
     * - AW skid (48 bits)
       - a burst planned while AW is valid
       - hold multiplexer on AW not free
     * - W register (577 bits)
       - a beat in the skid or leaving D, or reset
       - hold multiplexer on W free (m_axi_wready)
     * - AR register (48 bits)
       - a miss waiting or a replay read, or reset
       - hold multiplexer on AR free (m_axi_arready)
     * - W skid entries (2 x 514 bits)
       - exact, as before
       - m_axi_wready enters the enable's last gate
     * - I1 (600 bits)
       - exact, as before
       - in_valid enters the enable's last gate

  Each multiplexer select fans out from the port to the register's bits and has the D pin's budget, about 245 ps
  after the 35 ps of local skew and OCV. The extra clocks come where a register holds: the R hold register while a
  beat waits for rready, the W register while W stalls with a beat in the skid, and the AW and AR registers in the
  cycles of a burst or a miss. At the workload that is a few clocks of 48-bit registers per burst.
- S-2, late inputs into state. The next value of the AR valid, the miss and tag queues' counts and pointers and of
  the W skid's count and pointers is written for both values of AR free and W free, which select at the end.
- S-3, pointer-table read from the one-hot hit. Stage R1 also registers, for every entry, which of the slot's three
  pointer words the line falls in (the line offset addr - base of that entry, below 6, below 12 or above). Stage R2
  forms the pointer-table address as the AND-OR over entries of hit and 3i + word, and the half select (address
  bit 6) as the OR over entries of hit and 3i + word >= 64, so neither waits for the slot encoder, the common
  offset or the adder. This equals the old address because at most one visible entry covers a line, which an
  assertion states. The field inside the word still comes from the common offset, which has a cycle more.
- S-4, a reset synchronizer for the AXI outputs. The AXI handshake outputs are ANDed with the synchronized core
  reset, whose fan-out tree left m_axi_rready and m_axi_awvalid 12 levels from their register. A second two-flop
  synchronizer of rst_core_n gates these five outputs. A copy of the first synchronizer's second stage was tried
  first, and the sign-off's crossing check refused it, since a first stage must feed one flop. The two synchronizers
  may release a cycle apart. The five handshake registers are reset by rst_n and still low in the first cycle after
  either release, so each gated value, and every use of it inside the drain and read units (the AW, W and AR free
  terms, B taken, R beat and the R and B holds), is the same as with one synchronizer. An assertion states it; no
  bench run releases the two apart, since in simulation they are equal.
- S-5, port-fed gates at their pins. The R hold register's registers spread over the middle of the die toward
  their loads, the tree moved its gate with them, and m_axi_rvalid crossed 170 um to reach the enable at a clock
  that led the registers by 175 ps. Placement now fixes every gate whose enable is an input port's buffer (the R
  hold register's and the B response's) at that buffer before the tree is built, in the SLVT twin of its cell,
  whose latch needs about 5 ps less setup. The tree then feeds such a gate from high up over a long wire, and on
  the grade's best layout the R gate's enable still misses by 4.4 ps (runs/speed-02.rst). A clock buffer at the
  gate's clock pin, which sharpened the edge and delayed the gate, was tried and dropped: it made the R hold
  register's clock later, the hold repair put delay cells on m_axi_rdata, and the layout missed by 6.1 ps. Three other fixes were tried and dropped (runs/speed-02.rst): a region
  that kept the register beside its pins made its clock late against the short data wires, so that hold repair
  put 869 delay cells on m_axi_rdata; a gate for each 64-bit slice stayed at the same level of the tree while
  m_axi_rvalid had to reach eight gates; and a gate opened by a count of outstanding R beats put 17 levels on
  m_axi_rvalid and would have kept 514 registers clocked while reads wait for the host.
- S-6, AXI inputs off the storage enables. S-1 to S-5 kept m_axi_rvalid on the R hold register's gate, and
  m_axi_awready, m_axi_wready and m_axi_arready on hold-multiplexer selects of 48 to 577 bits, and the release
  layout missed by 4.4 ps at that gate (runs/speed-02.rst). At the tree of that layout the ends below +25 ps were
  almost all of this kind: rd_rsp_ready into the response buffer's gates (-26.5 ps), m_axi_arready into the AR
  register and the read and replay counters (-13.3 ps, 9 to 11 levels, most of them the select's fan-out),
  m_axi_rvalid (-7.8 ps), m_axi_bvalid (-4.5 ps), m_axi_wready into the W skid gates (+5.4 ps), m_axi_awready
  into the AW register (+9.9 ps) and in_valid into the I1 and skid gates (+6.3 and +8.3 ps). S-6 removes the
  class. No clock gate's enable, and no select that fans out to more than a few bits, has an AXI input in its
  fan-in. Storage opens on registered state alone and takes its data without a multiplexer that the input
  steers. The input drives only a few one-bit or counter registers (a valid, a pointer, a count), whose next
  values are formed for both of its values, so that it passes one or two levels. On the first layout of S-6
  synthesis had folded the two values back into the logic before them, and m_axi_arready reached replay's state
  through 12 levels (-32.2 ps at the tree). The final choice is therefore made in kit cells that synthesis keeps
  (awsb_late_select, an inverter and one AO22 a bit), and the units read the AXI handshake registers where they
  read the reset-gated ports before, so that the AXI reset copy drives the five port gates alone.

  .. list-table::
     :header-rows: 1

     * - Storage
       - Opens on
       - The late input drives
     * - R hold register (514 bits)
       - rready's register, while a read is in flight (the tag queue holds one, a miss is about to issue, or
         replay runs); m_axi_rdata and m_axi_rresp go straight to the D pins
       - r_valid (m_axi_rvalid)
     * - B response and the B queue's head copy (28 bits)
       - bready's register, while a burst waits for its B; m_axi_bresp straight to the D pins, and the head copy
         from the entry at the read pointer plus b_seen, as before, so that B responses in consecutive cycles
         each find their own burst
       - b_seen (m_axi_bvalid)
     * - AR register (2 x 48 bits)
       - the entry on the port while AR is idle and a request is ready, the other entry while AR is valid and a
         request is ready; the port shows the entry of a registered pointer
       - the pointer, AR valid, the miss and tag queues' counts and pointers, replay's state and its take flag
         (m_axi_arready)
     * - AW register and AW skid (a queue of 2 x 48 bits)
       - the entry at the write pointer when a burst is planned; the port shows the head entry through three
         one-hot copies of the read pointer, one for each 16 bits
       - AW valid, the queue's count, read pointer and its copies (m_axi_awready)
     * - W register and W skids (a queue of 3 x 514 bits)
       - the entry at the write pointer when a beat leaves D; the port shows the head entry through a one-hot
         copy of the read pointer for each 64-bit slice, and strobes and last come from a registered copy of
         the head's flags
       - W valid, the queue's count, read pointer and copies, the head flags (m_axi_wready)
     * - Response buffer entries (4 x 521 bits)
       - the entry at the write pointer when a put stays in the buffer, with rd_rsp_ready (410 ps) picking the
         enables in kept cells one level before the gates
       - the enables, the buffer's pointers and count, and the output register's hold multiplexer
         (rd_rsp_ready)
     * - Ingress skid (592 bits)
       - in_ready's register while I1 holds a beat
       - the skid's valid (in_valid)
     * - I1 (594 bits)
       - unchanged from S-1: a beat is taken, with in_valid picking the enable in kept cells one level before
         the gate
       - the gate enable (in_valid, 410 ps)

  I1 keeps in_valid on its enable. Opened on registered terms it would clock in every cycle that in_ready is high
  between writes, 50.9% of the workload's cycles against 15.5%, which costs about 0.4 mW. With the R hold
  register's 0.5 mW that would spend more than the 0.84 mW in hand. in_valid has 90 ps more than an AXI input,
  and through the kept select it reaches the enable in one level.

  Data taken in a cycle without a beat is never used. Each register that now loads without a beat has an
  assertion that it is read only while its valid is set, and each assertion is seen to fail once on a scratch
  RTL that reads it a cycle early. The ports stay cycle for cycle equal to release 1.3, payloads included while
  their valid is high. Every payload is zero in a core reset, because the queues' entries, flag copies and
  pointers are reset to an entry that clears at the first edge of the reset. Unlike S-1 to S-5, S-6 changes what
  registers hold between transfers, so the comparison with release 1.3 is made at the ports alone.

  An AXI output now leaves an entry through a two- or three-input multiplexer on a registered pointer. The
  multiplexer's data input costs about 25 ps, but its select must reach every bit of the port. For W that is 512
  selects spread along about 100 um of the east edge, which would take most of the 191 ps that an output has
  after clock-to-output, skew and OCV. Each 64-bit slice of W therefore gets its own copy of the read pointer,
  kept apart in synthesis, so that a select drives 64 multiplexers near their pins. AW has three copies of 16
  bits, and AR, whose entries sit by their pins, shares one pointer.

  The price is power and area. A flop clock costs about 1.6 fJ, or 1.9 uW at 1.2 GHz, so the R hold register
  costs about 1.0 mW whenever it is open, more than the 0.84 mW in hand, and it is open in every cycle that a
  read is in flight and none has arrived. At the workload that is 54.8% of the cycles (half of them in the replay
  after the reset, half with misses waiting for the host), about 0.5 mW more than release 1.3's 2.5%. The W queue writes each beat once where the W register and its skid
  wrote some beats twice, and S-1's hold multiplexers on AXI inputs go with S-6. make gate-share gives the open
  share of every gate class at the workload, with an estimate of its flops' clock power, and the sign-off's power
  at the workload judges the 17.85 mW bound. The placed cells are counted against 91,000 and the hold delay cells
  against 2,200 on the layout, since m_axi_rdata, m_axi_rresp and m_axi_bresp now reach their D pins with no
  multiplexer.
- The allocator's free-line search no longer masks the bank's candidate and spare lines out of the map with two
  256-bit decodes. A line leaves the free map when it becomes the candidate or the spare, so the search reads
  the map as it stands. The choices are the same in every cycle. make lockstep runs the allocator beside
  release 1.3's with takes and frees that empty the banks' spare lines, which no bench run does.
- The gates' lead over their registers is left to the tree. A gate drives its subtree from the leaf level of the
  main tree, and the tree pads even the small gate of the B response (28 flops) to the registers' arrival, so the lead is
  about 140 to 175 ps whatever the gate's size. Building these gates deeper in the tree would need a tree of our
  own for them.

The flow keeps its stages. Repair may use SLVT up to the 25% limit. After routing, repair reads the open
extractor's parasitics with the platform's cut resistances and reads the constraints after them (runs/hold-01.rst),
with 1 ps of hold in hand and none on the ports. The scan stitch gates each scan_out with scan_mode, as release
1.3's ECO did. The floorplan keeps release 1.2's die.

Floorplan
=========

Die size
--------

The macro areas come from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 16
     - 22,471.7
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 4
     - 1,404.5
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 2
     - 468.2
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 280.9
   * - Total
     -
     - 23
     - 24,625.2

The floorplan stage sizes the core from the netlist it is given. It takes the standard-cell area, adds the growth
of the scan swap and a margin of 15% for taps, repair buffers and the clock tree, and adds the macros. That sum is
48% of the core. The outline, not the core, is 1.4:1, so the die height solves (1.4 H - 2m)(H - 2m) for the core
area with a margin m of 2.16 um on each side. The core height is rounded up to steps of eight rows (2.16 um),
which keeps a macro flush with the north edge on the M4 track grid, and the width follows on the site grid.

Release 1.2 takes its outline from this derivation at the netlist of release 1.1. Releases 1.0 and 1.1 kept the
die of the netlist frozen with the RTL (353.808 x 252.720 um, 89,414 um2), and once release 1.1 had recovered area
that die stood at 44.8% at global placement and 45.9% on the final layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.2
   * - Cells of the netlist
     - 11,709 um2
   * - Growth of the scan swap
     - 1,513 um2
   * - Cells with the 15% margin
     - 15,205 um2
   * - Macros
     - 24,625 um2
   * - Core at 48%
     - 82,980 um2
   * - Die height from the quadratic
     - 247.16 um
   * - Core height, 113 steps of 2.16 um
     - 244.08 um
   * - Core width, 1.4 x 248.40 - 4.32 on the site grid
     - 343.44 um
   * - Die
     - 347.760 x 248.400 um (1.400:1), 86,384 um2
   * - Planned utilization of that core
     - 47.5%

The rounding of the height to whole steps adds 1.2 um to the height and 1.7 um to the width over the exact
solution (346.03 x 247.16 um, 85,524 um2), so the planned utilization is 47.5% and not 48.0%. The die stays within the 89,500 um2
of the outline goal. Outside the macros the cells leave room for the padding of one site on each side of every
flop, clock gate and large cell.

Placement
---------

Coordinates are in um from the southwest corner of the die, as the floorplan stage drew them on the 347.760 x
248.400 um die of release 1.2. Every region follows from the die and the macro sizes, so the figures of release
1.1 (353.808 x 252.720 um) differ only by the 6.0 um narrower west region and the 8.6 um lower band.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Region
     - x
     - y
     - Contents
   * - West logic
     - 2.16 to 93.12
     - 2.16 to 246.24
     - ingress I1 to I4, ingress line CRC, running CRC, response buffer (R6), register crossing, reset
       synchronizers
   * - North row
     - 93.12 to 298.88
     - 162.24 to 246.24
     - banks 0 and 1, flush with the north edge of the core
   * - Band
     - 93.12 to 298.88
     - 86.16 to 162.24
     - allocator, conflict table, pointer table register files, commit, read lookup, bank control
   * - South row
     - 93.12 to 298.88
     - 2.16 to 86.16
     - banks 2 and 3, flush with the south edge of the core
   * - East macros
     - 308.88 to 331.60
     - from 2.16
     - CRC SRAMs 0 and 1 and the log staging file in one column (MY), CRC SRAMs 2 and 3 in a second (R0), facing
       a 6 um pin channel
   * - East logic
     - 298.88 to 345.60
     - 2.16 to 218.40
     - drain, re-check and W skid around the east macros, and the AXI port registers in a 14 um band at the
       edge
   * - Keep-out
     - 317.76 to 347.76
     - 218.40 to 248.40
     - nothing

Each row holds four groups, one for each slice s from west to east. A group is the even bank's slice s, an 18 um
pin channel and the odd bank's slice s, 51.44 um wide, so the four groups take 205.76 um. The macros keep all their
pins on one vertical edge (rd_out low, wd_in in the middle, address and control at the top in R0), so the pair
faces the channel.

Both rows stand MY west of the channel and R0 east of it, so rd_out sits at the band side of the north row and
at the south edge of the south row.

Channel s serves slice s of all four banks, so its two 4:1 muxes (read hit and drain) are local and only 128 bits
of each bus enter or leave it. Facing wd_in pins share one net across the channel. At the band edge a channel half
carries 256 read wires, 128 write wires and 24 control and clock wires, about 410 in all. M5 and three quarters of
M7 give 32 vertical tracks per um, and at 60% use plus some M3 that needs about 18 um. The channels also leave room
for the hold buffers that the macros' 50 ps hold needs at every corner.

The five east macros do not fit one column below the keep-out, so they take two. The macros, found by master name,
are placed from the core edges with a halo of 2 um, so the same script serves every CT_DEPTH. The pointer table files stand in the middle of the band beside the conflict table, facing a 6 um pin
channel.

The 512-bit buses run west to east in the band on M4 and M6 and over the macro rows on M6, where the macros block
only M1 to M4. The busiest cut is just east of the west logic, with 512 write wires, 512 read-return wires and about
130 others, against about 2,860 free M6 tracks over the rows and band and about 1,580 M4 tracks in the band of
release 1.2.

Rows are cut around the macros and their halo, stop at the keep-out, and are dropped where they are narrower than
10 um. A row left without a tap by the tap pass gets one at each end.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - in\_ (594), st\_ (11), rd_req\_ (44), rd_rsp\_ (523)
     - 1,172
     - M4, M6
   * - East, below the keep-out
     - m_axi\_ AW (50), W (579), B (4), AR (50), R (517)
     - 1,200
     - M4, M6
   * - South
     - reg\_ (75), scan\_ (26), cfg_clk, rst_core_n, rst_cfg_n, clk_core
     - 105
     - M5, M7
   * - North
     - none
     - 0
     -

The pins of a side are spread evenly and alternate between its two layers. On the die of release 1.2 the west
edge gives 0.21 um a pin over the 244.1 um of the core and the east edge 0.18 um a pin over the 215.2 um below the
keep-out, against M4 and M6 pitches of 48 and 64 nm. A pin that would fall on a reserved track moves to the next track, so no pin sits on a
reserved track or in the keep-out. The south pins run from the southwest corner of the core to below the middle
of the bank rows (x 2.16 to 196.0), with clk_core near the east end of that span. Every edge keeps its ports in
the order of release 1.0, which the sign-off's frozen check holds.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Source
   * - clk_core
     - 833 ps
     - 10 ns
     - port clk_core
   * - cfg_clk
     - 10 ns
     - 10 ns
     - port cfg_clk, asynchronous to clk_core

- The clk_core tree has an insertion delay of at most 350 ps and a skew of at most 80 ps, measured by our own script
  over every register and macro clock pin. The 26 macro clock pins are 16 data SRAMs, 4 CRC SRAMs, and the write and
  read clocks of the three register files. The macros hang on the register tree, not on a tree of their own, so
  that they are clocked with the logic around them. The first tree (route-01) kept the macro pins apart and missed
  with 229 ps of skew, and the tree is being rebuilt to balance them against the flops.
- The trunk rises from clk_core on M7 into the band and branches on M6 and M7 only.
- cfg_clk clocks only the cfg side of the register crossing, 75 flops in the west logic.
- Clock gates (awsb_clock_gate) hold every register group that loads under a common enable, and take scan_en on
  their test enable, so every flop is clocked in shift. The next section lists them.
- The register crossing is a four-phase handshake with two-flop synchronizers. Address and write data are held in
  cfg_clk registers and read data in clk_core registers while the handshake holds them. These hold registers have
  no reset and load only while their own side is idle, so a reset on the other side never changes a value being
  sampled (finding DR-8). reg_rdata itself has a cfg reset. Crossing paths are bounded by set_max_delay
  -ignore_clock_latency of one clk_core period, with set_false_path -hold.
- The cfg side runs the whole four-phase exchange with the core before it raises reg_ack. It takes the read data
  only once the core's acknowledge has dropped after the internal request fell. The core side's request
  synchronizer, acknowledge and a stale flag keep their state through a core reset, so an access that the core had
  performed before the reset is acknowledged and never performed again, and a request pending in the reset is
  acknowledged without effect (read data 0). The interface gives the outcome and its boundary (Register access
  against a core reset).
- There is no multicycle or false path inside one clock.

Clock gating
------------

A register group that loads under one enable sits behind one clock gate, and its flops take D with no hold
multiplexer. In release 1.0 only the wide data registers of the drain, the read response buffer and the port
register I1 were gated (13 gates, 28.5% of the flops), and 12,788 flops had a multiplexer in front of D that fed the
flop's own output back, mostly an AO32x1 through the INVx1 behind QN. Release 1.1 gates 296 groups, 92.3% of the
flops (synthesis at CT_DEPTH 24, ``make register-report``).

.. list-table::
   :header-rows: 1
   :widths: 16 8 68

   * - Unit
     - Gates
     - Groups
   * - conflict table
     - 50
     - each entry's range (base, end, neighbours, 101 bits) on its allocation; each dependence row on an
       allocation, hide or kill; write lookup stage 2; read lookup stage 2
   * - allocator
     - 43
     - free map in words of 32 lines, each on its bank's take or a release into it; candidates and spares of
       each bank; release buffer, line pointer, hide delay
   * - ingress
     - 11
     - skid buffer, I1 (port register), I2, I2 header fields, I3, header capture, pointer words, pointer-table
       write port, I4 check fields, line CRC stages, running CRC
   * - bank steering
     - 9
     - read-out registers of each channel for the hit path and for the drain, CRC read-out
   * - log staging
     - 25
     - staged header and its CRC, each slot's saved CRC
   * - drain
     - 93
     - log and home candidates, planner, burst parts, pointer words, current burst, sequence, header beat, idle
       count, each of 32 B-queue entries and marks, bank request and tail, stages A to D, skid, W, re-check line CRC,
       B response and events, durable mark, watermark, completion window
   * - read
     - 25
     - R0 to R5, each of 4 miss-queue and 8 tag-queue entries, AR, the R hold register, response buffer and output
   * - commit
     - 27
     - each slot's tag, head slot, pending status, status register
   * - replay
     - 8
     - scan address and state, header capture, best mark and q, next record
   * - registers
     - 5
     - LOG_BASE halves and the three event counters

- Groups of fewer than 8 bits keep their multiplexer. An ICGx1 with its padding takes 20 sites and an AO32x1 with
  its padding 10, so a gate pays for itself in area from two bits, but every gate also adds a branch to the tree and
  an enable that must arrive ahead of the gate's clock, which sits 60 to 160 ps before its flops' clocks at SS on
  release 1.1's layout (140 to 240 ps for the gates that the grade's speed work is about).
  Per-bit flags that set and clear by their own conditions (busy, live, visible, the commit order queue) keep their
  logic. Counters of 8 bits or more (the event counters, the sequence counter, the scan counters of replay, the
  idle count) are gated on their step, and their increment still reads their own output.
- A group with a synchronous reset keeps it inside the gated block, and its enable includes the reset.
- Registers that used to load in every cycle now load only while their stage is valid: read R1 to R5, the
  conflict table's write and read lookup stage 2, the drain's planner, rewrite stage, B-queue head copy and
  durable_low, the allocator's line pointer and hide delay, and replay's next-record address. Each such claim has
  an assertion in the unit (for example a_r2_read_valid, a_write_stage_valid, a_rewrite_loaded,
  a_line_free_loaded), checked in every simulator run. These assertions check the chain of valids, not the data,
  so the data itself is checked by the testbench's own comparisons and by the lockstep comparison with release
  1.0 (``make lockstep``), which runs both RTLs side by side and compares every port in every cycle where its
  valid is high, and in reset where the interface fixes its value (review case CG-4).
- Where a group's enable would come straight through logic from a port, the gate stays only if the logic is a few
  gates deep: the R hold register's enable is m_axi_rvalid and m_axi_rready, and the skid buffer's is the port's
  in_valid with the registered ready.
- Enable slack, the lead of each gate over its flops and the flops behind gates come from ``make gate-report`` on
  the final layout, by class of gate.
- The reset synchronizers, the two-flop synchronizers and the register crossing are not gated.

Resets
======

rst_core_n and rst_cfg_n are asserted asynchronously and released through a two-flop reset synchronizer
(awsb_reset_sync) in their own domain. Only those synchronizer flops have an asynchronous reset, since ASAP7 has no
scan flop with one, and they clear as soon as the pin falls. All other flops have a synchronous reset from the
synchronizer output or none. scan_mode bypasses the synchronizers.

Every valid and ready output is ANDed after its register with its own domain's synchronized reset, so no port
accepts a transfer from the moment its reset pin falls, before any clock edge. The five AXI handshake outputs take
their reset from a second synchronizer of rst_core_n (S-4 of Speed grade at 1.2 GHz); the two may
release a cycle apart, when the registers behind the gating are still low. The status, response tag and error,
and the AXI address, length, strobe and last outputs are reset as well, so that no control output is unknown after
reset. The data buses are not reset.

- A core reset alone clears every core unit and keeps the core's valids and readies low until the block is
  released and enabled. The staging SRAMs keep their contents, and the free map is cleared. A register request
  pending in the reset is acknowledged after it without effect, and one that the core performed before it is never
  performed again, so no access lands on the reset register file unless software makes it after the reset.
- A cfg reset alone drops the handshake on the cfg side. The core side completes any access that it had started.
  A request still high when rst_cfg_n is released is served as a new access, acknowledged within 10 cfg_clk cycles
  of the release.
- Both together leave the block closed with the register port idle.

rst_core_n must be low for at least 4 clk_core cycles. The synchronizer asserts at once, so every core flop with a
reset is cleared at the first edge, and four cycles leave margin for a pulse that starts just after an edge and give
the host fabric that shares rst_core_n the same edges. rst_cfg_n must be low for at least 4 cfg_clk cycles (40 ns).
Within that time the core sees the request fall within three clk_core cycles and drops its acknowledge, so the core
side is idle before the cfg side leaves reset. The resets may overlap in any way.

Modes and scan
==============

The modes are ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_en = 1, scan_mode = 1, both clocks at
10 ns). Each has its own constraint file, arranged by clock and interface.

- There are 12 chains, scan_in[i] to scan_out[i], balanced within 10%. The integration notes, section Scan, give
  the chains of the release.
- Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement,
  each chain taking a strip of the die from west to east. scan_out is tied low in the RTL.
- Each chain reaches its pin through an AND gate on scan_mode and a port buffer, so scan_out is low in func as in
  the RTL and follows its chain whenever scan_mode is high. The scan stitch adds them; release 1.3 added them by an
  ECO on release 1.2's routed database, from its own commit.
- Once the clock tree is built, the chains are reordered by leaf buffer: a walk through each tree, nearest subtree
  first, visits the flops of one leaf together and cuts the walk into the 12 chains. Links between flops of
  different leaves fell from 11,401 to 396, and the hold buffers of the layout from 4,821 to 831, most of which had
  padded scan links.
- The 75 cfg_clk flops form the first segment of the chain whose strip holds their centre, followed by a lockup
  latch and then clk_core flops. The reorder keeps them on that chain.
- No chain ends on a synchronizer's first stage, which would otherwise drive scan_out from a flop that may be
  metastable in func mode.
- The reset synchronizer flops stay off the chains, since the kit has no scan flop with an asynchronous reset.
- scan_en drives a buffer tree of its own.

Power and IR
============

The macros are taken at 8 mW for each fakeram_256x128 and 3 mW for each other macro, so 16 x 8 + 7 x 3 = 149 mW.
Their Liberty views add about 3 mW each for the data SRAMs and the CRC SRAMs and 6 mW for each register file at
the workload's rate, so the macros draw about 229 mW. The workload run put the cells at about 37 mW in release 1.0 and 15 mW in release 1.1,
and our placement estimate, at the default activity, puts them at about 120 mW. We size the grid for the estimate,
which gives 0.5 A on each rail at 0.7 V (the typical corner of the power check), 5.6 uA/um2 on average.

Current by region
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Power
     - Current
     - Stacks a rail
   * - each data SRAM
     - 11.1 mW
     - 15.9 mA
     - about 650
   * - each CRC SRAM
     - 6.1 mW
     - 8.7 mA
     - about 250
   * - each register file
     - 9.1 mW
     - 13.0 mA
     - 110 to 160
   * - densest logic of the band (12.5 um square)
     - 3.1 mW
     - 4.5 mA
     - about 90

Resistances
-----------

The kit's values are 17.2 ohm for a V1, V2 or V3 cut, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. A
stack of single cuts from an M2 rail to M9 is then 80.7 ohm, and one from a macro's M4 supply pin 46.3 ohm. A rail
(M1 and M2 in parallel, 0.018 um wide) is 28 ohm/um. M8 and M9 take M7's 0.4 ohm per square.

- Mesh. Straps of 1.6 um at a 6 um pitch for each net on both M8 and M9 give 1.5 ohm per square for each rail. Each
  rail's bumps stand 50 um apart, and each is a 16 um pad joined to the M9 straps under it, so a pad feeds a
  50 um square of 14 mA. Spreading from a pad of 9 um radius to the tile's edge costs
  I x Rs / 2pi x (ln(28/9) - 1/2) = 14 mA x 1.5 / 6.28 x 0.64 = 2.1 mV.
- Rails. Two stack columns under every M9 strap put a stack every 3 um along each rail. In the densest logic a
  12.5 um square draws 4.5 mA through about 90 stacks (0.9 ohm, 4 mV), and a rail segment between stacks adds
  under 1 mV.
- Macros. A data SRAM's 15.9 mA over about 650 stacks of 46.3 ohm costs 1.1 mV. A register file is 8.36 um wide and
  lies under one or two M9 straps of each net, whose six midway tracks each give a column, so it gets 110 to 160
  stacks and about 5 mV.

The sum at the worst place, a register file in the band beside the densest logic, is about 2 + 5 + 4 = 11 mV
(1.6%) before the current that the band's logic draws through the same mesh. Our placement estimate
(make ir-estimate) reads 20.7 mV (2.95%) on VDD and 19.1 mV (2.72%) on VSS there, with the cells at three times the
workload's power. The data SRAMs keep two columns a strap, since each column takes an M7 track over the macro
rows, where the 512-bit buses run.

The estimate was compared once with the sign-off's check on the layout of signoff-01, with that run's feed points:
14.72% against 13.89% on VDD and 16.99% against 16.84% on VSS.

Product rules in the flow
=========================

The flow applies the product rules to the stock kit and only removes resources, so the stock decks still apply.

- Clock trunks, from the root to the last buffer level, route on M6 and M7 only, apart from via stacks to cell
  pins. The trunks are routed alone before every other net, with M2 to M5 closed in a frame around the 0.1 um
  reach of each trunk pin and a wall between close pins of one net, and are held while the rest is routed.
- One site of padding on each side of every flop, clock gate and cell with five or more pins, applied before every
  legalization. We count a cell's pins as its Liberty does, without the supply pins.
- Every fourth M6 and M7 track, counted from index 0 of the stock track pattern at the die origin, is blocked for
  every block wire, supply vias included. On M6 these are the horizontal tracks at y = 0.016 + 0.256k um, and on
  M7 the vertical tracks at x = 0.016 + 0.256k um.
- The 30 x 30 um keep-out at the northeast corner is a hard placement blockage, a pin blockage and a routing
  blockage on M1 to M7. The M8 and M9 straps cross it.
- Signals use M1 to M7, and M8 and M9 carry only the supplies.

Our rule script reads the routed database and counts wires on reserved tracks and clock trunk wire below M6 outside
pin via stacks. Both counts must be zero.

Vt mix
======

LVT is the base flavour, for the flops and the clock tree too. SLVT goes only to paths that need it (the CRC XOR
trees, the lookup compares and the R5 mux are the likely ones), and our own count holds it to at most 25% of cells.
RVT may be used for hold buffers. The clock gate wrapper instantiates ICGx1_ASAP7_75t_L, which the layout may resize like any cell.

Decisions
=========

These settle the places that the plan left open, and record the choices made in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Topic
     - Decision
   * - CT_DEPTH
     - 24 by default, 24 to 40 allowed, every table sized for 40. The testbench never overrides it.
   * - Register polarity
     - Synthesis keeps the RTL's polarity for the equivalence check. The RTL stores the complement wherever
       every load can take it, so an inverter behind QN remains only where a load needs the true value.
   * - CRC-32C
     - Castagnoli, reflected, init and final XOR 0xFFFFFFFF, over the write's bytes in order. The CRC SRAMs hold
       the raw line CRC (init 0, no final XOR), and the running CRC combines the raw line CRCs with a constant
       matrix that advances the register over 512 zero bits.
   * - Ingress stages
     - I0 merged into I1, so the port register is stage I1, behind a clock gate.
   * - Slot lifetime
     - from the acceptance of the header at the port until the write is hidden or NAKed, its status has been
       accepted, its lines have been released and the drain's home pass has passed its log staging entry. Writes
       NAKed at I2 take a slot too.
   * - in_ready and slots
     - in_ready falls after a write's last beat when every slot is held. Data beats are never held for a slot.
   * - Allocation room
     - a line enters I3 only while at least three banks have a free line. ALLOC_STALLS counts the other cycles.
   * - Allocator
     - two ready lines (candidate and spare) in each bank, next line searched from registers, counts and ranking
       a cycle late, ties to the lower bank, released lines registered once, one release per cycle at the
       lowest priority on the pointer table's read port.
   * - Conflict entries
     - base, 5-bit end and the 16-line group plus and minus one, compared by equality and 5-bit compares. Exact,
       with no wrap.
   * - Slot pick
     - lowest two free slots and slot_avail worked out a cycle ahead, so both leave registers through a mux.
   * - Same-cycle commands
     - a hide or kill in the allocating cycle also clears the new entry's dependence, and the bypass result
       replaces the stale stage-1 bit (protocol model counterexamples 4 and 5).
   * - Commit
     - at the B of the log record, never at the CRC match (finding DR-2). Head slot and one-hot in registers, one
       pending status register in front of st\_.
   * - Commit after fatal
     - none, even on a good log B (protocol model counterexample 3).
   * - Log staging entry
     - one word per write (base, count, slot, replayed), with the write CRC and tag kept by slot. Every write
       gets an entry as its header enters I3. The log pass skips NAKed and replayed entries, the home pass only
       NAKed ones.
   * - Drain staging
     - bank reads start only while the two-entry W skid is empty, beat requests wait in two entries, and the
       re-check stages stall with the pipeline.
   * - B events
     - take effect one cycle after the B. Lines are freed at least five cycles after the hide.
   * - Drain starvation
     - after 16 cycles of the drain waiting for a bank or the pointer table's read port, or of the line release
       waiting for that read port, rd_req_ready falls until the waiting unit has been served.
   * - Split home burst
     - a bad B on either part marks the write failed at that B.
   * - Slot reuse
     - record q waits for q <= Wp + 64, with Wp the largest watermark in a durable header, kept as 8 low bits per
       burst queue entry. Count-zero headers use q <= W + 64.
   * - Count-zero headers
     - sent at once when a record waits for reuse and W is ahead of the last watermark sent. The idle count runs
       only while no burst waits for its B. An idle header counts its own q as sent only when it carries W = q - 1,
       and the replay end header always does.
   * - Header watermark
     - taken when the header beat is formed, which can be some cycles before it is sent.
   * - Header layout
     - as in the header beat table, magic 0xA75B, every unnamed bit zero, count-zero, rewrite and end headers
       with zero address, N, tag and write CRC.
   * - Log ring
     - slots of 2 KB, LOG_K 6 to 20 with 7 after reset, LOG_BASE 4 KB aligned. A LOG_K write whose bits 4 to 0
       lie outside 6 to 20 is ignored.
   * - Replay start
     - at the first enable after a core reset, once software has written LOG_BASE and LOG_K. That enable locks
       both registers until the next core reset.
   * - Replay header check
     - the header beat goes through the ingress line CRC as a probe with bits 511 to 480 zeroed, compared with
       the fixed remainder of a valid header.
   * - Replay reads
     - pass 1 keeps up to four ARs outstanding and issues one every other cycle. Pass 2 reads the header, then the
       lines, and waits for the I4 result before the next record.
   * - Replay stop
     - at the first missing or bad record, a header with N above 16 included, or a replayed write NAKed at I4.
       Every later record counts as complete. Replay ends once every slot is free.
   * - Replay errors
     - an R error, or the fatal status, ends replay with REPLAY_ERR.
   * - Failed home burst
     - strobes zero from the failing beat to the end of the burst, sticky fatal, the write stays visible with err
       on its reads and never counts as complete.
   * - Failed log record
     - header rewritten as a count-zero header with the same q, then NAK.
   * - Read path
     - pointer table read in R2 (not for a hit on a failed write), pointer field registered, SRAM address from a
       register. Response FIFO of 4
       with the output register, miss queue of 4, AR tag queue of 8. Hit latency 7.
   * - R channel
     - hold register with a registered rready, so one beat every two cycles. No throughput target applies.
       Stray R beats with no read outstanding are dropped.
   * - AXI
     - AxSIZE 6, INCR, one ID, so the left-off signals take their AXI4 defaults. Pass-through reads are single
       beats.
   * - Port reset
     - every valid and ready ANDed after its register with its domain's synchronized reset. Status, response
       and AXI address, length, strobe and last outputs reset too.
   * - Register values
     - SEQ reads 0 until replay is done. COMMITS and NAKS count only writes that get a status, so replayed writes
       count in neither. STATUS.open is enable, replay done and not fatal. Reads open without the fatal term.
   * - Register crossing
     - an access that a core reset cuts short before its acknowledge is acknowledged and not performed again, and
       a request pending in a core reset is acknowledged without effect. reg_rdata has a cfg reset. A request still
       high at the end of a cfg reset is a new access.
   * - Reset lengths
     - 4 cycles of its own clock for each reset.
   * - Macro models
     - our own simulation models of the four macros, with read data in the cycle after the access. A write
       leaves rd_out unchanged, a register-file read of the word written at the same edge returns the old word,
       and a fault hook flips one bit of the next read of a given word. A second hook flips one bit of the next
       read of a given 128-bit content in a data macro, wherever the line was placed, and the pointer table's
       model counts its reads.
   * - Bank row orientation
     - MY west of each channel and R0 east of it in both rows, as in Floorplan, Placement.
   * - Die
     - sized from the netlist's cell area, the scan swap growth and a 15% margin at the netlist of release 1.1
       (Floorplan, Die size). Releases 1.2 to 1.4 have that die.
   * - Feed pitch
     - 50 um along each M9 strap.

RTL freeze
==========

The RTL is frozen at commit a3ddebc, the one-word log staging. At that commit the bench passes all twelve runs,
coverage stands at 97.8% of lines and 96.8% of branches, the mutants bars are met and coverage runs in CI. From
then on an RTL change needs a reason from a report, a review finding or a failing test, and the commit names it.
The RTL changed twice since. Release 1.0 changed it once, for the reset crossing of signoff-01 and review finding
RTL-3 (runs/rtl-01.rst). Release 1.1 changed it for area and power, with the register report of release 1.0 as
the reason: clock gates, stage registers that load only while their stage is valid, registers that store the
complement, reads that stay in range, and no macro read whose data goes unused (runs/rtl-02.rst). Its function at
the ports is that of release 1.0, which the locked testbench and the lockstep comparison with release 1.0 (``make
lockstep``, with fatal errors among its random runs) check. After a fatal error the drain no longer claims the
pointer table, and failed hits claim no bank, so rd_req_ready could rise earlier there. One lockstep run shows
such a difference on W, where a failed hit no longer takes the drain's bank and the last beat of a log record
leaves a cycle earlier, which the interface allows.

