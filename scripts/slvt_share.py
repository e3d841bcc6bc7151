#!/usr/bin/env python3
"""Hold a level's final layout to the plan's SLVT share, counted as the floorplan check counts it."""

import argparse
import sys

import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of every master in the DEF")
    args = parser.parse_args()

    report = floorplan.Report()
    try:
        macros, sites = {}, {}
        for path in args.lef:
            floorplan.read_lef(path, macros, sites)
        design = floorplan.read_def(args.def_file)
        missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if missing:
            raise floorplan.CheckError(f"no LEF for {len(missing)} masters, such as {missing[0]}")
        print(f"{args.level}: {len(design['components'])} instances in {args.def_file}")
        floorplan.check_vt(report, design, macros)
    except (floorplan.CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.result(False, "SLVT share", f"{type(error).__name__}: {error}")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
