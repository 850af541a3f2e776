Runs
====

One row for each run that reached a stage and decided something. Setup is
the worst slack at SS with 5% OCV and 40 ps of uncertainty, hold at FF. Cell
area leaves out taps and fill. The record named in the last column gives the
reports and the causes.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Level, stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``557fb97``
     - partition, detailed placement
     - +59.3 ps
     - 0
     - --
     - --
     - --
     - 3,047 um2 at synthesis
     - *Partition outline from the first synthesis*
   * - ``0b1c5c9``
     - top, detailed placement (ideal clock)
     - +131.9 ps
     - 0
     - +3.6 ps
     - --
     - --
     - --
     - *Top level, first placement*
   * - ``a29edc1``
     - partition, GDS and whole sign-off
     - +34.4 ps
     - 0
     - +6.7 ps
     - 0
     - 0 router markers
     - 3,670 um2
     - *Core complex, first routed pass*
   * - ``1488941``
     - partition, GDS and whole sign-off (run 5, OPEN)
     - +71.8 ps
     - 0
     - +10.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,638 um2
     - *Core complex, first routed pass*
   * - ``f72076a`` with the top's routing stages uncommitted
     - top, GDS and whole sign-off (FAIL)
     - +56.3 ps
     - 0
     - +8.3 ps
     - 0
     - 30,955 deck markers (grid vias)
     - 8,965 um2
     - *Cluster top, first routed pass*
   * - ``7e55b03``'s stages, second layout
     - top, GDS and partial sign-off
     - +142.1 ps
     - 0
     - +8.5 ps
     - 0
     - 0 router markers; deck unfinished
     - --
     - *Cluster top, first routed pass*
   * - ``f7dda62``, clean checkout
     - partition, GDS and whole sign-off (PASS)
     - +35.8 ps
     - 0
     - +10.3 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2
     - *Clean-checkout sign-off*
   * - ``f7dda62``, clean checkout
     - top, third layout, GDS and whole sign-off (OPEN)
     - +108.8 ps
     - 0
     - +4.9 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 8,752 um2
     - *Clean-checkout sign-off*
   * - ``a334b9b`` and ``92bca20``, same RTL
     - both levels, GDS (copied stage scripts against shared ones)
     - partition +33.3 ps, top +106.6 ps (flow)
     - 0
     - +10.4 ps, +7.6 ps (flow)
     - 0
     - 0 router markers
     - --
     - *Stage scripts shared by both levels*
   * - ``533cead``
     - top, GDS, equiv, rtl and structure (scan-in register)
     - +145.0 ps (flow)
     - 0
     - +8.7 ps (flow)
     - 0
     - 0 router markers
     - --
     - *Scan-in register at the top*
   * - ``6cf8dcf``
     - top, GDS with the clock ECO rounds; sign-off of every layout,
       logic, timing and deck check
     - +135.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 8,793 um2
     - *Clock skew at the SRAMs and the partition boundaries*
   * - layouts of ``1983bf2``, working tree
     - both levels, whole sign-off with ``--record`` (PASS, PASS)
     - partition +35.8 ps, top +135.7 ps
     - 0
     - +10.3 ps, +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2, 8,793 um2
     - *Release 1.0*
   * - ``9536901``, clean checkout
     - both levels, release run with the release bars (PASS, PASS), hand-off
     - partition +35.8 ps, top +135.7 ps
     - 0
     - +10.3 ps, +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2, 8,793 um2
     - *Release 1.0*
   * - ``9cc0c54`` with the synthesis clock gates uncommitted
     - partition, GDS and power check (gates of ``ICGx1`` sized by
       synthesis, then 8 to 32 bits behind ``ICGx4``)
     - +35.4 ps, +47.9 ps (flow)
     - 0
     - +10.6 ps, +9.3 ps (flow)
     - 0
     - 0 router markers
     - 3,472 um2, 3,474 um2 (flow); 5.64 and 5.03 mW
     - *Power and area recovery*
   * - ``9cc0c54`` with the gates and delay cells uncommitted
     - top, GDS (top run 1)
     - +80.2 ps (flow)
     - 0
     - +9.6 ps (flow)
     - 0
     - 20 router markers on grid patches, mended by the ECO stage
     - 65,404 um2 (flow), 10,843 hold cells
     - *Power and area recovery*
   * - ``c7bf5b1`` with the chains regrouped by leaf uncommitted
     - top, GDS and power check (top run 2)
     - +63.1 ps (flow)
     - 0
     - +11.0 ps (flow)
     - 0
     - 0 after the ECO stage
     - 64,932 um2 (flow), 3,775 hold cells
     - *Power and area recovery*
   * - ``c7bf5b1`` with the bank gates sized up uncommitted
     - top, global route (top run 3, stopped)
     - +50.4 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 0
     - --
     - SRAMs up to 101.5 ps off their planned arrival
     - *Power and area recovery*
   * - ``c7bf5b1`` with gate copies, the ECO hold recovery and a 20 ps
       lead at SS uncommitted
     - top, GDS and skew check (top run 4)
     - +130.8 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 after the ECO stage
     - 2,741 hold cells; skew check FAIL, SRAM 25.6 ps at SS
     - *Power and area recovery*
   * - ``c7bf5b1`` with the lead at 35 ps (SS) and 20 ps (FF) uncommitted
     - top, GDS (top run 5)
     - +127.7 ps (flow)
     - 0
     - +10.8 ps (flow)
     - 0
     - 0 after the ECO stage
     - 2,609 hold cells; partitions 33 to 41 ps early at the tree stage
     - *Power and area recovery*
   * - ``c7bf5b1`` with the gate copies beside their tapped drivers
       uncommitted
     - top, GDS and skew check (top run 6)
     - +127.5 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 after the ECO stage
     - 2,175 hold cells; skew check PASS
     - *Power and area recovery*
   * - ``57b4ddb`` (IMEMs centred, four threads)
     - both levels, GDS, skew and flat timing checks (top run 7)
     - +25.2 ps, +131.1 ps (flow)
     - 0
     - +10.9 ps, +10.5 ps (flow)
     - 0
     - 0 after the ECO stage
     - 3,303 um2, 64,942 um2 (flow); 528 and 2,433 hold cells
     - *Power and area recovery*
   * - layouts of ``57b4ddb``, working tree
     - both levels, whole sign-off with ``--record`` (PASS, PASS), own
       checks, hand-off
     - partition +31.0 ps, top +146.0 ps
     - 0
     - +11.2 ps, +10.0 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,276 um2, 7,552 um2; 4.97 mW and 117.5 mW
     - *Power and area recovery*
   * - ``a3613c8``, clean checkout
     - both levels, release run with the release bars (PASS, PASS), hand-off
     - partition +31.0 ps, top +146.0 ps
     - 0
     - +11.2 ps, +10.0 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,276 um2, 7,552 um2; 4.97 mW and 117.5 mW
     - *Release 1.1*
   * - ``dbc042c`` (partition outline at 58%, four threads)
     - partition, GDS and views
     - +25.5 ps (flow)
     - 0
     - +10.7 ps (flow)
     - 0
     - 0 router markers
     - 3,318 um2 (flow), 507 hold cells; its tree spreads 27 ps at SS
     - *Floorplan re-fit*
   * - working tree on ``dbc042c``, top following the new outline
     - top, GDS and skew check (top run 1)
     - +51.7 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 router markers
     - 2,306 hold cells; skew check FAIL, boundary 30.2 ps, SRAM 26.6 and
       26.8 ps
     - *Floorplan re-fit*
   * - working tree, gate centring at the tree stage
     - top, ECO stage (top run 2), stopped
     - +20.9 ps at the tree stage (flow)
     - 0
     - +6.7 ps (flow)
     - --
     - --
     - tree stage register spread 57 ps at SS, against 34 ps
     - *Floorplan re-fit*
   * - working tree, gates beside their new drivers
     - top, GDS and skew check (top run 3)
     - +154.3 ps (flow)
     - 0
     - +11.5 ps (flow)
     - 0
     - 0 router markers
     - 2,455 hold cells; skew check FAIL, SRAM 38.5 ps at SS
     - *Floorplan re-fit*
   * - ``4bebf26`` (gate groups in the ECO's clock plan)
     - top, GDS and own checks (top run 4)
     - +51.7 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 router markers
     - 60,946 um2 (flow), 2,543 hold cells; skew check OPEN, boundary 27.0
       ps at SS, SRAM 25.1 ps at FF
     - *Floorplan re-fit*
   * - working tree, partition port latency in the clock plan
     - top, GDS and skew check (top run 5)
     - +51.7 ps (flow)
     - 0
     - +10.8 ps (flow)
     - 0
     - 0 router markers
     - 2,515 hold cells; skew check FAIL, boundary 34.9 ps between two
       partitions, SRAM 32.6 ps at SS
     - *Floorplan re-fit*
   * - layouts of ``4bebf26``, working tree
     - both levels, whole sign-off with ``--record`` (PASS, FAIL on
       electrical and ir), own checks, hand-off
     - partition +31.9 ps, top +63.3 ps
     - 0
     - +9.1 ps, +10.4 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,292 um2, 7,771 um2; top VSS drop 2.22%, 178 slew faults on the
       scan enable
     - *Floorplan re-fit*
   * - ``6e5c525`` (scan enable slew repaired in the ECO stage)
     - top, GDS and own checks (top run 6); sign-off IR check alone with
       bump arrays of 30, 25 and 28 um on the layout before
     - +51.6 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 router markers
     - 2,405 hold cells; skew check OPEN, boundary 25.8 ps at SS, SRAM
       25.3 ps at FF
     - *Floorplan re-fit*
   * - ``d0944b6``, clean checkout
     - both levels, release run with the release bars (PASS, PASS), hand-off
     - partition +31.9 ps, top +63.2 ps
     - 0
     - +9.1 ps, +10.3 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,292 um2, 7,783 um2; 4.98 mW and 117.8 mW; top drop 1.26%
     - *Release 1.2*
   * - ``baccc33`` with M5 straps over the SRAMs, on the 1.2 netlists
     - top, GDS; sign-off IR check alone at 35 and 28 um, deck alone
     - +111.3 ps (flow)
     - 0
     - +10.7 ps (flow)
     - 0
     - 0 router markers; deck 0 violations
     - VSS drop 0.83% (35 um) and 0.60% (28 um), from 2.22% and 1.15%
     - *Clock tree budgets*
   * - working tree on ``baccc33``, partition tree at 10 ps (run 1)
     - partition, GDS and views; top, tree stage, stopped by its clock check
     - +24.1 ps (flow)
     - 0
     - +11.6 ps (flow)
     - 0
     - 0 router markers
     - partition 3,318 um2 (flow), 593 hold cells; boundary registers 7.3 ps
       (27 ps of all registers in 1.2)
     - *Clock tree budgets*
   * - working tree, top tree at 17 ps, centring at both corners (run 2)
     - top, ECO stage, stopped
     - -45.6 ps after the ECO's first round (flow)
     - --
     - +10.4 ps (flow)
     - --
     - 9,347 router violations in the second round
     - whole slew repair buffered 1,577 nets; the extraction refused the
       layout
     - *Clock tree budgets*
   * - working tree, review faults mended (run 3)
     - top, ECO stage, stopped
     - --
     - --
     - --
     - --
     - --
     - the ECO's slew repair again buffered 1,589 nets
     - *Clock tree budgets*
   * - working tree, limit repair by driver sizing (run 4)
     - top, final stage, stopped by its clock check
     - +58.9 ps (flow)
     - 0
     - +10.4 ps (flow)
     - 0
     - 0 router markers
     - boundary 25.9 and 25.3 ps with the partition's shares
     - *Clock tree budgets*
   * - working tree, clock plan on the common neighbour search (run 5)
     - top, GDS and views
     - +58.9 ps (flow)
     - 0
     - +10.4 ps (flow)
     - 0
     - 0 router markers
     - 2,824 hold cells; boundary 22.9 and 21.8 ps, SRAM 22.8 and 19.5 ps
       with the shares
     - *Clock tree budgets*
   * - working tree, rules at the tree stage alone, new SRAM grid (run 6)
     - both levels; top stopped at its tree stage
     - partition +25.8 ps (flow)
     - 0
     - +10.3 ps (flow)
     - --
     - --
     - partition 622 hold cells; top 25.9 ps between cores 1 and 2, 27.4 ps
       at bank 10
     - *Clock tree budgets*
   * - working tree, partition pairs in the tree stage's centring (run 7)
     - top, tree stage, stopped by its clock check
     - --
     - --
     - --
     - --
     - --
     - boundary 33.2 ps at SS
     - *Clock tree budgets*
   * - ``88d6b6b`` with the M5 straps over the SRAMs (run 8)
     - both levels, GDS, views and own checks
     - partition +24.1 ps, top +60.5 ps (flow)
     - 0
     - +11.6 ps, +10.5 ps (flow)
     - 0
     - 0 router markers
     - 593 and 1,836 hold cells; skew check PASS; not kept (supply straps on
       M5, refused by the floorplan check in CI)
     - *Clock tree budgets*
   * - ``341a75c``, the grid of 1.2 (run 9, the release's layout)
     - both levels, GDS, views, own checks and the recorded sign-off run
     - partition +24.1 ps, top +59.7 ps (flow)
     - 0
     - +11.6 ps, +10.4 ps (flow)
     - 0
     - 0 router markers
     - 593 and 2,736 hold cells; skew check PASS, boundary 17.7 ps, SRAM
       22.8 ps at SS
     - *Clock tree budgets*
   * - working tree, M9 straps set against the SRAMs (run 10)
     - top, final stage, stopped by its clock check
     - +94.9 ps after the ECO (flow)
     - 0
     - +10.5 ps (flow)
     - 0
     - 0 router markers
     - 3,181 hold cells; boundary 25.2 ps at SS with the shares
     - *Clock tree budgets*
   * - ``49cca71``, clean checkout
     - both levels, release run with the release bars (PASS, PASS), hand-off
     - partition +32.0 ps, top +66.4 ps
     - 0
     - +11.7 ps, +10.1 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,293 um2, 7,477 um2; 5.05 mW and 118.2 mW; top drop 1.26%; skew
       check PASS
     - *Release 1.3*
   * - ``5a67d50``
     - ECO'd top, ECO stage and sign-off without the patched bench (FAIL:
       equiv, rtl on three skid entries; bench)
     - +66.4 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 7,479 um2; 23 cells added, 6 removed
     - *Status topology ECO* (attempts)
   * - ``17211a5``
     - ECO'd top, recorded sign-off of the ECO's configuration (PASS)
     - +66.4 ps
     - 0
     - +10.1 ps
     - 0
     - 0 router markers
     - 7,479 um2; 28 cells added, 6 removed, 79 nets rerouted; 118.2 mW
     - *Status topology ECO*
   * - ``17211a5``, clean checkout
     - all three levels, first release run (PASS, PASS, FAIL: the ECO's
       rtl, SRAM clock gates unpaired on a time-out); hand-off stopped
     - partition +32.0 ps, ECO'd top +66.4 ps
     - 0
     - +11.7 ps, +10.1 ps
     - 0
     - 0 router markers
     - own checks on the ECO'd top all PASS
     - *Release 1.4*
   * - ``8f3941a``, clean checkout, replacement machine
     - partition signed off (PASS); ECO points step stopped (the list of
       points cut short)
     - partition +32.0 ps
     - 0
     - +11.7 ps
     - 0
     - --
     - base DEFs byte-identical to 1.3's
     - *Release 1.4*
   * - ``069813c``, clean checkout
     - partition PASS; both tops FAIL on rtl alone, signed off side by side
       (SRAM clock gates unpaired on a time-out)
     - partition +32.0 ps
     - 0
     - +11.7 ps
     - 0
     - --
     - ECO'd DEF byte-identical to the recorded run's
     - *Release 1.4*
   * - ``f37c104``, clean checkout
     - all three levels, release run, tops one after the other (PASS; FAIL
       and FAIL on rtl alone, SRAM clock gate copies unpaired)
     - partition +32.0 ps, top +66.4 ps, ECO'd top +66.4 ps
     - 0
     - +11.7 ps, +10.1 ps, +10.1 ps
     - 0
     - 0 router markers
     - base DEFs byte-identical to 1.3's, ECO'd DEF to the recorded run's;
       every own check PASS
     - *Release 1.4*
   * - ``a882c2b`` with the port budgets uncommitted
     - partition, tree stage (stopped: boundary registers 12.5 ps against
       10 ps at SS)
     - +45.6 ps (tree stage)
     - 0
     - +7.7 ps
     - --
     - --
     - --
     - *START hold and port budgets*
   * - ``a882c2b`` with the port budgets and the partition's slew aim
       uncommitted
     - partition, GDS and recorded sign-off (PASS)
     - +57.2 ps
     - 0
     - +11.2 ps
     - 0
     - 0 router markers
     - 3,287 um2; 5.04 mW
     - *START hold and port budgets*
   * - ``04f69f2`` and interim forms of its tree stage
     - top, tree stage (stopped three times: 26.2, 26.9 and 27.8 ps on a
       boundary at SS)
     - +64.8 ps (tree stage)
     - 0
     - +5.7 ps
     - --
     - --
     - --
     - *START hold and port budgets*
   * - ``04f69f2``, tree stage judged only at the final stage
     - top, final stage (stopped: 44.2 ps on a boundary at SS)
     - --
     - --
     - --
     - 0
     - 0 router markers
     - not kept
     - *START hold and port budgets*
   * - ``6f69119``
     - top, GDS and recorded sign-off (PASS)
     - +132.6 ps
     - 0
     - +9.5 ps
     - 0
     - 0 router markers
     - 7,581 um2; 118.4 mW; 3,732 hold cells; every own check PASS
     - *START hold and port budgets*
   * - ``8991b52``, clean checkout
     - both levels, release run (PASS, PASS)
     - partition +57.2 ps, top +132.6 ps
     - 0
     - +11.2 ps, +9.5 ps
     - 0
     - 0 router markers
     - DEFs byte-identical to the recorded runs'; every own check PASS
     - *Release 1.5*

Outline
-------

The outlines of release 1.2. Releases 1.0 and 1.1 had a partition of
83.43 x 72.90 um and a top of 293.058 x 332.370 um (record *Floorplan
re-fit*).

================  =====================  ==============  =============
Level             Die (width x height)   Die area        Core area
================  =====================  ==============  =============
``bct_complex``   79.758 x 69.66 um      5,555.9 um2     5,237.9 um2
``bct_cluster``   285.714 x 319.410 um   91,259.9 um2    90,642.8 um2
================  =====================  ==============  =============

Other records: *Release 1.5* (its release run), *START hold and port
budgets* (release 1.5: the decoder's
START hold, the partition's port budgets and the clock trees that the new
layouts needed), *Status topology ECO* (the functional ECO of release 1.4's
candidate, which was not released, and the reading of where 1.3's top's
hold cells sit, with the generated table ``hold_cells_1_3.rst``), *Clock tree budgets* (the split of the skew budgets between
the levels, the reading of both trees, with the generated tables
``clock_tree_tables.rst`` and ``clock_tree_tables_1_2.rst``, and the SRAM
grid), *Floorplan re-fit* (the outlines of release 1.2 and the
clock skew after them), *Power and area recovery* (clock gates, hold cells and the
planned lead of the bank SRAM clocks), *Queue hop rate* (the four-cycle hop loop),
*Feeder at full rate* (feeder priority and its eight-beat buffer) and
*Cases of the second plan reading* (the four cases of the second plan reading). The
figures that sign-off compares with the next run stand in ``signoff.csv``,
which the command writes with ``--record``.
