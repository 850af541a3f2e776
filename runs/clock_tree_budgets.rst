Clock tree budgets
==================

Release 1.2 passed the sign-off command at both levels, but the own skew
check ended OPEN on two listed misses: 25.8 ps at SS on a single-hop
boundary path and 25.3 ps at FF at bank 9's SRAM, both against 25 ps. This
record covers release 1.3, which reads both levels' clock trees, splits each
skew budget between the partition's tree and the top's (specification,
section Clocks, reset and test), builds each tree to its share and fixes the
causes that the reading showed. The RTL, the outlines and the constraints
are those of 1.2. All runs are at four threads.

Reading the trees
-----------------

``make clock-tables`` runs ``scripts/clock_tree_table.tcl`` on the tree
stage and the routed layouts of both levels and writes a table of every
clock sink (its gate, depth, leaf net and arrival at SS and FF) and of every
clock net (stage delay, driver), which ``scripts/clock_tree_summary.py``
sums up. The tables of release 1.2 are in ``clock_tree_tables_1_2.rst``,
those of release 1.3 in ``clock_tree_tables.rst`` (both generated, with the
1.2 tree stages estimated from the layer values, as its flow did).

In release 1.2 the partition's tree was built with a skew limit of 30 ps,
and the tree builder used the limit: it reported a skew of 25.1 ps, and the
registers spread over 23.6 ps at the tree stage and 26.9 ps routed at SS. Whole gated subtrees sat 10 to 12 ps early or late, each
within 2 ps of itself, and the 1,001 boundary registers spread over 17.4 ps
at SS on the routed partition. That alone took 8.7 ps of a boundary path's
25 ps, where 1.1's tree had spread its registers over 15 ps.

At the top, the routed registers came 29.4 ps earlier than the tree stage
had estimated at SS, and by 15.6 to 46.6 ps depending on the register. The
change is the same, within 0.4 ps or so, for every register of a gated
subtree, and the subtree means range from 17.3 ps (the bank groups' gates)
to 36.7 ps. The clock nets show where it arises: the trunk nets of depth 1
to 3, routed on M6 and M7 with 110 to 140 um each, were each estimated 3 to
7 ps slow, and the error accumulates with depth, so that the arrival at the
inputs of depth-10 drivers is 30 ps early against the tree stage. The tree
builder had balanced subtrees of different depth and trunk length against
these wrong delays. The stage's ``set_wire_rc -clock -layer M5`` changed
nothing: the tables with and without it are identical, since the estimate
prices trunks by the layers they will be routed on, as the stage's log says
(the tools folder's README quotes the lines). Estimated from the kit's extraction rules instead
(``set_extraction_rules_file``), the same 1.2 tree's arrivals differ from the
routed ones by +1.0 ps on average with a standard deviation of 2.2 ps at SS
(range 13.2 ps), against -29.4 ps and 5.0 ps (range 31.0 ps); in the
partition by +0.1 ps and 1.5 ps, against -10.9 ps and 2.2 ps.

Changes
-------

1. The clock tree stage of both levels estimates wires from the kit's
   extraction rules, and the partition's tree is limited to its share of
   10 ps. At the partition's tree stage the limit of 10 ps gave a skew of
   10.6 ps by the tree builder's report, against 19.3 ps at 30 ps with the same
   estimates; 15 and 5 ps gave the same tree as 10 ps.
2. The budgets are split between the levels (specification). The
   partition's tree stage and final stage fail where its boundary
   registers spread over more than 10 ps or the middle of their range lies
   more than 3 ps from the middle of its timing view's range
   (``flow/bct_complex/clock_report.tcl``). The top's tree stage and final
   stage fail where a pair exceeds its budget as the flat design would
   measure it with the partition's shares, for the boundary, SRAM, port
   and whole-tree budgets (``flow/bct_cluster/clock_report.tcl``). Both
   take the registers at the ends of single-hop paths with one search
   (``flow/common/boundary_registers.tcl``), to the rule of the flat skew
   check.
3. The top's tree is limited to its share of 17 ps. Its tree stage centres
   each SRAM and each partition at both corners, judging a try by the flat
   figure it leaves rather than by the SS offset, with a partition's own
   clock buffer in nine sizes, and counts a partition that launches into an
   IMEM.
4. The ECO stage's clock plan charges the partition's shares in place of
   half its view's range, and takes the partitions' neighbours from the
   same single-hop search (it had taken in no register that launches into
   a partition). It aims 2 ps inside the budgets (23 ps).
5. The ECO stage sizes up the drivers of nets over a slew or load limit in
   place of a whole ``repair_design`` (``flow/common/limit_repair.tcl``).
   On the new top, the 70 slew faults were all on the scan enable's tree
   (``sram_gate_9/SE`` at 431.9 ps against 320 ps, behind one ``BUFx3``
   over 266 um), and ``repair_design`` also buffered 1,577 nets into or
   over the partitions for sharper edges, whose incremental route
   overflowed and left 9,347 router violations; the extraction then
   refused the layout. Sizing two buffers cleared all 70.

Runs
----

Each run below is a whole top flow, or stops where noted, on a partition
built with the changes then in force. The review of the split (rows R37 to
R43 of the review table) worked its cases on the data of run 2.

1. Limits of 10 ps and 25 ps, centring at SS alone. The partition met its
   shares (boundary registers 7.3 and 6.6 ps routed). The top's tree stage
   stopped on its new check, at 26.3 ps on a boundary at SS.
2. The top's tree limited to 17 ps and centred at both corners: the tree
   stage passed (21.6 and 24.5 ps), and global routing left 26.2 ps. The
   ECO stage's first round set 74 slew faults right with ``repair_design``,
   which buffered 1,577 nets into or over the partitions for sharper
   edges; 7,153 nets were rerouted and setup fell to -45.6 ps, and in the
   second round the router left 9,347 violations and the extraction
   refused the layout.
3. The review's faults mended, and the ECO on the layer values: the ECO's
   first round again buffered 1,589 nets, so the estimates were not the
   cause. Stopped.
4. The ECO sizes up the drivers of limit faults instead. Two buffers
   cleared all 70 faults, and the rounds converged. The final stage stopped
   at 25.9 ps (SS) and 25.3 ps (FF) on a boundary, with the partition's
   shares: the clock plan's own search for a partition's neighbours had
   counted the top cell as a gate, as R37 found in the partition, and had
   missed every register that launches into a partition.
5. The clock plan takes its neighbours from the common search: every
   budget met at the final stage (22.9 and 21.8 ps boundary, 22.8 and
   19.5 ps SRAM), but with 2,824 hold cells. The ECO's clock moves (six in
   its first round, each shifting a gate's group of up to 180 registers)
   and the hold cells that the moves needed added 361 to the 2,463 of the
   routed layout. The same ECO on the layer values gave the same layout; an
   ECO without the removal of surplus hold cells inserted 1,352 and was not
   kept.
6. Estimates from the rules at the tree stage alone, with the M5 straps
   over the SRAMs of run 8: the partition came out with 622 hold cells and another timing
   view, and the top's netlist that followed stopped at its tree stage
   (25.9 ps between cores 1 and 2, 27.4 ps at bank 10's SRAM at SS).
7. Partition pairs in the tree stage's centring: worse (33.2 ps at SS),
   withdrawn.
8. Estimates from the rules from the tree stage on, a clock move kept only
   where it gains 1 ps, and M5 straps over the SRAMs (section VSS drop at
   the bank SRAMs): every budget met at the final stage (23.7 and 20.1 ps
   boundary, 22.6 and 17.6 ps SRAM with the shares; flat 17.2 and 12.0 ps,
   19.2 and 17.6 ps), with 1,836 hold cells. Not the release: the floorplan
   check refused its supply straps on M5 in CI. With a gain of 2 ps the
   same layout.
9. The same with the grid of 1.2, built beside run 8: the release's
   layout. The tree stage judged 22.6 and 24.0 ps on a boundary and 20.7
   and 19.2 ps at the SRAMs; the ECO made four, one and two moves in its
   three rounds.
10. The M9 straps set against the SRAMs, in place of the M5 straps. The tree
    stage stopped at bank 11's SRAM (27.5 ps at SS): the moves made after
    it had been centred, for the other SRAMs and the partitions, had moved
    it by 17 ps. With the SRAMs centred a second time after the partitions,
    the tree stage passed (20.0 and 22.3 ps boundary, 18.9 and 19.6 ps
    SRAM), but the final stage stopped at 25.2 ps on a boundary at SS (core
    2 against its reset register, which no move of the ECO brought 1 ps
    nearer), and the routed layout held 3,181 hold cells (3,058 before the
    ECO). Not kept.

The figures of the release's layout, from the flow's reports and the own
skew check (``make check-skew``, the flat design with the partition's
netlist and parasitics), against those of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Partition tree, skew at the tree stage (tree builder's report)
     - 25.1 ps
     - 10.6 ps
   * - Partition registers, spread at the tree stage, SS / FF
     - 23.6 / 16.3 ps
     - 9.6 / 8.1 ps
   * - Partition registers, spread routed, SS / FF
     - 26.9 / 16.3 ps
     - 11.7 / 9.4 ps
   * - Partition boundary registers, spread routed, SS / FF (share 10 ps)
     - 17.4 / 13.0 ps
     - 7.4 / 6.7 ps
   * - Their middle from the view's middle, SS / FF (share 3 ps)
     - --
     - -2.1 / -0.5 ps
   * - Top registers, spread at the tree stage, SS / FF
     - 33.7 / 19.1 ps
     - 23.9 / 23.6 ps
   * - Top registers, spread routed, SS / FF
     - 39.2 / 24.7 ps
     - 22.8 / 22.3 ps
   * - Routed less tree stage, top registers, mean and deviation at SS
     - -29.4 and 5.0 ps
     - +7.6 and 2.4 ps
   * - Boundary budget (25 ps), flat, SS / FF
     - 25.8 / 21.9 ps
     - 17.7 / 16.0 ps (7.3 / 9.0 to spare)
   * - SRAM budget (25 ps), flat, SS / FF
     - 22.5 / 25.3 ps
     - 22.8 / 19.0 ps (2.2 / 6.0 to spare)
   * - Port registers (30 ps), flat, SS / FF
     - 29.0 / 16.7 ps
     - 7.6 / 5.2 ps (22.4 / 24.8 to spare)
   * - Every sink (100 ps), flat, SS / FF
     - 67.9 / 51.1 ps
     - 54.5 / 40.5 ps
   * - Top's final stage, boundary and SRAM with the shares, SS / FF
     - --
     - 22.9 / 21.7 ps, 22.8 / 19.0 ps
   * - Hold cells, partition and top (at most 2,500)
     - 507 and 2,405
     - 593 and **2,736**
   * - Top repair buffers, load and slew, rebuffer
     - 4,745 and 6,006
     - 3,615 and 4,207
   * - Setup at SS, hold at FF (flow, final), partition
     - +25.5 / +10.7 ps
     - +24.1 / +11.6 ps
   * - Setup at SS, hold at FF (flow, final), top
     - +51.6 / +10.5 ps
     - +59.7 / +10.4 ps
   * - Flat timing, setup at SS, hold at FF
     - +25.5 / +10.5 ps
     - +24.1 / +10.3 ps

The repair buffers are counted by name in the final DEF; the record
*Floorplan re-fit* gave 4,569 load and slew buffers for 1.2, counted before
the ECO's repair of the scan enable. They fell with the new netlist and its
tree, and where the fall arises was not read. The partition's hold cells
rose by 86 with its tighter tree; they have no limit. The top's hold cells
are 2,736, over the 2,500 that the earlier releases kept (see below). Sign-off's figures are
in the record *Release 1.3*.

VSS drop at the bank SRAMs
--------------------------

The top's grid joined each SRAM's M4 supply pins straight to the M9 straps
that happened to lie over them, through single-cut stacks, and those stacks
kept the M8 mesh off the macros. A bank SRAM was then fed mainly through
the one M9 strap that lay over a pin end and reached past the macro's edge
to the mesh in the channel beside it. The re-fit of release 1.2 moved the
bank array by 3.672 um, one M9 pitch (3.24 um) and 0.432 um, against the
fixed M9 straps: in columns B and D (banks 1, 3 and so on to 15) the VSS
straps then missed both pin ends by 0.30 to 0.36 um, so those SRAMs had two
VSS stacks per pin where they had had three (110 against 165) and no VSS
strap joined to the mesh, and column A's edge strap lost its join to the
mesh. VDD kept three stacks per pin, which is why only VSS rose. The bumps
stand at the same distances from every bank at 35 um in 1.1 and 1.2, the
mesh's offset in y is four of its periods, and no pin lacked a via in
either release. A drop analysis of the macros alone with the M9 straps
moved back by 0.432 um on the 1.2 layout gave bank 7 the 1.31% of 1.1, and
sweeping the M9 offset across its pitch moved the drop between 1.50% and
2.64% at 35 um.

Only M9 crosses the SRAMs' M4 supply pins, since M4 and M8 both run east
to west. Two fixes were tried, and neither is in the release:

* Three pairs of M5 straps over each SRAM, joined to its pins below and to
  the M8 mesh above, as the partitions are joined. On the 1.2 layout,
  sign-off's IR check gave 0.85% (VDD) and 0.83% (VSS) with bumps at 35 um
  and 0.61% and 0.60% at 28 um, from 1.59% and 2.22% and from 1.26% and
  1.15%, and the deck passed it. It puts supply straps on M5 at the top,
  where the requirements keep M1 to M7 for signals and M8 and M9 for power,
  and the floorplan check's routing layers item refused it in CI.
* The M9 offset set, on the site grid, to give every SRAM the most straps
  of each net across its pins: 0.432 um, three straps of each net on every
  bank SRAM as in 1.1, 140 in all against 132 at the quarter pitch. The top
  built on it (run 10) missed the hold cell target and stopped at its final
  stage, and there was no time for another run.

The release keeps the grid of 1.2 and the bump array of 28 um, and the
fault stands: the banks of columns B and D keep two VSS stacks a pin. The
drop on the release's layout is in the record *Release 1.3*.

Not done or not met
-------------------

* The top's hold cells are 2,736, over the 2,500 that releases 1.1 and 1.2
  kept (2,405 in 1.2). They depend on the layout more than on any setting
  tried here: 2,459 before the ECO stage in the release's layout, 1,606 with
  the M5 straps and 3,058 with the M9 offset, and the ECO's clock moves and
  the hold repair after them add 300 to 400. The cause was not read further.
* The grid fault at the bank SRAMs stands (section VSS drop at the bank
  SRAMs): neither fix is in the release, and the array of 28 um stays.
* The top's final stage judged the boundary at 22.9 ps at SS with the
  partition's shares, 2.1 ps inside the figure at which the flow stops. The
  flat design, with the partition's real registers in place of its shares,
  has 7.3 ps to spare. The SRAM budget keeps 2.2 ps at SS in the flat
  design. A new netlist of the top (any change to the partition's view)
  moves these figures by several ps, as runs 5, 6, 8 and 10 show, and can
  stop the top's flow at its tree stage or its final stage.
* The tree stage centres each SRAM once, and the moves made after it, for
  the other SRAMs and the partitions, can move an SRAM centred earlier
  (bank 11 by 17 ps in run 10). A second pass, tried in run 10, is not in
  the release.
* With the rules, the routed top's registers still come 7.6 ps later on
  average than the tree stage estimates (2.4 ps deviation, 3.0 to 18.7 ps),
  most of it on the trunks of depth 2 to 4, and the partitions' clock pins
  less; the ECO's clock plan makes up the difference with a few moves.
* The tree builder's own measure of skew is not the flat check's: it
  reported 14.8 ps at the top in the release's run, and 17.8 ps in run 8,
  over its limit of 17 ps, which it passed.
* The router's own command for evening out a built tree was tried on both
  levels' tree stages: it counts the clock gates' pins as sinks (27.3 ps in the partition, 71.6 ps at the top),
  and it undid its own rounds. Not kept.
* The ECO stage's clock plan prices no pair between two partitions
  (review row R41). The top's clock report judges such pairs at the tree
  stage and the final stage, and the flat check measures them.
* The partition's view offset is -2.1 ps at SS against its share of 3 ps,
  0.9 ps to spare.
* ``flow/bct_cluster/supply_patches.tcl`` moved no patch in 1.2 or 1.3 and
  is kept.
