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

Both levels are routed to GDS with their hand-off views, and every item of
the last pass is closed in the layout: the top's equivalence and RTL checks
pass since each scan chain enters through a top register (review row R23),
and the own skew check passes since the top's ECO stage centres its SRAMs
and partitions on the routed clock tree. `signoff/pending` is empty. The
release run, a clean-checkout `make signoff` with the command's release bars
followed by `make handoff`, has not been run on this commit yet, so nothing
here is signed off until its record lands. The run record *Clean-checkout
sign-off* holds the last complete run (commit `f7dda62`: partition SIGNOFF
PASS, top SIGNOFF OPEN on the items now closed).

The figures below come from runs on the layouts of commit `6cf8dcf`: a
whole sign-off of the partition (SIGNOFF PASS, 28 checks), a sign-off of the
top with every layout, logic, timing and deck check (21 passed; its goals
check needs the bench figure, and the bench, coverage and mutant checks of
the top ran on the same RTL in a separate run), and the own checks.

| Target (specification) | Measured | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +35.8 ps, top +135.7 ps worst setup slack | sign-off slack check |
| Hold at FF with 10 ps uncertainty | partition +10.3 ps, top +9.6 ps | sign-off slack check |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload` |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 6.1 ps at SS, 2.7 ps at FF | own check `make check-skew`; sign-off clocks check passed |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and SRAMs | 48.3 ps; boundaries 24.1 ps (SS) and 22.6 ps (FF); SRAMs 23.2 ps and 23.0 ps | own check `make check-skew` |
| Flat timing across both levels | setup +33.3 ps (SS), hold +10.2 ps (FF), both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.18%, top 1.61% | sign-off ir checks |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15, 58.9%, signals M2 to M5 | floorplan check |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.08 to 8.12 um; M2 to M7 signals | top floorplan check |
| Die area: partition at most 6,100 um2, top at most 97,500 um2 | 6,082.0 um2 and 97,403.7 um2 | sign-off goals |
| SLVT at most 25% of cells at each level | partition 3.1%, top 4.5% | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 21,742, top 42,433 (limit 54,000) | synthesis, sign-off size check |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 96.7% and 100%; top 99.9% and 99.3%, 96.7% and 100% | sign-off bench, coverage and mutant checks |

The top's synthesis is more than twice its estimate of 18,000 cells, and
within the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it
is the crossbar (about 19,000 cells: eight eight-entry request FIFOs, sixteen
one-hot bank multiplexers and the response multiplexers) and the stream units
(about 11,000). Nothing is padded and nothing was cut.

RTL freeze: the RTL is frozen at commit `533cead`, the last commit that
changes a file under `rtl/`. It moved there from `4dd399b` for the scan-in
registers, which the top's equivalence and RTL checks asked for (run record
*Scan-in register at the top*). The die outlines are unchanged (partition
83.43 x 72.90 um, top 293.058 x 332.370 um).

Closed: the RTL at full size and frozen, the specification and its review
table (R1 to R23), the reference model and the two protocol models, the
testbench (twelve runs, all passing), both levels routed to GDS with their
hand-off views (`make handoff`, with a manifest), the top's equivalence and
RTL checks, the SRAM and boundary skew budgets, the mutant survivors (one
killed by a bench part, two proved equal to the design by `make
mutant-proofs`), the stage scripts that both levels shared (now in
`flow/common`), and the integration notes.

Open: the release run and its record. The skew margins are thin (0.9 ps on
the boundary budget at SS); they rest on the routed database and are
measured again on every rebuild. The mutant check of sign-off still counts
the two proved survivors as survivors, because its own proof cannot settle
them; the verification guide gives the proofs and their assumptions.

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
testbench. Start with the specification in `doc/`, and the integration notes for the
hand-off.

## Commands

```
make test                       # what CI runs; ends with "N passed, N failed"
make complex-final              # partition to its final database
make cluster-final              # top to its final database
make complex-views              # partition GDS, LEF, SS/TT/FF Liberty, netlist, SPEF
make cluster-views              # top GDS, LEF, SS/FF Liberty, netlist, SPEF
make signoff                    # both levels to GDS, the sign-off command, hand-off, own checks
make handoff                    # both levels' views, SDC and SPEF in build/handoff, with a manifest
make handoff-tables             # the integration notes' generated tables, from the built top
make mutant-proofs              # proofs of the mutants that no port can show
make -f model/model.mk model    # protocol models (outside CI)
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the partition's flow through global placement
with its stage checks, equivalence and early sign-off, and the top's
placement, floorplan check and early sign-off. Build products go to `build/`.
