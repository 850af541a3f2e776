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

The latest release is 1.3 (commit `49cca71`; 1.2 is `d0944b6`, 1.1
`a3613c8` and 1.0 `9536901`). Release 1.4 is built but not signed off: its
release run, of commit `f37c104`, failed. Commit `f37c104` is release 1.3
with the status topology ECO, which adds the ring selection (bit 16) to the
STATUS beat and the STATUS cluster register as a functional ECO on the
routed top of 1.3. The RTL, bench and model stay at 1.3's contents; the
change is the patch `eco/status_topology.patch`, which make applies to a
copy, and the ECO is a scripted stage on 1.3's routed top (`flow/eco/`)
with a sign-off configuration of its own (`signoff/bct_cluster_eco.toml`).
In a fresh clone of `f37c104` with an empty build folder, `make signoff
SIGNOFF_RECORD=--release` rebuilt both base levels to GDS (their DEFs
byte-identical to 1.3's), applied the ECO (its DEF byte-identical to the
one on which the ECO's configuration passed in a recorded run), ran the
sign-off command with its release bars on the partition, the base top and
the ECO'd top, built the hand-off from the ECO'd top and ran every own check
on it. The partition ended **SIGNOFF PASS**. Both tops ended **SIGNOFF
FAIL** on the sign-off command's RTL check alone, with every other check
passed: the check left the SRAMs' sixteen clock gate copies unpaired on
layouts that passed it before (see Open). Every own check passed on the ECO'd top, the skew check with no listed
miss, and each damaged twin failed on its damage. One project target
stays missed: the top holds 2,736 hold cells against 2,500, as in 1.3. The
run records *Release 1.4* and *Status topology ECO* give the report lines,
the duration and the ECO.

Every figure below comes from the release run of `f37c104`, on the ECO'd
top where the figure is the top's. Where a figure moved, 1.3's stands beside it
in parentheses.

| Target (specification) | Measured in the release run of `f37c104` (release 1.3) | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +32.0 ps, top +66.4 ps worst setup slack | sign-off slack checks |
| Hold at FF with 10 ps uncertainty | partition +11.7 ps, top +10.1 ps | sign-off slack checks |
| Power on the workload: partition at most 6.0 mW, top at most 130 mW | partition 5.05 mW, top 118.2 mW with the eight partitions (estimate: SRAM power from Liberty and 1.2 mW each) | sign-off power checks and goals |
| Top hold cells at most 2,500, and no more than 1.3's plus the cells that the ECO adds | **2,736, missed** (2,736); the ECO adds 28 cells, none a hold cell | final stage of the top's flow and of the ECO |
| Cell area no larger than 1.0's (3,658.6 and 8,792.7 um2) | partition 3,292.7 um2, top 7,479.0 um2 (7,477.1) | sign-off goals |
| ECO: `[frozen]` ports, pins, pin order, outline, placement and clock tree kept, `except` only removed or resized cells; cells added at most 36 | every item passes; `except` lists the 6 removed gates; 28 added, 0 resized, 0 moved, 79 nets rerouted | ECO sign-off frozen check and goals |
| ECO: the change lands at the points that it names and nowhere else | the ECO'd netlist differs from 1.3's at exactly the 5 named register inputs; sign-off proves it equal to the patched netlist; **sign-off's RTL check failed** on the SRAM clock gate copies (Open) | own check `make check-eco-points`; ECO sign-off equiv and rtl |
| STATUS bit 16 gives the ring in effect, 0 after reset | 36 ring checks of the patched bench pass on the patched RTL, the patched netlist and the ECO'd netlist; on 1.3's netlists the bench fails on bit 16 alone | ECO sign-off bench and gatesim; own check `make check-eco-bench-base` |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.42, two sample buffers, `smp_ready_o` high through the window (estimate 5.56) | bench run `workload`; sign-off goals |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `banks` |
| Skew: port registers within 30 ps of their mean | 7.6 ps at SS, 5.2 ps at FF | own check `make check-skew`; sign-off clocks checks |
| Skew across the hierarchy 100 ps; 25 ps at single-hop boundaries and at SRAMs about their planned arrival | 54.5 ps; boundaries 17.7 ps at SS and 16.0 ps at FF; SRAMs 22.8 ps at SS and 19.0 ps at FF; no listed miss | own check `make check-skew` |
| The skew budgets split between the levels (specification, Clocks, reset and test) | partition boundary registers 7.4 and 6.7 ps against 10 ps, view offset 2.1 and 0.5 ps against 3 ps; top 22.9 and 21.7 ps (boundary), 22.8 and 19.0 ps (SRAM) against 25 ps with the partition's shares | clock reports of the tree and final stages of both flows and of the ECO |
| Flat timing across both levels | setup +24.1 ps at SS, hold +10.4 ps (+10.3) at FF, both modes | own check `make check-flat-timing` |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.19%, top 1.26% of VDD and 1.15% of VSS | sign-off ir checks; own check `make check-ir` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15; 58.0%; signals M2 to M5 | floorplan check in CI, on the same layout stages |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.10 um; M2 to M7 signals | top floorplan check in CI |
| Die area: partition at most 6,100 um2, top at most 97,500 um2; goals of 1.2 5,556 and 91,260 um2 | 5,555.9 um2 and 91,259.9 um2 | sign-off goals |
| SLVT at most 25% of cells at each level | partition 3.5%, top 1.8% | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 17,360, top 33,356 in 1.3's netlist and 33,192 in the patched netlist (limit 54,000) | synthesis, sign-off size checks |
| Coverage 90% of lines and branches; mutants 85% and 70% | partition 99.7% and 99.3%, 96.7% and 100%; top 99.9% and 99.3%, 96.7% and 100% | sign-off coverage and mutant checks |

The top's synthesis is nearly twice its estimate of 18,000 cells, and within
the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it is
the crossbar (eight eight-entry request FIFOs, sixteen one-hot bank
multiplexers and the response multiplexers) and the stream units. Nothing is
padded and nothing was cut.

RTL freeze: the RTL is frozen at commit `533cead`, the last commit that
changes a file under `rtl/`; releases 1.1 to 1.4 change no file of `rtl/`,
and 1.4's change stands in `eco/status_topology.patch`. Release 1.4 keeps
the outlines of 1.2: partition 79.758 x 69.66 um, top 285.714 x 319.410 um.

Closed: the RTL at full size and frozen, the specification and its review
table (R1 to R50), the reference model and the two protocol models, the
testbench (twelve runs, all passing, held to the locked copy, and the
patched bench of 1.4), the partition's sign-off, the hand-off views, the
status topology ECO with its `[frozen]` table and goals, the clock skew budgets of the own check and their split between the
levels, the partition's starting utilization, the power and area targets,
IR drop, and the integration notes.

Open: sign-off of both tops, and with it release 1.4. In the release run
of `f37c104` the sign-off command's RTL check failed on the base top and on
the ECO'd top, on layouts byte-identical to ones on which it passed (1.3's
release run; the ECO's recorded run): 3 of 10,726 registers undecided and
16 of 3,272 SRAM inputs differing, every difference through the SRAMs'
sixteen clock gate copies that the tree stage makes (`sram_gate_*`), which
the check left unpaired. On the release machine it did so in every run, at
patience 3 and 6, alone and side by side; on the earlier machine it passed
on every top but once. Its cause inside the check is not known. Every
other check of both tops passed. A further release run, or a pending row
with a 'tool:' reason and an own proof of the gate copies standing in, is
the next step; neither was made.

Also open: the top's hold cells, 2,736 against the target of 2,500, as in 1.3;
the ECO adds none. The run record *Status topology ECO* tabulates where
they sit (36% on partition outputs, 30% on scan shift hops, 20% on SRAM
inputs, none needed at SS) and which terms of the hold check make them; no
change to the base followed, since the base stays as it is. The grid fault
that raised the VSS drop at the bank SRAMs in 1.2 was found (the M9 straps
miss the VSS pin ends of bank columns B and D since the re-fit) and is not
fixed: M5 straps over the SRAMs break the layer rule of the requirements,
and the M9 offset set against the SRAMs gave a top that stopped at its
final stage; the bump array of 28 um covers it, as in 1.2.

## Release 1.4 (not signed off)

- Candidate commit: `f37c104`; its release run failed sign-off's RTL check
  on both tops (Open). Run records: *Release 1.4* and *Status topology ECO*
  in `runs/`, with the ECO's figures in `runs/signoff.csv` from its
  recorded run, which the release run compared against; the base levels
  compared against 1.3's record.
- What changed: STATUS beat word 0 bit 16 and STATUS register (0x4004)
  bit 16 give the ring selection that the queue links use (1 two rings of
  four, 0 one ring of eight; 0 after a reset); 1.3 returned 0 there. The
  change is an ECO: `rtl/`, `tb/` and the model packages keep 1.3's
  contents, `eco/status_topology.patch` changes a copy under `build/`, and
  `flow/eco/` finds the five register inputs that differ, copies their cones
  into 1.3's routed top (each net that a cone stands on proved equal by a
  solver), sweeps six dead gates, places 28 cells in fillers with no base
  cell moved, and routes the touched nets again. `make signoff` builds and
  signs off the ECO'd top after the base levels and hands it off; CI runs
  the ECO configuration's lock, design and bench checks on the patched copy.
  The base top's 2,736 hold cells are tabulated by the path that each guards
  (`make hold-table`, run record *Status topology ECO*).
- Known limits: the base holds no spare cells, so the ECO is all-layer.
  A STATUS packet sent ahead of a TOPOLOGY packet while the drain serves
  earlier descriptors is specified but not run in the bench (review row
  R46). The own equivalence run compares the ECO'd netlist with 1.3's
  routed netlist, which 1.3's release run proved equal to 1.3's RTL, and
  not with 1.3's RTL directly (no answer for the whole top). Sign-off's RTL
  check leaves the SRAMs' clock gate copies unpaired in some runs and fails
  (Open); `make signoff` signs off the tops one after the other and the
  ECO's configuration has twice the base top's patience, which did not
  change that on the release machine (run record *Release 1.4*). Everything
  under *Known limits* of 1.3 below still holds.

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
make clock-tables               # both levels' clock trees at the tree stage and routed, runs/clock_tree_tables.rst
make checks checks-bad          # own checks, and each seen to fail on its damaged input
make mutant-proofs              # proofs of the mutants that no port can show
make -f model/model.mk model    # protocol models (outside CI)
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the partition's flow through global placement
with its stage checks, equivalence and early sign-off, and the top's
placement, floorplan check and early sign-off. Build products go to `build/`.
