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
corner, with ideal clocks. Clock trees, routing, GDS, hold and the whole sign-off runs are not done
yet. The figures below come from RTL commit 8c6aeef (bench and run C of `runs/flow_throughput.rst`),
with the runs named in the last column. The miss-table depth is 17.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.06 | bench `+test=workload` |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` |
| Context miss interval, 320-cycle fetch | at most 20 cycles | 19.87 (depth 17) | bench `+test=context_miss` |
| Placed WNS at SS, slice | no worse than -50 ps | -43.0 ps | `make place-iotlb_slice` |
| Placed WNS at SS, context partition | no worse than -50 ps | -89.4 ps (missed) | `make place-context_partition` |
| Placed WNS at SS, top | no worse than -50 ps | -95.7 ps (missed, estimate on abstracts) | `make place-edasich_iommu` |
| Synthesized cells, slice (limit 1.5 x 44,000) | about 22,000 planned | -43.0 psCELLS | `make synth-iotlb_slice` |
| Synthesized cells, context partition (limit 1.5 x 40,000) | about 20,000 planned | -89.4 ps (missed)CELLS | `make synth-context_partition` |
| Synthesized cells, top (limit 1.5 x 24,000) | about 12,000 planned | -95.7 ps (missed, estimate on abstracts)CELLS | `make synth-edasich_iommu` |
| Starting utilization | 52% slices, 50% context | 53% slice, 51% context, 74% top with partitions | placement |
| SLVT share of cells | at most 32% | 11.4% slice, 8.7% context, 6.6% top | placement |
| Mutants caught (top's draw) | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 (exactly at the bar) | `signoff run --only mutants` |
| Insertion delay, skew, IR drop, hold | 600 ps, 100 ps, 3%, clean | not measured | not run yet |

Open items are listed with their figures in `signoff/pending`. Done so far: the specification,
interface and review table (`doc/`), the two Murphi models (`make model`), the full RTL of every level,
the self-checking testbench with its reference model (twelve runs, all passing), the constraints of
every level and mode, and the flow from synthesis through placement. Open: placed timing of the
context partition and the top (both behind reset-gated outputs and the `pagereq_ready` input, see
`runs/flow_throughput.rst`), the context partition's size, part of the review table's coverage, scan
chains end to end, clock trees, routing and every sign-off check after placement. A four-state
simulation has not been built yet.

## Use

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`. Rumur is
needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The CI test: bench and mutants through `signoff`, the context partition through global placement, `signoff --early` at every level, and the floorplan check |
| `make flow` | Every level through placement, partitions first |
| `make place-LEVEL` | One level through placement (`synth-`, `floorplan-`, `scan-`, `pdn-`, `gplace-` for single stages) |
| `make model` | The Murphi models of the miss-table protocol |
| `make signoff` | A whole `signoff run` at every level |

Stages rerun when the content of their inputs changes. Build products go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `models/` | Simulation models of the SRAM macros |
| `tb/` | Testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/` | Synthesis, scan, floorplan, power grid, placement and check scripts |
| `signoff/`, `designs/` | Sign-off configuration and design descriptions of each level |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Test cases written by the project |
