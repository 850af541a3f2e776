Floorplan re-fit
================

Release 1.1 kept the partition outline that release 1.0 sized for the
netlist before synthesis gated its clocks, and the gated netlist filled
52.8% of its rows at the floorplan, against the 58% of the requirements.
This record covers release 1.2, which sets the partition outline again from
the netlist of 1.1 and lets the top's floorplan follow it. The RTL, the
constraints and the tools are those of 1.1. The derivations stand in the
floorplan guide (sections Die outline and Centre strip). Figures below are
from the flow's own reports on the final databases, the floorplan check and
the own skew check, all at four threads. Sign-off's figures are in the
record *Release 1.2*.

Outlines
--------

The partition's core is 77.598 by 67.50 um (1437 sites by 250 rows), 58.0%
of it filled at the floorplan by the 3,010.6 um2 of cells with scan flops and
26 um2 of taps. The floorplan stage now derives the same outline from the
netlist, taps included, and writes it to ``outline.txt``. The top's channel
widths were checked against the cells that the routed 1.1 top placed in
each region (``scripts/channel_use.tcl``): the spine and the control
channels hold 69% and 62% of their rows beside the bank array, so no width
changed, and the die shrank by the partitions alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Die
     - 83.43 x 72.90 um
     - 79.758 x 69.66 um
     - 293.058 x 332.370 um
     - 285.714 x 319.410 um
   * - Die area
     - 6,082.0 um2
     - 5,555.9 um2
     - 97,403.7 um2
     - 91,259.9 um2
   * - Starting utilization (floorplan check)
     - 52.8%
     - 58.0%
     - 19.6%
     - 20.7%
   * - Final utilization (flow, design area over core)
     - 57%
     - 63%
     - 67%
     - 67%
   * - Wire length after detailed routing
     - 145,587 um
     - 143,333 um
     - 727,101 um
     - 725,312 um
   * - Global route edges over the adjusted capacity
     - 41, none short of tracks
     - none
     - 1,408, none short of tracks
     - 1,129, none short of tracks
   * - Cells synthesized
     - 17,360
     - 17,360
     - 33,680
     - 33,287
   * - Repair buffers (load and slew, rebuffer)
     - 0 and 1,320
     - 1 and 1,197
     - 3,768 and 3,701
     - 4,569 and 6,006
   * - Hold cells
     - 528
     - 507
     - 2,433
     - 2,405
   * - Setup at SS, hold at FF (flow, final)
     - +25.2 ps, +10.9 ps
     - +25.5 ps, +10.7 ps
     - +131.1 ps, +10.5 ps
     - +51.6 ps, +10.5 ps

Causes
------

The partition placed and routed as before on the smaller outline. Its clock
tree did not: the tree builder reported 25.1 ps of skew where the 1.1
outline had given 12.4 ps, and on the routed partition the middle of each
register's clock window spreads over 27 ps at SS, against 15 ps in 1.1.
Whole gated subtrees sit 10 to 13 ps early or late, each within 2 ps of
itself. The timing views carry that range (about 190 to 231 ps of insertion
at SS), and the top's boundary budget has to absorb it.

The top's synthesis reads the partition's SS timing view, so the new view
gave a new top netlist (33,287 cells against 33,680). Its placement met the
ideal clock with 86 ps where 1.1's had 116 ps, and the FIFO head to SRAM
path with 104 ps where 1.1's had 215 ps, and the repairs added some 3,100
buffers. The top's registers then spread over 40 ps at SS in the first
routed run, against 29 ps in 1.1: the bank groups' gated subtrees were 14
to 20 ps late and a few gated groups of 32 registers 11 to 13 ps early. The
registers that launch into a bank SRAM spanned up to 34 ps by themselves,
so a bank SRAM could come no nearer than 17 ps to its planned arrival. In
the release's layout the top's registers spread over 37 ps.

Attempts
--------

Five changes were tried against the skew budgets, each on a whole run to
the routed top and the own skew check, or stopped where the tree stage
showed it failing:

1. Centre each clock gate's registers on the mean register arrival at the
   tree stage, by moving the gate's clock input to another free-tree net
   within 60 um and trying its sizes. In the partition, whose registers are
   mostly gated, the mean of the few free-tree registers was the wrong
   target, and the routed spread rose from 27 to 44 ps. At the top, each
   moved gate hung a stub on another leaf net, and the tree stage's
   register spread rose from 34 to 57 ps. Withdrawn.
2. The same at the top, with each gate standing beside the driver of the
   net it tries, as the SRAM gate copies do. The sampled spread at the tree
   stage fell from 44.9 to 33.9 ps, but the routed top missed the SRAM
   budget by more (38.5 ps at SS) and the port registers came within 5.6 ps
   of theirs. Withdrawn: the tree stage's estimates did not carry to the
   routed clock.
3. In the ECO stage's clock plan, which works on the extracted arrivals,
   let each clock gate whose registers hold an SRAM or partition above the
   plan's target try the free-tree nets within reach and its sizes, kept
   only where the plan's cost falls. Kept: the SRAM budget went from 26.6
   and 26.8 ps to 24.9 and 25.1 ps at SS and FF, and the boundary from 30.2
   to 27.0 ps at SS. The hold repair after the moves added about 240 hold
   cells.
4. Size each of the partition's gates at its tree stage, and the buffers
   below it, against the mean of all its registers, leaving every net as
   it is. The sampled spread at the tree stage rose from 22.3 to 44.9 ps:
   a larger gate loads the leaf net that feeds it and its neighbours, so
   each size taken made the gates sized before it wrong. Withdrawn.
5. Give the top's clock plan each partition port's own latency, measured by
   the partition flow at each corner, in place of the view's range. The
   plan then saw the boundary pairs exactly, but not those between two
   partitions, which it does not model: moving the partitions' clock pins
   left core 1 to core 2 at 34.9 ps, and the plan gave up SRAM margin
   (32.6 ps at SS) for the partitions' gaps. Withdrawn.

.. list-table::
   :header-rows: 1

   * - Top run (all four threads)
     - Boundary SS / FF
     - SRAM SS / FF
     - Ports SS / FF
     - Sinks SS / FF
     - Hold cells
   * - Outline only (working tree on ``dbc042c``)
     - 30.2 / 21.9 ps
     - 26.6 / 26.8 ps
     - 9.7 / 7.9 ps
     - 79.7 / 62.0 ps
     - 2,306
   * - Attempt 2 (gates beside their drivers)
     - 30.9 / 19.4 ps
     - 38.5 / 26.4 ps
     - 24.4 / 15.2 ps
     - 74.8 / 51.3 ps
     - 2,455
   * - Attempt 3 (``4bebf26``)
     - 27.0 / 20.1 ps
     - 24.9 / 25.1 ps
     - 26.5 / 15.4 ps
     - 62.7 / 48.5 ps
     - 2,543
   * - Attempt 3 with the scan enable's slew repaired (``6e5c525``, the
       release's layout)
     - 25.8 / 21.9 ps
     - 22.5 / 25.3 ps
     - 29.0 / 16.7 ps
     - 67.9 / 51.1 ps
     - 2,405
   * - Attempt 5 (port latency)
     - 34.9 / 23.3 ps
     - 32.6 / 22.9 ps
     - 26.7 / 15.5 ps
     - 74.3 / 52.2 ps
     - 2,515

The budgets are 25 ps at the boundaries and the SRAMs, 30 ps at the port
registers and 100 ps over every sink.

Sign-off of the first layout
----------------------------

The recorded sign-off run of the layout of attempt 3 ended FAIL at the top
on two checks that the flow had not seen, with every other check passing:

* ``electrical``: 178 pins over the slew limit at SS in both modes, all on
  the scan enable's buffer tree (``load_slew12283/A`` at 442 ps, against
  320 ps). The layout holds ``scan_en_i`` at 0 by case analysis, so the
  flow's own count of slew faults skipped that constant tree, where
  sign-off judges every net. The ECO stage now counts and repairs slew and
  load with the scan enable free: the first round found 148 faults and the
  repair cleared them. The rounds that followed moved the clock plan's
  choices a little, and the hold cells fell to 2,405.
* ``ir``: a VSS drop of 2.22% against the top's 2.0%, at the supply pins of
  bank 7 (15.5 mV), with VDD at 1.60% as in release 1.1. The standard cells'
  worst drop was 5.9 mV, so most of it lies at the bank SRAMs' own pins.
  With the bump array of 35 um the bank columns A and D lie 14 um from the
  nearest bump column, as they did in 1.1, and the cause of the rise from
  1.1's 1.31% was not found. Sign-off's IR check on the same layout with
  other bump arrays (``--only ir``) gave the drops below, and the release
  takes the pitch of 28 um, which puts a bump column over each of the bank
  columns B and C.

============  ==============  ===========  ===========================
Pitch         Bumps           VDD drop     VSS drop, worst place
============  ==============  ===========  ===========================
35 um         8 x 9           1.60%        2.22%, bank 7
30 um         9 x 10          1.68%        2.05%, bank 5
25 um         11 x 12         1.06%        1.99%, bank 5
28 um         10 x 11         1.26%        1.15%, bank 7
============  ==============  ===========  ===========================

What failed or was not run
--------------------------

* In the release's layout the boundary budget at SS is missed by 0.8 ps
  (25.8 ps, from ``u_cfg_decoder.cfg_byte_q[4][3]`` to core 4's
  ``cfg_data_q[3]``, with core 7's outbound queue 2 against the top's link
  slice at 25.6 ps), and the SRAM budget at FF by 0.3 ps (25.3 ps, bank 9's
  merge registers), met with 2.5 ps to spare at SS. Both stand in
  ``tb/pending``, and the skew check reports them as listed misses and ends
  OPEN.
* The layout of attempt 3 held 2,543 hold cells, against at most 2,500;
  with the scan enable's slew repaired in the same ECO stage the release's
  layout holds 2,405.
* The port registers keep 1.0 ps of their 30 ps at SS (29.0 ps), where 1.1
  kept 23.5 ps.
* The partition's own tree (27 ps against 15 ps) was not brought back.
  The two tries on it, attempts 1 and 4, are above.
* The top's repair buffers rose by about 3,100 with the new netlist and
  were not reduced.
* The gate centring and gate sizing scripts of attempts 1, 2 and 4, and the
  port latency script of attempt 5, are not kept.
