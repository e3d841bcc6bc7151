#!/usr/bin/env python3
"""Layers whose wires or vias differ between two routed DEFs of one design, net by net."""
import argparse
import re
import sys
from collections import defaultdict


def routes(path):
    """Each net's routed shapes, as a set of (layer, text) for every wire segment and via."""
    nets = defaultdict(set)
    text = open(path).read()
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            sys.exit(f"layers: {path} has no {section} section")
        for entry in match.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            net = section[0] + ":" + name.group(1)
            for route in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=\s+NEW\s|\s*$)", entry, re.S):
                layer, rest = route.group(1), " ".join(route.group(2).split())
                nets[net].add((layer, rest))
                for via in re.findall(r"\)\s+(\S+?)(?=\s|$)", rest):
                    if not via.startswith("(") and via not in ("RECT", "MASK", "VIRTUAL"):
                        nets[net].add(("via:" + via, rest))
    return nets


def via_layers(via):
    """The cut layer of a via named after the two metals it joins (VIA12, or M1 and M2 in a generated name)."""
    numbers = re.match(r"VIA(\d)(\d)", via) and re.match(r"VIA(\d)(\d)", via).groups() or re.findall(r"M(\d)", via)
    if len(numbers) < 2:
        sys.exit(f"layers: no cut layer known for via {via}")
    return ["V%s" % min(int(n) for n in numbers)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()
    start, changed = routes(args.start), routes(args.changed)
    layers = defaultdict(set)
    for net in set(start) | set(changed):
        for layer, shape in start.get(net, set()) ^ changed.get(net, set()):
            for name in (via_layers(layer[4:]) if layer.startswith("via:") else [layer]):
                layers[name].add(net)
    for name in sorted(layers):
        nets = sorted(layers[name])
        print(f"layers: {name} changed on {len(nets)} nets: {' '.join(nets[:8])}{' ...' if len(nets) > 8 else ''}")
    print(f"layers: {len(layers)} layers changed: {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
