#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py : line and branch coverage of the RTL per file
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("data", help="merged coverage.dat from verilator_coverage --write")
parser.add_argument("--prefix", default="rtl/", help="source files counted")
parser.add_argument("--minimum", type=float, default=90.0, help="percent of lines and of branches")
parser.add_argument("--uncovered", help="file for the points never reached")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Points, with the instances of a module added together
# ----------------------------------------------------------------------------
record = re.compile(r"^C '(.*)' (\d+)$")
points = collections.defaultdict(int)
spans = {}
for text in open(arguments.data, encoding="latin-1"):
    match = record.match(text.rstrip("\n"))
    if not match:
        continue
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
    source = fields.get("f", "")
    if not source.startswith(arguments.prefix):
        continue
    key = (source, int(fields["l"]), fields.get("n", "0"), fields.get("t", "line"), fields.get("o", ""))
    points[key] += int(match.group(2))
    numbers = set()
    for part in fields.get("S", fields["l"]).split(","):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    spans[key] = numbers

# ----------------------------------------------------------------------------
# Lines are those inside a point's span, branches are if and else arms and
# case items
# ----------------------------------------------------------------------------
line_hits = collections.defaultdict(int)
branches = collections.defaultdict(lambda: [0, 0])
missed = []
for key, count in sorted(points.items()):
    source, line, _, kind, comment = key
    for number in spans[key]:
        line_hits[(source, number)] = max(line_hits[(source, number)], count)
    if kind == "branch" or comment == "case":
        branches[source][0] += 1
        branches[source][1] += 1 if count else 0
    if count == 0:
        missed.append(f"{source}:{line}\t{kind}\t{comment}")

lines = collections.defaultdict(lambda: [0, 0])
for (source, _), count in line_hits.items():
    lines[source][0] += 1
    lines[source][1] += 1 if count else 0

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def percent(pair):
    return 100.0 * pair[1] / pair[0] if pair[0] else 100.0

print(f"{'file':<34} {'lines':>11} {'%':>7} {'branches':>11} {'%':>7}")
for source in sorted(set(lines) | set(branches)):
    line_pair = lines[source]
    branch_pair = branches[source]
    print(f"{source:<34} {line_pair[1]:>5}/{line_pair[0]:<5} {percent(line_pair):>7.2f}"
          f" {branch_pair[1]:>5}/{branch_pair[0]:<5} {percent(branch_pair):>7.2f}")

total_lines = [sum(pair[0] for pair in lines.values()), sum(pair[1] for pair in lines.values())]
total_branches = [sum(pair[0] for pair in branches.values()), sum(pair[1] for pair in branches.values())]
print(f"{'total':<34} {total_lines[1]:>5}/{total_lines[0]:<5} {percent(total_lines):>7.2f}"
      f" {total_branches[1]:>5}/{total_branches[0]:<5} {percent(total_branches):>7.2f}")

if arguments.uncovered:
    with open(arguments.uncovered, "w") as output:
        output.write("\n".join(missed) + ("\n" if missed else ""))

if not total_lines[0] or percent(total_lines) < arguments.minimum or percent(total_branches) < arguments.minimum:
    print(f"coverage below {arguments.minimum:.0f}% of lines or branches")
    sys.exit(1)
