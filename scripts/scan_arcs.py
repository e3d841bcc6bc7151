#!/usr/bin/env python3
"""Hold a level's Liberty views to arcs at every scan port: setup and hold at scan_en and each scan_in, and a
clock-to-output arc at each scan_out.
"""

import argparse
import gzip
import re
import sys
from collections import Counter

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
OUTPUT_TYPES = {"rising_edge", "falling_edge"}


class LibertyError(Exception):
    pass


def read_pins(path):
    """Direction and (timing_type, related_pin) of every timing group, for each pin of the file's cell."""
    opener = gzip.open if path.endswith(".gz") else open
    pins = {}
    stack = []
    pin = None
    timing = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = pins.setdefault(name, {"direction": None, "arcs": []})
                elif kind == "timing" and pin is not None:
                    timing = {"timing_type": "combinational", "related_pin": None}
                    pin["arcs"].append(timing)
            elif line.strip().startswith("}"):
                if not stack:
                    raise LibertyError(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
            else:
                attribute = ATTRIBUTE.match(line)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if timing is not None and key in ("timing_type", "related_pin"):
                    timing[key] = value.strip()
                elif pin is not None and timing is None and key == "direction" and stack[-1] == "pin":
                    pin["direction"] = value.strip()
    if stack:
        raise LibertyError(f"{path}: ends inside {stack[-1]}")
    if not pins:
        raise LibertyError(f"{path}: no pin")
    return pins


def check(path, chains):
    pins = read_pins(path)
    expected = ["scan_en"] + [f"{port}[{index}]" for port in ("scan_in", "scan_out") for index in range(chains)]
    problems = []
    clocks = Counter()
    for name in expected:
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name}: not in the view")
            continue
        types = {arc["timing_type"] for arc in pin["arcs"]}
        related = {arc["related_pin"] for arc in pin["arcs"] if arc["related_pin"]}
        if name.startswith("scan_out"):
            wanted = {"clock-to-output": bool(types & OUTPUT_TYPES)}
            direction = "output"
        else:
            wanted = {"setup": any(t.startswith("setup") for t in types),
                      "hold": any(t.startswith("hold") for t in types)}
            direction = "input"
        if pin["direction"] != direction:
            problems.append(f"{name}: direction {pin['direction']}, not {direction}")
        missing = [kind for kind, found in wanted.items() if not found]
        if missing:
            problems.append(f"{name}: no {' and no '.join(missing)} arc")
        clocks.update(related)
    return problems, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level, scan_in[0] upwards")
    parser.add_argument("libs", nargs="+", help="Liberty views of the level")
    args = parser.parse_args()

    passed = failed = 0
    for path in args.libs:
        try:
            problems, clocks = check(path, args.chains)
        except (LibertyError, OSError, UnicodeDecodeError) as error:
            problems, clocks = [f"{type(error).__name__}: {error}"], Counter()
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {path}: {problem}")
            print(f"FAIL {path}: {len(problems)} of {2 * args.chains + 1} scan ports without their arcs")
        else:
            passed += 1
            related = ", ".join(f"{clock} at {count} ports" for clock, count in sorted(clocks.items()))
            print(f"PASS {path}: scan_en, {args.chains} scan_in and {args.chains} scan_out with their arcs "
                  f"(related to {related})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
