#!/usr/bin/env python3
"""Simulation models of the kit's cells under the design's threshold suffixes, written at run time under build/."""

import argparse
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)")


def read_blocks(path):
    """The file's modules and primitives, each as (kind, name, text)."""
    blocks = []
    current = None
    with open(path) as source:
        for line in source:
            match = BLOCK.match(line)
            if match and current is None:
                current = [match.group(1), match.group(2), []]
            if current is not None:
                current[2].append(line)
                if re.match(r"^end%s\b" % current[0], line):
                    blocks.append((current[0], current[1], "".join(current[2])))
                    current = None
    if current is not None:
        sys.exit("cell_models: %s ends inside %s %s" % (path, current[0], current[1]))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suffix", action="append", required=True, help="a suffix such as L or SL, once each")
    parser.add_argument("--cell", action="append", default=[], help="only cells whose name starts so")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="the kit's model files")
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for path in arguments.models:
        for kind, name, text in read_blocks(path):
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif not arguments.cell or any(name.startswith(cell) for cell in arguments.cell):
                modules.setdefault(name, text)
    if not modules:
        sys.exit("cell_models: no cell model found in %s" % " ".join(arguments.models))

    # Every primitive goes in once, since the kit repeats them in each file and the suffixes share them.
    with open(arguments.output, "w") as output:
        output.write("// Written by scripts/scan_shift/cell_models.py from %s\n" % ", ".join(
            os.path.basename(path) for path in arguments.models))
        output.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            output.write(text + "\n")
        for suffix in arguments.suffix:
            for name, text in modules.items():
                if not name.endswith(KIT_SUFFIX):
                    continue
                output.write("`celldefine\n")
                output.write(text.replace(KIT_SUFFIX, "_ASAP7_75t_" + suffix) + "`endcelldefine\n\n")
    print("cell_models: %d cells in %d flavours, %d primitives" % (
        len(modules), len(arguments.suffix), len(primitives)))


if __name__ == "__main__":
    main()
