=======================
Ersatz-AWSB plan review
=======================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and reported only faults that they could show with a failing
case (DR-1 to DR-11). The plan was then fixed, and the fixed plan was reviewed again in the same way (R2-1 to R2-6).

The table also keeps the faults that the protocol models found in the plan before the RTL was written (MC-1 to
MC-5, counterexamples 1 to 5 of "Protocol models", section Counterexamples), and two plan faults that the RTL and the first
synthesis showed (RTL-1, RTL-2), a fault found by reasoning about the register crossing (RTL-3), and a fault of the
interface's acknowledge bound that the testbench showed (RTL-4). The clock gating of release 1.1 was reviewed in the
same way by a reviewer who had no part in it (CG-1 to CG-4), and so was the plan of the 1.2 GHz grade (section Speed
grade at 1.2 GHz of the specification) before its first RTL change (SG-1 to SG-10), and its later changes S-4 and
S-5 once more (SG-11 to SG-16), and S-6 (SG-17 to SG-22). The four port changes made after release 1.4 (the
drain's home priority, the idle count-zero header rule, enable cleared inside a write, and the ring registers taken
only up to the enable that starts replay) were reviewed by a reviewer who had only the requirements, the plan and
the interface (PC-1 to PC-14). PC-8 to PC-14 are statements that two readers would have built differently. Each row
names the testbench run, the unit or smoke testbench, the protocol model or the layout run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 37 7 33 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A hit looked up in R2 stalls behind rd_rsp_ready (or a miss waiting for AR). Its write is hidden, its lines
       are given to a new write, and the hit returns the new data under the old address.
     - high
     - R1 to R5 never stall. A response buffer holds every read in flight, requests are taken only with room for
       all of them, misses have their own queue, and lines are freed no sooner than four cycles after the hide.
     - reads, random, awsb_lookup
   * - DR-2
     - Status returned at the CRC match, before the redo record was durable. A reset in between loses an
       acknowledged write.
     - high
     - The commit point, for visibility and status, is the B of the log record. Commits stay in arrival order.
     - replay, awsb_protocol
   * - DR-3
     - Sequence numbers restart at zero after a reset, so an old completion matches a new torn write. Enable
       during replay, or a changed K, mixes old and new data or reads the wrong slots.
     - high
     - Replay after every core reset before the ports open, 48-bit q resumed above the largest found, K in every
       header with a stop on mismatch, completion as a watermark.
     - replay, regs, awsb_protocol
   * - DR-4
     - With 2N + 2 beats a write the drain peaks at 16/34 = 0.47 line per cycle, and the plan had lowered the
       nominal half line per cycle without saying so.
     - high
     - Completion rides in later headers (2N + 1 beats, 16/33 = 0.485). The goal is 0.47, derived in the
       specification and reported against the nominal 0.5.
     - workload
   * - DR-5
     - The budget left out the B round trips that a write holds its slot for. At CT_DEPTH 24 ingress stalls once
       the host latency passes about 107 cycles.
     - high
     - Host model answers after 100 cycles. The slot hold (81 + 2L for a lone write) and the longest latency that
       CT_DEPTH 24 and 40 sustain are measured.
     - workload, runs/throughput-01.rst
   * - DR-6
     - An overlapping write's commit waited for the older write's completion, about three round trips, and held
       every later commit. The drain fell to about 0.22 line per cycle with a rewrite every eighth write.
     - medium
     - The newer write waits only until the older one is hidden, and newer log records keep going meanwhile.
     - overlap
   * - DR-7
     - Home lines of older writes strictly ahead of newer log records let one write per round trip onto W (0.12
       line per cycle at 100 cycles).
     - low
     - Restated as a priority among bursts ready to issue.
     - workload, overlap
   * - DR-8
     - A core reset clears the read data hold register after the cfg side has seen ack, so a wrong value is
       acknowledged. A cfg reset clears address and data while the core still sees req, so the core performs a
       write that software never issued.
     - medium
     - The crossing's hold registers have no reset and load only while their own side is idle.
     - resets, regs
   * - DR-9
     - A re-check failure inside a home burst lets the rest of the burst write known-bad data home with every
       strobe on.
     - medium
     - m_axi_wstrb zero from the failing beat to the end of the burst, sticky fatal status, repair by replay. A
       failure in a log record NAKs the write.
     - faults
   * - DR-10
     - A write past the top of the 34-bit line address wraps on AXI, and its conflict entry covers the wrong
       lines, so one write is seen half applied.
     - low
     - Such a write is NAKed at I2.
     - naks
   * - DR-11
     - At CT_DEPTH 40 two banks can be full while the other two are busy with reads, and ingress stalls for a
       whole drain burst.
     - low
     - The allocator picks the emptiest eligible bank, and ALLOC_STALLS counts the stall cycles.
     - workload
   * - R2-1
     - Record q was torn (its B never came) but record q+1 reached the log. Replay skipped q and applied q+1, so
       memory shows a later write without an earlier one that it may depend on.
     - high
     - Replay stops at the first missing or bad record, and that and every later record count as complete.
     - replay, awsb_protocol
   * - R2-2
     - A stream of read hits to one write keeps its bank busy in every cycle, and the drain never gets the bank.
     - medium
     - After 16 cycles of drain waiting, rd_req_ready falls until the drain has been served.
     - reads
   * - R2-3
     - Replay at the end of a core reset used the reset values of LOG_BASE and LOG_K, before software could set
       them, and read or repaired the wrong ring.
     - high
     - Replay starts at the first enable after the reset, and LOG_BASE and LOG_K take writes only between a core
       reset and that enable. PC-1 gives the software rule that goes with it.
     - replay, regs, counterexamples (LOG_BASE and LOG_K written after replay)
   * - R2-4
     - With st_ready held low and slots freed at the hide, more writes than slots wait for their status, and the
       status queue overflows.
     - medium
     - A write keeps its slot until its status has been taken, NAKed writes included.
     - naks, random
   * - R2-5
     - After a failed home burst the write was hidden and counted complete. Reads passed through to home lines
       that hold stale or partial data, and the watermark passed the record, so replay would not repair it.
     - high
     - The write stays visible, its reads return err, and it never counts as complete.
     - faults, replay
   * - R2-6
     - A log record NAKed at read-out left a valid header in its slot. After a restart replay stopped at its bad
       data and counted every later committed record as complete, losing them.
     - high
     - After that burst's B the drain rewrites the header as a count-zero header with the same q, and the NAK
       follows its B.
     - faults, replay, awsb_protocol
   * - MC-1
     - Slot reuse against the block's own watermark (three writes, K = 2). Record 3 overwrites slot 1 while every
       durable header still carries W = 0, and a power loss tears it. Replay stops at slot 1, and record 2, which
       was acknowledged, is never written home.
     - high
     - A record q waits for q <= Wp + K (built as Wp + 64), with Wp the largest watermark in a durable header. A
       count-zero header goes out at once when a record waits and W is ahead of the last watermark sent.
     - smoke bench slot reuse case, reuse check on every record header in every run, awsb_protocol at three
       writes without faults
   * - MC-2
     - Once idle, every count-zero header moves W onto its own q at its B, so the drain sends another one every
       256 cycles forever.
     - low
     - An idle header counts its own q as sent when it carries W = q - 1.
     - counterexamples, awsb_protocol
   * - MC-3
     - A count-zero header gets SLVERR and leaves a gap at q = 2, a later log record gets OKAY and its write
       commits. After a reset, replay stops at the gap and the acknowledged write is lost.
     - high
     - Nothing commits once the fatal status is set, not even on a good log B.
     - counterexamples, faults, smoke bench fatal on the log ring, awsb_protocol at three writes
   * - MC-4
     - A kill (or hide) in the cycle in which an overlapping header allocates its entry leaves the dead slot in the
       new entry's dependence vector. That write never commits, and every later commit waits behind it.
     - high
     - A hide or kill in the allocating cycle also clears the new entry's dependence on that slot.
     - counterexamples, random, conflict-table unit testbench, awsb_lookup
   * - MC-5
     - Stage 1 compares a header with the stale range of a freed slot that the previous header is taking, and the
       bypass result is ORed in. The write then waits for a write that it does not overlap.
     - low
     - The bypass result replaces the stage-1 bit of the slot allocated in the same cycle.
     - counterexamples, conflict-table unit testbench, awsb_lookup
   * - RTL-1
     - Log staging held two words per header on one write port, so it could not queue a header in every cycle.
       Back-to-back one-line writes then run at half a line per cycle, against the requirement of one line per
       cycle in.
     - medium
     - One word per header in the ring, with the write CRC and tag kept by slot.
     - smoke bench one-line burst, workload
   * - RTL-2
     - The plan's size estimate did not count the inverters that ASAP7's flops need, since DFFHQN and SDFH have
       only an inverted output and the registers keep the RTL's polarity. The first synthesis (synth-01) came out
       at 93,991 cells, about twice the plan, with 17,151 INVx1 behind flop outputs.
     - medium
     - CT_DEPTH 24 by default, and the outline sized from the netlist's cell area.
     - synth-01, route-01
   * - RTL-3
     - A core reset that cuts a register access short after the core has performed it makes the core perform
       it again on the reset register file. If that access is the write that sets CTRL.enable, replay starts with
       the reset values of LOG_BASE and LOG_K, which is the fault that R2-3 removed.
     - medium
     - A request pending while the core is in reset is acknowledged after release without effect and with zero
       read data, and an access performed before the reset is acknowledged once and never repeated. The request
       synchronizer and the core's acknowledge keep their state through a core reset (interface, Register access
       against a core reset).
     - resets run: a core reset starting in each clk_core cycle of a register write and of a register read, and an
       access in the first cfg_clk cycle after the reset ends
   * - RTL-4
     - The interface bounded reg_ack at 8 cfg_clk cycles after reg_req, and 16 after a cfg reset that cut an access
       short. A request raised as rst_cfg_n rises is sampled only once the cfg reset synchronizer releases, two or
       three edges later, so its acknowledge came 9 cycles after reg_req in the resets run. The 16-cycle case never
       arises, since the core finishes a cut access within four clk_core cycles.
     - low
     - The interface bounds reg_ack at 8 cycles after reg_req or 10 after rst_cfg_n rises, whichever is later.
     - resets run, cfg reset at each cycle of a register write and read

   * - CG-1
     - The clock-gating table of the plan gave ingress 12 gates, where the RTL has 11 (296 in all).
     - low
     - Table corrected.
     - make register-report
   * - CG-2
     - The plan said that counters keep their logic, but the event counters, the sequence counter, replay's scan
       counters and the idle count are gated on their step.
     - low
     - Text corrected: only per-bit set and clear flags keep their logic.
     - RTL and make gate-report
   * - CG-3
     - The plan said that all wide pipeline registers used to load in every cycle, but I2, I3, the bank read-out,
       R0 and the R hold register already loaded under an enable in release 1.0.
     - low
     - The claim is limited to the registers that did load in every cycle.
     - RTL of release 1.0 (1ba39c2)
   * - CG-4
     - Most of the new valid-load assertions follow from the valid logic itself and cannot fire. Scratch mutants
       that drop one gated load (I2 header fields, R4, the C stage on last beats) fire none of them, while the
       testbench's data checks fail two of the three and the older a_check_order the third.
     - low
     - The data is checked by the testbench and by a lockstep comparison of release 1.0 and 1.1 at the ports
       (370 random runs over CT_DEPTH 24, 32 and 40 with faults, resets and back-pressure, no difference). The
       assertions stay as checks of the valid chain.
     - workload, reads, make lockstep
   * - SG-1
     - The plan moved only the gates fed by AXI inputs, but in_valid into the I1 gate also fails after routing
       (-13.6 ps) and rd_rsp_ready into the response-buffer gates failed after the tree (-9.5 ps).
     - high
     - The I1 enable takes in_valid through its last gate. The response-buffer gates met after routing (+22.2 ps)
       and stay as they are, judged on the grade's layout.
     - runs/speed-02.rst, make gate-report
   * - SG-2
     - The half select of the proposed pointer-table read still used one common word index, which needs the
       common offset (a 4-bit subtract after the base reduction), so the worst path kept its deepest steps.
     - high
     - Stage R1 registers each entry's word index, and stage R2 reduces 3i + word per entry with the hit vector.
     - workload, reads, make lockstep, runs/speed-02.rst
   * - SG-3
     - Opening the R hold register's gate whenever rready is high, and the W skid entry on every beat, adds about
       1,030 flop clocks a cycle at the workload, 1.9 to 2.2 mW against 0.85 mW in hand.
     - high
     - The R gate opens on m_axi_rvalid alone with the hold on rready, and the skid entries keep their exact
       enables with wready at the last gate. Only registers that load rarely get wider enables.
     - Workload power at sign-off (runs/release-1.4.rst)
   * - SG-4
     - The D-pin budget of about 280 ps left out the 35 ps of local skew and OCV; it is about 245 ps, and the
       multiplexer selects are wide fan-outs.
     - medium
     - Budget stated as 245 ps in the plan.
     - runs/speed-02.rst
   * - SG-5
     - The plan took the gate's lead over its registers as fixed, but the tree pads even a 2-flop gate to the
       registers' arrival; building these gates deeper would remove the lead.
     - medium
     - Not taken: the stock tree places every gate at the leaf level of the main tree, and a tree of our own for
       these gates does not fit the grade. The plan says so.
     - none
   * - SG-6
     - "About 700 ps left" between far registers was the figure at 909 ps; at 833 ps it is 621 ps.
     - medium
     - Corrected.
     - none
   * - SG-7
     - The B response's select must be B taken, not m_axi_bvalid, and the R gate's hold must use the rready that
       the port shows (after the reset AND), or a mid-traffic reset with rvalid high loads the registers.
     - low
     - Both as stated; the B registers hold on m_axi_bready behind a gate on m_axi_bvalid.
     - resets, make lockstep
   * - SG-8
     - No hold budget was given for the new multiplexer selects from the ports at FF.
     - low
     - The flow's hold repair covers them; the hold-cell count is a target of the grade.
     - runs/release-1.4.rst (hold cells)
   * - SG-9
     - m_axi_rready and the reset-gated valids leave the block 11 to 12 levels from their registers (-10.5 ps after
       the tree, +2.0 after routing).
     - low
     - The AXI handshake outputs take their reset from a second synchronizer of rst_core_n (S-4), after the
       first layout of the grade missed them by 5.5 ps. A copy of the second stage was refused by the sign-off's
       crossing check.
     - runs/speed-02.rst, make lockstep
   * - SG-10
     - Small errors: the W register is 577 bits, the gates' lead is 140 to 175 ps, and the AND-OR address equals
       the old one only for a one-hot hit vector.
     - low
     - Corrected, and an assertion states that the hit vector is one-hot or zero in stage R2.
     - reads, workload (assertion a_read_hit_single)
   * - SG-11
     - The two core reset synchronizers release a cycle apart only in silicon; in simulation they are equal, so no
       bench run reaches the case that S-4 argues is harmless.
     - medium
     - An assertion (a_axi_reset_skew) states that the releases differ only while the five AXI handshake registers
       are low; it fired on a scratch RTL whose AXI chain released two cycles late. No bench run forces the
       skew, because the bench is locked; listed as a weakness.
     - a_axi_reset_skew in every bench run
   * - SG-12
     - No layout or crossing check had run on the second synchronizer, and the plan placed it "at the east edge"
       where no flow step puts it.
     - medium
     - The release layout is built with it, the crossing check runs on it, and the plan no longer names a place.
     - runs/release-1.4.rst (crossings, slack)
   * - SG-13
     - The layout kept the first synchronizer's bypass cell but not the new one's, so repair could resize it.
     - low
     - Both bypass cells are kept.
     - flow/floorplan.tcl
   * - SG-14
     - The plan said the new reset drives only the five outputs, but the gated values also feed the AW, W and AR free
       terms, B taken, R beat and the R and B holds, and the R and B registers are not reset.
     - low
     - Plan and RTL comment say that each gated value and every use of it is the same in the skew cycle.
     - none
   * - SG-15
     - The plan's table gave the R hold select as the registered rready and the B registers as 2 ungated bits; the
       RTL selects on rready as the port shows it and gates 28 B registers on m_axi_bvalid.
     - low
     - Table and text corrected.
     - none
   * - SG-16
     - The reset crossing's reason named one synchronizer in each domain.
     - low
     - The reason states the second one and why the two may differ.
     - crossings
   * - SG-17
     - S-6 put an AXI output behind a multiplexer and priced only its data input (25 ps). For W the registered
       pointer must reach 512 selects along about 100 um of the east edge, which with three buffer levels, the
       wire and the select arc (175 to 225 ps) exceeds the 191 ps that an output has after clock-to-output, skew
       and OCV.
     - high
     - Each 64-bit slice of W gets its own copy of the read pointer, kept apart in synthesis. AW and AR keep one
       pointer for 48 selects.
     - path list of the layout, group register to port output (runs/speed-03.rst)
   * - SG-18
     - The per-flop figure of S-6 (1.6 uW) contradicts S-1's 1.6 fJ a clock, which is 1.9 uW at 1.2 GHz. At that
       figure the R hold register costs 1.0 mW whenever it is open, above the 0.84 mW in hand, and no way to
       measure the open share was given.
     - high
     - Figure corrected. make gate-share gives every gate class's open share at the workload with an estimate of
       its power, and the sign-off's power judges the 17.85 mW bound.
     - make gate-share, make signoff (cell_power)
   * - SG-19
     - If the B head copy were loaded from the entry at the read pointer, a second B in the cycle after the first
       would find the first burst again, since the pointer moves one edge after the B.
     - medium
     - No change of design. The copy is loaded from the entry at the read pointer plus b_seen, as in release 1.3;
       the plan now says so.
     - faults, workload, make lockstep
   * - SG-20
     - The plan did not show that the tag-queue entries and replay's scan counters, which step at the AR transfer,
       keep m_axi_arready off their gate enables, and gave no check of the rule as a whole.
     - medium
     - The tag entry past the tail is written in every cycle that a miss waits (release 1.3's S-1), and replay's
       scan counters step on a registered copy of the take. make axi-fanin fails on any gate enable with an AXI
       input in its fan-in and on an AXI input that reaches more than 40 registers; on the grade's best layout
       of release 1.3's RTL it failed 7 times.
     - make axi-fanin
   * - SG-21
     - The cell count of S-6 left out the new hold multiplexers and the hold repair that the direct inputs can
       draw (869 delay cells on m_axi_rdata in attempt 2 of runs/speed-02.rst), against about 1,400 cells in hand.
     - medium
     - S-1's hold multiplexers on AXI inputs go with S-6. Placed cells and hold delay cells are counted on the
       layout against 91,000 and 2,200. The release layout holds 84,383 placed cells, and 3,293 hold delay cells,
       which misses the bound and stands in tb/pending; the new storage adds few of them, and the tree's skew at
       FF most.
     - make hold-check, runs/signoff-10.rst
   * - SG-22
     - Text errors: registers said to keep release 1.3's values, 30 against 28 B bits, two figures for the gate
       lead, and the payloads' reset not stated for the new entries.
     - low
     - Text corrected, and the reset of entries and pointers stated.
     - resets, make lockstep (payloads zero in reset)
   * - PC-1
     - A core reset falls between the writes of LOG_BASE and LOG_K and the enable that follows them, or catches one
       of those writes, which is then acknowledged without effect. That enable is the first after the reset and
       starts replay on the reset ring (base 0, K = 128), so the log is never read and the end header lands at
       0x800 of host memory.
     - high
     - No design change. A flag that holds off enable until the ring registers are written would be new hardware,
       and a software rule closes the case. After every core reset software writes LOG_BASE and LOG_K, reads them
       back and only then sets enable, and it must learn of a core reset before that enable (interface, Register
       port).
     - no test; documents only
   * - PC-2
     - Power fails after the enable that starts logging in a moved ring, with new writes committed. Nothing told
       software to record the new ring first, so it gives the old one, whose last headers can carry W* below Q*
       because the core reset can cut the count-zero header that carries the final watermark. Replay re-applies
       old records over newer lines, and the new ring's records are never repaired.
     - medium
     - The new ring is cleared and recorded durably before enable, the recorded ring is given after a power loss,
       and a ring that has been replaced is given again only once cleared (interface, Register port).
     - no test; documents only
   * - PC-3
     - The clear of a ring resized in place had no time or order. Cleared with traffic running, a power loss leaves
       committed writes without their headers. Cleared before the core reset, the idle header can land on the
       cleared ring, and replay stops with REPLAY_ERR. Cleared in slot order and cut by a power loss, with the old
       LOG_K given, replay re-applies an older record over lines that newer records changed.
     - medium
     - The clear follows the core reset, covers every slot of the new size and of the old ring, takes the old
       ring's records oldest q first and is durable before the new ring is recorded. The old ring's slots beyond
       a smaller new size are included, or a power loss after the new size is cleared leaves older records that
       replay of the old ring re-applies.
     - no test; documents only
   * - PC-4
     - A write whose header was taken just before enable fell, and whose record is not yet planned, has no q, so
       WMARK = SEQ - 1 already holds and only its pending status shows it. Reading SEQ before WMARK can also match
       while a count-zero header is in flight.
     - medium
     - No design change. A STATUS idle bit would be new hardware, and a software rule closes the case. Software
       waits for the status of every write whose header was taken and reads WMARK before SEQ (interface, Register
       port).
     - counterexamples (enable cleared inside a write) for the status of the write in progress. The read order
       has no test.
   * - PC-5
     - No boundary at the ports for an enable clear against ingress, since the crossing hides the core cycle of the
       access, and no bound for fatal.
     - low
     - A header presented once reg_ack of the clearing write has risen is not taken, and one presented before may
       be. No beat is taken after the second edge that follows a B with an error, or after the first cycle that
       shows a home beat with zero strobes (interface, Ingress).
     - counterexamples (enable cleared inside a write). The fatal bounds have no test.
   * - PC-6
     - The slot hold of 57 + 2L left out the drain pipeline, the line release and the hide event.
     - low
     - The plan gives the measured lone hold of 81 + 2L and the longest latencies that CT_DEPTH 24 (330 cycles)
       and 40 (515) sustain at 0.47, below the estimated 379 and 651.
     - runs/throughput-01.rst
   * - PC-7
     - With st_ready low, writes 1 and 2 commit and fill the status registers, and write 3 waits with its log B
       back. The count runs out at W = 2, so header q = 4 carries W = 2 and does not count itself. Once st_ready
       rises, write 3 completes and a second header follows, where the plan said one.
     - low
     - Plan, Watermark allows one more count-zero header for each time that the count runs out while a commit
       waits for st_ready.
     - counterexamples (count-zero headers once the channels are quiet, and with commits held by st_ready
       low)
   * - PC-8
     - "Ready to issue" and "committed" are not seen at the ports, and with st_ready low or an overlap holding a
       commit a newer log record rightly follows an older write's log B. The rule also let only a record chosen
       before the log B go first, while one chosen before the commit reaches the planner, three edges after the
       B, does too, so two newer log-record AWs can come between a log B and its home AW.
     - low
     - The interface gives the rule in port terms. With no commit held and m_axi_awready high, at most two AWs of
       newer log records come between a write's log B and its home AW. The plan gives the cycle of the commit
       mark.
     - counterexamples (drain order, the bound of two at a host latency of 100 cycles with 16-line writes). Other
       latencies and lengths are not run in the bench.
   * - PC-9
     - "While the next home entry is still being read" could mean the read of log staging or the time until the
       entry's write is resolved. The second reading deadlocks, since a record NAKed at read-out is resolved only
       at the B of its rewrite, a header that the rule would hold back.
     - medium
     - The wait is the read of log staging, two cycles or three when the next log entry is read first. With the
       entry in hand the planner goes on while the write is unresolved (plan, Drain).
     - faults (log record NAKed at read-out), counterexamples (drain order)
   * - PC-10
     - "The drain skips the entries of NAKed and replayed writes" conflicts with replay step 3, where a replayed
       write drains its home lines as usual.
     - low
     - The log pass skips NAKed and replayed entries, the home pass only NAKed ones (plan, Drain).
     - replay, naks
   * - PC-11
     - Not said whether a newer log record may go out between the two parts of a split home burst.
     - low
     - No burst goes between the two parts (interface, AXI4 manager port).
     - no test of the order. Every run checks the length of each part.
   * - PC-12
     - Not said which event starts "sent" and "waiting for its B" (plan, AW or last W beat), nor which watermark
       counts as the last one sent.
     - low
     - A burst waits from the edge that queues its AW, ahead of its AW transfer, to the edge after its B. The
       count restarts when a header beat is formed, and that beat's watermark is the last one sent (plan,
       Watermark).
     - count-zero header checks in every run
   * - PC-13
     - STATUS said that in_ready may stay high up to a write's last beat after enable is cleared, while Ingress
       says that the write gets all its beats taken.
     - low
     - One statement, in Ingress. STATUS says only that open falls at once.
     - counterexamples (enable cleared inside a write)
   * - PC-14
     - "Clear the ring's headers" named neither the old nor the new size, nor whether the old ring, with every
       record complete, is the ring that holds the log. A ring whose end passes 2^40 was not excluded.
     - medium
     - The clear covers every slot of the new size and of the old ring (PC-3). The ring that holds the log is the
       one in use before the core reset. A ring must end at or below 2^40, since slot addresses wrap there
       unchecked (interface, Register port).
     - no test; documents only

The budget review also recomputed, with no change needed, the utilization, the two macro rows and the 51 um band,
the pin counts per edge, and the timing of R4, R5 and the port paths. The east side needs about 40 um, because its
five macros take two columns below the keep-out, and the tree has 26 macro clock pins. Both are in the
specification.
