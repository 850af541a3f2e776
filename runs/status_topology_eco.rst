Status topology ECO
===================

This ECO was release 1.4's candidate and was never signed off (record
*Release 1.4*). Release 1.5 carries the same patch on a top laid out anew
from the patched RTL, and the ECO stage, its configuration and its checks
named below are no longer in the flow (record *START hold and port
budgets*). Their files stay in the tree as they were at commit ``f37c104``
and run at that commit only; no Makefile target and no CI step reads them.
The paths below are those of commit ``f37c104``, where the patch sat at
``eco/status_topology.patch`` (now ``patches/status_topology.patch``).

Release 1.4 adds the ring selection to the cluster's status word as a
functional ECO on the routed top of release 1.3 (commit ``49cca71``). Host
software that debugs a queue chain reads bit 16 of word 0 of a STATUS beat,
or bit 16 of the STATUS cluster register (0x4004), to see whether two rings
of four (1) or one ring of eight (0) are in effect. Release 1.3 returns 0
there whatever the ring. The specification's Packets and Decoder sections and
the interface guide give the rule.

The frozen design stays as it is. ``rtl/``, ``tb/`` and the model packages
hold 1.3's contents, and both base levels are built by their own scripts, so
their DEFs are byte-identical to 1.3's. The ECO is a patch and a short
sequence of scripted stages on the base top's final database, with a sign-off
configuration of its own (``signoff/bct_cluster_eco.toml``). The partition is
not touched: the ECO'd top uses 1.3's partition database and views.

The patch
---------

``eco/status_topology.patch`` changes five files of a copy that make writes
under ``build/bct_cluster_eco/src`` (``make eco-src``):

============================  ==================================================
File                          Change
============================  ==================================================
``rtl/bct_qlink.sv``          new output ``two_rings_o`` from ``two_rings_q``,
                              the selection that routes the slices
``rtl/bct_cluster.sv``        one wire from the queue links to the drain and to
                              the cluster registers
``rtl/bct_drain.sv``          ``status_word[0]`` bit 16 from the new input
``rtl/bct_ctrl.sv``           STATUS read value bit 16 from the new input
``model/bct_model_pkg.sv``    the model's STATUS beat and STATUS read give its
                              ring selection in bit 16
``tb/bct_tb_pkg.sv``          the bench tracks the ring in effect, expects it
                              in every STATUS beat and core STATUS read, and
                              adds the ring cases below
============================  ==================================================

The bench part was written from the specification's rule, apart from the RTL
part. It adds a third part to the ``queues`` run (a STATUS packet directly
behind a TOPOLOGY packet from one ring to two and from two to one, a STATUS
beat and a STATUS read of a core started after the TOPOLOGY packet under
each ring) and a second part to the ``reset`` run (STATUS beat and read after
reset, a reset of the cluster alone in mid-traffic under two rings with both
streams busy, a STATUS offered in the first cycle after it, and a core's read
after it). The sign-off command allows twelve runs, and the bench already
had twelve, so the cases join existing runs.

Finding the change
------------------

The patched copy is synthesized as the base top is. Its netlist differs from
1.3's in structure almost everywhere (33,224 against 33,388 cells), so the
difference is found by function: an equivalence run of the two netlists with
registers paired by name (``tools/eco_equivalence.sh``) lists the register
inputs that differ. The checker stops once it has found differences and can
leave other points undecided (it marks its list cut short), so the run then
cuts both netlists at the listed registers' data inputs, each joined to a new
input of the same name in both (``flow/eco/cut_points.py``), and compares
again; only a pass of the cut pair makes the list whole, and points found on
the way join it. It found exactly five, which the change names, and the cut
pair passed in the second round:

::

    eco equivalence: differs at u_drain.entry_word_q[0][0][16]$_DFFE_PP_:data
    eco equivalence: differs at u_drain.entry_word_q[1][0][16]$_DFFE_PP_:data
    eco equivalence: differs at u_drain.entry_word_q[2][0][16]$_DFFE_PP_:data
    eco equivalence: differs at u_drain.entry_word_q[3][0][16]$_DFFE_PP_:data
    eco equivalence: differs at u_ctrl.reg_rdata_o[16]$_DFFE_PP_:data
    eco equivalence: this round's list is cut short; the cut netlists are compared again
    eco equivalence: round 2 verdict EQUIVALENT (exit 0): ...
    eco equivalence: the netlists cut at the 5 listed points are equal

``flow/eco/netlist_diff.py`` then copies the patched netlist's cone of each
of these inputs into the layout, walking back from the register until it
meets a net that the base netlist already computes and the layout still
drives. Candidates are found by simulating both netlists on the same 4,096
random patterns of every register output, port and macro output, which both
netlists share by name, and each candidate is then proved equal to the
patched net by an SMT solver (z3) over the two cones. A net without a proved
partner is copied. Copied to registers and ports alone, the cones held 117
gates. With the proved matches they hold 11: one AO32 gate for each skid
entry, three OR3 gates and an inverter of the entry selects, an inverter of
the read data bit, and an AND2 and an AO332 gate of the STATUS read. 18 nets
stand on base nets, and 3 matches on patterns were refuted by the solver.

The ECO stage
-------------

``flow/eco/apply.tcl`` (make ``eco-apply``) runs on 1.3's ``6_final.odb``:

1. Time the base on its own parasitics, and note every base cell's master
   and place.
2. Create the 11 cells and their nets, and move the five register inputs
   onto the new cones.
3. Sweep the gates that drive nothing now, back to the registers: the four
   NOR2 gates that gave the skid entries a 0 in bit 16, the AO332 gate of
   the STATUS read's bit 16 and the buffer in front of it.
4. Aim each new cell at the drivers of the base nets that it reads, the aims
   of the new cells beside it and its loads, over eight rounds. A base net
   whose new loads lie more than 20 um from its driver gets a buffer of its
   own (``eco_tap_*``) beside the driver, so that the base net keeps its
   length and the long wire is a new net (13 of the 19 base nets read).
5. Repair slew and load of the new nets alone at their aims, every base cell
   and net held by dont_touch and every base cell locked in place.
6. Place each new cell in the nearest run of fillers to its aim, taking out
   only those fillers, fill the sites of the swept gates again, and stop if
   any base cell, filler included, moved or changed its master.
7. Destroy the wires of every net whose pins changed, route them again
   incrementally, and detail-route.
8. Extract, time the five new paths and every base net that the cones read
   at SS and FF, and stop if any misses setup or the routed hold margin of
   10 ps, or if any slew, load or fanout limit fails.

The final stage (``flow/common/final.tcl``) and the GDS merge then run as for
the base top, into ``build/bct_cluster_eco``.

The base holds no spare cells, so this is an all-layer ECO: new cells in the
base layers, where fillers stood, and new wires on M2 to M7. A metal-only
version would have needed spare cells placed and tied off before routing:
at least the 11 gates of the cone (AO32 ×4, OR3 ×3, INV ×2, AND2, AO332)
near the drain's skid entries and the cluster registers, and a buffer near
the queue links for the ring selection's 146 um run to the drain, or spare
buffers along it. Without them no metal-only version was possible.

Attempts
--------

The first ECO matched nets on random patterns alone and aimed each new cell
at the centre of every pin on its nets. Sign-off's equivalence check failed
on it::

    FAIL  equiv        5 of 6 items passed
            fail registers: 3 of 10748 registers' next states differ from the
            synthesised netlist: u_drain.entry_word_q[0][0][16],
            u_drain.entry_word_q[2][0][16], u_drain.entry_word_q[3][0][16]

Three select nets of the skid entries are true on few patterns (a wide AND
of the reserve pointer and the status issue), and they matched base nets of
another function that the patterns did not tell apart. The solver now proves
every match, and it refuted exactly these three. The same layout placed the
skid entries' AO32 gates 110 um from their registers, pulled by the twelve
loads of the ring selection's base net near the queue links, and stretched
the select nets that they read (design review, row R44). The aims now count
a base net once, at its driver, and far base nets get a buffer of their
own. Own check ``check-eco-points`` passed on the wrong layout too, because
its netlists differ from 1.3's at the same five points: it shows where the
change lands, and sign-off's equivalence check shows that the function is
the patched netlist's.

Results
-------

The stage added 28 cells (the 11 gates of the cones, 13 buffers of far
base nets and 4 repair buffers of the new nets), removed the 6 gates that
the cones left without a load, and took out 96 fillers under the new cells
and put 19 into the sites of the swept gates. No base cell moved or changed
its master, fillers included. The new paths met timing with room (setup
at least +246 ps at SS, hold at least +66 ps at FF, on the stage's
extraction), and no slew, load or fanout limit failed, so the repair found
nothing more to do. Every base net that the cones read kept a setup slack of
at least +104 ps.

``make eco-pictures`` draws the ECO'd top with the added cells and their
nets marked, over the whole die (``bct_cluster_eco.png``) and around the
cells (``bct_cluster_eco_cells.png``). The cones sit beside the drain's skid
entries and the cluster registers in the middle column, and the ring
selection's new net runs north to the queue links.

.. image:: bct_cluster_eco.png
   :width: 320

The stage destroyed and routed again the wires of 52 nets: the 11 new nets
of the cones, the 13 tap nets, the nets of the repair buffers, the 19 base
nets that gained a load or a tap, and the 5 old register inputs. Sign-off's
``nets_rerouted`` counts 79, because the detailed router also ripped up and
laid again some neighbours of the new wires; none of them is a clock or scan
net, and the clock tree is unchanged by ``[frozen]``.

The recorded run of the ECO's configuration (``make eco-signoff
SIGNOFF_RECORD=--record``) on this layout::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed      (cells_added 28, at most 36)
    SIGNOFF PASS bct_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` figures: ``cells_added`` 28, ``cells_removed`` 6,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 79. Its
``except`` lists exactly the six removed gates, and the ``listed`` item
confirms that each name matches a change.

The top before and after, both from sign-off runs on their final layouts
(1.3: the recorded run of the base top; ECO: the recorded run above):

==============================  ===============  ===============
Figure                          1.3              ECO'd top
==============================  ===============  ===============
Setup, ``func``, SS             +66.4 ps         +66.4 ps
Setup, ``func``, FF             +422.2 ps        +422.1 ps
Hold, ``func``, SS              +30.6 ps         +30.6 ps
Hold, ``func`` and ``shift``,   +10.1 ps         +10.1 ps
FF
Setup, ``shift``, SS            +6,393.5 ps      +6,392.7 ps
Clock skew (sign-off)           26.7 ps          26.7 ps
Port skew (sign-off)            11.1 ps          11.1 ps
Hold cells                      2,736            2,736
Cells placed                    46,451           46,473
Cell area                       7,477.1 um2      7,479.0 um2
Wire length                     720,832 um       721,657 um
Power on the workload           118.20 mW        118.21 mW
Static drop, VDD and VSS        1.26%, 1.15%     1.26%, 1.15%
DRC violations                  0                0
Mutants (all, control)          96.7%, 100%      96.7%, 100%
==============================  ===============  ===============

The own checks on the ECO'd top, in the release run of 1.4's candidate,
are in the run record *Release 1.4*. In that run, on this same layout, the
sign-off command's RTL check failed the ECO'd top, and the base top, by
leaving the SRAMs' clock gate copies unpaired (run record *Release 1.4*);
every other check passed with the figures above.

What failed and what was not run
--------------------------------

* The first ECO was functionally wrong on three skid entries and stretched
  base nets (section Attempts); sign-off's equivalence check and the review
  caught it, and it was not kept.
* The own equivalence run compares the ECO'd netlist with 1.3's routed
  netlist, which sign-off's ``rtl`` and ``equiv`` checks prove equal to 1.3's
  RTL, rather than with 1.3's RTL itself: run on the whole top against a
  reference of the RTL with its registers free, the checker gave no answer
  in 504 s (tools README, section ECO equivalence).
* A STATUS packet sent ahead of a TOPOLOGY packet while the drain serves
  earlier descriptors is specified but not run in the bench, whose model
  predicts beats in stream order (design review, row R46).
* The patched bench was run on 1.3's RTL and netlists only to see it fail,
  and the locked bench was not run on the ECO'd top, whose bit 16 it does
  not expect.

Hold cells of the base top (reading)
------------------------------------

The routed top of 1.3 holds 2,736 hold cells against the target of 2,500.
``make hold-table`` (``scripts/hold_cell_table.tcl``) times every hold cell's
worst hold path at FF on the release's parasitics, classes it by where the
path starts and ends, and splits the hold check into its terms. Its table is
``runs/hold_cells_1_3.rst`` (generated); in short:

===========================  =====  =====  ==========  ================  =======  =====
Paths guarded                Cells  Share  Mean slack  Capture - launch  Credit   Spare
===========================  =====  =====  ==========  ================  =======  =====
Out of a partition             997  36.4%  41.1 ps     +3.9 ps           8.0 ps     671
Scan shift (SI pins)           833  30.4%  24.6 ps     +0.8 ps           24.9 ps     84
Into an SRAM                   551  20.1%  27.1 ps     -18.0 ps          18.1 ps    180
Stream ports                   218  8.0%   18.5 ps     +5.0 ps           0.0 ps       0
Crossbar registers              70  2.6%   28.3 ps     +8.6 ps           15.9 ps     32
Scan-in and reset ports         34  1.2%   21.9 ps     +6.8 ps           0.0 ps       0
Other top registers             33  1.2%   26.7 ps     +4.8 ps           18.3 ps     12
Into partition, from SRAM        0  0%     -           -                 -            0
===========================  =====  =====  ==========  ================  =======  =====

Capture - launch compares the middle clock arrivals at the two ends at FF, a
partition's registers taken at its clock pin plus the middle of its view's
insertion delay. Credit is the timer's reconvergence credit. Spare counts
the cells that the ECO stage's own take-out rule (10 ps target, 2 ps spare)
would find without need, path by path.

The clock arrivals make few of the cells. A partition's registers arrive
3.9 ps before the top registers that capture from them, scan shift captures
0.8 ps after launch, and the bank SRAMs' clocks lead their launching
registers by 18.0 ps, near their planned 20 ps. The cells come from the other
terms of the check. Partition outputs (600 cells on the load/store request,
397 on the divide operands) get the least reconvergence credit, 8.0 ps,
because a partition's clock pin leaves the tree on a branch of its own. SRAM
inputs carry the SRAM's 50 ps hold time (429 cells on the write data). The
stream and scan-in ports get no credit and count from a 0 ps minimum input
delay. Scan shift pads only hops that cross from one clock net to another
(783 of the 1,283 crossings among 10,678 hops). No cell is needed at SS,
where the worst hold slack through them is 38.2 ps.

What would reduce them, untried: a take-out after the last repair of the
base's ECO stage that judges the cells of one path together (979 cells
spare on the rule, about 1,757 left, an estimate that ignores the load and
wire that each removal changes); a longer shared clock branch between each
partition and the registers that capture from it; a larger lead of the
SRAM clocks, paid for in setup; and a minimum input delay at the stream
ports from the neighbours' clock-to-output, which is a change to the
specification. None of this is done here, since the base stays as it is.

