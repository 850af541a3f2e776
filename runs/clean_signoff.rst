Clean-checkout sign-off
=======================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=6 THREADS=4`` ran in a
fresh clone of commit ``f7dda62`` with an empty build folder, from 06:50 to
08:52 (two hours). It built the partition and the top from the RTL to GDS,
ran the sign-off command on each level, traced the top's scan chains and ran
the six own checks and their damaged twins. It exited 1, because the own
skew check fails on the SRAM budget. The figures of both sign-off runs are
the ones in ``signoff.csv``.

Outcome
-------

======================  =============  ==========================================================
Step                    Result         Figures
======================  =============  ==========================================================
partition to views      done           setup +33.3 ps, hold +10.4 ps (flow), 0 router markers
top to GDS              done           setup +106.6 ps, hold +7.6 ps (flow), 0 router markers
partition sign-off      **PASS**       26 passed, 8 not applicable
top sign-off            OPEN           27 passed; open: equiv, rtl (the items of ``pending``)
top scan chain trace    PASS           16 of 16 chains match their record
check-vt                PASS           SLVT 3.1% partition, 3.8% top
check-x-reset           PASS           0 of 107 control outputs unknown after reset
check-scan-shift        PASS           2 and 16 chains, no bit wrong
check-flat-timing       PASS           ``func`` SS setup +33.3 ps, FF hold +7.6 ps
check-skew              FAIL           SRAMs 28.0 ps at SS against 25 ps; all else within budget
check-ir                PASS           VDD 0.18% + 0.59% = 0.77%, VSS 0.14% + 0.64% = 0.79%
damaged twins (six)     PASS           each check failed on its damaged input, as it must
======================  =============  ==========================================================

Sign-off figures
----------------

========================  ==================  ==================
Figure                    ``bct_complex``     ``bct_cluster``
========================  ==================  ==================
Setup slack (SS)          +35.8 ps            +108.8 ps
Hold slack (FF)           +10.3 ps            +4.9 ps
Port skew                 3.1 ps              7.2 ps
Synthesised cells         21,742              42,302
Cell area                 3,658.6 um2         8,751.7 um2
Utilization               64.1%               68.3%
Wire length               154,848 um          755,356 um
Power (workload, TT)      7.83 mW             148.8 mW
IR drop, VDD              0.18%               1.65%
Lines / branches          99.7% / 99.3%       99.9% / 99.3%
Mutants, all / control    90% / 95%           96.7% / 100%
Workload                  5.42 cmacs/cycle    5.42 cmacs/cycle
DRC windows run           36 of 72            204 of 1,020
========================  ==================  ==================

Lines from the reports::

    SIGNOFF PASS bct_complex: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    OPEN  equiv        5 of 6 items passed
            fail macros: 16 of 3272 macro inputs differ from the synthesised netlist: u_core7/scan_in_i[0], ...
    OPEN  rtl          4 of 6 items passed
            error registers: 4 of 10698 registers' next states are undecided, with differences elsewhere:
            u_xbar.g_bank[10].u_arbiter.lock_q, u_xbar.g_bank[15].u_arbiter.lock_q, ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN bct_cluster (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record
    skew: SS sram FAIL, 13152 measured, worst 28.0 ps against 25.0 ps, u_feeder.entry_data_q[6][33]$_DFFE_PP_/CLK
          to g_bank[5].u_bank.u_sram.u_macro/clk

Open items
----------

The top stays open on the partitions' scan inputs, which the chains drive
and ``[[inserted]] ports`` cannot name (a fault of the command, tried again
on this layout), and on four arbiter lock registers that the RTL check leaves
undecided while those inputs differ. Its hold slack of +4.9 ps at FF is the
thinnest margin of the run. The partition's mutant check leaves two
survivors (the readers' round-robin pointer and a bit that the queue's count
compare ignores) and the top's one (the reset of a slice's credit register);
the verification guide argues each. The deck ran on a fifth of the top's
windows, as the command draws them. The SRAMs of bank group 1 lie up to
28.0 ps from the registers that drive them at SS, against the plan's 25 ps.

Later commits
-------------

Commit ``20cfab7`` adds a part to the bench run ``reset`` that catches the
divider's end-of-division mutant. On it the partition's design, bench,
coverage, gate-level and mutant checks passed again (``--only
design,bench,coverage,mutants,gatesim``, mutants 93% and 100% with two
survivors). The layout and the RTL are unchanged.
