# Lechwe-BCT

Lechwe-BCT is the uplink baseband compute cluster of a base-station processor,
hardened in ASAP7 at 800 MHz. Eight RV32IM core complexes with complex
multiply-accumulate units and register-mapped queues share sixteen
word-interleaved 256 x 32 SRAM banks through a crossbar. A 128-bit sample
stream feeds the banks and carries in-band configuration packets, and a
128-bit result stream drains them. The design has two levels: the partition
`bct_complex`, placed eight times, and the top `bct_cluster`, which holds the
crossbar, the streams, two binary32 divide/square-root units and all 24 SRAM
macros.

<img src="runs/bct_cluster_route.png" width="320" alt="Routed cluster top">

## State

The partition `bct_complex` is signed off: its whole sign-off run ended
**SIGNOFF PASS** in a clean checkout of commit `f7dda62` (`make signoff
SIGNOFF_RECORD=--record`, all 26 checks passed). The top `bct_cluster` is
**not signed off**: its whole run in the same clean checkout ended
**SIGNOFF OPEN** (27 checks passed, equiv and rtl open), with only the items
of `signoff/pending` failing. Two of them are faults of the command (reason starting with `tool:`): the
equivalence and RTL checks compare the partitions' scan inputs, which the
chains drive after placement, and `[[inserted]] ports` takes top-level ports
only. `make cluster-scan-check` stands in for them (16 of 16 chains traced).
The third is 4 arbiter registers that the RTL check leaves undecided while
those inputs differ. The run record *Clean-checkout sign-off* gives the
outcome of every step of that run, own checks included. `make signoff`
exited 1 there, because the own skew check fails on the SRAM budget below.
The tools folder names the tools that the flows call.

RTL freeze: the RTL is frozen at commit `4dd399b`, the last commit that
changes a file under `rtl/`. It moved there from `1488941` to fix two faults
that a second reading of the plan found (an error could block the sample
stream until reset, and `fence` did not order stores before a queue token);
the run record *Cases of the second plan reading* gives the four cases. The
die outlines are unchanged (partition 83.43 x 72.90 um, top 293.058 x
332.370 um; the run table *Runs* holds them).

Every figure below comes from the clean-checkout run of commit `f7dda62`,
except where the last column says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +35.8 ps, top +108.8 ps worst setup slack | sign-off runs, slack check |
| Hold at FF with 10 ps uncertainty | partition +10.3 ps, top +4.9 ps | same runs |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload` in both sign-off runs |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 13.2 ps at SS | own check `make check-skew`; sign-off clocks check passed |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and SRAMs | 42.5 ps; boundaries 14.3 ps; SRAMs 28.0 ps at SS (fails), 19.5 ps at FF | own check `make check-skew` |
| Flat timing across both levels | setup +33.3 ps (SS), hold +7.6 ps (FF), both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.18%, top 1.65%, both levels together 0.77% (VDD) | sign-off runs, ir check; own check `make check-ir` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15, 58.9%, signals M2 to M5 | floorplan check |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.08 to 8.12 um; M2 to M7 signals | top floorplan check |
| SLVT at most 25% of cells at each level | partition 3.1%, top 3.8% | flow reports; own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 21,742, top 42,302 (limit 54,000) | synthesis, sign-off size check |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 90% and 95%; top 99.9% and 99.3%, 96.7% and 100% | sign-off runs |

The top's synthesis is more than twice its estimate of 18,000 cells, and
within the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it
is the crossbar (about 19,000 cells: eight eight-entry request FIFOs, sixteen
one-hot bank multiplexers and the response multiplexers) and the stream units
(about 11,000). Nothing is padded and nothing was cut.

Closed: the RTL at full size and frozen, the specification and its review
table (R1 to R22), the reference model with the two-buffer workload and the
two protocol models, the testbench (twelve runs, all passing), both levels
routed to GDS with their hand-off views (the top's LEF and Liberty views
were written after the clean run, from its layout, by `make cluster-views`),
the partition signed off, the own
checks for flat timing, skew, SLVT share, unknowns after reset, scan shift
and IR drop, and `make signoff` from a clean checkout.

Open: the top's three pending items above; the SRAM-to-driver skew of bank
group 1 at SS (28.0 ps against the plan's 25 ps, a project row in
`signoff/pending`); the hold slack of +4.9 ps at the top's FF corner, the
thinnest margin; two mutant survivors of the partition and one of the top
that no test at the ports can show (the verification guide gives the
arguments); and the
layout scripts that both levels repeat (final reports, routing, GDS merge),
which should move to `flow/common`. The test commit `20cfab7`, which came
after the clean run, adds a part to the bench run `reset`; the partition's
design, bench, coverage, gate-level and mutant checks passed again on it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench (`bct_cluster_tb`) and simulation models of the SRAM and clock gate |
| `model/` | reference model, instruction encoder, workload kernel, protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO stages |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | own checks, pin order and the test runner |
| `doc/` | specification, interface guide, floorplan guide, integration notes, design review, verification, model, own checks |
| `runs/` | run records, sign-off figures and layout pictures |

## Tools

You need the sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools named in the tools folder's README, with
their versions and the step that each one runs. OpenROAD draws the pictures and
runs the floorplan check, KLayout merges the GDS, and Verilator builds the
testbench. Start with the specification in `doc/`.

## Commands

```
make test                       # what CI runs; ends with "N passed, N failed"
make complex-final              # partition to its final database
make cluster-final              # top to its final database
make complex-views              # partition GDS, LEF, SS/TT/FF Liberty, netlist, SPEF
make cluster-views              # top GDS, LEF, SS/FF Liberty, netlist, SPEF
make signoff                    # both levels to GDS, the sign-off command, the own checks
make -f model/model.mk model    # protocol models (outside CI)
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the partition's flow through global placement
with its stage checks, equivalence and early sign-off, and the top's
placement, floorplan check and early sign-off. Build products go to `build/`.
