Release 1.0
===========

Release 1.0 is commit ``9536901``. The release run took a fresh clone of it
with an empty build folder (a link to a folder of its own under
``/var/cache``), and ran::

    make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=8 THREADS=4

That rebuilds both levels to GDS, runs the sign-off command once on each level
with its release bars, builds the top's views, traces the scan chains, builds
the hand-off (``make handoff``), and runs every own check, each damaged twin
and the mutant proofs. It ran for 3,696 s (62 minutes, from 13:09 to 14:11
UTC) on 15 cores and exited 0.

The release bars compare the run's main figures with ``runs/signoff.csv``
and refuse to write that file. A first attempt on a clean clone of
``1983bf2`` with ``SIGNOFF_RECORD="--release --record"`` built both levels
and stopped at each sign-off run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures in ``runs/signoff.csv`` therefore come from whole runs with
``--record`` in the working tree, on layouts compared byte for byte with
those that the first attempt's clean clone built (DEF, netlists and GDS of
both levels, all the same). Those runs ended SIGNOFF PASS at both levels,
the partition with 27 checks and the top with 29, and were committed as
``9536901``. The release run's ``record`` checks compared its figures with
them.

Verdicts
--------

::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        2 of 2 items passed        (top: bench_cmacs_per_cycle 5.42, at least 5;
                                                   die_area_um2 97404, at most 97500)
    PASS  levels       1 of 1 items passed        (top: bct_complex's whole run says PASS)
    PASS  record       16 of 16 items passed      (each level)
    PASS  drc          3 of 3 items passed        (partition: 36 of 72 windows; top: 204 of 1020)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``bct_complex``
     - Top ``bct_cluster``
   * - Setup slack at SS
     - +35.8 ps
     - +135.7 ps
   * - Hold slack at FF
     - +10.3 ps
     - +9.6 ps
   * - Static drop of VDD
     - 0.18%
     - 1.66%
   * - Power on the workload
     - 7.83 mW
     - 148.7 mW (eight partitions included; SRAMs from Liberty only)
   * - Synthesised cells
     - 21,742
     - 42,433
   * - Cell area
     - 3,658.6 um2
     - 8,792.7 um2
   * - Die area
     - 6,082.0 um2
     - 97,403.7 um2
   * - Workload
     - 5.42 complex MACs a cycle, 3,022 cycles
     - 5.42 complex MACs a cycle, 3,022 cycles
   * - Mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - Lines and branches covered
     - 99.7% and 99.3%
     - 99.9% and 99.3%
   * - Port register skew about the mean
     - 3.1 ps
     - 12.8 ps

Own checks
----------

::

    scan: PASS                                        (16 of 16 chains match their record)
    scan: the damaged record failed on chain 0, as it must
    vt: PASS, SLVT share bct_complex 3.1%, bct_cluster 4.5% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 33.3 hold 28.4; func FF setup 416.1 hold 10.2;
                 shift SS setup 6446.1 hold 28.4; shift FF setup 6688.0 hold 10.2
    skew: PASS, worst in ps: SS sinks 48.3, SS boundary 24.1, SS sram 23.2, SS ports 6.1,
          FF sinks 34.0, FF boundary 22.6, FF sram 23.0, FF ports 2.7
    ir: PASS, VDD 0.18% + 0.59% = 0.77%, VSS 0.14% + 0.64% = 0.79% of 0.70 V
    mutants: 2 of 2 proved equal
    (every check-NAME-bad, handoff-sdc-bad and mutant-proofs-bad failed on its damage, as it must)

Hand-off
--------

::

    handoff: bct_complex sign-off run in build/signoff/bct_complex on this layout, verdict PASS
    handoff: bct_cluster sign-off run in build/signoff/bct_cluster on this layout, verdict PASS
    handoff: PASS bct_complex_func.sdc gives the 1096 port times of the mode's constraints, and refers to no arrival script
    handoff: PASS bct_cluster_func.sdc gives the 588 port times of the mode's constraints, and refers to no arrival script
    handoff: wrote build/handoff/MANIFEST with 25 files from commit 9536901, tree clean

The manifest lists 25 files: for each level the merged GDS, LEF, Liberty
(SS and FF, and TT for the partition), the netlists for timing and for LVS,
SPEF at SS, TT and FF, the SDC of both modes and the scan chains.
``make handoff-tables`` on the release build gave the integration notes'
tables unchanged.

What was not run
----------------

The DRC deck ran on the windows that sign-off draws at each level, not on the
whole die (the lines above give the counts). ASAP7 has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins, and the SRAMs and, at the
top, the partitions were taken as their LEF pins and GDS. The SRAMs have a
typical view only, so SRAM paths, power and drop are estimates. The protocol
models (``make -f model/model.mk model``) were not run in the release run;
they run outside it.
