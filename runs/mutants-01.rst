Mutant survivors of release 1.2
===============================

The sign-off's mutants check on the RTL of release 1.2 (commit 3ce2968) left the seven survivors that the release
1.1 record lists under Mutants that survive. We added tests for them to the existing bench runs, with the same
twelve runs and no change of rtl/. Four of the seven are now caught. The other three change nothing that the ports
can show, and we give the reasons below.

::

    signoff run signoff/awsb.toml --only mutants -j 4 --out build/so_mut0                         (before)
    signoff run signoff/awsb.toml --only design,bench,coverage,mutants -j 4 --out build/so_func2   (after)

Before::

    PASS  mutants      2 of 2 items passed, 598 s
    all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

After::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 596 s
            note: survivor 2 (all): rtl/awsb_alloc.sv:225: 'spare_valid[b] || !bank_sel[b]' stuck at 1, ...
            note: survivor 92 (control): rtl/awsb_alloc.sv:161: u_alloc.bank_sel[3] stuck at 1 in ...
            note: survivor 97 (control): rtl/awsb_replay.sv:363: bit 2 of '!rst_n ? '0 : scan_seen + 21'd1' ...
    all:     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The four checks together took 10 minutes of wall time at -j 4, and coverage is at 97.8% of lines and 97.2% of
branches.

Survivors and their tests
-------------------------

The numbers are those of the sign-off's default draw.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Mutant
     - Verdict
     - Test that catches it, or the reason
   * - 0: u_drain.rt_home stuck at 1
     - caught, faults
     - "Bit flipped in line 3 of a log record, W held back after it". The host holds wready low for 40 cycles
       after line 3 of the record, so the skid fills and a later beat of the failing record waits in the request
       tail. The mutant takes it for a home beat and sets FATAL, where the bench expects the rewritten header, a
       NAK and STATUS without fatal.
   * - 90: u_drain.rt_home stuck at 0
     - caught, faults
     - "Bit flipped in the last line of a home burst, W held back after line N", for N from 5 to 9. With N = 7
       the failing last line waits in the request tail, the mutant takes it for a log beat, and FATAL comes only
       with the burst's B. The drain issues new bursts in between: "new AW after FATAL".
   * - 2: spare_ready term of bank 0 stuck at 1
     - equivalent at CT_DEPTH 24
     - below
   * - 92: bank_sel[3] stuck at 1 in word_take of bank 3, word 5
     - equivalent
     - below
   * - 93: u_replay.want_fits stuck at 1
     - caught, overlap (and every run)
     - New count of replay's reads of the ring against the plan, section Replay. The first bring-up reads an
       empty ring of K = 128: "replay made 129 reads of the ring, expected 128 (K 128, W* 0, Q* 0)".
   * - 97: bit 2 of scan_seen's next value inverted
     - equivalent
     - below
   * - 98: 'pf_next != pf_words' stuck at 1 in u_drain.pt_ren
     - caught, overlap
     - New count of pointer-table reads, from the register-file model, against the figures in the plan,
       section Memories: "pointer table read 707 times during the overlap run, expected 579".

The re-check tests use a second fault hook of the macro models, which flips one bit of the next read of a given
128-bit content. The bench picks one line of a write and does not need to know the bank and index that the
allocator gave it. Only a beat that waits in the tail exposes the two rt_home mutants, and for mutant 90 it must be
the last failing beat of its burst, because every later beat of a failed home burst fails too and sets FATAL on its
own. The hold point is swept over five lines so that one of them puts the last line in the tail, whatever the
depth of the read-out pipeline. With the current RTL that is the hold after line 7.

Equivalent mutants
------------------

Mutant 2 changes the spare of bank 0 only in a cycle where bank 0 is chosen while its spare is not valid. A spare
becomes invalid only when the search finds no free line besides the candidate and the spare, so bank 0 must first
be down to two free lines, with 254 in use. Lines in use belong to writes that hold a slot, at most 24 x 16 = 384
at CT_DEPTH 24. Bank 0 is chosen only when no other eligible bank has more free lines, by counts at most two
cycles old, and reads make at most two banks ineligible. At every choice of bank 0 the third bank therefore holds
at least about as many lines as bank 0 (or is full), and with 384 lines between them bank 0 never holds more than
about 195. It keeps over 60 free lines, and the mutated term never decides anything. At CT_DEPTH 32 or 40 (512 and
640 lines) the case can arise, but the bench never sets CT_DEPTH, so no run can show it.

Mutant 92 clears, in every cycle in which bank 3's candidate lies in lines 160 to 191, that candidate's bit in the
free map, also in cycles in which bank 3 is not chosen. The search masks the candidate out, the free counts do not
read the map, and the candidate register changes only when its bank is chosen or has no candidate, whose line is
then 0 and lies in word 0. A candidate whose bit was cleared early is therefore always taken later, when the true
design clears the same bit, or is dropped by a core reset, which sets the whole map. The two designs differ only in
a bit that nothing reads. The release 1.1 record expected bank 3 to leak lines, which does not happen.

Mutant 97 inverts bit 2 at the output of scan_seen's reset multiplexer, so the count resets to 4 and steps as
(x + 1) xor 4. After n probes it reads n for odd n and n xor 4 for even n, since an even count has bit 0 clear and
adding one never carries into bit 2. The scan ends at the probe where the count plus one equals K. K - 1 is odd, and
an even n gives an even count, so that probe is the K-th, as in the true design, for every LOG_K from 6 to 20 (also
checked by enumeration). scan_seen has no other reader. The release 1.1 record missed the changed reset value.

The bench still got the ring test that the release 1.1 record asked for. The replay run fills a ring of K = 64
until the newest record lies in slot 63, loses power and replays, and does it again with the newest record in slot
60 after a second wrap. A scratch copy of the RTL (not committed) whose scan drops the q of the last slot fails
there: "replay closed with header q 127 count 0 wmark 126, expected q 128 wmark 127".

Allocation stalls
-----------------

ALLOC_STALLS cannot count at CT_DEPTH 24. A line waits only while fewer than three banks have a free line, so two
banks must be full, which takes 512 lines in use, and the writes in flight hold at most 384. The plan now gives
this under Memories. The bench may not override CT_DEPTH, so no run can make the counter count, and its clock gate
stays unexercised.

The workload run now ends with every slot holding a 16-line write (host B latency 800 cycles, a polled read hit and
the drain keeping two banks from the allocator, 24 writes waiting for a status at the peak). It then reads
ALLOC_STALLS over the register port and compares it with its own count of cycles in which in_ready was low ahead of
a data beat while the block was open, with one cycle of slack at each end of every wait::

    NOTE cycle 11949: ALLOC_STALLS 0, 0 cycles in 0 waits of a data beat at the port

A scratch RTL whose counter also took the cycles with in_ready low fails the check: "ALLOC_STALLS reads 1994, the
port held a data beat for 0 cycles in 0 waits". A scratch RTL at CT_DEPTH 40 still showed no stall in this run, so
the slack at the ends of a wait is reasoned from the skid and not measured.

Bench time
----------

Cycles are exact. The wall times come from the binaries of the sign-off's bench check, before and after, run one
at a time and in turns on the shared machine (load average 11 to 14). Runs with the same cycles differ by up to
0.6 s, so only the total and the replay run mean much. The sign-off's own sum, rtl_simulation_s, was 31.4 s in a
bench check before the change and 31.3 s in the check after it quoted above.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 8,927
     - 11,989
     - 0.70
     - 0.79
   * - overlap
     - 7,829
     - 7,869
     - 0.56
     - 0.51
   * - reads
     - 9,829
     - 9,869
     - 0.61
     - 0.61
   * - naks
     - 9,606
     - 9,653
     - 0.59
     - 0.59
   * - replay
     - 150,182
     - 91,015
     - 8.76
     - 5.52
   * - faults
     - 48,545
     - 64,974
     - 2.82
     - 4.01
   * - resets
     - 142,750
     - 142,750
     - 9.05
     - 8.80
   * - regs
     - 13,279
     - 13,279
     - 0.85
     - 1.19
   * - counterexamples
     - 20,433
     - 20,433
     - 1.36
     - 1.57
   * - random, seeds 1, 2, 3
     - 117,893
     - 117,893
     - 9.08
     - 9.61
   * - Total
     - 529,273
     - 489,724
     - 34.4
     - 33.2

The room comes from the replay scans. Pass 1 keeps four reads in flight, so at the host's 100-cycle latency a ring
of K slots costs about 25K cycles. The replays after the power losses of the K = 64 script, the first bring-up of
the K = 1024 ring and the seven model images now run at a latency of 20 cycles, which still keeps four reads in
flight, and the new ring and hold tests do the same. The replay run is 59,000 cycles shorter with its new ring test,
the workload and faults runs are 19,500 longer with their new phases, and all runs together take 7.5% fewer
cycles than before.

Other checks
------------

- The pointer-table figures of the plan were not written before. Besides the rule that no read goes unused, two
  came from the RTL as it stands: a home transfer split at a 4 KB boundary reads each word once for both parts,
  and a write NAKed for its address reads none. The count is checked in the workload, overlap, reads and naks
  runs. It is left out where faults, resets or replays run, and a lockstep run, with two designs in its dut, only
  notes it.
- Besides the sign-off's bench, ``make sim`` (all twelve runs and the random start), ``make smoke``, ``make
  xcheck`` and ``make lockstep`` for the workload, overlap, reads, naks, faults and replay runs (0 differences)
  pass.

Not done or left open
---------------------

- ALLOC_STALLS never counts, as above.
- Mutant 2 stays equivalent only while CT_DEPTH is 24.
- Gate-level simulation was not run, since the build folder holds no netlist. The pointer-table count finds the
  register files by the instance names u_ptr_table.u_lower.u_macro and u_upper.u_macro, which the flat netlist
  keeps, as the sign-off's IR reports show.
- The full lockstep with its 140 random seeds was not run.
