Lechwe-BCT specification
========================

Lechwe-BCT is an uplink baseband compute cluster. Eight core complexes share
sixteen word-interleaved SRAM banks through a crossbar, and two 128-bit
valid/ready streams feed and drain the banks. One clock, ``clk_i``, runs the
whole cluster at 800 MHz (1.25 ns) in ASAP7. The cluster is built as two
levels: the partition ``bct_complex``, placed eight times, and the top
``bct_cluster``, which holds the crossbar, the stream ports, the shared units
and all 24 SRAM macros.

This document is the specification. It states every rule that the RTL, the
testbench and the reference model follow. The ports and registers of both
levels are tabulated in the interface guide, and the
physical plan is in the floorplan guide. The design follows
the cluster organisation of the paper *A 410 GFLOP/s, 64 RISC-V Cores,
204.8 GBps Shared-Memory Cluster ... with Systolic Execution Support for
Efficient B5G/6G AI-Enhanced O-RAN* (section Architecture): cores that share word-interleaved banks through a
crossbar with a fixed load latency, complex arithmetic in the core's pipeline,
and queues between neighbouring cores.

Sizes
-----

========================  ==========================================
Item                      Value
========================  ==========================================
Cores                     8, in two quads (cores 0 to 3, 4 to 7)
Shared L1                 ``NUM_BANKS`` = 16 banks of 256 x 32 bits (16 KiB)
Accepted bank counts      8 or 16 (powers of two)
Instruction memory        one 256 x 32 SRAM per core, at the top
SRAM macros               24 ``fakeram7_256x32``, each behind ``bct_sram_256x32``
Streams                   128-bit sample input, 128-bit result output
Divide/square-root units  2, one per quad
Queues                    4 inbound queues of 4 entries of 32 bits per core
Clock                     ``clk_i``, 1.25 ns in mode ``func``, 10 ns in ``shift``
========================  ==========================================

Operation
---------

A host reaches the cluster only through the sample stream. Every transfer on
the stream is a packet: one header beat, then the payload beats that the header
announces. Program packets write instruction memories, topology packets set the
queue chain, data packets write the shared L1, and start packets release cores.
A core computes from L1, passes words to its neighbours through the queues, and
writes its results to L1. A core then writes a drain descriptor to a cluster
register, and the drain reads the described words from L1 onto the result
stream, four words per beat.

A typical session is: program packets for every core, one topology packet, data
packets with weights and samples, one start packet, and then further data
packets while the cores run. The host must never send a topology or program
packet that waits for a core which itself waits for data behind that packet.

Sample buffers
~~~~~~~~~~~~~~

At full rate the feeder writes four words a cycle, about ten times as fast as
a kernel reads samples, and ``smp_ready_o`` gives no flow control for data
that a kernel has not read yet. A program that reads streamed samples must
therefore keep two sample buffers in L1, each with a flag word, and the host
and the program hand them over as follows:

* The host writes a block of samples only into a buffer that no core reads,
  and then sets that buffer's flag with a DATA packet of its own. DATA beats
  are written in stream order, so the samples are in L1 before the flag.
* Before its stream readers start on a block, the program loads the flag of
  that block's buffer until it shows the block's number.
* The host writes a buffer again only after the last result beat of the block
  that was read from it has arrived on the result stream, because a core has
  read every sample of a block before that block's last result can be
  drained.

While the host waits, it may keep the feeder busy with DATA packets to beats
that no core reads. The beamforming workload of the reference model
(``bct_kernels_pkg``) uses two buffers of 16 subcarriers in this way.

Packets
-------

A beat has four 32-bit words: word 0 is bits 31:0, word 3 is bits 127:96.

Header beat:

=====  ========  ==========================================================
Word   Bits      Field
=====  ========  ==========================================================
0      31:0      sync word, ``32'h4C42_4354``
1      3:0       type
1      7:4       zero
1      15:8      core mask (bit *c* selects core *c*)
1      31:16     payload length in beats
2      15:0      address
2      31:16     argument
3      31:0      check: word 1 XOR word 2 XOR ``32'hA5A5_A5A5``
=====  ========  ==========================================================

=====  ==========  =======  ===================================================
Type   Name        Payload  Meaning
=====  ==========  =======  ===================================================
1      DATA        length   beats for L1, starting at beat index *address*
2      PROGRAM     length   instructions for the IMEMs of the masked cores
3      TOPOLOGY    1        queue enables and forwarding for every core
4      START       0        release the masked cores at word address *address*
5      DRAIN       0        read *length* beats of L1 from beat index *address*
6      STATUS      0        send one status beat on the result stream
=====  ==========  =======  ===================================================

A header is rejected when the sync word or the check does not match, when word
1 bits 7:4 are not zero, when the type is not listed, or when the fields are out
of range:

* DATA and DRAIN: length 0, or address 1024 or above (bits 15:10 not zero).
* PROGRAM: length 0, mask 0, or address + 4 x length above 256.
* TOPOLOGY: length other than 1.
* START: length other than 0, mask 0, or address 256 or above.
* STATUS: length other than 0.

L1 beat index *b* names the 16 bytes at byte address 16 *b*, that is the four
words 4 *b* to 4 *b* + 3. DATA and DRAIN wrap from beat 1023 to beat 0, so a
circular region may cross the end of L1. The argument field is ignored except
for TOPOLOGY.

A PROGRAM payload beat holds four instructions, word 0 at the lowest address.
Beat *k* writes IMEM words *address* + 4 *k* to *address* + 4 *k* + 3 of every
masked core. Program loading accepts one beat every four cycles, because each
IMEM takes one word a cycle.

The TOPOLOGY argument bit 0 selects the ring: 0 makes one ring of eight
(0 to 7 and back to 0), 1 makes two rings of four (0 to 3 and back to 0, 4 to 7
and back to 4). Argument bits 15:1 are ignored, and a rejected TOPOLOGY
header changes nothing. Its payload byte *c* (bits 8 *c* + 7 : 8 *c*) configures core
*c*: bits 3:0 enable queues 0 to 3, and bits 7:4 enable forwarding on queues 0
to 3. Payload byte 8 + *c*, bits 3:0, close the inbound links of core *c*'s
queues 0 to 3, and its bits 7:4 are ignored. A closed queue issues no
credits to its link, so its stream reader can use all four entries. A queue
fed by its stream reader must be closed, because an open queue promises every
free entry to its link, and its reader then waits until link words have used
up those promises.

STATUS sends one result beat. Word 0 holds the running mask (bits 7:0), the
error mask (bits 15:8) and the ring selection (bit 16: 1 for two rings of
four, 0 for one ring of eight), word 1 the count of rejected headers, word 2
the count of accepted headers, and word 3 the constant ``32'h5354_4154``.
Bits 31:17 of word 0 are 0. Bit 16 was added in release 1.5, and releases
1.3 and earlier return 0 there whatever the ring. Both counts
saturate at ``32'hFFFF_FFFF`` and clear at reset. The beat is sent in order
with the drain descriptors, after every beat described before it.

Decoder
~~~~~~~

After a reset, and after a rejected header, the decoder hunts: it reads every
beat as a header, discards it if it is not a valid header, and counts only the
first rejected header of each hunt. A valid header ends the hunt. After the
last payload beat of a packet the next beat must be a header. A reset of the
cluster alone can therefore arrive while the host is in the middle of a packet,
and the rest of that packet is discarded.

Some packets are held. While a packet is held, ``smp_ready_o`` is low and the
packet takes effect as soon as its condition holds:

* TOPOLOGY waits until, for eight consecutive cycles that follow the last
  START or TOPOLOGY write, every core is halted (``sts_running_o`` low). It
  then writes every core's queue configuration and the ring selection in one
  cycle, which clears every inbound queue, every outbound buffer, every slice
  and every credit count at one rising edge, whatever they hold. Words left
  over from the last kernel, or stranded by an error, are discarded, and
  every queue and slice then issues its credits afresh.
* PROGRAM waits until every masked core is halted.
* START waits until every masked core is halted, and while the HALT of an
  error that the decoder has seen is still to go out, so that it never
  starts a core ahead of that HALT. It clears their error status and starts
  them.
* DRAIN and STATUS wait for a free slot in the drain's descriptor queue.

DATA is never held, but its beats can wait for their bank writes like any
other feeder beat.

A PROGRAM or TOPOLOGY header stops the stream right behind it, so no payload
beat is taken while the packet waits. START, DRAIN and STATUS wait inside the
decoder, and the stream stops only once the feeder's eight-entry buffer is
full, so a START to halted cores costs the stream no cycles. For eight cycles
after a START, and after a reset, every hold condition counts as not met,
because a core's running flag rises a few cycles after its START. A DRAIN
packet reads L1 after every DATA packet sent before it on the stream has been
written, and the order of a DRAIN and a later DATA packet to the same beats is
free. A DRAIN packet longer than 1024 beats is queued as several descriptors of at most 1024
beats, each from the same first beat. The first rejected beat of the hunt that
follows a reset is counted, so a reset in mid-packet adds one to the rejected
count. The accepted count includes DATA headers, and a STATUS beat counts its
own header. A header is counted when the feeder takes it in, before it acts.
A STATUS beat samples its values when the drain reserves room for it, so it
can count headers taken in behind it, a held START among them, whose effects
have not happened.

The ring selection in bit 16 of a STATUS beat and of the STATUS register is
the register that the queue links between the quads use (``two_rings_q`` in
``bct_qlink``), never the decoder's copy, so it reads what the slices route
by. It takes a TOPOLOGY packet's selection at the second rising edge after
the edge at which the decoder takes the packet's payload beat (the sample
port takes that beat two edges earlier), the edge at which the partitions
apply their queue configuration. A STATUS header right behind the TOPOLOGY
packet is taken by the decoder at the next edge at the earliest, which also
registers its descriptor. The descriptor's slot is written at the edge after
and the descriptor is loaded at the one after that, so the beat reserves room
in the drain one cycle after the new selection is in effect, and always
reports it. A STATUS packet sent ahead of a TOPOLOGY packet samples when the
drain reserves room for it too, which is later than the TOPOLOGY packet when
earlier descriptors are still being served, so it can report the new
selection (and the counts as they are then). A reset of the cluster clears
the selection to one ring of eight with the queue links' other registers,
and no STATUS beat leaves and no core runs while the cluster is in reset.

Feeder
~~~~~~

The feeder writes one payload beat to four adjacent banks (banks 4 *j* to
4 *j* + 3 with *j* = *b* mod (``NUM_BANKS`` / 4), row *b* / (``NUM_BANKS`` / 4))
and holds the beat until all four words are written. Its buffer holds eight
beats, so a bank cycle lost to an aged core request is absorbed and won back
at the next header beat, which needs no bank. Its input register, its
skid buffer and its registered ``smp_ready_o`` reserve room for every beat that
can be in flight, so no beat that was accepted is lost. With ``NUM_BANKS`` = 16
the feeder accepts one beat every cycle unless a held packet or the drain
stops it.

Result stream and drain
~~~~~~~~~~~~~~~~~~~~~~~

The drain keeps a queue of four descriptors. A slot frees when the last read
of its descriptor is granted, not when the beat leaves the pins. A descriptor comes from a core's
write to the DRAIN register, from a DRAIN packet, or from a STATUS packet, and
the drain serves them in arrival order. For each beat it reads four adjacent
banks as the feeder writes them, collects the four words, and sends them as one
result beat. It issues a read only when its skid FIFO has room for every read
in flight.

``res_ready_i`` acts in the cycle in which it arrives. The result port is a
two-entry buffer whose head drives ``res_data_o`` and ``res_valid_o``
from registers. A beat moves on every rising edge at which both
``res_valid_o`` and ``res_ready_i`` are high, and every beat is sent exactly
once, in order. ``res_data_o`` is held while ``res_valid_o`` is high and the
beat has not moved.

Cores
-----

Each core is an in-order, single-issue RV32IM pipeline with six stages: IF1
(the PC register drives the IMEM address), IF2 (IMEM data into the
instruction register), ID (decode, register read, scoreboard), EX1, EX2 and
WB. Branches and jumps resolve in EX1, and a taken branch or jump costs three
cycles more than a branch that is not taken. There is no branch prediction.

A halted core fetches nothing. A START releases it at the given IMEM word
address (the PC is that address times four). The PC has 10 bits: jump targets
use their bits 9:0, and a target whose bits 1:0 are not zero halts the core
with an error. ``auipc``, ``jal`` and ``jalr`` use the 10-bit PC, zero-extended,
and the link is the next PC in 10 bits (a jump at 0x3FC links 0x000).

Instruction set
~~~~~~~~~~~~~~~

The core executes RV32I and the M extension, the CSR instructions of Zicsr for
the CSRs listed below, and the custom instructions below. ``fence.i``
executes as a no-op, and ``fence`` waits as described under Memory ordering. ``ecall`` and ``ebreak`` halt the core without an
error. Every other encoding is illegal and halts the core with an error. ``jalr`` clears bit 0 of its target
before the alignment check.

A halt takes effect in order: every older instruction completes, the halting
instruction and every younger one have no effect (a faulting instruction pops
no queue), and the core then waits for its outstanding loads and divide or
square-root results and for all eight request credits to return before
``sts_running_o`` goes low. Words in its outbound buffer do not hold
``sts_running_o`` high. They leave as credits arrive, or the next TOPOLOGY
discards them. ``sts_error_o`` stays high until the next START of that core or
the next reset.

An error halts every core. When a core halts with an error, the decoder sends
HALT to every core, and it reaches them about five cycles after the failing
instruction. A core that receives HALT stops as if its instruction in ID were
an ``ebreak``: the instruction in EX1 completes, the instruction in ID and
every younger one have no effect, and an instruction that waits in ID for a
queue word or an outbound slot is cancelled. Its stream readers' counts clear.
Only the failing core's error bit is set. A halted core ignores HALT. A START
that the decoder takes after it has seen the error goes out after the HALT,
so the cores that it starts run. A START that the decoder writes before the
error reaches it starts its cores, and the HALT then halts those that still
run. The neighbours of a failed core would otherwise wait for ever on its
queues, and a held TOPOLOGY could never act.

Custom instructions use the custom-0 opcode ``0001011`` in the R-type format:

=======  ======  ==========  =======================================
funct7   funct3  Mnemonic    Result
=======  ======  ==========  =======================================
000000p  000     ``cmul``    rs1 x rs2
000000p  001     ``cmac``    rd + rs1 x rs2
000000p  010     ``fdiv``    rs1 / rs2, binary32
000000p  011     ``fsqrt``   square root of rs1, binary32; rs2 must be x0
=======  ======  ==========  =======================================

Bit *p* (instruction bit 25) applies when a source is an enabled queue register:
0 reads the queue's head without removing it, 1 pops it. Any other funct7 is
illegal.

Complex arithmetic
~~~~~~~~~~~~~~~~~~

A complex word holds a Q1.15 real half in bits 15:0 and an imaginary half in
bits 31:16, both two's complement. With *a* = rs1, *b* = rs2 and *c* = rd
before the instruction (0 for ``cmul``), each half is computed exactly and then
rounded once::

    P_re = a_re * b_re - a_im * b_im          (exact, Q2.30)
    P_im = a_re * b_im + a_im * b_re
    S    = P + (c << 15)                      (cmac only)
    R    = floor((S + 2^14) / 2^15)           (round half up at bit 15)
    out  = min(max(R, -32768), 32767)         (saturate each half)

``cmac`` reads rd as a third source. When rd is an enabled queue register the
accumulator reads as zero and the result is pushed. A ``cmac`` can issue in the
cycle after a ``cmac`` that writes its accumulator.

MUL, MULH, MULHSU and MULHU use the same four multipliers on the 16-bit halves
of their operands and give the RISC-V results. DIV, DIVU, REM and REMU use an
iterative divider of the core and give the RISC-V results, including division
by zero (quotient all ones, remainder the dividend) and overflow.

Scoreboard
~~~~~~~~~~

Loads, DIV/DIVU/REM/REMU, ``fdiv`` and ``fsqrt`` return their result later than
EX2. Issue does not wait for them. The scoreboard stalls an instruction in ID
while any of its sources, or its destination, waits for such a result, so a
late result never overwrites a younger write. Load results return in request
order through a second register-file write port. ``x0`` is never written.

Queues
------

Each core has four inbound queues of four entries. When queue *q* is enabled,
register ``x(28+q)`` is the queue:

* A read of the register pops the queue's head and stalls while the queue is
  empty. For ``cmul``, ``cmac``, ``fdiv`` and ``fsqrt``, bit *p* chooses pop or
  peek. An instruction that names one queue in several sources pops it once.
* A write of the register pushes the result to queue *q* of the next core
  instead of writing the register file. The instruction takes a slot of the
  outbound buffer at issue and stalls in ID without one, so a load or divide
  result that returns later always finds room.
* With forwarding enabled on queue *q*, every pop also pushes the popped word
  to queue *q* of the next core, and the popping instruction waits in ID for
  an outbound slot for it as well.

Pushes from one core to queue *q* of the next core arrive in program order. A
forwarded push is ordered at its popping instruction, ahead of that
instruction's own push.

When a queue is disabled, ``x(28+q)`` is an ordinary register. The
scoreboard works on register numbers, so a read of a queue register also waits
while a load or divide result for that register is pending.

Links
~~~~~

Queue *q* of core *c* sends on ``qnext_valid_o[q]`` and ``qnext_data_o[32q+31:32q]``
and receives ``qnext_credit_i[q]``. The receiving queue, or a top slice, issues
one credit pulse for each entry that it has free and has not yet promised. A
sender may send one word for each credit it has received. Neither end holds
credits at reset. A queue whose stream reader has a nonzero count issues no new
credits to its link, and its reader uses only entries that are free and not
promised. Words arriving on ``qprev_*`` are written into the queue entries
directly.

A hop's credit loop is four cycles. A queue that pops an entry in cycle *t*
may issue the credit for it in cycle *t* (its credit register is set at edge
*t* + 1), the sender's port register holds it in the next cycle, the sender
may send in that same cycle, and the word is in the receiving entry at edge
*t* + 4. Four entries therefore carry one word per cycle. Each core's outbound
buffer holds four slots per queue and the link credits of that queue. An
instruction that pushes takes a slot at issue, so a late result always finds
room and the instruction pipeline stays outside the hop's loop. A slot is
sent as soon as it is filled and a credit is there, a result in WB in that
same cycle. A sender can therefore run ahead of a stopped receiver by the
receiver's four entries, a slice's four where a slice lies between, and its
own four slots, before an instruction that pushes stalls.

Instructions pop as they leave ID. Loads, stores, branches and ``jalr``, which
can still fault in EX1, pop one cycle later, so a queue read by them reaches at
most four words in five cycles. A pop in ID waits one cycle behind such a late
pop of the same queue.

A queue or slice issues its first credit on the fourth rising edge after its
region leaves reset, so that its sender is out of reset when the credit
arrives. A disabled queue issues no credits and ignores ``qprev_valid_i``.

Links 0 to 1, 1 to 2, 2 to 3, 4 to 5, 5 to 6 and 6 to 7 are wires between
partitions. Cores 3 and 7 send into two four-entry slices in ``bct_qlink``:
the slice from core 3 delivers to core 4 in a ring of eight and to core 0 in
two rings of four, and the slice from core 7 delivers to core 0 and to core 4
respectively. Every hop carries one word per cycle.

Stream readers
~~~~~~~~~~~~~~

Each queue has a stream reader, set by three CSRs:

======  ==========  =====================================================
CSR     Name        Meaning
======  ==========  =====================================================
0x7C0   SR0_BASE    byte address of the next word (bits 13:2 used)
0x7C1   SR0_STRIDE  signed step in bytes (bits 13:2 used)
0x7C2   SR0_COUNT   write: words to load, starting now; read: words left
======  ==========  =====================================================

Queues 1 to 3 use 0x7C4 to 0x7C6, 0x7C8 to 0x7CA and 0x7CC to 0x7CE. The
reader issues word loads from L1 (addresses wrap within 16 KiB) on the core's
own load port, only in cycles that the core's own load or store does not use
and only while the core holds at least two credits, and pushes each response
into its queue in order. Readers that have words left and a free entry take
these load slots in turn, starting after the reader that loaded last, so such
a reader waits behind at most one load of each other reader. A link word and
a reader word that arrive in one cycle enter the queue in that order. BASE
advances by STRIDE with every load issued. Writing COUNT while a reader runs
restarts it. COUNT has 32 bits.
BASE and STRIDE reset to zero, and STRIDE reads back sign-extended. A
halt clears every reader's count, and loads already issued still complete.
A reader whose queue is disabled may load up to four words that are never
read, so its COUNT and BASE are then free.

Other CSRs: ``mhartid`` (0xF14) reads ``core_id_i``; ``mcycle`` (0xB00) and
``minstret`` (0xB02) count cycles and retired instructions since the core's
last START (``mcycle`` stops while the core is halted, and ``minstret``
counts instructions that complete). All are read-only apart from the stream
reader CSRs. A write to a read-only or unlisted CSR is illegal.

Memory map
----------

Addresses are byte addresses. A load or store whose address is not in this
table, or is not aligned to its size, halts the core with an error before it
is issued.

================  =================  ========================================
Range             Contents           Access
================  =================  ========================================
0x0000 - 0x3FFF   shared L1          byte, half-word and word
0x4000 - 0x400F   cluster registers  word only
================  =================  ========================================

A byte or half-word access to a cluster register halts the core with an error.
A taken branch whose target has bit 1 set halts the core with an error, as a
jump does. Registers keep their values across a START, and ``minstret`` read by
the first instruction after a START is 0 and ``mcycle`` reads 3.

Bank is address bits 5:2 and row is bits 13:6. With 8 banks, bank is bits 4:2
and row bits 12:5, and bit 13 is ignored, so 0x2000 to 0x3FFF alias the lower
half.

Cluster registers:

=======  ===========  ======  ================================================
Address  Name         Access  Meaning
=======  ===========  ======  ================================================
0x4000   DRAIN        W       bits 9:0 first beat, bits 26:16 beat count
                              (0 does nothing, and a count above 1024 drains
                              that many beats, wrapping at beat 1023); queues
                              a descriptor. Other bits are ignored.
0x4000   DRAIN        R       free descriptor slots (0 to 4)
0x4004   STATUS       R       running mask (7:0), error mask (15:8), ring
                              selection (16), as word 0 of a STATUS beat
0x4008   DRAIN_DONE   R       result beats sent since reset, modulo 2^32
0x400C   REJECTS      R       rejected header count
=======  ===========  ======  ================================================

A write to DRAIN while the descriptor queue is full waits at the head of the
core's request FIFO until a slot frees. Writes to read-only registers are
ignored. Cluster register accesses travel the same request path as L1 accesses
and answer with the same latency.

Memory ordering
~~~~~~~~~~~~~~~

One core's loads and stores reach L1 in program order, because its request
FIFO is served in order. Between cores there is no order: a store can wait
tens of cycles at the head of its FIFO while other cores hold its bank, and a
queue word reaches the next core in a few cycles. A store therefore does not
give its core a completion, and a program must not announce results with a
queue word or a DRAIN write alone.

``fence`` waits in ID until every store that its core issued before it,
writes to cluster registers included, has left its request FIFO, that is
until the request credits of those stores are back. A word of L1 read by any
requester granted after that sees the store. A sub-word store is merged in
the cycle after its grant while its bank stays locked, so it needs no more.
The stream readers' loads are not waited for, and the readers keep issuing.
Put a ``fence`` between the stores of a result and the queue push, token or
DRAIN write of another core that announces it. A core that writes DRAIN for
its own stores needs no fence, because the write follows the stores through
the same FIFO.

Load path
---------

A request takes exactly six cycles from the core's request register to its
load data register when no other requester wins its bank:

=====  =======================================  ===================
Edge   Register                                 Place
=====  =======================================  ===================
E0     core request register                    partition port
E1     request slice                            top, by partition
E2     per-core request FIFO (8 entries)        bank array
E3     SRAM address and data                    bank
E4     response register (after 16:1 mux)       bank array
E5     response slice                           top, by partition
E6     core load data register                  partition port
=====  =======================================  ===================

Requests flow on credits. A core holds eight credits after reset, spends one for
every request, and gets one back on ``lsu_req_credit_i`` for every request that
leaves its FIFO. The credit returns through a register at the bank array and
the response slice, so the loop from a request to its credit is six cycles
against eight credits, and a core can issue one request every cycle. Stores
and cluster register writes return no response. A DRAIN write with count 0 is
granted and queues nothing.

Bank arbitration
~~~~~~~~~~~~~~~~

Every bank arbitrates and grants in one cycle among the heads of the eight core
FIFOs, the feeder and the drain. A granted request leaves its FIFO in that
cycle, and a load's data returns at E4 after every grant. The rules:

1. A bank that is writing back a sub-word store is granted to nobody.
2. A feeder or drain beat that has waited eight cycles or more for its lanes
   wins over every core. Otherwise a core request that has waited eight
   cycles or more at its FIFO head wins over the streams, and several such
   requests are taken round-robin. Without the first part, cores with aged
   requests could hold a bank against a stream for ever.
3. Otherwise the feeder and the drain win over the cores, and the feeder wins
   over the drain. The drain then falls one cycle behind the feeder's bank
   group and does not meet it again while both run, because both advance one
   group a beat. Alternating the two instead would cost the feeder a bank
   cycle at every clash, and a feeder at full rate can never win it back.
4. Otherwise the cores are served round-robin, starting after the core served
   last at that bank.

The cluster registers form one more target with its own one-cycle arbiter over
the eight cores.

Access ordering
~~~~~~~~~~~~~~~

Each core's requests are granted in its program order. Requests of different
cores to one bank take effect in grant order, and a core load granted after a
write to its word returns the written data. A sub-word store reads its word at
E3 and writes the merged word in the next cycle, and no other request reaches
that bank in between. A feeder write and a core store to one word take effect
in grant order, and the later one stays.

Divide and square root
----------------------

Each quad shares one ``bct_divsqrt``. A core sends at most one request and
waits in ID before a second one until the first result returns. The top holds
one pending request per core and serves the quad round-robin. Results are
binary32 with round to nearest even:

* A subnormal input is read as zero of its sign. A result whose magnitude,
  rounded to 24 significant bits with an unbounded exponent, is below
  2^-126 is zero of its sign.
* x / 0 is an infinity with the XOR of the signs, for finite nonzero x.
  0 / 0, inf / inf, and the square root of a number below zero are NaN.
  sqrt(-0) is -0.
* Every NaN result is ``32'h7FC0_0000``. An input NaN gives that NaN.
* Overflow gives an infinity of the result's sign.

No flags are kept.

Clocks, reset and test
----------------------

There is one clock, ``clk_i``. Each core gates its pipeline with one
``bct_clock_gate`` and each group of four banks (banks 4 *g* to 4 *g* + 3) has
one. The queues, the fetch response and the load response stay on the free
clock. Each of these gates is open while its region is in reset and while
``scan_en_i`` is high.

Below these, synthesis gates the clock of every group of 8 to 32 register
bits that share a load enable, with one clock gate cell for each group
(``ICGx4`` from synthesis, resized by the layout). Such groups are
register-file words, queue, FIFO and buffer entries, CSRs and divide
operands: 3,178 of the partition's 3,919 flops behind 124 gates, and 7,826 of
the top's 10,710 behind 314. A gated register loads at exactly the edges at
which the RTL loads it, which the equivalence check proves. Its gate is open
in reset only where the register has a reset, and a register without one
holds its value. The gate's test enable is tied to ``scan_en_i``, so every
gate is open while the chains shift. Pipeline stage registers, the bank merge
registers and the crossbar's slice registers load at every edge and stay
ungated.

The clock tree is built to these budgets, measured on the flat design at SS
and FF:

=============================================  =========
Pair                                           Budget
=============================================  =========
any two sequential sinks, SRAMs included       100 ps
the two ends of a single-hop boundary path     25 ps
an SRAM and its planned arrival                25 ps
a top port register and their mean             30 ps
=============================================  =========

Each budget is split between the partition's tree and the top's, so that
each level's flow judges its own share at its tree stage and on its routed
layout, and stops where the share is exceeded. The top sees a partition only
through its timing view, which gives the insertion delay from ``clk_i`` to
the partition's registers as a range. The top models a partition's registers
at its clock pin's arrival plus the middle of that range. A partition's
boundary registers are those that end or start a single-hop path at one of
its ports (every port but ``clk_i`` and ``scan_en_i``).

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition's share
     - Top's share
   * - Boundary, top register and partition
     - Boundary registers within 10 ps of each other, the middle of their
       range within 3 ps of the middle of the view's range
     - Each top register within 17 ps of the partition's modelled arrival
   * - Boundary, two partitions
     - Boundary registers within 10 ps of each other
     - The two partitions' modelled arrivals within 15 ps
   * - SRAM, top registers
     - None
     - 25 ps, for the SRAM's offset from its planned arrival and the spread
       of its registers together
   * - SRAM, launched from a partition
     - As for a boundary path
     - 17 ps about the partition's modelled arrival
   * - Top port registers
     - None
     - 30 ps
   * - Any two sinks
     - The range of the timing view
     - The rest of the 100 ps

Against a top register, a partition's boundary register lies within 5 ps of
the middle of the boundary registers' range, and that middle within 3 ps of
the modelled arrival, which leaves 17 ps to the top. Between two partitions
the offset is the same in both and cancels, and any two boundary registers
lie within 10 ps, which leaves 15 ps to the partitions' clock pins. The
partition's tree is built with its skew limited to its share of 10 ps, and
the top's to its share of 17 ps. The partition's shares follow from what its
tree builds on the outline of release 1.2: with the limit at 10 ps, the
1,001 boundary registers spread over 7.4 ps at SS and 6.7 ps at FF on the
routed partition, with the middle of their range 2.1 ps and 0.5 ps ahead of
the middle of the view's range (run record *Clock tree budgets*). In
release 1.5 the partition's tree is also aimed at 25 ps slew on its register
clock pins, and its boundary registers spread over 8.7 ps and 8.4 ps with
their middle +2.6 ps and -0.6 ps from the view's (run record *START hold
and port budgets*). The top's clock plan aims each SRAM and partition 2 ps
inside its budget.

From the clock tree stage on, both levels estimate wires from the kit's
extraction rules, so that the estimates foretell the extraction. With the
layer values alone, the tree stage of release 1.2 placed the top's
registers 29 ps later on average than the routed layout at SS, from 16 to
47 ps depending on their gated subtree, so that the tree builder balanced
the subtrees against wrong delays. With the rules, the routed registers of
release 1.3's top arrive 7.6 ps later than its tree stage estimated, with a
standard deviation of 2.4 ps at SS, and the partition's 1.4 ps earlier with
a deviation of 1.0 ps. The top's ECO stage, which works on the extracted
layout, moves clock pins where a budget needs it.

Each bank SRAM's clock is planned ahead of the registers that launch into its
inputs, by 20 ps at FF and 35 ps at SS, and a bank SRAM is measured against
each such register's arrival less that lead. The IMEMs are planned at the
middle of their launching registers. The SRAM view asks for 50 ps of hold on
every input at every corner, and the hold uncertainty adds 10 ps. At the clock
tree stage of the run *Power and area recovery*, with each SRAM centred on its
launching registers, the worst SRAM input at FF missed that by 7 ps, and the
layout's own 10 ps of hold margin by 17 ps, so that some 600 inputs took
chains of hold cells, nearly all of them at bank SRAMs. A lead of 20 ps at FF
clears the worst input with 3 ps to spare. The tree's delays at FF are 0.58 of
those at SS (a top register's clock arrives at about 260 ps at FF and 450 ps
at SS), so the same lead is 35 ps at SS. It costs the SRAM inputs 35 ps of
setup at SS, and the SRAM's read path gains the same. On the routed top of
release 1.1 the least setup slack at a bank SRAM input is 136 ps at SS and the
least hold slack 17 ps at FF, both on the layout's own extraction. The IMEMs'
inputs came within 3 ps of the margin when centred, and an IMEM could not be
clocked much earlier from the free tree within reach, so they take no lead. An
SRAM lies within the 100 ps of the flat spread like any other sink. Where an
SRAM input ends a single-hop path from a partition (the IMEM fetch address),
the SRAM's row of the table governs, not the boundary row.

``rst_ni`` is active low and synchronous. It passes a two-stage pipeline in
``bct_ctrl``, then one register for each partition and each top region, then
one register inside each partition. Each region stays in reset for at least
two rising edges, however short the pulse on ``rst_ni``. The reset regions are
the eight partitions, the feeder, the decoder, the drain, the queue links, each
divide unit, the crossbar and each bank group. Reset latency, counted from the
first rising edge at which ``rst_ni`` is sampled low, which is edge 0:

=========================  =======================================
Region                     In reset from edge
=========================  =======================================
top regions                3
partitions                 4
=========================  =======================================

and they leave reset in the same order, edges counted from the first edge at
which ``rst_ni`` is sampled high. A region in reset from edge *n* takes and
offers no transfer at edge *n* and later: the stream ports are masked by the
region's reset in that cycle, and its registers hold their reset values after
edge *n*. While a region is in reset, no port of it
accepts a transfer: ``smp_ready_o`` and ``res_valid_o`` are low, no credit is
issued, and no request is granted.

A reset of the cluster clears every core (halted, no error), the queues, the
queue configuration (all queues disabled, one ring of eight), the decoder
(hunting), the feeder, the drain and its descriptors, and the counters. It
does not clear L1 or the IMEMs. A beat in flight on either stream is lost,
whole or in part: each L1 or IMEM word of such a beat is either written or
left as it was.

In mode ``shift`` (``scan_en_i`` high) the scan chains shift at 10 ns. Chain
*k* enters at ``scan_in_i[k]`` through the scan-in register ``scan_in_q[k]``,
a plain register without reset beside the pin, which drives scan input
*k* mod 2 of partition ``u_core`` *k* / 2. The partition's chain is followed
by a band of the top's own scan flops, and the chain leaves at
``scan_out_o[k]`` from a top flop beside the pin. The RTL holds the scan-in
registers and their connection to the partitions, and ties ``scan_out_o``
low. The top's flops are stitched after placement.

Top units
---------

The top's units connect as follows. Signals named here are internal to
``bct_cluster``, and every one is active high.

* ``bct_feeder`` registers the sample stream, checks headers and counts
  accepted and rejected ones. It writes DATA payloads through the crossbar and
  passes every other valid header, and the payload of PROGRAM and TOPOLOGY,
  to ``bct_cfg_decoder`` on the ``cmd`` handshake (``cmd_first`` marks the
  header).
* A stream port presents ``valid``, a beat index and the lanes (bits 3:0 for
  banks 4 *j* to 4 *j* + 3) that it still needs. The crossbar answers with a
  grant for each lane in the same cycle. The granted lane's SRAM captures at
  the next rising edge (E3), and for the drain the word returns with
  ``drn_rsp_valid`` two cycles after the grant cycle (E4).
* ``bct_cfg_decoder`` writes the IMEMs (``prog_we`` per core, one word per
  cycle), drives each partition's ``cfg_*`` inputs, the ring selection of
  ``bct_qlink``, and DRAIN and STATUS descriptors into ``bct_drain``.
* A configuration write that a partition sees on ``cfg_valid_i`` in cycle *t*
  is registered at edge *t* + 1 and takes effect at edge *t* + 2. Partition
  configuration address 0 is QCFG (bits 3:0 queue enables, bits 7:4
  forwarding enables, bits 11:8 closed links; the write clears the inbound
  queues, the outbound buffers and the credit counts), address 1 is START
  (bits 7:0 the IMEM word address), and address 2 is HALT. Other addresses
  are ignored. ``bct_qlink`` applies ``topo_valid`` at edge *t* + 2 as well,
  so every end of every link is cleared at the same edge.
* ``bct_drain`` takes descriptors from the cluster register DRAIN and from the
  decoder. When both arrive in one cycle with one free slot, the core's is
  taken and the decoder's waits.
* ``bct_divsqrt`` takes a one-cycle request pulse from each of its four cores,
  holds one pending request per core, serves them round-robin, and answers
  with a one-cycle ``rsp_valid`` to the requesting core.
