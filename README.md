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
bands in each channel), from the release build's top after its ECO stage (eco-top-rel1), on the RTL
before 7e55f01. Larger
pictures of each level, placed and routed, are in `runs/images/`: the slice's from eco-slice-rel2,
the context partition's placed one from place-context-rel2 (7e55f01) and its routed one from
eco-context-rel1, and the top's from eco-top-rel1.

## Status

The design is not signed off. The RTL was frozen at d293f55 and has changed twice since, each time
for a failing report or test named in its commit: the walk response register of 73bfdfd, and the
context miss interval of 7e55f01, which reads the replays of miss-table entries ahead of the retries
of requests that found the table full, uses 18 miss-table entries instead of 17 and restarts the
top's slot grant order after the last port granted (`runs/context_miss_interval.rst`). The second
change alters the context partition and the top. Every layout figure of those two levels below
comes from the RTL before it, and both levels are being laid out again from synthesis in a clean
clone at 7e55f01. The slice's RTL did not change.

The slice is signed off: its whole `signoff run --record` on the second release build
(eco-slice-rel2, flow cbea2c6) gave SIGNOFF PASS, with setup +0.59 ps at SS and hold +3.7 ps at FF.
Its ECO stage guided the 67 hold nets inside one global-route tile that the first release build had
left unrouted (`runs/eco_reroute.rst`). On the previous RTL the context partition (eco-context-rel1)
was OPEN on slack alone, 8.4 ps short at SS. The top routed with no violation at
setup -115.1 ps at SS, on the completion crossbar from `u_slice3` to port 0 and on `dev0_req_valid`
to port 0's queue-entry clock gates. Its ECO stage of 7395700 made it worse (-233.8 ps), and the
reworked stage's routed figures on it are not known. No whole run of a routed top has been made since
b06b5f0.

In functional mode the flow's final report agreed with sign-off's timing to 0.1 ps at both
partitions. In shift mode it does not, since OpenSTA passes no edge through a clock gate whose test
enable is held at 1 (`runs/flow_signoff_correlation.rst`, section 6). Every miss stands in
`signoff/pending` with its figure.

The table gives each target with the measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle, all-hit hashed workload | at least 3.0 | 3.045 | bench `+test=workload` at 7e55f01 |
| Hit latency | at most 13 cycles | 13 | bench `+test=latency` at 7e55f01 |
| Context miss interval, 320-cycle fetch, new requester ID and PASID on every request | at most 20 cycles | 18.79 (depth 18), the worse of four ports (18.68) and one port (18.79); one fetch per request on warm requesters 18.52 | bench `+test=context_miss` at 7e55f01 (`runs/context_miss_interval.rst`) |
| Cells at first synthesis (slice, context, top) | 22,000, 20,000, 12,000 planned | 22,145, 95,521, 58,288 | `runs/first_synthesis.rst` |
| Synthesized cells (slice, context, top) | planned sizes corrected in the specification, section 1 | 21,982, 60,652, 32,511 (context partition at 7e55f01 with 18 miss-table entries, 59,374 with 17 at d293f55) | `make synth-LEVEL` at d293f55 and, for the context partition, 7e55f01 |
| Placed cells over all levels | about 120,000 | 227,043 (slice 25,420 four times, context 71,430, top 53,933 after its ECO stage; missed) | `scripts/check_targets.tcl` on eco-slice-rel1, eco-context-s10 and top-s11-trial |
| Hold buffers | under 10% of cell area | slice 5.12% (1,998 cells), context 3.88% (4,653), top 7.14% (8,686) | `scripts/check_targets.tcl` on eco-slice-rel1, eco-context-s10 and top-s11-trial |
| Starting utilization | 52% slices, 50% context | 52.0% (floorplan at f50dcc1) and 50.9% (18 miss-table entries, 60,652 synthesized cells) of the frozen cores | `scripts/check_targets.tcl` on the scan database; context partition at 7e55f01 |
| Slice, routed, whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: setup +0.59 ps at SS, hold +3.7 ps at FF, skew 55.3 ps, port skew 17.1 ps, IR drop 0.68%, 25,421 placed cells, mutants 28 of 30 and control 20 of 20, DRC and LVS clean | `make build/signoff/iotlb_slice.status` (`signoff run --record`) on eco-slice-rel2, the second release build's slice (flow cbea2c6, sign-off at 57399fb, `runs/release_build.rst`) |
| Context partition, routed, before the ECO stage | no violation, setup met | 0 detailed-route violations; setup -24.9 ps at SS on output copies, hold -33.0 ps at FF (left to the ECO stage), skew 69.3 ps (global route: -21.2 ps) | route-context-s9 (`runs/partition_rebuild_s9.rst`) |
| Top, routed, release build | no violation, setup met | route: 0 violations, setup -115.1 ps at SS, hold -13.5 ps at FF, skew 69.0 ps; after the ECO stage: 0 violations, setup -233.8 ps at SS (515 endpoints), hold -3.5 ps at FF, 357 slew pins (missed) | route-top-rel1 and eco-top-rel1, the flow's final reports (`runs/release_build.rst`) |
| Top, routed on the partitions' routed views | no violation, setup met | after the ECO stage: 3 detailed-route violations at the context partition's edge, setup -154.4 ps at SS (273 endpoints), hold -2.4 ps at FF (flow's report and sign-off); before it 0 violations and -134.5 ps | top-s11-trial, top-s10-trial's route through the ECO stage of a296f23 (`runs/top_eco_s11.rst`) |
| Top, global route | no overflow, setup met | 0 overflow; setup -116.7 ps at SS, skew 60.1 ps, clock slew 71.0 ps | top-s10-trial at d2f53f4 (`runs/top_wire_estimate.rst`) |
| Context partition, routed, whole sign-off run | SIGNOFF PASS | OPEN on slack: setup -8.2 ps at SS (25 endpoints), output setup -8.4 ps (9 outputs); hold met everywhere; every other check passes, IR drop 0.67% and 0.62% (limit 1.0%), skew 49.8 ps, port skew 31.0 ps, equivalence, RTL check, DRC and LVS | `signoff run --record` on eco-context-rel1, the release build's context partition (flow a296f23, `runs/release_build.rst`) |
| Detailed route, every level | no violation | 0 at the slice, the context partition and the top | `make final-edasich_iommu` at b06b5f0 |
| Clock tree, slice (routed) | insertion at most 600 ps | 284.8 ps mean at SS, 44.3 ps spread | route-slice-s7 |
| Clock tree, context partition (routed) | insertion at most 600 ps | 302.0 ps mean at SS, 60.9 ps spread | `make route-context_partition` |
| Clock tree, top (routed) | insertion at most 600 ps, skew at most 100 ps, port skew at most 50 ps | mean 556.0 ps at SS, skew 65.3 ps, port skew 32.3 ps, clock slew 49.1 ps (sign-off's clocks check passes) | `signoff run --only parasitics,slack,corners,clocks,electrical,levels,crossings` on top-s11-trial at 8e95a5d |
| Line and branch coverage | 90% | 100% and 100% | `signoff run --only coverage` at 07de70e |
| Mutants caught, top's draw | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 control; each survivor is listed with the reason that no port shows it (specification, section 8) | `signoff run --only mutants` at 07de70e |
| Mutants caught, context partition's draw | 85% of 30, 70% of 20 control | 27 of 30, control 20 of 20; survivors: the copy port's holder bit 2 and the miss table's closing_stale at 0 (cannot reach a port, specification, section 8) and the miss table's reserve guard (not equivalent) | `signoff run --only mutants` at e31f141, whose bench catches the two control survivors of the whole run on eco-context-rel1 (lane 3's passed register inverted, the output's done_aged[3] at 1) |
| Mutants caught, slice's draw | 85% of 30 | 28 of 30 (93.3%), control 20 of 20; both survivors cannot reach a port (specification, section 8) | the slice's whole run on eco-slice-rel2 at 57399fb |
| Scan flush of the routed netlists | every chain | top with both partitions linked: 49,667 flops on 25 chains, PASS; slice 4,692 and context 15,213 flops alone, PASS | `make scan-flush` on top-s11-trial, eco-slice-s9-trim and eco-context-s10 at 523fd84 |
| Four-state run after both resets | no unknown control output | 0 unknown of 24,355 values | `make four-state` at 523fd84 |
| Flat timing, latency of each partition | within 25 ps of the published figure | within 9.5 ps at SS and 5.7 ps at FF | `make flat-timing` on top-s11-trial with eco-slice-s9-trim and eco-context-s10 at 58176bd |
| Flat timing, core domain | insertion at most 600 ps, skew at most 100 ps | 590.7 ps and 72.8 ps at SS, 396.1 ps and 77.2 ps at FF (met) | `make flat-timing` on top-s11-trial at 58176bd |
| Flat timing, paths through partition pins | no setup or hold miss at SS and FF | functional: setup -144.5 ps at SS (`u_slice3`), hold -24.6 ps at SS and -22.9 ps at FF (`u_context`, missed); shift mode clean at both corners | `make flat-timing` on top-s11-trial at 58176bd |
| Flow's final report against sign-off | within a few ps | equal to 0.1 ps, endpoint counts included, at the slice and the context partition | `flow/final_report.tcl` on the routed databases of b06b5f0 (`runs/flow_signoff_correlation.rst`) |
| Top, clock stage and global route at 0ab4272 | no overflow | clock stage: setup -26.7 ps at SS, hold +3.7 ps at FF, 532.3 ps mean, 57.3 ps skew at SS; global route: 486 overflows at the completion pins, not routed | `make eco-edasich_iommu`, stopped after global route (`runs/top_completion_floorplan.rst`) |
| Top, routed, whole sign-off run | SIGNOFF PASS | FAIL: crossings (configuration fixed since), electrical (slew 588 ps on 359 pins), slack (setup -137.3 ps at SS, hold -50.0 ps at FF), IR drop 3.66% and 4.94% (limit 2.0%), port skew 65.6 ps (limit 50 ps), record (run without `--record`); drc and mutants (28 of 30) pass | `signoff run` on the build of b06b5f0 |

### RTL freeze

The RTL is frozen at commit d293f55. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Two changes followed: the walk response register
loads every cycle (73bfdfd), since its enable missed setup by 34.7 ps at SS in eco-slice-s7, and the
context miss interval's change of 7e55f01, since the `context_miss` run on the interface's workload
gave 20.29 cycles on four ports and 22.25 on one. The outlines were fixed at the same point from the
starting utilization of the synthesized netlists and a 2:1 top (`flow/settings_*.tcl`,
`runs/outline_derivation.rst`). The core height of both partitions is 216.00 um, 100 rows. The top's outline was
changed once after the freeze: its north strip grew from 30 to 34.56 um because the strip's
wires overflowed global routing (a983a2d, `runs/top_strip_routing.rst`).

| Level | Core (um) | Die (um) | Core area (um2) | Measured in |
|---|---|---|---|---|
| `iotlb_slice` | 79.110 x 216.000 | 79.974 x 220.320 | 17,088 | floorplan at f50dcc1 |
| `context_partition` | 173.448 x 216.000 | 174.312 x 220.320 | 37,465 | floorplan at f50dcc1 |
| `edasich_iommu` | 563.328 x 285.120 | 564.192 x 289.440 (aspect 1.95) | 160,616 | top floorplan at a983a2d on the partitions' outlines of f50dcc1 |

Closed: the slice, with SIGNOFF PASS (eco-slice-rel2). Closed on the previous RTL: the context
partition's clocks, IR drop, equivalence, RTL check, DRC, mutants and bench, the top's clocks and port
buffers, and, on the trial set, flat timing's latency and skew figures, the scan flush and the
four-state run. Open: the layout of the context partition and the top at 7e55f01 and every sign-off
run on it, setup at the context partition and the top (the top's completion crossbar above all), the
top's slew, IR drop and whole run, flat timing's paths through partition pins, and the cell count
over all levels. Each open item is listed with its figure and run in `signoff/pending`. The constraints are
this commit's.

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
