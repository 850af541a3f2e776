Clock skew at the SRAMs and the partition boundaries
====================================================

The plan gives each SRAM 25 ps against the registers that drive it and each
single-hop partition boundary 25 ps, at SS and at FF (review finding R11).
``make check-skew`` measures both on the flat design, the top's routed
netlist and parasitics with each partition's own.

Starting point
--------------

The clean-checkout run on ``f7dda62`` left bank group 1 at 28.0 ps at SS,
with the boundaries at 14.3 ps. The tree stage already centred each SRAM
among its drivers and each partition among the top registers beside it,
on placement estimates. The first top layout with the scan-in register
(``533cead``), with the same tree stage, gave::

    skew: SS boundary FAIL, 7570 measured, worst 26.8 ps against 25.0 ps,
          u_core3/u_pipeline.dsq_a_q[27]$_DFFE_PP_/CLK to u_divsqrt0.u_pending.a_q[3][27]$_DFFE_PP_/CLK
    skew: SS sram FAIL, 13152 measured, worst 39.9 ps against 25.0 ps,
          u_xbar.g_core[0].u_fifo.head_data_q[1]$_DFFE_PP_/CLK to g_bank[5].u_bank.u_sram.u_macro/clk
    skew: FF sram pass, 13152 measured, worst 18.5 ps against 25.0 ps

Cause
-----

A small change of the netlist moved these figures by more than 10 ps, so
they are set by the error of the tree stage's estimates, not by the tree's
structure. Bank 5's SRAM and its 797 drivers, at SS:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Tree stage (estimate)
     - Routed (extracted)
   * - Crossbar FIFO heads of the eight cores
     - 394.1 to 407.9 ps
     - 367.1 to 396.1 ps
   * - Feeder and drain registers
     - 394.9 to 404.6 ps
     - 368.4 to 396.3 ps
   * - Bank 5's own registers, behind the group's clock gate
     - 410.7 to 411.5 ps
     - 400.4 to 403.5 ps
   * - Bank 5's SRAM
     - 416.3 ps
     - 407.0 ps

Routing made the leaves earlier by 8 to 27 ps, unevenly: the clock nets are
priced on M5 at the tree stage and routed on M4 to M7, with detours. The
drivers' spread grew from 17 to 36 ps, the gated group (bank registers and
SRAM) ended at the late end, and no position of the SRAM alone within 25 ps
of all drivers was left at the tree stage's choices. The IMEMs showed the
same effect against the configuration decoder's 41 write registers, and the
partition boundary against the division units' operand registers.

Attempts
--------

All three work on the routed database in the ECO stage, after the tree
stage's own centring (the attempt of the previous pass). Each measures on
the extracted parasitics and prices a move by the change that it makes in
the placement estimate, added to the measured arrival. The moves are: a
bank group's clock gate to another net of the free tree, an SRAM buffer to
another net of its subtree or another size, a partition's clock pin or own
clock buffer to another net or size, and a register that holds an SRAM or
partition above the target to another leaf of its own subtree within
30 um. A gated register or SRAM never leaves its gate's subtree. The ECO
round then reroutes the touched nets, repairs hold where the moves broke
the 5 ps margin, and refills.

.. list-table::
   :header-rows: 1

   * - Attempt
     - SRAM, SS / FF
     - Boundary, SS / FF
     - What decided it
   * - Tree stage only (``533cead``)
     - 39.9 / 18.5 ps
     - 26.8 / 24.1 ps
     - starting point
   * - 1. One round, each move priced on its own SRAM only
     - 33.7 / 24.5 ps
     - 30.2 / 24.0 ps
     - A gate moved onto a free-tree net slowed that net's other sinks by
       10 ps (``u_xbar.drn_wait_q[3]`` from 396 to 407 ps), which the
       pricing did not see.
   * - 2. Every move priced on all pins below the nets whose load or driver
       it changes, one cost over all SRAMs and partitions, up to three
       rounds, register moves
     - 26.0 / 22.9 ps
     - 25.1 / 22.1 ps
     - The IMEMs' drivers include the partitions' fetch registers, which
       the plan left out, and the plan judged a partition against every
       register on a path to it rather than the single-hop pairs of the
       budget.
   * - 3. As 2, with each partition that drives an SRAM counted at either
       end of its insertion range, and the boundary judged on the budget's
       pairs (buffers and inverters into a port, at most one gate out of it)
     - 23.2 / 23.0 ps
     - 24.1 / 22.6 ps
     - passes

Result
------

With the third form in the ECO stage, the top flow rebuilt by make from the
tree stage on (four threads), then ``make check-skew``::

    skew: SS boundary pass, 7570 measured, worst 24.1 ps against 25.0 ps
    skew: SS sram pass, 13152 measured, worst 23.2 ps against 25.0 ps
    skew: FF boundary pass, 7570 measured, worst 22.6 ps against 25.0 ps
    skew: FF sram pass, 13152 measured, worst 23.0 ps against 25.0 ps
    skew: PASS, worst in ps: SS sinks 48.3, SS boundary 24.1, SS sram 23.2, SS ports 6.1,
          FF sinks 34.0, FF boundary 22.6, FF sram 23.0, FF ports 2.7

The rounds cost about 900 hold buffers and 15 ps of setup slack (145.0 to
130.1 ps at SS); hold at FF ends at +10.2 ps on the flow's timing. The
margins are thin, 0.9 ps on the boundary at SS, and they rest on the
routed database of this netlist: a later change of the netlist or the tree
stage can move them by several ps, so the check runs on every rebuild.
