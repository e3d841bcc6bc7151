"""Instances that an ECO added, removed, resized or moved, against the frozen layout's instances"""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def read_components(path):
    """{name: (master, x, y, orientation)} from a DEF's COMPONENTS section"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"eco_count: FAIL: {path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        parts = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement)
        if not parts or not placement:
            raise SystemExit(f"eco_count: FAIL: cannot read the component '{statement[:80]}' in {path}")
        name, master = parts.group(1), parts.group(2)
        components[name] = (master, placement.group(2), placement.group(3), placement.group(4))
    if len(components) != declared:
        raise SystemExit(f"eco_count: FAIL: {path} declares {declared} components and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, default=3.0, help="most changed instances, percent")
    parser.add_argument("--fill", action="append", default=[],
                        help="masters of fill (glob), laid again after every change and counted apart")
    parser.add_argument("--list", help="file for the changed instances, one a line")
    arguments = parser.parse_args()

    frozen = read_components(arguments.frozen)
    eco = read_components(arguments.eco)

    # Fill is laid again after every change, so it is counted apart, and the share is taken both without it
    # and with it.
    def is_fill(item):
        return any(fnmatch.fnmatch(item[0], pattern) for pattern in arguments.fill)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fill_changes = 0
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if before == after:
            continue
        if (before is None or is_fill(before)) and (after is None or is_fill(after)):
            fill_changes += 1
            continue
        if before is None:
            changes["added"].append(name)
        elif after is None:
            changes["removed"].append(name)
        elif before[0] != after[0]:
            changes["resized"].append(name)
        else:
            changes["moved"].append(name)

    counted = sum(1 for item in frozen.values() if not is_fill(item))
    fill = len(frozen) - counted
    if counted == 0:
        raise SystemExit("eco_count: FAIL: the frozen layout has no instances to count against")
    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / counted
    share_with_fill = 100.0 * (changed + fill_changes) / len(frozen)

    print(f"eco_count: frozen {arguments.frozen}: {len(frozen)} instances, {counted} counted, {fill} fill")
    print(f"eco_count: eco {arguments.eco}: {len(eco)} instances")
    for kind, names in changes.items():
        print(f"eco_count: {kind} {len(names)}")
    print(f"eco_count: fill instances changed {fill_changes} (not counted)")
    print(f"eco_count: with fill {changed + fill_changes} of {len(frozen)} instances changed, {share_with_fill:.2f}%")
    verdict = "PASS" if max(share, share_with_fill) <= arguments.limit else "FAIL"
    print(f"eco_count: {verdict}: {changed} of {counted} instances changed, {share:.2f}% (limit {arguments.limit:g}%)")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, names in changes.items():
                handle.writelines(f"{kind} {name}\n" for name in names)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
