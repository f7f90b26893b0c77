#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : trace and flush every scan chain of a netlist
# ============================================================================

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent

FIRST_STAGE = re.compile(r"(^|\.)first_stage(\$|$)")
BUFFER_TYPE = re.compile(r"^(BUF|HB)")
INVERTER_TYPE = re.compile(r"^INV")
GATE_TYPE = re.compile(r"^ICG")

ICG_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            fail(f"tool not found: {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-8:]
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n  " + "\n  ".join(tail))
    return time.time() - started


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def kit_libraries(kit):
    lib_dir = Path(kit) / "lib" / "NLDM"
    if not lib_dir.is_dir():
        fail(f"no Liberty folder {lib_dir}")
    cells = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            cells += sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib.gz"))
        cells += sorted(lib_dir.glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_2*.lib"))
    if len(cells) != 15:
        fail(f"expected 15 standard-cell Liberty files in {lib_dir}, found {len(cells)}")
    macros = [lib_dir / f"{name}.lib" for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")]
    for path in macros:
        if not path.is_file():
            fail(f"missing macro Liberty {path}")
    return [str(path) for path in cells], [str(path) for path in macros]


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                self.port_bit[label] = bit
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
        self.unknown = set()
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                if cell["connections"]:
                    self.unknown.add(cell["type"])
                continue
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def trace_back(self, bit, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates)."""
        inversions = 0
        visited = set()
        while True:
            if not isinstance(bit, int):
                return ("constant", bit, None), inversions
            if bit in visited:
                return ("loop", None, None), inversions
            visited.add(bit)
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", None, None), inversions
            kind, name, pin = source
            if kind == "port":
                return source, inversions
            cell_type = self.cells[name]["type"]
            if BUFFER_TYPE.match(cell_type) and pin == "Y":
                bit = self.pin(name, "A")
            elif INVERTER_TYPE.match(cell_type) and pin == "Y":
                inversions += 1
                bit = self.pin(name, "A")
            elif through_gates and GATE_TYPE.match(cell_type) and pin == "GCLK":
                bit = self.pin(name, "CLK")
            else:
                return source, inversions


def is_scan_flop(cell):
    directions = cell.get("port_directions", {})
    return "SI" in directions and "SE" in directions and "CLK" in directions


def is_flop(cell):
    directions = cell.get("port_directions", {})
    outputs = [pin for pin, way in directions.items() if way == "output"]
    return "CLK" in directions and any(pin in ("Q", "QN") for pin in outputs)


def describe(source):
    kind, name, pin = source
    if kind == "cell":
        return f"{name}/{pin}"
    if kind == "port":
        return f"port {name}"
    return f"{kind} {name}"


def trace_chains(netlist, chain_count, clock_of_chain):
    errors = []
    scan_flops = {name: cell for name, cell in netlist.cells.items() if is_scan_flop(cell)}
    if not scan_flops:
        fail("the netlist holds no scan flop")

    # scan enable of every scan flop
    for name, cell in scan_flops.items():
        source, inversions = netlist.trace_back(netlist.pin(name, "SE"))
        if source != ("port", "scan_en", None) or inversions % 2:
            errors.append(f"{name}: SE comes from {describe(source)} with {inversions} inversions")

    # predecessor of every SI
    successors = {}
    for name in scan_flops:
        source, inversions = netlist.trace_back(netlist.pin(name, "SI"))
        kind, source_name, pin = source
        if kind == "port" and source_name.startswith("scan_in"):
            key = source_name
        elif kind == "cell" and source_name in scan_flops and pin in ("Q", "QN"):
            key = source_name
        else:
            errors.append(f"{name}: SI comes from {describe(source)}")
            continue
        successors.setdefault(key, []).append((name, inversions))
    for key, following in successors.items():
        if len(following) > 1:
            names = ", ".join(name for name, _ in following[:4])
            errors.append(f"{key} feeds {len(following)} scan inputs ({names})")

    # clock root of every flop
    def clock_root(name):
        source, inversions = netlist.trace_back(netlist.pin(name, "CLK"), through_gates=True)
        if source[0] != "port":
            return f"{describe(source)}", inversions
        return source[1], inversions

    # walk each chain from its scan_in
    chains = {}
    on_chain = {}
    for chain in range(chain_count):
        head = f"scan_in[{chain}]"
        tail_bit = netlist.port_bit.get(f"scan_out[{chain}]")
        if head not in netlist.port_bit or tail_bit is None:
            fail(f"the netlist has no scan_in[{chain}] or scan_out[{chain}]")
        tail, tail_inversions = netlist.trace_back(tail_bit)
        members = []
        inversions = 0
        current = head
        while current in successors and len(successors[current]) == 1:
            name, path_inversions = successors[current][0]
            if name in on_chain:
                errors.append(f"chain {chain} runs into chain {on_chain[name]} at {name}")
                break
            on_chain[name] = chain
            members.append(name)
            inversions += path_inversions
            if netlist.cells[name]["port_directions"].get("QN") == "output":
                inversions += 1
            current = name
        if tail[0] == "port" and tail[1] == head:
            end = head
        elif tail[0] == "cell" and tail[1] in scan_flops:
            end = tail[1]
        else:
            errors.append(f"scan_out[{chain}] comes from {describe(tail)}")
            end = None
        if end is not None and current != end:
            errors.append(f"chain {chain} stops at {current} but scan_out[{chain}] comes from {end}")
        inversions += tail_inversions

        roots = {}
        for name in members:
            root, clock_inversions = clock_root(name)
            label = root if clock_inversions % 2 == 0 else f"inverted {root}"
            roots[label] = roots.get(label, 0) + 1
        expected_clock = clock_of_chain.get(chain)
        if len(roots) > 1:
            errors.append(f"chain {chain} mixes clocks: {roots}")
        elif roots and expected_clock and list(roots)[0] != expected_clock:
            errors.append(f"chain {chain} is on {list(roots)[0]}, expected {expected_clock}")
        last = members[-1] if members else None
        if last and FIRST_STAGE.search(last):
            errors.append(f"chain {chain} ends on the synchronizer first stage {last}")
        chains[chain] = {
            "length": len(members),
            "parity": inversions % 2,
            "clock": ", ".join(roots) if roots else "none",
            "first": members[0] if members else None,
            "last": last,
        }

    left_over = [name for name in scan_flops if name not in on_chain]
    if left_over:
        errors.append(f"{len(left_over)} scan flops are on no chain, e.g. {', '.join(left_over[:4])}")

    # synchronizers off the chains
    first_stages = [name for name, cell in netlist.cells.items() if is_flop(cell) and FIRST_STAGE.search(name)]
    scanned_stages = [name for name in first_stages if name in scan_flops]
    if not first_stages:
        errors.append("no synchronizer first stage found by name, so the synchronizer check cannot run")
    for name in scanned_stages:
        where = f"on chain {on_chain[name]}" if name in on_chain else "on no chain"
        errors.append(f"synchronizer first stage {name} is a scan flop ({where})")

    return {
        "scan_flops": len(scan_flops),
        "chained": len(on_chain),
        "first_stages": len(first_stages),
        "scanned_first_stages": scanned_stages,
        "chains": chains,
    }, errors


# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------
def stimulus_for(chain_count, longest):
    random_length = 2 * longest + 64
    run_length = longest + 32
    phases = [("random", random_length), ("zero", run_length), ("one", run_length), ("random", longest + 64)]
    streams = []
    for chain in range(chain_count):
        generator = random.Random(7919 * (chain + 1))
        stream = []
        for kind, length in phases:
            if kind == "random":
                stream += [generator.getrandbits(1) for _ in range(length)]
            else:
                stream += [1 if kind == "one" else 0] * length
        streams.append(stream)
    return streams, random_length


def measure(sent, seen, search_limit):
    found = []
    cycles = len(sent)
    for delay in range(0, min(search_limit, cycles - 1) + 1):
        for parity in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                found.append((delay, parity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="CLOCK=FIRST-LAST[,FIRST-LAST] chains expected on CLOCK")
    parser.add_argument("--fabric-clock", action="store_true")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.time()
    try:
        verdict = flush(args, work)
    except CheckFailed as error:
        print(f"scan-flush {args.level}: FAIL: {error}")
        return 1
    print(f"scan-flush {args.level}: {verdict} in {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


def flush(args, work):
    for path in args.netlist + args.model:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    clock_of_chain = {}
    for entry in args.clock:
        clock, ranges = entry.split("=")
        for span in ranges.split(","):
            first, _, last = span.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                clock_of_chain[chain] = clock
    cell_libs, macro_libs = kit_libraries(args.kit)

    # structure
    netlist_json = work / "netlist.json"
    script = work / "structure.ys"
    script.write_text(
        f"read_liberty -lib {' '.join(cell_libs + macro_libs)}\n"
        + "".join(f"read_verilog {Path(path).resolve()}\n" for path in args.netlist)
        + f"hierarchy -top {args.top}\nflatten\nwrite_json {netlist_json}\n")
    seconds = run(["yosys", "-q", "-s", str(script)], work / "structure.log", 1200)
    print(f"scan-flush {args.level}: netlist read and flattened in {seconds:.0f} s")
    design = json.loads(netlist_json.read_text())
    if args.top not in design["modules"]:
        fail(f"module {args.top} not found after flattening")
    netlist = Netlist(design["modules"][args.top])
    netlist_json.unlink()
    if netlist.unknown:
        fail(f"cells without a view: {sorted(netlist.unknown)}")
    gate_types = sorted({cell["type"] for cell in netlist.cells.values() if GATE_TYPE.match(cell["type"])})
    physical_types = sorted({cell["type"] for cell in netlist.cells.values()
                             if cell.get("port_directions") is None and not cell["connections"]})

    structure, errors = trace_chains(netlist, args.chains, clock_of_chain)
    longest = max(chain["length"] for chain in structure["chains"].values())
    report = {"level": args.level, "netlists": args.netlist, "structure": structure, "errors": errors}

    # simulation views
    models = work / "cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {' '.join(cell_libs)}; write_verilog -noattr {models}"],
        work / "cells.log", 600)
    extra = work / "extra_cells.v"
    text = "".join(ICG_MODEL.format(name=name) for name in gate_types)
    text += "".join(f"module {name} ();\nendmodule\n" for name in physical_types)
    extra.write_text(text)

    streams, search_limit = stimulus_for(args.chains, max(longest, 1))
    cycles = len(streams[0])
    stimulus = work / "stimulus.hex"
    digits = (args.chains + 3) // 4
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(args.chains))
            handle.write(f"{word:0{digits}x}\n")

    # build and run
    defines = [f"+define+SCAN_DUT={args.top}", f"+define+SCAN_CHAINS={args.chains}"]
    if args.fabric_clock:
        defines.append("+define+SCAN_FABRIC_CLOCK")
    sources = [str(models), str(extra)] + [str(Path(path).resolve()) for path in args.model] \
        + [str(Path(path).resolve()) for path in args.netlist] + [str(SCRIPT_DIR / "scan_flush_tb.sv")]
    build = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_flush_tb",
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
             "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-O1", "--Mdir", str(work / "obj"),
             "-o", "scan_flush_sim"] + defines + sources
    seconds = run(build, work / "verilator.log", args.build_timeout)
    print(f"scan-flush {args.level}: simulation built in {seconds:.0f} s")
    response = work / "response.hex"
    seconds = run([str(work / "obj" / "scan_flush_sim"), f"+stimulus={stimulus}", f"+response={response}",
                   f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+11"],
                  work / "simulation.log", args.run_timeout)
    print(f"scan-flush {args.level}: {cycles} shift cycles simulated in {seconds:.0f} s")

    # compare
    lines = response.read_text().split("\n")
    if len(lines) < cycles + 1 or lines[cycles] != f"done {cycles}":
        fail(f"the simulation wrote {len(lines) - 1} lines without its closing line")
    seen = [[] for _ in range(args.chains)]
    for line in lines[:cycles]:
        if not re.fullmatch(r"[0-9a-f]+", line):
            fail(f"unreadable response line {line!r}")
        word = int(line, 16)
        for chain in range(args.chains):
            seen[chain].append((word >> chain) & 1)
    for chain in range(args.chains):
        expected = structure["chains"][chain]
        found = measure(streams[chain], seen[chain], search_limit)
        expected["measured"] = [delay for delay, _ in found]
        if len(found) != 1:
            errors.append(f"chain {chain}: the flush returns no single delayed copy of its input "
                          f"({len(found)} candidates), so it does not shift as one chain")
            continue
        delay, parity = found[0]
        expected["measured_parity"] = parity
        if delay != expected["length"] or parity != expected["parity"]:
            errors.append(f"chain {chain}: flushed length {delay} (inverting {parity}) against "
                          f"{expected['length']} scan flops traced (inverting {expected['parity']})")

    print(f"{'chain':>5}  {'clock':<12} {'traced':>7} {'flushed':>8} {'inverts':>7}  last flop")
    for chain, entry in structure["chains"].items():
        measured = ",".join(str(delay) for delay in entry.get("measured", [])) or "-"
        print(f"{chain:>5}  {entry['clock']:<12} {entry['length']:>7} {measured:>8} {entry['parity']:>7}  {entry['last']}")
    print(f"scan flops {structure['scan_flops']}, on chains {structure['chained']}, "
          f"synchronizer first stages {structure['first_stages']} "
          f"({len(structure['scanned_first_stages'])} of them scanned)")
    (work / "report.json").write_text(json.dumps(report, indent=1))
    for error in errors:
        print(f"scan-flush {args.level}: error: {error}")
    if not errors:
        return "PASS"
    return f"FAIL ({len(errors)} error{'s' if len(errors) > 1 else ''})"


if __name__ == "__main__":
    sys.exit(main())
