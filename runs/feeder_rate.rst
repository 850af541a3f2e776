Feeder at full rate
===================

The workload must keep ``smp_ready_o`` high through its measured window. Two
runs decided how the feeder and the banks share cycles.

Cycle model, before the RTL. With the feeder and the drain alternating on a
bank clash, as the plan had it, the feeder lost 44 bank cycles to the drain in
the window of the 128-subcarrier kernel. At full rate it can never win them
back, its backlog reached 13 beats, and ``smp_ready_o`` was low in 10 cycles.
The feeder now wins over the drain (review row R15). The model then showed 0
cycles low and an unchanged estimate of 5.86 complex MACs per cycle; the
drain lost 68 bank cycles to the feeder instead.

Bench, on the RTL. On commit ``0b1c5c9``, with a four-beat feeder buffer::

    BENCH FAIL test=workload: smp_ready_o was low in 1 cycles of the measured
    window

The cycle came 30 cycles after START, while all eight cores loaded their
weights from the same banks and a core request that had waited eight cycles
won its bank over the feeder, as the aging rule requires. The feeder's buffer
now holds eight beats (commit ``5295a46``), which absorbs such a cycle until
the next header beat, which needs no bank, wins it back. The workload then
kept ``smp_ready_o`` high through the window at 5.69 complex MACs per cycle.
