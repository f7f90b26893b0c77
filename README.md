# Edasich-IOMMU

Edasich-IOMMU is the alternate-view IOMMU translation front end of a server root complex, built in
ASAP7 at 1.0 GHz. Four device ports each offer one 96-bit translation request per cycle. A context
partition resolves the device context and the PASID-and-view entry of a request, one of four IOTLB
slices translates its page, and the completion returns on the port that issued it. Misses go to an
external table fetch agent and page walker, and faults leave as page-request descriptors. The design
has three levels: the top `edasich_iommu`, the context partition `u_context` and the four slices
`u_slice0` to `u_slice3`, with 26 SRAMs in all.

![Routed top level](runs/images/edasich_iommu_small.png)

The picture shows the routed top at the frozen outline, 564 x 289 um (west to east `u_slice0`,
`u_slice1`, `u_context`, `u_slice2`, `u_slice3`, with the north and south strips). Larger pictures
of each level, placed and routed, are in `runs/images/`.

## Status

The design is not signed off. The RTL is frozen at d293f55 (see below). Every level is routed
without violations to GDS, and each has had a whole `signoff run` on one clean build (flow b06b5f0,
`runs/top_first_route.rst`): the slice and the context partition end OPEN, the top fails. Flat
timing of the three routed levels has run at both corners in both modes. Open are the slack
and slew of every level, the top's clock skew and port skew, the IR drop of the context partition
and of the top, the context partition's RTL check and equivalence, and the cell count over all
levels. Every miss stands in `signoff/pending` with its figure.

The table gives each target with the measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.025 | bench `+test=workload` at d293f55 |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` at d293f55 |
| Context miss interval, 320-cycle fetch | at most 20 cycles | 19.87 (depth 17) | bench `+test=context_miss` at d293f55 |
| Cells at first synthesis (slice, context, top) | 22,000, 20,000, 12,000 planned | 22,145, 95,521, 58,288 | `runs/first_synthesis.rst` |
| Synthesized cells (slice, context, top) | planned sizes corrected in the specification, section 1 | 21,982, 59,374, 32,511 | `make synth-LEVEL` at d293f55 |
| Placed cells over all levels | about 120,000 | 252,504 on the routed databases (slice 28,810 four times, context 81,224, top 56,040; missed) | `make check-targets` on the build of b06b5f0 |
| Starting utilization | 52% slices, 50% context | 52.0% and 50.0% of the frozen cores | floorplan at f50dcc1 |
| Slice, routed, whole sign-off run | SIGNOFF PASS | OPEN: setup -34.2 ps at SS, hold -25.9 ps at FF, slew 382 ps on 12 pins; every other check passes | `signoff run` on the clean build of 40f6ef6 |
| Context partition, routed, whole sign-off run | SIGNOFF PASS | OPEN: setup -75.4 ps at SS, hold -40.4 ps at FF, slew 388 ps on 37 pins, IR drop 2.47% (limit 1.0%), equivalence (8 registers undecided), RTL check (under study); mutants 27 of 30 | `signoff run` on the clean build of 40f6ef6 |
| Detailed route, every level | no violation | 0 at the slice, the context partition and the top | `make final-edasich_iommu` at b06b5f0 |
| Clock tree, slice (routed) | insertion at most 600 ps | 284.4 ps mean at SS, 45.7 ps spread | `make route-iotlb_slice` |
| Clock tree, context partition (routed) | insertion at most 600 ps | 302.0 ps mean at SS, 60.9 ps spread | `make route-context_partition` |
| Clock tree, top (routed, flow's extraction) | insertion at most 600 ps, skew at most 100 ps | 478.1 to 598.2 ps at SS (120.2 ps of spread), 310.6 to 378.9 ps at FF; partition pins land within 8.3 ps of the top's mean after the tree | `make final-edasich_iommu` at b06b5f0 |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` at d293f55 |
| Mutants caught, top's draw | 85% of 30, 70% of 20 control | 28 of 30 (one proved equivalent), 18 of 20 | `signoff --only mutants` after the bench sequences of 7a4a1ba |
| Mutants caught, context partition's draw | 85% of 30 | 27 of 30 (90%), control 18 of 20; two survivors read as equivalent, one not | `signoff --only mutants` after the bench sequences of 6d7c7dd |
| Mutants caught, slice's draw | 85% of 30 | 27 of 30 (90%), control 20 of 20 | slice's whole run on the layout of 9b39f44 |
| Scan flush of the routed netlists | every chain | top with both partitions linked: 49,663 flops on 25 chains, PASS; slice 4,692 and context 15,209 flops alone, PASS at 2d84ee7 | `make scan-flush-edasich_iommu` on the build of b06b5f0 |
| Four-state run after both resets | no unknown control output | 0 unknown of 24,355 values | `make four-state` at 2d84ee7 |
| Flat timing, latency of each partition | within 25 ps of the published figure | within 9.0 ps at SS and 5.3 ps at FF | `make flat-timing` on the build of b06b5f0 |
| Flat timing, core domain | insertion at most 600 ps, skew at most 100 ps | 598.2 ps and 120.2 ps at SS (skew missed), 391.2 ps and 80.6 ps at FF | `make flat-timing` on the build of b06b5f0 |
| Flat timing, paths through partition pins | no setup or hold miss at SS and FF | setup -124.6 ps at SS, hold -35.8 ps at SS and -25.2 ps at FF (missed) | `make flat-timing` on the build of b06b5f0 |
| Top, routed, whole sign-off run | SIGNOFF PASS | FAIL: crossings (configuration fixed since), electrical (slew 588 ps on 359 pins), slack (setup -137.3 ps at SS, hold -50.0 ps at FF), IR drop 3.66% and 4.94% (limit 2.0%), port skew 65.6 ps (limit 50 ps), record (run without `--record`); drc and mutants (28 of 30) pass | `signoff run` on the build of b06b5f0 |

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
