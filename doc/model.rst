Reference model and throughput estimate
=======================================

The reference model predicts, beat by beat, what the cluster sends on its
result stream for the beats that it accepts on its sample stream. It is a
transaction-level model written as SystemVerilog classes, so the testbench
runs it beside the RTL in the same simulation. It decodes packets as the
specification describes them and runs an instruction-set simulator of every
core when a START arrives. A cycle-approximate companion runs the beamforming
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
cluster accepts, in order. Each call runs to completion before it returns:
a START runs the started cores until each has halted or waits on a queue that
no running core will fill.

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
instruction budget (``budget``, four million instructions per START by
default). It prints ``MODEL NOTE`` when a packet is held or when started cores
wait for queue words that no running core sends. Both are messages for you,
not failures of the RTL.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model has no notion of time, so your tests must keep to these rules:

* Started cores run to completion before the model takes the next beat. A
  program must not race with later packets (a DATA that overwrites what a
  running core reads, a DRAIN or STATUS packet while a core writes DRAIN) or
  with another core on one L1 word.
* Result beats come out in the order that the model produces them. When
  several cores write DRAIN, the order on the RTL depends on timing, so only
  one core should write descriptors.
* A STATUS beat carries the counts and masks at the moment the STATUS header
  is decoded, including that header. Leave the sample stream idle until the
  status beat arrives.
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

Behaviour the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes these rules where the specification is silent:

* A stream reader on a disabled queue issues no loads.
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
for 16 beams and every subcarrier. Core *c* computes beams 2\ *c* and
2\ *c* + 1 and holds their 16 weights in x8 to x23. The stream readers of
core 0 load the samples, the even antennas into queue 0 and the odd ones into
queue 2, and forwarding passes every sample from core 0 to core 7, which does
not forward. The first ``cmac`` of a sample peeks the queue and the second
pops it. One pass of the loop handles two subcarriers: 32 ``cmac`` or
``cmul``, four result stores, a pointer update, a descriptor store, a
descriptor update and a taken branch, which is 40 instructions in 42 cycles.
Two readers are needed because one reader, with four queue entries and a
round trip of about eight cycles, delivers only the half word per cycle that
the ``cmac`` bursts consume, and every hiccup then stalls the chain.

``bct_kernels_pkg`` gives you every packet and the expected result beats:

=================================  ===========================================
Function                           Returns
=================================  ===========================================
``beam_setup(n, seed)``            PROGRAM, TOPOLOGY, weights and samples
``beam_program(n)``                the program (the same for every core)
``beam_start()``                   START of all cores at word 0
``beam_filler(index, seed)``       the *index*-th filler DATA packet
``beam_expected(n, seed)``         the result beats in drain order
``beam_cmacs(n)``                  complex MACs of the run (128 *n*)
=================================  ===========================================

The default is ``BEAM_SUBCARRIERS`` = 128 subcarriers (up to 142 fit, in
multiples of two and at least four). The expected beats come from the
arithmetic written out separately in the package, not from the
instruction-set simulator, so the two checks are independent. One in sixteen
samples is full scale, so some beams saturate.

L1 layout, in beats, for *n* subcarriers:

==================  ====================  ====================================
Region              Beats                 Contents
==================  ====================  ====================================
samples             0 to 2\ *n* - 1       x[s][a] at word 8\ *s* + *a*
weights             2\ *n*, 32 beats      16 words per core
scratch             2\ *n* + 32, 2 beats  dummy descriptor stores of cores 0-6
results             2\ *n* + 40, 4\ *n*   one beat per core and loop pass
filler              896 to 1023           written by the filler packets
==================  ====================  ====================================

Each result beat holds, from word 0, beams 2\ *c* and 2\ *c* + 1 of subcarrier
2\ *i*, then of subcarrier 2\ *i* + 1. Only core 7 writes DRAIN, so the order
of result beats is fixed. Cores 0 to 6 store their descriptor to scratch
instead, which keeps every core's loop the same length.

Send ``beam_setup``, then ``beam_start``, then filler packets back to back
until the last result beat has arrived, finishing the filler packet that is
in progress. Filler packets write 32 beats each into the filler region, which
the program never reads.

Three points of the program depend on the specification's rules:

* The TOPOLOGY closes queues 0 and 2 of core 0 (``beam_closed_links`` gives
  ``64'h05``). An open queue would promise its four entries to the link from
  core 7, which never sends on them, and its reader could then load nothing.
* Core 7 writes the descriptor for a loop pass at the end of the next pass.
  This relies on every core's stores landing within one pass (42 cycles),
  which bank arbitration gives by a wide margin.
* For the last pass, every core loads back its last stored word and then
  passes a token on queue 1 down the ring. Core 7 writes the last descriptor
  only after the token arrives, so every store has been granted before the
  drain reads.

Throughput estimate
-------------------

The estimate is 5.86 complex MACs per cycle, for 128 subcarriers with the
feeder streaming filler at one beat per cycle through the whole window. You
can reproduce it with::

    mkdir -p build/model2/estimate
    verilator --binary -j 2 --Mdir build/model2/estimate/obj_dir \
      --top-module bct_estimate model/bct_asm_pkg.sv model/bct_model_pkg.sv \
      model/bct_kernels_pkg.sv model/bct_estimate.sv
    build/model2/estimate/obj_dir/Vbct_estimate

which prints ``FIGURE cmacs_per_cycle 5.86``. The window runs from the cycle
in which the START header is accepted to the cycle of the last result beat.

=========================================  =====================
Result                                     Value
=========================================  =====================
window                                     2796 cycles
complex MACs                               16384
loop pass in steady state                  42 cycles
first ``cmul`` after the START header      cycle 64
last core halted                           cycle 2779
last ``sts_running_o`` high                cycle 2784
last result beat                           cycle 2795
cycles stalled on an empty queue           189 (all cores)
cycles stalled on a pending result         47
cycles stalled on request credits          36
drain bank cycles lost to the feeder       68
feeder bank cycles lost to aged cores      1
cycles with ``smp_ready_o`` low            0
result beats checked against arithmetic    512, no mismatch
=========================================  =====================

The cycle model makes these assumptions:

* Each core issues at most one instruction per cycle. A taken branch or jump
  costs three cycles. The first instruction issues seven cycles after the
  START header is accepted.
* An ALU result is usable by the next instruction. A ``cmac``, ``cmul`` or
  multiply result is usable two cycles after issue, except as the accumulator
  of the next ``cmac``, which can issue in the following cycle.
* A load reaches its request register two cycles after issue and the request
  FIFO two cycles later. Without a conflict it is granted at once, and its
  data can be used by an instruction issued five cycles after the grant (nine
  after the load). A core holds eight request credits, and a credit returns
  three cycles after its grant. Stores change L1 at their grant.
  ``sts_running_o`` of a halted core stays high until all eight are back.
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

The loop bounds the figure. Its 32 complex MACs in 42 cycles give 6.10 per
cycle for the cluster, and the start-up (64 cycles) and the end (about 45
cycles for the token chain and the last drain) bring the window down to 5.86.
The start-up is set by the prologue's 16 weight loads, which share core 0's
eight request credits with its two readers. Bank conflicts cost the cores
almost nothing, because stores do not stall issue and the readers run ahead of
the queues. A loop pass of four subcarriers would take 78 cycles instead of 84,
but the workload is defined with two subcarriers per pass.

The feeder keeps full rate through the window. It loses one bank cycle to a
core request that had waited eight cycles, and no more than three beats are
held at once, so ``smp_ready_o`` stays high. The drain loses 68 bank cycles
to the feeder over its 64 bursts of eight result beats.
