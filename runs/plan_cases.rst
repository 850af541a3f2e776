Cases of the second plan reading
================================

A second reading of the plan raised four cases. Each was first written as a
bench run and run on the RTL of commit ``71fedfd``. Two were faults in the
design and two were settled in the specification and the workload. The
review table holds them as rows R19 to R22.

Cases and outcome
-----------------

======  =============================================  ============================  =======================
Row     Case                                           On ``71fedfd``                Now (``4dd399b`` RTL)
======  =============================================  ============================  =======================
R19     Reader-fed queue later fed by its link         already handled               ``queues``, second part
R20     Queue token overtakes the stores it announces  fault: ``fence`` was a no-op  fixed, ``banks``, second part
R21     Core error or surplus words block TOPOLOGY     fault: stream blocked         fixed, ``held``, second part
R22     Feeder outruns the kernel's sample reads       workload read one block       settled, ``workload``
======  =============================================  ============================  =======================

R19. A queue issues a credit only for an entry that is free and not promised,
never for a pop, and a stream reader reserves an entry before each load. The
sender can therefore never hold more than four credits. The run's second part
reads L1 words into core 0's closed queue 0, opens the queue to core 7 with a
TOPOLOGY, and checks sixteen link words in order; a third part shares an open
queue between its reader and its link and checks that every word of each
source arrives once and in order. A changed copy of the RTL in which the
reader may use promised entries failed it on the first word.

R20. ``fence`` now waits in ID until the core's older stores have left their
request FIFO. The LSU counts the credits still due up to the youngest store,
which works because the FIFO returns credits in request order, so the stream
readers are not waited for. The second part of ``banks`` has six cores load
and store one bank back to back while core 0 stores six results there,
fences and passes a token; core 1 reads the last result, and in other rounds
drains it or checks byte and half-word stores. With ``+no_fence`` the same
run reports 18 stale reads in all rounds.

R21. The decoder now sends HALT to every core after a core's error, a halted
core no longer waits for its outbound words, and a held TOPOLOGY waits only
for halted cores and then clears every queue, slice, outbound buffer and
credit count at one edge. In the second part of ``held``, core 2 fails while
core 1 waits for a credit and core 3 for a word; every core was halted 8
cycles after the error showed in STATUS, the next TOPOLOGY was taken 5 cycles
after it was offered, and words then passed every hop of both topologies.
Surplus words left in queues, slices and outbound buffers did not hold a
later TOPOLOGY, and none reached the next kernel.

R22. The specification now states the sample buffer handover, and the
workload reads eight blocks of 16 subcarriers through two buffers and flag
words while filler DATA keeps the feeder at full rate. Each loop pass fences
between its two subcarriers, which makes the drain of a pass causal instead
of a matter of timing.

Throughput
----------

==========================================  ===============  ===============
Figure                                      One block        Two buffers
==========================================  ===============  ===============
Estimate of the reference model             5.86             5.56
Bench run ``workload`` on the RTL           5.70             5.42
Window of the bench run                     2,874 cycles     3,022 cycles
Cycles with ``smp_ready_o`` low             0                0
==========================================  ===============  ===============

The loss comes from the seven handovers, at each of which cores 1 to 7 wait
while core 0 restarts its readers on the next buffer (392 cycles of queue
stalls in the estimate), and from one fence a pass.

Not done
--------

The bench may not reach inside the design, so no run counts the credits of
the internal links directly. A credit error shows only as a lost, repeated
or reordered word or a hang. Software deadlocks without an error, such as a
kernel whose cores wait on each other for ever, still block a later TOPOLOGY
until reset, as the sender's rule in the specification says.
