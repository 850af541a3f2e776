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

Release 1.2 is commit `d0944b6`, the floorplan re-fit of the block: the
partition outline set again at 58% starting utilization from the netlist of
release 1.1, and the top's floorplan following it. In a fresh clone of it
with an empty build folder, `make signoff SIGNOFF_RECORD=--release` rebuilt
both levels to GDS, ran the sign-off command with its release bars on each,
built the hand-off views (`make handoff`) and ran every own check. Both
levels ended **SIGNOFF PASS** with nothing open to the sign-off command,
with the die areas of 1.2 as goals in their configurations. The own skew
check ends OPEN with two listed misses (see Open). The run record *Release
1.2* gives the report lines and the duration, and *Floorplan re-fit* the
causes and the attempts. Release 1.1 is commit `a3613c8` and release 1.0
is commit `9536901`.

Every figure below comes from the release run of 1.2, except where the last
column says otherwise. Where a figure moved, 1.1's stands beside it in
parentheses.

| Target (specification) | Measured in the release run of 1.2 (release 1.1) | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +31.9 ps (+31.0), top +63.2 ps (+146.0) worst setup slack | sign-off slack checks |
| Hold at FF with 10 ps uncertainty | partition +9.1 ps (+11.2), top +10.3 ps (+10.0) | sign-off slack checks |
| Power on the workload: partition at most 6.0 mW, top at most 130 mW | partition 4.98 mW (4.97), top 117.8 mW (117.5) with the eight partitions (estimate: SRAM power from Liberty and 1.2 mW each) | sign-off power checks and goals |
| Top hold cells at most 2,500 | 2,405 (2,433) | final stage of the top's flow |
| Cell area no larger than 1.0's (3,658.6 and 8,792.7 um2) | partition 3,292.3 um2 (3,275.9), top 7,782.6 um2 (7,552.2) | sign-off goals |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload`; sign-off goals |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 29.0 ps at SS (6.5), 16.7 ps at FF (4.7) | own check `make check-skew`; sign-off clocks checks |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and at SRAMs about their planned arrival | 67.9 ps (59.1); boundaries **25.8 ps at SS, a listed miss** (15.5) and 21.9 ps at FF (16.7); SRAMs 22.5 ps at SS (23.3) and **25.3 ps at FF, a listed miss** (14.2) | own check `make check-skew` |
| Flat timing across both levels | setup +25.5 ps (+25.2) at SS, hold +10.5 ps (+7.1) at FF, both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.21% (0.14%), top 1.26% (1.60%) | sign-off ir checks; own check `make check-ir` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15; 58.0% (52.8%); signals M2 to M5 | floorplan check in CI, on the same layout stages |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.10 um (8.08 to 8.12); M2 to M7 signals | top floorplan check in CI |
| Die area: partition at most 6,100 um2, top at most 97,500 um2; goals of 1.2 5,556 and 91,260 um2 | 5,555.9 um2 (6,082.0) and 91,259.9 um2 (97,403.7) | sign-off goals |
| SLVT at most 25% of cells at each level | partition 4.9% (5.1%), top 6.0% (3.6%) | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 17,360, top 33,255 (33,680) (limit 54,000) | synthesis, sign-off size checks |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 96.7% and 100%; top 99.9% and 99.3%, 96.7% and 100% | sign-off coverage and mutant checks |

The top's synthesis is nearly twice its estimate of 18,000 cells, and within
the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it is
the crossbar (eight eight-entry request FIFOs, sixteen one-hot bank
multiplexers and the response multiplexers) and the stream units. Nothing is
padded and nothing was cut.

RTL freeze: the RTL is frozen at commit `533cead`, the last commit that
changes a file under `rtl/`; releases 1.1 and 1.2 change no RTL. Release
1.2 sets new outlines: partition 79.758 x 69.66 um (83.43 x 72.90 um
before), top 285.714 x 319.410 um (293.058 x 332.370 um).

Closed: the RTL at full size and frozen, the specification and its review
table (R1 to R36), the reference model and the two protocol models, the
testbench (twelve runs, all passing, held to the locked copy), both levels
signed off with their hand-off views, the partition's starting utilization,
the power, hold-cell and area targets, IR drop, and the integration notes.

Open: two skew budgets of the own check, listed in `tb/pending` with their
causes. The boundary budget at SS is 25.8 ps against 25 ps, because the
re-fitted partition's own clock tree spreads its registers over 27 ps where
1.1's spread them over 15 ps, and the SRAM budget at FF is 25.3 ps against
25 ps at bank 9. Five attempts on the clock trees are in the run record
*Floorplan re-fit*. The skew check reports them as listed misses and ends
OPEN. Nothing that the sign-off command checks is open.

## Release 1.2

- Release commit: `d0944b6`. Run records: *Release 1.2* and *Floorplan
  re-fit* in `runs/`, with the figures in `runs/signoff.csv` from the
  recorded run that the release compared against.
- What changed: the partition outline is 77.598 x 67.50 um of core (1437
  sites by 250 rows) at 58% of the 1.1 netlist with scan flops and taps, and
  the floorplan stage derives it; the top follows with its channel widths
  kept (checked against each channel's cell use by
  `scripts/channel_use.tcl`); the top's bump array is 10 x 11 at 28 um; the
  ECO stage's clock plan also moves whole gated register groups, and counts
  and repairs slew with the scan enable free; the die areas are goals; the
  pending list's own rows take keys without colons, read by the floorplan
  and skew checks; the settings, grid, placement and scan scripts that
  repeated each other share their code.
- Known limits: the two skew misses above. The port registers keep 1.0 ps
  of their 30 ps at SS. The re-fitted partition's tree spreads 27 ps, and
  the top's new netlist needed about 3,100 more repair buffers. The record
  of sign-off figures comes from the layouts before the ECO's slew repair
  and the new bump array (the release bars held the release within 2% of
  it). Everything under *Known limits* of releases 1.0 and 1.1 below still
  holds, except the SRAM skew margin, which is now the listed miss.

## Release 1.1

- Release commit: `a3613c8`. Run records: *Release 1.1* and *Power and area
  recovery* in `runs/`, with the figures in `runs/signoff.csv` from the
  recorded runs that the release compared against.
- What changed: synthesis gates the clock of every 8 to 32 register bits that
  share a load enable (124 gates in the partition, 314 at the top), their
  test enables join the scan enable; hold repair uses delay cells; the scan
  chains are regrouped by clock leaf after the tree; each bank SRAM has a
  copy of its bank group's gate and is clocked 20 ps (FF) ahead of its
  launching registers, as the specification now plans; the ECO stage takes
  out hold cells that the clock plan left without need. The open, scan
  stitch and equivalence scripts that repeated each other now share their
  code.
- Known limits: everything under *Known limits* of release 1.0 below still
  holds, except the boundary skew margin, which is now 9.5 ps at SS. The
  SRAM skew margin is 1.7 ps at SS. Clock gates at the ends of port and
  boundary paths are not measured by the skew check (review row R26).
  Sign-off's mutant check may count partition mutant 23 as a survivor when
  its own proof runs out of time (see the run record). The repair buffers
  at the top were read but not reduced by structure.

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
