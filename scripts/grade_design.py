#!/usr/bin/env python3
"""Writes the design description of a speed grade from the 850 MHz block's.

The grade runs the same RTL, bench and memories; only the core clock's
period, which its constraints set, and the flow's settings differ. With --check the
script compares its result with the committed file and fails on any
difference, so that the grade's description cannot drift from the block's.
"""
import argparse
import json
import re
import sys


def core_period_ns(sdc):
    """The grade's core period, from the line of its constraints that sets it, in ps."""
    with open(sdc) as handle:
        found = re.findall(r"^set grade_core_period ([0-9.]+)\s*$", handle.read(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"grade_design: {sdc} must set grade_core_period exactly once")
    return round(float(found[0]) / 1000.0, 6)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the 850 MHz block's design.json")
    parser.add_argument("--flow-config", required=True, help="the grade's layout settings")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints, which set its period")
    parser.add_argument("--out", required=True, help="the grade's design description")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if len(clocks) != 1 or clocks[0].get("port") != "clk":
        sys.exit(f"grade_design: {args.base} must name the one core clock clk")
    period = core_period_ns(args.sdc)
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    if not isinstance(design.get("flow"), dict):
        sys.exit(f"grade_design: {args.base} has no flow entry")
    design["flow"]["config"] = args.flow_config
    design["flow"]["sdc"] = [args.sdc]
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"FAIL grade design: {error}")
        if committed != text:
            sys.exit(f"FAIL grade design: {args.out} differs from what {args.base} and {args.sdc} give; run without --check")
        print(f"PASS grade design: {args.out} follows {args.base}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}")


if __name__ == "__main__":
    main()
