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

The latest release is 1.5, commit `8991b52`. It is release 1.3 (commit
`49cca71`; 1.2 is `d0944b6`, 1.1 `a3613c8` and 1.0 `9536901`) with three
changes, each laid out anew at both levels:

- A START whose mask names a core that fails now waits until that error's
  HALT has gone out, and then clears the error and starts its cores. In
  1.3 the START went out one cycle ahead of the HALT, which stopped the new
  program at once and left no error bit (review row R51).
- The partition's port budgets hold its own side of every port path to its
  590 ps share (4,960 ps in shift): the external delay is now 620 ps (5,000
  ps), where 1.3 used the share itself and left 620 ps to each side of a
  direct link between partitions (review row R52).
- Bit 16 of STATUS beat word 0 and of the STATUS register (0x4004) gives the
  ring selection of the queue links (1 two rings of four, 0 one ring of
  eight, 0 after reset). Release 1.4's candidate added it as an ECO on 1.3's
  routed top and was never signed off; 1.5 carries the same change.

`rtl/`, `tb/` and the model packages keep the frozen contents that the
sign-off lock holds. The changes are the patches in `patches/`, which make
applies in order to a copy (`make src`), and the top is synthesized, laid
out and signed off from that copy. The run record *START hold and port
budgets* gives the causes, the tests and the flow changes that the new
layouts needed (the partition's tree aims at 25 ps slew, the top's at 40
ps, and an early partition's clock has a wider choice of nets and places).

In a fresh clone of `8991b52` with an empty build folder, `make signoff
SIGNOFF_RECORD=--release` made the patched copy, built both levels to GDS
(their DEFs byte-identical to those of the recorded runs), ran the sign-off
command with its release bars on each level, built the hand-off from a
clean tree and ran every own check, in 67 minutes: **SIGNOFF PASS** for the
partition (28 checks passed) and the top (30 passed), the record check of
each within 2% of `runs/signoff.csv`. Every own check passed, the skew
check with no listed miss, and each damaged twin failed on its damage. One
project target stays missed: the top holds 3,732 hold cells against 2,500
(1.3: 2,736). The run records *Release 1.5* and *START hold and port
budgets* give the report lines and the causes.

Every figure below comes from the release run of `8991b52`. Where a figure
moved, 1.3's stands beside it in parentheses.

| Target (specification) | Measured in the release run of `8991b52` (release 1.3) | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +57.2 ps (+32.0), top +132.6 ps (+66.4) worst setup slack | sign-off slack checks |
| Hold at FF with 10 ps uncertainty | partition +11.2 ps (+11.7), top +9.5 ps (+10.1) | sign-off slack checks |
| Port budgets: each side of a boundary path within half of the period less uncertainty and 25 ps of skew | partition ports at 620 ps external delay (5,000 ps in shift), its own side held to 590 ps (4,960 ps); 1.3 held it to 620 ps | sign-off port and slack checks of the partition |
| START naming a core that fails starts its cores after the error's HALT | 24 of 24 rounds store their markers, no error bit; on the unmended decoder all 24 fail and nothing else does | bench run `held`, third part; own check `make check-bench-unmended` |
| STATUS bit 16 gives the ring in effect, 0 after reset | 36 ring checks pass on the RTL and on the synthesized and final netlists | sign-off bench and gatesim |
| Power on the workload: partition at most 6.0 mW, top at most 130 mW | partition 5.04 mW (5.05), top 118.4 mW (118.2) with the eight partitions (estimate: SRAM power from Liberty and 1.2 mW each) | sign-off power checks and goals |
| Top hold cells at most 2,500 | **3,732, missed** (2,736) | final stage of the top's flow |
| Cell area no larger than 1.0's (3,658.6 and 8,792.7 um2) | partition 3,287.2 um2 (3,292.7), top 7,581 um2 (7,477.1) | sign-off goals |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload`; sign-off goals |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 5.3 ps at SS (7.6), 4.8 ps at FF (5.2) | own check `make check-skew`; sign-off clocks checks |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and at SRAMs about their planned arrival | 64.5 ps (54.5); boundaries 18.1 ps at SS (17.7) and 21.1 ps at FF (16.0); SRAMs 20.3 ps at SS (22.8) and 16.9 ps at FF (19.0); no listed miss | own check `make check-skew` |
| The skew budgets split between the levels (specification, Clocks, reset and test) | partition boundary registers 8.7 and 8.4 ps (7.4 and 6.7) against 10 ps, view offset +2.6 and -0.6 ps (2.1 and 0.5) against 3 ps; top 24.7 and 22.9 ps (22.9 and 21.7) on a boundary, 24.7 and 20.7 ps (22.8 and 19.0) at an SRAM, against 25 ps with the partition's shares | clock reports of the tree and final stages of both flows |
| Flat timing across both levels | setup +45.8 ps at SS (+24.1), hold +8.3 ps at FF (+10.4), both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.18% of VDD and 0.23% of VSS (0.19%), top 1.26% and 1.15%; together 0.50% and 0.53% | sign-off ir checks; own check `make check-ir` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15; 58.0%; signals M2 to M5 | floorplan check in CI |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.10 um; M2 to M7 signals | top floorplan check in CI |
| Die area: partition at most 6,100 um2, top at most 97,500 um2; goals of 1.2 5,556 and 91,260 um2 | 5,555.9 um2 and 91,259.9 um2 | sign-off goals |
| SLVT at most 25% of cells at each level | partition 8.6% (3.5%), top 3.7% (1.8%) | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 17,298 (17,360), top 33,291 (33,356) (limit 54,000) | synthesis, sign-off size checks |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 96.7% and 100%; top 99.9% and 99.3%, 96.7% and 100% | sign-off coverage and mutant checks |

The top's synthesis is nearly twice its estimate of 18,000 cells, and within
the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it is
the crossbar (eight eight-entry request FIFOs, sixteen one-hot bank
multiplexers and the response multiplexers) and the stream units. Nothing is
padded and nothing was cut.

RTL freeze: `rtl/` is frozen at commit `533cead`, the last commit that
changes a file under it, and holds release 1.3's RTL; later changes stand
in `patches/`. Release 1.5 keeps the outlines of 1.2: partition 79.758 x
69.66 um, top 285.714 x 319.410 um.

Closed: the RTL at full size and frozen, with its patches, the
specification and its review table (R1 to R52), the reference model and the
two protocol models, the testbench (twelve runs, all passing, held to the
locked copy, and the patched bench), both levels' sign-off on release 1.5's
layouts, the hand-off views, the clock skew budgets of the own check and
their split between the levels, the port budgets, the partition's starting
utilization, the power and area targets, IR drop, and the integration
notes.

Open: the top's hold cells, 3,732 against the target of 2,500 (1.3 had
2,736). The new top needed more hold repair: 1,664 cells at the tree stage
and 2,237 after global routing, where 1.3's flow, run again on this
machine, put in 1,147 and 1,312. The ECO stage's two rounds took out 3,424
cells and put in 3,255. The paths that the new cells guard were not read
for this release. The
grid fault that raised the VSS drop at the bank SRAMs in 1.2 (the M9 straps
miss the VSS pin ends of bank columns B and D) is not fixed; the bump array
of 28 um covers it, as in 1.2 and 1.3. The skew budgets are met with thin
margins at the top's final stage (0.3 ps at SS on a boundary and at an
SRAM), so a new partition view or top netlist can stop the top's flow.

## Release 1.5

- Release commit: `8991b52`. Run records: *Release 1.5* and *START hold and
  port budgets* in `runs/`, with the figures in `runs/signoff.csv` from the
  recorded runs of the release's layouts, which the release compared
  against.
- What changed: the decoder holds a START while an error's HALT is due;
  the partition's port budgets; bit 16 of the status word; the top is
  built from the patched copy (`make src`) instead of an ECO on 1.3's top;
  the partition's tree aims at 25 ps slew and the top's at 40 ps; an early
  partition's clock tries later nets, earlier nets and two places for its
  buffer; `make check-bench-unmended` runs the new bench part on the
  unmended decoder; the ECO stage of 1.4's candidate and its checks are
  out of the build and CI (their files stay, see Release 1.4).
- Known limits: the top's hold cells and the SRAM grid fault above; the
  thin skew margins at the top's final stage; the new bench part does not
  cover an error with loads, divides or credits outstanding, two cores
  failing together, a packet between the two STARTs or a START that leaves
  the failing core out; the bench builds only the default of 16 banks, so
  the 8-bank case of the new part is not run. A STATUS packet sent ahead of
  a TOPOLOGY packet while the drain serves earlier descriptors is specified
  but not run in the bench (review row R46). Everything under *Known
  limits* of 1.3 below still holds.

## Release 1.4 (not released)

- Candidate commit `f37c104`, the status topology ECO on 1.3's routed top.
  Its release run failed the sign-off command's RTL check on both tops
  (run record *Release 1.4*); release 1.5 carries its change on a new
  layout (run record *Status topology ECO* for the ECO itself).
- The ECO's scripts and configuration stay in the tree as they were at
  `f37c104`, and run at that commit only: `flow/eco.mk`, `flow/eco/`
  (`apply.tcl`, `cut_points.py`, `netlist_diff.py`, `picture.tcl`),
  `tools/eco_equivalence.sh`, `signoff/bct_cluster_eco.toml`, `designs/bct_cluster_eco.json`,
  `scripts/check_bit16_only.py` and `eco/status_topology.points`. No
  Makefile target and no CI step reads them; at `f37c104` the patch that
  they apply sat at `eco/status_topology.patch`, now
  `patches/status_topology.patch`.

## Release 1.3

- Release commit: `49cca71`. Run records: *Release 1.3* and *Clock tree
  budgets* in `runs/`, with the figures in `runs/signoff.csv` from the
  recorded runs of the release's layouts, which the release compared
  against.
- What changed: the specification splits each skew budget between the
  partition's tree (boundary registers within 10 ps, their middle within
  3 ps of the timing view's) and the top's (the rest of 25 ps, as the flat
  design measures it with the partition's shares); the partition's tree is
  limited to 10 ps and the top's to 17 ps; both levels' tree stages and
  final stages report the split and stop where a share is exceeded; the
  tree stage and the routing stages estimate wires from the extraction
  rules; the top's tree stage centres the SRAMs and partitions at both
  corners, and its ECO clock plan counts the partition's shares and keeps
  moves that gain 1 ps; the ECO sizes up the drivers of limit faults
  instead of a whole slew repair; the boundary registers are found by one
  search for the flow and the tables (`make clock-tables`).
- Known limits: the top's 2,736 hold cells and the SRAM grid fault above.
  The SRAM budget keeps 2.2 ps at SS in the flat check, and the top's final
  stage judged the boundary 2.1 ps inside its stop, so a new top netlist
  (any change to the partition's view) can stop the top's flow; measure
  again after a change. The ECO's clock plan prices no pair between two
  partitions (review row R41). Everything under *Known limits* of the
  earlier releases below still holds, except the skew misses of 1.2, which
  are closed.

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
| `rtl/` | SystemVerilog RTL, one module per file, frozen at release 1.3 |
| `patches/` | changes since the freeze, applied in order to a copy (`make src`) |
| `tb/` | testbench (`bct_cluster_tb`) and simulation models of the SRAM and clock gate |
| `model/` | reference model, instruction encoder, workload kernel, protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO stages; `flow/eco.mk` and `flow/eco/`, 1.4's status topology ECO, run at `f37c104` only |
| `eco/` | the register points of 1.4's status topology ECO (run at `f37c104` only) |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `signoff/` | sign-off configurations, the locked limits and the open items; `bct_cluster_eco.toml` is 1.4's ECO'd top, run at `f37c104` only |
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
make src                        # the patched copy of the RTL, bench and model in build/src
make complex-final              # partition to its final database
make cluster-final              # top to its final database
make complex-views              # partition GDS, LEF, SS/TT/FF Liberty, netlist, SPEF
make cluster-views              # top GDS, LEF, SS/FF Liberty, netlist, SPEF
make signoff                    # both levels to GDS, the sign-off command, hand-off, own checks
make handoff                    # both levels' views, SDC and SPEF in build/handoff, with a manifest
make handoff-tables             # the integration notes' generated tables, from the built top
make clock-tables               # both levels' clock trees at the tree stage and routed, runs/clock_tree_tables.rst
make checks checks-bad          # own checks, and each seen to fail on its damaged input
make mutant-proofs              # proofs of the mutants that no port can show
make -f model/model.mk model    # protocol models (outside CI)
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the partition's flow through global placement
with its stage checks, equivalence and early sign-off, and the top's
placement, floorplan check and early sign-off. Build products go to `build/`.
