#!/usr/bin/env python3
"""Copy of a DEF with all but one in N straps of one layer taken out of the supply nets, with their vias."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", default="M8")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--keep", type=int, default=2, help="keep one strap in this many of each net")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    nets = set(args.nets.split(","))
    below = f"M{int(args.layer[1:]) - 1}"
    strap = re.compile(rf"^\s*(?:NEW|\+ ROUTED) {args.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    via = re.compile(r"^\s*(?:NEW|\+ ROUTED) (M\d+) 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)")

    with open(args.source) as handle:
        lines = handle.readlines()

    # straps of each net, by the coordinate across them
    net = None
    inside = False
    across = {}
    horizontal = None
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and net in nets:
            match = strap.match(line)
            if match and int(match.group(1)) > 0:
                horizontal = match.group(3) == match.group(5)
                across.setdefault(net, set()).add(int(match.group(3)) if horizontal else int(match.group(2)))
    if set(across) != nets:
        sys.exit(f"thin_straps: no {args.layer} straps on {', '.join(sorted(nets - set(across)))}")
    removed = {name: set(values) - set(sorted(values)[args.keep // 2::args.keep]) for name, values in across.items()}

    # drop the straps and the vias landing on them
    kept = []
    inside = False
    promote = False
    dropped = 0
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and net in nets:
            match = strap.match(line)
            if match:
                gone = int(match.group(3) if horizontal else match.group(2)) in removed[net]
            else:
                match = via.match(line)
                gone = False
                if match and match.group(1) in (below, args.layer):
                    gone = int(match.group(3) if horizontal else match.group(2)) in removed[net]
            if gone:
                dropped += 1
                promote = promote or "+ ROUTED" in line
                continue
            if promote and line.lstrip().startswith("NEW "):
                line = line.replace("NEW ", "+ ROUTED ", 1)
                promote = False
        kept.append(line)
    with open(args.output, "w") as handle:
        handle.writelines(kept)
    for name in sorted(removed):
        print(f"thin_straps: {name}: {len(removed[name])} of {len(across[name])} {args.layer} straps removed")
    print(f"thin_straps: {dropped} wires and vias removed")


if __name__ == "__main__":
    main()
