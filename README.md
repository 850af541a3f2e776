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

Release 1.0 is commit `9536901`. In a fresh clone of it with an empty build
folder, `make signoff SIGNOFF_RECORD=--release` rebuilt both levels to GDS,
ran the sign-off command with its release bars on each, built the hand-off
views (`make handoff`) and ran every own check. Both levels ended
**SIGNOFF PASS** with nothing open, and `signoff/pending` is empty. The run
record *Release 1.0* gives the report lines, the duration and what was not
run. The design is signed off.

Every figure below comes from that run, except where the last column says
otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +35.8 ps, top +135.7 ps worst setup slack | sign-off slack checks |
| Hold at FF with 10 ps uncertainty | partition +10.3 ps, top +9.6 ps | sign-off slack checks |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload`; sign-off goals |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 6.1 ps at SS, 2.7 ps at FF | own check `make check-skew`; sign-off clocks checks |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and SRAMs | 48.3 ps; boundaries 24.1 ps (SS) and 22.6 ps (FF); SRAMs 23.2 ps and 23.0 ps | own check `make check-skew` |
| Flat timing across both levels | setup +33.3 ps (SS), hold +10.2 ps (FF), both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.18%, top 1.66% | sign-off ir checks; own check `make check-ir` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15, 58.9%, signals M2 to M5 | floorplan check in CI, on the same layout stages |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.08 to 8.12 um; M2 to M7 signals | top floorplan check in CI |
| Die area: partition at most 6,100 um2, top at most 97,500 um2 | 6,082.0 um2 and 97,403.7 um2 | sign-off goals |
| SLVT at most 25% of cells at each level | partition 3.1%, top 4.5% | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 21,742, top 42,433 (limit 54,000) | synthesis, sign-off size checks |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 96.7% and 100%; top 99.9% and 99.3%, 96.7% and 100% | sign-off coverage and mutant checks |
| Power on the workload | partition 7.8 mW each, top 148.7 mW with the eight partitions (estimate: SRAM power from Liberty only) | sign-off power checks |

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
testbench (twelve runs, all passing), both levels signed off with their
hand-off views, the SRAM and boundary skew budgets (closed by clock moves in
the top's ECO stage), the mutant survivors (one killed by a bench part, two
proved equal to the design by `make mutant-proofs`), the stage scripts that
both levels shared (now in `flow/common`), and the integration notes.

Open: nothing that a check fails on. The limits below stand.

## Release 1.0

- Release commit: `9536901`. Run record: *Release 1.0* in `runs/`, with the
  figures in `runs/signoff.csv` from the recorded runs that the release
  compared against.
- Rebuild: in a clone with an empty `build/` (a link to a folder of your
  own), `make signoff SIGNOFF_RECORD=--release` rebuilds
  both levels, signs them off, builds the hand-off into `build/handoff/`
  (views, SDC, SPEF and `MANIFEST`) and runs the own checks. `make handoff`
  alone gathers the views again from a built tree.
- Known limits: the SRAMs have an abstract-only layout and a typical-only
  timing view, so every figure that rests on them (SRAM paths, power, IR
  drop) is an estimate. The skew margins are thin (0.9 ps on the boundary
  budget at SS) and are measured again on every rebuild. The DRC deck runs on
  a sample of windows, as sign-off draws them. The hand-off SDC keeps one
  register clock pin as the reference of the port budgets, because the mean
  clock arrival differs between SS and FF; the integration notes give the
  resolved windows at both corners. Sign-off's mutant check counts the two
  proved survivors as survivors. The bench does not reach inside the design,
  so the internal links' credits are checked only through the words that
  cross them.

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
