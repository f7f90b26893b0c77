# Edasich-IOMMU

Edasich-IOMMU is the alternate-view IOMMU translation front end of a server root complex, built in
ASAP7 at 1.0 GHz. Four device ports each offer one 96-bit translation request per cycle. A context
partition resolves the device context and the PASID-and-view entry of a request, one of four IOTLB
slices translates its page, and the completion returns on the port that issued it. Misses go to an
external table fetch agent and page walker, and faults leave as page-request descriptors. The design
has three levels: the top `edasich_iommu`, the context partition `u_context` and the four slices
`u_slice0` to `u_slice3`, with 26 SRAMs in all.

![Placed top level](runs/images/edasich_iommu_small.png)

The picture shows the placed top at the frozen outline, 564 x 285 um (west to east `u_slice0`,
`u_slice1`, `u_context`, `u_slice2`, `u_slice3`, with the north and south strips). Larger pictures
of each level, routed where a level is routed, are in `runs/images/`.

## Status

The design is not signed off. The RTL is frozen at d293f55 (see below). Both partitions are routed
without violations at their frozen outlines and have had a whole `signoff run` (flow 9b39f44,
`runs/routability_placement.rst`). The top is placed on their routed views and has a clock
structure of its own (`runs/top_clock_taps.rst`). Its routing, its whole sign-off run and flat
timing have not been completed yet. Open besides these are the top's clock limits (insertion and
skew), the partitions' slack and slew, and the context partition's IR drop, RTL check
and equivalence. Every miss stands in `signoff/pending` with its figure.

The table gives each target with the measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.025 | bench `+test=workload` at d293f55 |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` at d293f55 |
| Context miss interval, 320-cycle fetch | at most 20 cycles | 19.87 (depth 17) | bench `+test=context_miss` at d293f55 |
| Cells at first synthesis (slice, context, top) | 22,000, 20,000, 12,000 planned | 22,145, 95,521, 58,288 | `runs/first_synthesis.rst` |
| Synthesized cells (slice, context, top) | planned sizes corrected in the specification, section 1 | 21,982, 59,374, 32,511 | `make synth-LEVEL` at d293f55 |
| Placed cells over all levels | about 120,000 | 192,760 at 6022a87 (missed) | `scripts/check_targets.tcl` |
| Starting utilization | 52% slices, 50% context | 52.0% and 50.0% of the frozen cores | floorplan at f50dcc1 |
| Slice, routed, whole sign-off run | SIGNOFF PASS | setup -34.2 ps at SS, hold -25.9 ps at FF, slew 382 ps on 12 pins; every other check passes | `signoff run` on the layout of 9b39f44 |
| Context partition, routed, whole sign-off run | SIGNOFF PASS | setup -75.4 ps at SS, hold -40.4 ps at FF, IR drop 2.47% (limit 1.0%), mutants 23 of 30 (27 of 30 with the bench of 6d7c7dd, below), RTL check fails (under study) | `signoff run` on the layout of 9b39f44 |
| Detailed route, slice and context partition | no violation | 0 and 0 (8 and 17 passes) | `make route-LEVEL` at 9b39f44 |
| Clock tree, slice (routed) | insertion at most 600 ps | 284.4 ps mean at SS, 45.7 ps spread | `make route-iotlb_slice` |
| Clock tree, context partition (routed) | insertion at most 600 ps | 302.0 ps mean at SS, 60.9 ps spread | `make route-context_partition` |
| Clock tree, top (placement estimate) | insertion at most 600 ps, skew at most 100 ps | mean 605.3 ps, 461.6 to 669.0 ps at SS; partition pins land within 8 ps of the mean (missed) | `make cts-edasich_iommu` at 2d84ee7 |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` at d293f55 |
| Mutants caught, top's draw | 85% of 30, 70% of 20 control | 28 of 30 (one proved equivalent), 18 of 20 | `signoff --only mutants` after the bench sequences of 7a4a1ba |
| Mutants caught, context partition's draw | 85% of 30 | 27 of 30 (90%), control 18 of 20; two survivors read as equivalent, one not | `signoff --only mutants` after the bench sequences of 6d7c7dd |
| Mutants caught, slice's draw | 85% of 30 | 27 of 30 (90%), control 20 of 20 | slice's whole run on the layout of 9b39f44 |
| Scan flush of the routed netlists | every chain | slice 4,692 flops and context 15,209 flops on their chains, PASS | `make scan-flush-LEVEL` at 2d84ee7 |
| Four-state run after both resets | no unknown control output | 0 unknown of 24,355 values | `make four-state` at 2d84ee7 |
| Skew across the core domain, flat timing, IR drop at the top | 100 ps, 25 ps, 3% | not measured yet: the top is not routed | |

### RTL freeze

The RTL is frozen at commit d293f55. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. The outlines were fixed at the same point from the
starting utilization of the synthesized netlists and a 2:1 top (`flow/settings_*.tcl`,
`runs/outline_derivation.rst`). The core height of both partitions is 216.00 um, 100 rows. The top's outline was
changed once after the freeze: its north strip grew from 30 to 34.56 um because the strip's
wires overflowed global routing (a983a2d, `runs/top_strip_routing.rst`).

| Level | Core (um) | Die (um) | Core area (um2) | Measured in |
|---|---|---|---|---|
| `iotlb_slice` | 79.110 x 216.000 | 79.974 x 220.320 | 17,088 | floorplan at f50dcc1 |
| `context_partition` | 173.448 x 216.000 | 174.312 x 220.320 | 37,465 | floorplan at f50dcc1 |
| `edasich_iommu` | 563.328 x 285.120 | 564.192 x 289.440 (aspect 1.95) | 160,616 | top floorplan at a983a2d on the partitions' outlines of f50dcc1 |

Open items are listed with their figures in `signoff/pending`.

## Use

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, ImageMagick (for the small layout pictures) and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The CI test: bench, mutants and coverage through `signoff`, the context partition through global placement, `signoff --early` at every level, and the floorplan check |
| `make flow` | Every level through placement; the top's floorplan reads the partitions' routed views, so the partitions go through the back end first |
| `make backend` | Every level through clock tree, routing, GDS and the routed partition views |
| `make STAGE-LEVEL` | One stage of one level: `synth`, `floorplan`, `scan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `route`, `gds`, `final` |
| `make signoff` | Every level to GDS, a whole `signoff run` at every level, the scan flush, the four-state run, flat timing and the own targets |
| `make scan-flush`, `make four-state`, `make flat-timing`, `make check-targets` | The own checks one at a time (each has a `-bad` target that must fail) |
| `make coverage` | Line and branch coverage of the bench |
| `make model` | The Murphi models of the miss-table protocol |

Stages rerun when the content of their inputs changes. Build products go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `models/` | Simulation models of the SRAM macros |
| `tb/` | Testbench, reference model and the four-state bench |
| `model/` | Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, routing and view scripts |
| `scripts/` | Own checks: floorplan, scan flush, four-state run, flat timing, targets |
| `signoff/`, `designs/` | Sign-off configuration and design descriptions of each level |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Test inputs written by the project |
