Release 1.5
===========

Release 1.5 is commit ``8991b52``: release 1.3 with the decoder's START
hold, the partition's port budgets restored to their share, and the ring
selection in bit 16 of the status word, both levels laid out anew (run
record *START hold and port budgets*). The release run took a fresh clone
of it with an empty build folder (a link to a folder of its own under
``/var/cache``), and ran::

    make signoff SIGNOFF_RECORD=--release

That makes the patched copy, rebuilds both levels to GDS, runs the sign-off
command once on each level with its release bars, builds the top's views,
traces the scan chains, builds the hand-off (``make handoff``), and runs
every own check, each damaged twin and the mutant proofs. It ran for 67 minutes (from 03:11 to
04:18 UTC) on 15 cores, beside a run of the CI script on the same commit
for its first 13 minutes, and exited 0.

Both levels' DEFs are byte-identical to those of the working tree on which
the recorded runs wrote ``runs/signoff.csv`` (SHA-256 ``6cda8579f246146e...``
for the partition and ``97340de13c3d3a75...`` for the top), and the release
run's ``record`` checks compared its figures with that record.

Verdicts
--------

::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed      (each level)
    PASS  goals        4 of 4 items passed        (partition)
    PASS  goals        5 of 5 items passed        (top)
    PASS  rtl          6 of 6 items passed        (partition)
    PASS  rtl          7 of 7 items passed        (top)
    PASS  levels       1 of 1 items passed        (top)

The figures are those of the recorded runs, given in the run record *START
hold and port budgets* and in the README.

Own checks
----------

::

    scan: PASS
    vt: PASS, SLVT share bct_complex 8.6%, bct_cluster 3.7% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 45.8 hold 32.2; func FF setup 412.6 hold 8.3; shift SS setup 6439.2 hold 32.2; shift FF setup 6700.0 hold 8.3
    skew: PASS, worst in ps: SS sinks 64.5, SS boundary 18.1, SS sram 20.3, SS ports 5.3, FF sinks 39.4, FF boundary 21.1, FF sram 16.9, FF ports 4.8
    ir: PASS, VDD 0.18% + 0.32% = 0.50%, VSS 0.23% + 0.30% = 0.53% of 0.70 V
    bench unmended: PASS, the bench fails on the unmended decoder in the held run's part alone
    mutants: 2 of 2 proved equal

Every damaged twin failed on its damage, as the guide Own checks lists,
and so did both damaged copies of the hand-off SDC.

Hand-off
--------

``make handoff`` wrote 25 files from a clean tree::

    commit    8991b521abaeeb7664c3ca99f79f7ab9400ac0f5
    tree      clean
    sign-off  bct_complex: PASS (build/signoff/bct_complex)
    sign-off  bct_cluster: PASS (build/signoff/bct_cluster)
    patches   patches/status_topology.patch, patches/start_behind_error.patch

What was not run
----------------

The release run signs off the bench's 16-bank build alone, so the new bench
part has not run with 8 banks. The hold-cell table (``make hold-table``)
was not run on this layout.
