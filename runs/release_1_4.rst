Release 1.4
===========

Release 1.4 is not made yet: its release run, of commit ``f37c104``, did
not pass. That commit is release 1.3 (commit ``49cca71``; 1.2 is
``d0944b6``, 1.1 ``a3613c8`` and 1.0 ``9536901``) with the status topology
ECO on its routed top, which adds the queue links' ring selection to bit 16
of the STATUS beat and of the STATUS cluster register (run record *Status
topology ECO*). The release run took a fresh clone of it with an empty
build folder (a link to a folder of its own under ``/var/cache``), and
ran::

    make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=8 THREADS=4

That rebuilds both base levels to GDS, runs the sign-off command with its
release bars on the partition, builds the base top's views, then signs off
the base top, then builds the ECO (patched copy, its synthesis, the points
that differ, the patch, the ECO stage, the final stage, the GDS and the
views) and signs off the ECO'd top. It then traces the scan chains of both
tops, builds the hand-off from the ECO'd top (``make handoff``), and runs
every own check on the ECO'd top, each damaged twin and the mutant proofs.
The run took 2 hours 41 minutes (14:52 to
17:33 UTC) and exited 2, with ``cluster-signoff`` and ``eco-signoff`` listed
as failed; every later step passed.

Both base levels' DEFs are byte-identical to 1.3's: a build of commit
``49cca71`` to its final stage on the same machine (``make complex-views``,
then ``make cluster-final``) gives the same SHA-256 sums as the release run,
``5de76a36...`` for the partition and ``dbd81561...`` for the top. The base
levels were judged against 1.3's record. The ECO'd top's DEF is byte-identical to the
one on which the recorded run of the ECO's configuration wrote its rows of
``runs/signoff.csv``, and the release run's ``record`` check compared its
figures with them.

Verdicts
--------

The partition passed. Both tops failed the sign-off command's RTL check
alone, each on its own, with every other check passed::

    SIGNOFF PASS bct_complex: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bct_cluster (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL bct_cluster_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, faults

    bct_cluster       FAIL  rtl   4 of 6 items passed, 3064 s
    bct_cluster_eco   FAIL  rtl   4 of 6 items passed, 3110 s
        error registers: 3 of 10726 registers' next states are undecided
        fail macros: 16 of 3272 macro inputs differ from the RTL:
        g_bank[9].u_bank.u_sram.u_macro/clk, ...
        note: 16 registers of the final netlist have no partner:
        sram_gate_0, sram_gate_1, ...

The base top's DEF is byte-identical to 1.3's, whose release run passed the
same check with the same configuration, and the ECO'd top's to the one on
which the recorded run of the ECO's configuration passed it (``rtl 7 of 7
items passed``). The sixteen unpaired registers are the SRAMs' clock gate
copies that the top's tree stage makes (``sram_gate_*``, copies of the bank
groups' gates); the check proves them as enables when it pairs them, and
every difference that it reports comes through them. On this machine both
tops' checks wrote a second reading of the design 42 minutes in, whether
the configuration's patience was 3 (base top) or 6 (ECO), and ended with
the gates unpaired; in the earlier passing runs the whole check took about
33 minutes. Signed off one after the other, as here, and side by side, as
in the fourth run below, the result was the same. The cause inside the
check was not found, and no further attempt fitted in the session: the item
is open (README, Open).
Own checks
----------

Every own check ran on the ECO'd top (the reset check on the patched RTL),
after the two tops' scan traces (``scan: PASS`` on the base top and on the
ECO'd top, 16 of 16 chains matching the record, and the damaged record
failing on chain 0). Their last lines::

    vt: PASS, SLVT share bct_complex 3.5%, bct_cluster 1.8% (limit 25.0%)
    x_reset: PASS, 0 of 107 signals unknown after reset, 106 cycles after edge 4
    scan_shift: bct_complex PASS, 2 chains, longest 1960 flops
    scan_shift: bct_cluster PASS, 16 chains, longest 2630 flops
    flat_timing: PASS, worst slack in ps: func SS setup 24.1 hold 26.7; func FF setup 419.9 hold 10.4; shift SS setup 6389.7 hold 26.7; shift FF setup 6669.9 hold 10.4
    skew: PASS, worst in ps: SS sinks 54.5, SS boundary 17.7, SS sram 22.8, SS ports 7.6, FF sinks 40.6, FF boundary 16.0, FF sram 19.0, FF ports 5.2
    ir: PASS, VDD 0.19% + 0.33% = 0.52%, VSS 0.19% + 0.31% = 0.50% of 0.70 V
    eco points: PASS, the netlists differ at exactly the 5 named points
    bit16: PASS, 32 runs failed, every error on bit 16 alone
    mutants: 2 of 2 proved equal

Each damaged twin failed on its damage (``vt``, ``x_reset``,
``scan_shift``, ``flat_timing``, ``skew`` with its two pending-row twins,
``ir``, ``clock share``, ``eco points`` on bit 17, ``bit16`` on bit 17, the
hand-off's two SDC copies and both mutants that change the outputs).
The figures equal those of the first release run and those that the
document *Own checks* gives (section Results).

Hand-off
--------

``make handoff`` wrote 25 view files and the manifest from a clean tree,
the partition's from its passing run and the top's from the ECO'd top, with
the parasitics of each level's sign-off run. Both modes' SDC of each level
passed the hand-off's own port check. The manifest states the failed
verdict of the ECO'd top and names the ECO and its base::

    commit    f37c1041e1322d04faa351ade5719a09d46bb1c0
    tree      clean
    sign-off  bct_complex: PASS (build/signoff/bct_complex)
    sign-off  bct_cluster: FAIL (build/signoff/bct_cluster_eco)
    eco       bct_cluster: status topology ECO (eco/status_topology.patch), on the routed bct_cluster of commit 49cca71

So this hand-off is not signed off, and the integration notes say so.

The first release run
---------------------

A first release run, of commit ``17211a5`` (10:04 to 11:27 UTC, stopped in
its damaged twins), did not pass. The ECO'd top's sign-off, run beside the
base top's as ``make signoff`` runs them, failed its RTL check on a layout
byte-identical to the one on which the recorded run had passed it::

    FAIL  rtl          4 of 6 items passed, 2482 s
            error registers: 3 of 10726 registers' next states are undecided,
            with differences elsewhere: u_ctrl.reg_rdata_o[0], ...
            fail macros: 16 of 3272 macro inputs differ from the RTL:
            g_bank[9].u_bank.u_sram.u_macro/clk, ...
            note: 16 registers of the final netlist have no partner:
            sram_gate_0, sram_gate_1, ...

The recorded run had proved the same 16 SRAM clock gates as enables
(``macros pass 3272 of 3272``) in 1,955 s. In the release run the check took
2,482 s, wrote a second reading of the design late in the run, and left the
gates unpaired, so the differences all came through them. The cause taken is
time: two tops were signed off side by side with six threads each. The
ECO's configuration now has twice the base top's patience. The same run's
hand-off stopped because the ECO's sign-off report reads two final DEFs,
the ECO'd top's and, as the ``[frozen]`` start, the base top's; the input
check of the hand-off now takes the DEF of the build that it hands off. The
own checks of that run passed on the same ECO'd layout, with the figures
given above. Commit ``8f3941a`` holds both fixes.

The second and third release runs
---------------------------------

A second release run, of commit ``8f3941a`` (from 11:28 UTC), had passed
the partition's sign-off and was inside the two tops' sign-off when its
machine was shut down; nothing of it was kept. The third, of the same commit
on the machine that replaced it (from 12:14 UTC), rebuilt the partition and
the base top, and the partition passed its sign-off (28 passed). The ECO's
points step then stopped::

    eco equivalence: verdict NOT-EQUIVALENT (exit 1)
    eco equivalence: the list of points is cut short
    eco equivalence: FAIL, no answer (exit 2)
    eco: the netlists do not differ by a listed set of points

The equivalence run found the same five points, but marked its list cut
short: it stops once it has found differences, and left 729 compare points
undecided on this machine, where on the first machine the same netlists
gave a whole list. A list that is not whole can't name the ECO's points, so
the step stopped, as it must. The points step now proves its list whole: it
cuts both netlists at the listed registers' data inputs, each joined to one
new input shared by both, and compares again until the cut pair passes
(``flow/eco/cut_points.py``; the tools folder's README). On the same
netlists the cut pair passed in the second round with the same five points;
with the damaged ECO's bit 17 the list held six, and cut at only four of the
five the comparison failed on the fifth. The ECO stage then gave a DEF
byte-identical to the recorded run's (SHA-256 ``374eb265...``), and the own
check ``check-eco-points`` and its damaged twin gave the same verdicts as
before on the routed netlists. The third run was stopped in the base top's
sign-off. Commit ``069813c`` holds the change.

The fourth release run
----------------------

The fourth, of commit ``069813c`` (from 13:14 UTC), passed the partition's
sign-off and the ECO's points step, and its ECO stage gave the recorded
run's DEF again. The two tops were then signed off side by side with six
threads each, as ``make signoff`` then ran them, and both failed sign-off's
RTL check alone, the base top's too, which had passed it in 1.3's release
run, where it ran by itself::

    bct_cluster       FAIL  rtl   4 of 6 items passed, 3702 s
    bct_cluster_eco   FAIL  rtl   4 of 6 items passed, 3544 s
        error registers: 3 of 10726 registers' next states are undecided
        fail macros: 16 of 3272 macro inputs differ from the RTL:
        g_bank[9].u_bank.u_sram.u_macro/clk, ...
        note: 16 registers of the final netlist have no partner:
        sram_gate_0, sram_gate_1, ...

Every other check of both tops that had finished passed. The failure is the
one of the first release run, now on both tops. The cause taken was load:
two tops side by side past the check's time-out, which the sign-off command
scales by a configuration's patience. ``make signoff`` now signs off the
base top and then the ECO'd top, each by itself, as 1.3's release did the
base top (commit ``f37c104``). The run was stopped in the ECO's sign-off.
The release run above, of ``f37c104``, disproved that cause: signed off
alone, both tops failed the same way.
