Verification guide
==================

The top-level testbench ``bct_cluster_tb`` drives the cluster only through its
ports. Every program, topology and data word goes in on the sample stream, and
every result comes back on the result stream, so the bench sees the cluster as
a host and a result neighbour would. It names no signal inside the cluster,
so it runs unchanged on the synthesised and routed netlists.

How the bench works
-------------------

The bench is written in SystemVerilog and builds with Verilator
``--binary --timing``. Its files are:

====================  ===========================================================
File                  Contents
====================  ===========================================================
tb/bct_cluster_tb.sv  clock from ``+period_ns``, the cluster, the test selection
tb/bct_tb_pkg.sv      drivers, monitors, the program builder, reference
                      arithmetic and the test programs
``model/*.sv``        assembler, reference model and beamforming workload
====================  ===========================================================

The sample driver changes its inputs at the falling edge and offers one beat
at a time from a queue, with a per-test chance that ``smp_valid_i`` is high.
The result driver sets ``res_ready_i`` at the falling edge from a fixed pattern
or at random. The monitor samples both handshakes at the rising edge.

Every accepted sample beat goes to two places: the reference model
(``bct_ref_model``) and the bench's own view of the host, which mirrors L1,
follows the decoder's hunt and counts accepted and rejected headers. Every
result beat is compared with both. The bench's own expectation carries a care
mask, so that words which depend on timing (``mcycle`` values and L1 words
written within a few cycles of a reset) are judged against a range or not at
all, and the same mask applies to the model comparison.

A core program is built with labels and checks. A check stores a register to
the program's result region and records the value that it must hold, which the
bench computes with its own reference functions for integer, multiply,
complex and binary32 arithmetic. The program ends by writing a DRAIN
descriptor, so its results come back on the result stream. When several cores
run at once, they drain in core order: each core waits for a token on queue 3,
and passes it on only after a load from the cluster registers shows that its
own DRAIN write has been granted.

Besides the results, the monitor checks on every cycle:

* ``res_data_o`` is held and ``res_valid_o`` stays high until the beat moves;
* no beat arrives that was not expected, and none is missing at the end;
* ``smp_ready_o`` and ``res_valid_o`` are known once out of reset;
* from edge 3 of a reset, counting the first edge that samples ``rst_ni`` low
  as edge 0, to edge 2 after ``rst_ni`` is sampled high again, and for at
  least edges 3 and 4 of a short pulse, ``smp_ready_o`` and ``res_valid_o``
  are low.

Each run prints its phases with their cycle, and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the first error. A watchdog ends a run after 60,000
cycles, and every wait has its own limit.

Running it
----------

Sign-off builds and runs the bench once for each entry of ``bench.plusargs``
in design.json, from the project root, with ``+period_ns=1.25`` last::

    signoff run signoff/bct_cluster.toml --only design,bench

To run one test by hand, build as sign-off does and start the binary with
``+test=NAME`` and, optionally, ``+seed=N`` (default 1). The seed changes the
random operands, data and handshake patterns.

One plusarg gives a check a bad input on purpose, so that you can see it fail.
It is not in the sign-off list:

=======================  ==================================================
Plusarg                  Effect
=======================  ==================================================
``+no_fence``            leaves the ``fence`` out of core 0's program in
                         the second part of the ``banks`` run, which must
                         then report stale reads (run it as
                         ``+test=banks +no_fence``)
=======================  ==================================================

Runs
----

All twelve runs together take a few seconds of simulation. The ``queues``,
``banks`` and ``held`` runs have a second part in the same simulation, and
the patched bench gives ``held`` a third (section Patched bench). Each part
starts once a STATUS poll shows every core halted with no error bit set.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - The beamforming kernel (8 blocks of 16 subcarriers, 8 antennas,
       16 beams) with two sample buffers. The host sends the set-up, blocks 0
       and 1 with their flags, the START, and then filler DATA at full rate.
       Once the last result beat of block *k* has arrived, block *k* + 2 and
       its flag go next, ahead of further filler. At most one filler packet
       waits in the bench's queue, so a block never waits behind more than
       one. The result region is reused, so every drained beat is compared,
       as it arrives, with the expected beams of the workload package and
       with the model. ``smp_ready_o`` must stay high from the START to the
       last result beat, and the run prints ``FIGURE cmacs_per_cycle`` and
       ``FIGURE cycles`` for that window.
     - R1, R20, R22
   * - ``instructions``
     - Every RV32I and M operation on corner operands, immediates, upper
       immediates, ``x0``, branches taken and not taken with their shadows,
       jumps and the 10-bit PC, loads and stores of every width with sign
       extension and merges, CSRs (``mhartid``, ``minstret``, ``mcycle``, the
       stream reader registers), the late-result sequences of a load and a
       divide (load, overwrite of its destination, use, and the divide,
       ``fdiv`` and ``fsqrt`` twins), results that complete at a halt, a held
       START, and twenty-five halts: ``ecall``, ``ebreak`` and every error of
       the specification, each with its STATUS and its stores before and
       after.
       Then an illegal instruction on every core (error mask 0xFF), and the
       running mask read by core 0 while the other cores wait for its token.
       On core 5, a divide behind an ``addi`` must take no more issue cycles
       than an ``add`` in its place (five cycles between the ``mcycle``
       reads).
     - R2
   * - ``complex``
     - ``cmul`` and ``cmac`` at rounding ties of both signs, saturation of each
       half in both directions, exact limits, the pop bit on plain registers,
       chains of 24 dependent ``cmac`` issued back to back, 16 more that must
       take 17 to 19 cycles between two ``mcycle`` reads, and MUL between
       them on the shared multipliers.
     -
   * - ``divsqrt``
     - Every core of both quads at once: the specials of the specification
       (zeros, infinities, NaNs, subnormal inputs and results, overflow) and
       random operands, 96 operations against the bench's own binary32
       reference and the model.
     -
   * - ``queues``
     - One word a cycle from an injector through every hop back to a receiver,
       timed with ``mcycle``, in one ring of eight and in both rings of four,
       through every top slice on all four queues, by instruction relays and
       by forwarding, with words that toggle every data bit. A hop passes when
       24 back-to-back pops take at most 30 cycles. Every core then pushes six
       words on each of its four queues from write-back and from late load,
       divide and ``fdiv`` results, and only then pops what its neighbour
       pushed, which needs the sender's outbound slots as well as the
       receiver's entries; every core runs
       all four stream readers on closed queues, and each reader's count must
       read back as zero. Core 2 alone then times reader 1's first word by
       itself and behind readers 0, 2 and 3, which start just before it and
       never run out of room, and the second time may be at most three
       cycles longer. Then a load, a divide and an ``fdiv`` into a queue
       register while the next queue, any slice between and the sender's own
       outbound slots are full, with pushes behind them; pops in ID right
       behind the late pops of a store and a branch; the order of a forwarded
       push and its instruction's own push; one pop for a queue named twice;
       peek and pop; ``cmac`` into a queue register; readers with positive and
       negative strides and wrap, one beside link words on an open queue, and
       one whose pops are forwarded; two TOPOLOGY packets back to back, after
       which a sender must stall after twelve pushes through a slice (four
       entries each in the queue, the slice and its own outbound slots).

       In the second part, in one ring of eight, core 0's reader fills its
       queue 0 while that queue is closed, and core 0 pops and checks 16
       words. A TOPOLOGY then opens the queue, and core 7 sends 16 words
       through the slice to core 0, which pops them after a delay. Then the
       open queue takes words from its reader and its link at once: core 0
       starts a reader of 12 words, core 7 sends 12 after a delay, and
       core 0 sorts the 24 words by source. The first word must come from
       the link, because every entry was promised to it, and each source
       must arrive exactly once and in order. Last, 12 more link words must
       pass.
     - R3, R4, Q1, Q2, R19
   * - ``streams``
     - Result ready in the pattern 1,1,0,1,1, then random valid and ready over
       random DATA and DRAIN packets (including ones that wrap past beat
       1023), STATUS behind a long drain, a full descriptor queue that stops
       the sample stream, core DRAIN writes (one of count 0) behind DRAIN
       packets, a DRAIN of 1030 beats, and the cluster registers read by a
       core.
     - R8
   * - ``banks``
     - Eight cores walk the sixteen banks in the same order, loading and
       merging bytes into shared words, while the feeder writes and the drain
       reads at full rate; each core's own store, byte store and half-word
       store followed at once by a load of the same word; every word that the
       feeder wrote meanwhile. Two pointer chases, one through bank 0 and one
       through every bank, must take the same time within two cycles, timed
       up to the use of the last load. A
       store, a token released by the store's own load, and a load of the
       same word on the next core, around the ring. Then five cores store
       half-words to one word while a DATA packet arrives, which must take no
       more than 40 cycles. Last, eight cores load their own one-hot rows of
       bank 9 eight times each in the same cycles, and every load must
       return its own word.

       In the second part, core 0 stores six results to bank 0 at a stride
       of 16 words while cores 2 to 7 load and store to bank 0 back to back,
       then executes ``fence`` and pushes a token to core 1. Three variants
       run three rounds each, with new values in every round. In the first,
       core 1 loads the last and the first result after the token. In the
       second, core 1 writes a DRAIN of the last result's beat after the
       token. The third is the first with half-word and byte stores. Every
       load and the drained beat must show the new values.
     - R6 (at 16 banks), B1, B3, R20
   * - ``held``
     - A ring counter on every core; behind its START, a PROGRAM for a running
       core and a TOPOLOGY change. No payload beat of either may be taken
       before its condition holds, the counter must finish on the old ring,
       and a kernel on the new two rings must work. Then a ring counter on
       four cores, behind which a PROGRAM, a START and a DATA packet for a
       halted core must all be taken before the counter is half done.

       In the second part, core 1 blocks pushing into core 2's full queue,
       core 3 blocks on an empty queue, the other cores count, and core 2
       loads from 0x8000. STATUS polls must see every core running, then
       only core 2's error, and every core halted within 40 cycles of the
       first poll that shows the error. A TOPOLOGY must then be taken within
       300 cycles, no core may store after the halt, and core 2 keeps its
       error through a START of cores 4 to 7 until a START of core 2 alone,
       which runs. Rings through every hop of two rings of four and of one
       ring of eight must then carry fresh words. Last, every core pushes
       more than its receiver pops and halts by ``ebreak``, leaving words in
       queues, slices and outbound slots. A TOPOLOGY sent right behind that
       START must be taken, and the next ring of eight must see none of the
       old words.

       In the patched bench's third part, a START queued right behind a
       kernel that fails, whose mask names the failed core, must start its
       cores once the error's HALT has gone out (section Patched bench).
     - R5, R21, R51
   * - ``reset``
     - A reset of one cycle and one of two to eight cycles, at times that the
       seed picks, in mid-traffic (running cores, the feeder at full rate, a
       drain with random ready), with the port latencies checked, a header
       offered through the reset and taken in the first open cycle, then
       STATUS, queues disabled, a core error cleared, and L1 and IMEM kept.
       Then sixteen one-cycle resets cut divide loops on every core at 65
       successive cycles of a divide, and every core must divide correctly
       afterwards.
     - R7, R9
   * - ``malformed``
     - A bad sync word, a bad check, a nonzero zero field, unlisted types and
       every out-of-range field, each followed by its payload and a STATUS
       that checks the counts; a run of rejected headers counted once; valid
       packets at the range limits; no effect from a rejected PROGRAM or
       TOPOLOGY; the rejected count read by a core; a reset after 11 beats of
       a 33-beat DATA packet, with the rest of that packet discarded.
     - R9
   * - ``random``
     - Three rounds of random straight-line programs with short forward
       branches on all eight cores at once: integer, multiply, divide,
       complex, binary32, loads of every width from a shared table and from
       the core's own scratch words, and stores into them, on 21 registers.
       Every register and scratch word is drained and compared with the
       reference model. Each program starts with the same timed block of
       core-local work, and every core must take the same number of cycles
       for it as the core before, within two. Two seeds run.
     -

The counterexamples of the Protocol models guide (section Counterexamples) are
replayed as named above. B2 needs ``NUM_BANKS`` = 8, and the bench builds the
cluster only with its default of 16 banks, so it is not replayed.

Patched bench
-------------

The top is built and signed off from a patched copy of the frozen RTL,
bench and model (``build/src``, ``make src``), with the patches in
``patches/`` applied in order. The bench of that copy is the locked bench
with the bench parts of both patches.

The status topology patch makes the bench track
the ring in effect (argument bit 0 of a TOPOLOGY header, taken with the
packet's payload beat, cleared by a reset) and expects it in bit 16 of every
STATUS beat and of every core's STATUS read, the running-mask read of the
``instructions`` run and the register read of the ``streams`` run included.
Three runs gain a part:

=============  =================================================================
Run            New checks of bit 16
=============  =================================================================
``queues``     A STATUS packet directly behind a TOPOLOGY packet, from one ring
               to two and from two to one, taken in the cycle after the payload
               beat. Under each ring a STATUS beat, and a STATUS read by a core
               started after the TOPOLOGY packet.
``reset``      The STATUS beats after the start-up reset and after the existing
               reset under two rings. A STATUS beat and a core's read after the
               divide resets. Under two rings, ring counters on both rings with
               the feeder and the drain busy, then a reset of the cluster alone
               30 cycles after the START (the bench stops if either stream is
               idle then), a STATUS offered in the first open cycle after it,
               and a core's read after it, each expecting 0. A reset whose
               first low edge falls 0 to 5 edges after the sample port takes a
               TOPOLOGY payload that selects two rings, each followed by a
               STATUS that must report 0. A two-ring STATUS beat held at the
               result port (``res_ready_i`` low) through a reset, which must be
               lost, and the next STATUS, which must report 0.
``malformed``  Five rejected TOPOLOGY headers (bad sync word, bad check, nonzero
               zero field, length 0, length 2) with argument bit 0 = 1 under
               one ring, and five with bit 0 = 0 under two rings, each with its
               payload, a DATA packet and a STATUS that must show the ring
               unchanged. TOPOLOGY arguments 0xFFFE and 0xFFFF, which must give
               one ring and two rings.
=============  =================================================================

Each check prints the bits 31:16 that it compared and the ring it expected,
and the run prints how many ring checks it made (36 in all). On the 1.3 RTL
the first form of the patched bench failed in ``queues``, ``held`` and
``reset`` (34 errors, each a difference in bit 16 alone). On copies of the
patched RTL with bit 16 held at 1, and at 0, every new check that expects
the other value fails, so each was seen to fail once. The check that the
held beat is lost was seen to fail on a copy of the bench that lets the beat
move before the reset.

The START patch adds a third part to the ``held`` run. In each of 24 rounds
core *c* (the round modulo 8) runs *k* ``addi`` (the round modulo 12) and
then an illegal word, and a START of *c* at IMEM word 128 follows the
START of *c* at word 0 directly on the stream. From round 12 the second
START also names other cores, which are halted at that time (one round
names all eight). Every core of the second START runs a program at word
128 that stores a marker of the round at byte 0x400 + 4 *c* and halts with
``ecall``. The bench fills the eight marker words before each round,
expects the marker in every masked core's word and the fill in the others,
and checks the error bits of the STATUS beat that ends the round and the
whole STATUS word after the last round. Each round prints a line, and the
part prints how many rounds failed. On the design without the decoder's
START hold (the frozen decoder) the part fails in all 24 rounds, each on a
marker word that kept its fill, and nothing else in the bench fails; that
design also reports every core halted with no error, so the marker words
alone tell the two apart. ``make check-bench-unmended`` runs that case
(guide Own checks). The part adds about 3,000 cycles to the run.

The part does not cover an error with loads, divides or credits
outstanding, two cores that fail together, a packet between the two
STARTs, or a second START that leaves the failing core out. Its bench
drains the markers after the STATUS polls show every core halted, and the
store of the marker reaches L1 about 60 cycles before that drain.

A weakness of the locked bench was seen while the new reset case was
written: the existing mid-traffic reset of the ``reset`` run (30 to 200
cycles after the first result beat) can fall after both streams have gone
idle, so that case does not always reset in mid-traffic. The new case checks
that both streams are busy at its reset. The locked bench is left as it is.

Mutants
-------

The mutant check of sign-off runs all twelve runs against each mutant of its
draw, 30 over all modules and 20 more in control logic at each level. These
tests were written for mutants that had survived:

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Mutant
     - Run
     - Test
   * - Stream request of bank 15's arbiter stuck at 1, so a core is granted
       only once its request has aged
     - ``banks``
     - The pointer chase through every bank is timed up to an instruction
       that uses the last load, which reads bank 15. The phantom stream
       request adds about eight cycles.
   * - Round-robin blocking of core 3 at bank 9 lost, so core 3 can be
       granted in the same cycle as another core
     - ``banks``
     - Eight cores load their own one-hot rows of bank 9 at once. A double
       grant merges the two rows, and both loads return the wrong word.
   * - Divide flag of EX1 stuck at 1 in core 5's stall logic, so a divide
       waits behind any instruction
     - ``instructions``
     - ``mcycle`` deltas on core 5 over the same sequence with a divide and
       with an ``add``.
   * - Divider's end of division taken without its running flag, so a divider
       whose step count was left at its last step by a reset reports a
       result for ever
     - ``reset``
     - Resets cut divide loops at every cycle of a divide. A core whose
       divider is stuck never issues its next divide, and its drain is missing.
   * - Bit 1 of the stream readers' round-robin pointer (``reader_turn_q``)
       stuck at 1 after each load, so the search starts at reader 2 or 3 and
       reader 1 waits while any other reader has room (mutant 13 of the
       partition)
     - ``queues``
     - Reader 1's first word is timed alone and behind readers 0, 2 and 3.
       The specification (section Stream readers) bounds the wait to one
       load of each other reader, so the second time may be at most three
       cycles longer. The design takes the same time both ways, and the
       mutant eight cycles more.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the current draw change nothing that the ports can show, and
each is proved equal to the design instead. The mutated copy is kept as a
patch in ``scripts/mutants``, whose header names the proof. To rerun both
proofs, use::

    make mutant-proofs

Each proof applies its patch to a copy of the RTL in ``build/mutants`` and
passes only when the mutant is proved equal. No answer, a time-out or a run
that cannot start fails.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mutant
     - Proof
     - Result
   * - Bit 0 of ``count_q`` stuck at 0 in ``count_q >= 3'd2``, which offers
       the next word of a queue while EX1 pops its head (partition, mutant
       19, queue 2)
     - Equivalence checker on ``bct_core_inqueue``, the netlist of each copy
       against the RTL of the other, registers free. The patched module
       replaces all four queues, which the proof covers as well.
     - Equal both ways, in about 2 s
   * - Region reset taken out of the reset and clear condition of the promise
       count (``unpromised_q``) and credit register of the slice from core 7,
       queue 0 (top, mutant 17)
     - SymbiYosys, k-induction of depth 4, on a miter that holds ``bct_qlink``
       and core 7's outbound buffer of queue 0 twice, design beside mutant
     - Proved by induction, in about 80 s

The slice mutant keeps its promise count and credit register through a
reset, so the slice can promise a different number of entries until the next
topology write clears it. Its credits reach only core 7's outbound buffer of
queue 0. That queue is disabled from core 7's reset on, so it holds no word to
send, and the topology write that enables it again clears the slice and the
buffer's credits at the same edge.

The miter compares every output of both copies from the cycle after core 7's
first reset edge, with data compared where it is valid. Both copies power up
in any state. Lemmas in the same run state where the copies may differ, so
that the claim is inductive. The environment of the miter is taken from the
RTL around the link, as follows:

* The region reset lasts two edges or more, as the reset pipeline makes it.
* Core 7's reset register follows the region reset by one edge, and its QCFG
  write is registered once from the topology write of the decoder, as in
  ``bct_complex``.
* The pipeline allocates and fills an outbound slot only of an enabled queue.

Every other input is free, including the links from core 3 and core 7's other
queues, the credits of cores 0 and 4, the topology writes and the ring
selection.

The mutant of the stream reader CSR write strobe without its address compare
(``0x7C``) is now proved equivalent by sign-off's own proof, and the check
replaces it in the draw.

Bad inputs
~~~~~~~~~~

To see both proofs fail, run them on close relatives of the survivors that do
change the outputs::

    make mutant-proofs-bad

The target passes only when each proof finds its difference.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Bit 1 of ``count_q`` stuck at 0 in the same comparison, so a queue
       with two or three words counts as holding fewer than two
     - Not equivalent both ways, at ``available_o``
   * - Topology clear taken out of the same condition of the slice, so
       promises of the old ring survive a topology write
     - The proof fails, PDR finding the promise counts apart at step 6. The
       claim alone, without its lemmas, then fails at step 8, where core 7's
       link output and free slot count differ.

Results
~~~~~~~

Both levels were run with ``signoff run ... --only bench,coverage,mutants``
before and after the ``queues`` part above. All twelve runs passed at both
levels.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 14 26

   * - Level
     - Bench
     - Mutants, all
     - Control
     - Coverage
     - Survivors
   * - Partition, before
     - not run
     - 28 of 30 (93.3%)
     - 20 of 20
     - not run
     - 13 and 19
   * - Partition, after
     - 12 of 12
     - 29 of 30 (96.7%)
     - 20 of 20
     - lines 99.7%, branches 99.3%
     - 19, proved
   * - Top, before
     - not run
     - 29 of 30 (96.7%)
     - 20 of 20
     - not run
     - 17
   * - Top, after
     - 12 of 12
     - 29 of 30 (96.7%)
     - 20 of 20
     - lines 99.9%, branches 99.3%
     - 17, proved

What stays unshown
~~~~~~~~~~~~~~~~~~

* Sign-off still counts mutants 17 and 19 as survivors, because its own proof
  does not settle them within its limit, so the figures above do not change
  with the proofs.
* The environment of the slice miter is transcribed from the RTL of the reset
  pipeline, the decoder and ``bct_complex``, and is not proved in the same
  run. The ``reset`` run checks at the ports that a reset leaves every queue
  disabled.
* Only the default draw is answered. Another draw (``--seed``) gives other
  mutants.
* With the clock gates of release 1.1, sign-off's own proof settles the
  partition's mutant 23 (the stream readers' address test stuck at 1) as
  equivalent on a quiet machine, and leaves it a survivor when its time runs
  out on a loaded one (28 of 30, 93.3%, in the recorded run of the run
  record *Power and area recovery*). The decoder lets a CSR instruction
  write only a writable CSR, and the readers' are the only writable ones,
  so no write can tell. A proof of the project's own at the partition's
  level gave no answer within its 600 s and is not kept.

Known limits
------------

A STATUS packet sent ahead of a TOPOLOGY packet while the drain still serves
earlier descriptors samples the ring and the counts when the drain reserves
room for it (specification, section Decoder), which the bench and the model,
predicting beats in stream order, do not follow. The bench therefore leaves
the stream idle until each STATUS beat arrives, and that case is not run
(design review, row R46).

The credit counts of the internal queue links are not checked directly,
because the bench may not reach inside the design, and a credit error shows
only as a lost, repeated or reordered word or as a hang in the runs that pass
words through the queues.

Open items
----------

A run that fails on a fault of the design, or of the reference model, is listed
with its cause in the project's list of open items, and stays in the bench
until the fault is fixed.
