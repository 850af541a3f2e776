Integration notes
=================

Lechwe-BCT is delivered as one hard macro, ``bct_cluster``, that contains eight
copies of the hard partition ``bct_complex`` and 24 SRAM macros. The chip
places eight clusters. This guide tells you how to place, power, clock and test
a cluster, what its neighbours on the streams must do, and what the hand-off
views hold. The ports are listed in the interface guide and the packet formats
in the specification.

The tables of pins, straps, clock figures, port windows and scan chains are
generated from the built views of the top by ``make handoff-tables``
(``scripts/pin_map.py``) into ``doc/integration_tables.rst``, which this guide
includes. Renew them whenever the top is built again.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``, one
folder for each level, and writes ``build/handoff/MANIFEST`` beside them. The
top is built from the patched copy of the frozen RTL, and the manifest names
the patches applied (``patches/``). It needs each level's final layout and
views (``make complex-views`` and ``make cluster-views``) and a whole sign-off
run of each level on that layout (``make complex-signoff`` and ``make
cluster-signoff``). If an input is missing, or if a
sign-off run judged another layout than the one that is built, the target fails
and names the input and the target that writes it.

=============================  ==============================================  ================
File (``LEVEL`` is the level)  Contents                                        Corners or modes
=============================  ==============================================  ================
``LEVEL.gds``                  layout merged with the cells' layouts, and at   --
                               the top with the partition's GDS
``LEVEL.lef``                  abstract                                        --
``LEVEL_CORNER.lib``           timing view                                     SS and FF, and TT
                                                                               for the partition
``LEVEL.v``                    netlist for timing, as the final stage writes   --
                               it, without taps and fillers
``LEVEL_lvs.v``                netlist for LVS, with taps, fillers and every   --
                               cell's supply pins
``LEVEL_CORNER.spef``          parasitics as sign-off extracts them            SS, TT and FF
``LEVEL_MODE.sdc``             constraints, standing alone                     ``func``, ``shift``
``LEVEL_scan_chains.txt``      every scan chain in shift order                 --
=============================  ==============================================  ================

The top's netlists hold the partitions and the SRAMs as cells, so read the
partition's netlist of the same kind with them, and the SRAM's own. SS is
0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and 0 C. Each
timing view is written in a session with its corner alone, from the
constraints without ``set_driving_cell``, because the view would otherwise
count the input driver into every arc. ASAP7 has one set of extraction rules,
so the three SPEF files hold the same values. The manifest lists every file
with its size, SHA-256 sum, corner or mode and view, the commit that the views
were built from, whether the work tree was clean, and the verdict of each
sign-off run.

Constraints
~~~~~~~~~~~

The SDC files in ``constraints/`` are the source of the hand-off SDC. They
derive every port budget from the period, and they count the budgets from the
mean clock arrival at the level's registers, which the sign-off command's
arrival script measures on the built tree. They therefore run only where that
script is installed, so give the hand-off SDC, not these files, to your tools.

The partition's ports are budgeted for a path between two partitions with
only wire between them (the direct queue links). Each side's share is half
of the period less the setup uncertainty and the 25 ps of boundary skew,
rounded down to 10 ps: 590 ps in ``func`` and 4,960 ps in ``shift``. The
partition's SDC sets the external delay of every port to the rest of the
period less the uncertainty (620 ps and 5,000 ps), so that its own side of
each port path is held to its share and two partitions on a link fit the
period.

The hand-off SDC of each level and mode is written from them on the final
layout, in a session with SS and FF loaded and sign-off's parasitics read.
Every delay in it is a number, the clock is propagated, and each port delay
takes as its reference the clock pin of the register whose arrival lies
nearest the mean at SS and FF together. The driving cells name no library, so
that one file serves every corner. The file is then read back alone in a
second session, and it must give the same arrival or required time at every
port, at SS and at FF, as the constraints in ``constraints/``, else ``make
handoff`` fails. ``make handoff-sdc-bad`` shows that this check fails on a copy
with one port delay 1 ps short and on a copy that sources the arrival script
again.

Sign-off picks the reference register at each corner alone, so its port times
can differ from those of the hand-off file by the distance of the chosen
register from the mean at that corner. Change the constraints in
``constraints/`` and build the hand-off again, never the hand-off file itself.

Placement
---------

Place every cluster at R0. The stream pins face the neighbours on the south
edge in the neighbours' own order, and the supply straps continue the chip's
grid at the offsets given under Power. A mirrored or rotated cluster meets
neither.

.. include:: integration_tables.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

The abstract blocks every metal layer over the whole outline, so the chip
routes nothing across a cluster, and its wires reach the signal pins on M5
from outside the south and north edges. Keep a halo of 2 um around the outline
free of chip cells, as the cluster keeps around its own macros, so that no rail
via stack of the chip crowds the pins.

The 24 SRAMs are ``fakeram7_256x32`` macros, which come with an abstract and a
typical timing view only. The merged GDS holds each SRAM as the pin shapes of
its abstract and nothing else, so you must merge the memory's own layout under
the cell name ``fakeram7_256x32`` before the chip's DRC and LVS. Timing
through the SRAMs uses the typical view at every corner, with a derate of 10%
instead of 5%, and sign-off counts each SRAM at 1.2 mW. Every figure that rests
on the SRAMs (slack and skew of the bank and IMEM paths, power and IR drop) is
therefore an estimate.

Pin map
-------

The pin order is frozen with the RTL. The stream pins run along the south edge
from the southwest corner in the order of the neighbours' pins, and the clock,
reset and scan pins are centred on the north edge.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails
on every row, vertical straps on M9 and horizontal straps on M8, and the
abstract gives its supply pins on those four layers. The chip's grid must meet
these straps with the same widths, pitches and net order. Place each cluster so
that its M9 straps, counted from its west edge, and its M8 straps, counted from
its south edge, fall on the chip's straps of the same net.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The grid is fed from the bump array above. Each bump is a pad on the M9 straps
of its net beneath it, and sign-off feeds the grid at every such strap under a
pad, as an ideal source. The chip's bump array must therefore put a bump of the
right net at every position of the cluster's array, so place the clusters on
the chip's bump grid.

The static drop limit is 3% of the supply for each rail, counted from the bumps
to the cells, with 1.0% for the partition and 2.0% for the top. Sign-off judges
each level against its share, and ``make check-ir`` judges the partition's drop
on top of the top's drop at the partitions against the 3%. The two shares take
all of the 3%, so none of it is left to the chip. Deliver the nominal supply at
the bumps, and keep the drop of the package and of the chip's own bump
connections within the chip's budget. In the release run of release 1.5
the worst drop was 0.18% of VDD (0.23% of VSS) in the partition and 1.26%
of VDD (1.15% of VSS) in the top, on the workload's power. The top's
worst drop lies at the bank SRAMs' supply pins. The chip must provide the
bump array of 28 um, 10 x 11 bumps, which stands a bump column over the
bank columns B and C: with the array of 35 um of releases 1.0 and 1.1 the
VSS drop at bank 7 is 2.22%, over the top's 2.0%, because the top's M9
straps miss the VSS pin ends of bank columns B and D on this outline
(floorplan guide, section Power grid).

A cluster draws 118.4 mW on the bench workload at the typical corner
(release 1.5): 5.04 mW for each partition, 49.3 mW for the top's own cells
and SRAMs by their Liberty, and 1.2 mW for each of the 24 SRAMs as the
limits count them. Most
registers are clock gated, so the draw follows the workload, and an idle
cluster with its cores halted draws far less.

Clock
-----

Drive ``clk_i`` at 800 MHz from the chip's core clock. The cluster has no other
clock and no asynchronous input. Its tree balances every register of both
levels, so the clock reaches the registers after the insertion delay that the
top's timing views give:

.. include:: integration_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The stream budgets (500 ps input delay on the sample inputs and
``res_ready_i``, 560 ps output delay on the result outputs and
``smp_ready_o``) count from the mean clock arrival at the cluster's registers.
The table below gives the window in which each port switches, counted from
the rising edge of ``clk_i`` at the pin, as the timer resolves the hand-off SDC
on sign-off's parasitics with the derates of the constraints. An input may
switch only inside its window, and an output switches only inside its own.

.. include:: integration_tables.rst
   :start-after: .. begin windows
   :end-before: .. end windows

Balance the chip's tree to the cluster's registers, not to its ``clk_i`` pin.
Give the pin a sink insertion delay midway between the least and greatest
clock tree path at each corner, so that the chip's tree reaches the pin that
much earlier than the neighbours' registers. The table gives the paths at
transitions of 20 and 40 ps at the pin, and a slower edge lengthens them. The
eight clusters are identical, so a balanced tree reaches every ``clk_i`` pin at
the same time. The clusters exchange no signal with one another, so the skew
between two clusters matters only where one neighbour serves several of
them.

Reset
-----

Drive ``rst_ni`` synchronously, with half the period as its budget in mode
``func``. One low cycle is enough, because every region stretches its reset to
at least two edges. The streams close within four edges of the first low
sample and reopen in the same order after ``rst_ni`` rises. L1 and the
instruction memories keep their contents through a reset, so a host that
resets the cluster must reload what it needs.

Scan
----

Hold ``scan_en_i`` low in functional operation. In test, ``scan_en_i`` high
shifts sixteen chains at 10 ns, and every pin has 30% of that period as its
input or output delay. Counted from the ``clk_i`` pin as for the functional
mode, the scan pins switch in these windows:

.. include:: integration_tables.rst
   :start-after: .. begin scan windows
   :end-before: .. end scan windows

Chain *k* runs as follows:

* from ``scan_in_i[k]`` into ``scan_in_q[k]``, a plain top register beside the
  north pins;
* from that register into scan input *k* mod 2 of partition ``u_core`` *k* / 2,
  and through that partition's chain;
* from the partition's scan output through the top's own scan flops of the
  band beside that partition;
* from the last of them, a top register beside the north pins, to
  ``scan_out_o[k]``.

``scan_in_q[k]`` has no scan multiplexer and no reset, and it loads
``scan_in_i[k]`` at every edge, in capture cycles as in shift. Count it as the
first flop of its chain. The value that it unloads last is that of
``scan_in_i[k]`` in the capture cycle. The chains pass through SDFH scan flops, whose
output is inverted, so the flops hold alternate polarities. The flow ends each
chain that would invert with an inverter, and every chain shifts its input
through unchanged. ``make cluster-scan-check`` traces every chain in the final
layout against its record, and ``make check-scan-shift`` shifts a pattern
through every chain in the simulator.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

``LEVEL_scan_chains.txt`` lists every member of every chain in shift order,
the partition's flops under their instance (``u_core3/...``), and whether each
holds the chain input as it is or inverted.

Operation for the neighbours
----------------------------

Sample stream
~~~~~~~~~~~~~

The sender on the sample stream must keep these rules:

* Send whole packets: a header beat, then exactly the announced payload beats.
  After a reset of the cluster alone, start again with a header. The decoder
  discards every beat until it sees a valid header, so a partial packet in
  flight is harmless.
* Load programs first, then send one topology packet, then the data, then the
  start packet.
* Never send a topology or program packet, or a start packet for running
  cores, while a running kernel waits for data that follows that packet. The
  decoder holds such packets with ``smp_ready_o`` low until their cores halt,
  so the stream would stop for good.
* Write samples for a running kernel only into a sample buffer that no core
  reads, as the next section describes.

The cluster accepts one beat a cycle while it takes data packets, and one
beat every four cycles while it loads a program.

Sample buffers
~~~~~~~~~~~~~~

The feeder writes L1 about ten times as fast as a kernel reads samples, and
``smp_ready_o`` gives no flow control for samples that no core has read. A
program that reads streamed samples therefore keeps two sample buffers in L1,
each with a flag word, and the host hands them over as the specification's
Sample buffers section states. In short, you write a block only into the
buffer that the cores do not read, then set that buffer's flag with a DATA
packet of its own, and you write the same buffer again only after the last
result beat of the block read from it has arrived on the result stream. While
you wait, you may keep the feeder busy with DATA packets to beats that no core
reads.

Result stream
~~~~~~~~~~~~~

``res_ready_i`` may change in any cycle, and it acts in the cycle in which it
arrives. The cluster sends drain and status beats in the order in which their
descriptors were queued. A receiver that holds ``res_ready_i`` low stops the
drain, which then stops granting itself bank reads. It never stops the cores'
own loads and stores.

Throughput
~~~~~~~~~~

The beamforming workload of the reference model, with the feeder at full rate
and two sample buffers, sustains 5.42 complex MACs a cycle in the release
run of release 1.5, as in every release since 1.2, against the goal of 5.0. The bench run ``workload``
(``+test=workload``) measures it over its window and prints ``FIGURE
cmacs_per_cycle``, which sign-off records as ``bench_cmacs_per_cycle`` in the
runs of both levels.

State of sign-off
-----------------

The latest release is 1.5 (commit ``8991b52``), signed off in a release
run of a clean checkout with the sign-off command's release bars (run
record *Release 1.5*). It is release 1.3 (commit ``49cca71``; 1.2 is
``d0944b6``, 1.1 ``a3613c8`` and 1.0 ``9536901``) with three changes, each
laid out anew at both levels (run record *START hold and port budgets*):

* a START whose mask names a core that fails waits until that error's
  HALT has gone out, and then starts its cores (specification, Decoder);
* bit 16 of STATUS beat word 0 and of the STATUS register (0x4004) gives
  the ring selection that the queue links use, 1 for two rings of four and
  0 for one ring of eight, and reads 0 after a reset (release 1.3 returns 0
  there whatever the ring);
* the partition's port budgets hold its own side of every port path to its
  share (section Constraints).

Release 1.4's candidate, which added bit 16 as an ECO on 1.3's routed top,
was never signed off. The ports, the pin order and the outlines are 1.3's.
The cluster is 285.714 x 319.410 um, and its bump array is 10 x 11 at 28
um. The figures below come from the release run, whose layouts are
byte-identical to those of the recorded runs.

================================  ===========================================
Item                              State
================================  ===========================================
Partition ``bct_complex``         SIGNOFF PASS
Top ``bct_cluster``               SIGNOFF PASS
Setup at SS                       partition +57.2 ps, top +132.6 ps
Hold at FF                        partition +11.2 ps, top +9.5 ps
Flat timing across both levels    setup +45.8 ps (SS), hold +8.3 ps (FF)
Skew of SRAMs to their drivers    20.3 ps at SS, 16.9 ps at FF, about the
                                  bank SRAMs' planned lead
Skew at partition boundaries      18.1 ps at SS, 21.1 ps at FF
Static drop                       partition 0.18% (VDD) and 0.23% (VSS),
                                  top 1.26% and 1.15% of the supply
Power on the workload             partition 5.04 mW, cluster 118.4 mW
Workload                          5.42 complex MACs a cycle
================================  ===========================================

Figures that rest on the SRAM's typical-only view are estimates: the SRAM
paths, the power and the drop. Every skew budget of the own check is met,
the boundary budget with 3.9 ps to spare at FF, and the top's final stage
judged the boundary and the SRAM budgets 0.3 ps inside its stop at SS, so
measure the skew again if you rebuild the top (run records *Clock tree
budgets* and *START hold and port budgets*).
