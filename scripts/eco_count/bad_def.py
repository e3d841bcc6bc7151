"""Bad input for eco_count.py: a copy of a DEF with a share of its components moved by one site"""

import argparse
import fnmatch
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--percent", type=float, required=True)
parser.add_argument("--fill", action="append", default=[])
parser.add_argument("--step", type=int, default=54, help="distance moved in DEF units (one site)")
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
inside = False
counted = 0
candidates = []
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and line.strip().startswith("- "):
        master = line.split()[2]
        if any(fnmatch.fnmatch(master, pattern) for pattern in arguments.fill):
            continue
        counted += 1
        if "+ PLACED (" in line:
            candidates.append(index)

# The share is of every non-fill component, fixed ones too, as eco_count.py counts them.
wanted = int(counted * arguments.percent / 100.0 + 0.5)
stride = len(candidates) / wanted
for number in range(wanted):
    index = candidates[int(number * stride)]
    lines[index] = re.sub(r"\+ PLACED \( (-?\d+) ", lambda match: f"+ PLACED ( {int(match.group(1)) + arguments.step} ",
                          lines[index], count=1)
open(arguments.output, "w").write("\n".join(lines))
print(f"bad_def: moved {wanted} of {counted} components in {arguments.output}")
