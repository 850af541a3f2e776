Floorplan guide
===============

The cluster top is a die of 285.714 by 319.410 um. Its eight partitions stand
in two columns of four along the west and east edges, and a centre strip
between them holds the crossbar, the sixteen banks, the eight instruction
memories and the shared units. The sample and result streams enter and leave
on the south edge, and the clock, reset and scan pins sit on the north edge.
The flow that builds this floorplan lives in ``flow/bct_cluster/`` and is run
by the make targets listed at the end of this guide.

.. image:: ../runs/bct_cluster_floorplan.png
   :width: 60%

Die outline
-----------

Every size follows from the partition outline, which is set in the
partition settings (``core_width``, ``core_height`` and ``core_margin``)
and nowhere else. The flow reads the outline from the partition's abstract,
so a new outline moves the whole floorplan without an edit.

The outline is sized for 58% starting utilization, counted as the floorplan
check counts it: the cells of the synthesized netlist with every flop as its
scan twin, and the taps, over the core. For release 1.2 it was set from the
netlist of release 1.1, which has its clock gates in:

======================================  ==============
Item                                    Value
======================================  ==============
Cells of the netlist                    2,724.9 um2
Cells with scan flops                   3,010.6 um2
Taps (3.5 a row of 0.029 um2)           26 um2
Core for 58%                            5,236 um2
Width at an aspect of 1.15              77.60 um
Core on the grid                        1437 sites by 250 rows,
                                        77.598 x 67.50 um
Die with a margin of 1.08 um            79.758 x 69.66 um
Starting utilization (floorplan check)  58.0%
======================================  ==============

The outline of releases 1.0 and 1.1, 83.43 by 72.90 um, was sized the same
way for the netlist before synthesis gated its clocks, and the gates took
the cells to 52.8% of it. The width is a whole number of sites and the
height a whole number of rows. Like the 262 rows before, 250 is even, so
the rails along the partition's south and north edges stay on one net. The
partition's east edge holds its 277 east pins in five groups, one for each
interface, with a pin on every second M4 track (0.096 um) inside a group,
and its north and south edges hold the 136 queue pins of each side at about
0.55 um.

The width is two partitions and the centre strip. The strip holds six SRAM
columns of 8.36 um and the channels between them:

======================================  =========  =========
Item                                    Count      Width, um
======================================  =========  =========
Partition column                        2          79.758
Fetch channel (partition to IMEM)       2          10
IMEM column                             2          8.36
IMEM gap (IMEM to outer bank column)    2          6
Bank column                             4          8.36
Control channel (between facing banks)  2          12
Spine (between the inner bank columns)  1          20
Die width, on the 0.054 um site grid               285.714
======================================  =========  =========

The height is a column of four partitions with three channels and two bands:

======================================  =========  =========
Item                                    Count      Height, um
======================================  =========  =========
South band, rounded up to rows          1          10.26
Partition                               4          69.66
Column channel                          3          8.10
North band                              1          6
Die height, on the 0.27 um row grid                319.41
======================================  =========  =========

The column channel is the rest of a partition pitch of 77.76 um, which is
the partition height plus 8 um, rounded up to whole rows. It stays below the
limit of 12 um. The partitions meet pin to pin across it, so it carries only
the queue links and their repeaters. Each partition is moved by up to 0.05 um
so that its pins land on routing tracks, and the channels measure 8.10 um.

The core is the die less four rows (1.08 um) at the south and north edges, so
that no rail via stack lies under a pin.

Centre strip
------------

Each channel is sized for the logic that must sit beside its pins. The two
halos of 2 um around every macro are kept free of rows, and row pieces
narrower than 4 um are dropped, so the rows left in each channel are:

* Fetch channel: 6 um by the partition height, about 420 um2 beside each
  partition, for its request slice (E1), response slice (E5), fetch and
  program-load multiplexer, and the hold buffers at its IMEM's inputs.
* IMEM gap: rows only between the IMEMs. No pins face it, and it keeps the
  bank array's wires clear of the IMEM pin edge.
* Control channel: 8 um by the height of the bank array, about 1,420 um2, for
  the controllers of the eight banks whose pins face it, their sub-word merge
  registers and the hold buffers at the SRAM inputs.
* Spine: 15.9 um of rows by the bank array, about 2,830 um2, for the eight
  request FIFOs (about 3,400 flops, 1,000 um2) and the response multiplexers.
  The placer does not keep the FIFO heads in the spine: each core's 63 head
  registers spread between its fetch channel and the spine, over about 40 um
  across and 125 um along the array, so a head can be some 240 um of wire
  from the farthest bank pin. The E2 to E3 path of the load path is that
  wire, the arbiter and its grant, and it holds about 100 ps of setup slack
  at placement.
* South band: 7.0 um of rows (26 rows) under the whole width, up to the
  partitions' halos, and 9.2 um under the strip. The input and output
  buffers of the 260 stream pins stand here, and their wires run along the
  band on M2 and M4 to the strip, because the partitions block M1 to M5.
* North band: the reset pipeline, the scan entry and exit registers and the
  clock entry.

Below and above the bank array the strip is open. The placer puts the feeder
and the drain south of the array, near the stream pins, and each divide unit
beside the partitions of its own quad.

The widths were checked against the cells that the routed top of release 1.1
(commit a3613c8) placed in each region, as ``scripts/channel_use.tcl``
counts them from the routed DEF (taps and fillers left out). The last
column gives the same count for the routed top of release 1.2, with the
widths kept:

============================================  ==========================  ==========================
Region                                        1.1: rows, cells (use)      1.2: rows, cells (use)
============================================  ==========================  ==========================
Spine beside the bank array                   2,819, 1,952 um2 (69%)      2,819, 2,001 um2 (71%)
Control channels beside the array             2,848, 1,776 um2 (62%)      2,848, 1,588 um2 (56%)
Fetch channels beside the array               2,511, 1,139 um2 (45%)      2,511, 1,211 um2 (48%)
Fetch channels below and above the array      1,819, 154 um2 (8%)         1,613, 185 um2 (11%)
IMEM columns and IMEM gaps                    4,138, 1,019 um2 (25%)      3,764, 1,104 um2 (29%)
Spine, control and bank columns below and     10,478, 1,365 um2 (13%)     9,475, 1,520 um2 (16%)
above the array
South band                                    2,321, 71 um2 (3%)          2,269, 93 um2 (4%)
North band                                    1,134, 39 um2 (3%)          1,112, 48 um2 (4%)
Column channels                               1,892, 38 um2 (2%)          1,809, 23 um2 (1%)
All rows                                      29,960, 7,553 um2 (25%)     28,221, 7,771 um2 (28%)
============================================  ==========================  ==========================

The spine and the control channels are as full as the placement density of
0.60 allows beside the array, so their widths stay. The fetch channels are
busiest beside the array, where their partitions' east pins face the IMEMs
and the banks, and a step of 2 um narrower would leave rows of 4 um, the
least that is kept. The bands hold few cells but carry the pin wires along
the edges. The top's cells fell by 14% from release 1.0, because the clock
gates took the place of the enable multiplexers and the hold cells fell by
half, but the channels beside the array stay full, so release 1.2 keeps
every channel width. The fetch channel's rows
shrink with the partition height, and the die shrinks by the partitions
alone.

Width is set by wires, not by cells. The spine and the two control
channels carry the request and response buses of eight cores and both
streams, about 1,000 vertical wires, and offer some 1,300 tracks on M3, M5 and
M7 in the spine alone, and 300 more over each bank column on M5 and M7.

Macro placement
---------------

The flow finds every macro by its master and sorts it by the number in its
instance name: ``u_core`` followed by the core, ``imem`` or ``bank`` followed
by the index. It stops if a macro fits none of these or an index is missing.

Partitions
~~~~~~~~~~

========  ===========  =================  ============
Core      Column       Orientation        South edge y
========  ===========  =================  ============
0 to 3    west         R0                 10.28 + 77.76 c
4 to 7    east         R180               10.28 + 77.76 (7 - c)
========  ===========  =================  ============

Quad 0 therefore runs up the west column and quad 1 down the east column. At
R0 a partition has its ``qnext_*`` pins on the north edge and its ``qprev_*``
pins straight below them on the south edge, so core *c* feeds core *c* + 1
across a column channel. At R180 both edges swap, and quad 1 chains from
north to south in the same way. The east edge, with the fetch, load and
store, divide, control, clock and scan pins, faces the centre strip in both
columns.

Instruction memories
~~~~~~~~~~~~~~~~~~~~

Each IMEM stands beside its own partition, centred on it in height and
rounded to 2.16 um, which is a multiple of both the row height and the M4
track pitch, so that its pins lie on tracks. Every SRAM pin is on the left
edge on M4, so the west IMEMs are placed at R0 and the east ones at MY, with
the pins toward the partition across the fetch channel. The west column
stands at x = 89.802 um and the east one at x = 187.596 um.

Banks
~~~~~

Bank *b* stands in column *b* mod 4 and in row *b* / 4 from the south. The
rows are 45.36 um apart (42 um of SRAM and a gap of 3.36 um) and the array is
centred in height, from y = 71.28 to 249.36 um.

======  ==========  ===========  ================================
Column  x, um       Orientation  Pins face
======  ==========  ===========  ================================
A       104.166     MY           east, control channel A-B
B       124.578     R0           west, control channel A-B
C       152.820     MY           east, control channel C-D
D       173.232     R0           west, control channel C-D
======  ==========  ===========  ================================

Word lane *k* of a stream beat always goes to banks 4 *j* + *k*, that is to
column *k*. The lanes therefore run up the columns in the same west-to-east
order as their pins on the south edge, and each bank group, which shares one
clock gate, is one row of the array.

Pins
----

The pin order is frozen with the RTL and placed by ``scripts/pin_order.tcl``
on M5 tracks, 0.48 um deep from the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Order
     - Spacing
   * - South
     - From the southwest corner eastwards: ``smp_data_i[0]`` to ``[127]``,
       ``smp_valid_i``, ``smp_ready_o``, ``res_data_o[0]`` to ``[127]``,
       ``res_valid_o``, ``res_ready_i``
     - 1.056 um, the first pin 1.98 um from the corner
   * - North
     - From west to east: ``clk_i``, ``rst_ni``, ``scan_en_i``,
       ``scan_in_i[0]`` to ``[15]``, ``scan_out_o[0]`` to ``[15]``
     - 1.056 um, centred on the die

The south spacing is the widest multiple of the M5 track pitch (0.048 um)
that spreads the 260 pins over the edge less 2 um at each corner. The sample
pins therefore lie below core 0 and the west half of the strip, and the result
pins below the east half and core 7.

Power grid
----------

The top routes signals on M1 to M7 and keeps M8 and M9 for supply. The grid
has three parts:

=================  ======  ==========  ===========  ===============================
Part               Layer   Width, um   Pitch, um    Joins
=================  ======  ==========  ===========  ===============================
Rails              M1, M2  0.018       0.27 (rows)  cell supply pins
Vertical straps    M9      0.8         3.24 a pair  rails, SRAM M4 pins, M8
Horizontal straps  M8      0.36        1.62 a pair  M9, partition M5 straps
=================  ======  ==========  ===========  ===============================

Each rail joins every M9 strap of its net that crosses it through a stack of
single cuts, which blocks only a track or two on each of M3 to M7. Each M8
strap is centred on a rail of its own net (VSS on even rows, VDD three rows
higher), so a rail's stack never passes through a strap of the other net. M8
crosses the partitions' M5 straps, and stacks through M6 and M7 join them.
M9 crosses the SRAMs' M4 pins, and stacks of single cuts through M5 to M8
join them: a window of 8.36 um always holds a whole M9 strap of each net,
because 3.24 + 0.8 um is less than the SRAM width. Of the 3,740 VDD stacks on
SRAM pins, 220 would pass through an M8 strap of the other net and are left
out. Full via arrays under the 0.8 um M9 straps would draw M7 landings wider
than M7's 0.64 um limit. The stacks onto the partitions' straps keep their
arrays, at a cut pitch of 80 nm, because the deck wants 45 nm between V6
cuts.

The SRAMs' supply hangs on where the M9 straps fall against the macros,
since only M9 crosses their M4 pins (M4 and M8 both run east to west). The
M9 straps stand at a quarter pitch from the core's west edge. The re-fit of
release 1.2 moved the bank array by 3.672 um, a pitch and 0.432 um, against
them, and the VSS straps of bank columns B and D now miss both ends of the
pins: those SRAMs have two VSS stacks a pin where release 1.1 had three, and
no VSS strap that reaches past the macro to the mesh beside it. That, and
not the bump array, raised the VSS drop at bank 7 from 1.31% to 2.22% with
bumps at 35 um. Two fixes were tried and not kept (run record *Clock tree
budgets*): M5 straps over each SRAM joined to the M8 mesh put supply
straps on M5, where the requirements keep M8 and M9 for power, and an M9
offset set against the SRAMs (0.432 um, three straps of each net on every
bank) gave a top whose hold cells and boundary skew missed their targets.
The release keeps the grid of 1.2 and the bump array of 28 um.

Each net covers 25% of M9 and 22% of M8.

Bumps
~~~~~

The grid is fed from a bump array with a pitch of 28 um in both directions,
centred on the die: 10 columns by 11 rows, the first bump at (16.86, 19.71)
um. VDD and VSS alternate in a checkerboard, so bumps of one net stand
39.6 um apart on the diagonals. Each bump is a 16 um pad on M9, and it
feeds every M9 strap of its net whose centre lies under the pad, five
straps a bump.

The bank SRAMs draw the most current for their area (1.2 mW each), and the
worst drop of the top lay at their supply pins. Releases 1.0 and 1.1 used a
pitch of 35 um (8 by 9 bumps). On the die of release 1.2 that array gave a
VSS drop of 2.22% at bank 7, against the top's 2.0%, and release 1.2 took
the pitch of 28 um, which stands a bump column over each of the bank
columns B (x = 128.86 um) and C (x = 156.86 um). The cause was the SRAM
grid (see Power grid), which the release keeps. Sign-off's IR check gave:

=============================  ==============  ===========  ===========================
Layout                         Pitch           VDD drop     VSS drop, worst place
=============================  ==============  ===========  ===========================
1.2                            35 um, 8 x 9    1.60%        2.22%, bank 7
1.2                            30 um, 9 x 10   1.68%        2.05%, bank 5
1.2                            25 um, 11 x 12  1.06%        1.99%, bank 5
1.2                            28 um, 10 x 11  1.26%        1.15%, bank 7
=============================  ==============  ===========  ===========================

The chip must provide the array of 28 um, 10 columns by 11 rows, with the
pads of 16 um on M9 at the positions above: it is the array that the
release is signed off with, and its figures on the release's own layout
are in the run record *Release 1.3*. The array of 35 um misses the top's
limit at bank 7 on this grid.

``make cluster-bumps`` derives these feed points from the grid and prints
them for the sign-off configuration, where they stand under
``[power] sources``.

Clock plan
----------

``clk_i`` enters at the north edge, 18 um west of the die centre, and the root
buffer stands in the north band. The trunk runs south down the spine to the
middle of the bank array, and from there the tree branches east and west
along the bank rows to the control channels, the fetch channels and the
partition clock pins, and south to the feeder, the drain and the stream port
registers in the south band.

The tree balances three kinds of sink against one target:

* the top's registers and clock gates;
* the eight partition clock pins, each early by the partition's own
  insertion delay as its timing view gives it, so that the partition's
  registers land on the target;
* the 24 SRAM clock pins, which hang on the register tree and not on a
  macro tree of their own. Their clock pins are taken off the clock net
  before the tree is built and put back on a leaf of the register tree
  beside them.

The placement stages time the design on an ideal clock, and the clock tree
stage that follows them builds the tree. The limits are 100 ps over every
sequential sink of the flat design, 25 ps
between the two ends of every single-hop boundary path and between each SRAM
clock pin and the registers that drive its inputs, and 30 ps about the mean
for the top's port registers. The port registers of the south band and the
reset and scan registers of the north band are 320 um apart, so they take one
branch each from the trunk, of equal length. The four bank-group clock gates
stand at the spine end of their bank rows, and each drives its own row.

Scan chains
-----------

Every top flop is a scan flop. The scan stage swaps each flop for its scan
twin of the same size in place, under its own name, after detailed
placement, and then stitches sixteen chains by location. Chain *k* runs from
``scan_in_i[k]`` to ``scan_out_o[k]`` and passes through chain *k* mod 2 of
partition ``u_core`` *k* / 2, whose own two chains the partition flow
stitched.

Each chain begins and ends in a top register beside the north pins. The
stage pairs every scan pin with the nearest free flop, nearest pairs first,
and leaves out the reset pipeline. The other top flops are shared out by
place. The west half goes to the chains of the west partitions, cut into
eight bands of equal count from south to north, and the east half to those
of the east partitions from north to south, so that each band lies beside its
partition. A chain walks its band in columns of 3 um and enters the partition
where the band passes closest to the partition's scan pins.

SDFH has only an inverted output, so every top link inverts. Each partition
chain passes its input through unchanged, and a chain that would end
inverted gets an inverter before its output buffer.

=====================  ==============================================
Item                   Value
=====================  ==============================================
Top scan flops         10,685
Top flops per chain    667 or 668
Partition flops        1,957 (chain 0) or 1,958 (chain 1)
Chain length           2,624 to 2,626
Output inverters       chains 0, 4 and 8
Chain ends             at most 31.1 um from their pins
=====================  ==============================================

Once the clock tree is built, the tree stage regroups each chain's run of
top flops by clock leaf net, in the order in which the stitch met the
leaves, with the first and last flop of the run kept in place. A scan link
between flops on two leaf nets loses the common part of their clock paths,
and most such links missed hold at FF by a few ps and took a hold cell each.
Regrouping cut the links between leaf nets from about 6,900 to 1,400. The
partition's tree stage does the same for its two chains (2,700 to 400).

The scan stage writes ``scan_chains_placed.txt`` and the tree stage
``scan_chains.txt`` beside the stage databases, the latter for the shift
simulation. It lists every member of every chain in shift order, with
the partition's flops under their instance (``u_core3/...``), and whether
each holds the chain input as it is or inverted. The partition's part of the
list is read from the partition's own ``scan_chains.txt``, so you must build
the top again after the partition's chains change.

``make cluster-scan-check`` follows every chain in the final layout from its
input port through buffers, inverters and its partition chain to its output
port, and holds it to the record: the top flops in the recorded order, one
partition chain, and the output not inverted.

The layout is timed and repaired in the functional mode alone, with
``scan_en_i`` held at 0, so the shift paths get no hold repair of their own.
Sign-off times the shift mode at 10 ns, and its hold passed at SS and FF on
the routed layout. The scan enable gets a buffer tree from the slew and load
repair of the scan stage, and the ECO stage sizes up the buffers of that
tree where the routed layout breaks the slew limit with the enable free
(two buffers in release 1.3, for 70 pins).

Clock tree
----------

The tree stage takes the 24 SRAM clock pins off the clock, builds one tree
for ``core_clk`` with its skew bounded at the top's share of 17 ps and its
slew aimed at 40 ps on the register clock pins, and then gives each SRAM a
clock of its own. At the libraries' own slew aim the tree of release 1.5's
netlist came out with 21 ps of skew by the tree builder's report and
stopped the stage. A bank SRAM gets a copy of its bank
group's clock gate, placed at the SRAM's clock pin, with the group gate's
enable and test enable and its clock taken from the free tree. An IMEM gets
a clock buffer on the free tree. Each SRAM's gate or buffer then tries the
free-tree nets within 60 um and its own sizes, and keeps the one that leaves
the smallest flat figure at SS and FF together: the SRAM's offset from its
planned arrival plus half the spread of its launching registers. For a bank
SRAM the planned arrival is 35 ps at SS ahead of the middle of the
registers that launch into it (20 ps at FF, as the specification derives
it), and for an IMEM the middle itself. A partition that launches into an
IMEM counts with its registers' modelled arrival, less and plus the
partition's shares. Behind the group's gate itself, a bank SRAM could come
no earlier than the top of the gate's subtree, 8 to 20 ps after its
launching registers. The gate or buffer stands beside the driver of the net
it taps, so that its own output carries the wire to the SRAM: hung at the
SRAM's pin, its stub on a trunk net made every register below that trunk up
to 15 ps later.

The tree stage estimates wires from the kit's extraction rules. With the
layer values alone, the routed registers of release 1.2 came 15 to 47 ps
earlier than the tree stage had estimated, by as much as 31 ps more in one
gated subtree than in another, and the tree was balanced against those
errors. The partitions' clock pins are balanced against the insertion delay
of their timing views, about 252 ps at SS and 146 ps at FF. A partition
more than 5 ps off the top registers beside it then moves to whichever
choice leaves the smallest flat figure against them at both corners. A
late one tries the earlier nets of the free tree within 90 um. An early
one tries the later nets within reach, and a clock buffer of its own in
one of nine sizes, fed from its net or an earlier one within reach and
placed at its pin or beside that net's driver, since the smallest buffer
at the pin adds about 14 ps.

The 314 clock gates that synthesis adds are nodes of the tree like the
RTL's gates, and their registers are balanced with the rest by the tree
builder. After the tree, the scan chains are regrouped by clock leaf (see
Scan chains), before the tree stage repairs hold.

The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the tree's mean arrival, and setup is repaired at
SS and hold at FF. Setup repair leaves the tree as it is, so that the
registers beside the partitions keep to the partitions' clock.

The specification splits each skew budget between the partition's tree and
the top's. The tree stage and the final stage measure each budget as the
flat design would, with the partition's shares in place of its registers
(``reports/4_1_cts_clock.txt``, ``reports/6_final_clock.txt``), and stop
the flow where one is exceeded. After routing, the ECO stage's clock plan
moves the SRAMs' gates and buffers, the partitions' clock buffers, whole
gated register groups and a few single registers to other nets of the free
tree, on the arrivals of the extracted layout, where that brings an SRAM or
a partition within 23 ps of its registers by the same measure and gains at
least 1 ps (see Routing).

The final stage's figures, midway between early and late, in the layout of
release 1.5:

=========================================  ==========  ==========  ======
Figure                                     SS          FF          Budget
=========================================  ==========  ==========  ======
Top registers                              465-493 ps  278-298 ps
Every sink of the flat design (spread)     64.5 ps     39.4 ps     100 ps
Port registers, off their mean             5.3 ps      4.8 ps      30 ps
Boundary pairs, with the partition shares  24.7 ps     22.9 ps     25 ps
SRAMs, with their launching registers      24.7 ps     20.7 ps     25 ps
=========================================  ==========  ==========  ======

The own skew check (``make check-skew``) measures the flat design with the
partition's own netlist and parasitics instead: 18.1 ps and 21.1 ps on the
boundary pairs, 20.3 ps and 16.9 ps at the SRAMs, 5.3 ps and 4.8 ps at the
port registers and 64.5 ps and 39.4 ps over every sink, at SS and FF.

Routing
-------

Signals and clocks are routed on M2 to M7, with M1 for pin access only. The
partitions' abstracts block M1 to M5 over their outlines, so only M6 and M7
cross them. M8 and M9 carry the supply grid alone. Global routing keeps 25%
of M2 and M3, 20% of M4 and M5 and 15% of M6 and M7 for detailed routing,
and then repairs setup at SS and hold at FF on the global routes. The slew
and load repair is not run again there, because it buffered 30,000 nets over
the partitions for sharper edges, which no limit asks for, and the die
overflowed.

Detailed routing runs on the global routes' guides. Plain fillers of all
three threshold flavours fill the rows afterwards. The ECO stage moves the
grid patches described below, then extracts the routed layout and repairs
only what misses. A net over a slew or load limit gets a larger driver,
not the whole slew and load repair, which buffered some 1,600 nets into or
over the partitions for sharper edges and overflowed the incremental
route. ASAP7 has no antenna rules,
so the final stage only checks that ``check_antennas`` finds nothing.

=====================  ==========  ==========  ==========  ========  =======
Stage                  Setup SS    Hold FF     Overflow    Markers   Cells
=====================  ==========  ==========  ==========  ========  =======
Scan                   +75.5 ps    --          --          --        44,062
Clock tree             +46.8 ps    +5.2 ps     --          --        44,149
Global route           +125.3 ps   +10.0 ps    0           --        46,386
Detailed route         --          --          --          0         46,386
Final, extracted       +126.4 ps   +10.3 ps    --          0         46,217
=====================  ==========  ==========  ==========  ========  =======

The figures are those of the release 1.5 layout. Setup and hold are flow
figures with both corners loaded, and the scan stage is timed on an ideal
clock. Cells exclude taps and fillers. The global route left 693 gcell
edges above their adjusted capacity, all with free tracks. In release 1.0
the detailed route left 20 markers in the supply grid, on M8 beside the east
edge of bank column B, where the grid lengthened the M8 landing of an SRAM
via stack to its minimum area, into the end of an M8 strap whose edge it
missed by less than one width. The ECO stage moves such patches to the other
side of their landings, one spacing short of the strap. In the layouts of
1.2 and 1.3 the router's checker finds no marker and the ECO stage finds no
patch to move.

The GDS merges the routed DEF with the cells' layouts and the partition's
GDS in KLayout (``flow/bct_cluster/gds_merge.py``). The SRAMs have no layout
and keep their LEF pins. The partition's own via cells get the partition's
name as a prefix, so that they cannot merge with the top's, and its pin
shapes are copied into the top cell as drawn metal, so that the top's wires
and the partition's meet on one layer.

Building the layout
-------------------

============================  =====================================================
Target                        Result under ``build/bct_cluster/``
============================  =====================================================
``make cluster-synth``        ``1_synth.v``, the top with the partition as a black
                              box and the SRAM by its Liberty
``make cluster-floorplan``    ``2_1_floorplan``, ``2_2_pins`` and ``2_3_grid``, each
                              as ``.odb`` and ``.def``
``make cluster-place``        ``3_1_global_place`` and ``3_2_detail_place``, with
                              timing reports in ``reports/``
``make cluster-pictures``     ``runs/bct_cluster_floorplan.png`` and
                              ``runs/bct_cluster_placement.png``
``make cluster-bumps``        the bump feed points for the sign-off configuration
``make ci-early-cluster``     sign-off's early check on the globally placed top
``make cluster-scan``         ``3_3_scan`` and ``scan_chains.txt``
``make cluster-cts``          ``4_1_cts``, with ``reports/4_1_cts_clock.txt``
``make cluster-route``        ``5_1_global_route``, ``5_2_detail_route`` and
                              ``5_3_fill``
``make cluster-final``        ``5_4_eco`` and ``6_final``, with ``bct_cluster.v``
                              and ``bct_cluster.spef``
``make cluster-gds``          ``6_final.gds``
``make cluster-scan-check``   the trace of every chain against ``scan_chains.txt``
``make cluster-signoff``      the whole sign-off in ``build/signoff/bct_cluster``
============================  =====================================================

The flow takes the partition's abstract (``bct_complex.lef``) and SS timing
view (``bct_complex_SS.lib``) from ``build/bct_complex/`` once the partition
flow has written them. Until then it draws an outline abstract of the frozen
partition size with the ports on their edges and no timing view, and paths
into and out of the partitions are not timed. Give another view with
``CL_PARTITION_LEF`` and ``CL_PARTITION_LIBS``, and another outline size with
``CL_PARTITION_OUTLINE``.
