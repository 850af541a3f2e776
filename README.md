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

<img src="runs/bct_cluster_placement.png" width="320" alt="Placed cluster top">

## State

The RTL, the reference model, the testbench and both levels' flows through
placement are in place. The partition also runs through its clock tree and
routing. Nothing is signed off yet: the open items stand in `signoff/pending`
and `tb/pending`, and the table below says where each target stands.

| Target (specification) | Measured | Run |
|---|---|---|
| Clock 1.25 ns at SS with OCV, partition placed | +59 ps worst setup slack, TNS 0 | partition detailed placement |
| Clock 1.25 ns at SS with OCV, top placed (ideal clock) | +132 ps worst setup slack, TNS 0 | top detailed placement |
| Beamforming workload, at least 5.0 complex MACs a cycle with the feeder at full rate | 5.69 on the RTL (the run fails: `smp_ready_o` fell in the window); 5.86 estimated by the cycle model | bench `+test=workload`; doc/model.rst |
| Load path at most 6 cycles | exactly 6 | crossbar design, bench `+test=banks` |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization | 1.15, 58.9% | partition floorplan |
| Channels between partitions at most 12 um | 8.08 to 8.12 um | top floorplan check |
| SLVT at most 25% of cells | partition 6.8%, top 4.5% | detailed placement of each level |
| Cells: partition 26,000 estimated, top 18,000 | partition 21,528, top 39,675 (see below) | first synthesis of each level |
| Static IR drop 3% (1.0% partition, 2.0% top) | not yet analysed | |
| Hold at FF, skew 100 ps, DRC, LVS, sign-off at both levels | not yet run in full | |

The top's synthesis is about twice its estimate of 18,000 cells, and within
the limit of 54,000 (1.5 times the planned 36,000). Most of it is the crossbar
(about 19,000 cells: eight eight-entry request FIFOs, sixteen one-hot bank
multiplexers and the response multiplexers) and the stream units (about
11,000). Nothing is padded and nothing was cut.

Figures name the run that made them. Runs are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench (`bct_cluster_tb`) and simulation models of the SRAM and clock gate |
| `model/` | reference model, instruction encoder, workload kernel, protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO stages |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | own checks (floorplan and scan, pin order) and the test runner |
| `doc/` | specification, interface guide, floorplan guide, integration notes, design review, verification, model |
| `runs/` | run table, run records and layout pictures |

## Tools

You need the sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with their
versions and the step that each one runs. OpenROAD draws the pictures and
runs the floorplan check, and Verilator builds the testbench. Open the
specification first: `doc/spec.rst`.

## Commands

```
make test                 # what CI runs: function checks, partition flow, top checks
make complex-place        # partition through detailed placement
make cluster-place        # top through detailed placement
make -f model/model.mk model   # protocol models (outside CI)
```

`make test` prints one line per step and ends with `N passed, N failed`.
Build products go to `build/`.
