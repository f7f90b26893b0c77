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
`u_slice1`, `u_context`, `u_slice2`, `u_slice3`, with the north and south strips and three repeater
bands in each channel), from the top's layout at a780227 after its ECO stage (eco-top-rel3, on the
release build's partition views). Larger pictures of each level, placed and routed, are in
`runs/images/`: the slice's from eco-slice-rel4, the context partition's from place-context-rel2
and eco-context-rel2, and the top's from place-top-rel3 and eco-top-rel3.

## Status

The design is not signed off. The slice is the only level with SIGNOFF PASS, on its layout
eco-slice-rel2 (flow cbea2c6). The context partition's last finished layout, eco-context-rel2
(RTL 7e55f01, flow cbea2c6), gave SIGNOFF FAIL in its whole run, and the top's, eco-top-rel3 at
a780227, has had no sign-off run. The slice was laid out again at cfa71d2 (eco-slice-rel4), with
no sign-off run, and its flow reports give setup -6.8 ps at SS on two outputs
(`runs/release_build_4.rst`). The context partition of the same build did not finish its ECO
stage: after the first last-violation round it read setup -8.8 ps at SS with hold met. The ECO
stage's trim and last-violation round changed after that layout (3e751b2, c1a6db0 and dda479c), so
no level has been laid out with the flow of this commit. A fifth build at this flow repeated the
fourth's figures up to the slice's ECO repair and the context partition's global route, and its
new trim took the slice to -1.3 ps at SS on one output. The slice's first last-violation round
then met setup and hold (0.0 ps at SS, hold +5.0 ps at FF, no routing violation), but the ECO
stage's summary failed on the second round, which had no miss, so the slice has no GDS or views
from it. The context partition reached a routed database with no violation, before its ECO stage
(`runs/release_build_5.rst`).

The ECO stage runs in steps, each with its own database: the repair and reroute
(`flow/eco.tcl`), the threshold voltage trim (`flow/eco_trim.tcl`), and two last-violation rounds
(`flow/eco_fix.tcl`, the second on the first one's extraction). A round removes input port delay
cells that setup misses run through where hold allows, delays the capture clock of setup misses
where the registers have room, sizes the drivers of late outputs, buffers slew misses whose driver
has no larger size, gives each endpoint under 5 ps of hold on the routed extraction a delay cell
at the pin, repairs the rest of hold, and routes only what it changed (every signal net at the
top). A round with no miss copies its input.

In functional mode the flow's final report agreed with sign-off's timing to 0.1 ps at both
partitions. In shift mode it does not, since OpenSTA passes no edge through a clock gate whose test
enable is held at 1 (`runs/flow_signoff_correlation.rst`, section 6). Every miss of a whole run
stands in `signoff/pending` with its figure.

The table gives each target with the measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.006 | bench `+test=workload` at a780227 |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` at a780227 |
| Context miss interval, 320-cycle fetch, new requester ID and PASID on every request | at most 20 cycles | 18.89 (depth 18), the worse of four ports (18.84) and one port (18.89); one fetch per request on warm requesters 18.63; seeds 1 to 8 at most 19.01 | bench `+test=context_miss` at a780227 (`runs/context_miss_interval.rst`) |
| Cells at first synthesis (slice, context, top) | 22,000, 20,000, 12,000 planned | 22,145, 95,521, 58,288 | `runs/first_synthesis.rst` |
| Synthesized cells (slice, context, top) | planned sizes corrected in the specification, section 1 | 21,982, 60,652, 32,727 | `make synth-LEVEL`: slice at d293f55, context partition at 7e55f01, top at a780227 |
| Placed cells over all levels | about 120,000 | 229,332 (slice 25,421 four times, context 73,377, top 54,271; missed) | `scripts/check_targets.tcl` on eco-slice-rel2, eco-context-rel2 and eco-top-rel2 |
| Hold buffers | under 10% of cell area | slice 5.12% (1,998 cells), context 3.80% (4,645), top 7.45% (9,074) | `scripts/check_targets.tcl` on the same databases |
| SLVT cells | at most 32% | slice 13.9%, context 13.6%, top 8.6% | `scripts/check_targets.tcl` on the same databases |
| Starting utilization | 52% slices, 50% context | 52.4% and 50.9% of the frozen cores | `scripts/check_targets.tcl` on the scan databases of the release build |
| Slice, routed, whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: setup +0.59 ps at SS, hold +3.7 ps at FF, skew 55.3 ps, port skew 17.1 ps, IR drop 0.68%, 25,421 placed cells, mutants 28 of 30 and control 20 of 20, DRC and LVS clean | `make build/signoff/iotlb_slice.status` (`signoff run --record`) on eco-slice-rel2 (flow cbea2c6, sign-off at 57399fb) |
| Context partition, routed, whole sign-off run | SIGNOFF PASS | FAIL on electrical (one slew pin, 320.3 ps against 320 ps) and OPEN on slack (setup -22.8 ps at SS on 145 endpoints, output setup -7.1 ps on 12 outputs, hold -3.2 ps at FF on one scan input); every other check passes: IR drop 0.67% and 0.72% (limit 1.0%), skew 65.9 ps, port skew 39.4 ps, 73,377 placed cells, mutants 26 of 30 and control 20 of 20, equivalence, DRC and LVS | `make build/signoff/context_partition.status` on eco-context-rel2 (RTL 7e55f01, flow cbea2c6) |
| Top, routed, whole sign-off run | SIGNOFF PASS | not finished: DRC, levels and record were still running. Ended: slack OPEN (setup -19.9 ps at SS, 47 endpoints), electrical OPEN (28 slew pins at SS, worst 502.4 ps), IR drop 0.80% and 0.81% (limit 2.0%), and clocks, LVS, routing, parasitics, equivalence, crossings, bench, gatesim and mutants (29 of 30, 18 of 20) pass | `make build/signoff/edasich_iommu.status` on eco-top-rel2 (RTL 7e55f01, flow cbea2c6) |
| Detailed route, every level | no violation | 0 at the slice, the context partition and the top, after each ECO stage | eco-slice-rel2, eco-context-rel2, eco-top-rel2 |
| Context partition, routed, before the ECO stage | setup met | 0 violations; setup -36.3 ps at SS, hold -20.6 ps at FF (left to the ECO stage) | route-context-rel2, and the same figures in route-context-rel4 |
| Slice at cfa71d2, after the ECO stage | setup and hold met | 0 violations; setup -6.8 ps at SS on `walk_req_data[60]` and `[45]`, hold +4.8 ps at SS and +4.9 ps at FF; no sign-off run | eco-slice-rel4, the flow's reports (`runs/release_build_4.rst`) |
| Top at a780227, routed, before and after the ECO stage | setup met | route: 0 violations, setup -100.9 ps at SS, hold -17.7 ps at FF; after the ECO stage and trim: setup -66.1 ps at SS (117 endpoints), hold -14.2 ps at FF in shift mode, 75 slew pins at SS up to 586.5 ps; no sign-off run | route-top-rel3 and eco-top-rel3, the flow's reports |
| Top, global route | no overflow | 0 overflow at 7e55f01 (setup -96.1 ps at SS) and at a780227 (-174.2 ps) | groute-top-rel2, groute-top-rel3 |
| Clock tree, slice (routed) | insertion at most 600 ps | 304.3 ps mean at SS, skew 55.3 ps | eco-slice-rel2, sign-off's clocks check |
| Clock tree, context partition (routed) | insertion at most 600 ps | 302.7 ps mean at SS, skew 65.9 ps, port skew 39.4 ps | eco-context-rel2, sign-off's clocks check |
| Line and branch coverage | 90% | 100% (1,719 lines) and 100% (639 branches) | `signoff run --only coverage` at a780227 |
| Mutants caught, top's draw | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 control; each survivor is listed with the reason that no port shows it (specification, section 8) | `signoff run --only mutants` at a780227 |
| Mutants caught, context partition's draw | 85% of 30, 70% of 20 control | 26 of 30, control 20 of 20; the copy port's holder bit 2, the miss table's closing_stale and reserve guard (specification, section 8), and lane 1's device-context row bit 3 in its second skid place, which the workload run's full-lane phase catches since d9b94d1 | the context partition's whole run on eco-context-rel2 |
| Mutants caught, slice's draw | 85% of 30 | 28 of 30 (93.3%), control 20 of 20; both survivors cannot reach a port (specification, section 8) | the slice's whole run on eco-slice-rel2 |
| Scan flush of the routed netlists | every chain | top with both partitions linked: 49,823 flops on 25 chains, PASS; slice 4,692 and context 15,369 flops alone, PASS | `make scan-flush` on eco-top-rel2, eco-slice-rel2 and eco-context-rel2 |
| Four-state run after both resets | no unknown control output | 0 unknown of 24,355 values at a780227; 6,339 unknown at 7e55f01 | `make four-state` (`runs/top_arbiter_order.rst`) |
| Flat timing, latency of each partition | within 25 ps of the published figure | within 9.4 ps at SS and 5.6 ps at FF | `make flat-timing` on eco-top-rel2 with eco-slice-rel2 and eco-context-rel2 |
| Flat timing, core domain | insertion at most 600 ps, skew at most 100 ps | 585.4 ps and 85.8 ps at SS, 387.1 ps and 70.5 ps at FF (met) | `make flat-timing` on the same set |
| Flat timing, paths through partition pins | no setup or hold miss at SS and FF | functional: setup -33.8 ps at SS (`u_slice2`) and -29.0 ps (`u_slice3`), hold -0.6 ps at SS and -3.2 ps at FF (`u_context`), -5.8 ps at SS and -1.0 ps at FF (`u_slice3`); shift mode clean at both corners | `make flat-timing` on the same set |
| Flow's final report against sign-off | within a few ps | equal to 0.1 ps, endpoint counts included, at the slice and the context partition | `flow/final_report.tcl` on the routed databases of b06b5f0 (`runs/flow_signoff_correlation.rst`) |

### RTL freeze

The RTL is frozen at commit d293f55. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Three changes followed: the walk response register
loads every cycle (73bfdfd), since its enable missed setup by 34.7 ps at SS in eco-slice-s7; the
context miss interval's change of 7e55f01, since the `context_miss` run on the interface's workload
gave 20.29 cycles on four ports and 22.25 on one; and the unsigned grant order of a780227, since
`make four-state` failed at 7e55f01. The outlines were fixed at the same point from the
starting utilization of the synthesized netlists and a 2:1 top (`flow/settings_*.tcl`,
`runs/outline_derivation.rst`). The core height of both partitions is 216.00 um, 100 rows. The top's outline was
changed once after the freeze: its north strip grew from 30 to 34.56 um because the strip's
wires overflowed global routing (a983a2d, `runs/top_strip_routing.rst`).

| Level | Core (um) | Die (um) | Core area (um2) | Measured in |
|---|---|---|---|---|
| `iotlb_slice` | 79.110 x 216.000 | 79.974 x 220.320 | 17,088 | floorplan at f50dcc1 |
| `context_partition` | 173.448 x 216.000 | 174.312 x 220.320 | 37,465 | floorplan at f50dcc1 |
| `edasich_iommu` | 563.328 x 285.120 | 564.192 x 289.440 (aspect 1.95) | 160,616 | top floorplan at a983a2d on the partitions' outlines of f50dcc1 |

Closed: the slice, with SIGNOFF PASS (eco-slice-rel2). Closed on the release build at 7e55f01:
the context partition's clocks, IR drop, equivalence, RTL check, DRC, LVS, mutants and bench, the
scan flush of every level, and flat timing's latency and clock figures. Open: the context
partition's electrical and slack rows, the top's whole run at a780227 (eco-top-rel3 has had none),
flat timing's paths through partition pins, and the cell count over all levels. Each open item is
listed with its figure and run in `signoff/pending`. The constraints are this commit's.

## Use

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, ImageMagick (for the small layout pictures) and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | The CI test: bench, mutants and coverage through `signoff`, the context partition through global placement, `signoff --early` at every level, the floorplan check, and the check that a level left OPEN fails `make signoff` |
| `make flow` | Every level through placement; the top's floorplan reads the partitions' routed views, so the partitions go through the back end first |
| `make backend` | Every level through clock tree, routing, the ECO stage, GDS and the routed partition views |
| `make STAGE-LEVEL` | One stage of one level: `synth`, `floorplan`, `scan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `route`, `eco`, `gds`, `final` |
| `make handoff` | The hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) in `build/handoff/` |
| `make budget-note` | `doc/budget.rst` from the routed views and the constraints |
| `make signoff` | Every level to GDS, a whole `signoff run` at every level, the scan flush, the four-state run, flat timing and the own targets; a level's run repeats only when what it reads changes, and its verdict stays in `build/signoff/LEVEL.status` (`make build/signoff/LEVEL.status` runs one level); it fails unless every level's verdict is SIGNOFF PASS |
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
