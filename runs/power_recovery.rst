Power and area recovery
=======================

Release 1.0 clocked every register at every edge, behind one gate for each
core and one for each bank group. Its workload power was 7.83 mW for a
partition and 148.7 mW for the top, and the top held 5,219 hold cells. This
run record covers the changes that brought both levels under the targets of
release 1.1, with the function and the outlines kept, and every target of
1.0 but the partition's starting utilization (see the last section).
Figures are from sign-off's power check on the bench workload (typical
corner), grouped by ``scripts/power_table.py`` from its instance table, and
from the flow's own counts on the final database.

Where the power went
--------------------

The power check of release 1.0 and that of the recorded run of release 1.1
(the layouts that the flow of ``57b4ddb`` built, top run 7 in the run table)
gave, per cell kind:

.. list-table::
   :header-rows: 1

   * - Group
     - Partition, 1.0
     - Partition, 1.1
     - Top own cells, 1.0
     - Top own cells, 1.1
   * - Flip-flops
     - 4.00 mW, 3,919
     - 1.61 mW, 3,919
     - 10.87 mW, 10,710
     - 4.47 mW, 10,710
   * - Clock tree
     - 1.54 mW, 207 cells
     - 0.84 mW, 357 cells
     - 4.54 mW, 441 cells
     - 2.89 mW, 857 cells
   * - Clock gates
     - 0.01 mW, 1
     - 0.11 mW, 125
     - 0.01 mW, 4
     - 0.37 mW, 334
   * - Logic
     - 1.54 mW
     - 1.71 mW
     - 1.96 mW
     - 1.91 mW
   * - Repair buffers
     - 0.72 mW, 1,966
     - 0.68 mW, 1,848
     - 1.61 mW, 9,031
     - 1.55 mW, 8,060
   * - Hold cells
     - 0.04 mW, 976
     - 0.01 mW, 528
     - 0.55 mW, 5,219
     - 0.05 mW, 2,433
   * - SRAMs (Liberty)
     - --
     - --
     - 37.7 mW, 24
     - 37.8 mW, 24
   * - ``power_mw``
     - 7.83 mW
     - 4.97 mW
     - 148.7 mW
     - 117.5 mW

The top's ``power_mw`` adds the eight partitions at the partition run's own
figure and 1.2 mW for each SRAM (28.8 mW, the limits' ``macro_mw``) to its
own cells. Nearly all flop power was the clock pin's internal power: 3.76 of
4.00 mW in the partition, 10.6 of 10.9 mW at the top.

Clock gates from synthesis
--------------------------

Register-file words, queue, FIFO and buffer entries, CSRs and divide
operands hold their value most cycles but were clocked at every edge.
Synthesis now gates the clock of every group of register bits that share a
load enable. The first try let synthesis size the groups with ``ICGx1``
cells: 514 gates for 3,218 bits in the partition, 6 bits a gate, and
5.64 mW. Groups of 8 to 32 bits behind ``ICGx4`` cells gave 124 gates for
3,178 bits and 5.03 mW, since a gate's own clock pin costs about as much as
four flops' and a word of 32 bits keeps to one leaf of the tree. At the top
the same setting gives 314 gates for 7,826 of 10,710 flops. Pipeline stage
registers, the bank merge registers and the crossbar's slice registers load
at every edge and stay ungated.

The gates come out of synthesis with their test enable tied low. The scan
swap stage joins it to ``scan_en_i`` (``flow: 124 clock gates' test enables
joined to the scan enable``) and refuses a gate whose test enable is on any
other net. The equivalence check of the partition passes with the gates,
and so do sign-off's equivalence, RTL, gate-level simulation and scan checks
of both levels.

Hold cells
----------

Three causes made the hold cells at the top, and each has its own fix.

Chains of buffers. The flow barred the platform's delay cells with the
other small ``xp`` cells, so each hold repair strung two to four buffers.
The cells ``HB1xp67`` to ``HB4xp67`` are now freed around each hold repair
call, and only there. Tried on the tree stage of 1.0, this cut the stage's
hold cells from 2,442 to 1,553.

Scan links between clock leaves. The first top layout with the clock gates
held 10,843 hold cells, 8,590 of them ``HB1xp67`` and 4,974 chains ending at
scan inputs. At the tree stage of that run, before hold repair, 1,718 scan
inputs had under 5 ps of hold slack on links between two clock domains
(two gates, or a gate and the free tree) against 39 on links inside one. A
link between two leaf nets loses the common part of the two clock paths.
The tree stage now regroups each chain's own flops by clock leaf net, in the
order in which the stitch met them, keeping the ends of each run. The links
between leaf nets fell from 6,678 to 1,300 at the top and from 2,700 to 406
in the partition, and the top's tree stage added 1,879 hold cells where it
had added 4,032. In the partition the final count fell from 2,385 to 528.

SRAM inputs. The SRAM view asks for 50 ps of hold on every input. With each
bank SRAM centred on its launching registers, some 600 inputs missed the
hold margin by up to 17 ps at FF, and about 1,100 of the 3,775 hold cells
of that layout stood before the bank write multiplexers and the SRAM pins.
The specification now plans each bank SRAM's clock 20 ps ahead of its
launching registers at FF, which is 35 ps at SS (section Clocks, reset and
test). Behind the bank group's gate a bank SRAM could come no earlier than
the top of the gate's subtree. The first try sized the group's gate up to
drive the SRAM buffers from its own output: the group's registers then came
out earlier as well, the launching registers of a bank SRAM spread over up
to 64 ps, and the SRAMs stood up to 101 ps off their planned arrival at
global route. Each bank SRAM now has a copy of its group's clock gate, with
the same enable and test enable, which takes its clock from a free-tree net
within 60 um and stands beside that net's driver. Hung at the SRAM's pin,
the copy's stub on a trunk net made every register below that trunk up to
15 ps later, and the partitions 33 to 41 ps early against their neighbours.

Surplus hold cells. Hold is repaired on the global routes, before the ECO
stage's clock plan moves SRAMs and partitions. Each ECO round now takes out
every hold cell without which the paths behind it would still keep 12 ps of
hold slack, and then repairs hold again. In the final layout the rounds took
out 2,310, 1,116 and 1,090 cells and hold repair put part of them back, so
that the top went from 3,426 hold cells after routing to 2,433. The first
version stopped on a destroyed net where two removed cells stood in series
(review row R24); it now notes the driving pin by name.

Repair buffers at the top
-------------------------

Of the 4,650 load and slew buffers and 520 length buffers of 1.0, nets with
fewer than 16 loads carry 3,542; about one buffer goes in for every 65 um
of wire beyond 60 um, whatever the fan-out. The long nets are the queue
links between the partitions and the queue-link unit (1,271), the IMEM
programming bus (518), the divide results (386), the SRAM read data (459)
and the feeder's stream lanes up the bank columns (281). Copies of their
registers give no gain, since each bus must still cross the die. Only two
nets fan out across the whole die: ``scan_en_i`` (380 load and slew buffers
and 363 rebuffers, although sign-off holds it constant in both modes) and
the crossbar's reset (85). The crossbar's read pointers, slot write enables
and response selects, with 40 to 52 loads over 40 to 80 um, carry 381 load
buffers and 869 rebuffers; two copies of each would save about 240 cells.
None of these was changed in this release: the clock gates and the hold
fixes met the targets without them, and copies of registers would change the
frozen RTL.

Threshold and size recovery
---------------------------

``repair_timing -recover_power 100`` with 30 ps of setup kept back, run on
the partition's global routes, changed no cell: the cell count, area and
slack of the final stage were the same. The setup repair of every stage
already sizes all cells for area where paths meet (11,513 cells down at the
partition's tree stage), and SLVT is 5% of the cells. It was not added to
the flow. Leakage is 0.3% of the partition's power at the typical corner.

Results
-------

The recorded runs (``make signoff SIGNOFF_RECORD=--record`` in the working
tree, on those layouts) ended::

    SIGNOFF PASS bct_complex: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bct_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        3 of 3 items passed      (partition: power_mw 4.97, cell_area_um2 3275.9, die area)
    PASS  goals        4 of 4 items passed      (top: power_mw 117.5, cell_area_um2 7552.2, die area, workload)

.. list-table::
   :header-rows: 1

   * - Target of release 1.1
     - Release 1.0
     - Release 1.1
   * - Partition ``power_mw`` at most 6.0 mW
     - 7.83 mW
     - 4.97 mW
   * - Top ``power_mw`` at most 130 mW
     - 148.7 mW
     - 117.5 mW (own cells 49.0, partitions 39.7, SRAMs' 1.2 mW each 28.8)
   * - Top hold cells at most 2,500 (flow, final database)
     - 5,219
     - 2,433
   * - Partition cell area no larger than 1.0's
     - 3,658.6 um2
     - 3,275.9 um2
   * - Top cell area no larger than 1.0's
     - 8,792.7 um2
     - 7,552.2 um2
   * - Setup at SS
     - +35.8 ps, +135.7 ps
     - +31.0 ps, +146.0 ps
   * - Hold at FF
     - +10.3 ps, +9.6 ps
     - +11.2 ps, +10.0 ps
   * - Static drop
     - 0.18%, 1.66%
     - 0.14%, 1.60%
   * - Synthesised cells
     - 21,742, 42,433
     - 17,360, 33,680
   * - Workload
     - 5.42 complex MACs a cycle
     - 5.42 complex MACs a cycle

The own checks on the same layouts: skew SS sinks 59.1 ps, boundary 15.5 ps,
SRAM 23.3 ps, ports 6.5 ps; FF 42.1, 16.7, 14.2 and 4.7 ps, all within
their budgets. Flat timing: setup +25.2 ps at SS and hold +7.1 ps at FF in
both modes (release 1.0: +33.3 and +10.2 ps).

What failed or was not run
--------------------------

* The partition's starting utilization is 52.8% of the rows at the
  floorplan, against 55% to 61%. Release 1.1 keeps the outline frozen in
  release 1.0 at 58% of that netlist, and the clock gates took the cells
  below it. The floorplan check reports the item as a listed miss
  (``tb/pending``).
* The top's tree builder gave runs of the same netlist top-register spreads
  of 20 to 55 ps at SS, depending on what the tree stage hung on the trunk
  nets. The skew budgets passed in the final layout with 1.7 ps to spare at
  the SRAMs at SS.
* Sign-off's mutant check of the partition counted mutant 23 (the readers'
  address test stuck at 1) as a survivor in the recorded run (93.3%) and as
  equivalent in an earlier run of the same netlist (96.7%): its own proof
  ran out of time on a loaded machine. The decoder lets a CSR instruction
  write only a writable CSR, and the readers' are the only writable ones,
  so no write can tell. A proof of our own at the partition's level gave no
  answer in 600 s and is not kept.
* The repair buffers at the top were read but not changed by structure
  (see above): 3,768 load and slew buffers and 3,701 rebuffers remain.
* ``repair_timing -recover_power`` was tried on the partition only.
* Clock gates at the ends of port and boundary paths are not measured by
  the skew check (review row R26).
