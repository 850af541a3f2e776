Queue hop rate
==============

The bench run ``+test=queues`` pops 24 words back to back at a receiver after
they have travelled the ring through relay cores, and requires at most 30
cycles (one word per cycle per hop, finding R4). On commit ``ee59a12``'s
parent RTL (``04751d2``) it failed::

    BENCH FAIL test=queues: 12 errors, first at cycle 2223: queue words back
    at core 0 result beat 0: word 0 is 58, outside 24 to 30

Diagnosis. A pop freed its entry one edge late, the receiver and the sender
each registered the credit, the sender added it to a counter before using it,
and the sender's link credits were taken at instruction issue, so a relay by
instruction put its whole pipeline into the loop. The loop from a pop to the
refilled entry was six to nine cycles, and four entries carried 0.45 to 0.67
words per cycle.

Fix (commit ``1488941``). The receiver credits an entry in the cycle it is
popped, the sender may send on a credit in the cycle it reaches its port
register, and the outbound buffer (four slots per queue) holds the link
credits, so that instructions take a slot, not a credit, at issue.
Instructions now pop as they leave ID. The hop loop is four cycles.

=======================================  ======  =====
Figure                                   Before  After
=======================================  ======  =====
24 pops through the ring of eight        58      24
24 pops with forwarding relays           46-54   24
Workload, complex MACs per cycle         5.69    5.70
Partition cells at synthesis             21,528  21,465
=======================================  ======  =====

Loads, stores, branches and ``jalr`` still pop one cycle later, because they
can fault in EX1, so a queue read by them carries four words in five cycles.
