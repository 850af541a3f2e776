Own checks
==========

Sign-off judges each level on its own. Short scripts of the project's own
judge what it does not: timing and clock skew of the flat design across both
levels, the threshold voltage mix, unknown control outputs after reset, the
scan chains and the static drop of both levels together. Each script prints
its progress, ends with one line that holds ``PASS`` or ``FAIL`` and its
figures, and exits with a non-zero status when it fails. A missing input, a
line that it cannot parse, a tool that stops or a report section that is not
found is a failure, never a pass.

The checks run from the top-level Makefile through ``scripts/checks.mk``. Each
check has a second target, ``check-NAME-bad``, which runs it on a damaged copy
of one input and passes only when the check fails on it for the expected
reason. Results and logs go to ``build/checks/``.

==================  ===========================================  ==========================
Target              Limit                                        Tool
==================  ===========================================  ==========================
check-flat-timing   setup and hold slack at least 0 in ``func``  timer of the router
                    and ``shift``, at SS and FF
check-skew          100 ps over all sinks, 25 ps on single-hop   timer of the router
                    boundary paths and SRAM inputs, 30 ps about
                    the mean at the top's port registers
check-vt            SLVT at most 25% of the cells of each level  Tcl
check-x-reset       no control output unknown after reset        simulator, four states
check-scan-shift    every chain shifts a pattern through         simulator, four states
                    unchanged
check-ir            1.0% in the partition, 2.0% at the top,      Tcl, on sign-off's
                    3% together, for each rail                   voltage files
==================  ===========================================  ==========================

The top is built from the patched copy of the RTL (``build/src``), and the
reset check reads that copy. One more check judges the START patch.
``check-bench-unmended`` runs the patched bench in the sign-off command's
bench check on the design with the frozen ``bct_cfg_decoder.sv``, which no
patch before the START patch changes, and passes only when the bench fails
in the ``held`` run alone, every error of that run lies in the part that
queues a START behind a failing kernel, and that part reports mismatched
rounds. Its damaged twin runs the same check on the mended design, where
the bench passes, so the check must fail.

``make checks`` runs all seven and ``make checks-bad`` runs their damaged twins.
Three more own checks sit beside them. The flows' clock reports
(``flow/bct_complex/clock_report.tcl`` and
``flow/bct_cluster/clock_report.tcl``) judge each level's share of the
skew budgets at the tree stage and the final stage and stop the flow where
one is exceeded (specification, section Clocks, reset and test), and ``make
check-clock-share-bad``, part of ``make checks-bad``, runs the partition's
report on the routed partition with a share of 1 ps, which must stop it.
The top's report was seen to stop the top's flow in the runs of the record
*Clock tree budgets*. ``make cluster-scan-check`` traces every
scan chain of the top's final layout, from ``scan_in_i[k]`` through its
scan-in register and the partition's chain to ``scan_out_o[k]``, against the
chain record that the stitch wrote, and ``make cluster-scan-check-bad`` runs
it on a record with two flops swapped. ``make mutant-proofs`` proves the two
mutant survivors equal to the design, and ``make mutant-proofs-bad`` shows
each proof finding a close relative that differs (verification guide,
section Mutants). ``make signoff`` runs all of them.

The floorplan check in CI (``scripts/check_floorplan.tcl``) holds the placed
design of each level to the floorplan and scan targets. An item that misses
its target and is named in ``tb/pending`` (``floorplan.LEVEL.ITEM`` and its
reason) is printed as ``MISS`` with that reason, and the check ends
``OPEN`` with status 0. Any other miss fails it, and so do a row for an item
that passes, a row for an item that the check does not judge and a row that
names the check in another form. The skew check reads the same list, with
rows ``skew.CORNER.KIND`` (for example ``skew.SS.boundary``), and ends
``OPEN`` in the same way. The keys hold no colon, so that no row can be read
as one of the sign-off command's own items. ``make
complex-floorplan-check-pending-bad`` and ``make check-skew-pending-bad``
show each check failing on such rows. The partition's starting utilization
was a listed miss in release 1.1 and passes in release 1.2.
The tools named in the last column are called through ``tools/`` where they
are the team's own (see the tools folder).

Inputs
------

Every check reads the final files that the layout flows write:

===========================  ===========================================  =====================
Variable                     Default                                      Used by
===========================  ===========================================  =====================
``CHECK_PARTITION_NETLIST``  ``build/bct_complex/bct_complex.v``          flat timing, skew,
                                                                          vt, scan shift
``CHECK_PARTITION_SPEF``     ``build/bct_complex/bct_complex.spef``       flat timing, skew
``CHECK_PARTITION_IR``       ``build/signoff/bct_complex/ir``             ir
``CHECK_PARTITION_CHAINS``   ``build/bct_complex/scan_chains.txt``        scan shift
``CHECK_TOP_NETLIST``        ``build/bct_cluster/bct_cluster.v``          flat timing, skew,
                                                                          vt, scan shift
``CHECK_TOP_SPEF``           ``build/bct_cluster/bct_cluster.spef``       flat timing, skew
``CHECK_TOP_IR``             ``build/signoff/bct_cluster/ir``             ir
``CHECK_TOP_CHAINS``         ``build/bct_cluster/scan_chains.txt``        scan shift
``CHECK_DESIGN``             ``designs/bct_cluster.json``                 x-reset
===========================  ===========================================  =====================

Before a flow reaches its final stage, you can try a check on interim files by
giving them on the make command line. ``make check-interim-netlist`` writes
``build/checks/interim/bct_cluster.v`` from the latest layout stage of the top,
and ``none`` in place of a SPEF times the top without parasitics. Every result
line then says so, and such a result is never a sign-off figure. For example::

    make check-interim-netlist
    make check-flat-timing CHECK_TOP_NETLIST=build/checks/interim/bct_cluster.v CHECK_TOP_SPEF=none

Flat timing
-----------

``scripts/check_flat_timing.tcl`` links the top's netlist with the partition's
netlist in each of the eight copies, reads the top's SPEF and the partition's
SPEF into each copy (``read_spef -path u_coreN``), reads the top's constraints
of the mode and propagates the clock through both levels' trees. It runs one
session for each mode and corner, with only that corner's Liberty loaded,
because several corners in one session mix their clock latencies. The four
sessions run two at a time. The partition's own constraints are not read:
flat, its ports are internal pins. The worst five paths of each session are
written to ``build/checks/flat_timing/MODE_CORNER.rpt``.

The sessions run in the router's timer through ``tools/timing_session.sh``.
OpenSTA gives the same slack within 5 ps on this design, but took 25 minutes
a session against half a minute.

The result fails on a negative setup or hold slack in any mode and corner, on
nets without parasitics when a top SPEF is given, and on a partition copy
that is not linked to the partition's netlist.

Clock skew
----------

``scripts/check_skew.tcl`` loads the flat design as the flat timing does, in
mode ``func`` at SS and at FF, and takes each clock pin's arrival as the mean
of its early and late rising edge. It measures:

==========  ===========================================================  ======
Kind        Pairs                                                        Limit
==========  ===========================================================  ======
sinks       earliest against latest of every register and SRAM clock     100 ps
            pin of the flat design; clock gates are nodes of the tree
boundary    launching and capturing register of every path through a     25 ps
            partition port with only wire, buffers and inverters before
            the port and at most one gate after it
sram        each SRAM clock pin against every register that reaches      25 ps
            its inputs, through any logic, less the planned lead of a
            bank SRAM (35 ps at SS, 20 ps at FF)
ports       each register at a top port, other than ``clk_i`` and        30 ps
            ``scan_en_i``, against the mean of those registers
==========  ===========================================================  ======

The one gate allowed after a boundary port is the capturing register's own
enable multiplexer or reset gate, which the synthesis puts in front of most
registers. Every pair and its skew goes to ``build/checks/skew/CORNER.tsv``.
A kind that finds no pair fails. Clock gates are not measured as the ends
of boundary or port paths: a port or partition signal that reaches a gate's
enable is a clock gating check, which sign-off times with the gate's own
clock arrival (review row R26).

Threshold voltage mix
---------------------

``scripts/check_vt.tcl`` counts the standard cells of each level's final
netlist by their name's flavour suffix (``_L``, ``_R``, ``_SL``). SRAM macros
and partition instances are not cells of the level, and tap, filler and decap
cells are left out because the final netlists drop them. A cell name that
fits none of these fails the check.

Reset from an unknown start
---------------------------

``scripts/check_x_reset.tcl`` simulates the top's RTL, with the SRAM and clock
gate models of ``tb/models/``, in four states, so that every register and
memory starts unknown. ``rst_ni`` is low for ten cycles and the cluster then
idles for a hundred, with ``smp_valid_i`` low, ``res_ready_i`` high,
``scan_en_i`` low and ``smp_data_i`` unknown throughout. Edges are counted
from the first one that samples ``rst_ni`` low, as edge 0. The signals below
must be known after edge 4, the last edge at which a region enters reset:

* ``smp_ready_o``, ``res_valid_o`` and ``scan_out_o``;
* at every partition's ports, ``sts_running_o``, ``sts_error_o``,
  ``imem_req_o``, ``lsu_req_valid_o``, ``dsq_req_valid_o``, ``qnext_valid_o``
  and ``qprev_credit_o``, and the inputs ``cfg_valid_i``, ``lsu_req_credit_i``,
  ``lsu_rsp_valid_i``, ``dsq_rsp_valid_i``, ``qprev_valid_i`` and
  ``qnext_credit_i``.

The check also fails if none of these is unknown after edge 0, because the
run would then not have started from an unknown state.

Scan shift
----------

``scripts/check_scan_shift.tcl`` reads a level's chain description (chain,
position, instance, stored polarity) and simulates the level's final netlist
in four states with ``scan_en_i`` high, so that every flop starts unknown.
The cell models are made from the kit's Liberty by Yosys, and each clock gate
gets a latch model. A random bit goes into every chain in every cycle, and
each scan output must repeat its input exactly the chain's length later, for
twice the longest chain plus 256 cycles. Verilator needed over 15 minutes to
build the top and was stopped, while the simulator runs both levels in ten
seconds. Because every
link inverts through the SDFH flop's QN and an odd chain ends in an inverter,
every chain passes its input through unchanged. The partition runs first, then
the top with the partition's netlist below it.

Static IR drop
--------------

Sign-off's ir check analyses each level on its own at the typical corner
(0.70 V): the partition fed at its M5 supply pins, and the top fed at the bump
feed points of ``[power] sources`` with every SRAM at 1.2 mW and every
partition at the power of the partition's own run. A partition's rails hang
on the top's grid, so its drop comes on top of the top's drop at its pins.
``scripts/check_ir.tcl`` reads the voltage files that both runs leave in
``build/signoff/NAME/ir/``, takes the supply and the worst drop of each level
from its log, and the worst drop at each partition's nodes from the top's
file. It adds the partition's worst drop to the worst drop at any partition
and judges the sum against 3% and each level against its share, for each
rail. It fails if a file, a figure or any of the eight partitions is missing,
or if a line does not parse. It needs both sign-off runs to have reached
their ir check, so ``make signoff`` runs it last. The damaged twin lowers
the VDD at every partition node in a copy of the top's file by 30 mV.

Results
-------

The checks last ran at the end of the release run of 1.5, ``make signoff``
in a clean checkout of commit ``8991b52`` (run record *Release 1.5*). Where
a figure moved, 1.3's stands beside it in parentheses.

==================  ===============================================
Check               Result
==================  ===============================================
check-vt            pass: partition 8.6% SLVT (3.5%), top 3.7% (1.8%)
check-x-reset       pass: 0 of 107 signals unknown after edge 4
                    (98 unknown at edge 0), patched RTL
check-scan-shift    pass: partition 2 chains (1,959 and 1,960
                    flops), top 16 chains (2,628 to 2,630 flops), no
                    bit wrong
check-flat-timing   pass: ``func`` SS setup +45.8 ps (+24.1), hold
                    +32.2 ps (+26.7); FF setup +412.6 ps (+419.9),
                    hold +8.3 ps (+10.4); ``shift`` hold the same
check-skew          pass: SS sinks 64.5 ps (54.5), boundary 18.1 ps
                    (17.7), SRAM 20.3 ps (22.8), ports 5.3 ps (7.6);
                    FF 39.4 (40.6), 21.1 (16.0), 16.9 (19.0) and 4.8
                    (5.2) ps
check-ir            pass: VDD 0.18% + 0.32% = 0.50%, VSS 0.23% +
                    0.30% = 0.53% of 0.70 V; top 1.26% and 1.15%
check-bench-        pass: the patched bench fails on the frozen
unmended            decoder in the held run alone, 24 rounds
                    mismatched, no error ahead of the new part
cluster-scan-check  pass: 16 of 16 chains match their record
mutant-proofs       pass: 2 of 2 mutants proved equal to the design
==================  ===============================================

Every skew budget is met with no listed miss, the SRAM budget at SS with
4.7 ps to spare and the boundary budget at FF with 3.9 ps. The split of the
budgets between the levels, and the flows' own reports of it, are in the
specification (section Clocks, reset and test) and the run record *Clock
tree budgets*.

Each damaged twin failed for its expected reason:

=======================  =====================================================
Target                   Damage and result
=======================  =====================================================
check-vt-bad             every RVT cell of the partition named SLVT: 65.4%
check-x-reset-bad        the feeder's held flag never reset: ``smp_ready_o``
                         unknown after reset
check-scan-shift-bad     one flop's scan input tied low: chain 0 has 1,045 of
                         2,217 bits wrong
check-flat-timing-bad    the partition's SPEF at ten times its capacitance:
                         ``func`` SS setup -2,446.5 ps
check-skew-bad           the same SPEF: SS sinks 507.8 ps
check-skew-pending-bad   a pending row for a budget that passes, and one keyed
                         with colons: each fails the check
check-ir-bad             the top's VDD at the partitions lowered by 30 mV:
                         both levels 4.79%
check-clock-share-bad    the partition's boundary registers held to a share
                         of 1 ps: the report stops on 8.7 ps at SS
cluster-scan-check-bad   two top flops of chain 0 swapped in the record:
                         chain 0 differs
check-bench-unmended-    the check run on the mended design, where the
bad                      bench passes: the check fails
mutant-proofs-bad        a count bit and a topology clear that do change the
                         outputs: both differences found
=======================  =====================================================

An earlier form of the IR check ran the power-grid analyser on each level
itself. At the top the analyser left the partitions' current out (it counted
102 mW of the 157 mW), so the check stopped on the mismatch, as it must. The
check now reads sign-off's voltage files, in which every partition draws its
own run's power.
