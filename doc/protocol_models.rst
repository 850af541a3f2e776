Protocol models
===============

Two Murphi models check the ordering rules that the cores rely on. The queue
chain model follows the messages of the core-to-core queues: words, credits,
stream-reader loads and topology changes, in any order in which they can
happen. The bank pipeline model follows the shared L1 cycle by cycle: request
FIFOs, the one-cycle arbitration of each bank and the sub-word write-back.
Both are kept at the smallest size at which requests collide, and both check
data, order and deadlock.

Running the models
------------------

The models are in ``model/queue_chain.m`` and ``model/bank_pipeline.m``, and
``model/model.mk`` holds their make target. They run outside CI:

.. code-block:: sh

   make -f model/model.mk model

The target installs the Debian package ``rumur`` with ``apt-get`` if the
checker is missing, generates a verifier for each model, compiles it with
``-O2 -mcx16`` and runs it on two threads (``MODEL_THREADS``) with a limit of
300 seconds (``MODEL_SECONDS``). A model passes only if its verifier exits
cleanly within the limit and reports no error. Verifiers and logs are written
to ``build/model/``. Deadlock detection is ``stuck``: a state from which no
rule can fire is an error.

Idle fields (queue entries beyond the count, requests of empty FIFO slots,
write-back data with no write-back) are undefined, so states that differ only
in dead data are counted once.

=============  =====================================  ========  ===========  ========  ========
Model          Size                                   States    Rules fired  Run time  Result
=============  =====================================  ========  ===========  ========  ========
queue_chain    2 cores, 1 slice, 2 entries per queue  225,291   1,162,861    15 s      no error
bank_pipeline  2 cores, feeder, 2 banks, 2-entry      93,800    3,847,500    18 s      no error
               FIFOs, aging after 2 cycles
=============  =====================================  ========  ===========  ========  ========

Run times are for the verifier on two threads. Generating and compiling the
two verifiers takes about 20 seconds more.

Queue chain model
-----------------

Two cores form a ring. Core 0 sends to core 1 over a wire link, and core 1
sends to core 0 through one top slice. One queue per core is modelled, because
the four queues of a core share no state. Every queue and the slice hold two
entries (four in the cluster).

A receiver (a queue or the slice) issues one credit for each entry that is
neither full, promised to its link, nor reserved by a stream-reader load in
flight. A sender spends one credit for each word. A word that arrives with no
promised entry, or a credit that would give a sender more credits than its
receiver has entries, is an error. Words and credits on a link are delivered
in order, with any delay.

Each topology change chooses, for every core, whether it forwards, whether its
kernel runs the stream reader (two words) and whether it pushes two words of
its own. A queue fed by its reader is closed. The kernel of each core then pops
exactly the words that reach it, in any order of its pops, pushes and
pop-and-push instructions, and halts once its outbound words have left. A push
can carry a result that returns later, and late results fill their outbound
entries in either order, as load and divide results can. A forwarded word is
placed ahead of its instruction's own push. The topology change itself waits
until every core is halted and the slice is empty, and clears every queue, the
slice, every credit count and every outbound buffer. It also drops the credits
still on a link, which stands for the decoder's quiet cycles (see the
decisions below).

The model checks:

* every popped word is the next word of its origin (core and push or reader),
  so no word is lost, repeated or overtaken;
* on every hop the receiver's promised entries equal the sender's credits plus
  the credits, words and outbound entries in flight;
* every kernel can finish (a liveness property), and no state is stuck.

It leaves out timing: the rate of one word per cycle, the credit loop of the
four-entry queues and the eight quiet cycles of the decoder are the
testbench's to measure (bench run ``queues``). It also leaves out disabled
queues, a ring of three or more cores, the ring multiplexers of the queue links,
reset, halts on an error, peeks, one queue named in several sources, and a
reader restarted while it runs. A run with three cores had passed 810,000
states with no error when it was stopped after 140 seconds, so three cores are
not checked.

Kernels in the model never enable forwarding of one queue at every core of a
ring. No word would ever leave such a ring, and once its entries are full no
core can pop, because every pop needs a credit for its forwarded word.

Bank pipeline model
-------------------

Two cores and the feeder share two banks. Each core has a request FIFO of two
entries and adds at most one request per cycle, only where its FIFO had room at
the start of the cycle, which is what its credits allow. A request is a load,
a word store or a low half-word store to bank 0, or an access to bank 1. The
feeder presents a beat that needs both banks and holds it until both are
granted, and it can present the next beat in the cycle in which the last lane
is granted.

Every cycle each bank grants one requester from the state before the edge:

1. A bank that is writing back a half-word store is granted to nobody.
2. A stream beat that has waited ``AGE`` cycles wins (see the decisions below).
3. A core request that has waited ``AGE`` cycles at its FIFO head wins over the
   stream, several of them round-robin.
4. The stream wins over the other cores.
5. Cores are served round-robin after the core served last at that bank.

``AGE`` is 2 in the model and 8 in the cluster. A granted request leaves its
FIFO. A half-word store reads the word at the edge after its grant and writes
the merged word at the next edge. Bank 0 keeps its data: cores write ones and
the feeder writes zeros, so a lost write or a stale read shows in one half.

The model checks:

* no request reaches a bank in the cycle of its write-back;
* bank 0 holds the last granted write at every edge, and every load returns
  it;
* no request FIFO overflows;
* a request waits at most ``AGE`` + 3 cycles at its FIFO head, and a stream
  beat at most ``AGE`` + 1 cycles for its last lane. These bounds also hold
  with ``AGE`` set to 3.

It leaves out the drain, the cluster registers, the request and response
slices, the credit path and the response data path. Load responses return a
fixed delay after their grant and a FIFO grants only its head, so responses are
in request order by construction. Bank 1 keeps no data, and each bank holds one
word.

Decisions
---------

These rules were needed to make the models pass. They are candidates for the
specification.

* A stream beat that has waited eight cycles for a bank wins that bank over
  aged core requests. The write-back lock still comes first. Without this rule,
  cores whose requests age at one bank can hold it against a stream for as long
  as they keep requesting (counterexample B3).
* The decoder starts its eight quiet cycles afresh after a topology write, as
  it does after a START. A receiver issues at most one credit per cycle, four in
  all, and each credit reaches its sender two cycles later, so eight cycles
  cover every credit of the previous write (counterexample Q2).
* A queue fed by its stream reader is closed, as the Packets section requires.
  The model confirms that an open one can stop the ring (counterexample Q1).
* A kernel never forwards one queue at every core of a ring.

Counterexamples
---------------

Each counterexample is produced by setting one constant of its model to
``false``, as the comment beside the constant says. The sequences below replay
them at the cluster's ports. Instructions are written for core programs that
the host loads with PROGRAM packets. In every topology below, the argument is
0 (one ring of eight).

Q1: reader on an open queue (``CLOSE_READER_QUEUES``)
  In the model, core 1 forwards and runs its reader, and nobody pushes. Queue 1
  promises both entries to core 0 before the reader starts, so the reader
  never finds a free entry, and both cores wait for words that never come. To
  replay it, send TOPOLOGY with payload bytes 0 to 7 set to 0x01 (queue 0
  enabled), byte 0 set to 0x11 (core 0 forwards queue 0) and bytes 8 to 15
  set to 0. Load core 0 with ``csrw 0x7C0`` (base of four words), ``csrw
  0x7C1`` (4), ``csrw 0x7C2`` (4), four pops of x28 and ``ecall``, and core 1
  with four pops of x28, stores of the words, a DRAIN write and ``ecall``.
  Send the four words as DATA and START cores 0 and 1. With payload byte 8
  set to 0x01, as the specification requires, both cores halt and the four
  words are drained in order. With byte 8 at 0, core 0 never halts, and a
  STATUS beat after 1,000 cycles shows bit 0 of the running mask.

Q2: credits in flight across a topology change (``CLEAR_LINKS``)
  In the model, the slice issues two credits to core 1, and the topology
  change clears the slice while both are on the link. Core 1 receives them,
  the slice issues a fresh credit, and core 1 holds three credits for two
  entries. In the cluster the same happens when a second TOPOLOGY is applied
  before the credits issued after the first have arrived. To replay it, send
  two identical TOPOLOGY packets back to back with ``smp_valid_i`` held high
  (queue 0 enabled at every core, no forwarding, no closed link). Load core 3
  with twelve pushes ``addi x28, x0, k`` (k = 1 to 12) and ``ecall``, and core
  4 with a delay loop of 64 cycles, twelve pops of x28 with their stores, a
  DRAIN write and ``ecall``, then START both. Core 3 must stall after eight
  pushes (four in the slice, four in queue 0 of core 4), and the drained
  words must be 1 to 12 in order.

B1: no write-back lock (``LOCK``)
  In the model, core 0's half-word store to bank 0 is granted, and in the
  next cycle the feeder's lane for bank 0 is granted while the merged word is
  written. To replay it, let one core run ``sw x7, 0(x10)`` with x7 =
  0x1122_3344, then ``sh x5, 0(x10)`` with x5 = 0xAAAA and ``lw x6, 0(x10)``
  back to back, and store x6. The load must return 0x1122_AAAA. Repeat with
  the load on a second core, issued zero to three cycles after the store, and
  with DATA beats at full rate to the word's bank group. Every load after the
  half-word store must see the merged word or a later write, never the word
  before the merge.

B2: no aging (``AGING``)
  In the model, the feeder presents a beat every cycle, and a core load of
  bank 0 is never granted. In the cluster this needs both streams at eight
  banks. To replay it, build with ``NUM_BANKS`` = 8, run a DATA packet and a
  DRAIN of 256 beats each at full rate, and let core 0 load one word of bank 0
  in a loop, reading ``mcycle`` around each load. Every load must return, and
  no load may take more than about 20 cycles.

B3: no stream aging (``STREAM_AGING``)
  In the model, core 0 and core 1 take turns at bank 0 with aged half-word
  stores, each holding the bank for two cycles, while the feeder's beat waits
  for bank 0. The beat waits as long as the stores continue. In the cluster,
  five cores are enough, because each aged half-word store holds a bank for
  two cycles and a core's next request ages after eight. To replay it, load
  cores 0 to 4 with eight ``sh x5, 0(x0)`` each, back to back, START them
  together, and send a DATA packet of 16 beats at full rate from beat 0 at the
  same time. With the specification's rule 2 alone, the beat for bank group 0
  waits about 80 cycles and ``smp_ready_o`` falls. With the decision above it
  waits no more than about ten cycles, and every word of the packet is in L1
  when the stores end.
