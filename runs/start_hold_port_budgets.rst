START hold and port budgets
===========================

Release 1.5 mends two faults that verification found in release 1.3: a
START whose mask names a core that fails could go out ahead of that error's
HALT, and the partition's port budgets gave each side of a boundary path 30
ps more than its share (review rows R51 and R52). It also carries the ring
selection in bit 16 of the status word, which release 1.4's candidate had
added as an ECO that was never signed off (record *Status topology ECO*).
Since the budget change moves the partition's layout, and with it the
top's, both levels are laid out anew. The top is built from the patched
copy of the frozen RTL (``make src``), and no ECO stage remains.

The START hold
--------------

A host queues the next kernel's START behind a running one, and the
decoder holds it until its cores are halted. When the running kernel
failed, the decoder saw the error in cycle *t*, set ``halt_pending_q`` at
edge *t* + 1, and in cycle *t* + 1 the held START's condition (settled,
masked cores halted) already held. ``halt_go`` gave way to ``start_go``, so
the START went out first and the HALT one cycle later, which halted the
new program within its first instructions and without an error. The
marker of the new program was never written, and STATUS showed every core
halted with no error: the failure vanished together with the restart.

The mend holds a START while a HALT is pending or while an error is seen
in the same cycle (``error_new``), so that the HALT goes out first and the
START then clears the error and starts its cores
(``patches/start_behind_error.patch``, applied after the status topology
patch). A START that the decoder has written before the error reaches it
still starts its cores, and the HALT halts them again; the specification's
Decoder and Cores sections and the interface guide now say so.

The test is a third part of the bench's ``held`` run, written from the
specification: 24 rounds in which core *c* fails after 0 to 11 ``addi``,
and a START of *c*, alone or with other halted cores, follows its own START
directly on the stream. Every masked core must store its marker, and the
STATUS beats must show no error (verification guide, section Patched
bench). On the frozen decoder the part fails in all 24 rounds and nothing
else in the bench fails; ``make check-bench-unmended`` runs that case, and
its twin on the mended design fails the check::

    FAIL  bench        14 of 15 items passed, 174 s
    bench unmended: 24 rounds mismatched, 0 errors ahead of the part
    bench unmended: PASS, the bench fails on the unmended decoder in the held run's part alone
    bench unmended: the mended design failed the check, as it must

Port budgets
------------

The partition's constraints derive its share of a boundary path as half of
the period less the setup uncertainty and the 25 ps of boundary skew,
rounded down to 10 ps: 590 ps in ``func`` and 4,960 ps in ``shift``. They
used that share as the external delay of every port, which left 620 ps to
the partition's own side. On a direct link between two partitions both
sides could then take 620 ps each, 55 ps more than the period less the
uncertainty and the skew leaves. The external delay is now the period less
the uncertainty less the share (620 ps and 5,000 ps), which holds the
partition's side to 590 ps, and the sign-off configuration's port entries
match (0.62 and 5.0 ns).

The partition's tree stage then stopped on its own share: its boundary
registers spread over 12.5 ps at SS against 10 ps. The registers hang
straight off the 124 clock gates, and the tree builder had sized the gates
from x2 to x8 for their loads, so the gated groups' mean arrivals ranged
from 206 to 217 ps. With the tree aimed at 25 ps slew on the register
clock pins the tree stage gave 4.4 and 8.1 ps and the routed partition
8.7 and 8.4 ps, with the middle of the boundary registers +2.6 and -0.6 ps
from the view's.

The top's tree
--------------

On the new partition's views the top's tree stage stopped at 26.2 ps on a
boundary at SS (a divide unit's register against partition 6). The tree
builder reported a skew of 21.2 ps and a largest register slew of 50.7 ps,
against 14.8 ps and 41.8 ps for the same flow on 1.3's partition, and the
top registers spread over 34 ps (464 to 497 ps) against 24 ps. The
partitions came out 5 to 9 ps early, where 1.3's came 12 to 22 ps early;
the smallest buffer ahead of a partition's pin adds about 14 ps, so the
centring could only swap an early offset for a late one.

Two changes, each judged at the tree stage:

1. The centring of an early partition tries the later nets of the free
   tree within reach, and its buffer tries the earlier nets within reach
   and the place beside the source net's driver besides the place at the
   pin. Alone it brought partition 6 from 26.1 to 23.2 ps; the stage still
   stopped at 27.8 ps (partition 5) after the repair that follows.
2. The top's tree aims at 40 ps slew on the register clock pins. The tree
   builder then reported 15.9 ps of skew and 39.7 ps of largest slew, the
   top registers spread over 26 ps, and the partitions came -2 to +6 ps
   from their neighbours, so seven of eight were kept as built.

Trials that were not kept: partition trees built on the placed partition
alone, to read the cause, that barred the small clock gates (6.1 and 5.8 ps
at the tree stage, 27 ps more insertion delay) or aimed at 35 ps slew (8.8
and 7.1 ps); the top's tree stage judged only at the final stage, with the
first change alone (the ECO stage's clock moves left 44.2 ps on a
boundary); and a top tree at 32 ps slew beside the 40 ps run (25.6 ps at
an IMEM). The top flow of commit ``49cca71`` on its own partition, built on
this machine, repeated 1.3's layout (boundary 22.9 and 21.7 ps, 2,736 hold
cells at the final stage), and the first change alone on 1.3's partition
views gave 20.5 and 17.2 ps at the tree stage, so the partition's new views
and not the patched RTL moved the top's tree.

Results
-------

The recorded sign-off runs (``--record``) of both final layouts, on the
working tree of commit ``6f69119`` with this record's documents still
uncommitted (``runs/signoff.csv`` holds their figures)::

    SIGNOFF PASS bct_complex: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bct_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  rtl          7 of 7 items passed        (top)
    PASS  bench        15 of 15 items passed      (top, the patched bench)
    PASS  gatesim      24 of 24 items passed      (top)

The own checks on the same layouts, and the flows' clock reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.5
   * - Partition setup at SS, hold at FF (sign-off)
     - +32.0 ps, +11.7 ps
     - +57.2 ps, +11.2 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +66.4 ps, +10.1 ps
     - +132.6 ps, +9.5 ps
   * - Flat timing, setup at SS and hold at FF
     - +24.1 ps, +10.4 ps
     - +45.8 ps, +8.3 ps
   * - Partition boundary registers, spread routed, SS / FF (share 10 ps)
     - 7.4 / 6.7 ps
     - 8.7 / 8.4 ps
   * - Their middle from the view's middle, SS / FF (share 3 ps)
     - -2.1 / -0.5 ps
     - +2.6 / -0.6 ps
   * - Top's final stage, boundary and SRAM with the shares, SS
     - 22.9 ps, 22.8 ps
     - 24.7 ps, 24.7 ps
   * - Top's final stage, boundary and SRAM with the shares, FF
     - 21.7 ps, 19.0 ps
     - 22.9 ps, 20.7 ps
   * - Flat skew: sinks, boundary, SRAM, ports at SS
     - 54.5, 17.7, 22.8, 7.6 ps
     - 64.5, 18.1, 20.3, 5.3 ps
   * - Flat skew: sinks, boundary, SRAM, ports at FF
     - 40.6, 16.0, 19.0, 5.2 ps
     - 39.4, 21.1, 16.9, 4.8 ps
   * - Hold cells, partition and top (at most 2,500)
     - 593 and 2,736
     - 574 and **3,732**
   * - Power, partition and top
     - 5.05 mW, 118.2 mW
     - 5.04 mW, 118.4 mW
   * - Cell area, partition and top
     - 3,292.7 um2, 7,477.1 um2
     - 3,287.2 um2, 7,581 um2
   * - Static drop, partition and top (VDD, VSS)
     - 0.19%, 0.19%; 1.26%, 1.15%
     - 0.18%, 0.23%; 1.26%, 1.15%
   * - SLVT share, partition and top
     - 3.5%, 1.8%
     - 8.6%, 3.7%
   * - Synthesized cells, partition and top
     - 17,360, 33,356
     - 17,298, 33,291

The partition's setup slack rose with the tighter budgets because its
synthesis and repair now work to them, with more SLVT cells (8.6% of the
final partition against 1.3's 3.5%). The top's setup slack doubled on the
new tree. Its hold slack fell by 0.6 ps and the flat hold slack by 2.1 ps.

What failed and what was not run
--------------------------------

* The top holds 3,732 hold cells against the project's 2,500 and 1.3's
  2,736. Its tree stage put in 1,664 and global routing 2,237, where 1.3's
  flow on this machine put in 1,147 and 1,312; the paths that they guard
  were not read (``make hold-table`` reads them, and was not run on this
  layout).
* The top's final stage leaves 0.3 ps of the boundary and SRAM budgets at
  SS with the partition's shares. The flat check, which measures the
  partition's real boundary registers, leaves 6.9 and 4.7 ps.
* The new bench part is not run with 8 banks, since the bench builds the
  default of 16; it does not cover an error with loads, divides or
  credits outstanding, two failing cores, a packet between the two
  STARTs, or a second START that leaves the failing core out.
* The ECO stage of release 1.4's candidate, its ``[frozen]`` configuration
  and its checks were removed rather than carried to the new layout, since
  the top is laid out from the patched RTL.
