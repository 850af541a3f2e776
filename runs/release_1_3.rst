Release 1.3
===========

Release 1.3 is commit ``49cca71``. It keeps the function, the ports and the
outlines of release 1.2 (commit ``d0944b6``; 1.1 is ``a3613c8`` and 1.0
``9536901``), splits each clock skew budget between the partition's tree and
the top's, builds each tree to its share and stops each level's flow where
a share is exceeded (run record *Clock tree budgets*). The release run took
a fresh clone of it with an empty build folder (a link to a folder of its
own under ``/var/cache``), and ran::

    make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=8 THREADS=4

That rebuilds both levels to GDS, runs the sign-off command once on each level
with its release bars, builds the top's views, traces the scan chains, builds
the hand-off (``make handoff``), and runs every own check, each damaged twin
and the mutant proofs. It ran for about 60 minutes (from 05:38 to 06:37
UTC) on 15 cores and exited 0. A first start, on the commit before whose
message gave the top's VSS drop wrongly, was stopped within a minute and
nothing of it was used.

Both levels' DEFs are byte-identical to those of the working tree on which
the recorded runs wrote ``runs/signoff.csv`` (both SIGNOFF PASS with
``--record``), and the release run's ``record`` checks compared its figures
with that record.

Verdicts
--------

::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        4 of 4 items passed        (partition: die area 5555.9 um2, power 5.05 mW,
                                                   cell area 3292.7 um2)
    PASS  goals        5 of 5 items passed        (top: die area 91260 um2, power 118.2 mW,
                                                   cell area 7477.1 um2, workload 5.42)
    PASS  electrical   13 of 13 items passed      (top)
    PASS  ir           2 of 2 items passed        (top: VDD 1.26%, VSS 1.15%)
    PASS  levels       1 of 1 items passed        (top: bct_complex's whole run says PASS)
    PASS  record       16 of 16 items passed      (each level)
    PASS  drc          3 of 3 items passed        (partition: 36 of 56 windows; top: 186 of 928)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``bct_complex``, 1.3 (1.2)
     - Top ``bct_cluster``, 1.3 (1.2)
   * - Die
     - 79.758 x 69.66 um
     - 285.714 x 319.410 um
   * - Setup slack at SS
     - +32.0 ps (+31.9)
     - +66.4 ps (+63.2)
   * - Hold slack at FF
     - +11.7 ps (+9.1)
     - +10.1 ps (+10.3)
   * - Static drop of VDD and VSS
     - 0.19% and 0.19% (0.21%)
     - 1.26% and 1.15% (1.26% and 1.15%)
   * - Power on the workload
     - 5.05 mW (4.98)
     - 118.2 mW (117.8), eight partitions included; SRAMs from Liberty
       and 1.2 mW each
   * - Hold cells on the final database (flow)
     - 593 (507)
     - 2,736 (2,405), over the target of 2,500
   * - Synthesised cells
     - 17,360 (17,360)
     - 33,356 (33,255)
   * - Cell area
     - 3,292.7 um2 (3,292.3)
     - 7,477.1 um2 (7,782.6)
   * - Workload
     - 5.42 complex MACs a cycle, 3,022 cycles
     - 5.42 complex MACs a cycle, 3,022 cycles

Own checks
----------

::

    scan: PASS                                        (16 of 16 chains match their record)
    scan: the damaged record failed on chain 0, as it must
    vt: PASS, SLVT share bct_complex 3.5%, bct_cluster 1.8% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 24.1 hold 26.7; func FF setup 419.2 hold 10.3;
                 shift SS setup 6390.9 hold 26.7; shift FF setup 6669.2 hold 10.3
    skew: PASS, worst in ps: SS sinks 54.5, SS boundary 17.7, SS sram 22.8, SS ports 7.6,
          FF sinks 40.5, FF boundary 16.0, FF sram 19.0, FF ports 5.2
    ir: PASS, VDD 0.19% + 0.33% = 0.52%, VSS 0.19% + 0.31% = 0.50% of 0.70 V
    clock share: the damaged share stopped the report, as it must
    mutants: 2 of 2 proved equal
    (every check-NAME-bad, check-skew-pending-bad, handoff-sdc-bad and mutant-proofs-bad failed on
     its damage, as it must)

Every budget of the skew check is met with no listed miss; ``tb/pending``
holds no row. The floorplan check is not part of ``make signoff``; in CI on
this commit both levels pass it.

Hand-off
--------

::

    handoff: bct_complex sign-off run in build/signoff/bct_complex on this layout, verdict PASS
    handoff: bct_cluster sign-off run in build/signoff/bct_cluster on this layout, verdict PASS
    handoff: PASS bct_complex_func.sdc gives the 1096 port times of the mode's constraints, and refers to no arrival script
    handoff: PASS bct_cluster_func.sdc gives the 588 port times of the mode's constraints, and refers to no arrival script
    handoff: wrote build/handoff/MANIFEST with 25 files from commit 49cca71, tree clean

``make handoff-tables`` on the release build gave the integration notes'
generated tables, committed with this record.

What was not run or not met
---------------------------

* The top holds 2,736 hold cells against the target of 2,500 (run record
  *Clock tree budgets*).
* The grid fault at the bank SRAMs is found and not fixed; the bump array of
  28 um stays.
* The DRC deck ran on a sample of windows, as sign-off draws them.
* The SRAM-based figures (SRAM paths, power, drop) are estimates on a
  typical-only abstract view.
