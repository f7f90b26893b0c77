# Edasich-IOMMU

Edasich-IOMMU is the alternate-view IOMMU translation front end of a server root complex, built in
ASAP7 at 1.0 GHz. Four device ports each offer one 96-bit translation request per cycle. A context
partition resolves the device context and the PASID-and-view entry of a request, one of four IOTLB
slices translates its page, and the completion returns on the port that issued it. Misses go to an
external table fetch agent and page walker, and faults leave as page-request descriptors. The design
has three levels: the top `edasich_iommu`, the context partition `u_context` and the four slices
`u_slice0` to `u_slice3`, with 26 SRAMs in all.

![Placed top level](runs/images/edasich_iommu_small.png)

The picture shows the placed top, 577 x 292 um, on the partitions' placed abstracts (west to east
`u_slice0`, `u_slice1`, `u_context`, `u_slice2`, `u_slice3`, with the north and south strips).
Larger pictures of each level are in `runs/images/`.

## Status

The design is not signed off. Every level is synthesized and placed on its floorplan at the slow
corner with ideal clocks and meets the placed-timing target. The slice has been taken through
clock tree, routing and GDS, and its first whole sign-off run failed 7 checks and passed 21
(`runs/slice_first_route.rst`, RTL 0e0ba5f). The context partition has its clock tree at 4089112
(`runs/context_gate_tree.rst`), and the top has not yet been built on routed partition views. The
miss-table depth is 17. The figures below name the RTL commit and the run that made them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.03 | bench `+test=workload` at 7ed8738 |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` at 7ed8738 |
| Context miss interval, 320-cycle fetch | at most 20 cycles | 19.87 (depth 17) | bench `+test=context_miss` at 7ed8738 |
| Placed WNS at SS, slice | no worse than -50 ps | -17.9 ps (ba0d1ab) | `make place-iotlb_slice`, `runs/context_area.rst` |
| Placed WNS at SS, context partition | no worse than -50 ps | -42.4 ps (4089112) | `make place-context_partition` |
| Placed WNS at SS, top | no worse than -50 ps | +29.8 ps (6022a87, estimate on abstracts) | `make place-edasich_iommu`, `runs/flow_channel_gates.rst` |
| Cells at first synthesis (slice, context, top) | 22,000, 20,000, 12,000 planned | 22,145, 95,521, 58,288 | `runs/first_synthesis.rst` |
| Synthesized cells, slice | 22,000 planned | 22,082 | `make synth-iotlb_slice` at ba0d1ab |
| Synthesized cells, context partition | at most 1.5 x 40,000 logic cells | 58,738 (54,571 logic cells at ba0d1ab) | `signoff --only size` |
| Synthesized cells, top | 12,000 planned | 32,654 | `make synth-edasich_iommu` at 6022a87 |
| Placed cells over all levels | about 120,000 | 192,760 (missed) | `scripts/check_targets.tcl` on the placements |
| Starting utilization | 52% slices, 50% context | 52.4% slice, 50.3% context | `make check-targets` (scan database) |
| SLVT share of cells | at most 32% | 17.9% slice, 14.5% context, 8.1% top (placed) | `scripts/check_targets.tcl` |
| Insertion delay, slice (routed) | at most 600 ps | 290.9 ps mean at SS, 43.5 ps spread | `runs/slice_first_route.rst` |
| Insertion delay, context (tree) | at most 600 ps | 322.5 ps mean at SS, 85.6 ps spread | `runs/context_gate_tree.rst` |
| Setup and hold, routed slice | clean at SS and FF | setup -52.9 ps at SS, hold -27.1 ps at FF | sign-off, `runs/slice_first_route.rst` |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught (top's draw) | 85% of 30, 70% of 20 | 90% (27 of 30, one proved equivalent), 90% (18 of 20) | CI at 4089112 |
| Four-state run after both resets | no unknown control output | 0 unknown of 24,355 values | `make four-state` |
| Skew across the core domain, flat timing, IR drop at the top | 100 ps, 25 ps, 3% | not measured yet | |

CI (`.ci/run`) passed from a clean clone of 4089112 in 16 minutes. Open items are listed with their
figures in `signoff/pending`. Done: the specification, interface and review table (`doc/`), the two
Murphi models, the full RTL of every level, the self-checking testbench with its reference model
(twelve runs, all passing), the constraints of every level and mode, the flow through placement
at every level, the back-end stages (clock tree, global and detailed route, fill, GDS, routed
views), the scan chains with their flush (passing on the placed partitions; the top's fix for its
synchronizer first stages at 6458967 has not been flushed yet), the four-state run and the own
target checks. Open: whole sign-off runs of the context partition and the top, flat timing, one
mutant that survives (lane 3's skid place 1, `copy_valid` inverted), and RTL freeze.

## Use

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The CI test: bench and mutants through `signoff`, the context partition through global placement, `signoff --early` at every level, and the floorplan check |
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
