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

Both levels are routed to GDS and have been through a whole run of the
sign-off command. **The design is not signed off.** The partition's last
whole run ended OPEN, with only bench items listed, whose cause (the bench
file list of the partition's configuration) has since been mended. The top's
first whole run failed on equivalence at the partitions' scan inputs and on
via spacing and strap width in its power grid above M6. Every open item stands
in `signoff/pending` with its figure, and the run records in `runs/` give the
causes.

RTL freeze: the RTL was frozen at commit `1488941`, the last commit that
changes a file under `rtl/`. The die outlines at freeze are in `runs/runs.rst`
(partition 83.43 x 72.90 um, top 293.058 x 332.370 um).

The partition's figures below come from its whole sign-off run on commit
`1488941`. The top's come from its first whole sign-off run on commit
`f72076a` with its routing stages uncommitted (they were committed as
`7e55b03`), and from the partial rerun of its second layout, as
`runs/bct_cluster_first_pass.rst` states. The own checks ran on the final
data of commit `7e55b03`.

| Target (specification) | Measured | Run |
|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with 5% OCV and 40 ps uncertainty | partition +71.8 ps, top +56.3 ps worst setup slack | sign-off runs, `runs/bct_complex_first_pass.rst`, `runs/bct_cluster_first_pass.rst` |
| Hold at FF with 10 ps uncertainty | partition +10.6 ps, top +8.3 ps | same runs |
| Beamforming workload at least 5.0 complex MACs a cycle, feeder at full rate | 5.70, with `smp_ready_o` high through the window | bench run `+test=workload` (top sign-off run) |
| Load path at most 6 cycles, bank grant in one cycle | exactly 6; one cycle | crossbar design, bench run `+test=banks` |
| Skew: port registers within 30 ps of their mean | 15.6 ps at SS | top sign-off run, clocks check |
| Skew across the hierarchy 100 ps; 25 ps at boundaries and SRAMs | 106 ps, 89 ps and 69 ps at SS on an interim top netlist without top parasitics (fails) | own check `make check-skew` (doc/checks.rst) |
| Static IR drop 3% per rail: 1.0% partition, 2.0% top | partition 0.16%, top 1.43% (VDD) | sign-off runs, ir check |
| Partition aspect 1:1 to 1.3:1, 58% starting utilization, M1 to M5 | 1.15, 58.9%, signals M2 to M5 | floorplan check, `runs/bct_complex_outline.rst` |
| Channels between partitions at most 12 um; top signals M1 to M7, M8 and M9 power | 8.08 to 8.12 um; M2 to M7 signals | top floorplan check |
| SLVT at most 25% of cells at each level | partition 3.1%, top 4.7% | own check `make check-vt` |
| Cells: 26,000 estimated a partition, 18,000 at the top | partition 21,465, top 42,436 (limit 54,000) | synthesis, top sign-off run size check |
| Coverage 90% of lines and branches; mutants 85% and 70% | 99.9% lines, 99.3% branches; 90% and 95% | top sign-off run |

The top's synthesis is more than twice its estimate of 18,000 cells, and
within the sign-off limit of 54,000 (1.5 times the planned 36,000). Most of it
is the crossbar (about 19,000 cells: eight eight-entry request FIFOs, sixteen
one-hot bank multiplexers and the response multiplexers) and the stream units
(about 11,000). Nothing is padded and nothing was cut.

Closed: the RTL at full size, the specification and its review table, the
reference model and the two protocol models, the testbench (twelve runs, all
passing), both levels placed within 5% of the period with scan flops and clock
gates, the partition routed with every layout and timing check of sign-off
passing, coverage and mutants in CI, and RTL freeze. Open: the items of
`signoff/pending` (the top's equivalence at the partitions' scan inputs, its
DRC in the spine, the SRAM clock skew), and the clean-checkout run of
`make signoff`, which has not been run yet.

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
simulation and equivalence tools named in `tools/README.rst`, with their
versions and the step that each one runs. OpenROAD draws the pictures and
runs the floorplan check, KLayout merges the GDS, and Verilator builds the
testbench. Start with the specification, `doc/spec.rst`.

## Commands

```
make test                       # what CI runs; ends with "N passed, N failed"
make complex-final              # partition to its final database
make cluster-final              # top to its final database
make signoff                    # both levels to GDS, the sign-off command, the own checks
make -f model/model.mk model    # protocol models (outside CI)
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the partition's flow through global placement
with its stage checks, equivalence and early sign-off, and the top's
placement, floorplan check and early sign-off. Build products go to `build/`.
