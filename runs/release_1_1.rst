Release 1.1
===========

Release 1.1 is commit ``a3613c8``. It keeps the function, the ports and the
outlines of release 1.0 (commit ``9536901``) and lowers the workload power
of both levels (run record *Power and area recovery*). The release run took a
fresh clone of it with an empty build folder (a link to a folder of its own
under ``/var/cache``), and ran::

    make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=8 THREADS=4

That rebuilds both levels to GDS, runs the sign-off command once on each level
with its release bars, builds the top's views, traces the scan chains, builds
the hand-off (``make handoff``), and runs every own check, each damaged twin
and the mutant proofs. It ran for 3,921 s (65 minutes, from 19:46 to 20:52 UTC) on 15 cores and
exited 0. A first start, in another folder, was stopped within a minute and
nothing of it was used; its last two lines stand at the head of the run's
log.

The figures in ``runs/signoff.csv`` come from whole runs with ``--record`` in
the working tree, on the same layouts: the release run's DEFs, netlists and
partition GDS are byte-identical to those of the recorded runs. Those runs
ended SIGNOFF PASS at both levels and were committed as ``a3613c8``. The
release run's ``record`` checks compared its figures with them.

Verdicts
--------

::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed        (partition: power_mw 4.97, at most 6.0;
                                                   cell_area_um2 3275.9, at most 3658.6; die area)
    PASS  goals        4 of 4 items passed        (top: power_mw 117.5, at most 130; cell_area_um2
                                                   7552.2, at most 8792.7; die area; workload 5.42)
    PASS  levels       1 of 1 items passed        (top: bct_complex's whole run says PASS)
    PASS  record       16 of 16 items passed      (each level)
    PASS  drc          3 of 3 items passed        (partition: 36 of 72 windows; top: 204 of 1020)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``bct_complex``
     - Top ``bct_cluster``
   * - Setup slack at SS
     - +31.0 ps
     - +146.0 ps
   * - Hold slack at FF
     - +11.2 ps
     - +10.0 ps
   * - Static drop of VDD
     - 0.14%
     - 1.60%
   * - Power on the workload
     - 4.97 mW
     - 117.5 mW (eight partitions included; SRAMs from Liberty and 1.2 mW
       each)
   * - Hold cells on the final database (flow)
     - 528
     - 2,433
   * - Synthesised cells
     - 17,360
     - 33,680
   * - Cell area
     - 3,275.9 um2
     - 7,552.2 um2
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
     - 6.2 ps
     - 10.6 ps

Own checks
----------

::

    scan: PASS                                        (16 of 16 chains match their record)
    scan: the damaged record failed on chain 0, as it must
    vt: PASS, SLVT share bct_complex 5.1%, bct_cluster 3.6% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 25.2 hold 30.0; func FF setup 401.9 hold 7.1;
                 shift SS setup 6445.1 hold 30.0; shift FF setup 6685.3 hold 7.1
    skew: PASS, worst in ps: SS sinks 59.1, SS boundary 15.5, SS sram 23.3, SS ports 6.5,
          FF sinks 42.1, FF boundary 16.7, FF sram 14.2, FF ports 4.7
    ir: PASS, VDD 0.14% + 0.39% = 0.53%, VSS 0.14% + 0.42% = 0.55% of 0.70 V
    mutants: 2 of 2 proved equal
    (every check-NAME-bad, handoff-sdc-bad and mutant-proofs-bad failed on its damage, as it must)

The SRAM row is measured about each bank SRAM's planned lead (35 ps at SS,
20 ps at FF). The floorplan check is not part of ``make signoff``; in CI on
this commit it reports the partition's starting utilization, 52.8%, as the
listed miss of ``tb/pending`` and ends OPEN.

Hand-off
--------

::

    handoff: bct_complex sign-off run in build/signoff/bct_complex on this layout, verdict PASS
    handoff: bct_cluster sign-off run in build/signoff/bct_cluster on this layout, verdict PASS
    handoff: PASS bct_complex_func.sdc gives the 1096 port times of the mode's constraints, and refers to no arrival script
    handoff: PASS bct_cluster_func.sdc gives the 588 port times of the mode's constraints, and refers to no arrival script
    handoff: wrote build/handoff/MANIFEST with 25 files from commit a3613c8, tree clean

``make handoff-tables`` on the release build gave the integration notes'
tables unchanged.

What was not run
----------------

The DRC deck ran on the windows that sign-off draws at each level, not on the
whole die. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to
the cells' pins, and the SRAMs and, at the top, the partitions were taken as
their LEF pins and GDS. The SRAMs have a typical view only, so SRAM paths,
power and drop are estimates. The protocol models (``make -f
model/model.mk model``) run outside the release run and were not run.
