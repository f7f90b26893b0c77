#!/usr/bin/env python3
# ============================================================================
# four_state.py : Icarus run of the top from reset with unknown checks
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CLOSING = re.compile(r"^four-state: checked (\d+) values in (\d+) core cycles, (\d+) unknown$")


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"tool not found: {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-8:]
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n  " + "\n  ".join(tail))
    return time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="edasich_iommu")
    parser.add_argument("--rtl", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--run-timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.time()
    try:
        verdict = simulate(args, work)
    except CheckFailed as error:
        print(f"four-state: FAIL: {error}")
        return 1
    print(f"four-state: {verdict} in {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


def simulate(args, work):
    for path in args.rtl + args.model + args.package + [args.bench]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # Icarus cannot read the RTL as it stands, so Yosys elaborates it into plain
    # Verilog. Only proc and opt_clean run, and no init value or undef
    # replacement is applied, so every flop without a reset starts unknown.
    converted = work / f"{args.top}.v"
    script = work / "convert.ys"
    script.write_text(
        "".join(f"read_verilog -sv -lib {Path(path).resolve()}\n" for path in args.model)
        + f"read_slang --top {args.top} --ignore-assertions --compat=vcs --no-implicit-memories "
        + " ".join(str(Path(path).resolve()) for path in args.rtl) + "\n"
        + "proc\nbwmuxmap\nbmuxmap\ndemuxmap\nopt_clean\ncheck\n"
        + f"write_verilog -noattr {converted}\n")
    seconds = run(["yosys", "-q", "-l", str(work / "convert.log"), "-s", str(script)],
                  work / "convert.out", 1800)
    print(f"four-state: RTL converted in {seconds:.0f} s")
    if re.search(r"\binitial\b", converted.read_text()):
        fail(f"the converted netlist holds an initial block, so some state does not start unknown")

    binary = work / "four_state.vvp"
    sources = [str(Path(path).resolve()) for path in args.package + args.model] \
        + [str(converted), str(Path(args.bench).resolve())]
    seconds = run(["iverilog", "-g2012", "-gno-assertions", "-s", "four_state_tb", "-o", str(binary)] + sources,
                  work / "iverilog.log", 1800)
    print(f"four-state: compiled in {seconds:.0f} s")

    output = work / "simulation.log"
    seconds = run(["vvp", "-n", str(binary)] + [f"+{plusarg}" for plusarg in args.plusarg],
                  output, args.run_timeout)
    print(f"four-state: simulated in {seconds:.0f} s")

    lines = output.read_text(errors="replace").splitlines()
    closing = [CLOSING.match(line) for line in lines]
    closing = [match for match in closing if match]
    for line in lines:
        if line.startswith("four-state:"):
            print(line)
    if len(closing) != 1:
        fail("the simulation ended without its closing line")
    values, cycles, unknown = (int(group) for group in closing[0].groups())
    if values == 0 or cycles == 0:
        fail("the simulation checked nothing")
    if any(line.startswith("four-state: stalled") for line in lines):
        return f"FAIL (stalled, {unknown} unknown values)"
    if unknown:
        return f"FAIL ({unknown} unknown values)"
    return "PASS"


if __name__ == "__main__":
    sys.exit(main())
