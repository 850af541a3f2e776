Reference model and throughput estimate
=======================================

The reference model predicts, beat by beat, what the cluster sends on its
result stream for the beats that it accepts on its sample stream. It is a
transaction-level model written as SystemVerilog classes, so the testbench
runs it beside the RTL in the same simulation. It decodes packets as the
specification describes them and runs an instruction-set simulator of every
core when a START arrives, and again after every later beat while cores
wait. A cycle-approximate companion runs the beamforming
workload with bank arbitration, queue latencies, the feeder and the drain,
and gives the throughput estimate.

The model lives in ``model/``:

===================  ==========================================================
File                 Contents
===================  ==========================================================
bct_asm_pkg.sv       instruction encoders ``rv_<mnemonic>`` and packet builders
bct_model_pkg.sv     ``bct_ref_model`` and its cycle companion ``bct_cycle_model``
bct_kernels_pkg.sv   the beamforming workload: program, packets, expected beats
bct_estimate.sv      top module that runs the estimate and prints the figure
===================  ==========================================================

The packages use no DPI, write no files and call no system task other than
``$display``, so they build with Verilator ``--binary --timing`` as the
testbench does.

Assembler and packets
---------------------

Every RV32I, M and Zicsr instruction and the four custom instructions have an
encoder that returns the 32-bit word. Register numbers and immediates are
``int``, and branch and jump offsets are in bytes from the instruction. The
custom encoders take the pop bit last (``rv_cmac(rd, rs1, rs2, pop)``,
``rv_fsqrt(rd, rs1, pop)``). ``rv_li(rd, value)`` returns one or two words,
and ``rv_nop``, ``rv_mv``, ``rv_j``, ``rv_csrr`` and ``rv_csrw`` cover the
usual pseudo-instructions.

Packet builders return queues of 128-bit beats (``beat_q_t``), header first:

=======================================================  ==============================
Function                                                 Packet
=======================================================  ==============================
``pkt_header(kind, mask, length, address, argument)``    one header beat with sync word
                                                         and check
``pkt_data(address, payload)``                           DATA of the given beats
``pkt_data_words(address, words)``                       DATA of words, four to a beat
``pkt_program(mask, address, code)``                     PROGRAM; a short last beat is
                                                         padded with zero words, which
                                                         are illegal
``pkt_topology(two_rings, core_config, closed_links)``   TOPOLOGY; byte *c* of
                                                         ``core_config`` configures
                                                         core *c*, and byte *c* of
                                                         ``closed_links`` (zero by
                                                         default) closes its links
``pkt_start(mask, address)``                             START
``pkt_drain(address, length)``                           DRAIN
``pkt_status()``                                         STATUS
=======================================================  ==============================

``pkt_header`` returns a single beat, so you can corrupt a field before you
send it.

Using the model in a testbench
------------------------------

Create one ``bct_ref_model`` per cluster and hand it every beat that the
cluster accepts, in order. Each call runs to completion before it returns. A
START runs the started cores until each has halted or waits, and every later
beat lets the waiting cores run again. A core waits for a queue word or an
outbound slot that no running core provides, or for an L1 word that it polls
(see Polling below).

==========================================  ====================================
Method                                      Use
==========================================  ====================================
``new(num_banks = 16)``                     build the model; L1 and the IMEMs
                                            start at zero
``reset()``                                 reset of the cluster; L1, IMEMs and
                                            register files are kept, expected
                                            beats are dropped
``put_beat(beat)``                          the next beat accepted on the sample
                                            stream
``result_count()``                          expected result beats not yet taken
``get_result()``                            the next expected result beat
``read_l1(word)``                           L1 word at a word address
``imem(core, word)``                        IMEM word of a core
``reg_value(core, index)``                  register of a core
``core_running(c)``, ``core_error(c)``      status bits of a core
``running_mask()``, ``error_mask()``        the masks that STATUS reports
``rejects()``, ``accepts()``                the decoder's header counts
``packet_held()``                           a held packet waits, so later beats
                                            queue up behind it
``decoder_hunting()``                       the decoder is hunting for a header
``queue_level(core, queue)``                words in an inbound queue
``errors``                                  count of model errors
==========================================  ====================================

The model prints ``MODEL ERROR`` when it detects a fault of its own use, such
as a result taken when none is expected or a program that runs past the
instruction budget (``budget``, four million instructions per run of the
cores by default). It prints ``MODEL NOTE`` when a packet is held or when the
cores that a START released wait. Both are messages for you, not failures of
the RTL. The beamforming workload prints the note once, because core 0 polls
for a block that the host sends later.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model has no notion of time, so your tests must keep to these rules:

* Started cores run until they halt or wait before the model takes the next
  beat. A program must not race with later packets (a DATA that overwrites
  what a running core reads, a DRAIN or STATUS packet while a core writes
  DRAIN) or with another core on one L1 word.
* A ``fence`` never waits, because every store takes effect when it
  executes.
* When a core halts with an error, the other running cores finish the current
  round and run four more rounds of one instruction each, and then halt
  without an error. The RTL halts them about four cycles after the error, so
  cores that run the same code from one START and fault together all report
  an error. A test must not depend on what other cores do in the few cycles
  after an error.
* The running mask falls when a core halts. The RTL keeps ``sts_running_o``
  high until the core's loads, divide and square-root results and request
  credits are back.
* Result beats come out in the order that the model produces them. When
  several cores write DRAIN, the order on the RTL depends on timing, so only
  one core should write descriptors.
* A STATUS beat carries the counts and masks at the moment the STATUS header
  is decoded, including that header. Leave the sample stream idle until the
  status beat arrives.
* The model in ``model/`` is release 1.3's, whose STATUS beat and STATUS read
  give 0 in bit 16. The model of release 1.5 is that model with the model
  part of the status topology patch (``patches/status_topology.patch``),
  which puts the model's ring selection (``two_rings``, set when a TOPOLOGY
  packet acts and cleared by ``reset()``) in bit 16 of both, as the
  specification's Packets section gives it.
* ``mcycle`` reads the retired instruction count, and DRAIN reads four free
  slots.
* Cores run round-robin, one instruction each, and stream readers load only
  when every running core waits. This matches the RTL whenever a reader load
  is slower than a core-to-core hop, which the load path guarantees.
* A packet that is held because a core waits for ever stays held until
  ``reset()``, because nothing in the model can release it.

Queue flow control
~~~~~~~~~~~~~~~~~~

The model keeps the credits of the specification's Links section. Every
receiving queue and every slice promises each of its four entries once to its
sender, and every core holds four outbound slots per queue. An instruction
that pushes, or pops a forwarded queue, takes its slots when it executes and
waits only while they are taken. A filled slot is sent as soon as its sender
holds a credit. A sender can therefore run ahead of a receiver that does not
pop by eight words, or by twelve where a slice lies between, which is what
the RTL allows.

A TOPOLOGY packet waits only until every core has halted. It then clears
every inbound queue, slice, outbound slot and credit count, whatever they
hold, and restores full credits, so words left by a kernel or stranded by an
error never hold it.

Polling
~~~~~~~

A core that loads an L1 word in a loop until another agent changes it would
run for ever in a model without time. The model therefore stops a core at a
load that finds the core exactly as it was at an earlier load (same PC and
registers) with nothing changed anywhere in the model in between. A change is
an L1 write, a queue word, a CSR write, a drain, a halt, a start or any beat
on the sample stream. The core waits there, and the next beat lets it load
again. A polling loop that reads ``mcycle`` or ``minstret`` is never the same
twice, so it runs into the budget instead.

Behaviour the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes these rules where the specification is silent:

* A stream reader on a disabled queue issues no loads. The RTL may load up to
  four words into the disabled queue, which the specification allows.
* A CSR instruction writes its CSR unless it is ``csrrs`` or ``csrrc`` with
  x0 as source, or ``csrrsi`` or ``csrrci`` with zero, as in Zicsr. Reading an
  unlisted CSR is illegal as well. ``fsqrt`` with rs2 other than x0 is
  illegal. Of the SYSTEM encodings with funct3 zero only ``ecall`` and
  ``ebreak`` are legal.
* The address check uses all 32 bits of the address.
* A closed-link bit of a disabled queue has no effect, and bits 7:4 of payload
  bytes 8 to 15 are ignored.
* A core that pushes into a closed queue fills its four outbound slots and
  then waits for a slot that is never freed. The model reports it like a wait
  on an empty queue.
* SR\ *q*\ _BASE and SR\ *q*\ _STRIDE keep and read back bits 13:2, and
  SR\ *q*\ _COUNT keeps 32 bits.
* The first rejected header of every hunt is counted, including the first
  after a reset.
* A word that a link delivers to a disabled queue is dropped.
* A DRAIN count above 1024 drains that many beats, wrapping at beat 1023.
* With 8 banks, DATA and DRAIN beat indices wrap within L1, which ends at
  beat 511.

Beamforming workload
--------------------

The workload computes y[b] as the sum over eight antennas *a* of W[b,a] x[a],
for 16 beams and 128 subcarriers. The subcarriers arrive in
``BEAM_BLOCKS`` = 8 blocks of ``BEAM_BLOCK_SUBCARRIERS`` = 16, and block *k*
is written to sample buffer *k* mod 2 while the kernel reads the other
buffer. Core *c* computes beams 2\ *c* and 2\ *c* + 1 and holds their 16
weights in x8 to x23. The stream readers of core 0 load the samples of one
block, the even antennas into queue 0 and the odd ones into queue 2, and
forwarding passes every sample from core 0 to core 7, which does not forward.
The first ``cmac`` of a sample peeks the queue and the second pops it. Two
readers are needed because one reader, with four queue entries and a round
trip of about eight cycles, delivers only the half word per cycle that the
``cmac`` bursts consume, and every hiccup then stalls the chain.

One pass of the loop handles two subcarriers: 32 ``cmac`` or ``cmul``, a
``fence`` between the two subcarriers, four result stores, a pointer update,
a descriptor store, a descriptor update and a taken branch, which is 41
instructions in 44 cycles in the RTL and 43 in the cycle model, which counts
the taken branch one cycle short. Every core runs the same program:

===================  ========================================================
Part                 Contents
===================  ========================================================
prologue             core 0 polls the flag of block 0 and starts its
                     readers, and every core loads its weights and sets its
                     pointers
opening pass         pass 0, without a descriptor
first pass           pass 8\ *k*, which also wraps the descriptor
inner loop           passes 8\ *k* + 1 to 8\ *k* + 6
last pass            pass 8\ *k* + 7, in which core 0 checks the next flag
                     and points its readers at the next buffer
block step           wraps the result pointer and loops to the first pass
epilogue             fence, token on queue 1, last descriptor on core 7
===================  ========================================================

Workload functions
~~~~~~~~~~~~~~~~~~

``bct_kernels_pkg`` gives you every packet and the expected result beats:

==================================  ==========================================
Function                            Returns
==================================  ==========================================
``beam_setup(seed)``                PROGRAM, TOPOLOGY, weights and the two
                                    flags cleared, without samples
``beam_block(block, seed)``         DATA of the block's samples into its
                                    buffer
``beam_flag(block)``                one-beat DATA that sets the buffer's flag
                                    to *block* + 1
``beam_start()``                    START of all cores at word 0
``beam_filler(index, seed)``        the *index*-th filler DATA packet
``beam_expected(seed)``             all 512 result beats in drain order
``beam_block_result_beats()``       result beats per block (64)
``beam_result_beats()``             result beats of the run (512)
``beam_cmacs()``                    complex MACs of the run (16384)
``result_beat(index)``              L1 beat of result beat *index*
``sample_beat(block)``              first beat of the block's buffer
``flag_beat(block)``                beat of the block's flag
``weight_beat()``                   first beat of the weights
``scratch_beat()``                  first beat of the scratch words
``beam_program()``                  the program (the same for every core)
==================================  ==========================================

The expected beats come from the arithmetic written out separately in the
package, not from the instruction-set simulator, so the two checks are
independent. One in sixteen samples is full scale, so some beams saturate.

Each result beat holds, from word 0, beams 2\ *c* and 2\ *c* + 1 of subcarrier
2\ *i*, then of subcarrier 2\ *i* + 1. Only core 7 writes DRAIN, so the order
of result beats is fixed. Cores 0 to 6 store their descriptor to scratch
instead, which keeps every core's loop the same length.

L1 layout, in beats:

==========  ============  ===================================================
Region      Beats         Contents
==========  ============  ===================================================
results     0 to 127      two halves of 64 beats, block *k* in half *k* mod 2
buffer 0    128 to 159    samples of the even blocks, x[s][a] at word 8\ *s*
                          + *a*
flag 0      160           word 0 is *k* + 1 once block *k* is in buffer 0
buffer 1    192 to 223    samples of the odd blocks
flag 1      224           word 0 is *k* + 1 once block *k* is in buffer 1
weights     256 to 287    16 words per core
scratch     288 to 289    dummy descriptor stores of cores 0 to 6
filler      896 to 1023   written by the filler packets
==========  ============  ===================================================

The program toggles between the buffers with one ``xori`` and wraps the
result pointer and the descriptor with one ``andi`` each, so the result region
must start at beat 0 and the two buffers must differ in one address bit.

Sending the workload
~~~~~~~~~~~~~~~~~~~~

Send ``beam_setup``, then block 0 and its flag, block 1 and its flag, then
``beam_start``, and then filler packets back to back. When the last result
beat of block *k* has arrived, send block *k* + 2 and its flag next, ahead of
further filler, as long as *k* + 2 is below ``BEAM_BLOCKS``. Keep sending
filler until the last result beat has arrived, and finish the filler packet
that is in progress. You may write a buffer again only after the last result
beat of the block that read it has arrived. Filler packets write 32 beats each
into the filler region, which the program never reads.

The host needs no timing of its own, because every handover below is causal.

Handover and ordering
~~~~~~~~~~~~~~~~~~~~~

These points of the program depend on the specification's rules:

* Core 0 polls the flag of a block until it reads *k* + 1 before it starts
  its readers on that block. DATA beats are written in stream order, so the
  samples are in L1 before the flag. In the last pass of a block core 0
  loads the next flag right after the fence and checks it after the pass's
  products, which hides the load. It writes the readers' COUNT only after it
  has popped the last sample of the current block, so both readers have
  issued their last load and the write restarts no running reader.
* A buffer is free once the last result beat of its block has arrived. That
  beat is drained after core 7 has finished the first pass of the next block.
  Core 0's readers loaded the samples of that pass after every load of the
  old block, because a core's requests are granted in order, so no load of
  the old buffer is outstanding when the host rewrites it.
* Block *k* + 2 stores its results over those of block *k*. Its samples are
  sent only after the last result beat of block *k* has arrived, and the
  drain serves the descriptors of a block in order, so every result beat of
  block *k* has been read before a core can compute block *k* + 2.
* Core 7 writes the descriptor of pass *p* at the end of pass *p* + 1. Every
  core executes a ``fence`` between the two subcarriers of a pass, so it pops
  and forwards the eight samples of the second subcarrier of pass *p* + 1
  only after its stores of pass *p* have been granted. Core 7 needs those
  samples to finish pass *p* + 1, and each of them has passed through every
  other core, so the descriptor follows every store of pass *p*. Core 7's own
  stores are covered by its own fence. The last store of pass *p* issues at
  least 18 cycles before the fence, and a store's credit is normally back
  within seven, so the fence costs nothing in the normal case.
* After the last pass every core executes a ``fence`` and then passes a token
  down the ring on queue 1. Core 7 writes the last descriptor only after the
  token arrives, so every store has been granted before the drain reads.
* The TOPOLOGY closes queues 0 and 2 of core 0 (``beam_closed_links`` gives
  ``64'h05``). An open queue would promise its four entries to the link from
  core 7, which never sends on them, and its reader could then load nothing.

Throughput estimate
-------------------

The estimate is 5.56 complex MACs per cycle, for 128 subcarriers in eight
blocks, with the host of the previous section and the feeder at one beat per
cycle through the whole window. You can reproduce it with::

    mkdir -p build/model3/estimate
    verilator --binary -j 4 --Mdir build/model3/estimate/obj_dir \
      --top-module bct_estimate model/bct_asm_pkg.sv model/bct_model_pkg.sv \
      model/bct_kernels_pkg.sv model/bct_estimate.sv
    build/model3/estimate/obj_dir/Vbct_estimate

which prints ``FIGURE cmacs_per_cycle 5.56``. The window runs from the cycle
in which the START header is accepted to the cycle of the last result beat,
and cycles below are counted from that START. The estimate also replays every
beat that the cycle model accepted into the untimed model, which must give
the same 512 beats. It prints ``ESTIMATE FAIL`` when a result beat differs,
when either model reports an error, or when ``smp_ready_o`` falls in the
window. The figures below come from that run:

===============================================  =====================
Result                                           Value
===============================================  =====================
window                                           2949 cycles
complex MACs                                     16384
loop pass in steady state                        43 cycles
block of eight passes in steady state            356 cycles
first ``cmul`` after the START header            cycle 63
last core halted                                 cycle 2931
last ``sts_running_o`` high                      cycle 2936
last result beat                                 cycle 2948
cycles stalled on an empty queue                 585 (all cores)
cycles stalled on a pending result               8
cycles stalled on request credits                26
cycles stalled on a fence                        3
drain bank cycles lost to the feeder             68
feeder bank cycles lost to aged cores            0
cycles with ``smp_ready_o`` low                  0
least time from a flag to its readers' start     198 cycles
result beats checked against arithmetic          512, no mismatch
result beats of the untimed model's replay       512, no mismatch
===============================================  =====================

The cycle model makes these assumptions:

* Each core issues at most one instruction per cycle. A taken branch or jump
  costs three cycles in all. The RTL loses three cycles against a branch
  that is not taken, four in all, so its loop pass is 44 cycles against the
  model's 43, and that cycle accounts for most of the gap between the
  estimate (5.56) and the measured 5.42. The first instruction issues seven
  cycles after the START header is accepted.
* An ALU result is usable by the next instruction. A ``cmac``, ``cmul`` or
  multiply result is usable two cycles after issue, except as the accumulator
  of the next ``cmac``, which can issue in the following cycle.
* A load reaches its request register two cycles after issue and the request
  FIFO two cycles later. Without a conflict it is granted at once, and its
  data can be used by an instruction issued five cycles after the grant (nine
  after the load). A core holds eight request credits, and a credit returns
  three cycles after its grant. Stores change L1 at their grant.
* A ``fence`` waits in issue until the credit of every older store of its
  core, a DRAIN write included, is back. Stream reader loads do not hold it.
* ``sts_running_o`` of a halted core stays high until all eight request
  credits, its loads and its divide or square-root results are back.
  Words in its outbound slots do not hold it.
* Four cycles after a core halts with an error, every running core halts.
* A stream reader issues in cycles whose request register the core leaves
  free and in which its core holds two credits or more. Its word reaches the
  queue five cycles after the grant.
* A pushed word waits in its outbound slot until the sender holds a credit.
  A queue word can be read two cycles after it is sent, three through a top
  slice. A freed entry gives its sender a credit two cycles later. Every
  queue and slice issues at most one credit per cycle.
* Every bank grants once per cycle to the heads of the FIFOs: a core that has
  waited eight cycles, then the feeder, then the drain, then the cores
  round-robin.
* The feeder has an input register, a buffer of four beats with a registered
  ready that is high while two or fewer are held, a parser that takes one beat
  per cycle, and one write stage that holds a payload beat until its four
  banks are granted.
* The drain reads one beat at a time and sends it four cycles after its last
  bank grant. The result stream is always ready.
* Divides and the shared divide/square-root unit have fixed latencies. The
  workload uses neither.

The loop bounds the figure. Its 32 complex MACs in 43 cycles give 5.95 per
cycle for the cluster. Each block adds 12 cycles on core 0 for the flag
check, the reader switch and the pointer wrap (356 cycles against 8 x 43),
which gives 5.75, and the start-up and the end (the token chain and the last
drain) bring the window down to 5.56. The start-up is set by the flag poll
and the prologue's 16 weight loads, which share core 0's eight request
credits with its two readers. The fences cost one issue slot per pass and
only 3 stall cycles over the run. Bank conflicts cost the cores almost
nothing, because stores do not stall issue and the readers run ahead of the
queues. Of the queue stalls, 392 are cores 1 to 7 waiting at the start of
blocks 1 to 7 while core 0 switches its readers, 189 are at the start of the
run and 4 are in the token chain.

Each block's flag arrives at least 198 cycles before core 0 starts the
block's readers, so the host rule never stalls the kernel. The feeder keeps
full rate through the window, with real samples and filler alike. It loses
no bank cycle to a waiting core, and no more than two beats are held at once,
so ``smp_ready_o`` stays high. The drain loses 68 bank cycles to the feeder
over its 64 bursts of eight result beats.
