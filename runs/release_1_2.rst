Release 1.2
===========

Release 1.2 is commit ``d0944b6``. It keeps the function and the ports of
releases 1.0 (commit ``9536901``) and 1.1 (commit ``a3613c8``), sets the
partition outline at 58% starting utilization and lets the top's floorplan
follow it (run record *Floorplan re-fit*). The release run took a fresh
clone of it with an empty build folder (a link to a folder of its own under
``/var/cache``), and ran::

    make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=8 THREADS=4

That rebuilds both levels to GDS, runs the sign-off command once on each level
with its release bars, builds the top's views, traces the scan chains, builds
the hand-off (``make handoff``), and runs every own check, each damaged twin
and the mutant proofs. It ran for about 61 minutes (from 00:55 to 01:57 UTC)
on 15 cores and exited 0. A first start, on the commit before, was stopped
after 13 minutes when CI showed the top's floorplan check failing on the
outline abstract (run record *Floorplan re-fit*), and nothing of it was used.

Both levels' DEFs are byte-identical to those of the working tree from
which the record was written. The figures in ``runs/signoff.csv`` come from
the recorded run of that working tree, with ``--record``, on the final
partition and on the top's first layout, before the ECO stage's slew repair
of the scan enable and the new bump array. That run ended SIGNOFF PASS at the
partition and FAIL at the top on its ``electrical`` and ``ir`` checks, which
the two changes closed. The release run's ``record`` checks compared its
figures with that record, within 2%.

Verdicts
--------

::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        4 of 4 items passed        (partition: die_area_um2 5555.9, at most 5556 and 6100;
                                                   power_mw 4.98, at most 6.0; cell_area_um2 3292.3,
                                                   at most 3658.6)
    PASS  goals        5 of 5 items passed        (top: die_area_um2 91259.9, at most 91260 and 97500;
                                                   power_mw 117.8, at most 130; cell_area_um2 7782.6,
                                                   at most 8792.7; workload 5.42)
    PASS  electrical   13 of 13 items passed      (top)
    PASS  ir           2 of 2 items passed        (top: VDD 1.26%, VSS 1.15%, at most 2.0%)
    PASS  levels       1 of 1 items passed        (top: bct_complex's whole run says PASS)
    PASS  record       16 of 16 items passed      (each level)
    PASS  drc          3 of 3 items passed        (partition: 36 of 56 windows; top: 186 of 928)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``bct_complex``, 1.2 (1.1)
     - Top ``bct_cluster``, 1.2 (1.1)
   * - Die
     - 79.758 x 69.66 um (83.43 x 72.90)
     - 285.714 x 319.410 um (293.058 x 332.370)
   * - Die area
     - 5,555.9 um2 (6,082.0)
     - 91,259.9 um2 (97,403.7)
   * - Setup slack at SS
     - +31.9 ps (+31.0)
     - +63.2 ps (+146.0)
   * - Hold slack at FF
     - +9.1 ps (+11.2)
     - +10.3 ps (+10.0)
   * - Static drop of VDD
     - 0.21% (0.14%)
     - 1.26% (1.60%)
   * - Power on the workload
     - 4.98 mW (4.97)
     - 117.8 mW (117.5), eight partitions included; SRAMs from Liberty
       and 1.2 mW each
   * - Hold cells on the final database (flow)
     - 507 (528)
     - 2,405 (2,433)
   * - Synthesised cells
     - 17,360 (17,360)
     - 33,255 (33,680)
   * - Cell area
     - 3,292.3 um2 (3,275.9)
     - 7,782.6 um2 (7,552.2)
   * - Workload
     - 5.42 complex MACs a cycle, 3,022 cycles
     - 5.42 complex MACs a cycle, 3,022 cycles
   * - Mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - Lines and branches covered
     - 99.7% and 99.3%
     - 99.9% and 99.3%

Own checks
----------

::

    scan: PASS                                        (16 of 16 chains match their record)
    scan: the damaged record failed on chain 0, as it must
    vt: PASS, SLVT share bct_complex 4.9%, bct_cluster 6.0% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 25.5 hold 27.3; func FF setup 427.7 hold 10.5;
                 shift SS setup 6423.4 hold 27.3; shift FF setup 6679.6 hold 10.5
    skew: OPEN, 2 listed misses, worst in ps: SS sinks 67.9, SS boundary 25.8, SS sram 22.5, SS ports 29.0,
          FF sinks 51.1, FF boundary 21.9, FF sram 25.3, FF ports 16.7
    ir: PASS, VDD 0.21% + 0.32% = 0.53%, VSS 0.16% + 0.30% = 0.46% of 0.70 V
    mutants: 2 of 2 proved equal
    (every check-NAME-bad, check-skew-pending-bad, handoff-sdc-bad and mutant-proofs-bad failed on
     its damage, as it must)

The two misses of the skew check are those listed in ``tb/pending``: the
boundary budget at SS (25.8 ps, from ``u_cfg_decoder.cfg_byte_q[4][3]`` to
core 4's ``cfg_data_q[3]``) and the SRAM budget at FF (25.3 ps, bank 9),
both against 25 ps. The floorplan check is not part of ``make signoff``; in
CI on this commit both levels pass it, the partition's starting utilization
at 58.0%.

Hand-off
--------

::

    handoff: bct_complex sign-off run in build/signoff/bct_complex on this layout, verdict PASS
    handoff: bct_cluster sign-off run in build/signoff/bct_cluster on this layout, verdict PASS
    handoff: PASS bct_complex_func.sdc gives the 1096 port times of the mode's constraints, and refers to no arrival script
    handoff: PASS bct_cluster_func.sdc gives the 588 port times of the mode's constraints, and refers to no arrival script
    handoff: wrote build/handoff/MANIFEST with 25 files from commit d0944b6, tree clean

``make handoff-tables`` on the release build gave the integration notes'
generated tables, committed with this record.

What was not run
----------------

* No recorded run was made on the final top layout, so ``runs/signoff.csv``
  holds the top's figures from its first layout (see above). The release
  run's own figures are those in this record.
* The DRC deck ran on a sample of windows, as sign-off draws them.
