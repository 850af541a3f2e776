Core complex, first routed pass
===============================

The partition ``bct_complex`` was taken from its clock tree to GDS with the
stages after the tree (``make complex-final``), its hand-off views were
written (``make complex-views``), and the whole sign-off was run on it with
``signoff run -j 8 signoff/bct_complex.toml``. Runs 1 and 2 ran on commits
``a29edc1`` and ``0b1c5c9``, with the same partition RTL. Commit ``1488941``
changed the queue RTL during run 3, and runs 4 and 5 ran on it after make had
rebuilt the partition from synthesis (3 minutes on 4 threads).

Flow
----

The global route keeps 25% of M2 and M3 and 20% of M4 and M5 back for
detailed routing, then repairs setup at SS and hold at FF on the routes. The
detailed route uses M2 to M5, with M1 for pin access only. Plain fillers of
all three threshold flavours fill the rows after routing. The ECO stage
extracts the routed layout and repairs only when setup, hold or a limit
misses. It found nothing to do in these runs, and was tried once on a
scratch copy with a 12 ps hold target: 179 endpoints were repaired, 973
nets routed again without a marker, and setup stayed at +26.4 ps. ASAP7 has
no antenna rules, so there is no antenna stage.

Figures on ``1488941``:

=====================  =========  ===  =======  ========  =======  ==========  ======
Stage                  Setup SS   TNS  Hold FF  Overflow  Markers  Cell area   Cells
                       (ps)            (ps)                        (um2)
=====================  =========  ===  =======  ========  =======  ==========  ======
Synthesis              --         --   --       --        --       --          21,465
Detailed placement     +85.0      0    --       --        --       --          23,440
Clock tree             +64.5      0    +5.8     --        --       --          24,114
Global route           +48.4      0    +12.0    0         --       3,665       24,578
Detailed route         --         --   --       --        0        3,665       24,578
Final, extracted       +61.0      0    +10.8    --        0        3,665       24,578
Sign-off, run 4        +71.8      --   +10.6    --        0        3,638       --
=====================  =========  ===  =======  ========  =======  ==========  ======

The global route left three gcell edges above their adjusted capacity, all
with free tracks, and its tightest area was 109% of what detailed routing
can fill over 0.9% of the die. Sign-off's KLayout deck found no marker
beyond those of the rules that stock blocks also break.

Run 1
-----

Every layout and timing check passed. These lines failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 20 unread inputs not listed under [[allow]]
            what = "unread_input": cfg_data_i[12], cfg_data_i[13], ...
    ERROR bench        0 of 1 items passed
            error run: the bench does not build: %Error: tb/bct_tb_pkg.sv:15:10:
            Import package not found: 'bct_asm_pkg'
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bct_complex

Coverage, mutants, gatesim, power and ir failed on the same bench build
error. Setup at SS passed by 34.4 ps and hold at FF by 6.7 ps.

Diagnosis and fixes
-------------------

QCFG and START use bits 11:0 of ``cfg_data_i``, so bits 31:12 are unread by
design. They are listed under ``[[allow]]`` with that reason, and the check
then passed 7 of 7.

The bench file list of the partition's design description lacks the
assembler, model and kernel packages that ``tb/bct_tb_pkg.sv`` imports. That
list is outside the layout flow, so the items stand in ``signoff/pending``.
With the three packages added to a scratch copy of the configuration, the
bench passed 4 of 4 on ``1488941`` (5.70 complex MACs per cycle), power read
7.67 mW and the static drop 0.16% (1.15 mV) against the 1.0% limit.

The hold margin of 6.7 ps meets sign-off, but flat timing at the top reads
hold inside a block 4 to 6 ps worse than the block alone. Repair at global
route now aims at 12 ps of hold, which cost 248 hold buffers and 0.5% of
cell area and left setup within 0.4 ps.

Run 3 failed ``rtl`` (216 of 3,894 registers' next states differ, in the
queues), because the queue RTL changed while it ran. Make rebuilt every
stage, and run 4 passed ``rtl``. Its only failure beyond the open bench items
was ``record``: setup slack 0.071792 ns, recorded as 0.034005. Run 5 was made
with ``--record`` to renew the row in ``runs/signoff.csv``, and ended
``SIGNOFF OPEN`` with 20 checks passed and the six bench items open.

=======================  ===============  ===============  ===============
Figure                   Run 1 (a29edc1)  Run 2 (0b1c5c9)  Run 4 (1488941)
=======================  ===============  ===============  ===============
Setup slack, SS          +34.4 ps         +34.0 ps         +71.8 ps
Hold slack, FF           +6.7 ps          +10.7 ps         +10.6 ps
Cell area                3,623.8 um2      3,643.0 um2      3,637.7 um2
Wire length              154,119 um       154,190 um       155,780 um
Checks passed            19               20               20
Checks failed            8                6                record
Checks open              --               --               6
=======================  ===============  ===============  ===============

Not checked
-----------

The bench, coverage, mutants, gate-level simulation, power and IR drop are
not judged while the bench does not build. The bench, power and drop
figures above come from a partial run on a scratch configuration. The final stage's own estimate (0.20% at SS, a toggle
rate of 0.1) is only a figure between runs. The KLayout deck ran on 36 of
the die's 72 windows, LVS traces metal and vias to the cells' pins with no
device extraction, and part of the RTL check rests on random cycles. The
abstract and the timing views are not judged at this level.
