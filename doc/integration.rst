Integration notes
=================

Lechwe-BCT is delivered as one hard macro, ``bct_cluster``, that contains eight
copies of the hard partition ``bct_complex`` and 24 SRAM macros. The chip places
eight clusters. This guide tells you what the neighbours of a cluster must do.
The ports are listed in the interface guide and the packet
formats in the specification.

Clock and reset
---------------

Drive ``clk_i`` at 800 MHz from the chip's core clock. The cluster has no other
clock and no asynchronous input. Its tree is balanced so that the port
registers lie within 30 ps of their mean arrival, and the stream budgets (500 ps
input delay, 560 ps output delay) count from that mean.

Drive ``rst_ni`` synchronously. One low cycle is enough, because every region
stretches its reset to at least two edges. The streams close within four
edges of the first low sample and reopen in the same order after ``rst_ni``
rises. L1 and the instruction memories keep their contents through a reset, so
a host that resets the cluster must reload what it needs.

Sample stream (sender's rules)
------------------------------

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
* Data for a running kernel must go to a region that the kernel does not read
  at the same time. The beamforming kernels use a circular region: the feeder
  fills the next block while the cores compute on the one fed before.
* The cluster accepts one beat a cycle while it runs data packets at sixteen
  banks. Program packets are accepted at one beat every four cycles.

Result stream (receiver's rules)
--------------------------------

``res_ready_i`` may change in any cycle, and it acts in the cycle in which it
arrives. The cluster sends drain and status beats in the order in which their
descriptors were queued. A receiver that holds ``res_ready_i`` low stops the
drain, which then stops granting itself bank reads; it never stops the cores'
own loads and stores.

Scan
----

Hold ``scan_en_i`` low in functional operation. In test, ``scan_en_i`` high
shifts sixteen chains at 10 ns from ``scan_in_i`` to ``scan_out_o``; every
chain begins and ends in a top register beside the north pins. The chains pass
through SDFH scan flops, whose output is inverted, and the flow ends each
chain that inverts with an inverter, so every chain shifts its input through
unchanged, with the flops themselves holding alternate polarities. The flow
writes each level's chain description beside its netlist
(``scan_chains.txt``: every member in shift order with its inversion).

Hand-off views
--------------

The Makefile builds the views that chip integration reads. ``make
complex-views`` writes the partition's GDS, LEF abstract, SS, TT and FF
Liberty views (each written in a session of its own with one corner loaded),
netlist and SPEF. ``make cluster-views`` writes the top's merged GDS, LEF
abstract, SS and FF Liberty views (one corner a session, as for the
partition), netlist and SPEF. Both levels write their Liberty views from
their constraints without ``set_driving_cell``, because the view would
otherwise count the input driver into every arc. The SDC of each level and
mode stands in
``constraints/``. A single target that gathers these into one hand-off folder
is not written yet. The figures and the state of sign-off are listed in the
README.
