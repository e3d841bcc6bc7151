#!/usr/bin/env python3
"""A copy of the changed netlist whose spare flops carry the names of the registers that they took.

The equivalence job pairs registers through synthesis's stages by name. The spare flops that took the change's
registers keep their island names in the layout, so the copy gives each the name that synthesis gave its
register. --tie INSTANCE/PIN sets one input of a spare gate to the same net as the gate's other input, which makes a
netlist that must fail the job.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="the change stage's list: spare instance and RTL register")
    parser.add_argument("--synth", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--tie", help="INSTANCE/PIN of a gate input to tie to the gate's other input")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    synth = open(args.synth).read()
    pairs = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    if not pairs:
        sys.exit(f"rename: {args.registers} names no register")
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"rename: unparsed line in {args.registers}: {' '.join(pair)}")
        spare, register = pair
        names = set(re.findall(r"(\\?%s\$_[A-Z0-9_]+_)\s" % re.escape(register), synth))
        if len(names) != 1:
            sys.exit(f"rename: synthesis names register {register} {len(names)} times")
        name = names.pop()
        name = name if name.startswith("\\") else "\\" + name
        netlist, count = re.subn(r"(?<=\s)%s(?=\s*\()" % re.escape(spare), lambda _: name + " ", netlist)
        if count != 1:
            sys.exit(f"rename: the netlist holds instance {spare} {count} times")
        print(f"rename: {spare} as {name}")

    if args.tie:
        instance, pin = args.tie.split("/")
        match = re.search(r"\s%s\s*\((.*?)\);" % re.escape(instance), netlist, re.S)
        if not match:
            sys.exit(f"rename: no instance {instance} to tie")
        body = match.group(1)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        others = [name for name in pins if name not in (pin, "Y") and name in ("A", "B")]
        if pin not in pins or len(others) != 1:
            sys.exit(f"rename: {instance} has no pin {pin} beside one other input")
        tied = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, pins[others[0]]), body)
        netlist = netlist[:match.start(1)] + tied + netlist[match.end(1):]
        print(f"rename: {instance}/{pin} tied to {pins[others[0]]}")

    open(args.output, "w").write(netlist)


if __name__ == "__main__":
    main()
