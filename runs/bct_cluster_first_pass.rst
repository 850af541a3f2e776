Cluster top, first routed pass
==============================

The top ``bct_cluster`` was taken from detailed placement to GDS with the
new stages (scan, clock tree, global and detailed route, fill, ECO, final
reports and the GDS merge), and the whole sign-off was run on it with
``signoff run -j 8 signoff/bct_cluster.toml``. The sign-off ran on commit
``f72076a`` with the flow's changes uncommitted. The partition views were
those of the partition's routed run (LEF, SS and FF, written at 00:37). The
partition flow writes no TT view yet, so the run read one written by the
partition's own view script from the same final database
(``-D partition_typical=build/troute/views/bct_complex_TT.lib``). Without it
structure, equiv and ir stop at once on the missing file.

Flow
----

=====================  =========  ===  =======  ========  =======  =======
Stage                  Setup SS   TNS  Hold FF  Overflow  Markers  Cells
                       (ps)            (ps)
=====================  =========  ===  =======  ========  =======  =======
Detailed placement     +92.2      0    --       --        --       53,669
Scan                   +111.3     0    --       --        --       54,457
Clock tree             +22.9      0    +5.5     --        --       56,142
Global route           +21.1      0    +8.6     0         --       59,566
Final, extracted       +42.5      0    +7.9     --        20       59,566
=====================  =========  ===  =======  ========  =======  =======

Placement and scan are timed on an ideal clock. Cells exclude taps and
fillers. The global route left 825 gcell edges above their adjusted capacity,
all with free tracks. The tree stage took 462 clock buffers and the hold
repairs about 6,000 buffers, most of them at the SRAM inputs, which need 50
ps of hold. From the scan stage to the GDS the stages took 12 minutes on four
threads, in under 2.3 GB.

The first global route, with slew and load repair on the routes, buffered
30,000 nets over the partitions for sharper edges (32,796 buffers, 7.7
minutes), then lost setup and overflowed at bank column D. That repair was
taken out of the stage, since the placement's repair already meets every
limit, and the next global route closed with no overflow.

The first clock tree hung each SRAM clock pin on a leaf net, and the pin's
25 fF made the bank SRAMs up to 100 ps late against their drivers. A buffer
of its own at each SRAM pin, on the parent net of the nearest leaf, brought
that to 37 ps.

Sign-off
--------

The run took 58 minutes on eight threads. 25 checks passed, among them
slack (36 of 36: setup +56 ps, hold +8.3 ps), clocks, electrical, routing,
lvs, grid, bench, gatesim, coverage, mutants, power (86.5 mW) and ir (1.43%
against 2.0%). These failed::

    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 3272 macro inputs differ from the synthesised netlist:
            u_core7/scan_in_i[0], u_core7/scan_in_i[1], u_core6/scan_in_i[0], ...
    FAIL  rtl          4 of 6 items passed
            error registers: 6 of 10689 registers' next states are undecided, with
            differences elsewhere: u_xbar.g_bank[11].u_arbiter.lock_q, ...
            fail macros: 16 of 3272 macro inputs differ from the RTL: u_core7/scan_in_i[0], ...
    FAIL  drc          3 of 6 items passed
            fail rule/M7.W.2: 1929 of 'Max. horizontal width of M7 : 640nm' at (130.41, 77.81) ...
            fail rule/M8.L.1: 4 of 'Minimum feature length of M8 : 40nm' at (136.69, 156.95) ...
            fail rule/V6.S.1-2-3: 29022 of 'Min. spacing between V6 : 45nm' at (130.67, 77.81) ...
    OPEN  levels       0 of 1 items passed
            fail bct_complex: build/signoff/bct_complex/report.json says OPEN
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bct_cluster

Diagnosis and fixes
-------------------

The M7 and V6 markers lie in the via stacks of the power grid. The stacks
from the 0.8 um M9 straps onto the SRAMs' M4 pins were full via arrays,
whose M7 landings are 0.8 um wide and whose V6 cuts stand 34 nm apart, and
the stacks onto the partitions' M5 straps had the same V6 pitch. The SRAM
stacks are now single cuts, as the rails' already were, and the partition
stacks keep their arrays at a cut pitch of 80 nm.

The M8 markers, and the router's own 20 markers, are minimum-area patches
that the grid adds to the M8 landings of SRAM stacks beside the east edge of
bank column B. Each runs into the end of an M8 strap whose edge it misses by
8 to 32 nm. The ECO stage moves each of the 16 patches to the other side of
its landing, one spacing short of the strap, and the router's checker then
reads 0 markers there, against 20 before.

The chains must drive the partitions' scan inputs, which the RTL wires
straight to the top's scan ports. The checks compare them as macro inputs,
and ``[[inserted]] ports`` takes top-level ports only: with
``u_core*/scan_in_i*`` added, equiv and rtl stopped with "matches no port of
the final netlist". These items stand in ``signoff/pending`` as faults of the
command. The undecided arbiter registers are settled by random runs, which
the check skips while other points differ, and equiv proves every register
against the synthesised netlist.

The partition's run is OPEN on its bench rows, which leaves levels open, and
the record row is written by a whole run with ``--record`` once the rest
passes.

The grid change redoes the layout from the grid stage. That second pass
took 16 minutes to the GDS:

=========================  ==================  ==================
Figure                     First pass          Second pass
=========================  ==================  ==================
Setup, SS (flow)           +42.5 ps            +136.7 ps
Hold, FF (flow)            +7.9 ps             +8.4 ps
Router markers             20                  0
Cells                      59,566              58,534
Flat clock spread, SS      47.8 ps             55.0 ps
Port registers, SS         7.1 ps              11.2 ps
Partitions, SS             19.8 ps             22.2 ps
SRAMs, SS                  37.4 ps             42.6 ps
=========================  ==================  ==================

A partial sign-off of the second pass (``--only
equiv,rtl,drc,lvs,routing,slack,clocks,electrical,macros,grid``) read the
same partition views. In it lvs passed 7 of 7 and grid 7 of 7 with the
single-cut SRAM stacks, and slack 36 of 36 (setup +142.1 ps at SS, hold +8.5
ps at FF in both modes), electrical 13 of 13 and macros 11 of 11. equiv and rtl stopped at once on the trial entry
``u_core*/scan_in_i*``, which was taken out again. ``make
cluster-scan-check`` traced all 16 chains of the second pass from input to
output port through their partition chains, in the recorded order and not
inverted.

Not checked
-----------

The drc of the second pass had not finished when this record was written.
In its first 18 of 204 windows it found none of the first pass's grid rules,
but it found new markers on signal wires in the spine, which the router's
checker does not know: M2.S.2 and M2.S.6 (2 each), M4.W.5 and M5.W.5 (4
each), at (147.13, 127.87), (145.90, 153.76), (145.90, 161.81) and (153.17,
175.33) among others. The grid fix therefore rests on the cause above and on
lvs and grid, and the M8 patches on the router's checker. Shift-mode hold is the tightest figure of
the first run (+8.3 ps at FF), since the layout repairs the functional mode
alone. The partitions are timed by their Liberty views, not flat, and the
clock figures of the flow count a partition's registers at its pin arrival
plus the clock tree path of its view. Power, IR drop and every path through
an SRAM rest on the SRAMs' typical-only model and are estimates.
